// Main reset against the SRAMs whose content survives it: the result log (port A) and the
// profile capture. The reset falls between clk edges while a word is written or read, as
// lib_reset_sync passes it on, and rng_* and the counters clear with it as in top_timestamp.
// Fails when an input of either macro changes at a time that is not a clk edge, when a log
// word outside the write in flight changes, or when a log entry written without a reset
// differs from its expected fields.
`timescale 1ns / 1ps

module sram_reset_tb;

  localparam real CLK_HALF = 3.571;     // 140 MHz
  localparam real RING_HALF = 5.0;
  localparam real BEFORE_EDGE = 0.3;    // reset falls this long before a clk edge
  localparam real MID_CYCLE = 2.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  integer errors = 0;
  integer changes_checked = 0;

  // RESULT LOG
  logic            rng_valid = 1'b0;
  logic            rng_accept = 1'b0;
  logic [5:0]      rng_reason = '0;
  logic [1:0]      rng_antenna = '0;
  logic [39:0]     rng_timestamp = '0;
  logic [3:0]      in_use = '0;
  logic [3:0]      path_found = '0;
  logic [3:0]      path_gap = '0;
  logic [3:0][6:0] path_bin = '0;
  logic [15:0]     mismatch_count = '0;
  logic [15:0]     fail_count = '0;
  logic [7:0]      pointer_gray;
  logic            log_read = 1'b0;
  logic [7:0]      log_address = '0;
  logic [31:0]     log_read_data;

  top_result_log u_log (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .pointer_gray   (pointer_gray),
    .ring_clk       (ring_clk),
    .log_read       (log_read),
    .log_address    (log_address),
    .log_read_data  (log_read_data)
  );

  // The timestamp unit and the counters clear asynchronously on the main reset.
  always @(negedge rst_n) begin
    rng_valid <= 1'b0;
    rng_accept <= 1'b0;
    rng_reason <= '0;
    rng_antenna <= '0;
    rng_timestamp <= '0;
    in_use <= '0;
    mismatch_count <= '0;
    fail_count <= '0;
  end

  // PROFILE CAPTURE
  logic             path_valid = 1'b0;
  logic             ring_ready = 1'b0;
  logic [3:0]       prof_rd_en;
  logic [6:0]       prof_rd_addr;
  logic [3:0][31:0] prof_rd_data = '0;
  logic             request = 1'b0;
  logic [7:0]       request_address = '0;
  logic             reply_send;
  logic [31:0]      reply_data;

  top_profile_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ring_ready      (ring_ready),
    .path_valid      (path_valid),
    .path_found      (path_found),
    .path_bin        (path_bin),
    .prof_rd_en      (prof_rd_en),
    .prof_rd_addr    (prof_rd_addr),
    .prof_rd_data    (prof_rd_data),
    .request         (request),
    .request_address (request_address),
    .reply_send      (reply_send),
    .reply_data      (reply_data)
  );

  // Partition profile reads: data three edges after the address is registered.
  logic [2:0][6:0] read_pipe_addr;
  always @(posedge clk) begin
    read_pipe_addr <= {read_pipe_addr[1:0], prof_rd_addr};
    for (int a = 0; a < 4; a++)
      prof_rd_data[a] <= {8'(a), 8'hA5, 9'd0, read_pipe_addr[1]};
  end

  // EDGE MONITOR
  // Every input of the log macro's port A and of the capture macro, bar the clock itself.
  wire [86:0] log_port_a = {u_log.u_memory.u_log_ram.A_MEN, u_log.u_memory.u_log_ram.A_WEN,
                            u_log.u_memory.u_log_ram.A_REN, u_log.u_memory.u_log_ram.A_ADDR,
                            u_log.u_memory.u_log_ram.A_DIN, u_log.u_memory.u_log_ram.A_DLY,
                            u_log.u_memory.u_log_ram.A_BM, u_log.u_memory.u_log_ram.A_BIST_EN,
                            u_log.u_memory.u_log_ram.A_BIST_CLK, u_log.u_memory.u_log_ram.A_BIST_MEN,
                            u_log.u_memory.u_log_ram.A_BIST_WEN, u_log.u_memory.u_log_ram.A_BIST_REN,
                            u_log.u_memory.u_log_ram.A_BIST_ADDR[7:0]};
  wire [86:0] capture_port = {u_capture.u_memory.u_capture_ram.A_MEN,
                              u_capture.u_memory.u_capture_ram.A_WEN,
                              u_capture.u_memory.u_capture_ram.A_REN,
                              u_capture.u_memory.u_capture_ram.A_ADDR,
                              u_capture.u_memory.u_capture_ram.A_DIN,
                              u_capture.u_memory.u_capture_ram.A_DLY,
                              u_capture.u_memory.u_capture_ram.A_BM,
                              u_capture.u_memory.u_capture_ram.A_BIST_EN,
                              u_capture.u_memory.u_capture_ram.A_BIST_CLK,
                              u_capture.u_memory.u_capture_ram.A_BIST_MEN,
                              u_capture.u_memory.u_capture_ram.A_BIST_WEN,
                              u_capture.u_memory.u_capture_ram.A_BIST_REN,
                              u_capture.u_memory.u_capture_ram.A_BIST_ADDR[7:0]};
  wire [31:0] log_bist_din = u_log.u_memory.u_log_ram.A_BIST_DIN;
  wire [31:0] log_bist_bm = u_log.u_memory.u_log_ram.A_BIST_BM;
  wire [31:0] capture_bist_din = u_capture.u_memory.u_capture_ram.A_BIST_DIN;
  wire [31:0] capture_bist_bm = u_capture.u_memory.u_capture_ram.A_BIST_BM;

  realtime last_edge = -1.0;
  always @(posedge clk) last_edge = $realtime;

  task automatic check_edge(input string what, input logic [86:0] value);
    if ($realtime > 0.0) begin
      changes_checked++;
      if ($realtime != last_edge) begin
        errors++;
        $display("FAIL %s changed to %h at %0.3f ns, between clk edges (last edge %0.3f ns)",
                 what, value, $realtime, last_edge);
      end
    end
  endtask

  always @(log_port_a) check_edge("log macro port A", log_port_a);
  always @(capture_port) check_edge("capture macro", capture_port);
  always @(log_bist_din or log_bist_bm) check_edge("log macro port A BIST", {log_bist_din, log_bist_bm});
  always @(capture_bist_din or capture_bist_bm)
    check_edge("capture macro BIST", {capture_bist_din, capture_bist_bm});

  // RESET
  // Falls at any time; rises just after a clk edge, as the synchroniser releases it.
  task automatic main_reset_release();
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // LOG MODEL
  logic [31:0] model [0:255];
  logic [7:0]  result_count = '0;
  logic [31:0] expected [0:3];

  function automatic logic [11:0] saturate(input logic [15:0] value);
    return (value > 16'd4095) ? 12'd4095 : value[11:0];
  endfunction

  // Drives one result as the timestamp unit does, from a clk edge, and returns its four
  // words. Returns at the edge that sees rng_valid.
  task automatic drive_result(input integer seed);
    logic [39:0]     timestamp;
    logic [3:0]      found;
    logic [3:0]      gap;
    logic [3:0][6:0] bin_values;
    logic [15:0]     mismatches;
    logic [15:0]     fails;
    timestamp = {8'(seed * 37 + 5), 32'(seed * 32'h9E3779B1 + 1)};
    found = 4'(seed * 7 + 1);
    gap = 4'(seed * 11 + 2);
    for (int a = 0; a < 4; a++)
      bin_values[a] = 7'(seed * 13 + a * 17);
    mismatches = (seed % 3 == 0) ? 16'd5000 : 16'(seed * 101);
    fails = 16'(seed * 57 + 9);
    @(posedge clk);
    rng_valid <= 1'b1;
    rng_accept <= seed[0];
    rng_reason <= 6'(seed * 3 + 1);
    rng_antenna <= 2'(seed);
    rng_timestamp <= timestamp;
    in_use <= 4'(seed * 5 + 3);
    path_found <= found;
    path_gap <= gap;
    path_bin <= bin_values;
    mismatch_count <= mismatches;
    fail_count <= fails;
    expected[0] = {result_count, gap, found, 4'(seed * 5 + 3), 2'd0, 2'(seed), 1'b0,
                   6'(seed * 3 + 1), seed[0]};
    expected[1] = timestamp[31:0];
    expected[2] = {saturate(fails), saturate(mismatches), timestamp[39:32]};
    expected[3] = {1'b0, bin_values[3], 1'b0, bin_values[2], 1'b0, bin_values[1], 1'b0, bin_values[0]};
    @(posedge clk);
    rng_valid <= 1'b0;
    // The next frame clears the partitions' and counters' fields right away.
    path_found <= '0;
    path_gap <= '0;
    path_bin <= '0;
    mismatch_count <= '0;
    fail_count <= '0;
  endtask

  task automatic read_log(input logic [7:0] address, output logic [31:0] data);
    @(negedge ring_clk);
    log_read = 1'b1;
    log_address = address;
    @(posedge ring_clk);
    @(negedge ring_clk);
    log_read = 1'b0;
    @(posedge ring_clk);
    #0.1 data = log_read_data;
  endtask

  task automatic compare_log(input string when);
    logic [31:0] data;
    for (int w = 0; w < 256; w++) begin
      read_log(8'(w), data);
      if (data !== model[w]) begin
        errors++;
        $display("FAIL %s: log word %0d is %h, expected %h", when, w, data, model[w]);
      end
    end
  endtask

  // Result n at entry n, written without a reset.
  task automatic write_result(input integer seed, input integer entry);
    drive_result(seed);
    repeat (6) @(posedge clk);
    for (int k = 0; k < 4; k++)
      model[4 * entry + k] = expected[k];
    result_count++;
  endtask

  // STIMULUS
  integer in_flight = 0;
  integer capture_in_flight = 0;
  logic [31:0] observed;

  initial begin
    for (int w = 0; w < 256; w++)
      model[w] = 'x;
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Results 0 to 5 without a reset, read back in full.
    for (int n = 0; n < 6; n++)
      write_result(n + 1, n);
    compare_log("after six results");

    // Result 6 with the reset falling before the edge of word k (k = 0 to 3), then at
    // mid-cycle. Each run starts from a reset with six results written again.
    for (int run = 0; run < 8; run++) begin
      int k;
      real offset;
      k = run % 4;
      offset = (run < 4) ? BEFORE_EDGE : MID_CYCLE;
      @(negedge clk);
      #1.3 rst_n = 1'b0;
      main_reset_release();
      result_count = '0;
      for (int n = 0; n < 6; n++)
        write_result(run * 10 + n + 20, n);
      drive_result(run * 10 + 26);
      // drive_result returns at the edge that sees rng_valid. Word 0 is written at the
      // next edge, and word k k cycles later.
      #(2.0 * CLK_HALF * (k + 1) - offset);
      if (u_log.writing === 1'b1)
        in_flight++;
      rst_n = 1'b0;
      main_reset_release();
      for (int j = 0; j < 4; j++) begin
        if (j < k)
          model[24 + j] = expected[j];
      end
      // Word k: written at its own address, or not at all.
      read_log(8'(24 + k), observed);
      if (observed === expected[k])
        model[24 + k] = expected[k];
      compare_log($sformatf("reset before word %0d, %0.1f ns ahead of its edge", k, offset));
      if (pointer_gray !== 8'd0) begin
        errors++;
        $display("FAIL pointer_gray is %h after the reset", pointer_gray);
      end
      repeat (2) @(posedge clk);
    end

    // Capture: copy with the reset in the middle of its writes.
    for (int run = 0; run < 3; run++) begin
      path_found = 4'hF;
      for (int a = 0; a < 4; a++)
        path_bin[a] = 7'(20 + a + run);
      @(negedge clk);
      path_valid = 1'b1;
      @(negedge clk);
      path_valid = 1'b0;
      repeat (40 + run * 60) @(posedge clk);
      #(2.0 * CLK_HALF - (run == 1 ? MID_CYCLE : BEFORE_EDGE));
      if (u_capture.ram_write === 1'b1)
        capture_in_flight++;
      rst_n = 1'b0;
      main_reset_release();
      repeat (2) @(posedge clk);
    end

    // Capture: a full copy, then ring reads with the reset as each read is issued.
    path_found = 4'hF;
    @(negedge clk);
    path_valid = 1'b1;
    @(negedge clk);
    path_valid = 1'b0;
    repeat (280) @(posedge clk);
    for (int run = 0; run < 2; run++) begin
      ring_ready = 1'b1;
      repeat (3) @(posedge clk);
      @(negedge clk);
      request = 1'b1;
      request_address = 8'(run * 77 + 3);
      @(negedge clk);
      request = 1'b0;
      wait (u_capture.ram_read === 1'b1);
      #(2.0 * CLK_HALF - (run == 0 ? BEFORE_EDGE : MID_CYCLE));
      if (u_capture.ram_read === 1'b1)
        capture_in_flight++;
      rst_n = 1'b0;
      ring_ready = 1'b0;
      main_reset_release();
      repeat (2) @(posedge clk);
    end

    // A reset that meets nothing in flight proves nothing: every one must have met a write
    // or read, so that the monitor saw the macros' inputs at the moment the reset fell.
    if (in_flight != 8) begin
      errors++;
      $display("FAIL only %0d of 8 log resets fell during a write", in_flight);
    end
    if (capture_in_flight != 5) begin
      errors++;
      $display("FAIL only %0d of 5 capture resets fell during a write or read", capture_in_flight);
    end
    if (changes_checked < 100) begin
      errors++;
      $display("FAIL only %0d macro input changes were seen", changes_checked);
    end
    if (errors == 0)
      $display("PASS SRAM inputs change only at clk edges across 21 main resets (%0d changes checked), log content kept",
               changes_checked);
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
