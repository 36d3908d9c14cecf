// sky130_fd_sc_hd__sdlclkp_2 for the proofs. The kit cell's enable latch is
// open while CLK is low. Here it is a flop on the falling edge, which holds
// the same value at every rising edge as long as GATE and SCE change only
// after rising edges of CLK, as they do in avts (flops on CLK and a tie).
// A latch would leave clk2fflogic an unset start value in each copy.
module sky130_fd_sc_hd__sdlclkp_2 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(negedge CLK)
        enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
