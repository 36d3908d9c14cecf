// Self-checking top-level testbench of avts
`timescale 1ns/1ps

module avts_tb;

    // Line timing of 1080p60 in TMDS characters
    localparam int H_ACTIVE = 1920;
    localparam int H_FRONT = 88;
    localparam int H_SYNC = 44;
    localparam int H_BACK = 148;
    localparam int H_TOTAL = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;

    // Frames are cut to a few lines to keep runs short: one line each of
    // front porch, VSYNC and back porch after the active lines.
    localparam int V_FRONT = 1;
    localparam int V_SYNC = 1;
    localparam int V_BACK = 1;

    // Register map
    localparam logic [12:0] REG_ID = 13'h000;
    localparam logic [12:0] REG_CTRL = 13'h004;
    localparam logic [12:0] REG_STATUS = 13'h008;
    localparam logic [12:0] REG_IRQ_STATUS = 13'h00C;
    localparam logic [12:0] REG_IRQ_ENABLE = 13'h010;
    localparam logic [12:0] REG_STEP = 13'h014;
    localparam logic [12:0] REG_SERVO = 13'h018;
    localparam logic [12:0] REG_OUT_RATE = 13'h01C;
    localparam logic [12:0] REG_ACR = 13'h020;
    localparam logic [12:0] REG_ACR_N = 13'h024;
    localparam logic [12:0] REG_ACR_INC = 13'h028;
    localparam logic [12:0] REG_BCH_ERRORS = 13'h02C;
    localparam logic [12:0] REG_FILL = 13'h030;
    localparam logic [12:0] REG_FRAME_CYCLES = 13'h034;
    localparam logic [12:0] REG_STEP_NOW = 13'h038;
    localparam logic [12:0] REG_COEF = 13'h1000;

    localparam logic [31:0] CTRL_RUN = 32'h1;
    localparam logic [31:0] CTRL_VIDEO_EN = 32'h2;
    localparam logic [31:0] CTRL_STEP_HOLD = 32'h4;
    localparam logic [31:0] CTRL_LAYOUT8 = 32'h8;

    localparam logic [31:0] STATUS_LOCKED = 32'h01;
    localparam logic [31:0] STATUS_STOPPED = 32'h10;
    localparam logic [31:0] STATUS_ACR_VALID = 32'h20;

    localparam logic [7:0] IRQ_OVERFLOW = 8'h01;
    localparam logic [7:0] IRQ_LOCK_LOST = 8'h02;
    localparam logic [7:0] IRQ_SKEW = 8'h04;
    localparam logic [7:0] IRQ_HDR_ERR = 8'h08;
    localparam logic [7:0] IRQ_SUB_ERR = 8'h10;
    localparam logic [7:0] IRQ_JIT_OVF = 8'h20;
    localparam logic [7:0] IRQ_HIST_RANGE = 8'h40;
    localparam logic [7:0] IRQ_DROP = 8'h80;

    // TMDS code words, bit 0 sent first
    localparam logic [9:0] GUARD_VIDEO_02 = 10'b1011001100;
    localparam logic [9:0] GUARD_VIDEO_1 = 10'b0100110011;
    localparam logic [9:0] GUARD_ISLAND = 10'b0100110011;

    string test_name = "workload";
    int ppm = 0;
    int seed = 1;
    int errors = 0;
    bit finished = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
        $error("%s", message);
    endfunction

    // -------------------------------------------------------------------
    // Clocks and resets

    real core_period = 13.333;
    real lane_period = 13.468;
    real usb_period = 16.667;
    real hclk_period = 20.0;
    real lane_phase [3];
    real lane_data_delay [3];

    logic core_clk = 1'b0;
    logic usb_clk = 1'b0;
    logic hclk = 1'b0;
    logic [2:0] lane_clk = 3'b000;
    bit clocks_on = 0;

    logic [2:0] lane_rst_n = 3'b000;
    logic core_rst_n = 1'b0;
    logic usb_rst_n = 1'b0;
    logic hresetn = 1'b0;

    // Edges are placed from a running real time, so the average frequency
    // is exact although each delay is rounded to a picosecond.
    initial begin : core_clock
        real next;
        wait (clocks_on);
        next = $realtime;
        forever begin
            core_clk = 1'b1;
            next += core_period / 2.0;
            #(next - $realtime);
            core_clk = 1'b0;
            next += core_period / 2.0;
            #(next - $realtime);
        end
    end

    initial begin : usb_clock
        real next;
        wait (clocks_on);
        next = $realtime + 3.1;
        #(next - $realtime);
        forever begin
            usb_clk = 1'b1;
            next += usb_period / 2.0;
            #(next - $realtime);
            usb_clk = 1'b0;
            next += usb_period / 2.0;
            #(next - $realtime);
        end
    end

    initial begin : hclk_clock
        real next;
        wait (clocks_on);
        next = $realtime + 5.7;
        #(next - $realtime);
        forever begin
            hclk = 1'b1;
            next += hclk_period / 2.0;
            #(next - $realtime);
            hclk = 1'b0;
            next += hclk_period / 2.0;
            #(next - $realtime);
        end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : lane_clock
        initial begin
            real next;
            wait (clocks_on);
            next = $realtime + lane_phase[lane];
            #(next - $realtime);
            forever begin
                lane_clk[lane] = 1'b1;
                next += lane_period / 2.0;
                #(next - $realtime);
                lane_clk[lane] = 1'b0;
                next += lane_period / 2.0;
                #(next - $realtime);
            end
        end
    end

    // -------------------------------------------------------------------
    // Design under test

    logic [19:0] lane_data [3];
    logic usb_sof = 1'b0;
    logic aud_ready = 1'b0;

    logic ahb_hsel = 1'b0;
    logic [12:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = 2'b00;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;

    wire vid_valid;
    wire vid_de;
    wire vid_hsync;
    wire vid_vsync;
    wire [23:0] vid_pixel0;
    wire [23:0] vid_pixel1;
    wire vid_stamp_valid;
    wire vid_stamp_audio;
    wire [47:0] vid_stamp;
    wire aud_valid;
    wire [23:0] aud_data;
    wire [2:0] aud_channel;
    wire aud_frame_start;
    wire aud_block_start;
    wire ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire ahb_hresp;
    wire ahb_irq;
    wire [11:0] scan_out;

    // The block is the only slave on its bus. other_slave_wait stands for a
    // waited data phase of another slave, which holds hready low.
    bit other_slave_wait = 0;
    wire ahb_hready = ahb_hreadyout & ~other_slave_wait;

    avts dut (
        .lane0_clk       (lane_clk[0]),
        .lane1_clk       (lane_clk[1]),
        .lane2_clk       (lane_clk[2]),
        .lane0_rst_n     (lane_rst_n[0]),
        .lane1_rst_n     (lane_rst_n[1]),
        .lane2_rst_n     (lane_rst_n[2]),
        .lane0_data      (lane_data[0]),
        .lane1_data      (lane_data[1]),
        .lane2_data      (lane_data[2]),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .vid_valid       (vid_valid),
        .vid_de          (vid_de),
        .vid_hsync       (vid_hsync),
        .vid_vsync       (vid_vsync),
        .vid_pixel0      (vid_pixel0),
        .vid_pixel1      (vid_pixel1),
        .vid_stamp_valid (vid_stamp_valid),
        .vid_stamp_audio (vid_stamp_audio),
        .vid_stamp       (vid_stamp),
        .usb_clk         (usb_clk),
        .usb_rst_n       (usb_rst_n),
        .usb_sof         (usb_sof),
        .aud_valid       (aud_valid),
        .aud_ready       (aud_ready),
        .aud_data        (aud_data),
        .aud_channel     (aud_channel),
        .aud_frame_start (aud_frame_start),
        .aud_block_start (aud_block_start),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .ahb_irq         (ahb_irq),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (12'h000),
        .scan_out        (scan_out)
    );

    // -------------------------------------------------------------------
    // Reference data

    localparam string CASES = "tests/cases";

    // Each array is one bit wider than its file's values and filled with
    // the top bit set first, so a short file shows up as unloaded lines.
    logic [18:0] tmds_vectors [1024];
    logic [32:0] bch_header_vectors [256];
    logic [64:0] bch_subpacket_vectors [256];
    logic [32:0] coef_words [1024];
    logic [25:0] audio_frames [4096];
    logic [56:0] resampler_vectors [2048];

    function automatic bit case_file_exists(string name);
        int handle;
        handle = $fopen({CASES, "/", name}, "r");
        if (handle == 0) begin
            fail($sformatf("reference file %s/%s is missing", CASES, name));
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_reference_data();
        foreach (tmds_vectors[i]) tmds_vectors[i] = '1;
        foreach (bch_header_vectors[i]) bch_header_vectors[i] = '1;
        foreach (bch_subpacket_vectors[i]) bch_subpacket_vectors[i] = '1;
        foreach (coef_words[i]) coef_words[i] = '1;
        foreach (audio_frames[i]) audio_frames[i] = '1;
        foreach (resampler_vectors[i]) resampler_vectors[i] = '1;
        if (case_file_exists("tmds_vectors.hex"))
            $readmemh({CASES, "/tmds_vectors.hex"}, tmds_vectors);
        if (case_file_exists("bch_header.hex"))
            $readmemh({CASES, "/bch_header.hex"}, bch_header_vectors);
        if (case_file_exists("bch_subpacket.hex"))
            $readmemh({CASES, "/bch_subpacket.hex"}, bch_subpacket_vectors);
        if (case_file_exists("coef_lowpass.hex"))
            $readmemh({CASES, "/coef_lowpass.hex"}, coef_words);
        if (case_file_exists("audio_frames.hex"))
            $readmemh({CASES, "/audio_frames.hex"}, audio_frames);
        if (case_file_exists("resampler_vectors.hex"))
            $readmemh({CASES, "/resampler_vectors.hex"}, resampler_vectors);
        if (tmds_vectors[1023][18] || bch_header_vectors[255][32] || bch_subpacket_vectors[255][64]
                || coef_words[1023][32] || audio_frames[4095][25] || resampler_vectors[2047][56])
            fail("a reference file is shorter than its agreed length");
    endtask

    // -------------------------------------------------------------------
    // Encoders

    function automatic logic [9:0] control_token(input logic c1, input logic c0);
        case ({c1, c0})
            2'b00: return 10'b1101010100;
            2'b01: return 10'b0010101011;
            2'b10: return 10'b0101010100;
            default: return 10'b1010101011;
        endcase
    endfunction

    function automatic logic [9:0] terc4(input logic [3:0] d);
        case (d)
            4'h0: return 10'b1010011100;
            4'h1: return 10'b1001100011;
            4'h2: return 10'b1011100100;
            4'h3: return 10'b1011100010;
            4'h4: return 10'b0101110001;
            4'h5: return 10'b0100011110;
            4'h6: return 10'b0110001110;
            4'h7: return 10'b0100111100;
            4'h8: return 10'b1011001100;
            4'h9: return 10'b0100111001;
            4'hA: return 10'b0110011100;
            4'hB: return 10'b1011000110;
            4'hC: return 10'b1010001110;
            4'hD: return 10'b1001110001;
            4'hE: return 10'b0101100011;
            default: return 10'b1011000011;
        endcase
    endfunction

    // DVI 1.0 video encoder (section 3.3.3), with the lane's running disparity
    function automatic logic [9:0] tmds_encode(input logic [7:0] d, inout int disparity);
        logic [8:0] q_m;
        logic [9:0] q;
        int ones_d;
        int ones_q;
        int zeros_q;
        ones_d = $countones(d);
        q_m[0] = d[0];
        if (ones_d > 4 || (ones_d == 4 && d[0] == 1'b0)) begin
            for (int i = 1; i < 8; i++)
                q_m[i] = ~(q_m[i-1] ^ d[i]);
            q_m[8] = 1'b0;
        end else begin
            for (int i = 1; i < 8; i++)
                q_m[i] = q_m[i-1] ^ d[i];
            q_m[8] = 1'b1;
        end
        ones_q = $countones(q_m[7:0]);
        zeros_q = 8 - ones_q;
        if (disparity == 0 || ones_q == zeros_q) begin
            q[9] = ~q_m[8];
            q[8] = q_m[8];
            q[7:0] = q_m[8] ? q_m[7:0] : ~q_m[7:0];
            if (q_m[8] == 1'b0)
                disparity += zeros_q - ones_q;
            else
                disparity += ones_q - zeros_q;
        end else if ((disparity > 0 && ones_q > zeros_q) || (disparity < 0 && zeros_q > ones_q)) begin
            q[9] = 1'b1;
            q[8] = q_m[8];
            q[7:0] = ~q_m[7:0];
            disparity += 2 * int'(q_m[8]) + zeros_q - ones_q;
        end else begin
            q[9] = 1'b0;
            q[8] = q_m[8];
            q[7:0] = q_m[7:0];
            disparity += -2 * int'(!q_m[8]) + ones_q - zeros_q;
        end
        return q;
    endfunction

    function automatic logic [7:0] bch_parity(input logic [63:0] data, input int bits);
        logic [7:0] parity;
        logic feedback;
        parity = 8'h00;
        for (int i = 0; i < bits; i++) begin
            feedback = parity[0] ^ data[i];
            parity = parity >> 1;
            if (feedback)
                parity = parity ^ 8'h83;
        end
        return parity;
    endfunction

    // -------------------------------------------------------------------
    // Resampler arithmetic

    function automatic int coefficient(input int phase, input int tap);
        logic [31:0] word;
        if (phase == 32) begin
            phase = 0;
            tap = tap + 1;
        end
        if (tap >= 64)
            return 0;
        word = coef_words[32 * phase + tap / 2][31:0];
        return (tap % 2) ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
    endfunction

    function automatic void interpolate(input int phase, input int fraction, output int taps [64]);
        int h0;
        int h1;
        int c;
        for (int k = 0; k < 64; k++) begin
            h0 = coefficient(phase, k);
            h1 = coefficient(phase + 1, k);
            c = h0 + ((fraction * (h1 - h0)) >>> 8);
            taps[k] = int'($signed(c[15:0]));
        end
    endfunction

    // x[k] is sample n - k
    function automatic logic [23:0] filter_output(input int taps [64], input int x [64]);
        longint acc;
        acc = 0;
        for (int k = 0; k < 64; k++)
            acc += longint'(x[k]) * longint'(taps[k]);
        acc = (acc + 64'sd16384) >>> 15;
        if (acc > 64'sd8388607)
            acc = 64'sd8388607;
        if (acc < -64'sd8388608)
            acc = -64'sd8388608;
        return acc[23:0];
    endfunction

    function automatic int file_sample(input int frame, input int channel);
        return int'($signed(audio_frames[8 * (frame % 512) + channel][23:0]));
    endfunction

    // Own encoders and filter against the reference vectors
    task automatic check_reference_vectors();
        int disparity;
        int taps [64];
        int x [64];
        logic [9:0] q;
        logic [7:0] parity;
        logic [55:0] vector;
        int n;
        int phase;
        int fraction;
        int channel;
        logic [23:0] y;

        disparity = 0;
        foreach (tmds_vectors[i]) begin
            q = tmds_encode(tmds_vectors[i][17:10], disparity);
            if (q !== tmds_vectors[i][9:0] && errors < 3)
                fail($sformatf("TMDS encoder vector %0d: byte %02h gives %03h, expected %03h",
                               i, tmds_vectors[i][17:10], q, tmds_vectors[i][9:0]));
        end

        foreach (bch_header_vectors[i]) begin
            parity = bch_parity({40'h0, bch_header_vectors[i][23:0]}, 24);
            if (parity !== bch_header_vectors[i][31:24] && errors < 3)
                fail($sformatf("BCH header vector %0d: parity %02h, expected %02h",
                               i, parity, bch_header_vectors[i][31:24]));
        end

        foreach (bch_subpacket_vectors[i]) begin
            parity = bch_parity({8'h0, bch_subpacket_vectors[i][55:0]}, 56);
            if (parity !== bch_subpacket_vectors[i][63:56] && errors < 3)
                fail($sformatf("BCH subpacket vector %0d: parity %02h, expected %02h",
                               i, parity, bch_subpacket_vectors[i][63:56]));
        end

        foreach (resampler_vectors[i]) begin
            vector = resampler_vectors[i][55:0];
            n = int'(vector[55:40]);
            phase = int'(vector[39:35]);
            fraction = int'(vector[34:27]);
            channel = int'(vector[26:24]);
            interpolate(phase, fraction, taps);
            for (int k = 0; k < 64; k++)
                x[k] = file_sample(n - k, channel);
            y = filter_output(taps, x);
            if (y !== vector[23:0] && errors < 3)
                fail($sformatf("resampler vector %0d (n %0d, p %0d, a %0d, channel %0d): %06h, expected %06h",
                               i, n, phase, fraction, channel, y, vector[23:0]));
        end
    endtask

    // -------------------------------------------------------------------
    // Source: video, data islands and audio as one character stream

    localparam int RING = 8192;
    localparam int DELIVERED_MAX = 16384;

    logic [9:0] tx_char [3][RING];
    logic [23:0] log_pixel [RING];
    logic log_de [RING];
    logic log_hsync [RING];
    logic log_vsync [RING];
    logic log_line_first [RING];
    int log_line [RING];
    longint tx_next = 0;

    int v_active = 4;
    int frame_pad = 0;
    int line_extra = 0;
    int line_pad = 0;
    bit lane0_early_guard = 0;
    bit lane1_early_guard = 0;
    bit shared_early_guard = 0;
    int tx_frame = 0;
    int tx_line = 0;
    int tx_x = 0;
    int tx_line_serial = 0;
    int tx_lines_begun = 0;
    int disparity [3] = '{0, 0, 0};
    longint line_first_char [64];

    // Data islands
    int island_offset_min = 4;
    int island_offset_max = 4;
    bit island_odd_only = 0;
    int island_x = 0;
    int island_len = 0;
    logic [3:0] island_data [3][192];

    // Audio source, locked to the character rate as an HDMI source is
    bit layout8 = 1;
    bit taken_layout8 = 1;
    int layout0_frames = 0;
    int island_frames = 0;
    int island_packets = 0;
    int acr_n = 2048;
    int acr_cts = 12375;

    // Packets carry CTS and CTS + 1 in turn, and the source then runs at
    // CTS + 1/2, as when its audio clock is no exact ratio of the TMDS clock
    bit acr_alternate = 0;
    bit acr_odd = 0;
    localparam int MAX_AUDIO_PACKETS = 4;
    int acr_every = 4;
    int acr_countdown = 1;
    bit acr_second = 0;
    longint audio_phase = 0;
    int audio_pending = 0;
    int audio_index = 0;

    // Faults and forced block starts
    int header_error_every = 0;
    int sub_error_every = 0;
    int audio_packets_sent = 0;
    int header_errors_sent = 0;
    int sub_errors_sent = 0;
    int force_flag_every = 0;
    bit stray_packets = 0;
    int force_flag_index = -1;
    bit file_flags = 1;

    // What the block must keep of every frame it accepts
    logic [23:0] delivered_sample [DELIVERED_MAX][8];
    bit delivered_flag [DELIVERED_MAX];
    int delivered_count = 0;

    function automatic logic [23:0] pixel_value(input int frame, input int line, input int x);
        logic [31:0] h;
        h = (frame * 1237 + line * 2203 + x) * 32'h9E3779B1;
        return h[31:8] ^ {8'(line), 8'(frame), 8'h00};
    endfunction

    function automatic bit frame_flag(input int index);
        bit flag;
        flag = 0;
        if (file_flags)
            flag = audio_frames[8 * (index % 512)][24];
        if (force_flag_every > 0)
            flag = (index % force_flag_every) == 0;
        if (index == force_flag_index)
            flag = 1;
        return flag;
    endfunction

    task automatic put_packet(input int slot, input logic [23:0] header, input logic [55:0] sub [4],
                              input bit header_error, input int sub_error);
        logic [31:0] header_word;
        logic [63:0] sub_word [4];
        int base;
        int flip;
        header_word = {bch_parity({40'h0, header}, 24), header};
        flip = $urandom_range(31, 0);
        if (header_error)
            header_word[flip] ^= 1'b1;
        for (int j = 0; j < 4; j++) begin
            sub_word[j] = {bch_parity({8'h0, sub[j]}, 56), sub[j]};
            flip = $urandom_range(63, 0);
            if (sub_error == j)
                sub_word[j][flip] ^= 1'b1;
        end
        base = 10 + 32 * slot;
        for (int i = 0; i < 32; i++) begin
            island_data[0][base + i] = {slot != 0 || i != 0, header_word[i], 2'b00};
            for (int j = 0; j < 4; j++) begin
                island_data[1][base + i][j] = sub_word[j][2 * i];
                island_data[2][base + i][j] = sub_word[j][2 * i + 1];
            end
        end
    endtask

    function automatic logic [55:0] sample_pair(input logic [23:0] left, input logic [23:0] right);
        return {8'h00, right, left};
    endfunction

    // Packets for this line's island, chosen at the start of the line
    task automatic plan_island();
        logic [55:0] sub [4];
        logic [55:0] acr_sub [4];
        bit acr_due;
        logic [23:0] header;
        int slot;
        int frames;
        int offset;
        bit header_error;
        int sub_error;
        logic [3:0] flags;
        logic [3:0] present;
        int frame;
        int cts_sent;

        island_len = 0;
        slot = 0;
        island_frames = 0;
        island_packets = 0;

        // With acr_second set the ACR packet goes behind the first audio
        // packet, and waits for a line that has one (layout 1 only).
        acr_due = acr_countdown == 0 && !(acr_second && audio_pending == 0);
        if (acr_due) begin
            cts_sent = acr_cts + int'(acr_alternate && acr_odd);
            acr_odd = !acr_odd;
            for (int j = 0; j < 4; j++)
                acr_sub[j] = {acr_n[7:0], acr_n[15:8], 4'h0, acr_n[19:16],
                              cts_sent[7:0], cts_sent[15:8], 4'h0, cts_sent[19:16], 8'h00};
            acr_countdown = acr_every - 1;
        end else if (acr_countdown > 0) begin
            acr_countdown--;
        end
        if (acr_due && !acr_second) begin
            put_packet(slot, 24'h000001, acr_sub, 0, -1);
            slot++;
        end

        while (audio_pending > 0 && slot < MAX_AUDIO_PACKETS + 1) begin
            // Layout 0 packets carry 1 to 4 frames, held back until enough are due
            if (!layout8 && layout0_frames == 0)
                layout0_frames = $urandom_range(4, 1);
            if (!layout8 && audio_pending < layout0_frames)
                break;

            audio_packets_sent++;
            island_packets++;
            flags = 4'h0;
            for (int j = 0; j < (layout8 ? 1 : layout0_frames); j++)
                flags[j] = frame_flag(audio_index + j);
            header_error = header_error_every > 0 && (audio_packets_sent % header_error_every) == 0 && flags == 4'h0;
            sub_error = -1;
            if (!header_error && sub_error_every > 0 && (audio_packets_sent % sub_error_every) == 0)
                sub_error = $urandom_range(3, 0);
            header_errors_sent += header_error;
            sub_errors_sent += sub_error >= 0;
            if (layout8) begin
                for (int j = 0; j < 4; j++)
                    sub[j] = sample_pair(24'(file_sample(audio_index, 2 * j)),
                                         24'(file_sample(audio_index, 2 * j + 1)));
                flags = {3'b000, frame_flag(audio_index)};
                header = {4'h0, flags, 8'h1F, 8'h02};
                if (!header_error && layout8 == taken_layout8) begin
                    for (int c = 0; c < 8; c++)
                        delivered_sample[delivered_count % DELIVERED_MAX][c] =
                            (sub_error == c / 2) ? 24'h0 : 24'(file_sample(audio_index, c));
                    delivered_flag[delivered_count % DELIVERED_MAX] = flags[0];
                    delivered_count++;
                    island_frames++;
                end
                audio_index++;
                audio_pending--;
            end else begin
                // Frames go to a random choice of subpackets, in order. The
                // absent ones carry noise with good parity, which must be ignored.
                frames = layout0_frames;
                layout0_frames = 0;
                present = 4'h0;
                while ($countones(present) < frames)
                    present[$urandom_range(3, 0)] = 1'b1;
                flags = 4'h0;
                frame = 0;
                for (int j = 0; j < 4; j++) begin
                    if (present[j]) begin
                        sub[j] = sample_pair(24'(file_sample(audio_index + frame, 0)),
                                             24'(file_sample(audio_index + frame, 1)));
                        flags[j] = frame_flag(audio_index + frame);
                        if (!header_error && layout8 == taken_layout8) begin
                            for (int c = 0; c < 8; c++)
                                delivered_sample[delivered_count % DELIVERED_MAX][c] =
                                    (c < 2 && sub_error != j) ? 24'(file_sample(audio_index + frame, c)) : 24'h0;
                            delivered_flag[delivered_count % DELIVERED_MAX] = flags[j];
                            delivered_count++;
                            island_frames++;
                        end
                        frame++;
                    end else begin
                        sub[j] = {24'($urandom), 32'($urandom)};
                    end
                end
                header = {4'h0, flags, 4'h0, present, 8'h02};
                audio_index += frames;
                audio_pending -= frames;
            end
            put_packet(slot, header, sub, header_error, sub_error);
            slot++;
            if (acr_due && acr_second && slot == 1) begin
                put_packet(slot, 24'h000001, acr_sub, 0, -1);
                slot++;
            end
        end

        // An audio InfoFrame right behind the audio packets, in a slot that
        // island_data still holds. The block does not use its type, so it
        // must be checked and ignored.
        if (stray_packets && island_packets > 0 && slot <= MAX_AUDIO_PACKETS && $urandom_range(2, 0) == 0) begin
            put_packet(slot, 24'h0A0184, sub, 0, -1);
            slot++;
        end

        if (slot == 0)
            return;
        island_len = 12 + 32 * slot;
        offset = $urandom_range(island_offset_max, island_offset_min);
        if (island_odd_only)
            offset |= 1;
        if (H_ACTIVE + offset + island_len > H_TOTAL - 14)
            offset = H_TOTAL - 14 - island_len - H_ACTIVE;
        island_x = H_ACTIVE + offset;
    endtask

    task automatic tx_step();
        int slot;
        int lines_per_frame;
        bit active_line;
        bit next_active;
        int line_len;
        int hsync_start;
        bit hsync;
        bit vsync;
        bit de;
        logic [23:0] pixel;
        logic [9:0] q [3];
        int i;

        slot = int'(tx_next % RING);
        lines_per_frame = v_active + V_FRONT + V_SYNC + V_BACK;
        if (tx_x == 0) begin
            line_pad = ((tx_line == lines_per_frame - 1) ? frame_pad : 0) + line_extra;
            plan_island();
        end
        active_line = tx_line < v_active;
        next_active = (tx_line == lines_per_frame - 1) || (tx_line + 1 < v_active);
        line_len = H_TOTAL + line_pad;
        hsync_start = H_ACTIVE + H_FRONT + line_pad;
        hsync = tx_x >= hsync_start && tx_x < hsync_start + H_SYNC;
        vsync = tx_line >= v_active + V_FRONT && tx_line < v_active + V_FRONT + V_SYNC;
        de = 0;
        pixel = 24'h0;

        if (active_line && tx_x < H_ACTIVE) begin
            de = 1;
            pixel = pixel_value(tx_frame, tx_line, tx_x);
            for (int c = 0; c < 3; c++)
                q[c] = tmds_encode(pixel[8 * c +: 8], disparity[c]);
        end else begin
            disparity = '{0, 0, 0};
            if (next_active && tx_x >= line_len - 2) begin
                q[0] = GUARD_VIDEO_02;
                q[1] = GUARD_VIDEO_1;
                q[2] = GUARD_VIDEO_02;
            end else if (next_active && tx_x >= line_len - 10) begin
                q[0] = control_token(vsync, hsync);
                q[1] = control_token(1'b0, 1'b1);
                q[2] = control_token(1'b0, 1'b0);
                if (lane1_early_guard && tx_x == line_len - 8)
                    q[1] = GUARD_VIDEO_1;
                if (lane0_early_guard && tx_x == line_len - 10)
                    q[0] = GUARD_VIDEO_02;
                if (shared_early_guard && tx_x == line_len - 4) begin
                    q[0] = GUARD_VIDEO_02;
                    q[1] = GUARD_VIDEO_1;
                    q[2] = GUARD_VIDEO_02;
                end
            end else if (island_len > 0 && tx_x >= island_x && tx_x < island_x + island_len) begin
                i = tx_x - island_x;
                if (i < 8) begin
                    q[0] = control_token(vsync, hsync);
                    q[1] = control_token(1'b0, 1'b1);
                    q[2] = control_token(1'b0, 1'b1);
                end else if (i < 10 || i >= island_len - 2) begin
                    q[0] = terc4({2'b11, vsync, hsync});
                    q[1] = GUARD_ISLAND;
                    q[2] = GUARD_ISLAND;
                end else begin
                    q[0] = terc4({island_data[0][i][3:2], vsync, hsync});
                    q[1] = terc4(island_data[1][i]);
                    q[2] = terc4(island_data[2][i]);
                end
            end else begin
                q[0] = control_token(vsync, hsync);
                q[1] = control_token(1'b0, 1'b0);
                q[2] = control_token(1'b0, 1'b0);
            end
        end

        for (int c = 0; c < 3; c++)
            tx_char[c][slot] = q[c];
        log_pixel[slot] = pixel;
        log_de[slot] = de;
        log_hsync[slot] = hsync;
        log_vsync[slot] = vsync;
        log_line_first[slot] = de && tx_x == 0;
        log_line[slot] = tx_line_serial;
        if (de && tx_x == 0) begin
            line_first_char[tx_line_serial % 64] = tx_next;
            tx_lines_begun++;
        end

        audio_phase += acr_n;
        if (audio_phase >= 128 * longint'(acr_cts) + 64 * longint'(acr_alternate)) begin
            audio_phase -= 128 * longint'(acr_cts) + 64 * longint'(acr_alternate);
            audio_pending++;
        end

        tx_next++;
        tx_x++;
        if (tx_x == line_len) begin
            tx_x = 0;
            if (active_line)
                tx_line_serial++;
            tx_line++;
            if (tx_line == lines_per_frame) begin
                tx_line = 0;
                tx_frame++;
            end
        end
    endtask

    // -------------------------------------------------------------------
    // Lane serializers

    // Lane bit b carries source bit b + lane_offset; the offset holds the
    // character skew and the bit offset, with a base that keeps it positive.
    localparam int SOURCE_BASE = 200;
    int lane_skew [3] = '{0, 0, 0};
    int lane_bit_offset [3] = '{0, 0, 0};
    longint lane_word [3] = '{0, 0, 0};
    bit lane_forced [3] = '{0, 0, 0};
    logic [19:0] forced_word [3] = '{20'h0, 20'h0, 20'h0};
    real line_arrival [64][3];
    int lane_next_line [3] = '{0, 0, 0};

    function automatic int lane_offset(input int lane);
        return SOURCE_BASE - 10 * lane_skew[lane] - lane_bit_offset[lane];
    endfunction

    task automatic make_lane_word(input int lane, input longint word, output logic [19:0] bits);
        longint source_bit;
        longint index;
        for (int t = 0; t < 20; t++) begin
            source_bit = 20 * word + t + lane_offset(lane);
            index = source_bit / 10;
            while (tx_next <= index)
                tx_step();
            bits[t] = tx_char[lane][index % RING][source_bit % 10];
        end
    endtask

    // The first pixel pair of a line is read with the aligned word that
    // holds its second pixel, so the capture that completes that word on the
    // latest lane starts the latency measurement. At boundary k a word that
    // starts at lane bit 20 * (w - 1) + k comes out when lane word w is in.
    task automatic note_capture(input int lane);
        longint first_char;
        longint start_bit;
        int offset;
        int boundary;
        int pairing;
        offset = lane_offset(lane);
        boundary = (10 - offset % 10) % 10;
        pairing = ((boundary + offset) / 10) % 2;
        while (lane_next_line[lane] < tx_lines_begun) begin
            first_char = line_first_char[lane_next_line[lane] % 64];
            if (pairing != first_char % 2)
                first_char++;
            start_bit = 10 * first_char - offset;
            if ((start_bit - boundary) / 20 + 1 > lane_word[lane] - 1)
                break;
            line_arrival[lane_next_line[lane] % 64][lane] = $realtime;
            lane_next_line[lane]++;
        end
    endtask

    for (genvar lane = 0; lane < 3; lane++) begin : lane_source
        initial begin
            logic [19:0] bits;
            lane_data[lane] = 20'h0;
            wait (clocks_on);
            forever begin
                @(posedge lane_clk[lane]);
                note_capture(lane);
                #(lane_data_delay[lane]);
                make_lane_word(lane, lane_word[lane], bits);
                lane_data[lane] = lane_forced[lane] ? forced_word[lane] : bits;
                lane_word[lane]++;
            end
        end
    end

    // -------------------------------------------------------------------
    // Video monitor

    longint video_expect = -1;
    int video_gap = 0;
    int video_syncs = 0;
    int video_lines = 0;
    int video_valid_cycles = 0;
    bit latency_enable = 0;
    real latency_min = 1.0e9;
    real latency_max = 0.0;
    int latency_count = 0;
    longint core_cycle = 0;
    int core_reset_cycles = 0;
    int lock_line = -1;
    bit lock_at_line_start = 0;
    int quiet_failures = 0;

    // Output may start mid-line when VIDEO_EN is set, so any active pair
    // of the recent source can be the first
    function automatic longint find_pair(input logic [23:0] first, input logic [23:0] second);
        longint index;
        for (longint back = 2; back < RING - 16 && back < tx_next; back++) begin
            index = tx_next - back;
            if (log_de[index % RING] && log_pixel[index % RING] == first
                    && log_pixel[(index + 1) % RING] == second)
                return index;
        end
        return -1;
    endfunction

    task automatic check_video_pair();
        int slot;
        int next_slot;
        logic expected_de;
        logic [23:0] expected_pixel0;
        logic [23:0] expected_pixel1;
        real arrival;
        real latency;
        int serial;

        if (video_expect < 0) begin
            if (!vid_de) begin
                if (vid_pixel0 != 24'h0 || vid_pixel1 != 24'h0)
                    fail($sformatf("pixels %06h %06h outside active video", vid_pixel0, vid_pixel1));
                return;
            end
            video_expect = find_pair(vid_pixel0, vid_pixel1);
            if (video_expect < 0) begin
                fail($sformatf("first active pair %06h %06h after lock was never sent", vid_pixel0, vid_pixel1));
                return;
            end
            lock_line = log_line[video_expect % RING];
            lock_at_line_start = log_line_first[video_expect % RING];
            video_syncs++;
        end

        if (video_expect + 2 > tx_next || tx_next - video_expect > RING - 16) begin
            fail($sformatf("video output at character %0d is outside the source window", video_expect));
            video_expect = -1;
            return;
        end

        slot = int'(video_expect % RING);
        next_slot = int'((video_expect + 1) % RING);
        expected_de = log_de[slot];
        expected_pixel0 = log_pixel[slot];
        expected_pixel1 = log_pixel[next_slot];
        if (log_de[slot] != log_de[next_slot])
            fail($sformatf("pair at character %0d straddles the edge of active video", video_expect));
        if (vid_de !== expected_de || vid_hsync !== log_hsync[slot] || vid_vsync !== log_vsync[slot]
                || vid_pixel0 !== expected_pixel0 || vid_pixel1 !== expected_pixel1)
            fail($sformatf("video pair at character %0d (line %0d): de %b hs %b vs %b %06h %06h, expected de %b hs %b vs %b %06h %06h",
                           video_expect, log_line[slot], vid_de, vid_hsync, vid_vsync, vid_pixel0, vid_pixel1,
                           expected_de, log_hsync[slot], log_vsync[slot], expected_pixel0, expected_pixel1));

        if (log_line_first[slot]) begin
            video_lines++;
            serial = log_line[slot];
            arrival = line_arrival[serial % 64][0];
            for (int lane = 1; lane < 3; lane++)
                if (line_arrival[serial % 64][lane] > arrival)
                    arrival = line_arrival[serial % 64][lane];
            latency = $realtime - arrival;
            if (latency_enable) begin
                latency_count++;
                if (latency < latency_min)
                    latency_min = latency;
                if (latency > latency_max)
                    latency_max = latency;
            end
        end
        video_expect += 2;
    endtask

    // Outputs are sampled at the rising edge, so each sample is what the
    // output register took one edge earlier.
    always @(posedge core_clk) begin
        core_cycle++;
        if (!core_rst_n)
            core_reset_cycles++;
        else
            core_reset_cycles = 0;
        if (core_reset_cycles > 1 && (vid_valid || vid_stamp_valid))
            fail("vid_valid or vid_stamp_valid high during a core reset");
        if (core_reset_cycles > 0) begin
            video_expect = -1;
        end else if (vid_valid === 1'b1) begin
            video_valid_cycles++;
            video_gap = 0;
            check_video_pair();
        end else begin
            if (vid_valid !== 1'b0 && core_cycle > 200)
                fail("vid_valid is unknown");
            else if ((vid_de !== 1'b0 || vid_pixel0 !== 24'h0 || vid_pixel1 !== 24'h0) && core_cycle > 200) begin
                if (quiet_failures < 4)
                    fail($sformatf("vid_valid low with de %b and pixels %06h %06h", vid_de, vid_pixel0, vid_pixel1));
                quiet_failures++;
            end
            video_gap++;
            if (video_gap > 8)
                video_expect = -1;
        end
    end

    // -------------------------------------------------------------------
    // Stamp monitor

    bit vsync_seen = 0;
    int video_stamps = 0;
    int video_stamps_expected = 0;
    int audio_stamps = 0;
    longint audio_stamp_cycles [$];
    logic [47:0] audio_stamp_values [$];
    longint video_stamp_cycles [$];
    longint usb_count = 0;
    bit usb_quiet = 0;
    bit usb_held = 0;
    int usb_flag_cycles = 0;

    always @(posedge core_clk) begin
        bit due;
        due = core_rst_n && vid_valid === 1'b1 && vid_de && vsync_seen;
        if (!core_rst_n) begin
            vsync_seen = 0;
        end else if (vid_valid === 1'b1) begin
            if (vid_vsync)
                vsync_seen = 1;
            if (vid_de)
                vsync_seen = 0;
        end
        if (usb_rst_n)
            usb_flag_cycles = 0;
        else
            usb_flag_cycles++;

        if (vid_stamp_valid === 1'b1 && core_rst_n) begin
            if (usb_flag_cycles > 5)
                fail("stamp sent while the usb reset flag is set");
            if (!usb_held && (vid_stamp > usb_count || vid_stamp + 16 < usb_count))
                fail($sformatf("stamp %0d is not the presentation count (%0d usb cycles since reset)",
                               vid_stamp, usb_count));
            if (!vid_stamp_audio) begin
                video_stamps++;
                video_stamp_cycles.push_back(core_cycle);
                if (!due)
                    fail("video frame stamp outside the first active pair of a frame");
            end else begin
                audio_stamps++;
                audio_stamp_cycles.push_back(core_cycle);
                audio_stamp_values.push_back(vid_stamp);
            end
        end
        if (due) begin
            video_stamps_expected++;
            if (!(vid_stamp_valid === 1'b1 && !vid_stamp_audio) && !usb_quiet)
                fail("no video frame stamp with the first active pair after VSYNC");
        end
    end

    // -------------------------------------------------------------------
    // USB side: start of frame, ready and the sample sink

    int sof_period = 7500;
    int sof_count = 0;
    int sof_countdown = 100;
    int ready_mode = 1;
    int ch_last_expected = 7;

    typedef struct {
        logic [23:0] sample [8];
        bit flag;
        real time_ns;
        int sof;
    } frame_t;
    frame_t frames [$];
    int frames_total = 0;
    frame_t frame_now;
    int frame_fill = -1;
    bit frame_cut_allowed = 0;
    bit previous_stall = 0;
    logic [30:0] previous_offer;

    always @(posedge usb_clk) begin
        logic [30:0] offer;
        bit take;
        offer = {aud_data, aud_channel, aud_frame_start, aud_block_start, aud_valid};
        take = aud_valid === 1'b1 && aud_ready;

        if (!usb_rst_n) begin
            usb_count = 0;
            frame_fill = -1;
            previous_stall = 0;
            if (usb_flag_cycles > 1 && aud_valid !== 1'b0)
                fail("aud_valid high during a usb reset");
        end else begin
            usb_count++;
            if (previous_stall && offer !== previous_offer)
                fail($sformatf("aud_* changed while stalled: %h, was %h", offer, previous_offer));
            if (aud_valid !== 1'b0 && aud_valid !== 1'b1)
                fail("aud_valid is unknown");
            if (take) begin
                if (aud_frame_start != (aud_channel == 3'd0))
                    fail($sformatf("aud_frame_start %b with channel %0d", aud_frame_start, aud_channel));
                if (aud_block_start && !aud_frame_start)
                    fail("aud_block_start on a sample other than the first of a frame");
                if (aud_frame_start) begin
                    if (frame_fill >= 0 && !frame_cut_allowed)
                        fail($sformatf("frame cut after %0d samples, CH_LAST is %0d", frame_fill, ch_last_expected));
                    frame_now.flag = aud_block_start;
                    frame_now.time_ns = $realtime;
                    frame_now.sof = sof_count;
                    frame_fill = 0;
                    frame_cut_allowed = 0;
                end
                if (frame_fill < 0) begin
                    fail($sformatf("sample of channel %0d outside a frame", aud_channel));
                end else begin
                    if (int'(aud_channel) != frame_fill || frame_fill > ch_last_expected)
                        fail($sformatf("channel %0d where %0d was due (CH_LAST %0d)",
                                       aud_channel, frame_fill, ch_last_expected));
                    frame_now.sample[frame_fill] = aud_data;
                    frame_fill++;
                    if (frame_fill > ch_last_expected) begin
                        frames.push_back(frame_now);
                        frames_total++;
                        frame_fill = -1;
                    end
                end
            end
            previous_stall = aud_valid === 1'b1 && !aud_ready;
            previous_offer = offer;
        end

        #1;
        usb_sof = 1'b0;
        if (usb_rst_n) begin
            sof_countdown--;
            if (sof_countdown <= 0) begin
                usb_sof = 1'b1;
                sof_count++;
                sof_countdown = sof_period;
            end
        end
        case (ready_mode)
            0: aud_ready = 1'b0;
            1: aud_ready = 1'b1;
            default: aud_ready = $urandom_range(3, 0) != 0;
        endcase
    end

    // -------------------------------------------------------------------
    // AHB-Lite master

    typedef struct {
        logic [12:0] addr;
        bit write;
        logic [2:0] size;
        logic [31:0] wdata;
        logic [31:0] rdata;
        bit error;
        bit aborted;
        int waits;
    } transfer_t;
    transfer_t transfers [16];
    bit ahb_busy = 0;

    // Runs transfers[0 .. count-1] back to back, each address phase in the
    // data phase of the one before. With at_edge set the first address
    // phase is driven at once, for a transfer right after a reset.
    task automatic ahb_run(input int count, input bit at_edge = 0);
        int issue;
        int active;
        bit ready;
        bit error_first;
        int watchdog;
        wait (!ahb_busy);
        ahb_busy = 1;
        issue = 0;
        active = -1;
        error_first = 0;
        watchdog = 0;
        for (int i = 0; i < count; i++) begin
            transfers[i].waits = 0;
            transfers[i].error = 0;
            transfers[i].aborted = 0;
        end
        if (!at_edge) begin
            @(posedge hclk);
            #1;
        end
        forever begin
            if (issue < count) begin
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = transfers[issue].addr;
                ahb_hwrite = transfers[issue].write;
                ahb_hsize = transfers[issue].size;
            end else begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
            end
            ahb_hwdata = active >= 0 ? transfers[active].wdata : 32'h0;
            @(posedge hclk);
            if (!hresetn) begin
                for (int i = (active >= 0 ? active : issue); i < count; i++)
                    transfers[i].aborted = 1;
                break;
            end
            ready = ahb_hreadyout;
            if (active >= 0) begin
                if (!ready) begin
                    transfers[active].waits++;
                    if (ahb_hresp)
                        error_first = 1;
                    else if (error_first)
                        fail("ERROR response dropped hresp in its first cycle");
                end else begin
                    transfers[active].rdata = ahb_hrdata;
                    transfers[active].error = ahb_hresp;
                    if (ahb_hresp && !error_first)
                        fail($sformatf("one-cycle ERROR response to %03h", transfers[active].addr));
                    if (!ahb_hresp && error_first)
                        fail($sformatf("ERROR response to %03h ended with OKAY", transfers[active].addr));
                    error_first = 0;
                    active = -1;
                end
            end
            if (ready && issue < count) begin
                active = issue;
                issue++;
            end
            if (active < 0 && issue >= count)
                break;
            watchdog++;
            if (watchdog > 2000) begin
                fail($sformatf("AHB transfer to %03h never ended", transfers[active >= 0 ? active : 0].addr));
                break;
            end
            #1;
        end
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_busy = 0;
    endtask

    function automatic void set_transfer(input int i, input logic [12:0] addr, input bit write,
                                         input logic [31:0] wdata = 0, input logic [2:0] size = 3'd2);
        transfers[i].addr = addr;
        transfers[i].write = write;
        transfers[i].wdata = wdata;
        transfers[i].size = size;
    endfunction

    task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data, output bit error);
        set_transfer(0, addr, 1, data);
        ahb_run(1);
        error = transfers[0].error;
    endtask

    task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data, output bit error);
        set_transfer(0, addr, 0);
        ahb_run(1);
        data = transfers[0].rdata;
        error = transfers[0].error;
    endtask

    task automatic reg_write(input logic [12:0] addr, input logic [31:0] data);
        bit error;
        ahb_write(addr, data, error);
        if (error)
            fail($sformatf("write of %08h to %03h got ERROR", data, addr));
    endtask

    task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
        bit error;
        ahb_read(addr, data, error);
        if (error)
            fail($sformatf("read of %03h got ERROR", addr));
    endtask

    task automatic expect_register(input logic [12:0] addr, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
    endtask

    // -------------------------------------------------------------------
    // Resampler check on the USB samples, in STEP_HOLD mode

    bit rs_enable = 0;
    bit rs_known = 0;
    int rs_skip = 0;
    logic [31:0] rs_step = 32'h0100_0000;
    longint rs_position = 0;
    longint rs_previous_n = -1;
    int rs_frames_checked = 0;
    int rs_flags_seen = 0;
    int rs_flags_skipped = 0;
    int rs_flags_repeated = 0;
    bit rs_phase_used [32] = '{default: 0};
    int frames_seen = 0;

    function automatic int delivered(input longint index, input int channel);
        return int'($signed(delivered_sample[index % DELIVERED_MAX][channel]));
    endfunction

    function automatic bit frame_matches(input frame_t frame, input longint position, input int channels);
        int taps [64];
        int x [64];
        longint n;
        n = position >>> 24;
        interpolate(int'(position[23:19]), int'(position[18:11]), taps);
        for (int c = 0; c < channels; c++) begin
            for (int k = 0; k < 64; k++)
                x[k] = delivered(n - k, c);
            if (filter_output(taps, x) !== frame.sample[c])
                return 0;
        end
        return 1;
    endfunction

    // The read position starts whole at a preset and gains STEP per frame,
    // so its fraction is (m * STEP) mod 1 for some frame count m.
    task automatic find_position(input frame_t frame);
        int taps [64];
        int x [64];
        longint fraction;
        longint low;
        for (int m = 0; m < 512 && !rs_known; m++) begin
            fraction = (longint'(m) * longint'(rs_step)) % (longint'(1) << 24);
            interpolate(int'(fraction[23:19]), int'(fraction[18:11]), taps);
            low = delivered_count > 600 ? delivered_count - 600 : 63;
            for (longint n = delivered_count - 1; n >= low && !rs_known; n--) begin
                for (int k = 0; k < 64; k++)
                    x[k] = delivered(n - k, 0);
                if (filter_output(taps, x) === frame.sample[0]
                        && frame_matches(frame, (n << 24) | fraction, ch_last_expected + 1)) begin
                    rs_known = 1;
                    rs_position = (n << 24) | fraction;
                end
            end
        end
        if (!rs_known)
            fail($sformatf("no read position reproduces the output frame %06h %06h ... at STEP %08h",
                           frame.sample[0], frame.sample[1], rs_step));
    endtask

    task automatic check_resampled_frame(input frame_t frame);
        int taps [64];
        int x [64];
        longint n;
        logic [23:0] y;
        bit flag_due;
        int uses;

        if (!rs_known) begin
            find_position(frame);
            if (!rs_known)
                return;
            rs_previous_n = -1;
            $display("resampler position found: newest sample %0d, fraction %06h",
                     rs_position >>> 24, rs_position[23:0]);
        end

        n = rs_position >>> 24;
        if (n >= delivered_count)
            fail($sformatf("output frame uses sample %0d before it was sent", n));
        interpolate(int'(rs_position[23:19]), int'(rs_position[18:11]), taps);
        rs_phase_used[rs_position[23:19]] = 1;
        for (int c = 0; c <= ch_last_expected; c++) begin
            for (int k = 0; k < 64; k++)
                x[k] = delivered(n - k, c);
            y = filter_output(taps, x);
            if (y !== frame.sample[c])
                fail($sformatf("resampled channel %0d at sample %0d phase %0d fraction %0d: %06h, expected %06h",
                               c, n, rs_position[23:19], rs_position[18:11], frame.sample[c], y));
        end

        // Block flag: on the first frame whose newest sample reaches a flagged one
        if (rs_previous_n >= 0) begin
            flag_due = 0;
            for (longint i = rs_previous_n + 1; i <= n; i++)
                if (delivered_flag[i % DELIVERED_MAX]) begin
                    flag_due = 1;
                    if (i != n)
                        rs_flags_skipped++;
                end
            if (frame.flag != flag_due)
                fail($sformatf("block flag %b on the frame at sample %0d, expected %b", frame.flag, n, flag_due));
            if (frame.flag && n == rs_previous_n)
                fail("block flag on a repeated frame");
            if (n == rs_previous_n && delivered_flag[n % DELIVERED_MAX])
                rs_flags_repeated++;
            rs_flags_seen += frame.flag;
        end
        rs_previous_n = n;
        rs_frames_checked++;
        rs_position += longint'(rs_step);
    endtask

    initial begin : resampler_checker
        forever begin
            @(posedge usb_clk);
            while (frames_seen < frames.size()) begin
                if (rs_enable) begin
                    if (rs_skip > 0)
                        rs_skip--;
                    else
                        check_resampled_frame(frames[frames_seen]);
                end
                frames_seen++;
            end
        end
    end

    // -------------------------------------------------------------------
    // Common steps

    function automatic real random_real(input real low, input real high);
        return low + (high - low) * real'($urandom_range(100000, 0)) / 100000.0;
    endfunction

    task automatic start_block(input bit lanes_in_step = 0);
        for (int lane = 0; lane < 3; lane++) begin
            lane_phase[lane] = random_real(0.0, lane_period);
            lane_data_delay[lane] = random_real(0.6, 5.3);
            lane_bit_offset[lane] = $urandom_range(9, 0);
            if (lanes_in_step && lane > 0) begin
                lane_phase[lane] = lane_phase[0];
                lane_data_delay[lane] = lane_data_delay[0];
                lane_bit_offset[lane] = lane_bit_offset[0];
            end
        end
        $display("lane clock phases %0.3f %0.3f %0.3f ns", lane_phase[0], lane_phase[1], lane_phase[2]);
        clocks_on = 1;
        #(20 * hclk_period + 7.0);
        for (int lane = 0; lane < 3; lane++)
            lane_rst_n[lane] = 1'b1;
        #(random_real(1.0, 9.0));
        core_rst_n = 1'b1;
        #(random_real(1.0, 9.0));
        usb_rst_n = 1'b1;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
        logic [31:0] data;
        bit error;
        for (int i = 0; i < tries; i++) begin
            ahb_read(REG_STATUS, data, error);
            if (!error && (data & mask) == value)
                return;
            #(200.0);
        end
        fail($sformatf("STATUS never showed %s (last %08h)", what, data));
    endtask

    task automatic load_coefficients();
        int count;
        for (int i = 0; i < 1024; i += count) begin
            count = 8;
            for (int t = 0; t < count; t++)
                set_transfer(t, REG_COEF + 13'(4 * (i + t)), 1, coef_words[i + t][31:0]);
            ahb_run(count);
            for (int t = 0; t < count; t++)
                if (transfers[t].error)
                    fail($sformatf("coefficient write %0d got ERROR", i + t));
        end
    endtask

    task automatic expect_irq_clear(input logic [7:0] mask, input string where);
        logic [31:0] data;
        reg_read(REG_IRQ_STATUS, data);
        if ((data[7:0] & mask) != 0)
            fail($sformatf("IRQ_STATUS %02h %s (unexpected causes %02h)", data[7:0], where, data[7:0] & mask));
    endtask

    // Audio clock loop increment for the source rate, Q0.32 samples per core cycle
    function automatic real ideal_inc();
        return 33554432.0 * real'(acr_n) * core_period / (real'(acr_cts) * lane_period / 2.0);
    endfunction

    // Output frames per start-of-frame for the rate of the source, Q8.16
    function automatic logic [31:0] matched_out_rate(input real scale);
        real sample_period;
        sample_period = 128.0 * real'(acr_cts) / real'(acr_n) * lane_period / 2.0;
        return 32'($rtoi(65536.0 * real'(sof_period) * usb_period / sample_period * scale + 0.5));
    endfunction

    // Video on, coefficients in, and the audio path started once ACR has arrived
    task automatic start_audio(input logic [31:0] ctrl, input logic [31:0] servo, input logic [31:0] step);
        logic [31:0] data;
        reg_write(REG_CTRL, (ctrl & ~CTRL_RUN) | CTRL_VIDEO_EN);
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 100, "STOPPED after reset");
        load_coefficients();
        reg_write(REG_SERVO, servo);
        reg_write(REG_STEP, step);
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));
        wait_status(STATUS_ACR_VALID, STATUS_ACR_VALID, 400, "ACR_VALID");
        reg_read(REG_ACR_INC, data);
        $display("ACR_INC %08h at the preset, the source rate gives %08h", data, $rtoi(ideal_inc()));
        reg_write(REG_CTRL, ctrl | CTRL_VIDEO_EN);
    endtask

    task automatic wait_frames(input int count, input real limit_us);
        int target;
        real start;
        target = frames_total + count;
        start = $realtime;
        while (frames_total < target) begin
            #(500.0);
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("only %0d of %0d audio frames arrived in %0.0f us",
                               frames_total - target + count, count, limit_us));
                return;
            end
        end
    endtask

    // Active lines come in groups of v_active, with blank lines between
    task automatic wait_lines(input int count);
        int target;
        real start;
        real limit_us;
        limit_us = 15.0 * real'((count / v_active + 2) * (v_active + V_FRONT + V_SYNC + V_BACK));
        target = video_lines + count;
        start = $realtime;
        while (video_lines < target) begin
            #(500.0);
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("only %0d of %0d video lines were seen in %0.0f us",
                               video_lines - target + count, count, limit_us));
                return;
            end
        end
    endtask

    function automatic bit next_line_active();
        return tx_line == v_active + V_FRONT + V_SYNC + V_BACK - 1 || tx_line + 1 < v_active;
    endfunction

    // Waits until the source is at a given character of an active line
    task automatic wait_line_position(input int x);
        while (!(tx_line < v_active && tx_x >= x && tx_x < x + 40))
            @(posedge lane_clk[0]);
    endtask

    // Returns at character 600 of a line, after that line's packets are
    // planned and long before its island is sent
    task automatic wait_island_gap();
        while (tx_x >= 600)
            @(posedge lane_clk[0]);
        while (tx_x < 600)
            @(posedge lane_clk[0]);
    endtask

    // Only while RUN is clear, when the jitter FIFO fill moves by exactly
    // the frames that the packet decoder writes
    task automatic expect_frames_taken(input int packets, input string what);
        logic [31:0] fill;
        int fill_before;
        int frames_before;
        int packets_before;
        int frames_sent;

        wait_island_gap();
        reg_read(REG_FILL, fill);
        fill_before = int'(fill[7:0]);
        frames_before = delivered_count - island_frames;
        packets_before = audio_packets_sent;
        do
            wait_island_gap();
        while (audio_packets_sent - island_packets - packets_before < packets);
        reg_read(REG_FILL, fill);
        frames_sent = delivered_count - island_frames - frames_before;
        $display("%s: jitter FIFO fill %0d to %0d over %0d packets", what, fill_before, fill[7:0],
                 audio_packets_sent - island_packets - packets_before);
        if (int'(fill[7:0]) - fill_before != frames_sent)
            fail($sformatf("%s: jitter FIFO fill went from %0d to %0d, expected %0d more",
                           what, fill_before, fill[7:0], frames_sent));
    endtask

    // The reader must lock at the first start of active video once the lanes
    // have aligned, which after a release in mid-line is the next line.
    task automatic wait_lock(input int syncs, input int line, input string what);
        real start;
        start = $realtime;
        while (video_syncs == syncs && errors == 0) begin
            wait_core(50);
            if ($realtime - start > 15000.0 * real'(v_active + V_FRONT + V_SYNC + V_BACK + 1)) begin
                fail($sformatf("%s: no lock", what));
                return;
            end
        end
        if (lock_line != line || !lock_at_line_start)
            fail($sformatf("%s: output began %s line %0d, expected at the start of line %0d", what,
                           lock_at_line_start ? "at the start of" : "within", lock_line, line));
    endtask

    task automatic pulse_lane_reset(input int lane, input int cycles);
        lane_rst_n[lane] = 1'b0;
        repeat (cycles) @(posedge lane_clk[lane]);
        #(random_real(0.5, 5.0));
        lane_rst_n[lane] = 1'b1;
    endtask

    // A core reset empties the output FIFO, which may cut the frame being sent
    task automatic pulse_core_reset(input int cycles);
        frame_cut_allowed = 1;
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #(random_real(0.5, 5.0));
        core_rst_n = 1'b1;
    endtask

    // Stamps carry the old count until the core sees the reset, and the
    // frame stamp check rests until the flag has fallen again.
    task automatic hold_usb_reset();
        usb_quiet = 1;
        usb_held = 1;
        usb_rst_n = 1'b0;
    endtask

    task automatic release_usb_reset();
        usb_rst_n = 1'b1;
        usb_held = 0;
        fork
            begin
                wait_core(12);
                usb_quiet = 0;
            end
        join_none
    endtask

    task automatic pulse_usb_reset(input int cycles);
        hold_usb_reset();
        repeat (cycles) @(posedge usb_clk);
        #(random_real(0.5, 5.0));
        release_usb_reset();
    endtask

    // hresetn falls and rises one nanosecond after an hclk edge
    task automatic pulse_hclk_reset(input int cycles);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    function automatic int frame_cycles_figure(output int pairs);
        real total;
        real gap;
        total = 0.0;
        pairs = 0;
        for (int i = 1; i < frames.size(); i++) begin
            gap = (frames[i].time_ns - frames[i - 1].time_ns) / core_period;
            if (frames[i].sof == frames[i - 1].sof && gap < 600.0) begin
                total += gap;
                pairs++;
            end
        end
        return pairs > 0 ? $rtoi(total / pairs + 0.5) : 0;
    endfunction

    // -------------------------------------------------------------------
    // Runs

    localparam logic [31:0] SERVO_RESET = 32'h0020_0C06;
    localparam logic [31:0] CTRL_AUDIO8 = CTRL_RUN | CTRL_LAYOUT8 | (32'd7 << 8);

    task automatic test_workload();
        int pairs;
        int figure;
        logic [31:0] data;

        acr_n = 512;
        acr_cts = 3094;
        start_block();
        start_audio(CTRL_AUDIO8, SERVO_RESET, 32'h0100_0000);
        wait_frames(24 * 3, 1200.0);

        figure = frame_cycles_figure(pairs);
        $display("FIGURE frame_cycles %0d", figure);
        $display("frame spacing from %0d back-to-back pairs, %0d frames, %0d video lines, %0d frame stamps",
                 pairs, frames_total, video_lines, video_stamps);
        if (pairs < 40)
            fail($sformatf("only %0d back-to-back frame pairs to measure", pairs));
        if (figure > 256)
            fail($sformatf("frame takes %0d core cycles, the goal is 256", figure));
        reg_read(REG_FRAME_CYCLES, data);
        if (data > figure + 1 || data + 1 < figure)
            fail($sformatf("FRAME_CYCLES reads %0d, the output shows %0d", data, figure));

        if (video_syncs != 1)
            fail($sformatf("video lock was taken %0d times", video_syncs));
        if (video_lines < 16)
            fail($sformatf("only %0d video lines checked", video_lines));
        if (video_stamps < 4 || video_stamps != video_stamps_expected)
            fail($sformatf("%0d frame stamps for %0d frames", video_stamps, video_stamps_expected));
        reg_read(REG_FILL, data);
        if (data[15:8] < 8'd4 || data[15:8] > 8'd60)
            fail($sformatf("history distance %0d is far from its target", data[15:8]));
        expect_irq_clear(8'hFF, "in steady operation");
    endtask

    task automatic test_skew();
        int cases [12][3] = '{'{0, 0, 0}, '{0, 2, 4}, '{3, 0, 1}, '{4, 1, 0}, '{0, 4, 4}, '{4, 0, 4},
                              '{4, 4, 0}, '{1, 3, 0}, '{0, 1, 3}, '{2, 0, 3}, '{0, 3, 3}, '{2, 2, 0}};

        v_active = 8;
        start_block();
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd7 << 8));
        wait_lines(2);

        // The two runs split the cases, the leading lane and odd and even skews in each
        for (int i = ppm >= 0 ? 0 : 6; i < (ppm >= 0 ? 6 : 12); i++) begin
            wait_line_position(600);
            lane_rst_n = 3'b000;
            repeat (20) @(posedge lane_clk[0]);
            for (int lane = 0; lane < 3; lane++) begin
                lane_skew[lane] = cases[i][lane];
                lane_bit_offset[lane] = $urandom_range(9, 0);
            end
            #(random_real(0.5, 5.0));
            lane_rst_n = 3'b111;
            wait_lock(video_syncs, tx_lines_begun,
                      $sformatf("skew %0d %0d %0d", cases[i][0], cases[i][1], cases[i][2]));
            latency_enable = 1;
            wait_lines(1);
            latency_enable = 0;
            $display("skew %0d %0d %0d, bit offsets %0d %0d %0d: latency %0.3f to %0.3f ns",
                     lane_skew[0], lane_skew[1], lane_skew[2],
                     lane_bit_offset[0], lane_bit_offset[1], lane_bit_offset[2], latency_min, latency_max);
        end

        $display("pin to output latency over %0d lines: %0.3f to %0.3f ns (%0.2f to %0.2f core cycles)",
                 latency_count, latency_min, latency_max, latency_min / core_period, latency_max / core_period);
        if (latency_max - latency_min > core_period + 0.01)
            fail($sformatf("video latency varies by %0.3f ns, more than one core cycle",
                           latency_max - latency_min));
        expect_irq_clear(IRQ_OVERFLOW | IRQ_LOCK_LOST | IRQ_SKEW, "over lane skews");
    endtask

    // Lane 0 is released with control tokens in the word taken at the last
    // edge before the release and in the three after it. The synchronizer
    // releases at the second edge, so the aligner sees three hits and must
    // stay unaligned. Four token words later on must align it.
    task automatic check_release_alignment();
        logic [19:0] tokens;
        logic [31:0] data;

        tokens = {control_token(1'b0, 1'b0), control_token(1'b0, 1'b0)};
        forced_word[0] = 20'h0;
        lane_forced[0] = 1;
        lane_rst_n[0] = 1'b0;
        repeat (20) @(posedge lane_clk[0]);
        forced_word[0] = tokens;
        @(posedge lane_clk[0]);
        #(random_real(0.5, 5.0));
        lane_rst_n[0] = 1'b1;
        repeat (3) @(posedge lane_clk[0]);
        forced_word[0] = 20'h0;
        repeat (30) @(posedge lane_clk[0]);
        reg_read(REG_STATUS, data);
        if (data[1])
            fail("lane 0 aligned on three token words after its release");

        @(posedge lane_clk[0]);
        forced_word[0] = tokens;
        repeat (4) @(posedge lane_clk[0]);
        forced_word[0] = 20'h0;
        repeat (30) @(posedge lane_clk[0]);
        reg_read(REG_STATUS, data);
        if (!data[1])
            fail("lane 0 not aligned after four token words");

        lane_forced[0] = 0;
        pulse_lane_reset(0, 16);
    endtask

    // Waits in the blank stretch before an active line and returns the source
    // character at which that line's video guard band starts
    task automatic find_guard_band(output longint guard);
        wait_line_position(1000);
        while (!(tx_x >= H_TOTAL + line_pad - 200 && next_line_active()))
            @(posedge lane_clk[0]);
        guard = tx_next - tx_x + H_TOTAL + line_pad - 2;
    endtask

    // Returns once the lane's next word starts the given number of words
    // ahead of the guard band
    task automatic wait_guard_words(input int lane, input longint guard, input int words);
        while ((20 * lane_word[lane] + lane_offset(lane)) / 10 < guard - 2 * words)
            @(posedge lane_clk[lane]);
    endtask

    // Lock after a release just before the guard band of the given line, at
    // that line or the next, and no SKEW for lanes within the window
    task automatic expect_release_lock(input int syncs, input int line, input string what);
        real start;
        logic [31:0] data;

        start = $realtime;
        while (video_syncs == syncs) begin
            wait_core(50);
            if ($realtime - start > 15000.0 * real'(v_active + V_FRONT + V_SYNC + V_BACK + 1)) begin
                fail($sformatf("%s: no lock", what));
                return;
            end
        end
        if (lock_line < line || lock_line > line + 1 || !lock_at_line_start)
            fail($sformatf("%s: output began %s line %0d, expected at the start of line %0d or %0d", what,
                           lock_at_line_start ? "at the start of" : "within", lock_line, line, line + 1));
        reg_read(REG_IRQ_STATUS, data);
        if ((data & IRQ_SKEW) != 0) begin
            fail($sformatf("%s: SKEW raised (IRQ_STATUS %02h)", what, data[7:0]));
            reg_write(REG_IRQ_STATUS, 32'(IRQ_SKEW));
        end
    endtask

    // Lanes at skews of 4, 0 and 1 characters are released in turn, lane 1
    // last and 4 to 6 words before a guard band. At five words lane 1 aligns
    // right at its own guard band and misses that tag, while lanes 0 and 2
    // hold theirs and give them up. Lane 1 gets a bit offset other than 0,
    // because at the aligner's reset boundary its early words are already
    // right and keep the tag.
    task automatic check_lane_release_skew();
        longint guard;
        int syncs;
        int line;

        for (int words = 4; words <= 6; words++) begin
            find_guard_band(guard);
            lane_rst_n = 3'b000;
            repeat (16) @(posedge lane_clk[0]);
            lane_skew = '{4, 0, 1};
            lane_bit_offset[1] = 5;
            syncs = video_syncs;
            line = tx_lines_begun;
            wait_guard_words(0, guard, words + 4);
            #(random_real(0.5, 5.0));
            lane_rst_n[0] = 1'b1;
            wait_guard_words(2, guard, words + 2);
            #(random_real(0.5, 5.0));
            lane_rst_n[2] = 1'b1;
            wait_guard_words(1, guard, words);
            #(random_real(0.5, 5.0));
            lane_rst_n[1] = 1'b1;
            expect_release_lock(syncs, line, $sformatf("lane 1 released %0d words before a guard band", words));
        end
    endtask

    // A core reset of 16 cycles ends a few lane 0 words before a guard band,
    // so that the lanes start writing again between the leading lane's tag
    // and the lagging lanes' tags. The skews are set while the core is in
    // reset and keep each lane's boundary.
    task automatic check_core_release_skew();
        int skews [4][3] = '{'{4, 0, 1}, '{4, 0, 1}, '{0, 4, 4}, '{0, 4, 4}};
        int release_words [4] = '{2, 3, 0, 1};
        longint guard;
        int syncs;
        int line;

        for (int i = 0; i < 4; i++) begin
            find_guard_band(guard);
            wait_guard_words(0, guard, release_words[i] + 18);
            syncs = video_syncs;
            line = tx_lines_begun;
            frame_cut_allowed = 1;
            core_rst_n = 1'b0;
            repeat (16) @(posedge core_clk);
            lane_skew = skews[i];
            wait_guard_words(0, guard, release_words[i]);
            #(random_real(0.5, 5.0));
            core_rst_n = 1'b1;
            expect_release_lock(syncs, line, $sformatf("core released %0d words before a guard band at skews %0d %0d %0d",
                                                       release_words[i], skews[i][0], skews[i][1], skews[i][2]));
        end
    endtask

    task automatic test_lane_reset();
        logic [31:0] inc_before;
        logic [31:0] inc_after;
        logic [31:0] data;
        int syncs;
        longint line_end;
        real change;
        real ideal;

        // A short CTS interval lets the audio clock loop settle before the
        // lane resets, so a change of rate shows against the source
        acr_n = 512;
        acr_cts = 3094;
        sof_period = 1250;
        ready_mode = 2;
        start_block();
        check_release_alignment();
        start_audio(CTRL_AUDIO8, SERVO_RESET, 32'h0100_0000);
        wait_frames(8, 600.0);
        reg_read(REG_ACR_INC, inc_before);
        reg_write(REG_IRQ_STATUS, 32'hFF);

        for (int lane = 0; lane < 3; lane++) begin
            wait_line_position(700 + 300 * lane);
            syncs = video_syncs;
            pulse_lane_reset(lane, 16);
            wait_lock(syncs, tx_lines_begun, $sformatf("lane %0d reset", lane));
            wait_lines(1);
            wait_frames(2, 100.0);
        end

        // All three down, released at different times
        wait_line_position(500);
        syncs = video_syncs;
        lane_rst_n = 3'b000;
        repeat (16) @(posedge lane_clk[0]);
        #(random_real(0.5, 5.0));
        lane_rst_n[0] = 1'b1;
        repeat (37) @(posedge lane_clk[2]);
        #(random_real(0.5, 5.0));
        lane_rst_n[2] = 1'b1;
        repeat (53) @(posedge lane_clk[1]);
        #(random_real(0.5, 5.0));
        lane_rst_n[1] = 1'b1;
        wait_lock(syncs, tx_lines_begun, "staggered lane resets");
        wait_lines(2);

        // Lane 1 at bit offset 0, released a few words before a guard band.
        // Too few tokens are left to align on, so the lock must wait a line.
        wait_line_position(1000);
        while (!(tx_x >= H_TOTAL + line_pad - 80 && next_line_active()))
            @(posedge lane_clk[1]);
        lane_rst_n[1] = 1'b0;
        lane_bit_offset[1] = 0;

        // The release is placed by lane 1's own next word and not by tx_x.
        // The source runs a word ahead of lane 1 whenever another lane's data
        // comes before lane 1's edge, which gave a fourth token word and a lock
        // in the same line for some clock phases.
        line_end = tx_next - tx_x + H_TOTAL + line_pad;
        while ((20 * lane_word[1] + lane_offset(1)) / 10 < line_end - 8)
            @(posedge lane_clk[1]);
        #(random_real(0.5, 5.0));
        syncs = video_syncs;
        lane_rst_n[1] = 1'b1;
        wait_lock(syncs, tx_lines_begun + 1, "lane 1 released before a guard band");
        wait_lines(1);
        check_lane_release_skew();
        wait_lines(1);
        wait_frames(6, 400.0);

        reg_read(REG_ACR_INC, inc_after);
        ideal = 33554432.0 * real'(acr_n) * core_period / (real'(acr_cts) * lane_period / 2.0);
        change = (real'(inc_after) - ideal) / ideal;
        $display("ACR_INC %08h before and %08h after the lane resets, the source rate gives %08h",
                 inc_before, inc_after, $rtoi(ideal));
        if (change > 1.0e-3 || change < -1.0e-3)
            fail($sformatf("sample rate %0.4f%% off the source after lane resets", 100.0 * change));
        expect_irq_clear(IRQ_OVERFLOW | IRQ_LOCK_LOST | IRQ_SKEW | IRQ_JIT_OVF | IRQ_HIST_RANGE | IRQ_DROP,
                         "after lane resets");
        reg_read(REG_STATUS, data);
        if ((data & (STATUS_LOCKED | STATUS_ACR_VALID)) != (STATUS_LOCKED | STATUS_ACR_VALID))
            fail($sformatf("STATUS %08h after lane resets, expected LOCKED and ACR_VALID", data));
    endtask

    task automatic test_resets();
        logic [31:0] data;
        bit error;
        int syncs;
        int line;
        int count;
        int frames_before;
        logic [31:0] ctrl;
        logic [31:0] servo;
        logic [31:0] out_rate;

        sof_period = 1250;
        acr_n = 512;
        acr_cts = 3094;
        start_block();
        start_audio(CTRL_AUDIO8, SERVO_RESET, 32'h0100_0000);
        wait_frames(6, 600.0);

        // New settings, taken while the audio path is stopped
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd7 << 8));
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 50, "STOPPED");
        #(5000.0);
        ctrl = CTRL_RUN | CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd5 << 8);
        servo = 32'h0018_0B05;
        out_rate = matched_out_rate(1.0) + 32'h10;
        ch_last_expected = 5;
        reg_write(REG_SERVO, servo);
        reg_write(REG_OUT_RATE, out_rate);
        reg_write(REG_CTRL, ctrl);
        wait_frames(6, 300.0);

        // Core reset alone, in mid-traffic
        wait_line_position(900);
        syncs = video_syncs;
        frames_before = frames_total;
        fork
            pulse_core_reset(40);
            begin
                repeat (4) @(posedge hclk);
                ahb_read(REG_STATUS, data, error);
                if (!error)
                    fail("status read during a core reset got OKAY");
                ahb_write(REG_STEP, 32'h0123_4567, error);
                if (!error)
                    fail("control write during a core reset got OKAY");
            end
        join
        line = tx_lines_begun;
        count = 0;
        do begin
            ahb_read(REG_STATUS, data, error);
            count++;
        end while (error && count < 100);
        if (error)
            fail("status reads still get ERROR long after the core reset");
        expect_register(REG_CTRL, 32'h70F, ctrl);
        expect_register(REG_SERVO, 32'h00FF_1F1F, servo);
        expect_register(REG_OUT_RATE, 32'hFFFF_FFFF, out_rate);
        expect_register(REG_STEP, 32'hFFFF_FFFF, 32'h0100_0000);
        wait_lock(syncs, line, "core reset");
        wait_lines(1);
        wait_frames(6, 600.0);

        // usb reset alone
        wait_core($urandom_range(400, 0));
        pulse_usb_reset(40);
        wait_frames(6, 300.0);
        wait_lines(1);

        // hclk reset alone, with a transfer in its first cycle. The core keeps
        // RUN but must stop the resampler while it sees the hclk flag.
        wait_core($urandom_range(400, 0));
        frames_before = frames_total;
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (400) @(posedge hclk);
        count = frames_total;
        repeat (1000) @(posedge hclk);
        if (frames_total != count)
            fail($sformatf("%0d audio frames while hresetn was held low", frames_total - count));
        #1;
        hresetn = 1'b1;
        set_transfer(0, REG_ID, 0);
        set_transfer(1, REG_IRQ_ENABLE, 1, 32'h0000_0004);
        set_transfer(2, REG_IRQ_ENABLE, 0);
        ahb_run(3, 1);
        if (transfers[0].error || transfers[0].rdata != 32'h4156_5453)
            fail($sformatf("read of ID in the first cycle after hresetn: %08h, error %b",
                           transfers[0].rdata, transfers[0].error));
        if (transfers[1].error || transfers[2].error || transfers[2].rdata[7:0] != 8'h04)
            fail($sformatf("IRQ_ENABLE write right after hresetn reads back %08h", transfers[2].rdata));
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0700);
        expect_register(REG_OUT_RATE, 32'hFFFF_FFFF, 32'h0006_0000);
        expect_register(REG_SERVO, 32'hFFFF_FFFF, SERVO_RESET);
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 50, "STOPPED after hresetn");
        #(5000.0);
        count = frames_total;
        #(20000.0);
        if (frames_total != count)
            fail("audio frames still flow after hresetn cleared RUN");
        if (video_valid_cycles == 0)
            fail("no video");
        count = video_valid_cycles;
        #(5000.0);
        if (video_valid_cycles != count)
            fail("vid_valid high with VIDEO_EN back at its reset value");

        // Back to work
        ch_last_expected = 7;
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reg_write(REG_SERVO, SERVO_RESET);
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));
        syncs = video_syncs;
        reg_write(REG_CTRL, CTRL_AUDIO8 | CTRL_VIDEO_EN);
        wait_frames(6, 300.0);
        while (video_syncs == syncs && errors == 0)
            wait_core(50);
        wait_lines(1);
        check_core_release_skew();
        wait_lines(1);
        expect_irq_clear(IRQ_OVERFLOW | IRQ_LOCK_LOST | IRQ_SKEW | IRQ_HDR_ERR | IRQ_SUB_ERR, "after the resets");
        check_irq_after_core_reset();
    endtask

    // Each header error flips the core's HDR_ERR toggle once. After an odd
    // number of them a core reset must clear the toggle, or hclk, whose copy
    // the core flag clears, takes the toggle for a new event. The resets fall
    // in active video, so no island is cut.
    task automatic check_irq_after_core_reset();
        int base;
        int sent;
        logic [31:0] data;

        wait_line_position(900);
        pulse_core_reset(16);
        wait_lines(2);
        base = header_errors_sent;
        do begin
            sent = header_errors_sent;
            wait_island_gap();
            header_error_every = 1;
            while (header_errors_sent == sent)
                @(posedge lane_clk[0]);
            header_error_every = 0;
        end while ((header_errors_sent - base) % 2 == 0);
        wait_lines(2);
        reg_read(REG_IRQ_STATUS, data);
        if (!data[3])
            fail($sformatf("no HDR_ERR after %0d header errors (IRQ_STATUS %02h)", header_errors_sent - base, data[7:0]));
        reg_write(REG_IRQ_STATUS, 32'hFF);

        wait_line_position(900);
        pulse_core_reset(16);
        wait_lines(2);
        expect_irq_clear(IRQ_HDR_ERR | IRQ_SUB_ERR,
                         $sformatf("after a core reset that followed %0d header errors", header_errors_sent - base));
    endtask

    // Settings again after an hclk reset cleared them
    task automatic restart_audio();
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 100, "STOPPED");
        reg_write(REG_SERVO, SERVO_RESET);
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));
        reg_write(REG_STEP, 32'h0100_0000);
        reg_write(REG_CTRL, CTRL_AUDIO8 | CTRL_VIDEO_EN);
    endtask

    task automatic test_reset_min();
        logic [31:0] data;
        logic [31:0] previous;
        logic [31:0] value;
        bit error;
        int order [6];
        int syncs;
        int outcome_ok;
        int outcome_error;
        bit write_error;

        sof_period = 1250;
        acr_n = 512;
        acr_cts = 3094;
        start_block();
        wait_core($urandom_range(1000, 100));
        start_audio(CTRL_AUDIO8, SERVO_RESET, 32'h0100_0000);
        wait_frames(4, 600.0);

        // Each reset alone at its minimum length, at random points of the traffic
        order = '{0, 1, 2, 3, 4, 5};
        order.shuffle();
        foreach (order[i]) begin
            wait_core($urandom_range(800, 10));
            case (order[i])
                0, 1, 2: pulse_lane_reset(order[i], 16);
                3: pulse_core_reset(16);
                4: pulse_usb_reset(16);
                default: begin
                    pulse_hclk_reset(16);
                    restart_audio();
                end
            endcase
            $display("reset %0d alone at minimum length done", order[i]);
        end

        // All together, each for 16 of its own cycles
        wait_core($urandom_range(800, 10));
        frame_cut_allowed = 1;
        fork
            pulse_lane_reset(0, 16);
            pulse_lane_reset(1, 16);
            pulse_lane_reset(2, 16);
            pulse_core_reset(16);
            pulse_usb_reset(16);
            pulse_hclk_reset(16);
        join
        restart_audio();

        // A core reset in each hclk cycle of a control write
        ch_last_expected = 7;
        outcome_ok = 0;
        outcome_error = 0;
        for (int delay = 0; delay < 14; delay++) begin
            reg_read(REG_OUT_RATE, previous);
            value = 32'h0004_0000 + 32'(delay);
            fork
                ahb_write(REG_OUT_RATE, value, error);
                begin
                    @(posedge hclk);
                    repeat (delay) @(posedge hclk);
                    #(random_real(1.0, 15.0));
                    pulse_core_reset(16);
                end
            join
            write_error = error;
            outcome_ok += !write_error;
            outcome_error += write_error;
            data = 0;
            for (int tries = 0; tries < 100; tries++) begin
                ahb_read(REG_OUT_RATE, data, error);
                if (!error)
                    break;
            end
            if (data != (write_error ? previous : value))
                fail($sformatf("OUT_RATE %08h after a write that got %s with a core reset %0d cycles in, expected %08h",
                               data, write_error ? "ERROR" : "OKAY", delay, write_error ? previous : value));
            wait_status(0, 0, 100, "an answer after the core reset");
            #(1000.0);
        end
        $display("control writes across a core reset: %0d OKAY, %0d ERROR", outcome_ok, outcome_error);

        // A core reset in each hclk cycle of a status read
        for (int delay = 0; delay < 14; delay++) begin
            fork
                ahb_read(REG_STATUS, data, error);
                begin
                    @(posedge hclk);
                    repeat (delay) @(posedge hclk);
                    #(random_real(1.0, 15.0));
                    pulse_core_reset(16);
                end
            join
            wait_status(0, 0, 100, "an answer after the core reset");
            #(1000.0);
        end

        // ACR_N reads that a core reset overtakes. A read that still ends
        // OKAY carries the snapshot from before the reset.
        acr_every = 1;
        for (int delay = 0; delay < 8; delay++) begin
            for (int tries = 0; tries < 100; tries++) begin
                ahb_read(REG_ACR_N, data, error);
                if (!error && data[19:0] == 20'(acr_n))
                    break;
                #(1000.0);
            end
            if (error || data[19:0] != 20'(acr_n))
                fail($sformatf("ACR_N reads %08h long after a core reset", data));
            fork
                ahb_read(REG_ACR_N, data, error);
                begin
                    @(posedge hclk);
                    repeat (delay) @(posedge hclk);
                    #(random_real(1.0, 15.0));
                    pulse_core_reset(16);
                end
            join
            if (!error && data[19:0] != 20'(acr_n))
                fail($sformatf("ACR_N read ended OKAY with %08h, a core reset %0d cycles in", data, delay));
            wait_status(0, 0, 100, "an answer after the core reset");
        end
        acr_every = 4;

        // A usb reset in each usb cycle of a sample handshake
        for (int delay = 0; delay < 8; delay++) begin
            wait (aud_valid === 1'b1);
            repeat (delay) @(posedge usb_clk);
            #(random_real(0.5, 5.0));
            pulse_usb_reset(16);
        end

        // An hclk reset in each hclk cycle of a control write
        for (int delay = 0; delay < 14; delay++) begin
            fork
                ahb_write(REG_OUT_RATE, 32'h0003_0000, error);
                begin
                    @(posedge hclk);
                    repeat (delay) @(posedge hclk);
                    pulse_hclk_reset(16);
                end
            join
            expect_register(REG_OUT_RATE, 32'hFFFF_FFFF, 32'h0006_0000);
        end

        // The block must work again
        syncs = video_syncs;
        restart_audio();
        while (video_syncs == syncs && errors == 0)
            wait_core(50);
        wait_lines(2);
        wait_frames(8, 600.0);
        expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4156_5453);
        reg_read(REG_STATUS, data);
        if ((data & (STATUS_LOCKED | STATUS_ACR_VALID)) != (STATUS_LOCKED | STATUS_ACR_VALID))
            fail($sformatf("STATUS %08h at the end, expected LOCKED and ACR_VALID", data));
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        bit error;
        logic [31:0] old_word;
        int syncs;

        start_block();

        // Reset values and wait states of the registers read without the core
        set_transfer(0, REG_ID, 0);
        set_transfer(1, REG_CTRL, 0);
        set_transfer(2, REG_IRQ_STATUS, 0);
        set_transfer(3, REG_IRQ_ENABLE, 0);
        set_transfer(4, REG_SERVO, 0);
        set_transfer(5, REG_STEP, 0);
        set_transfer(6, REG_OUT_RATE, 0);
        ahb_run(7);
        if (transfers[0].rdata != 32'h4156_5453)
            fail($sformatf("ID reads %08h", transfers[0].rdata));
        if (transfers[1].rdata != 32'h0000_0700)
            fail($sformatf("CTRL resets to %08h", transfers[1].rdata));
        if (transfers[2].rdata != 32'h0 || transfers[3].rdata != 32'h0)
            fail($sformatf("IRQ_STATUS %08h and IRQ_ENABLE %08h after reset", transfers[2].rdata, transfers[3].rdata));
        if (transfers[4].rdata != SERVO_RESET)
            fail($sformatf("SERVO resets to %08h", transfers[4].rdata));
        if (transfers[5].rdata != 32'h0100_0000 || transfers[6].rdata != 32'h0006_0000)
            fail($sformatf("STEP resets to %08h and OUT_RATE to %08h", transfers[5].rdata, transfers[6].rdata));
        for (int i = 0; i < 7; i++)
            if (transfers[i].waits != 0 || transfers[i].error)
                fail($sformatf("read of %03h took %0d wait states, error %b", transfers[i].addr,
                               transfers[i].waits, transfers[i].error));

        expect_register(REG_ACR, 32'hFFFF_FFFF, 32'h0);
        expect_register(REG_ACR_N, 32'hFFFF_FFFF, 32'h0);
        expect_register(REG_BCH_ERRORS, 32'hFFFF_FFFF, 32'h0);
        expect_register(REG_STATUS, 32'h61, 32'h0);
        set_transfer(0, REG_STATUS, 0);
        ahb_run(1);
        if (transfers[0].waits == 0)
            fail("STATUS read without wait states, so without a snapshot");

        // Read and write of every control register
        reg_write(REG_CTRL, 32'hFFFF_F8F2);
        expect_register(REG_CTRL, 32'h0000_070F, 32'h0000_0002);
        set_transfer(0, REG_CTRL, 1, 32'h0000_030A);
        ahb_run(1);
        if (transfers[0].waits == 0)
            fail("control write ended without waiting for the core");
        expect_register(REG_CTRL, 32'h0000_070F, 32'h0000_030A);
        reg_write(REG_STEP, 32'h0234_5678);
        expect_register(REG_STEP, 32'hFFFF_FFFF, 32'h0234_5678);
        reg_write(REG_OUT_RATE, 32'h0012_3456);
        expect_register(REG_OUT_RATE, 32'h00FF_FFFF, 32'h0012_3456);
        reg_write(REG_SERVO, 32'h0030_0A05);
        expect_register(REG_SERVO, 32'h00FF_1F1F, 32'h0030_0A05);
        reg_write(REG_IRQ_ENABLE, 32'h0000_00A5);
        expect_register(REG_IRQ_ENABLE, 32'h0000_00FF, 32'h0000_00A5);
        reg_write(REG_IRQ_ENABLE, 32'h0);

        // Two control writes back to back
        set_transfer(0, REG_STEP, 1, 32'h0111_1111);
        set_transfer(1, REG_SERVO, 1, 32'h0028_0C06);
        ahb_run(2);
        if (transfers[0].error || transfers[1].error)
            fail("back-to-back control writes got ERROR");
        expect_register(REG_STEP, 32'hFFFF_FFFF, 32'h0111_1111);
        expect_register(REG_SERVO, 32'h00FF_1F1F, 32'h0028_0C06);

        // Address phases that are not for this slave
        foreign_transfers();

        // ERROR responses, and nothing changes
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            set_transfer(0, REG_CTRL, 1, 32'h0000_0000, 3'(size));
            set_transfer(1, REG_CTRL, 0, 0, 3'(size));
            set_transfer(2, REG_COEF, 0, 0, 3'(size));
            ahb_run(3);
            for (int i = 0; i < 3; i++)
                if (!transfers[i].error)
                    fail($sformatf("size %0d access to %03h got OKAY", size, transfers[i].addr));
        end
        set_transfer(0, 13'h006, 1, 32'h0);
        set_transfer(1, 13'h005, 0);
        set_transfer(2, 13'h1002, 1, 32'h0);
        set_transfer(3, 13'h03C, 0);
        set_transfer(4, 13'h03C, 1, 32'h0);
        set_transfer(5, 13'h100, 0);
        set_transfer(6, 13'h0FFC, 1, 32'h0);
        set_transfer(7, REG_ID, 1, 32'h0);
        set_transfer(8, REG_STATUS, 1, 32'h0);
        set_transfer(9, REG_ACR, 1, 32'h0);
        set_transfer(10, REG_ACR_N, 1, 32'h0);
        set_transfer(11, REG_ACR_INC, 1, 32'h0);
        set_transfer(12, REG_BCH_ERRORS, 1, 32'h0);
        set_transfer(13, REG_FILL, 1, 32'h0);
        set_transfer(14, REG_FRAME_CYCLES, 1, 32'h0);
        set_transfer(15, REG_STEP_NOW, 1, 32'h0);
        ahb_run(16);
        for (int i = 0; i < 16; i++)
            if (!transfers[i].error)
                fail($sformatf("%s of %04h got OKAY", transfers[i].write ? "write" : "read", transfers[i].addr));
        expect_register(REG_CTRL, 32'h0000_070F, 32'h0000_030A);
        expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4156_5453);

        // Coefficient window: a write and a read of the same word back to back
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd7 << 8));
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 100, "STOPPED");
        for (int i = 0; i < 6; i++) begin
            logic [12:0] addr;
            addr = REG_COEF + 13'(4 * $urandom_range(1023, 0));
            set_transfer(0, addr, 1, $urandom());
            set_transfer(1, addr, 0);
            set_transfer(2, addr, 1, $urandom());
            set_transfer(3, addr, 0);
            ahb_run(4);
            if (transfers[1].rdata != transfers[0].wdata || transfers[3].rdata != transfers[2].wdata)
                fail($sformatf("coefficient %04h read back %08h and %08h after writing %08h and %08h", addr,
                               transfers[1].rdata, transfers[3].rdata, transfers[0].wdata, transfers[2].wdata));
            for (int t = 0; t < 4; t++) begin
                if (transfers[t].error)
                    fail($sformatf("coefficient access to %04h got ERROR", addr));
                if (transfers[t].waits != (transfers[t].write ? 1 : 2))
                    fail($sformatf("coefficient %s took %0d wait states", transfers[t].write ? "write" : "read",
                                   transfers[t].waits));
            end
        end
        load_coefficients();
        for (int i = 0; i < 1024; i += 97) begin
            reg_read(REG_COEF + 13'(4 * i), data);
            if (data != coef_words[i][31:0])
                fail($sformatf("coefficient word %0d reads %08h, expected %08h", i, data, coef_words[i][31:0]));
        end

        // A coefficient write right behind the write that sets RUN
        reg_read(REG_COEF + 13'h10, old_word);
        set_transfer(0, REG_CTRL, 1, CTRL_AUDIO8 | CTRL_VIDEO_EN);
        set_transfer(1, REG_COEF + 13'h10, 1, ~old_word);
        ahb_run(2);
        if (transfers[0].error || !transfers[1].error)
            fail($sformatf("RUN write then coefficient write: %s then %s, expected OKAY then ERROR",
                           transfers[0].error ? "ERROR" : "OKAY", transfers[1].error ? "ERROR" : "OKAY"));
        expect_register(REG_COEF + 13'h10, 32'hFFFF_FFFF, old_word);
        ahb_write(REG_COEF + 13'h14, 32'h0, error);
        if (!error)
            fail("coefficient write while running got OKAY");
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd7 << 8));
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 100, "STOPPED");
        reg_write(REG_COEF + 13'h10, old_word);

        // Interrupts: one bad packet header sets HDR_ERR
        wait_lines(2);
        expect_irq_clear(8'hFF, "before the bad header");
        if (ahb_irq !== 1'b0)
            fail("ahb_irq high with no cause set");
        header_error_every = 1;
        while (header_errors_sent == 0)
            #(100.0);
        header_error_every = 0;
        wait_lines(2);
        expect_register(REG_IRQ_STATUS, 32'hFF, 32'(IRQ_HDR_ERR));
        if (ahb_irq !== 1'b0)
            fail("ahb_irq high with the cause not enabled");
        reg_write(REG_IRQ_ENABLE, 32'(IRQ_HDR_ERR));
        @(posedge hclk);
        @(posedge hclk);
        if (ahb_irq !== 1'b1)
            fail("ahb_irq low with an enabled cause set");
        reg_write(REG_IRQ_STATUS, 32'h0000_0077);
        expect_register(REG_IRQ_STATUS, 32'hFF, 32'(IRQ_HDR_ERR));
        reg_write(REG_IRQ_STATUS, 32'(IRQ_HDR_ERR));
        expect_register(REG_IRQ_STATUS, 32'hFF, 32'h0);
        @(posedge hclk);
        @(posedge hclk);
        if (ahb_irq !== 1'b0)
            fail("ahb_irq still high after the cause was cleared");
        expect_register(REG_BCH_ERRORS, 32'hFFFF_FFFF, 32'(header_errors_sent));
        expect_register(REG_ACR, 32'h000F_FFFF, 32'(acr_cts));
        expect_register(REG_ACR_N, 32'h000F_FFFF, 32'(acr_n));
    endtask

    // A write with ahb_hsel low, then a write held in its address phase by
    // another slave's wait states. Neither may start until hready is high.
    task automatic foreign_transfers();
        int waits;

        wait (!ahb_busy);
        ahb_busy = 1;
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = REG_STEP;
        ahb_hsize = 3'd2;
        @(posedge hclk);
        #1;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0BAD_0001;
        for (int i = 0; i < 8; i++) begin
            @(posedge hclk);
            if (ahb_hreadyout !== 1'b1)
                fail("wait state after a write with ahb_hsel low");
        end

        #1;
        other_slave_wait = 1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = REG_SERVO;
        ahb_hwdata = 32'h0BAD_0002;
        for (int i = 0; i < 4; i++) begin
            @(posedge hclk);
            if (ahb_hreadyout !== 1'b1)
                fail("slave started a transfer while ahb_hready was low");
        end
        #1;
        other_slave_wait = 0;
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0024_0A04;
        waits = 0;
        do begin
            @(posedge hclk);
            waits++;
        end while (ahb_hreadyout !== 1'b1 && waits < 100);
        if (ahb_hresp !== 1'b0)
            fail("write after the wait states of another slave got ERROR");
        #1;
        ahb_busy = 0;

        expect_register(REG_STEP, 32'hFFFF_FFFF, 32'h0111_1111);
        expect_register(REG_SERVO, 32'h00FF_1F1F, 32'h0024_0A04);
    endtask

    // Stops the audio path, lets the output drain and starts it with a new step
    task automatic restart_resampler(input logic [31:0] step, input int ch_last);
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'(ch_last_expected) << 8));
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 50, "STOPPED");
        #(4000.0);
        rs_step = step;
        ch_last_expected = ch_last;
        reg_write(REG_STEP, step);
        reg_write(REG_OUT_RATE, matched_out_rate(16777216.0 / real'(step)));
        reg_write(REG_CTRL, CTRL_RUN | CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'(ch_last) << 8));
    endtask

    task automatic wait_checked(input int count, input real limit_us);
        int target;
        real start;
        target = rs_frames_checked + count;
        start = $realtime;
        while (rs_frames_checked < target && errors == 0) begin
            #(500.0);
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("only %0d of %0d resampled frames checked in %0.0f us",
                               rs_frames_checked - target + count, count, limit_us));
                return;
            end
        end
    endtask

    // The read position gains the step with every frame, so the newest
    // sample of each coming frame is known while the step holds.
    function automatic longint coming_sample(input int frames);
        return (rs_position + longint'(frames) * longint'(rs_step)) >>> 24;
    endfunction

    // Flags a sample not yet sent, 40 or more after the last flag, that the
    // frames at this step will pass over (skip set) or use twice
    task automatic flag_coming_sample(input bit skip, output longint flagged);
        longint low;
        longint n;
        longint next;
        low = delivered_count + 4;
        for (longint i = delivered_count - 1; i > delivered_count - 40 && i >= 0; i--)
            if (delivered_flag[i % DELIVERED_MAX] && low < i + 40)
                low = i + 40;
        flagged = -1;
        for (int k = 0; k < 1024 && flagged < 0; k++) begin
            n = coming_sample(k);
            next = coming_sample(k + 1);
            if (skip && next > n + 1 && next - 1 >= low)
                flagged = (n + 1 >= low) ? n + 1 : low;
            else if (!skip && next == n && n >= low)
                flagged = n;
        end
        if (flagged < 0) begin
            fail($sformatf("no coming sample is %s at STEP %08h", skip ? "skipped" : "repeated", rs_step));
            return;
        end
        file_flags = 0;
        force_flag_index = audio_index + int'(flagged - delivered_count);
    endtask

    task automatic wait_sample(input longint n, input real limit_us);
        real start;
        start = $realtime;
        while (rs_previous_n < n && errors == 0) begin
            #(1000.0);
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("resampled frames reached sample %0d, not %0d, in %0.0f us",
                               rs_previous_n, n, limit_us));
                return;
            end
        end
    endtask

    task automatic test_resampler();
        longint flagged;
        int skipped;
        int repeated;
        int missing;
        int checked;

        sof_period = 1250;
        acr_n = 512;
        acr_cts = 3094;
        start_block();

        // Step above one, four channels. Frames whose taps reach back past the
        // preset take zeros for those taps, which this check does not model, so
        // the first ones are not checked: the read position starts TARGET (8)
        // samples behind.
        rs_step = 32'h0153_3333;
        ch_last_expected = 3;
        start_audio(CTRL_RUN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd3 << 8), 32'h0008_0C06, rs_step);
        reg_write(REG_OUT_RATE, matched_out_rate(16777216.0 / real'(rs_step)));
        rs_skip = $rtoi(72.0 * 16777216.0 / real'(rs_step)) + 4;
        rs_enable = 1;
        wait_checked(1, 600.0);

        // A flagged sample that the step passes over
        skipped = rs_flags_skipped;
        flag_coming_sample(1, flagged);
        wait_sample(flagged + 4, 400.0);
        if (rs_flags_skipped == skipped)
            fail($sformatf("flagged sample %0d was not skipped at STEP %08h", flagged, rs_step));
        $display("skipped block start checked by %0.0f us", $realtime / 1000.0);

        // Step just above 23/32, eight channels: the phase moves by 23 of 32
        // in each frame and by one more over 32 frames, so every phase comes
        // up. Samples are used twice here, a flagged one included.
        restart_resampler(32'h00B8_4000, 7);
        wait_checked(1, 100.0);
        rs_phase_used = '{default: 0};
        checked = rs_frames_checked;
        repeated = rs_flags_repeated;
        flag_coming_sample(0, flagged);
        wait_sample(flagged + 2, 400.0);
        do begin
            missing = 0;
            foreach (rs_phase_used[p])
                missing += !rs_phase_used[p];
            if (missing > 0)
                wait_checked(1, 100.0);
        end while (missing > 0 && rs_frames_checked < checked + 64 && errors == 0);
        if (missing > 0)
            fail($sformatf("%0d phases never used at STEP %08h", missing, rs_step));
        if (rs_flags_repeated == repeated)
            fail($sformatf("flagged sample %0d was not repeated at STEP %08h", flagged, rs_step));
        $display("repeated block start and all phases checked by %0.0f us", $realtime / 1000.0);

        // Steps of two and of one half
        restart_resampler(32'h0200_0000, 3);
        wait_checked(4, 100.0);
        restart_resampler(32'h0080_0000, 3);
        wait_checked(4, 100.0);

        $display("resampler: %0d frames checked bit for bit, %0d block flags, %0d on skipped and %0d on repeated samples",
                 rs_frames_checked, rs_flags_seen, rs_flags_skipped, rs_flags_repeated);
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE | IRQ_DROP | IRQ_HDR_ERR | IRQ_SUB_ERR, "in STEP_HOLD runs");

        check_history_epoch();
        check_run_rise_cut();
    endtask

    // RUN rising in the cycle of a sample tick. Every frame is a block start
    // here, so each tick that moves a frame gives an audio stamp one cycle
    // later, and the rises can be aimed at ticks. The write latency to the
    // core is found by bisection on the first stamped tick after each rise.
    // While RUN is clear and no island is on the link, the jitter FIFO fill
    // moves by nothing, so the frames cut at each rise follow from the fills,
    // the frames written and the stamps: they must be the fill above 56.
    task automatic check_run_rise_cut();
        localparam int RISES = 20;
        localparam logic [31:0] CTRL_HELD = CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd1 << 8);
        logic [31:0] data;
        real period;
        int low;
        int high;
        int aim;
        int fill [RISES + 1];
        int written [RISES + 1];
        int moved [RISES + 1];
        int distance [RISES];
        longint last_tick;
        longint target;
        longint issue;
        longint window_end;
        longint first_tick;
        int index;
        int cut;
        int expected;
        int wrong;
        int hits;

        reg_write(REG_STEP, 32'h0100_0000);
        reg_read(REG_ACR_INC, data);
        period = 4294967296.0 / real'(data);
        low = 0;
        high = 200;
        wrong = 0;
        for (int rise = 0; rise <= RISES && errors == 0; rise++) begin
            // Stopped for about three frames, then a quiet stretch of the line
            reg_write(REG_CTRL, CTRL_HELD);
            #(15000.0);
            last_tick = audio_stamp_cycles[$] - 1;
            do begin
                wait_island_gap();
                reg_read(REG_FILL, data);
                fill[rise] = int'(data[7:0]);
                written[rise] = delivered_count - island_frames;
                moved[rise] = audio_stamps;
                @(posedge core_clk);
                #1;
                window_end = core_cycle + longint'(real'(island_x - tx_x) * lane_period / 2.0 / core_period) - 20;
                aim = (high - low > 2) ? (low + high) / 2 : high - (rise % 2);
                index = $rtoi(real'(core_cycle + aim + 8 - last_tick) / period) + 1;
                target = last_tick + longint'($rtoi(real'(index) * period + 0.5));
            end while (target > window_end && errors == 0);
            if (rise == RISES)
                break;

            // The rise, aimed at the tick
            issue = target - aim;
            while (core_cycle < issue) begin
                @(posedge core_clk);
                #1;
            end
            reg_write(REG_CTRL, CTRL_HELD | CTRL_RUN);
            while (core_cycle < target + longint'(period) + 8) begin
                @(posedge core_clk);
                #1;
            end
            first_tick = -1;
            foreach (audio_stamp_cycles[i])
                if (first_tick < 0 && audio_stamp_cycles[i] > issue)
                    first_tick = audio_stamp_cycles[i] - 1;
            if (first_tick < 0) begin
                fail($sformatf("no audio stamp after RUN rose at cycle %0d", issue));
                break;
            end
            distance[rise] = int'(first_tick - issue);
            if (distance[rise] < high)
                high = distance[rise];
            if (int'(first_tick - issue) - $rtoi(period) > low)
                low = int'(first_tick - issue) - $rtoi(period);
        end

        // Frames cut at each rise
        hits = 0;
        for (int rise = 0; rise < RISES && errors == 0; rise++) begin
            cut = fill[rise] + (written[rise + 1] - written[rise]) - (moved[rise + 1] - moved[rise]) - fill[rise + 1];
            expected = fill[rise] > 56 ? fill[rise] - 56 : 0;
            hits += distance[rise] == high;
            if (cut != expected) begin
                wrong++;
                fail($sformatf("RUN rise %0d, %0d cycles before its first tick: fill %0d, %0d frames cut, expected %0d",
                               rise, distance[rise], fill[rise], cut, expected));
            end
        end
        $display("RUN rises: %0d, %0d of them %0d cycles ahead of their first tick (the write latency), %0d with a wrong cut",
                 RISES, hits, high, wrong);
        force_flag_every = 0;
        reg_write(REG_CTRL, CTRL_HELD | CTRL_RUN);
        reg_write(REG_IRQ_STATUS, 32'hFF);
    endtask

    // Waits for the next start-of-frame and lets the servo's distance settle
    task automatic wait_next_sof();
        int start;
        start = sof_count;
        while (sof_count == start)
            @(posedge usb_clk);
        #(1000.0);
    endtask

    // After a preset at 192 kHz with TARGET 8, two channels and a one-tap
    // filter (0x4000 at tap 40 of every phase), so each output is half of
    // history sample n - 40. Every frame after the preset must be zero until
    // that sample is one written since the preset, and exact after it.
    task automatic check_history_epoch();
        localparam int TARGET = 8;
        localparam int CHECKED = 64;
        int taps [64];
        int x [64];
        int first;
        int n;
        int base;
        int mismatches;
        int early;
        bit found;
        logic [23:0] y;
        logic [31:0] data;
        logic [31:0] held_step;
        int start_distance;
        int walked;
        int expected;

        // Stopped: new CTS, one-tap filter, and the preset. From here every
        // frame is a block start, for the audio stamps of check_run_rise_cut.
        rs_enable = 0;
        force_flag_every = 1;
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'(ch_last_expected) << 8));
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 50, "STOPPED");
        acr_cts = 3084;
        sof_period = 7500;
        reg_write(REG_SERVO, 32'h0008_0805);
        foreach (coef_words[i])
            coef_words[i] = (i % 32 == 20) ? 33'h0_0000_4000 : 33'h0;
        load_coefficients();
        do begin
            #(2000.0);
            reg_read(REG_ACR_INC, data);
        end while (real'(data) < 0.99 * ideal_inc() || real'(data) > 1.01 * ideal_inc());
        ch_last_expected = 1;
        reg_write(REG_STEP, 32'h0100_0000);
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));

        // RUN just ahead of a start-of-frame, so the first burst of 24
        // frames begins TARGET samples behind W
        while (sof_countdown > 240 || sof_countdown < 120)
            @(posedge usb_clk);
        first = frames.size();
        reg_write(REG_CTRL, CTRL_RUN | CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd1 << 8));
        wait_frames(CHECKED, 600.0);

        // Frame j reads sample j - TARGET - 40. Find the received sample
        // written as history sample 0, then check every frame.
        interpolate(0, 0, taps);
        found = 0;
        for (int d = delivered_count - 1; d >= 0 && d > delivered_count - 400 && !found; d--) begin
            found = 1;
            for (int j = TARGET + 40; j < CHECKED && found; j++)
                for (int c = 0; c < 2; c++)
                    if (frames[first + j].sample[c] !== 24'((delivered(d + j - TARGET - 40, c) + 1) >>> 1))
                        found = 0;
            if (found)
                base = d;
        end
        if (!found)
            fail("frames after the preset match no run of received samples");

        mismatches = 0;
        early = 0;
        for (int j = 0; j < CHECKED; j++) begin
            n = j - TARGET;
            for (int c = 0; c < 2; c++) begin
                for (int k = 0; k < 64; k++)
                    x[k] = (n - k >= 0 && found) ? delivered(base + n - k, c) : 0;
                y = filter_output(taps, x);
                if (frames[first + j].sample[c] !== y) begin
                    mismatches++;
                    early += (n < 40);
                    if (mismatches <= 4)
                        fail($sformatf("frame %0d after the preset, channel %0d (n = %0d): %06h, expected %06h",
                                       j, c, n, frames[first + j].sample[c], y));
                end
            end
        end
        $display("history epoch: %0d frames after the preset, %0d channel samples wrong, %0d of them before sample 0",
                 CHECKED, mismatches, early);
        if (mismatches > 4)
            fail($sformatf("%0d channel samples wrong after the preset", mismatches));

        // TARGET 8 through the bursts, in STEP_HOLD and then with the servo
        reg_read(REG_FILL, data);
        $display("FILL %08h in STEP_HOLD", data);
        if (data[15:8] < 8'(TARGET - 2) || data[15:8] > 8'(TARGET + 2))
            fail($sformatf("history distance %0d in STEP_HOLD, target %0d", data[15:8], TARGET));
        expect_irq_clear(IRQ_HIST_RANGE | IRQ_JIT_OVF | IRQ_DROP, "at TARGET 8 and 192 kHz in STEP_HOLD");
        reg_write(REG_IRQ_STATUS, 32'hFF);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd1 << 8));
        wait_next_sof();
        wait_next_sof();
        expect_irq_clear(IRQ_HIST_RANGE | IRQ_JIT_OVF | IRQ_DROP, "at TARGET 8 and 192 kHz with the servo");
        reg_write(REG_IRQ_STATUS, 32'hFF);

        // STEP_HOLD a quarter below the servo's step: the distance grows by
        // a quarter of the frames in each microframe
        reg_read(REG_STEP_NOW, data);
        $display("STEP_NOW %08h with the servo", data);
        held_step = data - 32'h0040_0000;
        reg_write(REG_STEP, held_step);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd1 << 8));
        wait_next_sof();
        reg_read(REG_FILL, data);
        start_distance = int'(data[15:8]);
        wait_next_sof();
        reg_read(REG_FILL, data);
        walked = int'(data[15:8]) - start_distance;
        reg_read(REG_OUT_RATE, data);
        expected = $rtoi(real'(data) / 65536.0 * (1.0 - real'(held_step) / 16777216.0) + 0.5);
        $display("FILL distance %0d to %0d over one microframe at STEP %08h, expected %0d more",
                 start_distance, start_distance + walked, held_step, expected);
        if (walked < expected - 2 || walked > expected + 2)
            fail($sformatf("history distance moved by %0d in STEP_HOLD, expected %0d", walked, expected));
        expect_irq_clear(IRQ_HIST_RANGE | IRQ_JIT_OVF | IRQ_DROP, "after the distance walked");
    endtask

    task automatic count_output_rate(input int sofs, input string what);
        int frames_start;
        int sof_start;
        logic [31:0] rate;
        real expected;
        reg_read(REG_OUT_RATE, rate);
        sof_start = sof_count;
        while (sof_count == sof_start)
            @(posedge usb_clk);
        sof_start = sof_count;
        frames_start = frames_total;
        while (sof_count < sof_start + sofs)
            @(posedge usb_clk);
        expected = real'(rate) / 65536.0 * real'(sofs);
        $display("%s: %0d frames over %0d start-of-frame intervals, OUT_RATE gives %0.2f",
                 what, frames_total - frames_start, sofs, expected);
        if (real'(frames_total - frames_start) > expected + 2.0 || real'(frames_total - frames_start) < expected - 2.0)
            fail($sformatf("%s: %0d output frames, OUT_RATE gives %0.2f", what, frames_total - frames_start, expected));
    endtask

    task automatic test_servo();
        logic [31:0] data;
        real ideal;
        real start;

        // 48 kHz first. A short CTS interval and an ACR packet in every line
        // keep each preset quick.
        sof_period = 625;
        acr_n = 128;
        acr_cts = 3094;
        acr_every = 1;
        start_block();
        start_audio(CTRL_AUDIO8, SERVO_RESET, 32'h0100_0000);
        wait_frames(2, 600.0);

        // 48 kHz to 192 kHz, with new N
        acr_n = 512;
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));
        ideal = ideal_inc();
        start = $realtime;
        do begin
            #(2000.0);
            reg_read(REG_ACR_INC, data);
        end while ((real'(data) < 0.99 * ideal || real'(data) > 1.01 * ideal) && $realtime - start < 300000.0);
        if (real'(data) < 0.99 * ideal || real'(data) > 1.01 * ideal)
            fail($sformatf("ACR_INC %08h long after the change of N, the source rate gives %08h",
                           data, $rtoi(ideal)));
        wait_frames(6, 400.0);
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE, "after the rate change");
        reg_read(REG_ACR_N, data);
        if (data[19:0] != 20'(acr_n))
            fail($sformatf("ACR_N reads %0d after the change to %0d", data[19:0], acr_n));

        // Source 1000 ppm faster, then slower, than the USB side takes it
        reg_write(REG_OUT_RATE, matched_out_rate(1.0 - 1.0e-3));
        wait_frames(2, 200.0);
        count_output_rate(6, "source +1000 ppm");
        reg_read(REG_FILL, data);
        $display("FILL %08h", data);
        if (data[15:8] < 8'd24 || data[15:8] > 8'd40)
            fail($sformatf("history distance %0d, target 32", data[15:8]));
        reg_write(REG_OUT_RATE, matched_out_rate(1.0 + 1.0e-3));
        wait_frames(2, 200.0);
        count_output_rate(6, "source -1000 ppm");
        reg_read(REG_FILL, data);
        $display("FILL %08h", data);
        if (data[15:8] < 8'd24 || data[15:8] > 8'd40)
            fail($sformatf("history distance %0d, target 32", data[15:8]));
        reg_read(REG_STEP_NOW, data);
        $display("STEP_NOW %08h", data);
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE | IRQ_DROP, "with the source off the USB rate");

        // aud_ready held low: whole frames are dropped, and frames stay whole
        // after. A rate of 1.5 fills the output FIFO sooner and stays within
        // what the resampler can compute.
        reg_write(REG_OUT_RATE, matched_out_rate(1.5));
        ready_mode = 0;
        start = $realtime;
        do begin
            #(2000.0);
            reg_read(REG_IRQ_STATUS, data);
        end while (!(data[7:0] & IRQ_DROP) && $realtime - start < 300000.0);
        if (!(data[7:0] & IRQ_DROP))
            fail("no DROP with aud_ready held low");
        #(10000.0);
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));
        ready_mode = 2;
        wait_frames(6, 200.0);
        ready_mode = 1;
        count_output_rate(6, "aud_ready high again");
        expect_register(REG_IRQ_STATUS, 32'(IRQ_DROP | IRQ_JIT_OVF | IRQ_HIST_RANGE), 32'(IRQ_DROP));

        check_cts_jitter();
        check_preset_overflow();
    endtask

    // CTS 3094 and 3095 in turn at 192 kHz, one ACR packet a line, about
    // 0.7 of an interval. The loop must run on without a preset, so the
    // jitter FIFO keeps its fill and the history its distance. A CTS far
    // from the last must still preset it.
    task automatic check_cts_jitter();
        real ideal;
        logic [31:0] data;
        logic [31:0] fill;
        logic [31:0] fill_before;
        int shown;
        bit seen [2];

        reg_write(REG_IRQ_STATUS, 32'hFF);
        wait_island_gap();
        reg_read(REG_FILL, fill_before);
        acr_alternate = 1;
        seen = '{0, 0};
        repeat (8) begin
            wait_island_gap();
            reg_read(REG_ACR, data);
            shown = int'(data[19:0]) - acr_cts;
            if (shown == 0 || shown == 1)
                seen[shown] = 1;
            else
                fail($sformatf("ACR reads %0d with CTS %0d and %0d sent", data[19:0], acr_cts, acr_cts + 1));
        end
        reg_read(REG_FILL, fill);
        $display("FILL %08h before CTS alternates, %08h after 8 lines", fill_before, fill);
        if (int'(fill[7:0]) > int'(fill_before[7:0]) + 4 || int'(fill[7:0]) < int'(fill_before[7:0]) - 4)
            fail($sformatf("jitter FIFO fill went from %0d to %0d with CTS alternating", fill_before[7:0], fill[7:0]));
        if (int'(fill[15:8]) < int'(fill_before[15:8]) - 4)
            fail($sformatf("history distance fell from %0d to %0d with CTS alternating", fill_before[15:8], fill[15:8]));
        if (!seen[0] || !seen[1])
            fail("ACR did not show both CTS values sent");
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE, "with CTS alternating");

        // 96 kHz by CTS alone. Without a preset, INC would still be about half
        // a step away after three intervals.
        acr_cts = 6188;
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));
        ideal = ideal_inc();
        #(3.0 * real'(acr_cts) * lane_period / 2.0);
        reg_read(REG_ACR_INC, data);
        $display("ACR_INC %08h three intervals after CTS 6188, the source rate gives %08h", data, $rtoi(ideal));
        if (real'(data) < 0.99 * ideal || real'(data) > 1.01 * ideal)
            fail($sformatf("ACR_INC %08h three intervals after the change of CTS, the source rate gives %08h",
                           data, $rtoi(ideal)));

        // No frames start while the loop measures, so the history never runs
        // dry and no credit is left over for the frames after the close
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE, "over the preset for CTS 6188");
        count_output_rate(4, "after the preset for CTS 6188");
    endtask

    // Back to 192 kHz with N 16896, 132 frames to an interval, while CTS
    // keeps alternating, so the FIFO is full long before the loop closes. No
    // frame may be lost, and the history after the close must hold received
    // frames in order. STEP_HOLD at 1.0 with TARGET 8 lets the resampler
    // check read them from the 72nd output frame after the close.
    task automatic check_preset_overflow();
        logic [31:0] fill;
        real start;

        rs_step = 32'h0100_0000;
        reg_write(REG_STEP, rs_step);
        reg_write(REG_SERVO, 32'h0008_0C06);
        reg_write(REG_CTRL, CTRL_AUDIO8 | CTRL_VIDEO_EN | CTRL_STEP_HOLD);
        reg_write(REG_IRQ_STATUS, 32'hFF);
        acr_n = 16896;
        acr_cts = 102102;
        reg_write(REG_OUT_RATE, matched_out_rate(1.0));

        start = $realtime;
        do begin
            #(5000.0);
            reg_read(REG_FILL, fill);
        end while (fill[7:0] < 8'd120 && $realtime - start < 800000.0);
        $display("jitter FIFO fill %0d at %0.0f us in the measuring interval", fill[7:0], ($realtime - start) / 1000.0);
        do begin
            #(2000.0);
            reg_read(REG_FILL, fill);
        end while (fill[7:0] > 8'd64 && $realtime - start < 900000.0);
        if (fill[7:0] > 8'd64) begin
            fail($sformatf("jitter FIFO fill %0d, the loop never closed on N %0d", fill[7:0], acr_n));
            return;
        end
        $display("jitter FIFO cut to %0d at %0.0f us", fill[7:0], ($realtime - start) / 1000.0);
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE, "over a preset of 132 frames");

        rs_known = 0;
        rs_skip = 74;
        rs_enable = 1;
        wait_checked(4, 600.0);
    endtask

    task automatic test_packets();
        real tick_counts;
        real expected;
        real spacing;
        int samples;
        int first_stamp;
        int last_stamp;
        real worst;
        real start;
        longint settled;
        logic [31:0] fill;
        int fill_before;
        int frames_before;
        int layout0_first;

        sof_period = 1250;
        ready_mode = 2;
        island_offset_min = 4;
        island_offset_max = 80;
        force_flag_every = 32;
        stray_packets = 1;

        // A short CTS interval (about 192 kHz) lets the audio clock loop
        // settle within the run. Its error halves with every interval, so
        // stamps are compared from the eighth interval on.
        acr_n = 512;
        acr_cts = 3094;
        start_block();
        rs_step = 32'h0100_0000;
        start_audio(CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd7 << 8), 32'h0010_0C06, rs_step);
        settled = core_cycle + longint'(8.0 * real'(acr_cts) * lane_period / 2.0 / core_period);

        // The source runs at the tick rate, so every frame that a bad header
        // drops is taken from the jitter FIFO for good. The FIFO fills for
        // 40 us before RUN to leave room for them.
        #(40000.0);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd7 << 8));
        rs_skip = 84;
        rs_enable = 1;

        // Bad subpackets arrive as zeros, and bad headers drop their packet
        // from the first checked frame on
        reg_write(REG_IRQ_STATUS, 32'hFF);
        header_errors_sent = 0;
        sub_errors_sent = 0;
        sub_error_every = 5;
        wait_checked(1, 800.0);
        header_error_every = 5;
        wait_checked(30, 1500.0);

        // Three audio stamps after the loop has settled
        start = $realtime;
        while ((audio_stamp_cycles.size() < 3 || audio_stamp_cycles[audio_stamp_cycles.size() - 3] <= settled)
                && errors == 0) begin
            #(2000.0);
            if ($realtime - start > 600000.0) begin
                fail($sformatf("only %0d audio stamps in %0.0f us", audio_stamps, ($realtime - start) / 1000.0));
                break;
            end
        end
        header_error_every = 0;
        sub_error_every = 0;
        last_stamp = audio_stamp_values.size();
        first_stamp = last_stamp;
        while (first_stamp > 1 && audio_stamp_cycles[first_stamp - 2] > settled)
            first_stamp--;
        wait_lines(2);
        expect_register(REG_BCH_ERRORS, 32'hFFFF_FFFF, {16'(sub_errors_sent), 16'(header_errors_sent)});
        expect_register(REG_IRQ_STATUS, 32'hFF, 32'(IRQ_HDR_ERR | IRQ_SUB_ERR));
        $display("%0d header and %0d subpacket errors sent, %0d frames checked bit for bit",
                 header_errors_sent, sub_errors_sent, rs_frames_checked);

        // Layout 0, two channels. The resampler check runs on, because R
        // keeps its place while RUN is clear.
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_STEP_HOLD | CTRL_LAYOUT8 | (32'd7 << 8));
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 50, "STOPPED");
        #(4000.0);
        ch_last_expected = 1;

        // No block starts from here. The frames that each layout drops bring
        // the forced ones closer than the distance between W and R, so one
        // would replace the pending position before R reaches it.
        force_flag_every = 0;
        file_flags = 0;

        // Each layout is dropped while LAYOUT8 selects the other
        layout8 = 0;
        expect_frames_taken(1, "layout 0 packets with LAYOUT8 set");
        wait_island_gap();
        taken_layout8 = 0;
        layout0_first = delivered_count;
        wait_island_gap();
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_STEP_HOLD | (32'd1 << 8));
        expect_frames_taken(3, "layout 0 packets");
        layout8 = 1;
        expect_frames_taken(1, "layout 1 packets with LAYOUT8 clear");
        layout8 = 0;
        reg_write(REG_CTRL, CTRL_RUN | CTRL_VIDEO_EN | CTRL_STEP_HOLD | (32'd1 << 8));

        // Two-channel frames checked bit for bit well into layout 0
        reg_read(REG_FILL, fill);
        $display("FILL %08h after the change of layout, first layout 0 frame %0d", fill, layout0_first);
        start = $realtime;
        while (rs_previous_n < longint'(layout0_first + 12) && errors == 0) begin
            #(2000.0);
            if ($realtime - start > 800000.0) begin
                fail($sformatf("output frames got only %0d samples into layout 0 in %0.0f us",
                               rs_previous_n - layout0_first, ($realtime - start) / 1000.0));
                break;
            end
        end
        $display("%0d frames checked bit for bit, the last at sample %0d", rs_frames_checked, rs_previous_n);
        expect_irq_clear(IRQ_JIT_OVF | IRQ_HIST_RANGE | IRQ_DROP | IRQ_OVERFLOW | IRQ_LOCK_LOST,
                         "with bad packets");

        // Audio stamps follow the sample clock and not the packets' place in
        // the line. Flags come every 32 frames, less the frames of dropped
        // headers, and each frame takes one tick. The bound is two counts
        // because the tick is a core edge and the count is sampled at one.
        tick_counts = 128.0 * real'(acr_cts) / real'(acr_n) * lane_period / 2.0 / usb_period;
        if (last_stamp - first_stamp < 2)
            fail($sformatf("only %0d audio stamp spacings to check", last_stamp - first_stamp));
        worst = 0.0;
        for (int i = first_stamp; i < last_stamp; i++) begin
            spacing = real'(audio_stamp_values[i] - audio_stamp_values[i - 1]);
            samples = $rtoi(spacing / tick_counts + 0.5);
            expected = real'(samples) * tick_counts;
            $display("audio stamp at core cycle %0d: %0.0f after the one before, %0d samples give %0.2f",
                     audio_stamp_cycles[i], spacing, samples, expected);
            if (samples < 20 || samples > 32)
                fail($sformatf("audio stamps %0.0f apart, %0d samples", spacing, samples));
            if (spacing - expected > worst || expected - spacing > worst)
                worst = spacing > expected ? spacing - expected : expected - spacing;
        end
        if (worst > 2.0)
            fail($sformatf("audio stamp spacing off the sample rate by up to %0.2f counts", worst));

        // Source ahead of its clock with RUN set. The fill must rise past 56,
        // because it is cut only at a preset or when RUN rises.
        wait_island_gap();
        reg_read(REG_FILL, fill);
        fill_before = int'(fill[7:0]);
        frames_before = delivered_count - island_frames;
        audio_pending += 64;
        start = $realtime;
        while (audio_pending > 4 && errors == 0) begin
            #(2000.0);
            if ($realtime - start > 200000.0) begin
                fail("extra audio frames were never sent");
                break;
            end
        end
        wait_island_gap();
        reg_read(REG_FILL, fill);
        $display("jitter FIFO fill %0d with RUN set, %0d after 64 frames ahead of the clock (%0d frames sent)",
                 fill_before, fill[7:0], delivered_count - island_frames - frames_before);
        if (fill[7:0] <= 8'd56 || int'(fill[7:0]) < fill_before + 32)
            fail($sformatf("jitter FIFO fill %0d after 64 frames ahead of the clock, %0d before",
                           fill[7:0], fill_before));
    endtask

    // Islands of two or three audio packets, with lane 0 bit 3 low on the
    // island's first character only. RUN is clear and no ACR packet is sent
    // until the frames are counted, so FILL must grow by every frame sent.
    // The ACR packets that follow go second in their islands.
    task automatic check_island_packets();
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd1 << 8));
        wait_lines(1);
        expect_frames_taken(44, "islands of several packets");
        expect_register(REG_BCH_ERRORS, 32'hFFFF_FFFF, 32'h0);
        expect_irq_clear(IRQ_HDR_ERR | IRQ_SUB_ERR | IRQ_JIT_OVF, "with several packets in an island");
        acr_second = 1;
        acr_countdown = 0;
    endtask

    task automatic test_islands();
        int valid_before;
        int syncs;
        int pad;
        int count;
        longint stamp_cycle;
        real chars_per_cycle;
        real audio_period;
        real predicted;
        real target;
        real correction;
        real lead;
        real due;
        int collisions;
        int attempts;
        int early_stamps;
        int edges;
        int first_forced;
        longint previous_video;
        int lines_per_frame;
        longint gap_max;
        int late_lane;

        v_active = 1;
        sof_period = 1250;
        island_odd_only = 1;
        island_offset_min = 5;
        island_offset_max = 81;
        acr_n = 512;
        acr_cts = 3094;
        acr_countdown = 1 << 30;
        start_block();
        check_island_packets();
        start_audio(CTRL_AUDIO8, SERVO_RESET, 32'h0100_0000);
        expect_register(REG_ACR, 32'hFFFF_FFFF, 32'(acr_cts));
        expect_register(REG_ACR_N, 32'hFFFF_FFFF, 32'(acr_n));
        acr_second = 0;
        wait_lines(1);

        // Ten characters of skew must not lock. The delay goes on the lane
        // whose clock lags, so that the lanes' phases cannot shorten it.
        late_lane = 0;
        for (int lane = 1; lane < 3; lane++)
            if (lane_phase[lane] > lane_phase[late_lane])
                late_lane = lane;
        wait_line_position(600);
        lane_rst_n = 3'b000;
        repeat (20) @(posedge lane_clk[0]);
        lane_skew[late_lane] = 10;
        lane_rst_n = 3'b111;
        wait_core(200);
        valid_before = video_valid_cycles;
        wait_core(7000);
        if (video_valid_cycles != valid_before)
            fail($sformatf("lanes with ten characters of skew locked (%0d valid cycles)",
                           video_valid_cycles - valid_before));
        expect_register(REG_IRQ_STATUS, 32'(IRQ_SKEW), 32'(IRQ_SKEW));
        wait_line_position(600);
        lane_rst_n = 3'b000;
        repeat (20) @(posedge lane_clk[0]);
        lane_skew = '{0, 0, 0};
        syncs = video_syncs;
        lane_rst_n = 3'b111;
        while (video_syncs == syncs && errors == 0)
            wait_core(50);
        wait_lines(1);
        reg_write(REG_IRQ_STATUS, 32'hFF);

        // Video and audio stamps in one cycle: flag every sample, then move
        // each frame's start onto a predicted audio stamp. The frame's own
        // miss corrects the next try, and the aim steps by one cycle either
        // way for the audio tick.
        force_flag_every = 1;
        wait_frames(12, 300.0);

        // Stamps of every sample from here
        while (audio_stamp_cycles.size() < 9 || audio_stamp_cycles[$] - audio_stamp_cycles[$ - 8] > 8 * 450) begin
            wait_core(100);
            if (errors > 0 || audio_stamps > 400) begin
                fail("stamps of every sample never began");
                break;
            end
        end
        chars_per_cycle = core_period / (lane_period / 2.0);
        lines_per_frame = v_active + V_FRONT + V_SYNC + V_BACK;
        collisions = 0;
        correction = 0.0;
        previous_video = video_stamps;
        while (video_stamps == previous_video)
            @(posedge core_clk);
        first_forced = audio_stamp_cycles.size();
        for (attempts = 0; attempts < 6 && collisions == 0; attempts++) begin
            stamp_cycle = video_stamp_cycles[$];
            audio_period = real'(audio_stamp_cycles[$] - audio_stamp_cycles[$ - 8]) / 8.0;
            predicted = real'(stamp_cycle) + real'(lines_per_frame * H_TOTAL) / chars_per_cycle + correction;
            target = real'(audio_stamp_cycles[$]);
            while (target < predicted)
                target += audio_period;
            target += real'(attempts % 3 == 2 ? -1 : attempts % 3);
            pad = $rtoi((target - predicted) * chars_per_cycle / 2.0 + 0.5) * 2;
            frame_pad = pad;
            previous_video = video_stamps;
            while (video_stamps == previous_video)
                @(posedge core_clk);
            frame_pad = 0;
            stamp_cycle = video_stamp_cycles[$];
            @(posedge core_clk);
            @(posedge core_clk);
            if (audio_stamp_cycles[$] == stamp_cycle + 1)
                collisions++;
            else
                correction += real'(stamp_cycle) - (predicted + real'(pad) / chars_per_cycle);
        end
        gap_max = 0;
        for (int i = first_forced + 1; i < audio_stamp_cycles.size(); i++)
            if (audio_stamp_cycles[i] - audio_stamp_cycles[i - 1] > gap_max)
                gap_max = audio_stamp_cycles[i] - audio_stamp_cycles[i - 1];
        $display("%0d of %0d frames had an audio stamp right behind the frame stamp; longest audio stamp gap %0d cycles",
                 collisions, attempts, gap_max);
        if (collisions == 0)
            fail("no frame stamp was followed by an audio stamp in the next cycle");
        if (real'(gap_max) > 1.5 * audio_period)
            fail($sformatf("an audio stamp was lost: %0d cycles between two, one sample is %0.1f",
                           gap_max, audio_period));

        // Audio stamp right after a usb reset. The earliest one is seen at the
        // fourth core edge after the synchronizer releases, so each try aims
        // there and corrects the next release by the edge it saw.
        early_stamps = 0;
        lead = 0.0;
        audio_period = real'(audio_stamp_cycles[$] - audio_stamp_cycles[$ - 8]) / 8.0;
        for (attempts = 0; attempts < 10 && early_stamps == 0; attempts++) begin
            count = audio_stamps;
            while (audio_stamps == count) begin
                @(posedge core_clk);
                #0.01;
            end
            due = $realtime + audio_period * core_period;
            hold_usb_reset();
            while ($realtime < due - (3.0 + lead) * core_period - 3.0 * usb_period)
                @(posedge usb_clk);
            #1;
            release_usb_reset();
            repeat (2) @(posedge usb_clk);
            count = audio_stamps;
            edges = 0;
            while (audio_stamps == count && edges < 40) begin
                @(posedge core_clk);
                #0.01;
                edges++;
            end
            if (audio_stamps != count && edges <= 5)
                early_stamps++;
            else if (audio_stamps != count)
                lead -= real'(edges) - 4.5;
            else
                lead += 1.5;
        end
        $display("usb resets: an audio stamp at the fourth or fifth core edge after the flag in %0d of %0d tries",
                 early_stamps, attempts);
        if (early_stamps == 0)
            fail("no audio stamp in the first core cycles after a usb reset");
        force_flag_every = 0;
        expect_irq_clear(IRQ_OVERFLOW | IRQ_LOCK_LOST | IRQ_SKEW | IRQ_JIT_OVF | IRQ_HIST_RANGE,
                         "with islands at odd offsets");
    endtask

    // Lane 1 gets a stray guard character three words before its real one,
    // and lanes 0 and 2 lag by four characters, so lane 1 gives up the stray
    // tag and must then find the real one among the words it holds. Lines a
    // word longer than usual move that tag through all eight buffer entries.
    task automatic test_tags();
        int syncs;
        int valid_before;

        v_active = 12;
        line_extra = 2;
        lane1_early_guard = 1;
        lane_skew = '{4, 0, 4};
        start_block(1);
        reg_write(REG_CTRL, CTRL_VIDEO_EN | CTRL_LAYOUT8 | (32'd7 << 8));
        wait_lines(1);

        for (int i = 0; i < 8; i++) begin
            while (tx_line >= v_active - 1)
                @(posedge lane_clk[0]);
            wait_line_position(300);
            syncs = video_syncs;
            pulse_lane_reset(0, 16);
            wait_lock(syncs, tx_lines_begun, $sformatf("lock %0d with an early lane 1 tag", i));
        end
        wait_lines(1);
        expect_irq_clear(IRQ_OVERFLOW | IRQ_LOCK_LOST | IRQ_SKEW, "with early lane 1 tags");

        // Now lane 0 leads by four characters. Every lane gets a stray guard
        // character one word before the real one, and on the line of each
        // lock lane 0 gets another three words before that. Lane 0 gives up
        // its own stray, then holds both later tags and must wait at the
        // first, where the other lanes wait too. Each round holds the lane 0
        // reset a cycle longer, which moves the real tag through all eight
        // buffer entries.
        wait_line_position(600);
        lane_rst_n = 3'b000;
        lane1_early_guard = 0;
        shared_early_guard = 1;
        repeat (20) @(posedge lane_clk[0]);
        lane_skew = '{0, 4, 4};
        #(random_real(0.5, 5.0));
        syncs = video_syncs;
        lane_rst_n = 3'b111;
        wait_lock(syncs, tx_lines_begun, "lock with shared stray tags");
        reg_write(REG_IRQ_STATUS, 32'hFF);

        for (int i = 0; i < 8; i++) begin
            while (tx_line >= v_active - 1)
                @(posedge lane_clk[0]);
            wait_line_position(300);
            syncs = video_syncs;
            lane0_early_guard = 1;
            pulse_lane_reset(0, 16 + i);
            wait_lock(syncs, tx_lines_begun, $sformatf("lock %0d with two stray lane 0 tags", i));
            lane0_early_guard = 0;
        end
        wait_lines(1);
        expect_irq_clear(IRQ_OVERFLOW | IRQ_LOCK_LOST, "with stray lane 0 tags");
        expect_register(REG_IRQ_STATUS, {24'h0, IRQ_SKEW}, {24'h0, IRQ_SKEW});
        shared_early_guard = 0;

        // VIDEO_EN low holds the video port quiet
        reg_write(REG_CTRL, CTRL_LAYOUT8 | (32'd7 << 8));
        wait_core(20);
        valid_before = video_valid_cycles;
        wait_core(1200);
        if (video_valid_cycles != valid_before)
            fail("vid_valid high with VIDEO_EN low");
    endtask

    // -------------------------------------------------------------------
    // Run control

    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        $display("%0d video lines, %0d audio frames, %0d frame stamps, %0d audio stamps, %0d errors in %0.0f us",
                 video_lines, frames_total, video_stamps, audio_stamps, errors, $realtime / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d checks failed", errors);
        $finish;
    endtask

    initial begin : main
        if ($value$plusargs("test=%s", test_name)) ;
        if ($value$plusargs("ppm=%d", ppm)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("period_ns=%f", core_period)) ;
        void'($urandom(seed));
        lane_period = 13.468 / (1.0 + real'(ppm) * 1.0e-6);
        $display("run %s, lane clocks %0d ppm (%0.5f ns), core clock %0.3f ns", test_name, ppm, lane_period, core_period);

        load_reference_data();
        check_reference_vectors();

        case (test_name)
            "workload": test_workload();
            "skew": test_skew();
            "lane_reset": test_lane_reset();
            "resets": test_resets();
            "reset_min": test_reset_min();
            "ahb": test_ahb();
            "resampler": test_resampler();
            "servo": test_servo();
            "packets": test_packets();
            "islands": test_islands();
            "tags": test_tags();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    initial begin : watchdog
        #(3000.0 * 1000.0);
        fail($sformatf("watchdog: run %s still going after 3 ms", test_name));
        finish_run();
    end

endmodule
