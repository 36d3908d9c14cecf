// Original resampler alone: the output register takes lane 0's result only
// once lane 0 has written the result of a last tap since the reset
module resampler_reads (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        frame_start,
    input  wire [6:0]  frame_n,
    input  wire [4:0]  frame_phase,
    input  wire [7:0]  frame_frac,
    input  wire [6:0]  frame_limit,
    input  wire        frame_block,
    input  wire [2:0]  frame_ch_last,
    input  wire        hist_we,
    input  wire [8:0]  hist_addr
);

    wire settled;

    // Read data do not steer the schedule and are left undriven
    avts_resampler original (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .frame_start   (frame_start),
        .frame_n       (frame_n),
        .frame_phase   (frame_phase),
        .frame_frac    (frame_frac),
        .frame_limit   (frame_limit),
        .frame_block   (frame_block),
        .frame_ch_last (frame_ch_last),
        .hist_we       (hist_we),
        .hist_addr     (hist_addr)
    );

    lane_settled u_settled (
        .clk       (original.mac_clk),
        .rst_n     (rst_n),
        .tap_valid (original.g_lane[0].u_lane.tap_valid),
        .tap_last  (original.g_lane[0].u_lane.tap_last),
        .settled   (settled)
    );

    always @(*)
        if (original.write_now && original.write_lane == 2'd0)
            assert (settled);

endmodule
