// Pechora-MME top level: stream ports, operand buffers, sequencer, feeders, scale banks, drain and the tile array.
module pechora_mme
  import pechora_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ACTIVATION STREAM
  input  logic                   act_valid,
  input  logic                   act_last,
  input  logic [127:0]           act_data,
  output logic                   act_credit,

  // WEIGHT STREAM
  input  logic                   wgt_valid,
  input  logic                   wgt_last,
  input  logic [255:0]           wgt_data,
  output logic                   wgt_credit,

  // RESULT STREAM
  output logic                   res_valid,
  output logic                   res_last,
  output logic [127:0]           res_data,
  input  logic                   res_credit,

  output logic                   err_framing,

  // SCAN
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,    // the top's own chain is stitched in the netlist
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILES = TILE_ROWS * TILE_COLUMNS;

  // RESET
  logic reset_port;
  logic reset_strip;
  logic tile_rst_n;
  logic credit_open;

  mme_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_port  (reset_port),
    .reset_strip (reset_strip),
    .tile_rst_n  (tile_rst_n),
    .credit_open (credit_open)
  );

  // INGRESS
  logic         act_write;
  logic         act_write_last;
  logic [127:0] act_write_data;
  logic         act_freed;
  logic         act_error;
  logic         wgt_write;
  logic         wgt_write_last;
  logic [255:0] wgt_write_data;
  logic         wgt_freed;
  logic         wgt_error;

  mme_ingress #(
    .LANES (TILE_ROWS)
  ) u_act_ingress (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_port  (reset_port),
    .credit_open (credit_open),
    .beat_valid  (act_valid),
    .beat_last   (act_last),
    .beat_data   (act_data),
    .credit      (act_credit),
    .freed       (act_freed),
    .write_valid (act_write),
    .write_last  (act_write_last),
    .write_data  (act_write_data),
    .error       (act_error)
  );

  mme_ingress #(
    .LANES (TILE_COLUMNS)
  ) u_wgt_ingress (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_port  (reset_port),
    .credit_open (credit_open),
    .beat_valid  (wgt_valid),
    .beat_last   (wgt_last),
    .beat_data   (wgt_data),
    .credit      (wgt_credit),
    .freed       (wgt_freed),
    .write_valid (wgt_write),
    .write_last  (wgt_write_last),
    .write_data  (wgt_write_data),
    .error       (wgt_error)
  );

  // OPERAND BUFFERS
  logic                 sequencer_busy;
  logic                 act_consume;
  logic [TILE_ROWS-1:0] act_read_lanes;
  logic                 act_nonempty;
  logic                 act_head_last;
  logic [127:0]         act_read_data;
  logic                 wgt_consume;
  logic                 wgt_read;
  logic                 wgt_nonempty;
  logic                 wgt_head_last;
  logic [255:0]         wgt_read_data;

  mme_buffer #(
    .LANES (TILE_ROWS)
  ) u_act_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_strip (reset_strip),
    .write_valid (act_write),
    .write_last  (act_write_last),
    .write_data  (act_write_data),
    .read_busy   (sequencer_busy),
    .consume     (act_consume),
    .read_lanes  (act_read_lanes),
    .nonempty    (act_nonempty),
    .head_last   (act_head_last),
    .read_data   (act_read_data)
  );

  mme_buffer #(
    .LANES (TILE_COLUMNS)
  ) u_wgt_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_strip (reset_strip),
    .write_valid (wgt_write),
    .write_last  (wgt_write_last),
    .write_data  (wgt_write_data),
    .read_busy   (sequencer_busy),
    .consume     (wgt_consume),
    .read_lanes  ({TILE_COLUMNS{wgt_read}}),
    .nonempty    (wgt_nonempty),
    .head_last   (wgt_head_last),
    .read_data   (wgt_read_data)
  );

  // SEQUENCER
  logic [7:0]           groups_minus1;
  logic                 credits_ok;
  logic                 reserve;
  logic                 sequencer_error;
  logic                 bank_read;
  logic [7:0]           read_group;
  logic [TILE_ROWS-1:0] s1_act_lanes;
  logic                 s1_wgt;
  logic                 s1_bank;
  logic                 s1_config;
  logic                 s1_scale;
  logic                 s1_operand;
  logic                 s1_group_first;
  logic                 s1_group_last;
  logic                 s1_pass_first;
  logic                 s1_pass_last;

  mme_sequencer u_sequencer (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_strip    (reset_strip),
    .act_write      (act_write),
    .wgt_write      (wgt_write),
    .act_nonempty   (act_nonempty),
    .act_head_last  (act_head_last),
    .wgt_nonempty   (wgt_nonempty),
    .wgt_head_last  (wgt_head_last),
    .busy           (sequencer_busy),
    .act_consume    (act_consume),
    .wgt_consume    (wgt_consume),
    .act_read_lanes (act_read_lanes),
    .wgt_read       (wgt_read),
    .groups_minus1  (groups_minus1),
    .credits_ok     (credits_ok),
    .reserve        (reserve),
    .act_freed      (act_freed),
    .wgt_freed      (wgt_freed),
    .error          (sequencer_error),
    .bank_read      (bank_read),
    .read_group     (read_group),
    .s1_act_lanes   (s1_act_lanes),
    .s1_wgt         (s1_wgt),
    .s1_bank        (s1_bank),
    .s1_config      (s1_config),
    .s1_scale       (s1_scale),
    .s1_operand     (s1_operand),
    .s1_group_first (s1_group_first),
    .s1_group_last  (s1_group_last),
    .s1_pass_first  (s1_pass_first),
    .s1_pass_last   (s1_pass_last)
  );

  mme_result_credit u_result_credit (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_port (reset_port),
    .res_credit (res_credit),
    .reserve    (reserve),
    .credits_ok (credits_ok)
  );

  // FEEDERS
  logic [TILE_ROWS-1:0][63:0]    feed_act;
  logic [TILE_COLUMNS-1:0][63:0] feed_wgt;
  logic                          feed_valid;
  logic                          feed_group_first;
  logic                          feed_group_last;
  logic                          feed_pass_first;
  logic                          feed_pass_last;
  logic [TILE_ROWS-1:0][3:0]     feed_row_en;
  logic                          config_beat;
  logic                          scale_beat;
  logic                          pass_done;
  logic [TOKENS-1:0]             pass_mask;

  mme_feeder u_feeder (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_strip    (reset_strip),
    .act_read_data  (act_read_data),
    .wgt_read_data  (wgt_read_data),
    .s1_act_lanes   (s1_act_lanes),
    .s1_wgt         (s1_wgt),
    .s1_config      (s1_config),
    .s1_scale       (s1_scale),
    .s1_operand     (s1_operand),
    .s1_group_first (s1_group_first),
    .s1_group_last  (s1_group_last),
    .s1_pass_first  (s1_pass_first),
    .s1_pass_last   (s1_pass_last),
    .pass_mask      (pass_mask),
    .act            (feed_act),
    .wgt            (feed_wgt),
    .valid          (feed_valid),
    .group_first    (feed_group_first),
    .group_last     (feed_group_last),
    .pass_first     (feed_pass_first),
    .pass_last      (feed_pass_last),
    .row_en         (feed_row_en),
    .config_beat    (config_beat),
    .scale_beat     (scale_beat),
    .pass_done      (pass_done)
  );

  // CONFIGURATION DECODER
  logic              drain_take;
  logic [TOKENS-1:0] drain_mask;
  logic              decoder_error;

  mme_decoder u_decoder (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_strip   (reset_strip),
    .config_beat   (config_beat),
    .config_data   (feed_act),
    .take          (drain_take),
    .groups_minus1 (groups_minus1),
    .pass_mask     (pass_mask),
    .drain_mask    (drain_mask),
    .error         (decoder_error)
  );

  // SCALE BANKS
  logic [TILE_COLUMNS-1:0][8*COLS-1:0] column_scales;
  logic [TILE_ROWS-1:0][31:0]          scale_token;
  logic [TILE_COLUMNS-1:0][8*COLS-1:0] scale_column;

  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column_scales
    assign column_scales[column] = feed_wgt[column][8*COLS-1:0];
  end

  mme_scale_banks u_scale_banks (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_strip   (reset_strip),
    .bank_read     (bank_read),
    .read_group    (read_group),
    .s1_bank       (s1_bank),
    .config_beat   (config_beat),
    .scale_beat    (scale_beat),
    .token_scales  (feed_act[0]),
    .column_scales (column_scales),
    .scale_token   (scale_token),
    .scale_column  (scale_column)
  );

  // TILES
  logic [TILES-1:0]       tile_res_valid;
  logic [TILES-1:0][31:0] tile_res_data;

  pechora_tile u_tile_0_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[0]),
    .op_wgt         (feed_wgt[0][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[0]),
    .scale_token    (scale_token[0]),
    .scale_column   (scale_column[0]),
    .res_valid      (tile_res_valid[0]),
    .res_data       (tile_res_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_0_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[0]),
    .op_wgt         (feed_wgt[1][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[0]),
    .scale_token    (scale_token[0]),
    .scale_column   (scale_column[1]),
    .res_valid      (tile_res_valid[1]),
    .res_data       (tile_res_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_0_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[0]),
    .op_wgt         (feed_wgt[2][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[0]),
    .scale_token    (scale_token[0]),
    .scale_column   (scale_column[2]),
    .res_valid      (tile_res_valid[2]),
    .res_data       (tile_res_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_0_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[0]),
    .op_wgt         (feed_wgt[3][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[0]),
    .scale_token    (scale_token[0]),
    .scale_column   (scale_column[3]),
    .res_valid      (tile_res_valid[3]),
    .res_data       (tile_res_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_1_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[1]),
    .op_wgt         (feed_wgt[0][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[1]),
    .scale_token    (scale_token[1]),
    .scale_column   (scale_column[0]),
    .res_valid      (tile_res_valid[4]),
    .res_data       (tile_res_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_1_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[1]),
    .op_wgt         (feed_wgt[1][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[1]),
    .scale_token    (scale_token[1]),
    .scale_column   (scale_column[1]),
    .res_valid      (tile_res_valid[5]),
    .res_data       (tile_res_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_1_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[1]),
    .op_wgt         (feed_wgt[2][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[1]),
    .scale_token    (scale_token[1]),
    .scale_column   (scale_column[2]),
    .res_valid      (tile_res_valid[6]),
    .res_data       (tile_res_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS])
  );

  pechora_tile u_tile_1_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .op_valid       (feed_valid),
    .op_act         (feed_act[1]),
    .op_wgt         (feed_wgt[3][16*COLS-1:0]),
    .op_group_first (feed_group_first),
    .op_group_last  (feed_group_last),
    .op_pass_first  (feed_pass_first),
    .op_pass_last   (feed_pass_last),
    .op_row_en      (feed_row_en[1]),
    .scale_token    (scale_token[1]),
    .scale_column   (scale_column[3]),
    .res_valid      (tile_res_valid[7]),
    .res_data       (tile_res_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS])
  );

  // The top's own chain is stitched by the flow, so its output is tied low here.
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // DRAIN
  mme_drain u_drain (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_strip (reset_strip),
    .pass_done   (pass_done),
    .drain_mask  (drain_mask),
    .take        (drain_take),
    .tile_valid  (tile_res_valid),
    .tile_data   (tile_res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data)
  );

  // FRAMING ERROR
  logic err_framing_q;

  always_ff @(posedge clk)
    if (reset_port)
      err_framing_q <= 1'b0;
    else
      err_framing_q <= err_framing_q | act_error | wgt_error | sequencer_error | decoder_error;

  assign err_framing = err_framing_q;

endmodule
