// Original and mutated MAC lane on the same inputs. Their results must agree
// once the first last tap after a reset has been written.
module mac_lane_miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire        tap_last,
    input  wire [23:0] sample,
    input  wire [15:0] coefficient
);

    wire [23:0] original_result;
    wire [23:0] mutant_result;
    wire        settled;

    avts_mac_lane original (
        .clk         (clk),
        .rst_n       (rst_n),
        .tap_valid   (tap_valid),
        .tap_first   (tap_first),
        .tap_last    (tap_last),
        .sample      (sample),
        .coefficient (coefficient),
        .result      (original_result)
    );

    avts_mac_lane_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .tap_valid   (tap_valid),
        .tap_first   (tap_first),
        .tap_last    (tap_last),
        .sample      (sample),
        .coefficient (coefficient),
        .result      (mutant_result)
    );

    lane_settled u_settled (
        .clk       (clk),
        .rst_n     (rst_n),
        .tap_valid (tap_valid),
        .tap_last  (tap_last),
        .settled   (settled)
    );

    // Result
    always @(*)
        if (settled)
            assert (original_result == mutant_result);

    // Registers that the mutation does not reach
    always @(*) begin
        assert (original.sample_reg      == mutant.sample_reg);
        assert (original.coefficient_reg == mutant.coefficient_reg);
        assert (original.partial_low     == mutant.partial_low);
        assert (original.partial_high    == mutant.partial_high);
        assert (original.product         == mutant.product);
        assert (original.accumulator     == mutant.accumulator);
        assert (original.first_input     == mutant.first_input);
        assert (original.first_partial   == mutant.first_partial);
        assert (original.first_product   == mutant.first_product);
        assert (original.last_input      == mutant.last_input);
        assert (original.last_partial    == mutant.last_partial);
        assert (original.last_product    == mutant.last_product);
    end

    // Last-tap flags against the watch
    always @(*) begin
        assert (u_settled.last_stage[1] == original.last_input);
        assert (u_settled.last_stage[2] == original.last_partial);
        assert (u_settled.last_stage[3] == original.last_product);
        assert (u_settled.last_stage[4] == original.last_accumulate);
        assert (u_settled.last_stage[5] == original.last_round);
        if (settled || u_settled.last_stage != 5'd0) begin
            assert (original.last_accumulate == mutant.last_accumulate);
            assert (original.last_round      == mutant.last_round);
        end
        if (settled) begin
            assert (original.rounded == mutant.rounded);
            if (u_settled.last_stage[5])
                assert (original.last_round);
        end
    end

endmodule
