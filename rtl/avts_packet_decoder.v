// Data-island packet decoder.
// Packet characters are paired so that every pair holds characters 2m and
// 2m + 1 of one packet, which lets a packet start in either half of a word.
// Packets are counted from the island's first character, 16 pairs each, and
// every pair feeds the header and subpacket shift registers and their BCH
// registers. At the last pair the packet is checked and copied to a holding
// register, from which ACR values go to the audio clock loop and sample frames
// are written to the jitter FIFO, four channel pairs per frame.
module avts_packet_decoder (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        isl_valid,
    input  wire [1:0]  isl_char,
    input  wire [7:0]  isl_terc0,
    input  wire [7:0]  isl_terc1,
    input  wire [7:0]  isl_terc2,
    input  wire        ctrl_layout8,

    output reg         acr_strobe,
    output reg  [19:0] acr_cts_new,
    output reg  [19:0] acr_n_new,

    output reg         jit_wr_valid,
    output reg  [1:0]  jit_wr_pair,
    output reg  [31:0] jit_wr_even,
    output reg  [31:0] jit_wr_odd,

    output reg  [15:0] hdr_errors,
    output reg  [15:0] sub_errors,
    output reg         ev_hdr_err,
    output reg         ev_sub_err
);

    // Input register, one 12-bit character {lane2, lane1, lane0} per half
    reg  [1:0]  in_char;
    reg  [1:0]  in_island_start;
    reg  [11:0] in_first;
    reg  [11:0] in_second;
    reg         packet_before;

    // An island starts at a packet character that follows a character of
    // any other kind. Words that are not valid leave packet_before as it is,
    // because the reader skips a word now and then in mid-island.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_char         <= 2'b00;
            in_island_start <= 2'b00;
            packet_before   <= 1'b0;
        end else begin
            in_char            <= isl_valid ? isl_char : 2'b00;
            in_island_start[0] <= isl_valid & isl_char[0] & ~packet_before;
            in_island_start[1] <= isl_valid & isl_char[1] & ~isl_char[0];
            if (isl_valid)
                packet_before <= isl_char[1];
        end
    end

    always @(posedge clk) begin
        in_first  <= {isl_terc2[3:0], isl_terc1[3:0], isl_terc0[3:0]};
        in_second <= {isl_terc2[7:4], isl_terc1[7:4], isl_terc0[7:4]};
    end

    // Character pairing
    // A character left over from an island that ended early is dropped at
    // the next island's first character.
    reg         held_valid;
    reg         held_start;
    reg  [11:0] held_char;
    reg         pair_valid;
    reg         pair_island_start;
    // Lane 0 bits 1:0 (sync) and bit 3 (low at the island's first character
    // only) are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [11:0] pair_early;
    reg  [11:0] pair_late;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        first_start  = in_island_start[0];
    wire        second_start = in_island_start[1];
    wire        first_pairs  = in_char[0] & held_valid & ~first_start;
    wire        mid_valid    = in_char[0] ? ~first_pairs : held_valid;
    wire        mid_start    = in_char[0] ? first_start : held_start;
    wire [11:0] mid_char     = in_char[0] ? in_first : held_char;
    wire        second_pairs = in_char[1] & mid_valid & ~second_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            if (in_char[1])
                held_valid <= ~second_pairs;
            else
                held_valid <= mid_valid;
            pair_valid <= first_pairs | second_pairs;
        end
    end

    always @(posedge clk) begin
        if (in_char[1] & ~second_pairs) begin
            held_char  <= in_second;
            held_start <= second_start;
        end else begin
            held_char  <= mid_char;
            held_start <= mid_start;
        end
        if (first_pairs) begin
            pair_early        <= held_char;
            pair_late         <= in_first;
            pair_island_start <= held_start;
        end else begin
            pair_early        <= mid_char;
            pair_late         <= in_second;
            pair_island_start <= mid_start;
        end
    end

    // Pair position in the packet
    // The index wraps from 15 to 0, so a packet that follows another in the
    // same island starts without a marker of its own.
    reg  [3:0]  pair_index;

    wire [3:0]  index_now  = pair_island_start ? 4'd0 : pair_index + 4'd1;
    wire        pair_start = (index_now == 4'd0);
    wire        pair_last  = pair_valid & (index_now == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pair_index <= 4'd0;
        else if (pair_valid)
            pair_index <= index_now;
    end

    // Header and subpacket bits of this pair, earliest in bit 0
    wire [1:0] header_bits = {pair_late[2], pair_early[2]};
    wire [3:0] sub_bits0   = {pair_late[8],  pair_late[4], pair_early[8],  pair_early[4]};
    wire [3:0] sub_bits1   = {pair_late[9],  pair_late[5], pair_early[9],  pair_early[5]};
    wire [3:0] sub_bits2   = {pair_late[10], pair_late[6], pair_early[10], pair_early[6]};
    wire [3:0] sub_bits3   = {pair_late[11], pair_late[7], pair_early[11], pair_early[7]};

    // Parity registers
    reg  [7:0] header_parity;
    reg  [7:0] sub_parity0;
    reg  [7:0] sub_parity1;
    reg  [7:0] sub_parity2;
    reg  [7:0] sub_parity3;
    wire [7:0] header_parity_next;
    wire [7:0] sub_parity_next0;
    wire [7:0] sub_parity_next1;
    wire [7:0] sub_parity_next2;
    wire [7:0] sub_parity_next3;

    avts_bch #(.BITS(2)) u_bch_header (
        .parity_in  (pair_start ? 8'd0 : header_parity),
        .data       (header_bits),
        .parity_out (header_parity_next)
    );

    avts_bch #(.BITS(4)) u_bch_sub0 (
        .parity_in  (pair_start ? 8'd0 : sub_parity0),
        .data       (sub_bits0),
        .parity_out (sub_parity_next0)
    );

    avts_bch #(.BITS(4)) u_bch_sub1 (
        .parity_in  (pair_start ? 8'd0 : sub_parity1),
        .data       (sub_bits1),
        .parity_out (sub_parity_next1)
    );

    avts_bch #(.BITS(4)) u_bch_sub2 (
        .parity_in  (pair_start ? 8'd0 : sub_parity2),
        .data       (sub_bits2),
        .parity_out (sub_parity_next2)
    );

    avts_bch #(.BITS(4)) u_bch_sub3 (
        .parity_in  (pair_start ? 8'd0 : sub_parity3),
        .data       (sub_bits3),
        .parity_out (sub_parity_next3)
    );

    always @(posedge clk) begin
        if (pair_valid) begin
            header_parity <= header_parity_next;
            sub_parity0   <= sub_parity_next0;
            sub_parity1   <= sub_parity_next1;
            sub_parity2   <= sub_parity_next2;
            sub_parity3   <= sub_parity_next3;
        end
    end

    // Data shift registers
    // Subpacket 0 keeps SB0 to SB6 for ACR, the others SB0 to SB5 only.
    // Header bits 23:20 and 15:13 are fields that this block does not use.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [23:0] header;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [55:0] sub_data0;
    reg  [47:0] sub_data1;
    reg  [47:0] sub_data2;
    reg  [47:0] sub_data3;

    always @(posedge clk) begin
        if (pair_valid & (index_now < 4'd12))
            header <= {header_bits, header[23:2]};
        if (pair_valid & (index_now < 4'd14))
            sub_data0 <= {sub_bits0, sub_data0[55:4]};
        if (pair_valid & (index_now < 4'd12)) begin
            sub_data1 <= {sub_bits1, sub_data1[47:4]};
            sub_data2 <= {sub_bits2, sub_data2[47:4]};
            sub_data3 <= {sub_bits3, sub_data3[47:4]};
        end
    end

    // Packet check and holding register
    // Running the parity bits through the register leaves zero when they match.
    reg         packet_done;
    reg         header_ok;
    reg  [3:0]  sub_ok;
    reg  [7:0]  hold_type;
    reg  [3:0]  hold_present;
    reg         hold_layout1;
    reg  [3:0]  hold_block;
    reg  [55:0] hold_sub0;
    reg  [47:0] hold_sub1;
    reg  [47:0] hold_sub2;
    reg  [47:0] hold_sub3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            packet_done <= 1'b0;
        else
            packet_done <= pair_last;
    end

    always @(posedge clk) begin
        if (pair_last) begin
            header_ok   <= (header_parity_next == 8'd0);
            sub_ok      <= {sub_parity_next3 == 8'd0, sub_parity_next2 == 8'd0,
                            sub_parity_next1 == 8'd0, sub_parity_next0 == 8'd0};
            hold_type    <= header[7:0];
            hold_present <= header[11:8];
            hold_layout1 <= header[12];
            hold_block   <= header[19:16];
            hold_sub0   <= sub_data0;
            hold_sub1   <= sub_data1;
            hold_sub2   <= sub_data2;
            hold_sub3   <= sub_data3;
        end
    end

    // Packet type
    wire       packet_good = packet_done & header_ok;
    wire       is_acr      = packet_good & (hold_type == 8'h01) & sub_ok[0];
    wire       is_audio    = packet_good & (hold_type == 8'h02) & (hold_layout1 == ctrl_layout8);
    wire [2:0] sub_failed  = {2'b00, ~sub_ok[0]} + {2'b00, ~sub_ok[1]}
                           + {2'b00, ~sub_ok[2]} + {2'b00, ~sub_ok[3]};

    // Error counters, saturating
    wire [16:0] sub_sum = {1'b0, sub_errors} + {14'd0, sub_failed};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_errors <= 16'd0;
            sub_errors <= 16'd0;
            ev_hdr_err <= 1'b0;
            ev_sub_err <= 1'b0;
        end else begin
            ev_hdr_err <= packet_done & ~header_ok;
            ev_sub_err <= packet_good & (sub_failed != 3'd0);
            if (packet_done & ~header_ok & (hdr_errors != 16'hffff))
                hdr_errors <= hdr_errors + 16'd1;
            if (packet_good)
                sub_errors <= sub_sum[16] ? 16'hffff : sub_sum[15:0];
        end
    end

    // ACR values from subpacket 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acr_strobe <= 1'b0;
        else
            acr_strobe <= is_acr;
    end

    always @(posedge clk) begin
        if (is_acr) begin
            acr_cts_new <= {hold_sub0[11:8], hold_sub0[23:16], hold_sub0[31:24]};
            acr_n_new   <= {hold_sub0[35:32], hold_sub0[47:40], hold_sub0[55:48]};
        end
    end

    // Sample frame writer
    // Layout 1 gives one frame of four pairs. Layout 0 gives one frame per
    // subpacket present, with the samples in pair 0 and zeros in pairs 1 to 3.
    // The first pair goes out in the cycle the packet is checked, because a
    // packet of four layout 0 frames takes exactly as long to write as the
    // next packet takes to arrive and replace the holding register.
    reg        write_active;
    reg  [3:0] write_frames;
    reg  [1:0] write_pair;

    wire [3:0] frames_start = hold_layout1 ? {3'b000, hold_present != 4'd0} : hold_present;
    wire       starting     = is_audio & (frames_start != 4'd0);
    wire       writing      = starting | write_active;
    wire [3:0] frames_now   = starting ? frames_start : write_frames;
    wire [1:0] pair_now     = starting ? 2'd0 : write_pair;
    wire [1:0] frame_sub    = frames_now[0] ? 2'd0 :
                              frames_now[1] ? 2'd1 :
                              frames_now[2] ? 2'd2 : 2'd3;
    wire [3:0] frames_left  = frames_now & ~(4'd1 << frame_sub);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            write_frames <= 4'd0;
            write_pair   <= 2'd0;
        end else if (writing) begin
            write_pair <= pair_now + 2'd1;
            if (pair_now == 2'd3) begin
                write_frames <= frames_left;
                write_active <= frames_left != 4'd0;
            end else begin
                write_frames <= frames_now;
                write_active <= 1'b1;
            end
        end
    end

    // Frame pair data
    wire [1:0]  data_sub  = hold_layout1 ? pair_now : frame_sub;
    wire        data_used = hold_present[data_sub] & sub_ok[data_sub] & (hold_layout1 | (pair_now == 2'd0));
    wire        data_flag = (pair_now == 2'd0) & (hold_layout1 ? hold_block[0] : hold_block[frame_sub]);
    reg  [47:0] data_samples;

    always @* begin
        case (data_sub)
            2'd0:    data_samples = hold_sub0[47:0];
            2'd1:    data_samples = hold_sub1;
            2'd2:    data_samples = hold_sub2;
            default: data_samples = hold_sub3;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            jit_wr_valid <= 1'b0;
        else
            jit_wr_valid <= writing;
    end

    always @(posedge clk) begin
        jit_wr_pair <= pair_now;
        jit_wr_even <= {7'd0, data_flag, data_used ? data_samples[23:0] : 24'd0};
        jit_wr_odd  <= {8'd0, data_used ? data_samples[47:24] : 24'd0};
    end

endmodule
