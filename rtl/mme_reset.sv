// Reset pipeline from the rst_n port register to the strip, the tiles and the credit start.
module mme_reset
  import pechora_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic reset_port,      // ingress, credit counters, err_framing
  output logic reset_strip,     // buffers, sequencer, decoder, feeders, scale banks, drain
  output logic tile_rst_n,
  output logic credit_open      // input credits may be sent
);

  localparam int STAGES = RESET_CREDIT_CYCLE - 1;

  // Stage i is first released in cycle i after reset. A credit register loaded
  // once stage RESET_CREDIT_CYCLE - 1 is released pulses the port in cycle
  // RESET_CREDIT_CYCLE.
  logic [STAGES:1] rst_n_q;
  logic            tile_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= {rst_n_q[STAGES-1:1], rst_n};
    tile_rst_n_q <= rst_n_q[2];
  end

  assign reset_port = ~rst_n_q[1];
  assign reset_strip = ~rst_n_q[2];
  assign tile_rst_n = tile_rst_n_q;
  assign credit_open = rst_n_q[STAGES];

endmodule
