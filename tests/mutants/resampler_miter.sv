// Original and mutated resampler on the same inputs and macro read data
module resampler_miter (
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
    input  wire [8:0]  hist_addr,
    input  wire [31:0] hist_wdata_even,
    input  wire [31:0] hist_wdata_odd,
    input  wire [31:0] hist_even_rdata0,
    input  wire [31:0] hist_even_rdata1,
    input  wire [31:0] hist_odd_rdata0,
    input  wire [31:0] hist_odd_rdata1,
    input  wire [31:0] coef_a_rdata1,
    input  wire [31:0] coef_b_rdata1
);

    localparam OUTPUT_BITS = 1 + 1 + 4 + 2 * (1 + 1 + 9 + 32 + 1 + 9) + 1 + 1 + 1 + 29;

    wire [OUTPUT_BITS-1:0] original_out;
    wire [OUTPUT_BITS-1:0] mutant_out;
    wire [8:0]             original_coef_a_addr;
    wire [8:0]             mutant_coef_a_addr;
    wire [8:0]             original_coef_b_addr;
    wire [8:0]             mutant_coef_b_addr;

    `define RESAMPLER_PORTS(copy) \
        .core_clk         (core_clk), \
        .rst_n            (rst_n), \
        .test_mode        (1'b0), \
        .frame_start      (frame_start), \
        .frame_n          (frame_n), \
        .frame_phase      (frame_phase), \
        .frame_frac       (frame_frac), \
        .frame_limit      (frame_limit), \
        .frame_block      (frame_block), \
        .frame_ch_last    (frame_ch_last), \
        .rs_ready         (copy``_out[0]), \
        .rs_busy          (copy``_out[1]), \
        .of_pending       (copy``_out[5:2]), \
        .hist_we          (hist_we), \
        .hist_addr        (hist_addr), \
        .hist_wdata_even  (hist_wdata_even), \
        .hist_wdata_odd   (hist_wdata_odd), \
        .hist_even_en0    (copy``_out[6]), \
        .hist_even_we0    (copy``_out[7]), \
        .hist_even_addr0  (copy``_out[16:8]), \
        .hist_even_wdata0 (copy``_out[48:17]), \
        .hist_even_rdata0 (hist_even_rdata0), \
        .hist_even_en1    (copy``_out[49]), \
        .hist_even_addr1  (copy``_out[58:50]), \
        .hist_even_rdata1 (hist_even_rdata1), \
        .hist_odd_en0     (copy``_out[59]), \
        .hist_odd_we0     (copy``_out[60]), \
        .hist_odd_addr0   (copy``_out[69:61]), \
        .hist_odd_wdata0  (copy``_out[101:70]), \
        .hist_odd_rdata0  (hist_odd_rdata0), \
        .hist_odd_en1     (copy``_out[102]), \
        .hist_odd_addr1   (copy``_out[111:103]), \
        .hist_odd_rdata1  (hist_odd_rdata1), \
        .coef_a_en1       (copy``_out[112]), \
        .coef_a_addr1     (copy``_coef_a_addr), \
        .coef_a_rdata1    (coef_a_rdata1), \
        .coef_b_en1       (copy``_out[113]), \
        .coef_b_addr1     (copy``_coef_b_addr), \
        .coef_b_rdata1    (coef_b_rdata1), \
        .of_write         (copy``_out[114]), \
        .of_data          (copy``_out[143:115])

    avts_resampler original (`RESAMPLER_PORTS(original));
    avts_resampler_mutant mutant (`RESAMPLER_PORTS(mutant));

    // Lane operands
    // The proof cuts the first-stage products of every lane to free values
    // and ties the mutant's to the original's. That is sound because the
    // real products are equal whenever the samples are equal and, unless
    // they are zero, the coefficients too, which is checked here in every step.
    `define LANE_OPERANDS(lane) \
        assume (mutant.g_lane[lane].u_lane.partial_low  == original.g_lane[lane].u_lane.partial_low); \
        assume (mutant.g_lane[lane].u_lane.partial_high == original.g_lane[lane].u_lane.partial_high); \
        assert (mutant.g_lane[lane].u_lane.sample_reg == original.g_lane[lane].u_lane.sample_reg); \
        if (original.g_lane[lane].u_lane.sample_reg != 24'd0) \
            assert (mutant.g_lane[lane].u_lane.coefficient_reg == original.g_lane[lane].u_lane.coefficient_reg);

    always @(*) begin
        `LANE_OPERANDS(0)
        `LANE_OPERANDS(1)
    end

    // Strengthening invariants
    // A slot issued while running carries the same tap in both copies. Its
    // flag moves down active_pipe one stage per edge, and the gated clock
    // runs at every edge that moves it from stage 2 to 6, so stage k of the
    // interpolator holds the same data in both copies while stage k of
    // active_pipe is set. The stage select assumes two lanes, as in avts.
    wire [6:1] issued;

    genvar stage;
    generate
        for (stage = 1; stage <= 6; stage = stage + 1) begin : g_issued
            assign issued[stage] = |original.active_pipe[2*stage-1 -: 2];
        end
    endgenerate

    `define SAME(name) assert (original.name == mutant.name);

    `define SAME_LANE(lane) \
        `SAME(g_lane[lane].u_lane.first_input) \
        `SAME(g_lane[lane].u_lane.first_partial) \
        `SAME(g_lane[lane].u_lane.first_product) \
        `SAME(g_lane[lane].u_lane.last_input) \
        `SAME(g_lane[lane].u_lane.last_partial) \
        `SAME(g_lane[lane].u_lane.last_product) \
        `SAME(g_lane[lane].u_lane.last_accumulate) \
        `SAME(g_lane[lane].u_lane.last_round) \
        `SAME(g_lane[lane].u_lane.product) \
        `SAME(g_lane[lane].u_lane.accumulator) \
        `SAME(g_lane[lane].u_lane.rounded) \
        `SAME(g_lane[lane].u_lane.result)

    always @(*) begin
        `SAME(running)
        `SAME(base_channel)
        `SAME(sample_index)
        `SAME(taps_left)
        `SAME(current_limit)
        `SAME(pending_limit)
        `SAME(current_n)
        `SAME(current_phase)
        `SAME(current_frac)
        `SAME(current_block)
        `SAME(current_ch_last)
        `SAME(pending_valid)
        `SAME(pending_n)
        `SAME(pending_phase)
        `SAME(pending_frac)
        `SAME(pending_block)
        `SAME(pending_ch_last)
        `SAME(read_index[1])
        `SAME(read_index[2])
        `SAME(read_index[3])
        `SAME(read_index[4])
        `SAME(read_even_pair[1])
        `SAME(read_even_pair[2])
        `SAME(read_even_pair[3])
        `SAME(read_even_pair[4])
        `SAME(read_odd_pair[1])
        `SAME(read_odd_pair[2])
        `SAME(read_odd_pair[3])
        `SAME(read_odd_pair[4])
        `SAME(read_even)
        `SAME(read_odd)
        `SAME(tap_first_pipe)
        `SAME(tap_last_pipe)
        `SAME(swap_pipe)
        `SAME(masked_pipe)
        `SAME(odd_phase_pipe)
        `SAME(wrap_pipe)
        `SAME(frac_pipe[1])
        `SAME(frac_pipe[2])
        `SAME(active_pipe)
        `SAME(drain_count)
        `SAME(u_mac_gate.u_gate.enable)
        `SAME(done_base)
        `SAME(done_count)
        `SAME(done_block)
        `SAME(result_ready_pipe)
        `SAME(writing)
        `SAME(write_lane)
        `SAME(u_interp.frac_input)
        `SAME(u_interp.frac_first)
        `SAME_LANE(0)
        `SAME_LANE(1)

        if (original.running)
            `SAME(tap)
        if (issued[1]) begin
            `SAME(half_pipe[1])
            `SAME(end_tap_pipe[1])
        end
        if (issued[2]) begin
            `SAME(half_pipe[2])
            `SAME(end_tap_pipe[2])
        end
        if (issued[3]) begin
            `SAME(u_interp.h0_input)
            `SAME(u_interp.h1_input)
        end
        if (issued[4]) begin
            `SAME(u_interp.difference)
            `SAME(u_interp.base_first)
        end
        if (issued[5]) begin
            `SAME(u_interp.partial_low)
            `SAME(u_interp.partial_high)
            `SAME(u_interp.base_second)
        end
        if (issued[6])
            `SAME(u_interp.coefficient)
    end

    // Gated clock for an issued slot
    always @(*) begin
        if (issued[1])
            assert (original.drain_count == 4'd15);
        if (issued[2])
            assert (original.drain_count >= 4'd14);
        if (issued[3])
            assert (original.drain_count >= 4'd13);
        if (issued[4])
            assert (original.drain_count >= 4'd12);
        if (issued[5])
            assert (original.drain_count >= 4'd11);
        if (!core_clk && issued[5:1] != 5'd0)
            assert (original.u_mac_gate.u_gate.enable);
        if (core_clk && issued[6:2] != 5'd0)
            assert (original.u_mac_gate.u_gate.enable);
    end

    // Ports
    always @(*) begin
        assert (original_out == mutant_out);
        if (original.coef_a_en1)
            assert (original_coef_a_addr == mutant_coef_a_addr);
        if (original.coef_b_en1)
            assert (original_coef_b_addr == mutant_coef_b_addr);
    end

endmodule
