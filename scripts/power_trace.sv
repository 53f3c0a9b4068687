// Wrapper around the testbench that records the design's switching activity for power analysis.
module power_trace;

  pechora_mme_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      $display("power_trace: no +activity=FILE given");
      $finish;
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
