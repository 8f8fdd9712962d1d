// Preamble profile in flops, accumulated one 8-bin group per cycle.
module rx_profile #(
  parameter int NUM_BINS = lrp_pkg::NUM_BINS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic [3:0]            group_index,
  input  logic                  group_pos,
  input  logic [63:0]           group_energy,
  input  logic                  group_preamble,
  input  logic [NUM_BINS/8-1:0] preamble_bank,   // one-hot
  input  logic                  preamble_claim,

  input  logic                  search_idle,
  input  logic [NUM_BINS/8-1:0] search_select,   // one-hot bank
  output logic [255:0]          search_data,

  input  logic                  read_en,
  input  logic [6:0]            read_addr,
  output logic [31:0]           read_data
);

  localparam int GROUPS = NUM_BINS / 8;

  logic [127:0] bank_value [2][GROUPS];   // {bin 7, ..., bin 0} of one group
  logic         port_select [GROUPS];
  logic [255:0] port_data;                // {position 1, position 0} of the selected group
  logic [15:0]  operand [8];
  logic [7:0]   addend [8];
  logic         operand_clk;
  logic         write_valid;
  logic         write_pos;
  logic [3:0]   write_index;
  logic [8:0]   lane_lower [8];           // carry and lower byte
  logic [7:0]   lane_upper [8];           // upper byte before the carry
  logic         lane_clk;
  logic         write_select [2][GROUPS];
  logic [15:0]  lane_next [8];

  logic              readout_valid;
  logic [GROUPS-1:0] readout_select;      // one-hot bank
  logic [7:0]        readout_lane;        // one-hot bin of the group
  logic [31:0]       readout_word;
  logic              fetch_valid;
  logic [31:0]       fetch_data;          // loaded every cycle, passed on after a readout

  // READ PORT
  // Accumulation, search and readout never overlap and share the port. Window group g (bins 8g-8
  // to 8g-1) reads bank g-1, and groups past the last bank read as zero. Each source registers its
  // own one-hot select, and the search select is clear while the search is idle, so only the
  // priority gates remain ahead of the wide fanout. The guard groups past the last bank claim no
  // bank, so the search may start reading while they are still being emitted.
  always_comb begin
    for (int bank = 0; bank < GROUPS; bank++) begin
      port_select[bank] = preamble_bank[bank]
                       || (!preamble_claim && (search_select[bank] || (search_idle && readout_select[bank])));
    end
  end

  always_comb begin
    port_data = '0;
    for (int bank = 0; bank < GROUPS; bank++) begin
      port_data = port_data | (port_select[bank] ? {bank_value[1][bank], bank_value[0][bank]} : 256'd0);
    end
  end

  assign search_data = port_data;

  // READ-MODIFY-WRITE LANES
  // A group is written two edges after it is read. The lower byte is added in the first cycle,
  // and the carry into the upper byte and the saturation are resolved on the way to the banks.
  // This is safe because a bank is read once per window and windows of one position are at least
  // NUM_BINS/4 + 8 words apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pos <= 1'b0;
      write_index <= '0;
    end else begin
      write_valid <= group_preamble;
      write_pos <= group_pos;
      write_index <= group_index;
    end
  end

  // The operands and lanes are clocked only in the stage that carries a preamble group. A bank
  // is written only from such a stage, and a clear writes zeros whatever the lanes hold.
  lib_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (group_preamble),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        operand[lane] <= '0;
        addend[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        operand[lane] <= group_pos ? port_data[128 + 16*lane +: 16] : port_data[16*lane +: 16];
        addend[lane] <= group_energy[8*lane +: 8];
      end
    end
  end

  lib_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_lower[lane] <= '0;
        lane_upper[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_lower[lane] <= {1'b0, operand[lane][7:0]} + {1'b0, addend[lane]};
        lane_upper[lane] <= operand[lane][15:8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 2; position++) begin
        for (int bank = 0; bank < GROUPS; bank++) begin
          write_select[position][bank] <= 1'b0;
        end
      end
    end else begin
      for (int position = 0; position < 2; position++) begin
        for (int bank = 0; bank < GROUPS; bank++) begin
          write_select[position][bank] <= write_valid && write_pos == position[0]
                                       && write_index == 4'(bank + 1);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [8:0] upper;
      upper = {1'b0, lane_upper[lane]} + 9'd1;
      if (clear) begin
        lane_next[lane] = '0;
      end else if (!lane_lower[lane][8]) begin
        lane_next[lane] = {lane_upper[lane], lane_lower[lane][7:0]};
      end else if (upper[8]) begin
        lane_next[lane] = 16'hFFFF;
      end else begin
        lane_next[lane] = {upper[7:0], lane_lower[lane][7:0]};
      end
    end
  end

  // BANKS
  // Every bank takes the shared lane results and is clocked only when it is written or cleared.
  for (genvar position = 0; position < 2; position++) begin : g_position
    for (genvar bank = 0; bank < GROUPS; bank++) begin : g_bank
      logic         bank_clk;
      logic [127:0] stored_bins;

      lib_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clear || write_select[position][bank]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
      );

      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_bins <= '0;
        end else begin
          for (int lane = 0; lane < 8; lane++) begin
            stored_bins[16*lane +: 16] <= lane_next[lane];
          end
        end
      end

      assign bank_value[position][bank] = stored_bins;
    end
  end

  // PROFILE READOUT
  // The address is decoded as it is taken. Bins past the last bank select nothing and read as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_select <= GROUPS'(1);
      readout_lane <= 8'd1;
    end else begin
      readout_valid <= read_en;
      if (read_en) begin
        for (int bank = 0; bank < GROUPS; bank++) begin
          readout_select[bank] <= read_addr[6:3] == 4'(bank);
        end
        for (int lane = 0; lane < 8; lane++) begin
          readout_lane[lane] <= read_addr[2:0] == 3'(lane);
        end
      end
    end
  end

  always_comb begin
    readout_word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      readout_word = readout_word
                   | (readout_lane[lane] ? {port_data[128 + 16*lane +: 16], port_data[16*lane +: 16]} : 32'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_data <= '0;
      read_data <= '0;
    end else begin
      fetch_valid <= readout_valid;
      fetch_data <= readout_word;
      if (fetch_valid) begin
        read_data <= fetch_data;
      end
    end
  end

endmodule
