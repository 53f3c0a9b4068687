// Token and column scale banks, one row per group, read with the group-last beat.
module mme_scale_banks
  import pechora_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  reset_strip,

  // READ
  input  logic                                  bank_read,     // group-last beat leaves the buffers
  input  logic [7:0]                            read_group,
  input  logic                                  s1_bank,

  // WRITE FROM THE FEEDER REGISTERS
  input  logic                                  config_beat,
  input  logic                                  scale_beat,
  input  logic [63:0]                           token_scales,
  input  logic [TILE_COLUMNS-1:0][8*COLS-1:0]   column_scales,

  // TILE PORTS
  output logic [TILE_ROWS-1:0][31:0]            scale_token,
  output logic [TILE_COLUMNS-1:0][8*COLS-1:0]   scale_column
);

  localparam int BANKS = 1 + TILE_COLUMNS / 2;

  // WRITE INDEX
  logic [7:0] write_group_q;
  logic       index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (config_beat | scale_beat | reset_strip),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk)
    if (reset_strip || config_beat)
      write_group_q <= '0;
    else
      write_group_q <= write_group_q + 1'b1;

  // BANKS
  // Bank 0 holds the eight token scales, banks 1 and 2 the column scales of
  // tile columns 0-1 and 2-3 at bits [32 * (column % 2) +: 8 * COLS].
  logic [BANKS-1:0][63:0] write_data;
  logic [BANKS-1:0][63:0] read_data;
  logic [BANKS-1:0][63:0] bank_q;
  logic                   enable;
  logic [7:0]             address;

  assign write_data[0] = token_scales;

  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_write
    localparam int BANK = 1 + column / 2;
    localparam int BASE = 32 * (column % 2);

    assign write_data[BANK][BASE +: 8 * COLS] = column_scales[column];

    if (COLS < 4) begin : g_pad
      assign write_data[BANK][BASE + 8 * COLS +: 32 - 8 * COLS] = '0;
    end
  end

  // A bank read comes with the last beat of a group and a write two cycles
  // after a scale beat was read. The 15 reads before a group-last beat belong
  // to its own group, so the two never meet.
  assign enable = bank_read | scale_beat;
  assign address = scale_beat ? write_group_q : read_group;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        out_clk;
    logic [63:0] out_q;

    ram_256x64 u_ram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (scale_beat),
      .address      (address),
      .write_data   (write_data[bank]),
      .read_data    (read_data[bank])
    );

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_bank),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk)
      out_q <= read_data[bank];

    assign bank_q[bank] = out_q;
  end

  // TILE PORTS
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_token
    assign scale_token[row] = bank_q[0][32*row +: 32];
  end

  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column
    assign scale_column[column] = bank_q[1 + column / 2][32 * (column % 2) +: 8 * COLS];
  end

endmodule
