// Receive partition for one antenna chain.
module lrp_rx #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,      // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic [31:0] afe_data,
  input  logic        afe_valid,

  input  logic        sched_frame_start,
  input  logic        sched_win_valid,
  input  logic [2:0]  sched_win_offset,
  input  logic        sched_win_pos,
  input  logic        sched_win_payload,
  input  logic        sched_win_bit,
  input  logic        sched_win_seg_last,
  input  logic        sched_win_frame_last,

  input  logic [3:0]  cfg_width,
  input  logic [3:0]  cfg_late_offset,
  input  logic [15:0] cfg_fp_margin,

  output logic        res_valid,
  output logic [8:0]  res_soft,
  output logic [7:0]  res_early,
  output logic [7:0]  res_late,

  output logic        fp_valid,
  output logic        fp_found,
  output logic [6:0]  fp_bin,
  output logic        fp_gap,

  input  logic        prof_rd_en,
  input  logic [6:0]  prof_rd_addr,
  output logic [31:0] prof_rd_data
);

  if (NUM_BINS < 32 || NUM_BINS > 96 || NUM_BINS % 8 != 0) begin : g_bad_size
    $error("NUM_BINS must be a multiple of 8 from 32 to 96");
  end

  logic        rst_sync_n;

  logic [31:0] word_data;
  logic        word_valid;
  logic        frame_start;
  logic        win_valid;
  logic [2:0]  win_offset;
  logic        win_pos;
  logic        win_payload;
  logic        win_bit;
  logic        win_seg_last;
  logic        win_frame_last;
  logic [7:0]  tap_enable;
  logic [3:0]  late_offset;
  logic [15:0] fp_margin;
  logic        read_en;
  logic [6:0]  read_addr;

  logic [63:0] energy;

  logic                  group_valid;
  logic [3:0]            group_index;
  logic                  group_pos;
  logic                  group_payload;
  logic                  group_bit;
  logic                  group_seg_last;
  logic                  group_frame_last;
  logic [63:0]           group_energy;
  logic                  group_preamble;
  logic [NUM_BINS/8-1:0] preamble_bank;
  logic                  preamble_claim;

  logic                  search_idle;
  logic [NUM_BINS/8-1:0] search_select;
  logic [255:0]          search_data;

  logic         move_up;
  logic         move_down;
  logic         record_done;
  logic         record_pos;
  logic         record_bit;
  logic         record_seg_last;
  logic         record_frame_last;
  logic [127:0] record_pos0;
  logic [127:0] record_pos1;

  assign scan_out = '0;

  // RESET
  lib_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // INPUT REGISTERS
  rx_input u_input (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .afe_data             (afe_data),
    .afe_valid            (afe_valid),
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
    .prof_rd_en           (prof_rd_en),
    .prof_rd_addr         (prof_rd_addr),
    .word_data            (word_data),
    .word_valid           (word_valid),
    .frame_start          (frame_start),
    .win_valid            (win_valid),
    .win_offset           (win_offset),
    .win_pos              (win_pos),
    .win_payload          (win_payload),
    .win_bit              (win_bit),
    .win_seg_last         (win_seg_last),
    .win_frame_last       (win_frame_last),
    .tap_enable           (tap_enable),
    .late_offset          (late_offset),
    .fp_margin            (fp_margin),
    .read_en              (read_en),
    .read_addr            (read_addr)
  );

  // INTEGRATION AND WINDOWS
  rx_integrator u_integrator (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .word_data  (word_data),
    .word_valid (word_valid),
    .tap_enable (tap_enable),
    .energy     (energy)
  );

  rx_window #(
    .NUM_BINS (NUM_BINS)
  ) u_window (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .frame_start      (frame_start),
    .word_valid       (word_valid),
    .energy           (energy),
    .win_valid        (win_valid),
    .win_offset       (win_offset),
    .win_pos          (win_pos),
    .win_payload      (win_payload),
    .win_bit          (win_bit),
    .win_seg_last     (win_seg_last),
    .win_frame_last   (win_frame_last),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_pos        (group_pos),
    .group_payload    (group_payload),
    .group_bit        (group_bit),
    .group_seg_last   (group_seg_last),
    .group_frame_last (group_frame_last),
    .group_energy     (group_energy),
    .group_preamble   (group_preamble),
    .preamble_bank    (preamble_bank),
    .preamble_claim   (preamble_claim),
    .gap              (fp_gap)
  );

  // PREAMBLE PROFILE AND FIRST PATH
  rx_profile #(
    .NUM_BINS (NUM_BINS)
  ) u_profile (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .clear          (frame_start),
    .group_index    (group_index),
    .group_pos      (group_pos),
    .group_energy   (group_energy),
    .group_preamble (group_preamble),
    .preamble_bank  (preamble_bank),
    .preamble_claim (preamble_claim),
    .search_idle    (search_idle),
    .search_select  (search_select),
    .search_data    (search_data),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .read_data      (prof_rd_data)
  );

  rx_first_path #(
    .NUM_BINS (NUM_BINS)
  ) u_first_path (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .fp_margin        (fp_margin),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_pos        (group_pos),
    .group_payload    (group_payload),
    .group_frame_last (group_frame_last),
    .search_idle      (search_idle),
    .search_select    (search_select),
    .search_data      (search_data),
    .fp_valid         (fp_valid),
    .fp_found         (fp_found),
    .fp_bin           (fp_bin)
  );

  // PAYLOAD
  rx_demod #(
    .NUM_BINS (NUM_BINS)
  ) u_demod (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .late_offset       (late_offset),
    .fp_valid          (fp_valid),
    .fp_bin            (fp_bin),
    .move_up           (move_up),
    .move_down         (move_down),
    .group_valid       (group_valid),
    .group_index       (group_index),
    .group_pos         (group_pos),
    .group_payload     (group_payload),
    .group_bit         (group_bit),
    .group_seg_last    (group_seg_last),
    .group_frame_last  (group_frame_last),
    .group_energy      (group_energy),
    .res_valid         (res_valid),
    .res_soft          (res_soft),
    .res_early         (res_early),
    .res_late          (res_late),
    .record_done       (record_done),
    .record_pos        (record_pos),
    .record_bit        (record_bit),
    .record_seg_last   (record_seg_last),
    .record_frame_last (record_frame_last),
    .record_pos0       (record_pos0),
    .record_pos1       (record_pos1)
  );

  rx_segment u_segment (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .record_done       (record_done),
    .record_pos        (record_pos),
    .record_bit        (record_bit),
    .record_seg_last   (record_seg_last),
    .record_frame_last (record_frame_last),
    .record_pos0       (record_pos0),
    .record_pos1       (record_pos1),
    .move_up           (move_up),
    .move_down         (move_down)
  );

endmodule
