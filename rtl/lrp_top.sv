// LRP ranging receiver top level with four receive partitions.
module lrp_top #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS,
  parameter logic [3:0] NODE_ID = 4'h1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic [31:0] afe0_data,
  input  logic        afe0_valid,
  input  logic [31:0] afe1_data,
  input  logic        afe1_valid,
  input  logic [31:0] afe2_data,
  input  logic        afe2_valid,
  input  logic [31:0] afe3_data,
  input  logic        afe3_valid,

  input  logic [63:0] ks_data,
  input  logic        ks_valid,
  output logic        ks_ready,

  output logic        rng_valid,
  output logic        rng_accept,
  output logic [lrp_pkg::TIMESTAMP_BITS-1:0] rng_timestamp,
  output logic [1:0]  rng_antenna,
  output logic [5:0]  rng_reason,

  input  logic        ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_valid,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_valid
);

  // RESET
  /* verilator lint_off SYNCASYNCNET */
  logic rst_main_n;                   // also sampled as data by the reset crossing
  /* verilator lint_on SYNCASYNCNET */

  lib_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_main_n)
  );

  /* verilator lint_off SYNCASYNCNET */
  logic rst_ring_n;                   // also sampled as data by the reset crossing
  /* verilator lint_on SYNCASYNCNET */

  lib_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_n)
  );

  // SCHEDULE AND CONFIGURATION
  logic        sched_frame_start;
  logic        sched_win_valid;
  logic [2:0]  sched_win_offset;
  logic        sched_win_pos;
  logic        sched_win_payload;
  logic        sched_win_bit;
  logic        sched_win_seg_last;
  logic        sched_win_frame_last;
  logic [3:0]  cfg_width;
  logic [3:0]  cfg_late_offset;
  logic [15:0] cfg_fp_margin;

  // PARTITION RESULTS
  logic [3:0]       res_valid;
  logic [3:0][lrp_pkg::SOFT_BITS-1:0]      res_soft;
  logic [3:0][lrp_pkg::ENERGY_BITS-1:0]    res_early;
  logic [3:0][lrp_pkg::ENERGY_BITS-1:0]    res_late;
  logic [3:0]       fp_valid;
  logic [3:0]       fp_found;
  logic [3:0][lrp_pkg::BIN_BITS-1:0]       fp_bin;
  logic [3:0]       fp_gap;
  logic [3:0]       prof_rd_en;
  logic [6:0]       prof_rd_addr;
  logic [3:0][2*lrp_pkg::PROFILE_BITS-1:0] prof_rd_data;

  // RECEIVE PARTITIONS
  lrp_rx u_rx0 (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .afe_data             (afe0_data),
    .afe_valid            (afe0_valid),
    .sched_frame_start    (sched_frame_start),
    .sched_win_valid      (sched_win_valid),
    .sched_win_offset     (sched_win_offset),
    .sched_win_pos        (sched_win_pos),
    .sched_win_payload    (sched_win_payload),
    .sched_win_bit        (sched_win_bit),
    .sched_win_seg_last   (sched_win_seg_last),
    .sched_win_frame_last (sched_win_frame_last),
    .cfg_width            (cfg_width),
    .cfg_late_offset      (cfg_late_offset),
    .cfg_fp_margin        (cfg_fp_margin),
    .res_valid            (res_valid[0]),
    .res_soft             (res_soft[0]),
    .res_early            (res_early[0]),
    .res_late             (res_late[0]),
    .fp_valid             (fp_valid[0]),
    .fp_found             (fp_found[0]),
    .fp_bin               (fp_bin[0]),
    .fp_gap               (fp_gap[0]),
    .prof_rd_en           (prof_rd_en[0]),
    .prof_rd_addr         (prof_rd_addr),
    .prof_rd_data         (prof_rd_data[0])
  );

  lrp_rx u_rx1 (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .afe_data             (afe1_data),
    .afe_valid            (afe1_valid),
    .sched_frame_start    (sched_frame_start),
    .sched_win_valid      (sched_win_valid),
    .sched_win_offset     (sched_win_offset),
    .sched_win_pos        (sched_win_pos),
    .sched_win_payload    (sched_win_payload),
    .sched_win_bit        (sched_win_bit),
    .sched_win_seg_last   (sched_win_seg_last),
    .sched_win_frame_last (sched_win_frame_last),
    .cfg_width            (cfg_width),
    .cfg_late_offset      (cfg_late_offset),
    .cfg_fp_margin        (cfg_fp_margin),
    .res_valid            (res_valid[1]),
    .res_soft             (res_soft[1]),
    .res_early            (res_early[1]),
    .res_late             (res_late[1]),
    .fp_valid             (fp_valid[1]),
    .fp_found             (fp_found[1]),
    .fp_bin               (fp_bin[1]),
    .fp_gap               (fp_gap[1]),
    .prof_rd_en           (prof_rd_en[1]),
    .prof_rd_addr         (prof_rd_addr),
    .prof_rd_data         (prof_rd_data[1])
  );

  lrp_rx u_rx2 (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .afe_data             (afe2_data),
    .afe_valid            (afe2_valid),
    .sched_frame_start    (sched_frame_start),
    .sched_win_valid      (sched_win_valid),
    .sched_win_offset     (sched_win_offset),
    .sched_win_pos        (sched_win_pos),
    .sched_win_payload    (sched_win_payload),
    .sched_win_bit        (sched_win_bit),
    .sched_win_seg_last   (sched_win_seg_last),
    .sched_win_frame_last (sched_win_frame_last),
    .cfg_width            (cfg_width),
    .cfg_late_offset      (cfg_late_offset),
    .cfg_fp_margin        (cfg_fp_margin),
    .res_valid            (res_valid[2]),
    .res_soft             (res_soft[2]),
    .res_early            (res_early[2]),
    .res_late             (res_late[2]),
    .fp_valid             (fp_valid[2]),
    .fp_found             (fp_found[2]),
    .fp_bin               (fp_bin[2]),
    .fp_gap               (fp_gap[2]),
    .prof_rd_en           (prof_rd_en[2]),
    .prof_rd_addr         (prof_rd_addr),
    .prof_rd_data         (prof_rd_data[2])
  );

  lrp_rx u_rx3 (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16]),
    .afe_data             (afe3_data),
    .afe_valid            (afe3_valid),
    .sched_frame_start    (sched_frame_start),
    .sched_win_valid      (sched_win_valid),
    .sched_win_offset     (sched_win_offset),
    .sched_win_pos        (sched_win_pos),
    .sched_win_payload    (sched_win_payload),
    .sched_win_bit        (sched_win_bit),
    .sched_win_seg_last   (sched_win_seg_last),
    .sched_win_frame_last (sched_win_frame_last),
    .cfg_width            (cfg_width),
    .cfg_late_offset      (cfg_late_offset),
    .cfg_fp_margin        (cfg_fp_margin),
    .res_valid            (res_valid[3]),
    .res_soft             (res_soft[3]),
    .res_early            (res_early[3]),
    .res_late             (res_late[3]),
    .fp_valid             (fp_valid[3]),
    .fp_found             (fp_found[3]),
    .fp_bin               (fp_bin[3]),
    .fp_gap               (fp_gap[3]),
    .prof_rd_en           (prof_rd_en[3]),
    .prof_rd_addr         (prof_rd_addr),
    .prof_rd_data         (prof_rd_data[3])
  );

  // Top chains are stitched after placement.
  assign scan_out[3:0] = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in[3:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // CROSSINGS
  logic       main_ready;
  logic       ring_ready;
  logic       arm_post;
  logic       flush_post;
  logic       capture_post;
  logic       verdict_event;
  logic       capture_event;
  logic [7:0] log_pointer;
  logic       arm_event;
  logic       flush_event;
  logic       capture_request;
  logic       verdict_send;
  logic       capture_send;
  logic [7:0] log_pointer_gray;

  top_cdc u_cdc (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (rst_ring_n),
    .arm_post         (arm_post),
    .flush_post       (flush_post),
    .capture_post     (capture_post),
    .main_ready       (main_ready),
    .verdict_event    (verdict_event),
    .capture_event    (capture_event),
    .log_pointer      (log_pointer),
    .ring_ready       (ring_ready),
    .arm_event        (arm_event),
    .flush_event      (flush_event),
    .capture_request  (capture_request),
    .verdict_send     (verdict_send),
    .capture_send     (capture_send),
    .log_pointer_gray (log_pointer_gray)
  );

  // RING NODE
  logic [36:0] held_start;
  logic [15:0] held_pri;
  logic [11:0] held_offset;
  logic [11:0] held_preamble;
  logic [15:0] held_payload;
  logic [15:0] held_gap;
  logic [15:0] held_commit;
  logic [7:0]  held_win_offset;
  logic [3:0]  held_width;
  logic [3:0]  held_late;
  logic [3:0]  held_mask;
  logic [15:0] held_fp_margin;
  logic [7:0]  held_ratio;
  logic [15:0] held_mismatch_limit;
  logic [15:0] held_fail_limit;
  logic        arm_accepted;
  logic [6:0]  arm_reasons;
  logic [36:0] arm_time;
  logic [31:0] capture_reply;
  logic [7:0]  capture_address;
  logic        log_read;
  logic [7:0]  log_address;
  logic [31:0] log_read_data;

  top_ring_node #(
    .NUM_BINS (NUM_BINS),
    .NODE_ID  (NODE_ID)
  ) u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (rst_ring_n),
    .ring_rx_data        (ring_rx_data),
    .ring_rx_valid       (ring_rx_valid),
    .ring_tx_data        (ring_tx_data),
    .ring_tx_valid       (ring_tx_valid),
    .main_ready          (main_ready),
    .verdict_event       (verdict_event),
    .verdict_accepted    (arm_accepted),
    .verdict_reasons     (arm_reasons),
    .verdict_time        (arm_time),
    .capture_event       (capture_event),
    .capture_data        (capture_reply),
    .log_pointer         (log_pointer),
    .arm_post            (arm_post),
    .flush_post          (flush_post),
    .capture_post        (capture_post),
    .capture_address     (capture_address),
    .log_read            (log_read),
    .log_address         (log_address),
    .log_read_data       (log_read_data),
    .held_start          (held_start),
    .held_pri            (held_pri),
    .held_offset         (held_offset),
    .held_preamble       (held_preamble),
    .held_payload        (held_payload),
    .held_gap            (held_gap),
    .held_commit         (held_commit),
    .held_win_offset     (held_win_offset),
    .held_width          (held_width),
    .held_late           (held_late),
    .held_mask           (held_mask),
    .held_fp_margin      (held_fp_margin),
    .held_ratio          (held_ratio),
    .held_mismatch_limit (held_mismatch_limit),
    .held_fail_limit     (held_fail_limit)
  );

  // SCHEDULER
  logic        ks_read_next;
  logic [9:0]  ks_read_remaining;
  logic        ks_read_empty;
  logic        ks_word_ready;
  logic [63:0] ks_word;
  logic        frame_start;
  logic        frame_decide;
  logic        frame_underrun;
  logic        key_push;
  logic        key_bit;
  logic        key_commit;
  logic [3:0]  run_mask;
  logic [7:0]  run_ratio;
  logic [15:0] run_mismatch_limit;
  logic [15:0] run_fail_limit;
  logic [39:0] run_timestamp_base;

  top_scheduler #(
    .NUM_BINS (NUM_BINS)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .scan_en              (scan_en),
    .arm_event            (arm_event),
    .arm_start            (held_start),
    .arm_pri              (held_pri),
    .arm_offset           (held_offset),
    .arm_preamble         (held_preamble),
    .arm_payload          (held_payload),
    .arm_gap              (held_gap),
    .arm_commit           (held_commit),
    .arm_win_offset       (held_win_offset),
    .arm_width            (held_width),
    .arm_late             (held_late),
    .arm_mask             (held_mask),
    .arm_fp_margin        (held_fp_margin),
    .arm_ratio            (held_ratio),
    .arm_mismatch_limit   (held_mismatch_limit),
    .arm_fail_limit       (held_fail_limit),
    .verdict_send         (verdict_send),
    .arm_time             (arm_time),
    .arm_accepted         (arm_accepted),
    .arm_reasons          (arm_reasons),
    .ks_read_next         (ks_read_next),
    .ks_read_remaining    (ks_read_remaining),
    .ks_read_empty        (ks_read_empty),
    .ks_word_ready        (ks_word_ready),
    .ks_word              (ks_word),
    .sched_frame_start    (sched_frame_start),
    .sched_win_valid      (sched_win_valid),
    .sched_win_offset     (sched_win_offset),
    .sched_win_pos        (sched_win_pos),
    .sched_win_payload    (sched_win_payload),
    .sched_win_bit        (sched_win_bit),
    .sched_win_seg_last   (sched_win_seg_last),
    .sched_win_frame_last (sched_win_frame_last),
    .cfg_width            (cfg_width),
    .cfg_late_offset      (cfg_late_offset),
    .cfg_fp_margin        (cfg_fp_margin),
    .frame_start          (frame_start),
    .frame_decide         (frame_decide),
    .frame_underrun       (frame_underrun),
    .key_push             (key_push),
    .key_bit              (key_bit),
    .key_commit           (key_commit),
    .run_mask             (run_mask),
    .run_ratio            (run_ratio),
    .run_mismatch_limit   (run_mismatch_limit),
    .run_fail_limit       (run_fail_limit),
    .run_timestamp_base   (run_timestamp_base)
  );

  // KEYSTREAM
  top_ks_buffer u_ks_buffer (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .scan_en        (scan_en),
    .ring_ready     (ring_ready),
    .ks_data        (ks_data),
    .ks_valid       (ks_valid),
    .ks_ready       (ks_ready),
    .flush          (flush_event),
    .read_next      (ks_read_next),
    .read_remaining (ks_read_remaining),
    .read_empty     (ks_read_empty),
    .word_ready     (ks_word_ready),
    .word           (ks_word)
  );

  // COMBINER
  logic             path_valid;
  logic [3:0]       path_found;
  logic [3:0][6:0]  path_bin;
  logic [3:0]       path_gap;
  logic             pulse_valid;
  logic             pulse_bit;
  logic             pulse_commit;
  logic             combined_negative;
  logic [3:0]       antenna_negative;
  logic [3:0][15:0] antenna_product;
  logic [3:0][7:0]  antenna_late;
  logic [9:0]       late_sum;

  top_combiner u_combiner (
    .clk               (clk),
    .rst_n             (rst_main_n),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_soft          (res_soft),
    .res_early         (res_early),
    .res_late          (res_late),
    .fp_valid          (fp_valid),
    .fp_found          (fp_found),
    .fp_bin            (fp_bin),
    .fp_gap            (fp_gap),
    .frame_start       (frame_start),
    .key_push          (key_push),
    .key_bit           (key_bit),
    .key_commit        (key_commit),
    .mask              (run_mask),
    .ratio             (run_ratio),
    .path_valid        (path_valid),
    .path_found        (path_found),
    .path_bin          (path_bin),
    .path_gap          (path_gap),
    .pulse_valid       (pulse_valid),
    .pulse_bit         (pulse_bit),
    .pulse_commit      (pulse_commit),
    .combined_negative (combined_negative),
    .antenna_negative  (antenna_negative),
    .antenna_product   (antenna_product),
    .antenna_late      (antenna_late),
    .late_sum          (late_sum)
  );

  // VERIFIER AND EDLC
  logic [15:0] mismatch_count;
  logic        mismatch_exceeded;
  logic [3:0]  antenna_mismatch_exceeded;
  logic [15:0] fail_count;
  logic        fail_exceeded;
  logic [3:0]  antenna_fail_exceeded;

  top_verifier u_verifier (
    .clk               (clk),
    .rst_n             (rst_main_n),
    .frame_start       (frame_start),
    .pulse_valid       (pulse_valid),
    .pulse_bit         (pulse_bit),
    .pulse_commit      (pulse_commit),
    .combined_negative (combined_negative),
    .antenna_negative  (antenna_negative),
    .limit             (run_mismatch_limit),
    .combined_count    (mismatch_count),
    .combined_exceeded (mismatch_exceeded),
    .antenna_exceeded  (antenna_mismatch_exceeded)
  );

  top_edlc u_edlc (
    .clk               (clk),
    .rst_n             (rst_main_n),
    .frame_start       (frame_start),
    .pulse_valid       (pulse_valid),
    .contributing      (run_mask & path_found),
    .antenna_product   (antenna_product),
    .antenna_late      (antenna_late),
    .late_sum          (late_sum),
    .limit             (run_fail_limit),
    .combined_count    (fail_count),
    .combined_exceeded (fail_exceeded),
    .antenna_exceeded  (antenna_fail_exceeded)
  );

  // TIMESTAMP
  logic [3:0] in_use;

  top_timestamp u_timestamp (
    .clk                       (clk),
    .rst_n                     (rst_main_n),
    .frame_decide              (frame_decide),
    .frame_underrun            (frame_underrun),
    .mask                      (run_mask),
    .timestamp_base            (run_timestamp_base),
    .path_found                (path_found),
    .path_bin                  (path_bin),
    .path_gap                  (path_gap),
    .mismatch_exceeded         (mismatch_exceeded),
    .antenna_mismatch_exceeded (antenna_mismatch_exceeded),
    .fail_exceeded             (fail_exceeded),
    .antenna_fail_exceeded     (antenna_fail_exceeded),
    .in_use                    (in_use),
    .rng_valid                 (rng_valid),
    .rng_accept                (rng_accept),
    .rng_timestamp             (rng_timestamp),
    .rng_antenna               (rng_antenna),
    .rng_reason                (rng_reason)
  );

  // PROFILE CAPTURE
  top_profile_capture #(
    .NUM_BINS (NUM_BINS)
  ) u_profile_capture (
    .clk             (clk),
    .rst_n           (rst_main_n),
    .scan_en         (scan_en),
    .ring_ready      (ring_ready),
    .path_valid      (path_valid),
    .path_found      (path_found),
    .path_bin        (path_bin),
    .prof_rd_en      (prof_rd_en),
    .prof_rd_addr    (prof_rd_addr),
    .prof_rd_data    (prof_rd_data),
    .request         (capture_request),
    .request_address (capture_address),
    .reply_send      (capture_send),
    .reply_data      (capture_reply)
  );

  // RESULT LOG
  top_result_log u_result_log (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .scan_en        (scan_en),
    .rng_valid      (rng_valid),
    .rng_accept     (rng_accept),
    .rng_reason     (rng_reason),
    .rng_antenna    (rng_antenna),
    .rng_timestamp  (rng_timestamp),
    .in_use         (in_use),
    .path_found     (path_found),
    .path_gap       (path_gap),
    .path_bin       (path_bin),
    .mismatch_count (mismatch_count),
    .fail_count     (fail_count),
    .pointer_gray   (log_pointer_gray),
    .ring_clk       (ring_clk),
    .log_read       (log_read),
    .log_address    (log_address),
    .log_read_data  (log_read_data)
  );

endmodule
