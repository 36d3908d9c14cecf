// Jitter FIFO reader.
// At each sample tick, while RUN is set and the FIFO holds a frame, the head
// frame is read pair by pair and written into the history at sample W, with
// the channel pair swapped between the two history macros on odd samples. A
// frame that carries the block-start flag records W as the pending block
// position and requests an audio stamp.
module avts_jitter_reader (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        run,
    input  wire        tick,
    input  wire        preset,

    input  wire        fifo_empty,
    input  wire [6:0]  fifo_head,
    output wire        rd_start,
    output reg         rd_en,
    output reg  [8:0]  rd_addr,
    input  wire [24:0] rd_even,
    input  wire [23:0] rd_odd,

    output reg         hist_we,
    output reg  [8:0]  hist_addr,
    output reg  [31:0] hist_wdata_even,
    output reg  [31:0] hist_wdata_odd,

    output reg  [15:0] write_count,
    output wire        writing,
    output reg         aud_stamp_req,
    output reg         block_pending,
    output reg  [15:0] block_position,
    input  wire        block_taken
);

    // Read request to data: reader register, FIFO port register, macro and
    // wrapper read register.
    localparam DELAY = 3;

    reg  [2:0]  pairs_left;
    reg  [6:0]  frame;
    reg  [15:0] frame_index;

    assign rd_start = tick & run & ~fifo_empty;

    // Pair reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pairs_left  <= 3'd0;
            rd_en       <= 1'b0;
            write_count <= 16'd0;
        end else begin
            if (rd_start)
                pairs_left <= 3'd4;
            else if (pairs_left != 3'd0)
                pairs_left <= pairs_left - 3'd1;
            rd_en <= pairs_left != 3'd0;
            if (preset)
                write_count <= 16'd0;
            else if (rd_start)
                write_count <= write_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rd_start) begin
            frame       <= fifo_head;
            frame_index <= write_count;
        end
        rd_addr <= {frame, 2'd0 - pairs_left[1:0]};
    end

    // Request pipeline, matched to the read latency
    reg  [DELAY-1:0] pending_valid;
    reg  [1:0]       pending_pair  [0:DELAY-1];
    reg  [15:0]      pending_index [0:DELAY-1];
    integer          stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_valid <= {DELAY{1'b0}};
        else
            pending_valid <= {pending_valid[DELAY-2:0], rd_en};
    end

    always @(posedge clk) begin
        pending_pair[0]  <= rd_addr[1:0];
        pending_index[0] <= frame_index;
        for (stage = 1; stage < DELAY; stage = stage + 1) begin
            pending_pair[stage]  <= pending_pair[stage-1];
            pending_index[stage] <= pending_index[stage-1];
        end
    end

    wire        data_valid = pending_valid[DELAY-1];
    wire [1:0]  data_pair  = pending_pair[DELAY-1];
    wire [15:0] data_index = pending_index[DELAY-1];
    wire        data_block = data_valid & (data_pair == 2'd0) & rd_even[24];

    // Sample W - 1 is not whole in the history until its last pair is written
    assign writing = (pairs_left != 3'd0) | rd_en | (pending_valid != {DELAY{1'b0}}) | hist_we;

    // History write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hist_we <= 1'b0;
        else
            hist_we <= data_valid;
    end

    always @(posedge clk) begin
        hist_addr       <= {data_index[6:0], data_pair};
        hist_wdata_even <= {8'd0, data_index[0] ? rd_odd[23:0] : rd_even[23:0]};
        hist_wdata_odd  <= {8'd0, data_index[0] ? rd_even[23:0] : rd_odd[23:0]};
    end

    // Block start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aud_stamp_req  <= 1'b0;
            block_pending  <= 1'b0;
            block_position <= 16'd0;
        end else begin
            aud_stamp_req <= data_block;
            if (data_block) begin
                block_pending  <= 1'b1;
                block_position <= data_index;
            end else if (block_taken | preset) begin
                block_pending <= 1'b0;
            end
        end
    end

endmodule
