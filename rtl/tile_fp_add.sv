// FP32 add of the scaled group value into its accumulator entry (P5 to P9).
module tile_fp_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [8:4]  stage_live,      // stage k holds a live entry
  input  logic [31:0] value,
  input  logic        value_nan,
  input  logic        value_inf,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  logic [9:5] stage_clk;

  for (genvar k = 5; k <= 9; k++) begin : g_stage_gate
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_live[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // P5 ORDER BY MAGNITUDE
  // The accumulator only ever holds zero, normal numbers, infinity or the canonical NaN.
  logic [7:0]  operand_exponent;
  logic        operand_special;
  logic        operand_nan;
  logic        operand_inf;
  logic        operand_bigger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  difference;

  assign operand_exponent = operand[30:23];
  assign operand_special = &operand_exponent;
  assign operand_nan = operand_special & (|operand[22:0]);
  assign operand_inf = operand_special & ~(|operand[22:0]);
  assign operand_bigger = operand[30:0] >= value[30:0];
  assign larger = operand_bigger ? operand : value;
  assign smaller = operand_bigger ? value[30:0] : operand[30:0];
  assign difference = operand_bigger ? (operand_exponent - value[30:23]) : (value[30:23] - operand_exponent);

  logic        sign_p5;
  logic [7:0]  exponent_p5;
  logic [23:0] larger_significand_p5;
  logic [23:0] smaller_significand_p5;
  logic [7:0]  difference_p5;
  logic        subtract_p5;
  logic        nan_p5;
  logic        inf_p5;
  logic        inf_sign_p5;

  always_ff @(posedge stage_clk[5]) begin
    sign_p5 <= larger[31];
    exponent_p5 <= larger[30:23];
    larger_significand_p5 <= {|larger[30:23], larger[22:0]};
    smaller_significand_p5 <= {|smaller[30:23], smaller[22:0]};
    difference_p5 <= difference;
    subtract_p5 <= operand[31] ^ value[31];
    nan_p5 <= operand_nan | value_nan | (operand_inf & value_inf & (operand[31] ^ value[31]));
    inf_p5 <= operand_inf | value_inf;
    inf_sign_p5 <= operand_inf ? operand[31] : value[31];
  end

  // P6 ALIGN
  // A shift of 27 already moves every bit of the smaller significand into the sticky bit.
  logic [4:0]  align_shift;
  logic [50:0] shifted;

  assign align_shift = (difference_p5 > 8'd27) ? 5'd27 : difference_p5[4:0];
  assign shifted = {smaller_significand_p5, 27'd0} >> align_shift;

  logic        sign_p6;
  logic [7:0]  exponent_p6;
  logic [23:0] larger_significand_p6;
  logic [25:0] aligned_p6;         // significand, guard and round bits
  logic        sticky_p6;
  logic        subtract_p6;
  logic        nan_p6;
  logic        inf_p6;
  logic        inf_sign_p6;

  always_ff @(posedge stage_clk[6]) begin
    sign_p6 <= sign_p5;
    exponent_p6 <= exponent_p5;
    larger_significand_p6 <= larger_significand_p5;
    aligned_p6 <= shifted[50:25];
    sticky_p6 <= |shifted[24:0];
    subtract_p6 <= subtract_p5;
    nan_p6 <= nan_p5;
    inf_p6 <= inf_p5;
    inf_sign_p6 <= inf_sign_p5;
  end

  // P7 ADD
  // The larger magnitude is the augend, so a subtraction never goes negative.
  logic [27:0] augend;
  logic [27:0] addend;

  assign augend = {1'b0, larger_significand_p6, 3'b000};
  assign addend = {1'b0, aligned_p6, sticky_p6} ^ {28{subtract_p6}};

  logic        sign_p7;
  logic [7:0]  exponent_p7;
  logic [27:0] sum_p7;
  logic        subtract_p7;
  logic        nan_p7;
  logic        inf_p7;
  logic        inf_sign_p7;

  always_ff @(posedge stage_clk[7]) begin
    sign_p7 <= sign_p6;
    exponent_p7 <= exponent_p6;
    sum_p7 <= augend + addend + {27'd0, subtract_p6};
    subtract_p7 <= subtract_p6;
    nan_p7 <= nan_p6;
    inf_p7 <= inf_p6;
    inf_sign_p7 <= inf_sign_p6;
  end

  // P8 NORMALIZE
  // One count covers both cases: a carry out gives a count of 0 and a right shift by one,
  // cancellation gives a left shift.
  logic [5:0]  count;
  logic        sum_zero;
  logic [27:0] normalized;

  tile_lzc u_lzc (
    .value ({sum_p7, 36'd0}),
    .count (count),
    .zero  (sum_zero)
  );

  assign normalized = sum_p7 << count;

  logic        sign_p8;
  logic [23:0] significand_p8;
  logic        guard_p8;
  logic        sticky_p8;
  logic [9:0]  exponent_p8;
  logic        zero_p8;
  logic        subtract_p8;
  logic        nan_p8;
  logic        inf_p8;
  logic        inf_sign_p8;

  always_ff @(posedge stage_clk[8]) begin
    sign_p8 <= sign_p7;
    significand_p8 <= normalized[27:4];
    guard_p8 <= normalized[3];
    sticky_p8 <= |normalized[2:0];
    exponent_p8 <= {2'b00, exponent_p7} + 10'd1 - {4'd0, count};
    zero_p8 <= sum_zero;
    subtract_p8 <= subtract_p7;
    nan_p8 <= nan_p7;
    inf_p8 <= inf_p7;
    inf_sign_p8 <= inf_sign_p7;
  end

  // P9 ROUND AND PACK
  logic        round_up;
  logic [22:0] incremented;
  logic [22:0] rounded;
  logic        carry;
  logic [7:0]  exponent_field;
  logic        underflow;
  logic        overflow;
  logic [31:0] result_next;

  assign round_up = guard_p8 & (sticky_p8 | significand_p8[0]);
  // The increment does not wait for the sticky bit, which only selects. The significand is
  // normalized, so rounding carries out only from all ones.
  assign incremented = significand_p8[22:0] + 23'd1;
  assign rounded = round_up ? incremented : significand_p8[22:0];
  assign carry = round_up & (&significand_p8);
  assign exponent_field = exponent_p8[7:0] + {7'd0, carry};
  assign underflow = carry ? exponent_p8[9] : (exponent_p8[9] | (exponent_p8 == 10'd0));
  assign overflow = ~exponent_p8[9] & (exponent_p8[8] | (carry ? &exponent_p8[7:1] : &exponent_p8[7:0]));

  // An exact zero is +0 unless both operands were -0.
  always_comb begin
    if (nan_p8)
      result_next = 32'h7FC00000;
    else if (inf_p8)
      result_next = {inf_sign_p8, 8'hFF, 23'd0};
    else if (zero_p8)
      result_next = {sign_p8 & ~subtract_p8, 31'd0};
    else if (underflow)
      result_next = {sign_p8, 31'd0};
    else if (overflow)
      result_next = {sign_p8, 8'hFF, 23'd0};
    else
      result_next = {sign_p8, exponent_field, rounded};
  end

  always_ff @(posedge stage_clk[9])
    result <= result_next;

endmodule
