// Feeder registers between the operand buffers and the tile ports.
module mme_feeder
  import pechora_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  reset_strip,

  // READ STAGE
  input  logic [64*TILE_ROWS-1:0]               act_read_data,
  input  logic [64*TILE_COLUMNS-1:0]            wgt_read_data,
  input  logic [TILE_ROWS-1:0]                  s1_act_lanes,
  input  logic                                  s1_wgt,
  input  logic                                  s1_config,
  input  logic                                  s1_scale,
  input  logic                                  s1_operand,
  input  logic                                  s1_group_first,
  input  logic                                  s1_group_last,
  input  logic                                  s1_pass_first,
  input  logic                                  s1_pass_last,
  input  logic [TOKENS-1:0]                     pass_mask,

  // TILE PORTS AND STRIP
  output logic [TILE_ROWS-1:0][63:0]            act,
  output logic [TILE_COLUMNS-1:0][63:0]         wgt,
  output logic                                  valid,
  output logic                                  group_first,
  output logic                                  group_last,
  output logic                                  pass_first,
  output logic                                  pass_last,
  output logic [TILE_ROWS-1:0][3:0]             row_en,
  output logic                                  config_beat,
  output logic                                  scale_beat,
  output logic                                  pass_done
);

  // DATA
  // These registers are also the output registers of the register files.
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_act
    logic        act_clk;
    logic [63:0] act_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_act_lanes[row]),
      .test_enable (scan_en),
      .gated_clk   (act_clk)
    );

    always_ff @(posedge act_clk)
      act_q <= act_read_data[64*row +: 64];

    assign act[row] = act_q;
  end

  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_wgt
    logic        wgt_clk;
    logic [63:0] wgt_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_wgt),
      .test_enable (scan_en),
      .gated_clk   (wgt_clk)
    );

    always_ff @(posedge wgt_clk)
      wgt_q <= wgt_read_data[64*column +: 64];

    assign wgt[column] = wgt_q;
  end

  // FLAGS
  logic flag_clk;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (s1_config | s1_scale | s1_operand | config_beat | scale_beat | valid | reset_strip),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk)
    if (reset_strip) begin
      valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      row_en <= '0;
      config_beat <= 1'b0;
      scale_beat <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      valid <= s1_operand;
      group_first <= s1_group_first;
      group_last <= s1_group_last;
      pass_first <= s1_pass_first;
      pass_last <= s1_pass_last;
      row_en <= pass_mask;
      config_beat <= s1_config;
      scale_beat <= s1_scale;
      pass_done <= s1_group_last & s1_pass_last;
    end

endmodule
