// Two-level handoff select, sign-magnitude and scale sum of the promotion pipe (P1, P2).
module tile_select
  import pechora_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [3:0]                  read_load,
  input  logic                        read_live,
  input  logic                        select_live,    // P1 holds a live entry
  input  logic [1:0]                  read_row,
  input  logic [1:0]                  read_column,
  input  logic [1:0]                  select_row,
  input  logic [3:0][COLS-1:0][43:0]  handoff_sum,
  input  logic [3:0][COLS-1:0]        handoff_nan,
  input  logic                        context_pass_first,
  input  logic [31:0]                 context_token_scale,
  input  logic [8*COLS-1:0]           context_column_scale,
  output logic [41:0]                 magnitude,
  output logic                        sign,
  output logic                        nan,
  output logic [8:0]                  scale_sum,
  output logic                        first
);

  // FIRST LEVEL
  // One register per token row, placed by its handoff registers and clocked only while one of
  // the row's entries is read.
  logic [3:0][43:0] row_sum;
  logic [3:0]       row_nan;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        row_clk;
    logic [43:0] level_sum;
    logic        level_nan;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (read_load[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      level_sum <= handoff_sum[r][read_column];
      level_nan <= handoff_nan[r][read_column];
    end

    assign row_sum[r] = level_sum;
    assign row_nan[r] = level_nan;
  end

  // ENTRY CONTEXT
  logic       context_clk;
  logic [7:0] token_scale;
  logic [7:0] column_scale;
  logic       pass_first;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (read_live),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    token_scale <= context_token_scale[8*read_row +: 8];
    column_scale <= context_column_scale[8*read_column +: 8];
    pass_first <= context_pass_first;
  end

  // SECOND LEVEL AND MAGNITUDE
  logic        stage_clk;
  logic [43:0] sum;
  logic        negative;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (select_live),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  assign sum = row_sum[select_row];
  assign negative = sum[43];

  // The group sum stays below 2^41 in magnitude, so the top bits of the absolute value are dropped.
  always_ff @(posedge stage_clk) begin
    magnitude <= 42'((sum ^ {44{negative}}) + {43'd0, negative});
    sign <= negative;
    nan <= row_nan[select_row] | (&token_scale) | (&column_scale);
    scale_sum <= {1'b0, token_scale} + {1'b0, column_scale};
    first <= pass_first;
  end

endmodule
