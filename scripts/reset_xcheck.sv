// Four-state harness that holds reset with idle inputs and watches the control outputs for unknowns.
`timescale 1ns/1ps

module reset_xcheck;

  import pechora_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int OUTPUTS = 5;

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic                   rst_n = 1'b0;
  logic                   act_credit;
  logic                   wgt_credit;
  logic                   res_valid;
  logic                   res_last;
  logic [127:0]           res_data;
  logic                   err_framing;
  logic [SCAN_CHAINS-1:0] scan_out;

  pechora_mme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (1'b0),
    .act_last    (1'b0),
    .act_data    (128'b0),
    .act_credit  (act_credit),
    .wgt_valid   (1'b0),
    .wgt_last    (1'b0),
    .wgt_data    (256'b0),
    .wgt_credit  (wgt_credit),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_credit  (1'b0),
    .err_framing (err_framing),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // CHECK
  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
  logic [OUTPUTS-1:0] watched;
  logic [OUTPUTS-1:0] reported = '0;
  string              names [OUTPUTS] = '{"act_credit", "wgt_credit", "res_valid", "res_last", "err_framing"};
  int                 unknown_cycles = 0;

  assign watched = {act_credit, wgt_credit, res_valid, res_last, err_framing};

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(watched))
        unknown_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(watched[OUTPUTS-1-index]) && !reported[index]) begin
          $display("reset_xcheck: %s is %b in cycle %0d after reset", names[index], watched[OUTPUTS-1-index], cycle);
          reported[index] = 1'b1;
        end
      end
    end

    if (unknown_cycles == 0)
      $display("reset_xcheck: PASS %0d control outputs known in all %0d cycles after a %0d-cycle reset",
               OUTPUTS, CHECK_CYCLES, RESET_CYCLES);
    else
      $display("reset_xcheck: FAIL control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, CHECK_CYCLES);
    $finish;
  end

endmodule
