// Output frame pacer.
// Each start-of-frame adds OUT_RATE to a frame credit, and a frame goes to the
// resampler when the credit holds a whole frame, its newest sample is in the
// history and the resampler is ready. The read position R moves by the step
// after every frame, produced or dropped. A frame whose samples would not fit
// in the output FIFO, counting the samples of frames still being computed, is
// dropped whole. Each frame carries its tap limit, which zeroes the taps that
// reach back before the first sample written since the last preset.
module avts_frame_pacer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        run,
    input  wire        loop_running,
    input  wire        sof_pulse,
    input  wire [23:0] out_rate,
    input  wire [2:0]  ch_last,
    input  wire [31:0] step,
    input  wire        preset,
    input  wire [15:0] write_count,
    input  wire        writing,
    input  wire [7:0]  target,
    input  wire        block_pending,
    input  wire [15:0] block_position,
    output wire        block_taken,

    input  wire        rs_ready,
    input  wire [8:0]  out_free,
    input  wire        of_write,
    output wire        frame_start,
    output reg  [6:0]  frame_n,
    output reg  [4:0]  frame_phase,
    output reg  [7:0]  frame_frac,
    output reg  [6:0]  frame_limit,
    output reg         frame_block,
    output reg  [2:0]  frame_ch_last,

    output wire [23:0] read_top,
    output reg  [15:0] frame_cycles,
    output reg         stopped,
    output reg         rs_active,
    output reg         ev_hist_range,
    output reg         ev_drop
);

    localparam [27:0] CREDIT_MAX = 28'h7ff_ffff;

    reg  [39:0] position;
    reg  [27:0] credit;
    reg  [24:0] rate_less_one;
    reg  [4:0]  outstanding;
    reg  [1:0]  written;
    reg         frame_ready;
    reg         frame_held;
    reg         room;
    reg         out_of_range;

    wire        go   = frame_ready & rs_ready;
    wire        drop = go & ~room;

    assign frame_start = go & room;
    assign block_taken = frame_start & frame_block;
    assign read_top    = position[39:16];

    // Frame credit
    wire [28:0] credit_sum = sof_pulse & go ? {1'b0, credit} + {{4{rate_less_one[24]}}, rate_less_one}
                           : sof_pulse      ? {1'b0, credit} + {5'd0, out_rate}
                           : go             ? {1'b0, credit} - 29'h1_0000
                           :                  {1'b0, credit};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit        <= 28'd0;
            rate_less_one <= 25'd0;
        end else begin
            rate_less_one <= {1'b0, out_rate} - 25'h1_0000;
            if (~run | ~loop_running)
                credit <= 28'd0;
            else if (credit_sum[28:27] != 2'd0)
                credit <= CREDIT_MAX;
            else
                credit <= credit_sum[27:0];
        end
    end

    // Samples started but not yet written
    // of_write is delayed two cycles to cover the output FIFO's own view of
    // its free entries, so the room check errs on the safe side.
    wire [3:0] channels = {1'b0, ch_last} + 4'd1;
    wire [9:0] free_left = {1'b0, out_free} - {5'd0, outstanding};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written     <= 2'd0;
            outstanding <= 5'd0;
            room        <= 1'b0;
        end else begin
            written <= {written[0], of_write};
            if (frame_start)
                outstanding <= outstanding + {1'b0, channels} - {4'd0, written[1]};
            else
                outstanding <= outstanding - {4'd0, written[1]};
            room <= ~free_left[9] & (free_left[8:0] >= {5'd0, channels});
        end
    end

    // Read position
    // W restarts from zero at the same preset, so R starts TARGET behind it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            position <= 40'd0;
        else if (preset)
            position <= {16'd0 - {8'd0, target}, 24'd0};
        else if (go)
            position <= position + {8'd0, step};
    end

    // Next frame, prepared one cycle ahead
    // frame_ready stays low for the cycle after a start while R moves. A frame
    // waits while W - n is zero or negative, and while n is the sample still
    // being written, because the resampler reads n within a few cycles.
    wire [15:0] newest    = position[39:24];
    wire [15:0] past      = newest - block_position;
    wire        reached   = past < 16'h8000;
    wire [15:0] distance  = write_count - newest;
    wire        unwritten = distance[15] | (distance == 16'd0) | (distance == 16'd1) & writing;
    wire        frame_due = run & loop_running & (credit[27:16] != 12'd0) & ~go & ~preset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready  <= 1'b0;
            frame_held   <= 1'b0;
            frame_block  <= 1'b0;
            out_of_range <= 1'b0;
        end else begin
            frame_ready  <= frame_due & ~unwritten;
            frame_held   <= frame_due & unwritten;
            frame_block  <= block_pending & reached;
            out_of_range <= distance > 16'd64;
        end
    end

    // History epoch
    // Set once W reaches 128, when every history entry holds a sample of this
    // epoch. Until then n is read as signed, and taps past n are zeroed.
    reg epoch_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            epoch_full <= 1'b0;
        else if (preset)
            epoch_full <= 1'b0;
        else if (write_count[15:7] != 9'd0)
            epoch_full <= 1'b1;
    end

    // Tap limit: the last tap k with n - k at or after sample 0, or -1
    wire all_taps = epoch_full | ~newest[15] & (newest[14:0] >= 15'd63);

    always @(posedge clk) begin
        frame_n       <= position[30:24];
        frame_phase   <= position[23:19];
        frame_frac    <= position[18:11];
        frame_ch_last <= ch_last;
        if (all_taps)
            frame_limit <= 7'd63;
        else if (newest[15])
            frame_limit <= 7'h7f;
        else
            frame_limit <= {1'b0, newest[5:0]};
    end

    // Status and events
    // A start-of-frame that finds a frame held for its sample means that the
    // history ran dry for a whole microframe.
    reg        started;
    reg        waiting;
    reg [15:0] since_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started       <= 1'b0;
            waiting       <= 1'b0;
            since_start   <= 16'd0;
            frame_cycles  <= 16'd0;
            stopped       <= 1'b0;
            rs_active     <= 1'b0;
            ev_hist_range <= 1'b0;
            ev_drop       <= 1'b0;
        end else begin
            waiting <= frame_ready & ~rs_ready;
            if (frame_start) begin
                started     <= 1'b1;
                since_start <= 16'd1;
                if (started & waiting)
                    frame_cycles <= since_start;
            end else if (since_start != 16'hffff) begin
                since_start <= since_start + 16'd1;
            end
            stopped       <= ~run & ~frame_ready & (outstanding == 5'd0) & (written == 2'd0);
            rs_active     <= run & (rs_active | go);
            ev_hist_range <= go & out_of_range | sof_pulse & frame_held;
            ev_drop       <= drop;
        end
    end

endmodule
