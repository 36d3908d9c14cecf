// Jitter FIFO pointers and the port signals of u_jitter0 and u_jitter1.
// A frame is four channel pairs at addresses 4 * f + j. The write side checks
// room once per frame at pair 0 and moves the write pointer after pair 3, so
// the reader never sees a frame that is half written. While nothing reads the
// FIFO before its next cut (replace_oldest), a full FIFO gives up its oldest
// frame at pair 0 instead of refusing the new one. A cut in the cycle of a
// read start hands the reader the first frame kept, not the old head.
module avts_jitter_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_valid,
    input  wire [1:0]  wr_pair,
    input  wire [31:0] wr_even,
    input  wire [31:0] wr_odd,

    input  wire        rd_start,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output wire [24:0] rd_even,
    output wire [23:0] rd_odd,
    output wire [6:0]  head,
    output wire        empty,

    input  wire        recentre,
    input  wire        replace_oldest,
    output wire [7:0]  fill,
    output reg         ev_jit_ovf,

    output reg         jitter0_en0,
    output reg         jitter0_we0,
    output reg  [8:0]  jitter0_addr0,
    output reg  [31:0] jitter0_wdata0,
    output reg         jitter1_en0,
    output reg         jitter1_we0,
    output reg  [8:0]  jitter1_addr0,
    output reg  [31:0] jitter1_wdata0,
    output reg         jitter0_en1,
    output reg  [8:0]  jitter0_addr1,
    // Bits above the sample and the block flag are written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] jitter0_rdata1,
    output reg         jitter1_en1,
    output reg  [8:0]  jitter1_addr1,
    input  wire [31:0] jitter1_rdata1
    /* verilator lint_on UNUSEDSIGNAL */
);

    reg  [7:0] write_pointer;
    reg  [7:0] read_pointer;
    reg        frame_accepted;

    assign fill    = write_pointer - read_pointer;
    assign empty   = write_pointer == read_pointer;
    assign rd_even = jitter0_rdata1[24:0];
    assign rd_odd  = jitter1_rdata1[23:0];

    // replace_oldest is never set while a tick can start a read, so the
    // frame replaced is never one that the reader has in flight.
    wire       first_pair = wr_valid & (wr_pair == 2'd0);
    wire       room       = ~fill[7] | replace_oldest;
    wire       replace    = first_pair & fill[7] & replace_oldest;
    wire       accept     = first_pair ? room : frame_accepted;
    wire       store      = wr_valid & accept;
    wire [7:0] keep_start = write_pointer - 8'd56;
    wire       cut        = recentre & (fill > 8'd56);

    assign head = cut ? keep_start[6:0] : read_pointer[6:0];

    // Pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= 8'd0;
            read_pointer   <= 8'd0;
            frame_accepted <= 1'b0;
            ev_jit_ovf     <= 1'b0;
        end else begin
            if (first_pair)
                frame_accepted <= room;
            ev_jit_ovf <= first_pair & ~room;
            if (store & (wr_pair == 2'd3))
                write_pointer <= write_pointer + 8'd1;
            if (cut)
                read_pointer <= keep_start + {7'd0, rd_start};
            else if (replace | rd_start & ~empty)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    // Port registers next to the macros
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jitter0_en0 <= 1'b0;
            jitter0_we0 <= 1'b0;
            jitter1_en0 <= 1'b0;
            jitter1_we0 <= 1'b0;
            jitter0_en1 <= 1'b0;
            jitter1_en1 <= 1'b0;
        end else begin
            jitter0_en0 <= store;
            jitter0_we0 <= store;
            jitter1_en0 <= store;
            jitter1_we0 <= store;
            jitter0_en1 <= rd_en;
            jitter1_en1 <= rd_en;
        end
    end

    always @(posedge clk) begin
        jitter0_addr0  <= {write_pointer[6:0], wr_pair};
        jitter0_wdata0 <= wr_even;
        jitter1_addr0  <= {write_pointer[6:0], wr_pair};
        jitter1_wdata0 <= wr_odd;
        jitter0_addr1  <= rd_addr;
        jitter1_addr1  <= rd_addr;
    end

endmodule
