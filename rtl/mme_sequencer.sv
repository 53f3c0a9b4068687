// Lockstep reader of the operand buffers with framing, drop phase and result credit reservation.
module mme_sequencer
  import pechora_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset_strip,

  // BUFFERS
  input  logic                 act_write,
  input  logic                 wgt_write,
  input  logic                 act_nonempty,
  input  logic                 act_head_last,
  input  logic                 wgt_nonempty,
  input  logic                 wgt_head_last,
  output logic                 busy,
  output logic                 act_consume,
  output logic                 wgt_consume,
  output logic [TILE_ROWS-1:0] act_read_lanes,
  output logic                 wgt_read,

  // DECODER AND CREDITS
  input  logic [7:0]           groups_minus1,
  input  logic                 credits_ok,
  output logic                 reserve,
  output logic                 act_freed,
  output logic                 wgt_freed,
  output logic                 error,

  // SCALE BANKS
  output logic                 bank_read,
  output logic [7:0]           read_group,

  // READ STAGE TO THE FEEDERS
  output logic [TILE_ROWS-1:0] s1_act_lanes,
  output logic                 s1_wgt,
  output logic                 s1_bank,
  output logic                 s1_config,
  output logic                 s1_scale,
  output logic                 s1_operand,
  output logic                 s1_group_first,
  output logic                 s1_group_last,
  output logic                 s1_pass_first,
  output logic                 s1_pass_last
);

  typedef enum logic [1:0] {
    HEAD    = 2'd0,
    SCALE   = 2'd1,
    OPERAND = 2'd2
  } phase_t;

  phase_t     phase_q;
  logic [7:0] scale_q;            // scale pairs read in this pass
  logic       scale_unchecked_q;  // scale pair 0 was read before G was known
  logic [7:0] group_q;
  logic [3:0] beat_q;
  logic       wgt_head_q;         // no weight beat of this pass read yet
  logic       act_aligned_q;
  logic       wgt_aligned_q;
  logic       busy_q;

  // DECISION
  logic groups_known;
  logic wgt_dropping;
  logic act_drop;
  logic wgt_drop;
  logic config_read;
  logic pair_ready;
  logic scale_over;
  logic as_operand;
  logic last_group;
  logic scale_last;
  logic need_credit;
  logic pair_read;
  logic scale_read;
  logic operand_read;
  logic beat_last;
  logic pass_end;
  logic act_mismatch;
  logic wgt_mismatch;

  // G is unknown while the configuration beat is in the read stage. It comes
  // from the feeder register by the decoder's bypass one cycle later.
  assign groups_known = ~s1_config;

  assign wgt_dropping = wgt_head_q & ~wgt_aligned_q;
  assign act_drop = (phase_q == HEAD) & ~act_aligned_q & act_nonempty;
  assign wgt_drop = wgt_dropping & wgt_nonempty;
  assign config_read = (phase_q == HEAD) & act_aligned_q & act_nonempty;
  assign pair_ready = (phase_q != HEAD) & act_nonempty & wgt_nonempty & ~wgt_dropping;

  // A single-group pass whose first scale pair was read blind: the pair after
  // it is operand beat 0. group_q and beat_q are still 0 here.
  assign scale_over = (phase_q == SCALE) & scale_unchecked_q & (groups_minus1 == 8'd0);
  assign as_operand = (phase_q == OPERAND) | scale_over;
  assign last_group = group_q == groups_minus1;
  assign scale_last = groups_known & (scale_q == groups_minus1);
  assign beat_last = &beat_q;

  assign need_credit = as_operand & (beat_q == 4'd0) & last_group;
  assign pair_read = pair_ready & (~need_credit | credits_ok);
  assign scale_read = pair_read & ~as_operand;
  assign operand_read = pair_read & as_operand;
  assign pass_end = operand_read & beat_last & last_group;

  // The expected last bit is 1 only on the final operand beat of the pass.
  assign act_mismatch = (config_read & act_head_last) | (pair_read & (act_head_last != pass_end));
  assign wgt_mismatch = pair_read & (wgt_head_last != pass_end);

  assign act_consume = act_drop | config_read | pair_read;
  assign wgt_consume = wgt_drop | pair_read;
  assign act_read_lanes = {config_read | operand_read, config_read | pair_read};
  assign wgt_read = pair_read;
  assign bank_read = operand_read & beat_last;
  assign read_group = group_q;

  // BUSY
  // A buffer can only hold data this cycle if it held some or took a write last cycle.
  always_ff @(posedge clk)
    if (reset_strip)
      busy_q <= 1'b0;
    else
      busy_q <= act_nonempty | wgt_nonempty | act_write | wgt_write;

  assign busy = busy_q;

  // STATE
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy_q | reset_strip),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    if (reset_strip) begin
      phase_q <= HEAD;
      scale_q <= '0;
      scale_unchecked_q <= 1'b0;
      group_q <= '0;
      beat_q <= '0;
      wgt_head_q <= 1'b1;
      act_aligned_q <= 1'b1;
      wgt_aligned_q <= 1'b1;
    end else begin
      if (act_consume)
        act_aligned_q <= act_head_last;
      if (wgt_consume)
        wgt_aligned_q <= wgt_head_last;

      if (config_read) begin
        phase_q <= SCALE;
        scale_q <= '0;
        scale_unchecked_q <= 1'b0;
        group_q <= '0;
        beat_q <= '0;
      end

      if (pair_read)
        wgt_head_q <= 1'b0;

      if (scale_read) begin
        scale_q <= scale_q + 1'b1;
        scale_unchecked_q <= ~groups_known;
        if (scale_last)
          phase_q <= OPERAND;
      end

      if (operand_read) begin
        phase_q <= OPERAND;
        scale_unchecked_q <= 1'b0;
        beat_q <= beat_q + 1'b1;
        if (beat_last)
          group_q <= group_q + 1'b1;
      end

      if (pass_end) begin
        phase_q <= HEAD;
        wgt_head_q <= 1'b1;
      end
    end

  // READ STAGE
  always_ff @(posedge control_clk)
    if (reset_strip) begin
      s1_act_lanes <= '0;
      s1_wgt <= 1'b0;
      s1_bank <= 1'b0;
      s1_config <= 1'b0;
      s1_scale <= 1'b0;
      s1_operand <= 1'b0;
      s1_group_first <= 1'b0;
      s1_group_last <= 1'b0;
      s1_pass_first <= 1'b0;
      s1_pass_last <= 1'b0;
      act_freed <= 1'b0;
      wgt_freed <= 1'b0;
      reserve <= 1'b0;
      error <= 1'b0;
    end else begin
      s1_act_lanes <= act_read_lanes;
      s1_wgt <= wgt_read;
      s1_bank <= bank_read;
      s1_config <= config_read;
      s1_scale <= scale_read;
      s1_operand <= operand_read;
      s1_group_first <= operand_read & (beat_q == 4'd0);
      s1_group_last <= operand_read & beat_last;
      s1_pass_first <= operand_read & (group_q == 8'd0);
      s1_pass_last <= operand_read & last_group;
      act_freed <= act_consume;
      wgt_freed <= wgt_consume;
      reserve <= pair_read & need_credit;
      error <= act_mismatch | wgt_mismatch;
    end

endmodule
