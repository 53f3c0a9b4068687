// Tile of the expert GEMM engine: four tokens by COLS columns of E4M3 products into FP32 accumulators.
module pechora_tile
  import pechora_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         op_valid,
  input  logic [63:0]                  op_act,
  input  logic [16*COLS-1:0]           op_wgt,
  input  logic                         op_group_first,
  input  logic                         op_group_last,
  input  logic                         op_pass_first,
  input  logic                         op_pass_last,
  input  logic [3:0]                   op_row_en,
  input  logic [31:0]                  scale_token,
  input  logic [8*COLS-1:0]            scale_column,
  output logic                         res_valid,
  output logic [31:0]                  res_data,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,    // chains are stitched in the netlist
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out
);

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  assign reset = ~rst_n_q;

  // TILE CLOCK
  // The coarse gate opens on op_valid at the port and stays open while busy. It also opens in
  // reset, because every control register behind it has a synchronous reset.
  logic tile_clk;
  logic busy;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (op_valid | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // CONTROL
  logic [3:0]         row_valid_t0;
  logic [3:0]         row_valid_t1;
  logic [3:0]         row_valid_t2;
  logic [3:0]         handoff_load;
  logic [3:0]         group_first_t2;
  logic               context_load;
  logic               pass_first_t2;
  logic               pass_last_t2;
  logic [3:0]         row_en_t2;
  logic [3:0]         read_load;
  logic               read_live;
  logic [1:0]         read_row;
  logic [1:0]         read_column;
  logic [8:1]         stage_live;
  logic [1:0]         select_row;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] write_enable;
  logic               context_pass_first;
  logic               context_pass_last;
  logic [3:0]         context_row_en;

  tile_control u_control (
    .clk               (tile_clk),
    .reset             (reset),
    .op_valid          (op_valid),
    .op_group_first    (op_group_first),
    .op_group_last     (op_group_last),
    .op_pass_first     (op_pass_first),
    .op_pass_last      (op_pass_last),
    .op_row_en         (op_row_en),
    .context_pass_last (context_pass_last),
    .context_row_en    (context_row_en),
    .row_valid_t0      (row_valid_t0),
    .row_valid_t1      (row_valid_t1),
    .row_valid_t2      (row_valid_t2),
    .handoff_load      (handoff_load),
    .group_first_t2    (group_first_t2),
    .context_load      (context_load),
    .pass_first_t2     (pass_first_t2),
    .pass_last_t2      (pass_last_t2),
    .row_en_t2         (row_en_t2),
    .read_load         (read_load),
    .read_live         (read_live),
    .read_row          (read_row),
    .read_column       (read_column),
    .stage_live        (stage_live),
    .select_row        (select_row),
    .read_select       (read_select),
    .write_enable      (write_enable),
    .res_valid         (res_valid),
    .busy              (busy)
  );

  // T0 INPUT REGISTERS
  logic [3:0][15:0]   activation;
  logic [16*COLS-1:0] weight;
  logic [31:0]        token_scale;
  logic [8*COLS-1:0]  column_scale;

  tile_input u_input (
    .clk            (tile_clk),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_act         (op_act),
    .op_wgt         (op_wgt),
    .op_group_first (op_group_first),
    .op_group_last  (op_group_last),
    .op_pass_first  (op_pass_first),
    .op_row_en      (op_row_en),
    .scale_token    (scale_token),
    .scale_column   (scale_column),
    .activation     (activation),
    .weight         (weight),
    .token_scale    (token_scale),
    .column_scale   (column_scale)
  );

  // T1 TO T3 ROW SLICES
  logic [3:0][COLS-1:0][43:0] handoff_sum;
  logic [3:0][COLS-1:0]       handoff_nan;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [COLS-1:0][1:0][10:0] product;
    logic [COLS-1:0][1:0][2:0]  shift;
    logic [COLS-1:0][1:0]       sign;
    logic [COLS-1:0]            nan;
    logic [COLS-1:0][37:0]      pair;
    logic [COLS-1:0]            pair_carry;
    logic [COLS-1:0]            pair_nan;

    tile_decode u_decode (
      .clk        (tile_clk),
      .scan_en    (scan_en),
      .enable     (row_valid_t0[r]),
      .activation (activation[r]),
      .weight     (weight),
      .product    (product),
      .shift      (shift),
      .sign       (sign),
      .nan        (nan)
    );

    tile_align u_align (
      .clk        (tile_clk),
      .scan_en    (scan_en),
      .enable     (row_valid_t1[r]),
      .product    (product),
      .shift      (shift),
      .sign       (sign),
      .nan        (nan),
      .pair       (pair),
      .pair_carry (pair_carry),
      .pair_nan   (pair_nan)
    );

    tile_accumulate u_accumulate (
      .clk               (tile_clk),
      .scan_en           (scan_en),
      .accumulate_enable (row_valid_t2[r]),
      .handoff_enable    (handoff_load[r]),
      .first             (group_first_t2[r]),
      .pair              (pair),
      .pair_carry        (pair_carry),
      .pair_nan          (pair_nan),
      .handoff_sum       (handoff_sum[r]),
      .handoff_nan       (handoff_nan[r])
    );
  end

  // GROUP CONTEXT
  logic [31:0]       context_token_scale;
  logic [8*COLS-1:0] context_column_scale;

  tile_context u_context (
    .clk                  (tile_clk),
    .scan_en              (scan_en),
    .reset                (reset),
    .load                 (context_load),
    .pass_first           (pass_first_t2),
    .pass_last            (pass_last_t2),
    .row_en               (row_en_t2),
    .token_scale          (token_scale),
    .column_scale         (column_scale),
    .context_pass_first   (context_pass_first),
    .context_pass_last    (context_pass_last),
    .context_row_en       (context_row_en),
    .context_token_scale  (context_token_scale),
    .context_column_scale (context_column_scale)
  );

  // PROMOTION
  logic [41:0] magnitude;
  logic        magnitude_sign;
  logic        magnitude_nan;
  logic [8:0]  scale_sum;
  logic        first_p2;
  logic        first_p3;
  logic [31:0] value;
  logic        value_nan;
  logic        value_inf;
  logic [31:0] operand;

  tile_select u_select (
    .clk                  (tile_clk),
    .scan_en              (scan_en),
    .read_load            (read_load),
    .read_live            (read_live),
    .select_live          (stage_live[1]),
    .read_row             (read_row),
    .read_column          (read_column),
    .select_row           (select_row),
    .handoff_sum          (handoff_sum),
    .handoff_nan          (handoff_nan),
    .context_pass_first   (context_pass_first),
    .context_token_scale  (context_token_scale),
    .context_column_scale (context_column_scale),
    .magnitude            (magnitude),
    .sign                 (magnitude_sign),
    .nan                  (magnitude_nan),
    .scale_sum            (scale_sum),
    .first                (first_p2)
  );

  tile_convert u_convert (
    .clk              (tile_clk),
    .scan_en          (scan_en),
    .normalize_live   (stage_live[2]),
    .round_live       (stage_live[3]),
    .magnitude        (magnitude),
    .sign             (magnitude_sign),
    .nan              (magnitude_nan),
    .scale_sum        (scale_sum),
    .first            (first_p2),
    .normalized_first (first_p3),
    .value            (value),
    .value_nan        (value_nan),
    .value_inf        (value_inf)
  );

  tile_accumulator u_accumulator (
    .clk          (tile_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .result       (res_data),
    .read_live    (stage_live[3]),
    .read_select  (read_select),
    .first        (first_p3),
    .operand      (operand)
  );

  // The P9 register of the adder is both the write-back source and the result output.
  tile_fp_add u_fp_add (
    .clk        (tile_clk),
    .scan_en    (scan_en),
    .stage_live (stage_live[8:4]),
    .value      (value),
    .value_nan  (value_nan),
    .value_inf  (value_inf),
    .operand    (operand),
    .result     (res_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
