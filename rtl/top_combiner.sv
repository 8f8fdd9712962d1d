// Input registers for the partition results and the sums over the contributing antennas.
module top_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       res_valid,
  input  logic [3:0][8:0]  res_soft,
  input  logic [3:0][7:0]  res_early,
  input  logic [3:0][7:0]  res_late,
  input  logic [3:0]       fp_valid,
  input  logic [3:0]       fp_found,
  input  logic [3:0][6:0]  fp_bin,
  input  logic [3:0]       fp_gap,

  input  logic             frame_start,
  input  logic             key_push,
  input  logic             key_bit,
  input  logic             key_commit,
  input  logic [3:0]       mask,
  input  logic [7:0]       ratio,

  // registered first-path reports
  output logic             path_valid,
  output logic [3:0]       path_found,
  output logic [3:0][6:0]  path_bin,
  output logic [3:0]       path_gap,

  // edge 7
  output logic             pulse_valid,
  output logic             pulse_bit,
  output logic             pulse_commit,
  output logic             combined_negative,
  output logic [3:0]       antenna_negative,
  output logic [3:0][15:0] antenna_product,     // early * RATIO
  output logic [3:0][7:0]  antenna_late,
  output logic [9:0]       late_sum
);

  // KEYED BIT QUEUE
  // The result of a pulse can arrive after the next pulse's position-1 window is announced.
  logic [1:0] queue_bit;
  logic [1:0] queue_commit;
  logic       queue_write;
  logic       queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_bit <= '0;
      queue_commit <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else if (frame_start) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (key_push) begin
        queue_bit[queue_write] <= key_bit;
        queue_commit[queue_write] <= key_commit;
        queue_write <= !queue_write;
      end
      if (|res_valid)
        queue_read <= !queue_read;
    end
  end

  // EDGE 6 INPUT REGISTERS
  logic            input_valid;
  logic            input_bit;
  logic            input_commit;
  logic [3:0][8:0] input_soft;
  logic [3:0][7:0] input_early;
  logic [3:0][7:0] input_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_bit <= 1'b0;
      input_commit <= 1'b0;
      path_valid <= 1'b0;
      path_found <= '0;
      path_bin <= '0;
      path_gap <= '0;
    end else begin
      input_valid <= |res_valid;
      input_bit <= queue_bit[queue_read];
      input_commit <= queue_commit[queue_read];
      path_valid <= |fp_valid;
      path_found <= fp_found;
      path_bin <= fp_bin;
      path_gap <= fp_gap;
    end
  end

  // Pulse data has no reset, since it is only read with its valid. A partition holds its
  // result between pulses, so a register that loads only with res_valid holds the same value.
  logic input_clk;

  lib_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (|res_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_soft <= res_soft;
    input_early <= res_early;
    input_late <= res_late;
  end

  // EDGE 7 SUMS AND PRODUCTS
  logic [3:0]  contributing;
  logic [10:0] soft_total;
  logic [9:0]  late_total;

  assign contributing = mask & path_found;

  always_comb begin
    soft_total = '0;
    late_total = '0;
    for (int a = 0; a < 4; a++) begin
      if (contributing[a]) begin
        soft_total = soft_total + {{2{input_soft[a][8]}}, input_soft[a]};
        late_total = late_total + {2'd0, input_late[a]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid <= 1'b0;
      pulse_bit <= 1'b0;
      pulse_commit <= 1'b0;
    end else begin
      pulse_valid <= input_valid;
      pulse_bit <= input_bit;
      pulse_commit <= input_commit;
    end
  end

  always_ff @(posedge clk) begin
    combined_negative <= soft_total[10];
    late_sum <= late_total;
  end

  // ANTENNA LATE ENERGY AND SIGN
  logic antenna_clk;

  lib_clock_gate u_antenna_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (antenna_clk)
  );

  always_ff @(posedge antenna_clk) begin
    for (int a = 0; a < 4; a++) begin
      antenna_negative[a] <= input_soft[a][8];
    end
    antenna_late <= input_late;
  end

  // ANTENNA PRODUCTS
  // These also load in the cycle after frame_start, when ratio takes the new frame's value,
  // so that they still follow every change of ratio.
  logic frame_started;
  logic product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= frame_start;
    end
  end

  lib_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (input_valid || frame_started),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int a = 0; a < 4; a++) begin
      antenna_product[a] <= input_early[a] * ratio;
    end
  end

endmodule
