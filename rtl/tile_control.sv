// Beat flags, promotion read sequence, slot pipeline and busy bit of the tile.
module tile_control
  import pechora_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                op_valid,
  input  logic                op_group_first,
  input  logic                op_group_last,
  input  logic                op_pass_first,
  input  logic                op_pass_last,
  input  logic [3:0]          op_row_en,
  input  logic                context_pass_last,
  input  logic [3:0]          context_row_en,
  output logic [3:0]          row_valid_t0,      // T1 row gates
  output logic [3:0]          row_valid_t1,      // T2 row gates
  output logic [3:0]          row_valid_t2,      // T3 row gates
  output logic [3:0]          handoff_load,
  output logic [3:0]          group_first_t2,    // one copy per row slice
  output logic                context_load,
  output logic                pass_first_t2,
  output logic                pass_last_t2,
  output logic [3:0]          row_en_t2,
  output logic [3:0]          read_load,         // first-level select gates, one per row
  output logic                read_live,
  output logic [1:0]          read_row,
  output logic [1:0]          read_column,
  output logic [8:1]          stage_live,        // stage k registers hold a live entry
  output logic [1:0]          select_row,        // row of the entry in P2
  output logic [ENTRIES-1:0]  read_select,       // accumulator entry read in P4
  output logic [ENTRIES-1:0]  write_enable,      // accumulator entry written in P10
  output logic                res_valid,
  output logic                busy
);

  // BEAT FLAGS
  logic       valid_t0;
  logic       group_first_t0;
  logic       group_last_t0;
  logic       pass_first_t0;
  logic       pass_last_t0;
  logic [3:0] row_en_t0;
  logic       valid_t1;
  logic       group_first_t1;
  logic       group_last_t1;
  logic       pass_first_t1;
  logic       pass_last_t1;
  logic [3:0] row_en_t1;
  logic       valid_t2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_t0 <= 1'b0;
      group_first_t0 <= 1'b0;
      group_last_t0 <= 1'b0;
      pass_first_t0 <= 1'b0;
      pass_last_t0 <= 1'b0;
      row_en_t0 <= 4'd0;
      row_valid_t0 <= 4'd0;
      valid_t1 <= 1'b0;
      group_first_t1 <= 1'b0;
      group_last_t1 <= 1'b0;
      pass_first_t1 <= 1'b0;
      pass_last_t1 <= 1'b0;
      row_en_t1 <= 4'd0;
      row_valid_t1 <= 4'd0;
      valid_t2 <= 1'b0;
      group_first_t2 <= 4'd0;
      pass_first_t2 <= 1'b0;
      pass_last_t2 <= 1'b0;
      row_en_t2 <= 4'd0;
      row_valid_t2 <= 4'd0;
      handoff_load <= 4'd0;
      context_load <= 1'b0;
    end else begin
      valid_t0 <= op_valid;
      group_first_t0 <= op_group_first;
      group_last_t0 <= op_group_last;
      pass_first_t0 <= op_pass_first;
      pass_last_t0 <= op_pass_last;
      row_en_t0 <= op_row_en;
      row_valid_t0 <= op_row_en & {4{op_valid}};
      valid_t1 <= valid_t0;
      group_first_t1 <= group_first_t0;
      group_last_t1 <= group_last_t0;
      pass_first_t1 <= pass_first_t0;
      pass_last_t1 <= pass_last_t0;
      row_en_t1 <= row_en_t0;
      row_valid_t1 <= row_valid_t0;
      valid_t2 <= valid_t1;
      group_first_t2 <= row_valid_t1 & {4{group_first_t1}};
      pass_first_t2 <= pass_first_t1;
      pass_last_t2 <= pass_last_t1;
      row_en_t2 <= row_en_t1;
      row_valid_t2 <= row_valid_t1;
      handoff_load <= row_valid_t1 & {4{group_last_t1}};
      context_load <= valid_t1 & group_last_t1;
    end
  end

  // READ SEQUENCE
  // Entries are read in order from the cycle after the handoff. Handoffs come at least 16 cycles
  // apart, so a new one can at the earliest restart the sequence while the last entry is read.
  logic             read_active;
  logic [3:0]       read_entry;
  logic             next_active;
  logic [1:0]       next_row;
  logic [1:0]       next_column;
  logic [3:0]       next_entry;
  logic [3:0]       next_row_en;
  logic [3:0]       next_load;

  always_comb begin
    next_active = read_active;
    next_row = read_row;
    next_column = read_column;
    next_entry = read_entry;
    if (context_load) begin
      next_active = 1'b1;
      next_row = 2'd0;
      next_column = 2'd0;
      next_entry = 4'd0;
    end else if (read_active) begin
      next_entry = read_entry + 4'd1;
      if (read_column == 2'(COLS - 1)) begin
        next_column = 2'd0;
        next_row = read_row + 2'd1;
        if (read_row == 2'd3)
          next_active = 1'b0;
      end else begin
        next_column = read_column + 2'd1;
      end
    end
  end

  assign next_row_en = context_load ? row_en_t2 : context_row_en;

  for (genvar r = 0; r < 4; r++) begin : g_next_load
    assign next_load[r] = next_active & (next_row == 2'(r)) & next_row_en[r];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_row <= 2'd0;
      read_column <= 2'd0;
      read_entry <= 4'd0;
      read_load <= 4'd0;
      read_live <= 1'b0;
    end else begin
      read_active <= next_active;
      read_row <= next_row;
      read_column <= next_column;
      read_entry <= next_entry;
      read_load <= next_load;
      read_live <= |next_load;
    end
  end

  // SLOT PIPELINE
  // Every slot travels down the pipe. Live marks an entry of an enabled row, final a slot of the
  // last group of a pass, which raises res_valid whether its row is enabled or not.
  logic [8:1]      stage_final;
  logic [8:1][3:0] stage_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_live <= '0;
      stage_final <= '0;
      stage_entry <= '0;
      select_row <= 2'd0;
    end else begin
      stage_live <= {stage_live[7:1], read_live};
      stage_final <= {stage_final[7:1], read_active & context_pass_last};
      stage_entry <= {stage_entry[7:1], read_entry};
      select_row <= read_row;
    end
  end

  // ACCUMULATOR PORTS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
      write_enable <= '0;
      res_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        read_select[i] <= stage_entry[2] == 4'(i);
        write_enable[i] <= stage_live[8] & (stage_entry[8] == 4'(i));
      end
      res_valid <= stage_final[8];
    end
  end

  // BUSY
  // Anything valid in this cycle keeps the tile clock running for the next one.
  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else
      busy <= op_valid | valid_t0 | valid_t1 | valid_t2 | read_active | (|stage_live) | (|stage_final);
  end

endmodule
