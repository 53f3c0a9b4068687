// Group context register, loaded with the handoff and read by the promotion pipe.
module tile_context
  import pechora_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 load,
  input  logic                 pass_first,
  input  logic                 pass_last,
  input  logic [3:0]           row_en,
  input  logic [31:0]          token_scale,
  input  logic [8*COLS-1:0]    column_scale,
  output logic                 context_pass_first,
  output logic                 context_pass_last,
  output logic [3:0]           context_row_en,
  output logic [31:0]          context_token_scale,
  output logic [8*COLS-1:0]    context_column_scale
);

  logic context_clk;

  // The flags have a reset, so the gate also opens in reset.
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // FLAGS
  always_ff @(posedge context_clk) begin
    if (reset) begin
      context_pass_first <= 1'b0;
      context_pass_last <= 1'b0;
      context_row_en <= 4'd0;
    end else begin
      context_pass_first <= pass_first;
      context_pass_last <= pass_last;
      context_row_en <= row_en;
    end
  end

  // SCALES
  always_ff @(posedge context_clk) begin
    context_token_scale <= token_scale;
    context_column_scale <= column_scale;
  end

endmodule
