// Elastic-buffer reader and deskew.
// Each lane's Gray write pointer, aligned flag, realignment toggle and reset
// flag are synchronized here. While draining, every lane is emptied on its own
// except that it waits at a tagged word, and when all three lanes wait in the
// same cycle we lock, read the three tagged words together and keep their half
// bits. While locked the three lanes are read together whenever each holds
// enough words. A lane whose characters sit across word boundaries (half
// select 1) also reads the low character of the next word, so the deskew
// stage builds each output word from characters of one read and every
// character takes the same number of cycles to the output.
module avts_eb_reader (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire [11:0]  wr_gray,
    input  wire [527:0] entries,
    input  wire [2:0]   lane_aligned,
    input  wire [2:0]   lane_realign,
    input  wire [2:0]   lane_in_reset,

    output reg          desk_valid,
    output reg          desk_first,
    output reg  [19:0]  desk_word0,
    output reg  [19:0]  desk_word1,
    output reg  [19:0]  desk_word2,

    output reg          locked,
    output wire [2:0]   aligned,
    output reg          ev_overflow,
    output reg          ev_lock_lost,
    output reg          ev_skew,
    output reg  [1:0]   tmds_words,
    output reg          acr_disturb
);

    // Lane status synchronizers
    wire [2:0] lane_flag;
    wire [2:0] realign_sync;
    reg  [2:0] realign_seen;
    reg        aligned0_last;

    avts_sync2 #(
        .WIDTH       (3),
        .RESET_VALUE (7)
    ) u_flag_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (lane_in_reset),
        .q     (lane_flag)
    );

    avts_sync2 #(
        .WIDTH       (3),
        .RESET_VALUE (0)
    ) u_aligned_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (lane_aligned),
        .q     (aligned)
    );

    avts_sync2 #(
        .WIDTH       (3),
        .RESET_VALUE (0)
    ) u_realign_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (lane_realign),
        .q     (realign_sync)
    );

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            realign_seen <= 3'd0;
            aligned0_last <= 1'b0;
        end else begin
            realign_seen <= realign_sync;
            aligned0_last <= aligned[0];
        end
    end

    // Tags are only waited on while every lane is aligned and out of reset, so
    // that a lane still searching for its boundary raises no SKEW.
    wire [2:0] realign_event = realign_sync ^ realign_seen;
    wire       lanes_ready = (&aligned) & ~(|lane_flag) & ~(|realign_event);

    // A tag seen in the first cycles after the lanes become ready may have
    // been written before another lane was aligned or writing again, so its
    // partners can be missing. Giving it up raises SKEW only once the lanes
    // have been ready for sixteen cycles.
    reg [3:0] ready_count;
    reg       skew_armed;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 4'd0;
            skew_armed <= 1'b0;
        end else if (!lanes_ready) begin
            ready_count <= 4'd0;
            skew_armed <= 1'b0;
        end else if (ready_count == 4'd15) begin
            skew_armed <= 1'b1;
        end else begin
            ready_count <= ready_count + 4'd1;
        end
    end

    // Per-lane signals gathered across lanes
    wire [2:0]  holds;
    wire [2:0]  holds_enough;
    wire [2:0]  next_ready;
    wire [2:0]  overflow;
    wire [2:0]  waiting;
    wire [2:0]  give_up;
    wire [2:0]  read_tag;
    wire [2:0]  read_half;
    wire [59:0] skew_words;
    wire [3:0]  write_pointer0;

    wire [2:0]  half_select;
    reg         read_valid;
    reg         first_read;

    // Leave and lock decisions
    wire read_tagged = read_tag[0] | read_tag[2];
    wire tags_match = (&read_tag) & (read_half == half_select);
    wire tag_mismatch = read_valid & read_tagged & ~tags_match;
    wire leave = locked & ((|lane_flag) | ~(&aligned) | (|realign_event) | (|overflow) | tag_mismatch);
    wire lock_now = ~locked & (&waiting) & (&next_ready);
    wire joint_read = locked & ~leave & (&holds_enough);
    wire read_enable = lock_now | joint_read;

    genvar lane;
    genvar entry;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane

            // Write pointer
            wire [3:0] gray_sync;

            avts_sync2 #(
                .WIDTH       (4),
                .RESET_VALUE (0)
            ) u_pointer_sync (
                .clk   (core_clk),
                .rst_n (rst_n),
                .d     (wr_gray[lane*4 +: 4]),
                .q     (gray_sync)
            );

            wire [3:0] write_binary = {gray_sync[3],
                                       gray_sync[3] ^ gray_sync[2],
                                       gray_sync[3] ^ gray_sync[2] ^ gray_sync[1],
                                       gray_sync[3] ^ gray_sync[2] ^ gray_sync[1] ^ gray_sync[0]};

            // Occupancy
            reg  [3:0] read_pointer;
            wire [3:0] held_count = write_binary - read_pointer;

            assign holds[lane] = (held_count != 4'd0);
            assign holds_enough[lane] = half_select[lane] ? (held_count > 4'd1) : holds[lane];
            assign overflow[lane] = held_count[3] & (|held_count[2:0]) & ~lane_flag[lane];

            // Buffer entries and their tags
            wire [21:0] entry_word [0:7];
            wire [7:0]  tag_bits;
            wire [2:0]  entry_offset [0:7];
            wire [7:0]  tagged_held;
            wire [7:0]  first_tag;
            wire [3:0]  tag_candidate [0:7];

            for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
                assign entry_word[entry] = entries[(lane*8+entry)*22 +: 22];
                assign tag_bits[entry] = entry_word[entry][20];
                assign entry_offset[entry] = entry[2:0] - read_pointer[2:0];
                assign tagged_held[entry] = tag_bits[entry] & ({1'b0, entry_offset[entry]} < held_count);
                assign tag_candidate[entry] = read_pointer + {1'b0, entry_offset[entry]};
            end

            // First tagged word from the read pointer, as a one-hot vector
            for (entry = 0; entry < 8; entry = entry + 1) begin : g_first
                wire [7:0] ahead;
                genvar other;
                for (other = 0; other < 8; other = other + 1) begin : g_other
                    assign ahead[other] = (entry_offset[other] < entry_offset[entry]);
                end
                assign first_tag[entry] = tagged_held[entry] & ~(|(tagged_held & ahead));
            end

            reg [3:0] tag_pointer;
            integer   index;

            always @(*) begin
                tag_pointer = 4'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    if (first_tag[index])
                        tag_pointer = tag_pointer | tag_candidate[index];
                end
            end

            // Tag waiting
            reg [2:0] wait_count;

            wire head_half = entry_word[read_pointer[2:0]][21];

            // A tag in the second half needs the next word too before the lock
            assign waiting[lane] = ~locked & lanes_ready & holds[lane] & tag_bits[read_pointer[2:0]];
            assign next_ready[lane] = ~head_half | (held_count > 4'd1);
            assign give_up[lane] = waiting[lane] & ~lock_now & (wait_count == 3'd4);

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n)
                    wait_count <= 3'd0;
                else if (waiting[lane] & ~give_up[lane] & ~lock_now)
                    wait_count <= wait_count + 3'd1;
                else
                    wait_count <= 3'd0;
            end

            // Read pointer
            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n)
                    read_pointer <= 4'd0;
                else if (lane_flag[lane])
                    read_pointer <= 4'd0;
                else if (overflow[lane])
                    read_pointer <= write_binary;
                else if (locked) begin
                    if (joint_read)
                        read_pointer <= read_pointer + 4'd1;
                end else if (lock_now | give_up[lane])
                    read_pointer <= read_pointer + 4'd1;
                else if (waiting[lane])
                    read_pointer <= read_pointer;
                else if (lanes_ready & (|tagged_held))
                    read_pointer <= tag_pointer;
                else
                    read_pointer <= write_binary;
            end

            // Read registers, straight from the lane flops: the word at the
            // read pointer and the low character of the word after it
            reg [21:0] read_register;
            reg [9:0]  read_next;
            wire [2:0] next_index = read_pointer[2:0] + 3'd1;

            always @(posedge core_clk) begin
                if (read_enable) begin
                    read_register <= entry_word[read_pointer[2:0]];
                    read_next <= entry_word[next_index][9:0];
                end
            end

            assign read_tag[lane] = read_register[20];
            assign read_half[lane] = read_register[21];

            // Half select, taken from the tag at the lock read
            reg half_bit;

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n)
                    half_bit <= 1'b0;
                else if (lock_now)
                    half_bit <= head_half;
            end

            assign half_select[lane] = half_bit;
            assign skew_words[lane*20 +: 20] = half_bit ? {read_next, read_register[19:10]} : read_register[19:0];

            if (lane == 0) begin : g_count
                assign write_pointer0 = write_binary;
            end
        end
    endgenerate

    // Lock state and read strobes
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            read_valid <= 1'b0;
            first_read <= 1'b0;
        end else begin
            if (leave)
                locked <= 1'b0;
            else if (lock_now)
                locked <= 1'b1;
            read_valid <= read_enable;
            first_read <= lock_now;
        end
    end

    // Deskewed words
    always @(posedge core_clk) begin
        desk_word0 <= skew_words[19:0];
        desk_word1 <= skew_words[39:20];
        desk_word2 <= skew_words[59:40];
    end

    // The lock read's word starts with the first guard-band character
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            desk_valid <= 1'b0;
            desk_first <= 1'b0;
        end else begin
            desk_valid <= read_valid;
            desk_first <= read_valid & first_read;
        end
    end

    // Lock loss is reported a few cycles late, and dropped when a lane reset
    // flag follows, because a lane reset clears the aligned flag at once while
    // the flag may reach the core a cycle or two later.
    reg [1:0] lost_delay;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_delay <= 2'd0;
            ev_lock_lost <= 1'b0;
        end else begin
            if (|lane_flag)
                lost_delay <= 2'd0;
            else if (leave)
                lost_delay <= 2'd3;
            else if (lost_delay != 2'd0)
                lost_delay <= lost_delay - 2'd1;
            ev_lock_lost <= (lost_delay == 2'd1) & ~(|lane_flag);
        end
    end

    // Events and audio clock inputs
    reg  [3:0] write_pointer0_last;
    wire [3:0] lane0_advance = write_pointer0 - write_pointer0_last;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_overflow <= 1'b0;
            ev_skew <= 1'b0;
            write_pointer0_last <= 4'd0;
            tmds_words <= 2'd0;
            acr_disturb <= 1'b0;
        end else begin
            ev_overflow <= |overflow;
            ev_skew <= (give_up[0] | give_up[2]) & skew_armed;
            write_pointer0_last <= write_pointer0;
            if (lane_flag[0] | (lane0_advance[3:2] != 2'd0))
                tmds_words <= 2'd0;
            else
                tmds_words <= lane0_advance[1:0];
            acr_disturb <= lane_flag[0] | (aligned0_last & ~aligned[0]) | realign_event[0] | lock_now | leave;
        end
    end

endmodule
