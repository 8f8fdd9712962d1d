// Frame decision and the gated timestamp on rng_*.
module top_timestamp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_decide,
  input  logic            frame_underrun,
  input  logic [3:0]      mask,
  input  logic [39:0]     timestamp_base,     // 8 * START + WIN_OFFSET
  input  logic [3:0]      path_found,
  input  logic [3:0][6:0] path_bin,
  input  logic [3:0]      path_gap,
  input  logic            mismatch_exceeded,
  input  logic [3:0]      antenna_mismatch_exceeded,
  input  logic            fail_exceeded,
  input  logic [3:0]      antenna_fail_exceeded,

  output logic [3:0]      in_use,
  output logic            rng_valid,
  output logic            rng_accept,
  output logic [39:0]     rng_timestamp,
  output logic [1:0]      rng_antenna,
  output logic [5:0]      rng_reason
);

  // BIN ORDER
  // earlier[a][b]: antenna a wins over antenna b, lower index first on equal bins
  logic [3:0][3:0] earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier <= '0;
    end else begin
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          earlier[a][b] <= (a < b) ? (path_bin[a] <= path_bin[b]) : (path_bin[a] < path_bin[b]);
    end
  end

  // EDGE 9 DECISION
  logic [3:0] use_now;
  logic [3:0] first;
  logic [1:0] first_index;
  logic [lrp_pkg::REASON_BITS-1:0] reasons;

  assign use_now = mask & path_found & ~antenna_mismatch_exceeded & ~antenna_fail_exceeded;
  always_comb begin
    reasons = '0;
    reasons[lrp_pkg::REASON_NO_PATH] = use_now == 4'd0;
    reasons[lrp_pkg::REASON_MISMATCH] = mismatch_exceeded;
    reasons[lrp_pkg::REASON_EDLC] = fail_exceeded;
    reasons[lrp_pkg::REASON_UNDERRUN] = frame_underrun;
    reasons[lrp_pkg::REASON_GAP] = |(path_gap & mask);
  end

  always_comb begin
    first_index = '0;
    for (int a = 0; a < 4; a++) begin
      first[a] = use_now[a];
      for (int b = 0; b < 4; b++)
        if (b != a)
          first[a] = first[a] & (!use_now[b] | earlier[a][b]);
    end
    for (int a = 3; a >= 0; a--)
      if (first[a])
        first_index = 2'(a);
  end

  logic       decided;
  logic       decided_accept;
  logic [5:0] decided_reasons;
  logic [1:0] decided_antenna;
  logic [6:0] decided_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      decided_accept <= 1'b0;
      decided_reasons <= '0;
      decided_antenna <= '0;
      decided_bin <= '0;
      in_use <= '0;
    end else begin
      decided <= frame_decide;
      if (frame_decide) begin
        decided_accept <= reasons == '0;
        decided_reasons <= reasons;
        decided_antenna <= first_index;
        decided_bin <= path_bin[first_index];
        in_use <= use_now;
      end
    end
  end

  // EDGE 10 RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_valid <= 1'b0;
      rng_accept <= 1'b0;
      rng_timestamp <= '0;
      rng_antenna <= '0;
      rng_reason <= '0;
    end else begin
      rng_valid <= decided;
      if (decided) begin
        rng_accept <= decided_accept;
        rng_reason <= decided_reasons;
        rng_antenna <= decided_accept ? decided_antenna : 2'd0;
        rng_timestamp <= decided_accept ? timestamp_base + {33'd0, decided_bin} : '0;
      end
    end
  end

endmodule
