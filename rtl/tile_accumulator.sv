// FP32 accumulator array of the tile's output entries, read in P4 and written in P10.
module tile_accumulator
  import pechora_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [ENTRIES-1:0]  write_enable,
  input  logic [31:0]         result,
  input  logic                read_live,       // P3 holds a live entry
  input  logic [ENTRIES-1:0]  read_select,
  input  logic                first,           // first group of a pass reads +0
  output logic [31:0]         operand
);

  // ENTRIES
  logic [ENTRIES-1:0][31:0] entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_value <= result;

    assign entry[i] = entry_value;
  end

  // READ
  logic        read_clk;
  logic [31:0] selected;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_live),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < ENTRIES; i++)
      selected = selected | (entry[i] & {32{read_select[i]}});
  end

  always_ff @(posedge read_clk)
    operand <= selected & {32{~first}};

endmodule
