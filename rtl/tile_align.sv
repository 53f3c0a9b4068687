// Product alignment and pair sum of one token row (stage T2).
module tile_align
  import pechora_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [COLS-1:0][1:0][10:0] product,
  input  logic [COLS-1:0][1:0][2:0]  shift,
  input  logic [COLS-1:0][1:0]       sign,
  input  logic [COLS-1:0]            nan,
  output logic [COLS-1:0][37:0]      pair,         // two's complement, units of 2^-18
  output logic [COLS-1:0]            pair_carry,   // still owed +1 of the second negation
  output logic [COLS-1:0]            pair_nan
);

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Each term is held as its ones' complement when negative. The first +1 enters here as the
  // carry-in, the second is passed on to the accumulate adder.
  for (genvar m = 0; m < COLS; m++) begin : g_column
    logic [1:0][35:0] magnitude;
    logic [1:0][37:0] term;
    logic [37:0]      pair_next;

    for (genvar k = 0; k < 2; k++) begin : g_element
      assign magnitude[k] = {25'd0, product[m][k]} << {shift[m][k], 2'b00};
      assign term[k] = {2'b00, magnitude[k]} ^ {38{sign[m][k]}};
    end

    assign pair_next = term[0] + term[1] + {37'd0, sign[m][0]};

    always_ff @(posedge row_clk) begin
      pair[m] <= pair_next;
      pair_carry[m] <= sign[m][1];
      pair_nan[m] <= nan[m];
    end
  end

endmodule
