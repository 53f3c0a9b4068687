// E4M3 decode and significand products of one token row (stage T1).
module tile_decode
  import pechora_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [15:0]                activation,   // element k in [8k +: 8]
  input  logic [16*COLS-1:0]         weight,       // column m, element k in [16m + 8k +: 8]
  output logic [COLS-1:0][1:0][10:0] product,      // already shifted by the low two bits of the exponent sum
  output logic [COLS-1:0][1:0][2:0]  shift,        // rest of the shift, in steps of four
  output logic [COLS-1:0][1:0]       sign,
  output logic [COLS-1:0]            nan
);

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // ELEMENT DECODE
  logic [1:0][3:0] act_exponent;
  logic [1:0][3:0] act_significand;
  logic [1:0]      act_zero;
  logic [1:0]      act_nan;

  for (genvar k = 0; k < 2; k++) begin : g_act
    assign act_exponent[k] = activation[8*k + 3 +: 4];
    assign act_significand[k] = {1'b1, activation[8*k +: 3]};
    assign act_zero[k] = act_exponent[k] == 4'd0;
    assign act_nan[k] = &activation[8*k +: 7];
  end

  logic [COLS-1:0][1:0][3:0] wgt_exponent;
  logic [COLS-1:0][1:0][3:0] wgt_significand;
  logic [COLS-1:0][1:0]      wgt_zero;
  logic [COLS-1:0][1:0]      wgt_nan;

  for (genvar m = 0; m < COLS; m++) begin : g_wgt
    for (genvar k = 0; k < 2; k++) begin : g_element
      assign wgt_exponent[m][k] = weight[16*m + 8*k + 3 +: 4];
      assign wgt_significand[m][k] = {1'b1, weight[16*m + 8*k +: 3]};
      assign wgt_zero[m][k] = wgt_exponent[m][k] == 4'd0;
      assign wgt_nan[m][k] = &weight[16*m + 8*k +: 7];
    end
  end

  // PRODUCTS
  // A zero operand forces the significand product to zero, so the shift and sign need no flush.
  // The first two steps of the alignment shift are taken here, where the multiplier leaves time.
  for (genvar m = 0; m < COLS; m++) begin : g_column
    logic [1:0][7:0]  significand_product;
    logic [1:0][4:0]  exponent_sum;
    logic [1:0][10:0] product_next;
    logic [1:0]       sign_next;

    for (genvar k = 0; k < 2; k++) begin : g_element
      assign significand_product[k] = (act_zero[k] | wgt_zero[m][k]) ? 8'd0 : act_significand[k] * wgt_significand[m][k];
      assign exponent_sum[k] = {1'b0, act_exponent[k]} + {1'b0, wgt_exponent[m][k]} - 5'd2;
      assign product_next[k] = {3'd0, significand_product[k]} << exponent_sum[k][1:0];
      assign sign_next[k] = activation[8*k + 7] ^ weight[16*m + 8*k + 7];
    end

    always_ff @(posedge row_clk) begin
      product[m] <= product_next;
      shift[m][0] <= exponent_sum[0][4:2];
      shift[m][1] <= exponent_sum[1][4:2];
      sign[m] <= sign_next;
      nan[m] <= (|act_nan) | (|wgt_nan[m]);
    end
  end

endmodule
