// First-path search over the preamble profile.
module rx_first_path #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_start,
  input  logic [15:0]           fp_margin,

  input  logic                  group_valid,
  input  logic [3:0]            group_index,
  input  logic                  group_pos,
  input  logic                  group_payload,
  input  logic                  group_frame_last,

  output logic                  search_idle,
  output logic [NUM_BINS/8-1:0] search_select,   // one-hot bank
  input  logic [255:0]          search_data,

  output logic                  fp_valid,
  output logic                  fp_found,
  output logic [6:0]            fp_bin
);

  localparam int GROUPS = NUM_BINS / 8;
  localparam logic [4:0] NOISE_STEPS = 5'(GROUPS);
  localparam logic [4:0] COMPARE_FIRST = 5'(GROUPS + 1);   // one idle read while the threshold settles
  localparam logic [4:0] LAST_STEP = 5'(2 * GROUPS);

  logic        last_group;
  logic        start;
  logic        busy;
  logic [4:0]  step;
  logic        busy_next;
  logic [4:0]  step_next;
  logic [3:0]  group_next;
  logic        noise_read;
  logic [3:0]  search_group;

  logic        data_noise;
  logic        data_first;
  logic        data_compare;
  logic        data_last;
  logic [3:0]  data_group;
  logic [15:0] data_bins [8];
  logic        data_bins_clk;

  logic        half_valid;
  logic        half_first;
  logic [15:0] half_max [2];
  logic        half_max_clk;
  logic [3:0]  lane_wins [2];   // first lane of a half holding its maximum
  logic [15:0] half_pick [2];
  logic        upper_half;
  logic [15:0] group_max;
  logic [16:0] half_threshold [2];
  logic        noise_raise;

  logic [15:0] noise;
  logic [16:0] threshold;

  logic [7:0]  hits;
  logic [2:0]  hit_lane;
  logic        found_work;
  logic [6:0]  bin_work;

  // START
  // The profile writes a group two edges after reading it, so the last preamble group lands during
  // the first search step. That step reads bank 0, and the last bank is read at step GROUPS - 1.
  assign last_group = group_valid && !group_payload && group_pos && group_frame_last
                   && group_index == 4'(GROUPS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= last_group && !frame_start;
    end
  end

  // READ SCHEDULE
  // Position 1 first for the noise level, then position 0 against the threshold. The group of the
  // next step is decoded a cycle ahead to keep the subtraction off the read port, and the select
  // stays clear while the search is idle. The idle flag is a separate copy of busy for the port.
  always_comb begin
    if (frame_start) begin
      busy_next = 1'b0;
      step_next = '0;
    end else if (start) begin
      busy_next = 1'b1;
      step_next = '0;
    end else if (busy) begin
      busy_next = step != LAST_STEP;
      step_next = step + 5'd1;
    end else begin
      busy_next = 1'b0;
      step_next = step;
    end
  end

  assign group_next = (step_next < NOISE_STEPS) ? step_next[3:0] : 4'(step_next - COMPARE_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      search_idle <= 1'b1;
      step <= '0;
      noise_read <= 1'b1;
      search_group <= '0;
      search_select <= '0;
    end else begin
      busy <= busy_next;
      search_idle <= !busy_next;
      step <= step_next;
      noise_read <= step_next < NOISE_STEPS;
      search_group <= group_next;
      for (int bank = 0; bank < GROUPS; bank++) begin
        search_select[bank] <= busy_next && group_next == 4'(bank);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_noise <= 1'b0;
      data_first <= 1'b0;
      data_compare <= 1'b0;
      data_last <= 1'b0;
      data_group <= '0;
    end else begin
      data_noise <= busy && noise_read;
      data_first <= busy && step == 5'd0;
      data_compare <= busy && step >= COMPARE_FIRST;
      data_last <= busy && step == LAST_STEP;
      data_group <= search_group;
    end
  end

  // Every data flag needs busy, so the bins are clocked only during the search.
  lib_clock_gate u_data_bins_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (data_bins_clk)
  );

  always_ff @(posedge data_bins_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        data_bins[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        data_bins[lane] <= noise_read ? search_data[128 + 16*lane +: 16] : search_data[16*lane +: 16];
      end
    end
  end

  // NOISE LEVEL
  // All lanes of a half are compared at once instead of in a tree of pairs. The compares are
  // written one way round so that each pair shares a single comparator.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_wins[half][lane] = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other > lane) begin
            lane_wins[half][lane] &= data_bins[4*half + lane] >= data_bins[4*half + other];
          end else if (other < lane) begin
            lane_wins[half][lane] &= !(data_bins[4*half + other] >= data_bins[4*half + lane]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_pick[half] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        half_pick[half] = half_pick[half] | (lane_wins[half][lane] ? data_bins[4*half + lane] : 16'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
    end else begin
      half_valid <= data_noise;
      half_first <= data_first;
    end
  end

  // The maxima are only read while half_valid is set, so they load with it.
  lib_clock_gate u_half_max_gate (
    .clk       (clk),
    .enable    (data_noise),
    .scan_en   (scan_en),
    .gated_clk (half_max_clk)
  );

  always_ff @(posedge half_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_max[0] <= '0;
      half_max[1] <= '0;
    end else begin
      half_max[0] <= half_pick[0];
      half_max[1] <= half_pick[1];
    end
  end

  // The threshold is formed in parallel with the compare to keep one idle read between the passes.
  // Both halves are compared with the noise and offset by the margin before the larger is picked.
  assign upper_half = half_max[1] >= half_max[0];
  assign group_max = upper_half ? half_max[1] : half_max[0];
  assign noise_raise = half_first || half_max[0] > noise || half_max[1] > noise;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_threshold[half] = {1'b0, half_max[half]} + {1'b0, fp_margin};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
      threshold <= '0;
    end else if (half_valid && noise_raise) begin
      noise <= group_max;
      threshold <= upper_half ? half_threshold[1] : half_threshold[0];
    end
  end

  // THRESHOLD COMPARE
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      hits[lane] = {1'b0, data_bins[lane]} > threshold;
    end
  end

  always_comb begin
    hit_lane = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (hits[lane]) begin
        hit_lane = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_work <= 1'b0;
      bin_work <= '0;
    end else if (start) begin
      found_work <= 1'b0;
      bin_work <= '0;
    end else if (data_compare && !found_work && hits != 8'd0) begin
      found_work <= 1'b1;
      bin_work <= {data_group, hit_lane};
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
      fp_found <= 1'b0;
      fp_bin <= '0;
    end else if (frame_start) begin
      fp_valid <= 1'b0;
      fp_found <= 1'b0;
      fp_bin <= '0;
    end else begin
      fp_valid <= data_last;
      if (data_last) begin
        if (found_work) begin
          fp_found <= 1'b1;
          fp_bin <= bin_work;
        end else if (hits != 8'd0) begin
          fp_found <= 1'b1;
          fp_bin <= {data_group, hit_lane};
        end else begin
          fp_found <= 1'b0;
          fp_bin <= '0;
        end
      end
    end
  end

endmodule
