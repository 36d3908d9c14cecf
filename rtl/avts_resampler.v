// Polyphase resampler: tap schedule, history and coefficient reads, MAC lanes.
// A frame runs in passes of 64 taps, and in each pass every lane takes one
// channel while all lanes share tap k and its interpolated coefficient. The
// coefficient macros are read at the issue cycle, and the history port 1
// reads four cycles later, so both arrive at the lanes with the coefficient
// interpolator in between. A third lane reads history port 0 at the issue
// cycle and stalls the schedule for one cycle whenever a history write is due.
// Taps past the frame's tap limit reach history entries not yet written since
// the last preset and enter the lanes as zero samples.
module avts_resampler #(
    parameter MAC_LANES = 2
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        frame_start,
    input  wire [6:0]  frame_n,
    input  wire [4:0]  frame_phase,
    input  wire [7:0]  frame_frac,
    input  wire [6:0]  frame_limit,
    input  wire        frame_block,
    input  wire [2:0]  frame_ch_last,
    output wire        rs_ready,
    output wire        rs_busy,
    output reg  [3:0]  of_pending,

    input  wire        hist_we,
    input  wire [8:0]  hist_addr,
    input  wire [31:0] hist_wdata_even,
    input  wire [31:0] hist_wdata_odd,

    output wire        hist_even_en0,
    output wire        hist_even_we0,
    output wire [8:0]  hist_even_addr0,
    output wire [31:0] hist_even_wdata0,
    input  wire [31:0] hist_even_rdata0,
    output wire        hist_even_en1,
    output wire [8:0]  hist_even_addr1,
    input  wire [31:0] hist_even_rdata1,

    output wire        hist_odd_en0,
    output wire        hist_odd_we0,
    output wire [8:0]  hist_odd_addr0,
    output wire [31:0] hist_odd_wdata0,
    input  wire [31:0] hist_odd_rdata0,
    output wire        hist_odd_en1,
    output wire [8:0]  hist_odd_addr1,
    input  wire [31:0] hist_odd_rdata1,

    output wire        coef_a_en1,
    output wire [8:0]  coef_a_addr1,
    input  wire [31:0] coef_a_rdata1,
    output wire        coef_b_en1,
    output wire [8:0]  coef_b_addr1,
    input  wire [31:0] coef_b_rdata1,

    output reg         of_write,
    output reg  [28:0] of_data
);

    localparam       LANES      = MAC_LANES;
    localparam [4:0] LANE_COUNT = (LANES == 3) ? 5'd3 : (LANES == 2) ? 5'd2 : 5'd1;
    localparam [1:0] LANE_LAST  = (LANES == 3) ? 2'd2 : (LANES == 2) ? 2'd1 : 2'd0;

    // Frame in the issue stage
    reg        running;
    reg [5:0]  tap;
    reg [3:0]  base_channel;
    reg [6:0]  sample_index;
    reg [6:0]  current_n;
    reg [4:0]  current_phase;
    reg [7:0]  current_frac;
    reg [6:0]  current_limit;
    reg [6:0]  taps_left;
    reg        current_block;
    reg [2:0]  current_ch_last;

    // Frame accepted while the last tap was stalled
    reg        pending_valid;
    reg [6:0]  pending_n;
    reg [4:0]  pending_phase;
    reg [7:0]  pending_frac;
    reg [6:0]  pending_limit;
    reg        pending_block;
    reg [2:0]  pending_ch_last;

    wire [LANES-1:0] lane_active;
    wire             issue;
    wire             last_tap;
    wire             last_pass;
    wire             frame_done;
    wire             start_now;
    wire             load_pending;

    genvar  lane;
    integer index;

    // Lanes in use for this pass
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_active
            localparam [4:0] OFFSET = lane;
            assign lane_active[lane] = running & ({1'b0, base_channel} + OFFSET <= {2'b00, current_ch_last});
        end
    endgenerate

    // Issue and stall
    generate
        if (LANES == 3) begin : g_stall
            assign issue = running & ~(lane_active[2] & hist_we);
        end else begin : g_no_stall
            assign issue = running;
        end
    endgenerate

    assign last_tap     = (tap == 6'd63);
    assign last_pass    = ({1'b0, base_channel} + LANE_COUNT > {2'b00, current_ch_last});
    assign frame_done   = issue & last_tap & last_pass;
    assign rs_ready     = ~pending_valid & (~running | (last_tap & last_pass));
    assign start_now    = frame_start & (~running | frame_done);
    assign load_pending = frame_done & pending_valid;

    // Tap schedule
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running         <= 1'b0;
            tap             <= 6'd0;
            base_channel    <= 4'd0;
            sample_index    <= 7'd0;
            current_n       <= 7'd0;
            current_phase   <= 5'd0;
            current_frac    <= 8'd0;
            current_limit   <= 7'd0;
            taps_left       <= 7'd0;
            current_block   <= 1'b0;
            current_ch_last <= 3'd0;
        end else if (start_now) begin
            running         <= 1'b1;
            tap             <= 6'd0;
            base_channel    <= 4'd0;
            sample_index    <= frame_n;
            current_n       <= frame_n;
            current_phase   <= frame_phase;
            current_frac    <= frame_frac;
            current_limit   <= frame_limit;
            taps_left       <= frame_limit;
            current_block   <= frame_block;
            current_ch_last <= frame_ch_last;
        end else if (load_pending) begin
            running         <= 1'b1;
            tap             <= 6'd0;
            base_channel    <= 4'd0;
            sample_index    <= pending_n;
            current_n       <= pending_n;
            current_phase   <= pending_phase;
            current_frac    <= pending_frac;
            current_limit   <= pending_limit;
            taps_left       <= pending_limit;
            current_block   <= pending_block;
            current_ch_last <= pending_ch_last;
        end else if (frame_done) begin
            running         <= 1'b0;
        end else if (issue) begin
            if (last_tap) begin
                tap          <= 6'd0;
                base_channel <= base_channel + LANE_COUNT[3:0];
                sample_index <= current_n;
                taps_left    <= current_limit;
            end else begin
                tap          <= tap + 6'd1;
                sample_index <= sample_index - 7'd1;
                taps_left    <= taps_left - 7'd1;
            end
        end
    end

    // Pending frame
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid   <= 1'b0;
            pending_n       <= 7'd0;
            pending_phase   <= 5'd0;
            pending_frac    <= 8'd0;
            pending_limit   <= 7'd0;
            pending_block   <= 1'b0;
            pending_ch_last <= 3'd0;
        end else if (frame_start & ~start_now) begin
            pending_valid   <= 1'b1;
            pending_n       <= frame_n;
            pending_phase   <= frame_phase;
            pending_frac    <= frame_frac;
            pending_limit   <= frame_limit;
            pending_block   <= frame_block;
            pending_ch_last <= frame_ch_last;
        end else if (load_pending) begin
            pending_valid   <= 1'b0;
        end
    end

    // Coefficient reads at the issue cycle. At phase 31 h1 is phase 0 one tap
    // later, so the u_coef_a word runs one tap ahead and its base wraps to 0.
    wire       phase_wrap;
    wire [3:0] coef_a_base;
    wire [4:0] coef_a_word;
    wire       coef_a_new_word;

    assign phase_wrap      = (current_phase == 5'd31);
    assign coef_a_base     = current_phase[4:1] + {3'd0, current_phase[0]};
    assign coef_a_word     = phase_wrap ? tap[5:1] + {4'd0, tap[0]} : tap[5:1];
    assign coef_a_new_word = phase_wrap ? (tap == 6'd0) | (tap[0] & ~last_tap) : ~tap[0];

    assign coef_a_en1   = issue & coef_a_new_word;
    assign coef_a_addr1 = {coef_a_base, coef_a_word};
    assign coef_b_en1   = issue & ~tap[0];
    assign coef_b_addr1 = {current_phase[4:1], tap[5:1]};

    // History pairs of the lanes
    wire [3:0] channel_lane1;
    wire [3:0] channel_lane2;
    wire       swap;
    reg        lane1_active;
    wire [1:0] even_pair;
    wire [1:0] odd_pair;
    wire       even_read;
    wire       odd_read;

    assign channel_lane1 = base_channel + 4'd1;
    assign channel_lane2 = base_channel + 4'd2;

    // Lane 0 reads u_hist_odd when its channel plus the sample index is odd
    assign swap         = base_channel[0] ^ sample_index[0];

    always @(*) begin
        lane1_active = 1'b0;
        for (index = 1; index < LANES; index = index + 1)
            if (index == 1)
                lane1_active = lane_active[index];
    end

    assign even_pair    = swap ? channel_lane1[2:1] : base_channel[2:1];
    assign odd_pair     = swap ? base_channel[2:1] : channel_lane1[2:1];
    assign even_read    = issue & (swap ? lane1_active : 1'b1);
    assign odd_read     = issue & (swap ? 1'b1 : lane1_active);

    // History port 1 reads four cycles after the issue
    reg [6:0] read_index [1:4];
    reg [1:0] read_even_pair [1:4];
    reg [1:0] read_odd_pair [1:4];
    reg [4:1] read_even;
    reg [4:1] read_odd;

    integer stage;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 4; stage = stage + 1) begin
                read_index[stage]     <= 7'd0;
                read_even_pair[stage] <= 2'd0;
                read_odd_pair[stage]  <= 2'd0;
            end
            read_even <= 4'd0;
            read_odd  <= 4'd0;
        end else begin
            read_index[1]     <= sample_index;
            read_even_pair[1] <= even_pair;
            read_odd_pair[1]  <= odd_pair;
            for (stage = 2; stage <= 4; stage = stage + 1) begin
                read_index[stage]     <= read_index[stage - 1];
                read_even_pair[stage] <= read_even_pair[stage - 1];
                read_odd_pair[stage]  <= read_odd_pair[stage - 1];
            end
            read_even <= {read_even[3:1], even_read};
            read_odd  <= {read_odd[3:1], odd_read};
        end
    end

    assign hist_even_en1   = read_even[4];
    assign hist_even_addr1 = {read_index[4], read_even_pair[4]};
    assign hist_odd_en1    = read_odd[4];
    assign hist_odd_addr1  = {read_index[4], read_odd_pair[4]};

    // History port 0, writes before third-lane reads
    wire       lane2_read;
    wire [8:0] lane2_addr;

    generate
        if (LANES == 3) begin : g_lane2_read
            assign lane2_read = issue & lane_active[LANES - 1];
        end else begin : g_no_lane2_read
            assign lane2_read = 1'b0;
        end
    endgenerate

    assign lane2_addr = {sample_index, channel_lane2[2:1]};

    assign hist_even_en0    = hist_we | (lane2_read & ~swap);
    assign hist_even_we0    = hist_we;
    assign hist_even_addr0  = hist_we ? hist_addr : lane2_addr;
    assign hist_even_wdata0 = hist_wdata_even;
    assign hist_odd_en0     = hist_we | (lane2_read & swap);
    assign hist_odd_we0     = hist_we;
    assign hist_odd_addr0   = hist_we ? hist_addr : lane2_addr;
    assign hist_odd_wdata0  = hist_wdata_odd;

    // Tap controls down to the lanes
    reg [6:1]         tap_first_pipe;
    reg [6:1]         tap_last_pipe;
    reg [6:1]         swap_pipe;
    reg [6:1]         masked_pipe;
    reg [2:1]         odd_phase_pipe;
    reg [2:1]         wrap_pipe;
    reg [2:1]         half_pipe;
    reg [2:1]         end_tap_pipe;
    reg [7:0]         frac_pipe [1:2];
    reg [6*LANES-1:0] active_pipe;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_first_pipe <= 6'd0;
            tap_last_pipe  <= 6'd0;
            swap_pipe      <= 6'd0;
            masked_pipe    <= 6'd0;
            odd_phase_pipe <= 2'd0;
            wrap_pipe      <= 2'd0;
            half_pipe      <= 2'd0;
            end_tap_pipe   <= 2'd0;
            frac_pipe[1]   <= 8'd0;
            frac_pipe[2]   <= 8'd0;
            active_pipe    <= {6*LANES{1'b0}};
        end else begin
            tap_first_pipe <= {tap_first_pipe[5:1], issue & (tap == 6'd0)};
            tap_last_pipe  <= {tap_last_pipe[5:1], issue & last_tap};
            swap_pipe      <= {swap_pipe[5:1], swap};
            masked_pipe    <= {masked_pipe[5:1], taps_left[6]};
            odd_phase_pipe <= {odd_phase_pipe[1], current_phase[0]};
            wrap_pipe      <= {wrap_pipe[1], phase_wrap};
            half_pipe      <= {half_pipe[1], tap[0]};
            end_tap_pipe   <= {end_tap_pipe[1], last_tap};
            frac_pipe[1]   <= current_frac;
            frac_pipe[2]   <= frac_pipe[1];
            active_pipe    <= {active_pipe[5*LANES-1:0], lane_active & {LANES{issue}}};
        end
    end

    // MAC clock, stopped while no frame is in progress
    reg  [3:0] drain_count;
    wire       mac_enable;
    wire       mac_clk;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            drain_count <= 4'd0;
        else if (running | pending_valid)
            drain_count <= 4'd15;
        else if (drain_count != 4'd0)
            drain_count <= drain_count - 4'd1;
    end

    assign mac_enable = running | pending_valid | (drain_count != 4'd0);
    assign rs_busy    = mac_enable;

    avts_clock_gate u_mac_gate (
        .clk       (core_clk),
        .enable    (mac_enable),
        .test_mode (test_mode),
        .gated_clk (mac_clk)
    );

    // Coefficient halves for h0 and h1
    wire [15:0] coef_a_tap;
    wire [15:0] coef_a_next_tap;
    wire [15:0] coef_b_tap;
    wire [15:0] phase_h0;
    wire [15:0] phase_h1;
    wire [15:0] wrap_h1;
    wire [15:0] coefficient;

    assign coef_a_tap      = half_pipe[2] ? coef_a_rdata1[31:16] : coef_a_rdata1[15:0];
    assign coef_a_next_tap = half_pipe[2] ? coef_a_rdata1[15:0] : coef_a_rdata1[31:16];
    assign coef_b_tap      = half_pipe[2] ? coef_b_rdata1[31:16] : coef_b_rdata1[15:0];

    // Phase 31 wraps to phase 0 at tap k + 1, zero past the last tap
    assign wrap_h1  = end_tap_pipe[2] ? 16'd0 : coef_a_next_tap;
    assign phase_h0 = odd_phase_pipe[2] ? coef_b_tap : coef_a_tap;
    assign phase_h1 = odd_phase_pipe[2] ? (wrap_pipe[2] ? wrap_h1 : coef_a_tap) : coef_b_tap;

    avts_coef_interp u_interp (
        .clk         (mac_clk),
        .h0          (phase_h0),
        .h1          (phase_h1),
        .frac        (frac_pipe[2]),
        .coefficient (coefficient)
    );

    // Third lane samples, delayed to meet the coefficient
    reg [23:0] lane2_sample [3:6];

    always @(posedge mac_clk) begin
        lane2_sample[3] <= swap_pipe[2] ? hist_odd_rdata0[23:0] : hist_even_rdata0[23:0];
        lane2_sample[4] <= lane2_sample[3];
        lane2_sample[5] <= lane2_sample[4];
        lane2_sample[6] <= lane2_sample[5];
    end

    // Lanes
    wire [24*LANES-1:0] lane_result;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [23:0] read_sample;
            wire [23:0] sample;

            if (lane == 0) begin : g_sample0
                assign read_sample = swap_pipe[6] ? hist_odd_rdata1[23:0] : hist_even_rdata1[23:0];
            end else if (lane == 1) begin : g_sample1
                assign read_sample = swap_pipe[6] ? hist_even_rdata1[23:0] : hist_odd_rdata1[23:0];
            end else begin : g_sample2
                assign read_sample = lane2_sample[6];
            end

            assign sample = masked_pipe[6] ? 24'd0 : read_sample;

            avts_mac_lane u_lane (
                .clk         (mac_clk),
                .rst_n       (rst_n),
                .tap_valid   (active_pipe[5*LANES + lane]),
                .tap_first   (tap_first_pipe[6]),
                .tap_last    (tap_last_pipe[6]),
                .sample      (sample),
                .coefficient (coefficient),
                .result      (lane_result[24*lane +: 24])
            );
        end
    endgenerate

    // Results of a pass, captured at its last tap
    reg [12:7] result_ready_pipe;
    reg [3:0]  done_base;
    reg [1:0]  done_count;
    reg        done_block;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_base  <= 4'd0;
            done_count <= 2'd0;
            done_block <= 1'b0;
        end else if (issue & last_tap) begin
            done_base  <= base_channel;
            done_count <= last_pass ? current_ch_last[1:0] - base_channel[1:0] : LANE_LAST;
            done_block <= current_block;
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            result_ready_pipe <= 6'd0;
        else
            result_ready_pipe <= {result_ready_pipe[11:7], tap_last_pipe[6]};
    end

    // Output writes in channel order
    reg        writing;
    reg [1:0]  write_lane;
    wire [3:0] write_channel;
    wire       write_now;
    wire       write_end;
    reg [23:0] write_sample;

    assign write_now     = result_ready_pipe[12] | writing;
    assign write_channel = done_base + {2'd0, write_lane};
    assign write_end     = (write_lane == done_count);

    always @(*) begin
        write_sample = lane_result[23:0];
        for (index = 1; index < LANES; index = index + 1)
            if (write_lane == index[1:0])
                write_sample = lane_result[24*index +: 24];
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            writing    <= 1'b0;
            write_lane <= 2'd0;
        end else if (write_now) begin
            writing    <= ~write_end;
            write_lane <= write_end ? 2'd0 : write_lane + 2'd1;
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            of_write <= 1'b0;
            of_data  <= 29'd0;
        end else begin
            of_write <= write_now;
            if (write_now)
                of_data <= {done_block & (write_channel == 4'd0), write_channel == 4'd0, write_channel[2:0], write_sample};
        end
    end

    // Samples owed to the output FIFO
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            of_pending <= 4'd0;
        else
            of_pending <= of_pending + (frame_start ? {1'b0, frame_ch_last} + 4'd1 : 4'd0) - {3'd0, of_write};
    end

endmodule
