// Audio clock regeneration loop.
// A 32-bit phase accumulator gives the sample tick at each carry. Once per CTS
// interval of TMDS characters we compare the phase with the expected advance
// of N / 128 samples, divide the error by the interval length, and feed a
// quarter of it into INC (frequency) and three quarters into the increment of
// the next interval only (the counts added or dropped). A new N, or a CTS more
// than 8 counts from the last, stops the ticks, measures one interval and
// presets INC = N * 2^25 / cycles. A nearer CTS is the source's measurement
// jitter and only sets the length of the next interval.
module avts_acr_loop (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  tmds_words,
    input  wire        acr_disturb,
    input  wire        acr_strobe,
    input  wire [19:0] acr_cts_new,
    input  wire [19:0] acr_n_new,

    output reg         tick,
    output reg  [7:0]  phase_top,
    output reg         preset,
    output reg         ticks_stopped,
    output reg         acr_valid,
    output reg  [19:0] acr_cts,
    output reg  [19:0] acr_n,
    output reg  [31:0] acr_inc
);

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_RESTART  = 3'd1;
    localparam [2:0] STATE_MEASURE  = 3'd2;
    localparam [2:0] STATE_PRESET   = 3'd3;
    localparam [2:0] STATE_RUN      = 3'd4;
    localparam [2:0] STATE_ERROR    = 3'd5;
    localparam [2:0] STATE_MAGNITUDE = 3'd6;
    localparam [2:0] STATE_CORRECT  = 3'd7;

    localparam [31:0] INC_LIMIT = 32'h4000_0000;

    reg  [2:0]  state;
    reg         applying;

    // Phase accumulator
    // Kept alone in its loop. The addend is a register, and INC_LIMIT keeps
    // ticks at least four cycles apart for the jitter FIFO reader.
    reg  [31:0] phase;
    reg  [31:0] increment;
    reg  [7:0]  samples;
    wire [32:0] phase_sum = {1'b0, phase} + {1'b0, increment};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= 32'd0;
            tick      <= 1'b0;
            samples   <= 8'd0;
            phase_top <= 8'd0;
        end else begin
            phase     <= phase_sum[31:0];
            tick      <= phase_sum[32];
            samples   <= samples + {7'd0, tick};
            phase_top <= phase[31:24];
        end
    end

    // Samples so far in Q8.24, consistent with the phase register
    wire [7:0]  samples_now = samples + {7'd0, tick};
    wire [31:0] actual_now  = {samples_now, phase[31:8]};

    // ACR capture
    // The rate comparison has a cycle of its own. The decoder holds the new
    // values until the next packet, which is at least 16 cycles away.
    wire        acr_usable = acr_strobe & (acr_cts_new != 20'd0) & (acr_n_new != 20'd0);
    wire [20:0] cts_offset = {1'b0, acr_cts_new} - {1'b0, acr_cts} + 21'd8;
    reg         acr_taken;
    reg         same_rate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acr_taken <= 1'b0;
        else
            acr_taken <= acr_usable;
    end

    always @(posedge clk)
        same_rate <= (acr_n_new == acr_n) & (cts_offset <= 21'd16);

    wire acr_change = acr_taken & (~acr_valid & (state == STATE_IDLE) | ~same_rate);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acr_cts <= 20'd0;
            acr_n   <= 20'd0;
        end else if (acr_taken) begin
            acr_cts <= acr_cts_new;
            acr_n   <= acr_n_new;
        end
    end

    // Character count
    // Counts from -CTS up, so the end of an interval is the sign going
    // positive, and the 0 to 3 characters past the end carry into the next.
    reg  [21:0] chars;
    reg  [21:0] chars_reload;
    reg  [23:0] cycles;
    wire [21:0] chars_next   = chars + {19'd0, tmds_words, 1'b0};
    wire        interval_end = ~chars_next[21] & (state != STATE_IDLE) & (state != STATE_RESTART);
    wire        restart      = (state == STATE_RESTART) | acr_disturb & (state != STATE_IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chars        <= 22'd0;
            chars_reload <= 22'd0;
            cycles       <= 24'd1;
        end else begin
            chars_reload <= 22'd0 - {2'b00, acr_cts};
            if (restart) begin
                chars  <= 22'd0 - {2'b00, acr_cts};
                cycles <= 24'd1;
            end else if (interval_end) begin
                chars  <= chars_reload + {20'd0, chars_next[1:0]};
                cycles <= 24'd1;
            end else begin
                chars <= chars_next;
                if (cycles != 24'hff_ffff)
                    cycles <= cycles + 24'd1;
            end
        end
    end

    // Divider, shared by the preset and the corrections
    reg         divide_start;
    reg  [47:0] dividend;
    reg  [23:0] divisor;
    wire        divide_done;
    wire [31:0] quotient;

    avts_serial_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (divide_done),
        .quotient (quotient)
    );

    // Phase comparison
    reg  [31:0] expected;
    reg  [31:0] actual;
    reg  [31:0] error;
    reg         error_negative;
    reg  [23:0] interval_cycles;
    reg  [31:0] proportional;

    wire [31:0] error_now    = expected - actual;
    wire [31:0] error_size   = error[31] ? 32'd0 - error : error;
    wire [31:0] integral     = {2'b00, quotient[31:2]};
    wire [32:0] inc_adjusted = error_negative ? {1'b0, acr_inc} - {1'b0, integral}
                                              : {1'b0, acr_inc} + {1'b0, integral};
    wire [32:0] inc_spread   = error_negative ? {1'b0, acr_inc} - {1'b0, proportional}
                                              : {1'b0, acr_inc} + {1'b0, proportional};

    function [31:0] limit_inc;
        input [32:0] value;
        begin
            if (value[32])
                limit_inc = 32'd0;
            else if (value[31:0] > INC_LIMIT)
                limit_inc = INC_LIMIT;
            else
                limit_inc = value[31:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            applying     <= 1'b0;
            divide_start <= 1'b0;
            preset       <= 1'b0;
            acr_valid    <= 1'b0;
            acr_inc      <= 32'd0;
            increment    <= 32'd0;
        end else begin
            divide_start <= 1'b0;
            preset       <= 1'b0;
            applying     <= 1'b0;

            // Ticks stop while a new rate is measured, so the jitter FIFO
            // fills at the new rate and the preset finds it at least half full
            // for any interval of 56 samples or more.
            if (acr_change) begin
                state     <= STATE_RESTART;
                increment <= 32'd0;
            end else if (acr_disturb & (state >= STATE_RUN)) begin
                increment <= acr_inc;
                state     <= STATE_RUN;
            end else begin
                case (state)
                    STATE_RESTART:
                        state <= STATE_MEASURE;
                    STATE_MEASURE:
                        if (interval_end) begin
                            divide_start <= 1'b1;
                            state        <= STATE_PRESET;
                        end
                    STATE_PRESET:
                        if (divide_done) begin
                            acr_inc   <= limit_inc({1'b0, quotient});
                            increment <= limit_inc({1'b0, quotient});
                            acr_valid <= 1'b1;
                            preset    <= 1'b1;
                            state     <= STATE_RUN;
                        end
                    STATE_RUN:
                        if (applying) begin
                            increment <= limit_inc(inc_spread);
                        end else if (interval_end) begin
                            state <= STATE_ERROR;
                        end
                    STATE_ERROR:
                        state <= STATE_MAGNITUDE;
                    STATE_MAGNITUDE: begin
                        divide_start <= 1'b1;
                        state        <= STATE_CORRECT;
                    end
                    default:
                        if (divide_done) begin
                            acr_inc  <= limit_inc(inc_adjusted);
                            applying <= 1'b1;
                            state    <= STATE_RUN;
                        end
                endcase
            end
        end
    end

    // Follows the state a cycle late, as the tick follows the increment, so
    // no tick comes while it is set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ticks_stopped <= 1'b1;
        else
            ticks_stopped <= state < STATE_RUN;
    end

    // Comparison data path
    always @(posedge clk) begin
        if (restart | (state == STATE_MEASURE) & interval_end)
            expected <= actual_now;
        else if ((state == STATE_RUN) & interval_end & ~applying)
            expected <= expected + {acr_n[14:0], 17'd0};
        if (interval_end)
            actual <= actual_now;
        if (state == STATE_MEASURE)
            interval_cycles <= cycles;
        if (state == STATE_ERROR)
            error <= error_now;
        if (state == STATE_MAGNITUDE)
            error_negative <= error[31];
        if (divide_done)
            proportional <= {1'b0, quotient[31:1]} + {2'b00, quotient[31:2]};
        if (state == STATE_MEASURE) begin
            dividend <= {3'd0, acr_n, 25'd0};
            divisor  <= cycles;
        end else if (state == STATE_MAGNITUDE) begin
            dividend <= {8'd0, error_size, 8'd0};
            divisor  <= interval_cycles;
        end
    end

endmodule
