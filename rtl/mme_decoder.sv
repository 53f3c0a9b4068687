// Configuration decoder: G and token mask of the current pass, and the masks of passes awaiting the drain.
module mme_decoder
  import pechora_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_strip,

  input  logic              config_beat,      // feeder registers hold a configuration beat
  input  logic [127:0]      config_data,
  input  logic              take,             // the drain starts the oldest pass

  output logic [7:0]        groups_minus1,
  output logic [TOKENS-1:0] pass_mask,
  output logic [TOKENS-1:0] drain_mask,
  output logic              error             // reserved bits set
);

  // Masks wait here from their configuration beat until the drain starts
  // the pass. Back-to-back single-group passes keep up to three waiting.
  localparam int QUEUE_DEPTH = 3;

  logic [7:0]                          groups_minus1_q;
  logic [TOKENS-1:0]                   pass_mask_q;
  logic [QUEUE_DEPTH-1:0][TOKENS-1:0]  queue_q;
  logic [1:0]                          push_pointer_q;
  logic [1:0]                          pop_pointer_q;
  logic                                error_q;
  logic                                control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (config_beat | take | error_q | reset_strip),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    if (reset_strip) begin
      push_pointer_q <= '0;
      pop_pointer_q <= '0;
      error_q <= 1'b0;
    end else begin
      error_q <= config_beat & (|config_data[127:16]);
      if (config_beat)
        push_pointer_q <= (push_pointer_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : push_pointer_q + 1'b1;
      if (take)
        pop_pointer_q <= (pop_pointer_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : pop_pointer_q + 1'b1;
    end

  always_ff @(posedge control_clk)
    if (config_beat) begin
      groups_minus1_q <= config_data[7:0];
      pass_mask_q <= config_data[15:8];
      queue_q[push_pointer_q] <= config_data[15:8];
    end

  // The sequencer needs G one cycle before this register holds it.
  assign groups_minus1 = config_beat ? config_data[7:0] : groups_minus1_q;
  assign pass_mask = pass_mask_q;
  assign drain_mask = queue_q[pop_pointer_q];
  assign error = error_q;

endmodule
