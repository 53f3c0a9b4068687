// Group sum to scaled FP32 (P3 normalize, P4 round and scale).
module tile_convert (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        normalize_live,   // P2 holds a live entry
  input  logic        round_live,       // P3 holds a live entry
  input  logic [41:0] magnitude,
  input  logic        sign,
  input  logic        nan,
  input  logic [8:0]  scale_sum,
  input  logic        first,
  output logic        normalized_first,
  output logic [31:0] value,
  output logic        value_nan,
  output logic        value_inf
);

  // NORMALIZE
  logic        normalize_clk;
  logic [5:0]  count;
  logic        count_zero;
  logic [41:0] normalized;
  logic [5:0]  normalized_count;
  logic        normalized_zero;
  logic        normalized_sign;
  logic        normalized_nan;
  logic [9:0]  exponent_base;

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (normalize_live),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  tile_lzc u_lzc (
    .value ({magnitude, 22'd0}),
    .count (count),
    .zero  (count_zero)
  );

  // A normalized sum with its leading one at bit 41 weighs 2^(23 - count), which gives the
  // biased exponent scale_sum - 104 - count before rounding.
  always_ff @(posedge normalize_clk) begin
    normalized <= magnitude << count;
    normalized_count <= count;
    normalized_zero <= count_zero;
    normalized_sign <= sign;
    normalized_nan <= nan;
    normalized_first <= first;
    exponent_base <= {1'b0, scale_sum} - 10'd104;
  end

  // ROUND AND SCALE
  logic        round_clk;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] incremented;
  logic [22:0] rounded;
  logic        carry;
  logic [9:0]  exponent;
  logic [7:0]  exponent_field;
  logic        underflow;
  logic        overflow;
  logic [31:0] value_next;

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_live),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  assign significand = normalized[41:18];
  assign guard = normalized[17];
  assign sticky = |normalized[16:0];
  assign round_up = guard & (sticky | significand[0]);
  // The increment does not wait for the sticky bit, which only selects. The significand is
  // normalized, so rounding carries out only from all ones.
  assign incremented = significand[22:0] + 23'd1;
  assign rounded = round_up ? incremented : significand[22:0];
  assign carry = round_up & (&significand);

  // Both outcomes of the rounding carry are prepared so the carry only selects.
  assign exponent = exponent_base - {4'd0, normalized_count};
  assign exponent_field = exponent[7:0] + {7'd0, carry};
  assign underflow = carry ? exponent[9] : (exponent[9] | (exponent == 10'd0));
  assign overflow = ~exponent[9] & (exponent[8] | (carry ? &exponent[7:1] : &exponent[7:0]));

  always_comb begin
    if (normalized_nan)
      value_next = 32'h7FC00000;
    else if (normalized_zero)
      value_next = 32'h00000000;
    else if (underflow)
      value_next = {normalized_sign, 31'd0};
    else if (overflow)
      value_next = {normalized_sign, 8'hFF, 23'd0};
    else
      value_next = {normalized_sign, exponent_field, rounded};
  end

  always_ff @(posedge round_clk) begin
    value <= value_next;
    value_nan <= normalized_nan;
    value_inf <= ~normalized_nan & ~normalized_zero & ~underflow & overflow;
  end

endmodule
