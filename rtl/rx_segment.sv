// Segment record storage, readback sums and the first-path tracking move.
module rx_segment (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,

  input  logic         record_done,
  input  logic         record_pos,
  input  logic         record_bit,
  input  logic         record_seg_last,
  input  logic         record_frame_last,
  input  logic [127:0] record_pos0,
  input  logic [127:0] record_pos1,

  output logic         move_up,
  output logic         move_down
);

  localparam int SUM_BITS = 14;   // 64 pulses of 8-bit energy

  logic        write_second;
  logic        issue_write;
  logic [1:0]  write_word;
  logic [63:0] write_data;
  logic [5:0]  pulse;
  logic        active;
  logic [63:0] segment_bits;
  logic        segment_bits_load;
  logic        segment_bits_clk;
  logic        segment_done;
  logic        start_readback;   // with the last write of a segment that is not the frame's last

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [1:0]  ram_read;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_wdata;
  logic        ram_wdata_clk;
  logic [63:0] ram_rdata [2];

  logic        reading;
  logic        readback_bank;
  logic [7:0]  read_addr;
  logic [63:0] readback_bits;
  logic        readback_bits_load;
  logic        readback_bits_clk;
  logic        fetch_valid [4];
  logic [1:0]  fetch_word [4];
  logic        fetch_last [4];
  logic [63:0] fetch_data;      // read data of the bank being read back
  logic        take;

  logic [SUM_BITS-1:0] sums [16];   // index r+4 for bins fp_t-4 to fp_t+11

  logic                scanning;
  logic [4:0]          scan_step;
  logic [4:0]          scan_step_next;
  logic [15:0]         sum_select;   // one-hot sum of the step
  logic                candidate_valid;
  logic [4:0]          candidate_step;
  logic [SUM_BITS-1:0] selected_sum;
  logic [SUM_BITS-1:0] candidate;
  logic                deciding;
  logic [SUM_BITS-1:0] peak;
  logic                found;
  logic [3:0]          first_index;

  // WRITE SEQUENCE
  // A finished window record goes out as two words on consecutive cycles, position 0 as words 0
  // and 1, position 1 as words 2 and 3. The record fields stay stable for both writes, so the
  // readback start is registered from them with the first write.
  assign issue_write = record_done || write_second;
  assign write_word = {record_pos, write_second};
  assign segment_done = write_second && record_pos && record_seg_last;

  always_comb begin
    case (write_word)
      2'd0: write_data = record_pos0[63:0];
      2'd1: write_data = record_pos0[127:64];
      2'd2: write_data = record_pos1[63:0];
      default: write_data = record_pos1[127:64];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_second <= 1'b0;
      start_readback <= 1'b0;
      pulse <= '0;
      active <= 1'b0;
    end else if (frame_start) begin
      write_second <= 1'b0;
      start_readback <= 1'b0;
      pulse <= '0;
      active <= 1'b0;
    end else begin
      write_second <= record_done;
      start_readback <= record_done && record_pos && record_seg_last && !record_frame_last;
      if (write_second && record_pos) begin
        pulse <= pulse + 6'd1;
      end
      if (segment_done) begin
        active <= !active;
      end
    end
  end

  // SEGMENT BIT LIST
  // Clocked only when a pulse ends or a frame starts, so the list does not burn clock power on the
  // cycles in between.
  assign segment_bits_load = frame_start || (record_done && record_pos);

  lib_clock_gate u_segment_bits_gate (
    .clk       (clk),
    .enable    (segment_bits_load),
    .scan_en   (scan_en),
    .gated_clk (segment_bits_clk)
  );

  always_ff @(posedge segment_bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_bits <= '0;
    end else if (frame_start) begin
      segment_bits <= '0;
    end else begin
      segment_bits <= {record_bit, segment_bits[63:1]};
    end
  end

  // MEMORY PINS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = issue_write && active == bank[0];
      bank_read[bank] = reading && readback_bank == bank[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      ram_read <= '0;
      ram_addr[0] <= '0;
      ram_addr[1] <= '0;
    end else begin
      ram_enable <= bank_write | bank_read;
      ram_write <= bank_write;
      ram_read <= bank_read;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank]) begin
          ram_addr[bank] <= {pulse, write_word};
        end else if (bank_read[bank]) begin
          ram_addr[bank] <= read_addr;
        end
      end
    end
  end

  lib_clock_gate u_ram_wdata_gate (
    .clk       (clk),
    .enable    (issue_write),
    .scan_en   (scan_en),
    .gated_clk (ram_wdata_clk)
  );

  always_ff @(posedge ram_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= write_data;
    end
  end

  rx_seg_ram u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (ram_enable),
    .write  (ram_write),
    .read   (ram_read),
    .addr0  (ram_addr[0]),
    .addr1  (ram_addr[1]),
    .wdata  (ram_wdata),
    .rdata0 (ram_rdata[0]),
    .rdata1 (ram_rdata[1])
  );

  // READBACK
  // The finished bank is read while the other one takes the next segment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      readback_bank <= 1'b0;
      read_addr <= '0;
    end else if (frame_start) begin
      reading <= 1'b0;
      read_addr <= '0;
    end else if (start_readback) begin
      reading <= 1'b1;
      readback_bank <= active;
      read_addr <= '0;
    end else if (reading) begin
      read_addr <= read_addr + 8'd1;
      if (read_addr == 8'hFF) begin
        reading <= 1'b0;
      end
    end
  end

  // Tags follow each read through the pin register, the macro, the read-data flop and the bank
  // select. The memories sit at opposite sides of the block, so the select gets its own stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        fetch_valid[stage] <= 1'b0;
        fetch_word[stage] <= '0;
        fetch_last[stage] <= 1'b0;
      end
    end else begin
      fetch_valid[0] <= reading && !frame_start;
      fetch_word[0] <= read_addr[1:0];
      fetch_last[0] <= read_addr == 8'hFF;
      for (int stage = 1; stage < 4; stage++) begin
        fetch_valid[stage] <= fetch_valid[stage - 1] && !frame_start;
        fetch_word[stage] <= fetch_word[stage - 1];
        fetch_last[stage] <= fetch_last[stage - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data <= '0;
    end else begin
      fetch_data <= readback_bank ? ram_rdata[1] : ram_rdata[0];
    end
  end

  // SEGMENT SUMS
  // Only the two words of the keyed position count. The bit list shifts once per pulse. The list
  // and each half of the sums are clocked only on their loads, since the read-back takes a few
  // hundred cycles of each segment.
  assign take = fetch_valid[3] && fetch_word[3][1] == readback_bits[0];
  assign readback_bits_load = start_readback || (fetch_valid[3] && fetch_word[3] == 2'd3);

  lib_clock_gate u_readback_bits_gate (
    .clk       (clk),
    .enable    (readback_bits_load),
    .scan_en   (scan_en),
    .gated_clk (readback_bits_clk)
  );

  always_ff @(posedge readback_bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_bits <= '0;
    end else if (start_readback) begin
      readback_bits <= segment_bits;
    end else begin
      readback_bits <= {1'b0, readback_bits[63:1]};
    end
  end

  // Half 0 holds sums 0 to 7 and takes the even words, half 1 sums 8 to 15 and the odd words.
  for (genvar half = 0; half < 2; half++) begin : g_sums
    logic                  sums_clk;
    logic [SUM_BITS*8-1:0] half_sums;

    lib_clock_gate u_sums_gate (
      .clk       (clk),
      .enable    (start_readback || (take && fetch_word[3][0] == half[0])),
      .scan_en   (scan_en),
      .gated_clk (sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_sums <= '0;
      end else if (start_readback) begin
        half_sums <= '0;
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          half_sums[SUM_BITS*lane +: SUM_BITS] <= half_sums[SUM_BITS*lane +: SUM_BITS]
                                               + SUM_BITS'(fetch_data[8*lane +: 8]);
        end
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign sums[8*half + lane] = half_sums[SUM_BITS*lane +: SUM_BITS];
    end
  end

  // PEAK AND EDGE SEARCH
  // Steps 0 to 15 find the peak, steps 16 to 31 the first sum above half of it. Each sum is
  // registered before it is compared, and its select is decoded a cycle ahead.
  always_comb begin
    if (frame_start || start_readback || (fetch_valid[3] && fetch_last[3])) begin
      scan_step_next = '0;
    end else if (scanning) begin
      scan_step_next = scan_step + 5'd1;
    end else begin
      scan_step_next = scan_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_step <= '0;
      sum_select <= 16'd1;
    end else begin
      scan_step <= scan_step_next;
      for (int index = 0; index < 16; index++) begin
        sum_select[index] <= scan_step_next[3:0] == 4'(index);
      end
    end
  end

  always_comb begin
    selected_sum = '0;
    for (int index = 0; index < 16; index++) begin
      selected_sum = selected_sum | (sum_select[index] ? sums[index] : SUM_BITS'(0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_step <= '0;
      candidate <= '0;
      deciding <= 1'b0;
      peak <= '0;
      found <= 1'b0;
      first_index <= '0;
    end else if (frame_start || start_readback) begin
      scanning <= 1'b0;
      candidate_valid <= 1'b0;
      deciding <= 1'b0;
      peak <= '0;
      found <= 1'b0;
      first_index <= '0;
    end else begin
      if (fetch_valid[3] && fetch_last[3]) begin
        scanning <= 1'b1;
      end else if (scanning && scan_step == 5'd31) begin
        scanning <= 1'b0;
      end
      candidate_valid <= scanning;
      candidate_step <= scan_step;
      candidate <= selected_sum;
      if (candidate_valid) begin
        if (!candidate_step[4]) begin
          if (candidate > peak) begin
            peak <= candidate;
          end
        end else if (!found && {candidate, 1'b0} > {1'b0, peak}) begin
          found <= 1'b1;
          first_index <= candidate_step[3:0];
        end
      end
      deciding <= candidate_valid && candidate_step == 5'd31;
    end
  end

  // MOVE
  // Index 4 is the first-path bin itself. The move waits for the end of the following segment,
  // where the demodulator applies it, and is then dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_up <= 1'b0;
      move_down <= 1'b0;
    end else if (frame_start || (record_done && record_pos && record_seg_last)) begin
      move_up <= 1'b0;
      move_down <= 1'b0;
    end else if (deciding) begin
      move_up <= found && first_index > 4'd4;
      move_down <= found && first_index < 4'd4;
    end
  end

endmodule
