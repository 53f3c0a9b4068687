// Port registers, credit accounting and buffer write of one input stream.
module mme_ingress
  import pechora_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_port,
  input  logic                credit_open,

  // STREAM PORTS
  input  logic                beat_valid,
  input  logic                beat_last,
  input  logic [64*LANES-1:0] beat_data,
  output logic                credit,

  // BUFFER WRITE
  input  logic                freed,          // one buffer entry freed by the sequencer
  output logic                write_valid,
  output logic                write_last,
  output logic [64*LANES-1:0] write_data,
  output logic                error            // beat without credit
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // PORT REGISTERS
  // valid_q has no reset, so a beat presented in the first cycle after reset
  // reaches the credit check and raises the error.
  logic valid_q;

  always_ff @(posedge clk)
    valid_q <= beat_valid;

  // These gates take the valid port itself as enable, not a register one cycle
  // ahead. The input budget leaves about half a period for the enable to reach
  // the gate, which needs it only before the rising edge.
  logic [LANES-1:0] lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane])
      data_q <= beat_data[64*lane +: 64];

    assign write_data[64*lane +: 64] = data_q;
  end

  always_ff @(posedge lane_clk[0])
    write_last <= beat_last;

  // CREDITS
  // owed_q counts credits not yet sent, granted_q those sent and not yet used.
  // A pulse counts towards granted_q two cycles later, so a beat presented in
  // the cycle of its own pulse finds no credit.
  logic [COUNT_BITS-1:0] owed_q;
  logic [COUNT_BITS-1:0] granted_q;
  logic [COUNT_BITS-1:0] granted_next;
  logic                  credit_q;
  logic                  credit_seen_q;
  logic                  held_q;
  logic                  error_q;
  logic                  owed_any;
  logic                  pulse;
  logic                  accept;
  logic                  control_clk;

  assign owed_any = |owed_q;
  assign pulse = credit_open & owed_any;
  assign accept = valid_q & held_q;
  assign granted_next = granted_q + COUNT_BITS'(credit_seen_q) - COUNT_BITS'(accept);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (valid_q | freed | owed_any | credit_q | credit_seen_q | reset_port),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    if (reset_port) begin
      owed_q <= COUNT_BITS'(BUFFER_DEPTH);
      granted_q <= '0;
      credit_q <= 1'b0;
      credit_seen_q <= 1'b0;
      held_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      owed_q <= owed_q + COUNT_BITS'(freed) - COUNT_BITS'(pulse);
      granted_q <= granted_next;
      credit_q <= pulse;
      credit_seen_q <= credit_q;
      held_q <= granted_next != '0;
      error_q <= valid_q & ~held_q;
    end

  assign credit = credit_q;
  assign write_valid = accept;
  assign error = error_q;

endmodule
