// Audio input and pacing: packet decoder, jitter FIFO, clock loop, servo and pacer
module avts_audio_in (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        isl_valid,
    input  wire [1:0]  isl_char,
    input  wire [7:0]  isl_terc0,
    input  wire [7:0]  isl_terc1,
    input  wire [7:0]  isl_terc2,
    input  wire [1:0]  tmds_words,
    input  wire        acr_disturb,

    input  wire        ctrl_run,
    input  wire        ctrl_step_hold,
    input  wire        ctrl_layout8,
    input  wire [2:0]  ctrl_ch_last,
    input  wire [31:0] step_preset,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    input  wire [7:0]  target,
    input  wire [23:0] out_rate,
    input  wire        hclk_flag,
    input  wire        sof_pulse,
    input  wire [8:0]  out_free,

    output wire        jitter0_en0,
    output wire        jitter0_we0,
    output wire [8:0]  jitter0_addr0,
    output wire [31:0] jitter0_wdata0,
    output wire        jitter0_en1,
    output wire [8:0]  jitter0_addr1,
    input  wire [31:0] jitter0_rdata1,
    output wire        jitter1_en0,
    output wire        jitter1_we0,
    output wire [8:0]  jitter1_addr0,
    output wire [31:0] jitter1_wdata0,
    output wire        jitter1_en1,
    output wire [8:0]  jitter1_addr1,
    input  wire [31:0] jitter1_rdata1,

    output wire        hist_we,
    output wire [8:0]  hist_addr,
    output wire [31:0] hist_wdata_even,
    output wire [31:0] hist_wdata_odd,

    input  wire        rs_ready,
    input  wire        of_write,
    output wire        frame_start,
    output wire [6:0]  frame_n,
    output wire [4:0]  frame_phase,
    output wire [7:0]  frame_frac,
    output wire [6:0]  frame_limit,
    output wire        frame_block,
    output wire [2:0]  frame_ch_last,

    output wire        aud_stamp_req,
    output wire        acr_valid,
    output wire        rs_active,
    output wire        stopped,
    output wire [19:0] acr_cts,
    output wire [19:0] acr_n,
    output wire [31:0] acr_inc,
    output wire [15:0] hdr_errors,
    output wire [15:0] sub_errors,
    output wire [7:0]  jit_fill,
    output wire [7:0]  hist_dist,
    output wire [15:0] frame_cycles,
    output wire [31:0] step_now,
    output wire        ev_hdr_err,
    output wire        ev_sub_err,
    output wire        ev_jit_ovf,
    output wire        ev_hist_range,
    output wire        ev_drop
);

    // The hclk reset flag stops the audio path as RUN = 0 does
    reg run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run <= 1'b0;
        else
            run <= ctrl_run & ~hclk_flag;
    end

    wire        acr_strobe;
    wire [19:0] acr_cts_new;
    wire [19:0] acr_n_new;
    wire        jit_wr_valid;
    wire [1:0]  jit_wr_pair;
    wire [31:0] jit_wr_even;
    wire [31:0] jit_wr_odd;

    avts_packet_decoder u_packet_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .isl_valid    (isl_valid),
        .isl_char     (isl_char),
        .isl_terc0    (isl_terc0),
        .isl_terc1    (isl_terc1),
        .isl_terc2    (isl_terc2),
        .ctrl_layout8 (ctrl_layout8),
        .acr_strobe   (acr_strobe),
        .acr_cts_new  (acr_cts_new),
        .acr_n_new    (acr_n_new),
        .jit_wr_valid (jit_wr_valid),
        .jit_wr_pair  (jit_wr_pair),
        .jit_wr_even  (jit_wr_even),
        .jit_wr_odd   (jit_wr_odd),
        .hdr_errors   (hdr_errors),
        .sub_errors   (sub_errors),
        .ev_hdr_err   (ev_hdr_err),
        .ev_sub_err   (ev_sub_err)
    );

    wire        tick;
    wire [7:0]  phase_top;
    wire        preset;
    wire        ticks_stopped;

    avts_acr_loop u_acr_loop (
        .clk           (clk),
        .rst_n         (rst_n),
        .tmds_words    (tmds_words),
        .acr_disturb   (acr_disturb),
        .acr_strobe    (acr_strobe),
        .acr_cts_new   (acr_cts_new),
        .acr_n_new     (acr_n_new),
        .tick          (tick),
        .phase_top     (phase_top),
        .preset        (preset),
        .ticks_stopped (ticks_stopped),
        .acr_valid     (acr_valid),
        .acr_cts       (acr_cts),
        .acr_n         (acr_n),
        .acr_inc       (acr_inc)
    );

    // The FIFO re-centres at a preset and when RUN rises, so the reader
    // never starts from a FIFO that filled while it was stopped. Until then a
    // full FIFO replaces its oldest frame, so the cut keeps the newest frames
    // received, in order.
    reg run_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run_before <= 1'b0;
        else
            run_before <= run;
    end

    wire        rd_start;
    wire        rd_en;
    wire [8:0]  rd_addr;
    wire [24:0] rd_even;
    wire [23:0] rd_odd;
    wire [6:0]  fifo_head;
    wire        fifo_empty;

    avts_jitter_fifo u_jitter_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .wr_valid       (jit_wr_valid),
        .wr_pair        (jit_wr_pair),
        .wr_even        (jit_wr_even),
        .wr_odd         (jit_wr_odd),
        .rd_start       (rd_start),
        .rd_en          (rd_en),
        .rd_addr        (rd_addr),
        .rd_even        (rd_even),
        .rd_odd         (rd_odd),
        .head           (fifo_head),
        .empty          (fifo_empty),
        .recentre       (preset | run & ~run_before),
        .replace_oldest (ticks_stopped | ~run),
        .fill           (jit_fill),
        .ev_jit_ovf     (ev_jit_ovf),
        .jitter0_en0    (jitter0_en0),
        .jitter0_we0    (jitter0_we0),
        .jitter0_addr0  (jitter0_addr0),
        .jitter0_wdata0 (jitter0_wdata0),
        .jitter1_en0    (jitter1_en0),
        .jitter1_we0    (jitter1_we0),
        .jitter1_addr0  (jitter1_addr0),
        .jitter1_wdata0 (jitter1_wdata0),
        .jitter0_en1    (jitter0_en1),
        .jitter0_addr1  (jitter0_addr1),
        .jitter0_rdata1 (jitter0_rdata1),
        .jitter1_en1    (jitter1_en1),
        .jitter1_addr1  (jitter1_addr1),
        .jitter1_rdata1 (jitter1_rdata1)
    );

    wire [15:0] write_count;
    wire        writing;
    wire        block_pending;
    wire [15:0] block_position;
    wire        block_taken;

    avts_jitter_reader u_jitter_reader (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .tick            (tick),
        .preset          (preset),
        .fifo_empty      (fifo_empty),
        .fifo_head       (fifo_head),
        .rd_start        (rd_start),
        .rd_en           (rd_en),
        .rd_addr         (rd_addr),
        .rd_even         (rd_even),
        .rd_odd          (rd_odd),
        .hist_we         (hist_we),
        .hist_addr       (hist_addr),
        .hist_wdata_even (hist_wdata_even),
        .hist_wdata_odd  (hist_wdata_odd),
        .write_count     (write_count),
        .writing         (writing),
        .aud_stamp_req   (aud_stamp_req),
        .block_pending   (block_pending),
        .block_position  (block_position),
        .block_taken     (block_taken)
    );

    wire [23:0] read_top;

    avts_ratio_servo u_ratio_servo (
        .clk         (clk),
        .rst_n       (rst_n),
        .sof_pulse   (sof_pulse),
        .enable      (run & acr_valid),
        .preset      (preset),
        .step_hold   (ctrl_step_hold),
        .step_preset (step_preset),
        .kp_shift    (kp_shift),
        .ki_shift    (ki_shift),
        .target      (target),
        .write_count (write_count),
        .phase_top   (phase_top),
        .read_top    (read_top),
        .step        (step_now),
        .hist_dist   (hist_dist)
    );

    // No frames while the loop measures for a preset: the history gets no
    // samples then, and a backlog of credit would outlast the close.
    avts_frame_pacer u_frame_pacer (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .loop_running   (acr_valid & ~ticks_stopped),
        .sof_pulse      (sof_pulse),
        .out_rate       (out_rate),
        .ch_last        (ctrl_ch_last),
        .step           (step_now),
        .preset         (preset),
        .write_count    (write_count),
        .writing        (writing),
        .target         (target),
        .block_pending  (block_pending),
        .block_position (block_position),
        .block_taken    (block_taken),
        .rs_ready       (rs_ready),
        .out_free       (out_free),
        .of_write       (of_write),
        .frame_start    (frame_start),
        .frame_n        (frame_n),
        .frame_phase    (frame_phase),
        .frame_frac     (frame_frac),
        .frame_limit    (frame_limit),
        .frame_block    (frame_block),
        .frame_ch_last  (frame_ch_last),
        .read_top       (read_top),
        .frame_cycles   (frame_cycles),
        .stopped        (stopped),
        .rs_active      (rs_active),
        .ev_hist_range  (ev_hist_range),
        .ev_drop        (ev_drop)
    );

endmodule
