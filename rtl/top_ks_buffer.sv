// Keystream FIFO between the 64-bit link and the scheduler, with underrun discard and flush.
module top_ks_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_ready,
  input  logic [63:0] ks_data,
  input  logic        ks_valid,
  output logic        ks_ready,
  input  logic        flush,
  input  logic        read_next,
  input  logic [9:0]  read_remaining,
  output logic        read_empty,
  output logic        word_ready,
  output logic [63:0] word
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  level;
  logic [15:0] discard_count;     // words still to drop after an underrun
  logic        read_cycle;
  logic [9:0]  read_words;        // words of the frame from this read on
  logic        read_done;
  logic        accept;
  logic        write;
  logic        read;

  assign accept = ks_valid && ks_ready;
  assign write = accept && (discard_count == '0);
  assign read_empty = read_cycle && (level == '0);
  assign read = read_cycle && (level != '0);

  // STORAGE
  // ks_ready is low in every read cycle, so the single port never sees a read and a write together.
  top_ks_ram u_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (read),
    .write      (write),
    .address    (read ? read_pointer : write_pointer),
    .write_data (ks_data),
    .read_done  (read_done),
    .read_data  (word)
  );

  // POINTERS AND LEVEL
  // write comes late from ks_valid, so it only selects the next level, which is computed ahead
  // from the read alone.
  logic [8:0] level_after_read;
  logic [8:0] level_after_write;

  assign level_after_read = level - {8'd0, read};
  assign level_after_write = level_after_read + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      discard_count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      discard_count <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      level <= write ? level_after_write : level_after_read;

      if (read_empty) begin
        if ({1'b0, discard_count} + {7'd0, read_words} > 17'hFFFF)
          discard_count <= 16'hFFFF;
        else
          discard_count <= discard_count + {6'd0, read_words};
      end else if (accept && (discard_count != '0)) begin
        discard_count <= discard_count - 16'd1;
      end
    end
  end

  // READY
  // Registered copy so the ready flag drives no logic across the die. It is kept apart in
  // synthesis, which would otherwise merge the copies of the units into one flop.
  logic       ring_ready_copy;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_ready_copy <= 1'b0;
    else
      ring_ready_copy <= ring_ready;
  end

  // The write term comes late from ks_valid, so it only selects between two precomputed checks.
  logic       full_next;

  assign full_next = !flush && (write ? (level_after_read == 9'd255) : (level_after_read == 9'd256));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_ready <= 1'b0;
      read_cycle <= 1'b0;
      read_words <= '0;
      read_done <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      ks_ready <= ring_ready_copy && !read_next && !full_next;
      read_cycle <= read_next;
      read_words <= read_remaining;
      read_done <= read_cycle;
      word_ready <= read_done;
    end
  end

endmodule
