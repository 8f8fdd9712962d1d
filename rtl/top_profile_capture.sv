// Copy of the partitions' preamble profiles into the capture SRAM and ring reads of it.
module top_profile_capture #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ring_ready,

  input  logic             path_valid,
  input  logic [3:0]       path_found,
  input  logic [3:0][6:0]  path_bin,
  output logic [3:0]       prof_rd_en,
  output logic [6:0]       prof_rd_addr,
  input  logic [3:0][31:0] prof_rd_data,

  input  logic             request,
  input  logic [7:0]       request_address,
  output logic             reply_send,
  output logic [31:0]      reply_data
);

  localparam int N = NUM_BINS;

  // START BINS
  logic [3:0][6:0] start_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_bin <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (!path_found[a] || (path_bin[a] < 7'd8) || (N < 64))
          start_bin[a] <= '0;
        else if (int'(path_bin[a]) - 8 > N - 64)
          start_bin[a] <= 7'(N - 64);
        else
          start_bin[a] <= path_bin[a] - 7'd8;
      end
    end
  end

  // READ ISSUE
  // prof_rd_data answers three edges after the partition registers the address, so the copy runs
  // through a five-stage valid pipe before the write.
  logic       copy_issue;
  logic [7:0] issue_index;
  logic [4:0] issue_pipe;
  logic [7:0] copy_index;
  logic       copy_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_issue <= 1'b0;
      issue_index <= '0;
      issue_pipe <= '0;
      prof_rd_en <= '0;
      prof_rd_addr <= '0;
    end else begin
      issue_pipe <= {issue_pipe[3:0], copy_issue};
      prof_rd_en <= '0;
      if (copy_issue) begin
        prof_rd_en[issue_index[7:6]] <= 1'b1;
        prof_rd_addr <= start_bin[issue_index[7:6]] + {1'b0, issue_index[5:0]};
        issue_index <= issue_index + 8'd1;
        if (issue_index == 8'd255)
          copy_issue <= 1'b0;
      end else if (path_valid) begin
        copy_issue <= 1'b1;
        issue_index <= '0;
      end
    end
  end

  // RAM PORT
  // The copy has priority, ring requests wait until it is done.
  logic        ram_read;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        pending;
  logic [7:0]  pending_address;
  logic [1:0]  read_pipe;
  logic        write_data_clk;
  logic        reply_data_clk;

  assign copy_busy = copy_issue || (issue_pipe != '0) || ram_write || path_valid;

  // The capture keeps its content through a main reset, so the registers that drive the
  // macro clear synchronously and its inputs change only at clk edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_read <= 1'b0;
      ram_write <= issue_pipe[4];
      if (issue_pipe[4]) begin
        ram_address <= copy_index;
      end else if (pending && !copy_busy && (read_pipe == '0) && !ram_read) begin
        ram_read <= 1'b1;
        ram_address <= pending_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_index <= '0;
    else if (issue_pipe[4])
      copy_index <= copy_index + 8'd1;
  end

  // Write data has no reset, since it is loaded at the same edge as ram_write.
  lib_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (issue_pipe[4]),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= prof_rd_data[copy_index[7:6]];
  end

  top_capture_ram u_memory (
    .clk        (clk),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // RING REQUESTS
  // Registered copy so the ready flag drives no logic across the die. It is kept apart in
  // synthesis, which would otherwise merge the copies of the units into one flop.
  logic ring_ready_copy;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_ready_copy <= 1'b0;
    else
      ring_ready_copy <= ring_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      read_pipe <= '0;
    end else if (!ring_ready_copy) begin
      pending <= 1'b0;
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], ram_read};
      if (request)
        pending <= 1'b1;
      else if (read_pipe[1])
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request)
      pending_address <= request_address;
  end

  lib_clock_gate u_reply_data_gate (
    .clk       (clk),
    .enable    (read_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (reply_data_clk)
  );

  always_ff @(posedge reply_data_clk) begin
    reply_data <= ram_read_data;
  end

  assign reply_send = read_pipe[1] && ring_ready_copy;

endmodule
