// Circular log of the last 64 results, four words each, readable from the ring.
module top_result_log (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            rng_valid,
  input  logic            rng_accept,
  input  logic [5:0]      rng_reason,
  input  logic [1:0]      rng_antenna,
  input  logic [39:0]     rng_timestamp,
  input  logic [3:0]      in_use,
  input  logic [3:0]      path_found,
  input  logic [3:0]      path_gap,
  input  logic [3:0][6:0] path_bin,
  input  logic [15:0]     mismatch_count,
  input  logic [15:0]     fail_count,
  output logic [7:0]      pointer_gray,

  input  logic            ring_clk,
  input  logic            log_read,
  input  logic [7:0]      log_address,
  output logic [31:0]     log_read_data
);

  // SNAPSHOT
  // The next frame can clear the partitions and counters right after rng_valid, so the
  // fields of words 2 and 3 that are not held on rng_* are copied in that cycle.
  logic [3:0][6:0] bin_copy;
  logic [11:0]     mismatch_copy;
  logic [11:0]     fail_copy;

  always_ff @(posedge clk) begin
    if (rng_valid) begin
      bin_copy <= path_bin;
      mismatch_copy <= (mismatch_count > 16'd4095) ? 12'd4095 : mismatch_count[11:0];
      fail_copy <= (fail_count > 16'd4095) ? 12'd4095 : fail_count[11:0];
    end
  end

  // WRITE SEQUENCE
  // The log keeps its content through a main reset, so every input of its write port
  // changes only at clk edges: the registers that drive it clear synchronously, and the
  // word is registered a cycle ahead of its write. rng_* and the counters clear
  // asynchronously and are read only into registers.
  logic        writing;
  logic [7:0]  write_pointer;   // words written since reset, also the next address
  logic [7:0]  result_count;
  logic [7:0]  next_pointer;
  logic [31:0] write_word;
  logic [31:0] next_word;
  logic        word_clk;

  assign next_pointer = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_pointer <= '0;
      result_count <= '0;
    end else begin
      if (rng_valid)
        writing <= 1'b1;
      if (writing) begin
        write_pointer <= next_pointer;
        if (write_pointer[1:0] == 2'd3) begin
          writing <= 1'b0;
          result_count <= result_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pointer_gray <= '0;
    else if (writing)
      pointer_gray <= next_pointer ^ (next_pointer >> 1);
  end

  // Word 0 is loaded in the rng_valid cycle, and each later word in the cycle in which the
  // word before it is written.
  always_comb begin
    if (rng_valid)
      next_word = {result_count, path_gap, path_found, in_use, 2'd0, rng_antenna, 1'b0,
                   rng_reason, rng_accept};
    else begin
      case (write_pointer[1:0])
        2'd0: next_word = rng_timestamp[31:0];
        2'd1: next_word = {fail_copy, mismatch_copy, rng_timestamp[39:32]};
        default: next_word = {1'b0, bin_copy[3], 1'b0, bin_copy[2], 1'b0, bin_copy[1], 1'b0,
                              bin_copy[0]};
      endcase
    end
  end

  lib_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (rng_valid | writing),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= next_word;
  end

  top_log_ram u_memory (
    .clk           (clk),
    .write         (writing),
    .write_address (write_pointer),
    .write_data    (write_word),
    .ring_clk      (ring_clk),
    .read          (log_read),
    .read_address  (log_address),
    .read_data     (log_read_data)
  );

endmodule
