// Ratio servo.
// At each start-of-frame the distance between the history write position
// (W with the loop's fractional phase) and the resampler read position goes
// through a PI filter whose output is the resampler step. The sum runs over
// seven pipelined cycles, since frames are far apart. With STEP_HOLD set the
// distance is still taken for FILL, while the step and integrator follow STEP.
module avts_ratio_servo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sof_pulse,
    input  wire        enable,
    input  wire        preset,
    input  wire        step_hold,
    input  wire [31:0] step_preset,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    input  wire [7:0]  target,

    input  wire [15:0] write_count,
    input  wire [7:0]  phase_top,
    input  wire [23:0] read_top,

    output reg  [31:0] step,
    output reg  [7:0]  hist_dist
);

    localparam [27:0] ONE   = 28'h100_0000;
    localparam [27:0] LIMIT = 28'h800_0000;

    reg  [5:0]  stage_valid;
    reg  [23:0] position;
    reg  [23:0] reading;
    reg  [23:0] distance;
    reg  [23:0] error;
    reg  [39:0] proportional;
    reg  [39:0] integral_term;
    reg  [27:0] integral;
    reg  [40:0] total;

    // Filter pipeline
    wire [39:0] error_scaled  = {error, 16'd0};
    wire [40:0] integral_sum  = {13'd0, integral} + {integral_term[39], integral_term};
    wire [15:0] distance_int  = distance[23:8];

    function [27:0] limit_step;
        input [40:0] value;
        begin
            if (value[40])
                limit_step = 28'd0;
            else if (value[39:0] > {12'd0, LIMIT})
                limit_step = LIMIT;
            else
                limit_step = value[27:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 6'd0;
        else if (preset)
            stage_valid <= 6'd0;
        else
            stage_valid <= {stage_valid[4:0], sof_pulse & enable};
    end

    always @(posedge clk) begin
        if (sof_pulse) begin
            position <= {write_count, phase_top};
            reading  <= read_top;
        end
        if (stage_valid[0])
            distance <= position - reading;
        if (stage_valid[1])
            error <= distance - {8'd0, target, 8'd0};
        if (stage_valid[2]) begin
            proportional  <= $signed(error_scaled) >>> kp_shift;
            integral_term <= $signed(error_scaled) >>> ki_shift;
        end
        if (stage_valid[4])
            total <= {13'd0, integral} + {proportional[39], proportional};
    end

    // Integrator and step
    // The integrator is held to the range of the step so that it cannot wind
    // up while the distance is out of reach.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral  <= ONE;
            step      <= {4'd0, ONE};
            hist_dist <= 8'd0;
        end else begin
            if (step_hold) begin
                integral <= step_preset[31:27] != 5'd0 ? LIMIT : step_preset[27:0];
                step     <= step_preset;
            end else if (preset) begin
                integral <= ONE;
                step     <= {4'd0, ONE};
            end else begin
                if (stage_valid[3])
                    integral <= limit_step(integral_sum);
                if (stage_valid[5])
                    step <= {4'd0, limit_step(total)};
            end
            if (stage_valid[2]) begin
                if (distance_int[15])
                    hist_dist <= 8'd0;
                else if (distance_int[14:8] != 7'd0)
                    hist_dist <= 8'hff;
                else
                    hist_dist <= distance_int[7:0];
            end
        end
    end

endmodule
