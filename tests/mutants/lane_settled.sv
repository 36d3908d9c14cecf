// Watch on one MAC lane's inputs: settled rises at the edge that writes the
// result of the first last tap taken since the lane's reset
module lane_settled (
    input  wire clk,
    input  wire rst_n,
    input  wire tap_valid,
    input  wire tap_last,
    output reg  settled
);

    reg [5:1] last_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stage <= 5'd0;
            settled    <= 1'b0;
        end else begin
            last_stage <= {last_stage[4:1], tap_valid & tap_last};
            settled    <= settled | last_stage[5];
        end
    end

endmodule
