// Early-detect/late-commit check of every payload pulse, combined and per antenna.
module top_edlc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic             pulse_valid,
  input  logic [3:0]       contributing,
  input  logic [3:0][15:0] antenna_product,
  input  logic [3:0][7:0]  antenna_late,
  input  logic [9:0]       late_sum,
  input  logic [15:0]      limit,
  output logic [15:0]      combined_count,
  output logic             combined_exceeded,
  output logic [3:0]       antenna_exceeded
);

  // EDGE 8 FAIL FLAGS
  // The combined product is the sum of the antenna products, early_sum * RATIO. The combined
  // check late_sum * 16 > product_total is taken as the sign of late_sum * 16 minus the four
  // masked products, reduced by carry-save stages to one carry chain, because four chained
  // adders and a compare did not fit the period after the combiner's register.
  logic [3:0][19:0] negated;          // -product[a] less 1, or all ones when not contributing
  logic [19:0]      sum_1;
  logic [19:0]      carry_1;
  logic [19:0]      sum_2;
  logic [19:0]      carry_2;
  logic [19:0]      sum_3;
  logic [19:0]      carry_3;
  logic [19:0]      sum_4;
  logic [19:0]      carry_4;
  logic [19:0]      difference;       // late_sum * 16 - product_total
  logic             combined_fail;
  logic [3:0]       antenna_fail;

  always_comb begin
    for (int a = 0; a < 4; a++)
      negated[a] = ~(contributing[a] ? {4'd0, antenna_product[a]} : 20'd0);
  end

  function automatic logic [19:0] carry_of(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[18:0], 1'b0};
  endfunction

  assign sum_1 = {6'd0, late_sum, 4'd0} ^ negated[0] ^ negated[1];
  assign carry_1 = carry_of({6'd0, late_sum, 4'd0}, negated[0], negated[1]);
  assign sum_2 = negated[2] ^ negated[3] ^ 20'd4;
  assign carry_2 = carry_of(negated[2], negated[3], 20'd4);
  assign sum_3 = sum_1 ^ carry_1 ^ sum_2;
  assign carry_3 = carry_of(sum_1, carry_1, sum_2);
  assign sum_4 = sum_3 ^ carry_3 ^ carry_2;
  assign carry_4 = carry_of(sum_3, carry_3, carry_2);
  assign difference = sum_4 + carry_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_fail <= 1'b0;
      antenna_fail <= '0;
    end else begin
      combined_fail <= pulse_valid && !difference[19] && (difference != '0);
      for (int a = 0; a < 4; a++)
        antenna_fail[a] <= pulse_valid && ({4'd0, antenna_late[a], 4'd0} > antenna_product[a]);
    end
  end

  // COUNTERS
  top_event_counter u_combined_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (frame_start),
    .event_flag (combined_fail),
    .limit      (limit),
    .count      (combined_count),
    .exceeded   (combined_exceeded)
  );

  for (genvar a = 0; a < 4; a++) begin : gen_antenna
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] antenna_count;     // only its limit check is used
    /* verilator lint_on UNUSEDSIGNAL */

    top_event_counter u_antenna_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (frame_start),
      .event_flag (antenna_fail[a]),
      .limit      (limit),
      .count      (antenna_count),
      .exceeded   (antenna_exceeded[a])
    );
  end

endmodule
