// Payload demodulation at the tracked first path, with the segment record of every pulse.
module rx_demod #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [3:0]   late_offset,

  input  logic         fp_valid,
  input  logic [6:0]   fp_bin,
  input  logic         move_up,
  input  logic         move_down,

  input  logic         group_valid,
  input  logic [3:0]   group_index,
  input  logic         group_pos,
  input  logic         group_payload,
  input  logic         group_bit,
  input  logic         group_seg_last,
  input  logic         group_frame_last,
  input  logic [63:0]  group_energy,

  output logic         res_valid,
  output logic [8:0]   res_soft,
  output logic [7:0]   res_early,
  output logic [7:0]   res_late,

  output logic         record_done,
  output logic         record_pos,
  output logic         record_bit,
  output logic         record_seg_last,
  output logic         record_frame_last,
  output logic [127:0] record_pos0,   // bins fp_t-4 to fp_t+11, byte 0 first
  output logic [127:0] record_pos1
);

  localparam logic [3:0] LAST_GROUP = 4'(NUM_BINS / 8 + 2);
  localparam logic [6:0] LAST_BIN = 7'(NUM_BINS - 1);

  logic [6:0] first_path;
  logic [6:0] record_start;
  logic [3:0] base_group;
  logic [2:0] lead;
  logic       group_hit [3];
  logic [7:0] lanes [8];
  logic [7:0] rotated [8];
  logic       capture [2];
  logic       byte_hit [16];
  logic       record_hit;
  logic       record_pos0_clk;
  logic       record_pos1_clk;

  logic [6:0] late_bin;
  logic [3:0] late_group;
  logic       late_capture;
  logic [7:0] late_energy;

  logic       window_end;
  logic       segment_end;

  // RECORD ALIGNMENT
  // Bin fp_t-4 sits at lane lead of group base_group. The 16 record bins can span three groups.
  assign record_start = first_path + 7'd4;
  assign base_group = record_start[6:3];
  assign lead = record_start[2:0];

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      group_hit[offset] = group_index == base_group + 4'(offset);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = group_energy[8*lane +: 8];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rotated[lane] = lanes[lead + 3'(lane)];
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      byte_hit[index] = group_hit[2'((5'(lead) + 5'(index)) >> 3)];
    end
  end

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      capture[position] = group_valid && group_payload && group_pos == position[0];
    end
  end

  // RECORD CAPTURE
  // Each record is clocked only for the groups that hold its bins, so it does not burn clock power
  // through the rest of the window. The byte selects stay inside because a group fills only part
  // of the record.
  assign record_hit = group_hit[0] || group_hit[1] || group_hit[2];

  lib_clock_gate u_record_pos0_gate (
    .clk       (clk),
    .enable    (capture[0] && record_hit),
    .scan_en   (scan_en),
    .gated_clk (record_pos0_clk)
  );

  lib_clock_gate u_record_pos1_gate (
    .clk       (clk),
    .enable    (capture[1] && record_hit),
    .scan_en   (scan_en),
    .gated_clk (record_pos1_clk)
  );

  always_ff @(posedge record_pos0_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pos0 <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (byte_hit[index]) begin
          record_pos0[8*index +: 8] <= rotated[index % 8];
        end
      end
    end
  end

  always_ff @(posedge record_pos1_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pos1 <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (byte_hit[index]) begin
          record_pos1[8*index +: 8] <= rotated[index % 8];
        end
      end
    end
  end

  // LATE ENERGY
  assign late_bin = first_path + {3'd0, late_offset};
  assign late_group = late_bin[6:3] + 4'd1;
  assign late_capture = group_valid && group_payload && group_pos == group_bit
                     && group_index == late_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_energy <= '0;
    end else if (late_capture) begin
      late_energy <= lanes[late_bin[2:0]];
    end
  end

  // WINDOW END
  assign window_end = group_valid && group_payload && group_index == LAST_GROUP;
  assign segment_end = window_end && group_pos && group_seg_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_done <= 1'b0;
      record_pos <= 1'b0;
      record_bit <= 1'b0;
      record_seg_last <= 1'b0;
      record_frame_last <= 1'b0;
    end else begin
      record_done <= window_end;
      if (window_end) begin
        record_pos <= group_pos;
        record_bit <= group_bit;
        record_seg_last <= group_seg_last;
        record_frame_last <= group_frame_last;
      end
    end
  end

  // FIRST-PATH TRACKING
  // The move is applied with the last group of the segment because the next window can start one
  // cycle later. The captures of that last group still use the old value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_path <= '0;
    end else if (frame_start) begin
      first_path <= '0;
    end else if (fp_valid) begin
      first_path <= fp_bin;
    end else if (segment_end) begin
      if (move_up && first_path != LAST_BIN) begin
        first_path <= first_path + 7'd1;
      end else if (move_down && first_path != 7'd0) begin
        first_path <= first_path - 7'd1;
      end
    end
  end

  // PULSE RESULT
  // Byte 4 of a record is the first-path bin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_soft <= '0;
      res_early <= '0;
      res_late <= '0;
    end else begin
      res_valid <= record_done && record_pos;
      if (record_done && record_pos) begin
        res_soft <= {1'b0, record_pos0[39:32]} - {1'b0, record_pos1[39:32]};
        res_early <= record_bit ? record_pos1[39:32] : record_pos0[39:32];
        res_late <= late_energy;
      end
    end
  end

endmodule
