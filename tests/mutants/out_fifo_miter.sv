// Original and mutated output FIFO side by side, with the reset
// synchronizers and reset flags wired as in avts
module out_fifo_miter (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        usb_clk,
    input  wire        usb_rst_n,
    input  wire        of_write,
    input  wire [28:0] of_data,
    input  wire [31:0] fifo_rdata1,
    input  wire        aud_ready
);

    localparam OUTPUT_BITS = 9 + 9 + 1 + 1 + 8 + 32 + 1 + 8 + 1 + 24 + 3 + 1 + 1;

    wire core_rst_sync_n;
    wire usb_rst_sync_n;

    avts_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_sync_n)
    );

    avts_reset_sync u_usb_reset (
        .clk       (usb_clk),
        .rst_in_n  (usb_rst_n),
        .test_mode (1'b0),
        .rst_out_n (usb_rst_sync_n)
    );

    wire [OUTPUT_BITS-1:0] original_out;
    wire [OUTPUT_BITS-1:0] mutant_out;

    // The macro read data are a shared input, as in the resampler miter
    `define OUT_FIFO_PORTS(copy) \
        .core_clk        (core_clk), \
        .core_rst_n      (core_rst_sync_n), \
        .usb_in_reset    (~usb_rst_sync_n), \
        .of_write        (of_write), \
        .of_data         (of_data), \
        .out_free        (copy``_out[8:0]), \
        .out_fill        (copy``_out[17:9]), \
        .fifo_en0        (copy``_out[18]), \
        .fifo_we0        (copy``_out[19]), \
        .fifo_addr0      (copy``_out[27:20]), \
        .fifo_wdata0     (copy``_out[59:28]), \
        .usb_clk         (usb_clk), \
        .usb_rst_n       (usb_rst_sync_n), \
        .core_in_reset   (~core_rst_sync_n), \
        .fifo_en1        (copy``_out[60]), \
        .fifo_addr1      (copy``_out[68:61]), \
        .fifo_rdata1     (fifo_rdata1), \
        .aud_valid       (copy``_out[69]), \
        .aud_ready       (aud_ready), \
        .aud_data        (copy``_out[93:70]), \
        .aud_channel     (copy``_out[96:94]), \
        .aud_frame_start (copy``_out[97]), \
        .aud_block_start (copy``_out[98])

    avts_out_fifo original (`OUT_FIFO_PORTS(original));
    avts_out_fifo_mutant mutant (`OUT_FIFO_PORTS(mutant));

    // Core reset length
    // A core reset is held for at least 16 core_clk edges, the shortest that
    // the interface allows. in_reset is set at once by the reset and falls at
    // the first edge after it, so a release between edges is seen too.
    reg [4:0] reset_edges;
    reg       in_reset;

    always @(posedge core_clk)
        if (core_rst_n)
            reset_edges <= 5'd0;
        else if (reset_edges != 5'd16)
            reset_edges <= reset_edges + 5'd1;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            in_reset <= 1'b1;
        else
            in_reset <= 1'b0;

    always @(*)
        if (core_rst_n && in_reset)
            assume (reset_edges == 5'd16);

    // Ports
    always @(*)
        assert (original_out == mutant_out);

endmodule
