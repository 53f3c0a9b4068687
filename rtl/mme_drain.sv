// Result drain: tile results to BF16 result beats on a fixed schedule per pass.
module mme_drain
  import pechora_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              reset_strip,

  input  logic                              pass_done,    // last beat of a pass on the tile ports
  input  logic [TOKENS-1:0]                 drain_mask,
  output logic                              take,

  // TILES
  input  logic [TILE_ROWS*TILE_COLUMNS-1:0]        tile_valid,
  input  logic [TILE_ROWS*TILE_COLUMNS-1:0][31:0]  tile_data,

  // RESULT PORTS
  output logic                              res_valid,
  output logic                              res_last,
  output logic [16*TILE_ROWS*TILE_COLUMNS-1:0] res_data
);

  localparam int TILES = TILE_ROWS * TILE_COLUMNS;
  localparam int COLUMN_BITS = $clog2(COLS);

  function automatic logic [15:0] bf16_round(input logic [31:0] value);
    logic nan;
    logic round_up;
    nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'd0);
    round_up = value[15] & (value[16] | (value[14:0] != 15'd0));
    bf16_round = nan ? 16'h7FC0 : value[31:16] + 16'(round_up);
  endfunction

  // LANES
  logic [TILES-1:0][31:0] lane_q;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_lane
    logic        lane_clk;
    logic [31:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_valid[tile]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk)
      value_q <= tile_data[tile];

    assign lane_q[tile] = value_q;
  end

  // SCHEDULE
  // Entry 0 of the pass leaves the tiles TILE_RESULT_LATENCY cycles after
  // pass_done, and every tile sends its 4 * COLS entries in order.
  logic [TILE_RESULT_LATENCY-1:0] delay_q;
  logic                           running_q;
  logic [1:0]                     token_q;
  logic [COLUMN_BITS-1:0]         column_q;
  logic [TOKENS-1:0]              mask_q;
  logic                           valid_q;
  logic                           last_q;
  logic                           final_beat;
  logic                           control_clk;

  assign take = delay_q[TILE_RESULT_LATENCY-1];
  assign final_beat = (token_q == 2'd3) & (column_q == COLUMN_BITS'(COLS - 1));

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (pass_done | (|delay_q) | running_q | valid_q | reset_strip),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    if (reset_strip) begin
      delay_q <= '0;
      running_q <= 1'b0;
      token_q <= '0;
      column_q <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      delay_q <= (delay_q << 1) | TILE_RESULT_LATENCY'(pass_done);
      valid_q <= running_q;
      last_q <= running_q & final_beat;
      if (take) begin
        running_q <= 1'b1;
        token_q <= '0;
        column_q <= '0;
      end else if (running_q) begin
        if (final_beat)
          running_q <= 1'b0;
        if (column_q == COLUMN_BITS'(COLS - 1)) begin
          column_q <= '0;
          token_q <= token_q + 1'b1;
        end else begin
          column_q <= column_q + 1'b1;
        end
      end
    end

  always_ff @(posedge control_clk)
    if (take)
      mask_q <= drain_mask;

  // RESULT REGISTERS
  logic [16*TILES-1:0] data_q;
  logic                data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (running_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Lanes of empty token rows read +0 whatever the tile computed.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_result
    localparam int ROW = tile / TILE_COLUMNS;

    always_ff @(posedge data_clk)
      data_q[16*tile +: 16] <= mask_q[4*ROW + int'(token_q)] ? bf16_round(lane_q[tile]) : 16'h0000;
  end

  assign res_valid = valid_q;
  assign res_last = last_q;
  assign res_data = data_q;

endmodule
