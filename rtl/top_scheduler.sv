// Frame timer, arm checks, frame slots and the window schedule sent to the receive partitions.
module top_scheduler #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // arm from the ring, held stable until the verdict is sent
  input  logic        arm_event,
  input  logic [36:0] arm_start,
  input  logic [15:0] arm_pri,
  input  logic [11:0] arm_offset,
  input  logic [11:0] arm_preamble,
  input  logic [15:0] arm_payload,
  input  logic [15:0] arm_gap,
  input  logic [15:0] arm_commit,
  input  logic [7:0]  arm_win_offset,
  input  logic [3:0]  arm_width,
  input  logic [3:0]  arm_late,
  input  logic [3:0]  arm_mask,
  input  logic [15:0] arm_fp_margin,
  input  logic [7:0]  arm_ratio,
  input  logic [15:0] arm_mismatch_limit,
  input  logic [15:0] arm_fail_limit,

  // verdict, held until the next arm
  output logic        verdict_send,
  output logic [36:0] arm_time,
  output logic        arm_accepted,
  output logic [lrp_pkg::ARM_REASON_BITS-1:0] arm_reasons,

  // keystream
  output logic        ks_read_next,
  output logic [9:0]  ks_read_remaining,
  input  logic        ks_read_empty,
  input  logic        ks_word_ready,
  input  logic [63:0] ks_word,

  // partitions
  output logic        sched_frame_start,
  output logic        sched_win_valid,
  output logic [2:0]  sched_win_offset,
  output logic        sched_win_pos,
  output logic        sched_win_payload,
  output logic        sched_win_bit,
  output logic        sched_win_seg_last,
  output logic        sched_win_frame_last,
  output logic [3:0]  cfg_width,
  output logic [3:0]  cfg_late_offset,
  output logic [15:0] cfg_fp_margin,

  // running frame
  output logic        frame_start,
  output logic        frame_decide,
  output logic        frame_underrun,
  output logic        key_push,
  output logic        key_bit,
  output logic        key_commit,
  output logic [3:0]  run_mask,
  output logic [7:0]  run_ratio,
  output logic [15:0] run_mismatch_limit,
  output logic [15:0] run_fail_limit,
  output logic [39:0] run_timestamp_base
);

  localparam int N = NUM_BINS;
  localparam int EVAL_LAST = 20;

  // TIMER
  logic [lrp_pkg::TIMER_BITS-1:0] timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      timer <= '0;
    else
      timer <= timer + 37'd1;
  end

  // WAITING SLOT
  logic        waiting_valid;
  logic [36:0] wait_start_check;    // START - 5
  logic [36:0] wait_end_check;      // E - 3
  logic [39:0] wait_timestamp_base;
  logic [4:0]  wait_first_wait;
  logic [9:0]  wait_reload01;
  logic [15:0] wait_reload10;
  logic [16:0] wait_reload_gap;
  logic [2:0]  wait_offset0;
  logic [2:0]  wait_offset1;
  logic [11:0] wait_preamble_last;
  logic [15:0] wait_payload_last;
  logic [15:0] wait_commit;
  logic [9:0]  wait_words;
  logic [3:0]  wait_width;
  logic [3:0]  wait_late;
  logic [3:0]  wait_mask;
  logic [15:0] wait_fp_margin;
  logic [7:0]  wait_ratio;
  logic [15:0] wait_mismatch_limit;
  logic [15:0] wait_fail_limit;

  logic        running_valid;
  logic [36:0] run_end_check;

  // ARM CHECKS
  logic range_bad;
  logic offset_bad;
  logic pri_bad;
  logic gap_bad;

  assign range_bad = (arm_pri == 16'd0) || (arm_preamble == 12'd0) || (arm_payload == 16'd0)
                     || (arm_payload[5:0] != 6'd0) || (arm_commit > arm_payload)
                     || (arm_win_offset < 8'd8) || (arm_width == 4'd0) || (arm_width > 4'd8)
                     || (arm_late == 4'd0);
  assign offset_bad = {1'b0, arm_offset} < 13'(N + lrp_pkg::REACH_EXTRA);
  assign pri_bad = {arm_pri, 3'b000} < 19'(arm_offset) + 19'(N + lrp_pkg::REACH_EXTRA);
  assign gap_bad = arm_gap < 16'(N / 4 + lrp_pkg::GAP_EXTRA);

  // ARM EVALUATION
  logic        eval_busy;
  logic [4:0]  eval_step;
  logic        slot_free;           // no frame was waiting when the arm was taken
  logic        running_seen;
  logic [3:0]  static_reasons;
  logic        late_bad;
  logic        overlap_bad;
  logic [36:0] late_diff;
  logic        late_carry;          // carry out of the low half of the step-18 add
  logic [36:2] overlap_diff;
  logic [16:0] product_high;
  logic [16:0] product_low;
  logic [17:0] product_sum;
  logic [12:0] span;
  logic [9:0]  delta01;
  logic [9:0]  reach_words;
  logic [16:0] end_extra;
  logic        step_write;
  logic        eval_clk;
  logic        wait_clk;

  assign product_sum = {1'b0, product_high} + (product_low[0] ? {2'b00, arm_pri} : 18'd0);
  assign verdict_send = eval_busy && (eval_step == 5'(EVAL_LAST));
  assign step_write = eval_busy && slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_busy <= 1'b0;
      eval_step <= '0;
    end else if (arm_event) begin
      eval_busy <= 1'b1;
      eval_step <= 5'd1;
    end else if (eval_busy) begin
      eval_step <= eval_step + 5'd1;
      if (eval_step == 5'(EVAL_LAST))
        eval_busy <= 1'b0;
    end
  end

  // The timer snapshot and both signed differences are taken in the cycle of the arm itself. The
  // evaluation registers are clocked only from the arm to the verdict.
  lib_clock_gate u_eval_gate (
    .clk       (clk),
    .enable    (arm_event || eval_busy),
    .scan_en   (scan_en),
    .gated_clk (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    if (arm_event) begin
      arm_time <= timer;
      late_diff <= arm_start - timer;
      overlap_diff <= 35'((arm_start - run_end_check) >> 2);
      slot_free <= !waiting_valid;
      running_seen <= running_valid;
      static_reasons <= {gap_bad, pri_bad, offset_bad, range_bad};
      product_high <= '0;
      product_low <= {5'd0, arm_preamble} + {1'b0, arm_payload} - 17'd1;
    end else begin
      // shift-and-add multiply (P + L - 1) * PRI, one 16-bit add per step
      if (eval_step <= 5'd17)
        {product_high, product_low} <= {product_sum, product_low[16:1]};

      case (eval_step)
        5'd1: begin
          late_bad <= $signed(late_diff) < $signed(37'(lrp_pkg::ARM_MARGIN));
          overlap_bad <= running_seen && (overlap_diff[36] || (overlap_diff[35:2] == '0));
          span <= {5'd0, arm_win_offset} + {1'b0, arm_offset};
        end
        5'd2: begin
          arm_reasons[lrp_pkg::ARM_RANGE] <= static_reasons[0];
          arm_reasons[lrp_pkg::ARM_OFFSET] <= static_reasons[1];
          arm_reasons[lrp_pkg::ARM_PRI] <= static_reasons[2];
          arm_reasons[lrp_pkg::ARM_GAP] <= static_reasons[3];
          arm_reasons[lrp_pkg::ARM_LATE] <= late_bad;
          arm_reasons[lrp_pkg::ARM_PENDING] <= !slot_free;
          arm_reasons[lrp_pkg::ARM_OVERLAP] <= overlap_bad;
          arm_accepted <= !overlap_bad && slot_free && !late_bad && (static_reasons == '0);
          delta01 <= span[12:3] - {5'd0, arm_win_offset[7:3]};
          reach_words <= 10'((span + 13'(N + 15)) >> 3);
        end
        5'd3: end_extra <= {1'b0, arm_gap} + {7'd0, reach_words} + 17'(lrp_pkg::LATENCY - 2);
        // The frame end add is split over two steps, because 37 bits in one step missed
        // setup at the aged corner after routing.
        5'd18: {late_carry, late_diff[18:0]} <= {1'b0, arm_start[18:0]} + {1'b0, product_high[1:0], product_low};
        5'd19: late_diff[36:19] <= arm_start[36:19] + {3'd0, product_high[16:2]} + 18'(late_carry);
        default: ;
      endcase
    end
  end

  // Slot fields are only written when the slot was free at the arm, so a waiting frame is never disturbed.
  lib_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (step_write),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    case (eval_step)
      5'd1: begin
        wait_start_check <= arm_start - 37'd5;
        wait_timestamp_base <= {arm_start + {32'd0, arm_win_offset[7:3]}, arm_win_offset[2:0]};
        wait_first_wait <= arm_win_offset[7:3];
        wait_offset0 <= arm_win_offset[2:0];
        wait_preamble_last <= arm_preamble - 12'd1;
        wait_payload_last <= arm_payload - 16'd1;
        wait_commit <= arm_commit;
        wait_words <= arm_payload[15:6];
        wait_width <= arm_width;
        wait_late <= arm_late;
        wait_mask <= arm_mask;
        wait_fp_margin <= arm_fp_margin;
        wait_ratio <= arm_ratio;
        wait_mismatch_limit <= arm_mismatch_limit;
        wait_fail_limit <= arm_fail_limit;
      end
      5'd2: wait_offset1 <= span[2:0];
      5'd3: begin
        wait_reload01 <= delta01 - 10'd1;
        wait_reload10 <= arm_pri + ~{6'd0, delta01};
      end
      5'd4: wait_reload_gap <= {1'b0, wait_reload10} + {1'b0, arm_gap};
      5'd20: wait_end_check <= late_diff + {20'd0, end_extra};
      default: ;
    endcase
  end

  // FRAME START AND END
  logic [3:0] start_pipe;       // cycles START-4 .. START-1
  logic [2:0] end_pipe;         // cycles E-2 .. E

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe <= '0;
      end_pipe <= '0;
      waiting_valid <= 1'b0;
      running_valid <= 1'b0;
    end else begin
      start_pipe <= {start_pipe[2:0], waiting_valid && (timer == wait_start_check)};
      end_pipe <= {end_pipe[1:0], running_valid && (timer == run_end_check)};

      if (start_pipe[3])
        waiting_valid <= 1'b0;
      else if (verdict_send && arm_accepted)
        waiting_valid <= 1'b1;

      if (start_pipe[3])
        running_valid <= 1'b1;
      else if (end_pipe[2])
        running_valid <= 1'b0;
    end
  end

  assign frame_start = start_pipe[3];
  assign frame_decide = end_pipe[0];

  // RUNNING FRAME AND PARTITION CONFIGURATION
  // The end check and timestamp base have no reset, since both are only read while a frame runs.
  logic run_clk;
  logic cfg_clk;

  lib_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start_pipe[3]),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  lib_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (start_pipe[2]),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge run_clk) begin
    run_end_check <= wait_end_check;
  end

  // The timestamp base feeds the 40-bit add into rng_timestamp, whose registers are on the
  // free clock. It stays on the free clock too, so that launch and capture share the tree.
  always_ff @(posedge clk) begin
    if (start_pipe[3])
      run_timestamp_base <= wait_timestamp_base;
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_mask <= '0;
      run_ratio <= '0;
      run_mismatch_limit <= '0;
      run_fail_limit <= '0;
    end else begin
      run_mask <= wait_mask;
      run_ratio <= wait_ratio;
      run_mismatch_limit <= wait_mismatch_limit;
      run_fail_limit <= wait_fail_limit;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width <= '0;
      cfg_late_offset <= '0;
      cfg_fp_margin <= '0;
    end else begin
      cfg_width <= wait_width;
      cfg_late_offset <= wait_late;
      cfg_fp_margin <= wait_fp_margin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_frame_start <= 1'b0;
    end else begin
      sched_frame_start <= start_pipe[2];
    end
  end

  // WINDOW SEQUENCER
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_PREAMBLE = 2'd1;
  localparam logic [1:0] PHASE_PAYLOAD = 2'd2;

  logic [1:0]  phase;
  logic        window_pos;
  logic [15:0] pulse_index;
  logic [16:0] wait_count;          // cycles to the next announcement
  logic        last_pulse;
  logic        in_commit;
  logic [9:0]  seq_reload01;
  logic [15:0] seq_reload10;
  logic [16:0] seq_reload_gap;
  logic [2:0]  seq_offset0;
  logic [2:0]  seq_offset1;
  logic [11:0] seq_preamble_last;
  logic [15:0] seq_payload_last;
  logic [15:0] seq_commit;
  logic [9:0]  seq_words;
  logic [63:0] next_word;
  logic [63:0] key_bits;
  logic        announce;
  logic        payload;
  logic        segment_first;
  logic        window_bit;
  logic [9:0]  words_after;
  logic        segment_read;
  logic        seq_clk;
  logic        next_word_clk;
  logic        key_bits_load;
  logic        key_bits_clk;

  assign announce = (phase != PHASE_IDLE) && (wait_count == '0);
  assign payload = phase == PHASE_PAYLOAD;
  assign segment_first = pulse_index[5:0] == 6'd0;
  assign window_bit = payload && ((!window_pos && segment_first) ? next_word[0] : key_bits[0]);
  assign words_after = seq_words - pulse_index[15:6] - 10'd1;
  assign segment_read = announce && payload && !window_pos && segment_first && (words_after != '0)
                        && !frame_underrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      window_pos <= 1'b0;
      pulse_index <= '0;
      wait_count <= '0;
    end else if (start_pipe[0]) begin
      phase <= PHASE_PREAMBLE;
      window_pos <= 1'b0;
      pulse_index <= '0;
      wait_count <= {12'd0, wait_first_wait};
    end else if (phase != PHASE_IDLE) begin
      if (wait_count != '0) begin
        wait_count <= wait_count - 17'd1;
      end else if (!window_pos) begin
        window_pos <= 1'b1;
        wait_count <= {7'd0, seq_reload01};
      end else begin
        window_pos <= 1'b0;
        if (!last_pulse) begin
          pulse_index <= pulse_index + 16'd1;
          wait_count <= {1'b0, seq_reload10};
        end else if (phase == PHASE_PREAMBLE) begin
          phase <= PHASE_PAYLOAD;
          pulse_index <= '0;
          wait_count <= seq_reload_gap;
        end else begin
          phase <= PHASE_IDLE;
        end
      end
    end
  end

  // The pulse index moves at least eight cycles before these are next used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pulse <= 1'b0;
      in_commit <= 1'b0;
    end else begin
      last_pulse <= pulse_index == (payload ? seq_payload_last : {4'd0, seq_preamble_last});
      in_commit <= pulse_index < seq_commit;
    end
  end

  // FRAME COPY
  lib_clock_gate u_seq_gate (
    .clk       (clk),
    .enable    (start_pipe[0]),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_offset0 <= '0;
      seq_offset1 <= '0;
    end else begin
      seq_offset0 <= wait_offset0;
      seq_offset1 <= wait_offset1;
    end
  end

  always_ff @(posedge seq_clk) begin
    seq_reload01 <= wait_reload01;
    seq_reload10 <= wait_reload10;
    seq_reload_gap <= wait_reload_gap;
    seq_preamble_last <= wait_preamble_last;
    seq_payload_last <= wait_payload_last;
    seq_commit <= wait_commit;
    seq_words <= wait_words;
  end

  // SCHEDULE OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_win_valid <= 1'b0;
      sched_win_offset <= '0;
      sched_win_pos <= 1'b0;
      sched_win_payload <= 1'b0;
      sched_win_bit <= 1'b0;
      sched_win_seg_last <= 1'b0;
      sched_win_frame_last <= 1'b0;
    end else begin
      sched_win_valid <= announce;
      sched_win_offset <= window_pos ? seq_offset1 : seq_offset0;
      sched_win_pos <= window_pos;
      sched_win_payload <= payload;
      sched_win_bit <= window_bit;
      sched_win_seg_last <= payload && window_pos && (pulse_index[5:0] == 6'd63);
      sched_win_frame_last <= window_pos && last_pulse;
    end
  end

  assign key_push = announce && payload && window_pos;
  assign key_bit = key_bits[0];
  assign key_commit = in_commit;

  // KEYED BITS
  // Word 0 is read as the frame starts, word s in the announcement of payload pulse 64(s-1).
  assign ks_read_next = start_pipe[3] || segment_read;
  assign ks_read_remaining = start_pipe[3] ? seq_words : words_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_underrun <= 1'b0;
    else if (start_pipe[3])
      frame_underrun <= 1'b0;
    else if (ks_read_empty)
      frame_underrun <= 1'b1;
  end

  // The word and the bit list are clocked only when a word arrives or a payload window is
  // announced that takes a bit or starts a segment.
  assign key_bits_load = announce && payload && (window_pos || segment_first);

  lib_clock_gate u_next_word_gate (
    .clk       (clk),
    .enable    (ks_word_ready),
    .scan_en   (scan_en),
    .gated_clk (next_word_clk)
  );

  lib_clock_gate u_key_bits_gate (
    .clk       (clk),
    .enable    (key_bits_load),
    .scan_en   (scan_en),
    .gated_clk (key_bits_clk)
  );

  always_ff @(posedge next_word_clk) begin
    next_word <= frame_underrun ? '0 : ks_word;
  end

  always_ff @(posedge key_bits_clk) begin
    if (window_pos)
      key_bits <= key_bits >> 1;
    else
      key_bits <= next_word;
  end

endmodule
