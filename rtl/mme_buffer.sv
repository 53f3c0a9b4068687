// Operand FIFO of one input stream: register file lanes and the last bit of every entry.
module mme_buffer
  import pechora_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_strip,

  // WRITE
  input  logic                write_valid,
  input  logic                write_last,
  input  logic [64*LANES-1:0] write_data,

  // READ
  input  logic                read_busy,      // the sequencer may consume this cycle
  input  logic                consume,
  input  logic [LANES-1:0]    read_lanes,
  output logic                nonempty,
  output logic                head_last,
  output logic [64*LANES-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH);
  localparam int GROUP_ENTRIES = 16;
  localparam int GROUP_BITS = $clog2(GROUP_ENTRIES);
  localparam int GROUPS = BUFFER_DEPTH / GROUP_ENTRIES;

  // POINTERS
  logic [ADDRESS_BITS:0]   write_pointer_q;
  logic [ADDRESS_BITS:0]   read_pointer_q;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (write_valid | read_busy | reset_strip),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk)
    if (reset_strip) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (write_valid)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (consume)
        read_pointer_q <= read_pointer_q + 1'b1;
    end

  assign write_address = write_pointer_q[ADDRESS_BITS-1:0];
  assign read_address = read_pointer_q[ADDRESS_BITS-1:0];
  assign nonempty = write_pointer_q != read_pointer_q;

  // LAST BITS
  logic [BUFFER_DEPTH-1:0] last_q;

  for (genvar slice = 0; slice < GROUPS; slice++) begin : g_last
    logic                     group_write;
    logic                     group_clk;
    logic [GROUP_ENTRIES-1:0] entry_q;

    assign group_write = write_valid & (write_address[ADDRESS_BITS-1:GROUP_BITS] == (ADDRESS_BITS - GROUP_BITS)'(slice));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk)
      entry_q[write_address[GROUP_BITS-1:0]] <= write_last;

    assign last_q[GROUP_ENTRIES*slice +: GROUP_ENTRIES] = entry_q;
  end

  assign head_last = last_q[read_address];

  // REGISTER FILES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    regfile_128x64 u_regfile (
      .clk           (clk),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data[64*lane +: 64]),
      .read_enable   (read_lanes[lane]),
      .read_address  (read_address),
      .read_data     (read_data[64*lane +: 64])
    );
  end

endmodule
