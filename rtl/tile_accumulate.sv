// Group accumulators and handoff registers of one token row (stage T3).
module tile_accumulate
  import pechora_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   accumulate_enable,
  input  logic                   handoff_enable,
  input  logic                   first,            // first beat of a group
  input  logic [COLS-1:0][37:0]  pair,
  input  logic [COLS-1:0]        pair_carry,
  input  logic [COLS-1:0]        pair_nan,
  output logic [COLS-1:0][43:0]  handoff_sum,
  output logic [COLS-1:0]        handoff_nan
);

  logic accumulate_clk;
  logic handoff_clk;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (handoff_enable),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  // ACCUMULATE LOOP
  // The group clear gates the feedback before the adder, so the adder output goes straight to
  // both the accumulator and the handoff register.
  logic [COLS-1:0][43:0] sum;
  logic [COLS-1:0][43:0] sum_next;
  logic [COLS-1:0]       nan_sum;
  logic [COLS-1:0]       nan_next;

  for (genvar m = 0; m < COLS; m++) begin : g_column
    assign sum_next[m] = (sum[m] & {44{~first}}) + {{6{pair[m][37]}}, pair[m]} + {43'd0, pair_carry[m]};
    assign nan_next[m] = (nan_sum[m] & ~first) | pair_nan[m];
  end

  always_ff @(posedge accumulate_clk) begin
    sum <= sum_next;
    nan_sum <= nan_next;
  end

  // HANDOFF
  always_ff @(posedge handoff_clk) begin
    handoff_sum <= sum_next;
    handoff_nan <= nan_next;
  end

endmodule
