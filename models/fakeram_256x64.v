// Behavioural model of the fakeram_256x64 macro for simulation.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // The output holds through write and idle cycles.
  always @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];

endmodule
