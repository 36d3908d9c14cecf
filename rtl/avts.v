// AVTS: audio-video timestamp synchronizer.
// Three TMDS lanes on their recovered clocks are aligned, buffered and
// deskewed into core_clk, decoded to pixel pairs for the east video port, and
// their data islands feed the audio path: jitter FIFO, regenerated sample
// clock, history, ratio servo and polyphase resampler onto the USB time base.
// Video frame starts and audio blocks are stamped against a 48-bit counter on
// usb_clk. The seven SRAM wrappers are instantiated here so that the macros
// keep their planned instance names.
module avts #(
    parameter MAC_LANES = 2,
    parameter SCAN_CHAINS = 12
) (
    // Lanes (west)
    input  wire                   lane0_clk,
    input  wire                   lane1_clk,
    input  wire                   lane2_clk,
    input  wire                   lane0_rst_n,
    input  wire                   lane1_rst_n,
    input  wire                   lane2_rst_n,
    input  wire [19:0]            lane0_data,
    input  wire [19:0]            lane1_data,
    input  wire [19:0]            lane2_data,

    // Core clock (north)
    input  wire                   core_clk,
    input  wire                   core_rst_n,

    // Video out (east)
    output wire                   vid_valid,
    output wire                   vid_de,
    output wire                   vid_hsync,
    output wire                   vid_vsync,
    output wire [23:0]            vid_pixel0,
    output wire [23:0]            vid_pixel1,
    output wire                   vid_stamp_valid,
    output wire                   vid_stamp_audio,
    output wire [47:0]            vid_stamp,

    // USB side (east)
    input  wire                   usb_clk,
    input  wire                   usb_rst_n,
    input  wire                   usb_sof,
    output wire                   aud_valid,
    input  wire                   aud_ready,
    output wire [23:0]            aud_data,
    output wire [2:0]             aud_channel,
    output wire                   aud_frame_start,
    output wire                   aud_block_start,

    // AHB-Lite (north)
    input  wire                   hclk,
    input  wire                   hresetn,
    input  wire                   ahb_hsel,
    input  wire [12:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire                   ahb_hreadyout,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hresp,
    output wire                   ahb_irq,

    // Test (south)
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // Resets
    wire lane0_rst_sync_n;
    wire lane1_rst_sync_n;
    wire lane2_rst_sync_n;
    wire core_rst_sync_n;
    wire usb_rst_sync_n;

    avts_reset_sync u_lane0_reset (
        .clk       (lane0_clk),
        .rst_in_n  (lane0_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane0_rst_sync_n)
    );

    avts_reset_sync u_lane1_reset (
        .clk       (lane1_clk),
        .rst_in_n  (lane1_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane1_rst_sync_n)
    );

    avts_reset_sync u_lane2_reset (
        .clk       (lane2_clk),
        .rst_in_n  (lane2_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane2_rst_sync_n)
    );

    avts_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    avts_reset_sync u_usb_reset (
        .clk       (usb_clk),
        .rst_in_n  (usb_rst_n),
        .test_mode (test_mode),
        .rst_out_n (usb_rst_sync_n)
    );

    // Reset flags for the far side of each crossing
    wire [2:0] lane_in_reset = {~lane2_rst_sync_n, ~lane1_rst_sync_n, ~lane0_rst_sync_n};
    wire       core_in_reset = ~core_rst_sync_n;
    wire       usb_in_reset  = ~usb_rst_sync_n;
    wire       hclk_in_reset;

    // hresetn has no synchronizer, so its flag is taken from a flop in hclk
    // and the core never samples the input port directly
    avts_reset_flag u_hclk_flag (
        .clk      (hclk),
        .rst_n    (hresetn),
        .in_reset (hclk_in_reset)
    );

    // Lane front ends
    wire [3:0]   lane0_wr_gray;
    wire [3:0]   lane1_wr_gray;
    wire [3:0]   lane2_wr_gray;
    wire [175:0] lane0_entries;
    wire [175:0] lane1_entries;
    wire [175:0] lane2_entries;
    wire [2:0]   lane_aligned;
    wire [2:0]   lane_realign;

    avts_lane_front #(.LANE(0)) u_lane0 (
        .lane_clk      (lane0_clk),
        .rst_n         (lane0_rst_sync_n),
        .lane_data     (lane0_data),
        .core_in_reset (core_in_reset),
        .wr_gray       (lane0_wr_gray),
        .entries       (lane0_entries),
        .aligned       (lane_aligned[0]),
        .realign       (lane_realign[0])
    );

    avts_lane_front #(.LANE(1)) u_lane1 (
        .lane_clk      (lane1_clk),
        .rst_n         (lane1_rst_sync_n),
        .lane_data     (lane1_data),
        .core_in_reset (core_in_reset),
        .wr_gray       (lane1_wr_gray),
        .entries       (lane1_entries),
        .aligned       (lane_aligned[1]),
        .realign       (lane_realign[1])
    );

    avts_lane_front #(.LANE(2)) u_lane2 (
        .lane_clk      (lane2_clk),
        .rst_n         (lane2_rst_sync_n),
        .lane_data     (lane2_data),
        .core_in_reset (core_in_reset),
        .wr_gray       (lane2_wr_gray),
        .entries       (lane2_entries),
        .aligned       (lane_aligned[2]),
        .realign       (lane_realign[2])
    );

    // Elastic-buffer reader and deskew
    wire        desk_valid;
    wire        desk_first;
    wire [19:0] desk_word0;
    wire [19:0] desk_word1;
    wire [19:0] desk_word2;
    wire        locked;
    wire [2:0]  aligned;
    wire        ev_overflow;
    wire        ev_lock_lost;
    wire        ev_skew;
    wire [1:0]  tmds_words;
    wire        acr_disturb;

    avts_eb_reader u_reader (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .wr_gray       ({lane2_wr_gray, lane1_wr_gray, lane0_wr_gray}),
        .entries       ({lane2_entries, lane1_entries, lane0_entries}),
        .lane_aligned  (lane_aligned),
        .lane_realign  (lane_realign),
        .lane_in_reset (lane_in_reset),
        .desk_valid    (desk_valid),
        .desk_first    (desk_first),
        .desk_word0    (desk_word0),
        .desk_word1    (desk_word1),
        .desk_word2    (desk_word2),
        .locked        (locked),
        .aligned       (aligned),
        .ev_overflow   (ev_overflow),
        .ev_lock_lost  (ev_lock_lost),
        .ev_skew       (ev_skew),
        .tmds_words    (tmds_words),
        .acr_disturb   (acr_disturb)
    );

    // TMDS decoder
    wire        dec_valid;
    wire [1:0]  dec_video;
    wire [23:0] dec_pixel0;
    wire [23:0] dec_pixel1;
    wire        dec_hsync;
    wire        dec_vsync;
    wire        isl_valid;
    wire [1:0]  isl_char;
    wire [7:0]  isl_terc0;
    wire [7:0]  isl_terc1;
    wire [7:0]  isl_terc2;

    avts_tmds_decoder u_decoder (
        .core_clk   (core_clk),
        .rst_n      (core_rst_sync_n),
        .desk_valid (desk_valid),
        .desk_first (desk_first),
        .desk_word0 (desk_word0),
        .desk_word1 (desk_word1),
        .desk_word2 (desk_word2),
        .dec_valid  (dec_valid),
        .dec_video  (dec_video),
        .dec_pixel0 (dec_pixel0),
        .dec_pixel1 (dec_pixel1),
        .dec_hsync  (dec_hsync),
        .dec_vsync  (dec_vsync),
        .isl_valid  (isl_valid),
        .isl_char   (isl_char),
        .isl_terc0  (isl_terc0),
        .isl_terc1  (isl_terc1),
        .isl_terc2  (isl_terc2)
    );

    // Video pipeline to the east edge
    wire ctrl_video_en;
    wire frame_start;

    avts_video_pipe u_video (
        .core_clk     (core_clk),
        .rst_n        (core_rst_sync_n),
        .video_enable (ctrl_video_en),
        .dec_valid    (dec_valid),
        .dec_video    (dec_video),
        .dec_pixel0   (dec_pixel0),
        .dec_pixel1   (dec_pixel1),
        .dec_hsync    (dec_hsync),
        .dec_vsync    (dec_vsync),
        .vid_valid    (vid_valid),
        .vid_de       (vid_de),
        .vid_hsync    (vid_hsync),
        .vid_vsync    (vid_vsync),
        .vid_pixel0   (vid_pixel0),
        .vid_pixel1   (vid_pixel1),
        .frame_start  (frame_start)
    );

    // Control registers in core_clk
    wire        hclk_flag;
    wire        ctrl_run;
    wire        ctrl_step_hold;
    wire        ctrl_layout8;
    wire [2:0]  ctrl_ch_last;
    wire [31:0] step_preset;
    wire [4:0]  kp_shift;
    wire [4:0]  ki_shift;
    wire [7:0]  target;
    wire [23:0] out_rate;

    // Audio input, loop, servo and pacing
    wire        sof_pulse;
    wire [8:0]  out_free;
    wire [8:0]  out_fill;
    wire        hist_we;
    wire [8:0]  hist_addr;
    wire [31:0] hist_wdata_even;
    wire [31:0] hist_wdata_odd;
    wire        rs_ready;
    wire        rs_busy;
    wire [3:0]  of_pending;
    wire        of_write;
    wire [28:0] of_data;
    wire        rs_frame_start;
    wire [6:0]  frame_n;
    wire [4:0]  frame_phase;
    wire [7:0]  frame_frac;
    wire [6:0]  frame_limit;
    wire        frame_block;
    wire [2:0]  frame_ch_last;
    wire        aud_stamp_req;
    wire        acr_valid;
    wire        rs_active;
    wire        stopped;
    wire [19:0] acr_cts;
    wire [19:0] acr_n;
    wire [31:0] acr_inc;
    wire [15:0] hdr_errors;
    wire [15:0] sub_errors;
    wire [7:0]  jit_fill;
    wire [7:0]  hist_dist;
    wire [15:0] frame_cycles;
    wire [31:0] step_now;
    wire        ev_hdr_err;
    wire        ev_sub_err;
    wire        ev_jit_ovf;
    wire        ev_hist_range;
    wire        ev_drop;

    wire        jitter0_en0;
    wire        jitter0_we0;
    wire [8:0]  jitter0_addr0;
    wire [31:0] jitter0_wdata0;
    wire [31:0] jitter0_rdata0;
    wire        jitter0_en1;
    wire [8:0]  jitter0_addr1;
    wire [31:0] jitter0_rdata1;
    wire        jitter1_en0;
    wire        jitter1_we0;
    wire [8:0]  jitter1_addr0;
    wire [31:0] jitter1_wdata0;
    wire [31:0] jitter1_rdata0;
    wire        jitter1_en1;
    wire [8:0]  jitter1_addr1;
    wire [31:0] jitter1_rdata1;

    avts_audio_in u_audio (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .isl_valid       (isl_valid),
        .isl_char        (isl_char),
        .isl_terc0       (isl_terc0),
        .isl_terc1       (isl_terc1),
        .isl_terc2       (isl_terc2),
        .tmds_words      (tmds_words),
        .acr_disturb     (acr_disturb),
        .ctrl_run        (ctrl_run),
        .ctrl_step_hold  (ctrl_step_hold),
        .ctrl_layout8    (ctrl_layout8),
        .ctrl_ch_last    (ctrl_ch_last),
        .step_preset     (step_preset),
        .kp_shift        (kp_shift),
        .ki_shift        (ki_shift),
        .target          (target),
        .out_rate        (out_rate),
        .hclk_flag       (hclk_flag),
        .sof_pulse       (sof_pulse),
        .out_free        (out_free),
        .jitter0_en0     (jitter0_en0),
        .jitter0_we0     (jitter0_we0),
        .jitter0_addr0   (jitter0_addr0),
        .jitter0_wdata0  (jitter0_wdata0),
        .jitter0_en1     (jitter0_en1),
        .jitter0_addr1   (jitter0_addr1),
        .jitter0_rdata1  (jitter0_rdata1),
        .jitter1_en0     (jitter1_en0),
        .jitter1_we0     (jitter1_we0),
        .jitter1_addr0   (jitter1_addr0),
        .jitter1_wdata0  (jitter1_wdata0),
        .jitter1_en1     (jitter1_en1),
        .jitter1_addr1   (jitter1_addr1),
        .jitter1_rdata1  (jitter1_rdata1),
        .hist_we         (hist_we),
        .hist_addr       (hist_addr),
        .hist_wdata_even (hist_wdata_even),
        .hist_wdata_odd  (hist_wdata_odd),
        .rs_ready        (rs_ready),
        .of_write        (of_write),
        .frame_start     (rs_frame_start),
        .frame_n         (frame_n),
        .frame_phase     (frame_phase),
        .frame_frac      (frame_frac),
        .frame_limit     (frame_limit),
        .frame_block     (frame_block),
        .frame_ch_last   (frame_ch_last),
        .aud_stamp_req   (aud_stamp_req),
        .acr_valid       (acr_valid),
        .rs_active       (rs_active),
        .stopped         (stopped),
        .acr_cts         (acr_cts),
        .acr_n           (acr_n),
        .acr_inc         (acr_inc),
        .hdr_errors      (hdr_errors),
        .sub_errors      (sub_errors),
        .jit_fill        (jit_fill),
        .hist_dist       (hist_dist),
        .frame_cycles    (frame_cycles),
        .step_now        (step_now),
        .ev_hdr_err      (ev_hdr_err),
        .ev_sub_err      (ev_sub_err),
        .ev_jit_ovf      (ev_jit_ovf),
        .ev_hist_range   (ev_hist_range),
        .ev_drop         (ev_drop)
    );

    // Jitter FIFO macros
    avts_sram_512x32 u_jitter0 (
        .clk0   (core_clk),
        .en0    (jitter0_en0),
        .we0    (jitter0_we0),
        .addr0  (jitter0_addr0),
        .wdata0 (jitter0_wdata0),
        .rdata0 (jitter0_rdata0),
        .clk1   (core_clk),
        .en1    (jitter0_en1),
        .addr1  (jitter0_addr1),
        .rdata1 (jitter0_rdata1)
    );

    avts_sram_512x32 u_jitter1 (
        .clk0   (core_clk),
        .en0    (jitter1_en0),
        .we0    (jitter1_we0),
        .addr0  (jitter1_addr0),
        .wdata0 (jitter1_wdata0),
        .rdata0 (jitter1_rdata0),
        .clk1   (core_clk),
        .en1    (jitter1_en1),
        .addr1  (jitter1_addr1),
        .rdata1 (jitter1_rdata1)
    );

    // Resampler
    wire        hist_even_en0;
    wire        hist_even_we0;
    wire [8:0]  hist_even_addr0;
    wire [31:0] hist_even_wdata0;
    wire [31:0] hist_even_rdata0;
    wire        hist_even_en1;
    wire [8:0]  hist_even_addr1;
    wire [31:0] hist_even_rdata1;
    wire        hist_odd_en0;
    wire        hist_odd_we0;
    wire [8:0]  hist_odd_addr0;
    wire [31:0] hist_odd_wdata0;
    wire [31:0] hist_odd_rdata0;
    wire        hist_odd_en1;
    wire [8:0]  hist_odd_addr1;
    wire [31:0] hist_odd_rdata1;
    wire        coef_a_en0;
    wire        coef_a_we0;
    wire [8:0]  coef_a_addr0;
    wire [31:0] coef_a_wdata0;
    wire [31:0] coef_a_rdata0;
    wire        coef_a_en1;
    wire [8:0]  coef_a_addr1;
    wire [31:0] coef_a_rdata1;
    wire        coef_b_en0;
    wire        coef_b_we0;
    wire [8:0]  coef_b_addr0;
    wire [31:0] coef_b_wdata0;
    wire [31:0] coef_b_rdata0;
    wire        coef_b_en1;
    wire [8:0]  coef_b_addr1;
    wire [31:0] coef_b_rdata1;

    avts_resampler #(.MAC_LANES(MAC_LANES)) u_resampler (
        .core_clk         (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_mode        (test_mode),
        .frame_start      (rs_frame_start),
        .frame_n          (frame_n),
        .frame_phase      (frame_phase),
        .frame_frac       (frame_frac),
        .frame_limit      (frame_limit),
        .frame_block      (frame_block),
        .frame_ch_last    (frame_ch_last),
        .rs_ready         (rs_ready),
        .rs_busy          (rs_busy),
        .of_pending       (of_pending),
        .hist_we          (hist_we),
        .hist_addr        (hist_addr),
        .hist_wdata_even  (hist_wdata_even),
        .hist_wdata_odd   (hist_wdata_odd),
        .hist_even_en0    (hist_even_en0),
        .hist_even_we0    (hist_even_we0),
        .hist_even_addr0  (hist_even_addr0),
        .hist_even_wdata0 (hist_even_wdata0),
        .hist_even_rdata0 (hist_even_rdata0),
        .hist_even_en1    (hist_even_en1),
        .hist_even_addr1  (hist_even_addr1),
        .hist_even_rdata1 (hist_even_rdata1),
        .hist_odd_en0     (hist_odd_en0),
        .hist_odd_we0     (hist_odd_we0),
        .hist_odd_addr0   (hist_odd_addr0),
        .hist_odd_wdata0  (hist_odd_wdata0),
        .hist_odd_rdata0  (hist_odd_rdata0),
        .hist_odd_en1     (hist_odd_en1),
        .hist_odd_addr1   (hist_odd_addr1),
        .hist_odd_rdata1  (hist_odd_rdata1),
        .coef_a_en1       (coef_a_en1),
        .coef_a_addr1     (coef_a_addr1),
        .coef_a_rdata1    (coef_a_rdata1),
        .coef_b_en1       (coef_b_en1),
        .coef_b_addr1     (coef_b_addr1),
        .coef_b_rdata1    (coef_b_rdata1),
        .of_write         (of_write),
        .of_data          (of_data)
    );

    // History macros
    avts_sram_512x32 u_hist_even (
        .clk0   (core_clk),
        .en0    (hist_even_en0),
        .we0    (hist_even_we0),
        .addr0  (hist_even_addr0),
        .wdata0 (hist_even_wdata0),
        .rdata0 (hist_even_rdata0),
        .clk1   (core_clk),
        .en1    (hist_even_en1),
        .addr1  (hist_even_addr1),
        .rdata1 (hist_even_rdata1)
    );

    avts_sram_512x32 u_hist_odd (
        .clk0   (core_clk),
        .en0    (hist_odd_en0),
        .we0    (hist_odd_we0),
        .addr0  (hist_odd_addr0),
        .wdata0 (hist_odd_wdata0),
        .rdata0 (hist_odd_rdata0),
        .clk1   (core_clk),
        .en1    (hist_odd_en1),
        .addr1  (hist_odd_addr1),
        .rdata1 (hist_odd_rdata1)
    );

    // Coefficient macros: port 0 on hclk for AHB, port 1 on core_clk for the MAC
    avts_sram_512x32 u_coef_a (
        .clk0   (hclk),
        .en0    (coef_a_en0),
        .we0    (coef_a_we0),
        .addr0  (coef_a_addr0),
        .wdata0 (coef_a_wdata0),
        .rdata0 (coef_a_rdata0),
        .clk1   (core_clk),
        .en1    (coef_a_en1),
        .addr1  (coef_a_addr1),
        .rdata1 (coef_a_rdata1)
    );

    avts_sram_512x32 u_coef_b (
        .clk0   (hclk),
        .en0    (coef_b_en0),
        .we0    (coef_b_we0),
        .addr0  (coef_b_addr0),
        .wdata0 (coef_b_wdata0),
        .rdata0 (coef_b_rdata0),
        .clk1   (core_clk),
        .en1    (coef_b_en1),
        .addr1  (coef_b_addr1),
        .rdata1 (coef_b_rdata1)
    );

    // AHB-Lite slave and register handshake
    wire        ctrl_request;
    wire [1:0]  ctrl_index;
    wire [31:0] ctrl_data;
    wire        ctrl_acknowledge;
    wire        status_request;
    wire [2:0]  status_index;
    wire        status_acknowledge;
    wire [31:0] status_data;
    wire [7:0]  irq_toggle;
    wire        stopped_flag;

    avts_ahb_slave u_ahb (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .ahb_irq            (ahb_irq),
        .core_in_reset      (core_in_reset),
        .ctrl_request       (ctrl_request),
        .ctrl_index         (ctrl_index),
        .ctrl_data          (ctrl_data),
        .ctrl_acknowledge   (ctrl_acknowledge),
        .status_request     (status_request),
        .status_index       (status_index),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .irq_toggle         (irq_toggle),
        .stopped_flag       (stopped_flag),
        .coef_a_en0         (coef_a_en0),
        .coef_a_we0         (coef_a_we0),
        .coef_a_addr0       (coef_a_addr0),
        .coef_a_wdata0      (coef_a_wdata0),
        .coef_a_rdata0      (coef_a_rdata0),
        .coef_b_en0         (coef_b_en0),
        .coef_b_we0         (coef_b_we0),
        .coef_b_addr0       (coef_b_addr0),
        .coef_b_wdata0      (coef_b_wdata0),
        .coef_b_rdata0      (coef_b_rdata0)
    );

    avts_ctrl_sync u_ctrl (
        .core_clk           (core_clk),
        .rst_n              (core_rst_sync_n),
        .hclk_in_reset      (hclk_in_reset),
        .hclk_flag          (hclk_flag),
        .ctrl_request       (ctrl_request),
        .ctrl_index         (ctrl_index),
        .ctrl_data          (ctrl_data),
        .ctrl_acknowledge   (ctrl_acknowledge),
        .status_request     (status_request),
        .status_index       (status_index),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .irq_toggle         (irq_toggle),
        .stopped_flag       (stopped_flag),
        .ctrl_run           (ctrl_run),
        .ctrl_video_en      (ctrl_video_en),
        .ctrl_step_hold     (ctrl_step_hold),
        .ctrl_layout8       (ctrl_layout8),
        .ctrl_ch_last       (ctrl_ch_last),
        .step_preset        (step_preset),
        .kp_shift           (kp_shift),
        .ki_shift           (ki_shift),
        .target             (target),
        .out_rate           (out_rate),
        .locked             (locked),
        .aligned            (aligned),
        .stopped            (stopped),
        .acr_valid          (acr_valid),
        .rs_active          (rs_active),
        .acr_cts            (acr_cts),
        .acr_n              (acr_n),
        .acr_inc            (acr_inc),
        .hdr_errors         (hdr_errors),
        .sub_errors         (sub_errors),
        .jit_fill           (jit_fill),
        .hist_dist          (hist_dist),
        .out_fill           (out_fill),
        .frame_cycles       (frame_cycles),
        .step_now           (step_now),
        .ev_overflow        (ev_overflow),
        .ev_lock_lost       (ev_lock_lost),
        .ev_skew            (ev_skew),
        .ev_hdr_err         (ev_hdr_err),
        .ev_sub_err         (ev_sub_err),
        .ev_jit_ovf         (ev_jit_ovf),
        .ev_hist_range      (ev_hist_range),
        .ev_drop            (ev_drop)
    );

    // Output FIFO and audio port
    wire        fifo_en0;
    wire        fifo_we0;
    wire [7:0]  fifo_addr0;
    wire [31:0] fifo_wdata0;
    wire [31:0] fifo_rdata0;
    wire        fifo_en1;
    wire [7:0]  fifo_addr1;
    wire [31:0] fifo_rdata1;

    avts_out_fifo u_fifo (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .usb_in_reset    (usb_in_reset),
        .of_write        (of_write),
        .of_data         (of_data),
        .out_free        (out_free),
        .out_fill        (out_fill),
        .fifo_en0        (fifo_en0),
        .fifo_we0        (fifo_we0),
        .fifo_addr0      (fifo_addr0),
        .fifo_wdata0     (fifo_wdata0),
        .usb_clk         (usb_clk),
        .usb_rst_n       (usb_rst_sync_n),
        .core_in_reset   (core_in_reset),
        .fifo_en1        (fifo_en1),
        .fifo_addr1      (fifo_addr1),
        .fifo_rdata1     (fifo_rdata1),
        .aud_valid       (aud_valid),
        .aud_ready       (aud_ready),
        .aud_data        (aud_data),
        .aud_channel     (aud_channel),
        .aud_frame_start (aud_frame_start),
        .aud_block_start (aud_block_start)
    );

    avts_sram_256x32 u_out_fifo (
        .clk0   (core_clk),
        .en0    (fifo_en0),
        .we0    (fifo_we0),
        .addr0  (fifo_addr0),
        .wdata0 (fifo_wdata0),
        .rdata0 (fifo_rdata0),
        .clk1   (usb_clk),
        .en1    (fifo_en1),
        .addr1  (fifo_addr1),
        .rdata1 (fifo_rdata1)
    );

    // Presentation counter and timestamps
    wire [47:0] count_gray;
    wire        sof_toggle;

    avts_pres_counter u_pres (
        .usb_clk    (usb_clk),
        .rst_n      (usb_rst_sync_n),
        .usb_sof    (usb_sof),
        .count_gray (count_gray),
        .sof_toggle (sof_toggle)
    );

    avts_timestamp u_stamp (
        .core_clk        (core_clk),
        .rst_n           (core_rst_sync_n),
        .usb_in_reset    (usb_in_reset),
        .count_gray      (count_gray),
        .sof_toggle      (sof_toggle),
        .frame_start     (frame_start),
        .aud_stamp_req   (aud_stamp_req),
        .sof_pulse       (sof_pulse),
        .vid_stamp_valid (vid_stamp_valid),
        .vid_stamp_audio (vid_stamp_audio),
        .vid_stamp       (vid_stamp)
    );

    // Scan chains are stitched after synthesis; scan_en only reaches the scan flops then
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
