// Keystream FIFO storage in one single-port macro with a registered read port.
module top_ks_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic        read_done,      // DOUT holds the last read
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_data_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_ks_ram (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The access time leaves no room for logic, so DOUT goes straight into this flop. The flop is
  // clocked only on the edge that takes a read, so it does not burn clock power between reads.
  lib_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_data;
  end

endmodule
