// Operand and scale registers at the tile edge (stage T0).
module tile_input
  import pechora_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 op_valid,
  input  logic [63:0]          op_act,
  input  logic [16*COLS-1:0]   op_wgt,
  input  logic                 op_group_first,
  input  logic                 op_group_last,
  input  logic                 op_pass_first,
  input  logic [3:0]           op_row_en,
  input  logic [31:0]          scale_token,
  input  logic [8*COLS-1:0]    scale_column,
  output logic [3:0][15:0]     activation,
  output logic [16*COLS-1:0]   weight,
  output logic [31:0]          token_scale,
  output logic [8*COLS-1:0]    column_scale
);

  logic       pass_start;
  logic [3:0] row_load;
  logic [3:0] row_clk;
  logic       weight_load;
  logic       weight_clk;
  logic       scale_load;
  logic       scale_clk;

  // ACTIVATION ROWS
  // An empty row loads zero on the first beat of its pass and then holds, so its multipliers stay quiet.
  assign pass_start = op_pass_first & op_group_first;

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign row_load[r] = op_valid & (op_row_en[r] | pass_start);

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    logic [15:0] row_activation;

    always_ff @(posedge row_clk[r])
      row_activation <= op_act[16*r +: 16] & {16{op_row_en[r]}};

    assign activation[r] = row_activation;
  end

  // WEIGHTS
  assign weight_load = op_valid & (|op_row_en);

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk)
    weight <= op_wgt;

  // SCALES
  assign scale_load = op_valid & op_group_last;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    token_scale <= scale_token;
    column_scale <= scale_column;
  end

endmodule
