// Result credits granted by the receiver, reserved a pass at a time by the sequencer.
module mme_result_credit
  import pechora_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset_port,

  input  logic res_credit,      // port
  input  logic reserve,         // the sequencer took ENTRIES credits last cycle
  output logic credits_ok       // at least ENTRIES credits held
);

  // The count saturates, so a receiver that holds more than COUNT_MAX credits
  // outstanding loses the excess instead of wrapping the counter.
  localparam int COUNT_BITS = 12;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic                  credit_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS:0]   count_sum;
  logic [COUNT_BITS-1:0] count_next;
  logic                  ok_q;
  logic                  control_clk;

  // The port register has no reset, so a pulse in the first cycle after reset
  // reaches the counter in the first cycle the counter is out of reset.
  always_ff @(posedge clk)
    credit_q <= res_credit;

  assign count_sum = {1'b0, count_q} + (COUNT_BITS + 1)'(credit_q) - (reserve ? (COUNT_BITS + 1)'(ENTRIES) : '0);
  assign count_next = count_sum[COUNT_BITS] ? COUNT_MAX : count_sum[COUNT_BITS-1:0];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (credit_q | reserve | reset_port),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Reservations are at least 18 reads apart, so ok_q may lag a reservation by a cycle.
  always_ff @(posedge control_clk)
    if (reset_port) begin
      count_q <= '0;
      ok_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ok_q <= count_next >= COUNT_BITS'(ENTRIES);
    end

  assign credits_ok = ok_q;

endmodule
