`timescale 1ns/1ps

// GATE PROBES
// A probe is bound into every clock gate cell and reports the rising edges of the gates that the
// checks below follow. The gates are told apart by instance path, which reads the same in the RTL
// and in a flattened netlist of it.
package pechora_tile_tb_gates;

  typedef enum int {OTHER, TILE, CONTEXT, ENTRY, INPUT_ROW, WEIGHT, DECODE_ROW, ALIGN_ROW} gate_kind_t;

  localparam int KINDS = 8;
  localparam int MAX_INDEX = 16;

  localparam string NAMES [KINDS] = '{"other", "tile", "context", "entry", "T0 row", "T0 weight", "T1 row",
                                      "T2 row"};

  int found [KINDS][MAX_INDEX];
  bit rose [KINDS][MAX_INDEX];

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int index_after(string text, string part);
    int at;
    int value;
    at = find(text, part);
    if (at < 0)
      return -1;
    value = 0;
    for (int i = at + part.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++)
      value = 10 * value + (text[i] - "0");
    return value;
  endfunction

  task automatic classify(string path, output gate_kind_t kind, output int index);
    kind = OTHER;
    index = 0;
    if (find(path, ".dut.u_tile_gate.") >= 0) begin
      kind = TILE;
    end else if (find(path, ".dut.u_context.u_context_gate.") >= 0) begin
      kind = CONTEXT;
    end else if (find(path, ".dut.u_accumulator.g_entry[") >= 0) begin
      kind = ENTRY;
      index = index_after(path, ".dut.u_accumulator.g_entry[");
    end else if (find(path, ".dut.u_input.u_weight_gate.") >= 0) begin
      kind = WEIGHT;
    end else if (find(path, ".dut.u_input.g_row[") >= 0) begin
      kind = INPUT_ROW;
      index = index_after(path, ".dut.u_input.g_row[");
    end else if (find(path, "].u_decode.u_row_gate.") >= 0) begin
      kind = DECODE_ROW;
      index = index_after(path, ".dut.g_row[");
    end else if (find(path, "].u_align.u_row_gate.") >= 0) begin
      kind = ALIGN_ROW;
      index = index_after(path, ".dut.g_row[");
    end
    if (index < 0 || index >= MAX_INDEX)
      kind = OTHER;
  endtask

endpackage

module pechora_tile_tb_probe (
  input logic gated_clk
);

  import pechora_tile_tb_gates::*;

  gate_kind_t kind;
  int         index;

  initial begin
    classify($sformatf("%m"), kind, index);
    if (kind != OTHER)
      found[kind][index]++;
  end

  always @(posedge gated_clk)
    if (kind != OTHER)
      rose[kind][index] = 1'b1;

endmodule

bind ICGx2_ASAP7_75t_R pechora_tile_tb_probe u_probe (.gated_clk(GCLK));

module pechora_tile_tb;

  import pechora_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_PASS_ENDS = 1024;
  localparam int VECTOR_BITS = 204;
  localparam int RESULT_BITS = 36;
  localparam int SLOTS = 64;                    // ring of expected res_valid cycles
  localparam int DRAIN_CYCLES = TILE_RESULT_LATENCY + ENTRIES + 40;
  localparam int ERROR_LIMIT = 20;

  // The tile registers rst_n before use, so reset acts one cycle after the port. With rst_n low
  // in cycle a, res_valid pulses due up to cycle a + 1 still come out, and res_valid is 0 from
  // cycle a + 2 on. A beat is taken only when rst_n was high in the cycle before it, so a beat
  // in the first cycle with rst_n high (cycle 0) is dropped and one in cycle 1 starts a pass.
  // The vectors hold rst_n low in cycles 0 and 1, so outputs are judged from cycle 2.
  localparam int FIRST_CHECKED_CYCLE = 2;

  // Gate timing follows the pipeline of the specification. A beat at the ports in cycle c is in
  // the T0 registers from edge c + 1 and reaches T3, where the handoff and the group context are
  // loaded, at edge c + 4. Entry i is read from edge c + 5 + i and written at most 10 cycles later.
  // Once no beat or reset has come for IDLE_CYCLES, the last write-back is over and the busy bit
  // and the gate latch have had a cycle each, so the tile clock must be stopped.
  localparam int HANDOFF_EDGE = 4;
  localparam int WRITE_BOUND = 10;
  localparam int WRITES_DONE = HANDOFF_EDGE + ENTRIES + WRITE_BOUND;
  localparam int IDLE_CYCLES = WRITES_DONE + 2;
  localparam int HISTORY = MAX_CYCLES + DRAIN_CYCLES;

  // VECTOR FIELDS
  localparam int ACT_AT = 0;
  localparam int WGT_AT = 64;
  localparam int TOKEN_SCALE_AT = 128;
  localparam int COLUMN_SCALE_AT = 160;
  localparam int VALID_AT = 192;
  localparam int GROUP_FIRST_AT = 193;
  localparam int GROUP_LAST_AT = 194;
  localparam int PASS_FIRST_AT = 195;
  localparam int PASS_LAST_AT = 196;
  localparam int RST_N_AT = 197;
  localparam int SPARE_AT = 198;                // two bits, always 0 in a vector
  localparam int ROW_EN_AT = 200;

  // CLOCK
  real period_ns = 0.909;
  int  period_ps;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    fork
      forever begin
        #((period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
      end
      begin
        #((MAX_CYCLES + DRAIN_CYCLES + 100) * period_ps * 1ps);
        fail("watchdog: the run did not end");
      end
    join
  end

  // DUT
  logic                        rst_n = 1'b0;
  logic                        op_valid = 1'b0;
  logic [63:0]                 op_act = '0;
  logic [16*COLS-1:0]          op_wgt = '0;
  logic                        op_group_first = 1'b0;
  logic                        op_group_last = 1'b0;
  logic                        op_pass_first = 1'b0;
  logic                        op_pass_last = 1'b0;
  logic [3:0]                  op_row_en = '0;
  logic [31:0]                 scale_token = '0;
  logic [8*COLS-1:0]           scale_column = '0;
  logic                        res_valid;
  logic [31:0]                 res_data;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  pechora_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_act         (op_act),
    .op_wgt         (op_wgt),
    .op_group_first (op_group_first),
    .op_group_last  (op_group_last),
    .op_pass_first  (op_pass_first),
    .op_pass_last   (op_pass_last),
    .op_row_en      (op_row_en),
    .scale_token    (scale_token),
    .scale_column   (scale_column),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE
  string                  test_name = "";
  string                  case_dir = "";
  logic [VECTOR_BITS-1:0] vectors [MAX_CYCLES];
  logic [RESULT_BITS-1:0] results [MAX_PASS_ENDS * ENTRIES];
  logic [31:0]            meta [3];
  int                     cycle_count = 0;
  int                     pass_end_count = 0;

  // STATE
  bit failed = 1'b0;
  int errors = 0;
  int cycle = 0;
  bit rst_n_before = 1'b0;
  int pass_ends_taken = 0;
  int pulses_checked = 0;
  int values_checked = 0;
  int resets_seen = 0;
  int gate_cycles_checked = 0;
  int entry_writes_checked = 0;
  int idle_cycles_checked = 0;

  // INPUT HISTORY
  bit                 rst_n_at [HISTORY];
  bit                 valid_at [HISTORY];
  logic [3:0]         row_en_at [HISTORY];
  bit                 pass_start_at [HISTORY];
  bit                 group_last_at [HISTORY];
  logic [ENTRIES-1:0] written [HISTORY];             // entries written, by handoff cycle

  bit slot_busy [SLOTS];
  int slot_cycle [SLOTS];
  int slot_pass [SLOTS];
  int slot_entry [SLOTS];

  // HELPERS
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR run %s, cycle %0d: %s", test_name, cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic mismatch(string message);
    if (failed)
      return;
    errors++;
    $display("ERROR run %s, cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT)
      fail("too many errors, run stopped");
  endtask

  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[0] != "/" && line[0] != "\n")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic require_lines(string path, int expected);
    int lines;
    lines = count_lines(path);
    if (lines < 0)
      fail($sformatf("cannot read %s", path));
    else if (lines != expected)
      fail($sformatf("%s holds %0d lines, %0d expected", path, lines, expected));
  endtask

  // CASE LOADING
  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      return;
    end
    if (test_name.len() < 6 || test_name.substr(0, 4) != "tile_") begin
      fail($sformatf("unknown run %s", test_name));
      return;
    end
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/tile/", test_name.substr(5, test_name.len() - 1)};

    require_lines({case_dir, "/meta.hex"}, 2);
    if (failed)
      return;
    $readmemh({case_dir, "/meta.hex"}, meta, 0, 1);
    cycle_count = int'(meta[0]);
    pass_end_count = int'(meta[1]);
    if (cycle_count < FIRST_CHECKED_CYCLE || cycle_count > MAX_CYCLES || pass_end_count > MAX_PASS_ENDS) begin
      fail($sformatf("%s is out of the bench's range", case_dir));
      return;
    end

    require_lines({case_dir, "/cycles.hex"}, cycle_count);
    require_lines({case_dir, "/results.hex"}, ENTRIES * pass_end_count);
    if (failed)
      return;
    $readmemh({case_dir, "/cycles.hex"}, vectors, 0, cycle_count - 1);
    if (pass_end_count > 0)
      $readmemh({case_dir, "/results.hex"}, results, 0, ENTRIES * pass_end_count - 1);

    for (int n = 0; n < cycle_count; n++)
      if (vectors[n][SPARE_AT +: 2] != 2'b00)
        fail($sformatf("line %0d of cycles.hex is malformed", n));
    for (int n = 0; n < ENTRIES * pass_end_count; n++)
      if (results[n][RESULT_BITS-1:33] != '0)
        fail($sformatf("line %0d of results.hex is malformed", n));
    for (int n = 0; n < FIRST_CHECKED_CYCLE; n++)
      if (vectors[n][RST_N_AT])
        fail("a case must begin in reset");
  endtask

  // EXPECTED RES_VALID
  task automatic schedule_pass_end();
    int due;
    int slot;
    if (pass_ends_taken >= pass_end_count) begin
      fail("cycles.hex ends more passes than results.hex holds");
      return;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      due = cycle + TILE_RESULT_LATENCY + entry;
      slot = due % SLOTS;
      if (slot_busy[slot])
        fail("two passes expect results in one cycle: the vectors break the handoff spacing");
      slot_busy[slot] = 1'b1;
      slot_cycle[slot] = due;
      slot_pass[slot] = pass_ends_taken;
      slot_entry[slot] = entry;
    end
    pass_ends_taken++;
  endtask

  task automatic cancel_from(int first_cancelled);
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_busy[slot] && slot_cycle[slot] >= first_cancelled)
        slot_busy[slot] = 1'b0;
  endtask

  // OUTPUT CHECK
  task automatic check_outputs();
    int   slot;
    bit   expected_valid;
    logic [RESULT_BITS-1:0] expected;
    slot = cycle % SLOTS;
    expected_valid = slot_busy[slot] && slot_cycle[slot] == cycle;
    if (cycle < FIRST_CHECKED_CYCLE)
      return;

    if (res_valid != expected_valid) begin
      if (expected_valid)
        mismatch($sformatf("res_valid 0, expected 1 (pass end %0d, entry %0d)", slot_pass[slot],
                           slot_entry[slot]));
      else
        mismatch("res_valid 1, expected 0");
    end else if (expected_valid) begin
      pulses_checked++;
      expected = results[ENTRIES * slot_pass[slot] + slot_entry[slot]];
      if (expected[32]) begin
        values_checked++;
        if (res_data != expected[31:0])
          mismatch($sformatf("res_data %08h, expected %08h (pass end %0d, entry %0d)", res_data,
                             expected[31:0], slot_pass[slot], slot_entry[slot]));
      end
    end
    if (expected_valid)
      slot_busy[slot] = 1'b0;
  endtask

  // GATE CHECK
  function automatic bit rst_n_in(int at);
    return at >= 0 && rst_n_at[at];
  endfunction

  function automatic bit valid_in(int at);
    return at >= 0 && valid_at[at];
  endfunction

  // A beat of cycle at is taken at edge at + 1 when rst_n was high in the cycle before, and the
  // registers loaded at edge at + edges still hold it when no reset has acted in between.
  function automatic bit reaches(int at, int edges);
    if (!valid_in(at))
      return 1'b0;
    for (int earlier = at - 1; earlier <= at + edges - 2; earlier++)
      if (!rst_n_in(earlier))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit handoff_in(int at);
    return reaches(at, 1) && group_last_at[at];
  endfunction

  task automatic expect_gate(string name, bit expected, bit opened);
    if (opened && !expected)
      mismatch($sformatf("%s clock gate open, expected closed", name));
    else if (!opened && expected)
      mismatch($sformatf("%s clock gate closed, expected open", name));
  endtask

  task automatic check_gates_found();
    import pechora_tile_tb_gates::*;
    int wanted [KINDS];
    wanted[TILE] = 1;
    wanted[CONTEXT] = 1;
    wanted[ENTRY] = ENTRIES;
    wanted[INPUT_ROW] = 4;
    wanted[WEIGHT] = 1;
    wanted[DECODE_ROW] = 4;
    wanted[ALIGN_ROW] = 4;
    for (int kind = 1; kind < KINDS; kind++)
      for (int index = 0; index < MAX_INDEX; index++)
        if (found[kind][index] != (index < wanted[kind] ? 1 : 0))
          fail($sformatf("clock gate %s[%0d] found %0d times in the tile", NAMES[kind], index,
                         found[kind][index]));
  endtask

  // Edge m is the rising edge that begins cycle m. A reset in cycle a acts from edge a + 2.
  task automatic check_gates();
    import pechora_tile_tb_gates::*;
    int  m;
    int  handoff;
    int  row;
    bit  quiet;
    m = cycle;
    if (m == 0)
      check_gates_found();

    if (m >= FIRST_CHECKED_CYCLE) begin
      gate_cycles_checked++;

      // tile clock: opened by reset and op_valid, closed when idle
      if (!rst_n_in(m - 2))
        expect_gate("tile (in reset)", 1'b1, rose[TILE][0]);
      if (valid_in(m - 1))
        expect_gate("tile (op_valid high)", 1'b1, rose[TILE][0]);
      quiet = 1'b1;
      for (int at = m - IDLE_CYCLES; at < m; at++)
        if (valid_in(at) || !rst_n_in(at))
          quiet = 1'b0;
      if (quiet) begin
        idle_cycles_checked++;
        expect_gate("tile (idle)", 1'b0, rose[TILE][0]);
      end

      // group context: loaded with the handoff, open in reset
      expect_gate("context", !rst_n_in(m - 2) || (reaches(m - HANDOFF_EDGE, HANDOFF_EDGE - 1) &&
                  group_last_at[m - HANDOFF_EDGE]), rose[CONTEXT][0]);

      // T0 rows and weights, on beats that the tile takes
      if (reaches(m - 1, 1)) begin
        for (row = 0; row < 4; row++)
          expect_gate($sformatf("T0 row %0d", row), row_en_at[m - 1][row] || pass_start_at[m - 1],
                      rose[INPUT_ROW][row]);
        expect_gate("T0 weight", row_en_at[m - 1] != 4'd0, rose[WEIGHT][0]);
      end

      // T1 and T2 rows
      for (row = 0; row < 4; row++) begin
        expect_gate($sformatf("T1 row %0d", row), reaches(m - 2, 1) && row_en_at[m - 2][row],
                    rose[DECODE_ROW][row]);
        expect_gate($sformatf("T2 row %0d", row), reaches(m - 3, 2) && row_en_at[m - 3][row],
                    rose[ALIGN_ROW][row]);
      end
    end

    // accumulator entries: written once per group within their window, never for an empty row
    if (m > FIRST_CHECKED_CYCLE) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (!rose[ENTRY][entry])
          continue;
        handoff = -1;
        for (int at = m - HANDOFF_EDGE - 1 - entry - WRITE_BOUND; at <= m - HANDOFF_EDGE - 2 - entry; at++)
          if (handoff_in(at))
            handoff = at;
        if (handoff < 0)
          mismatch($sformatf("accumulator entry %0d written with no group due", entry));
        else if (!row_en_at[handoff][entry / COLS])
          mismatch($sformatf("accumulator entry %0d of an empty row written (group-last beat in cycle %0d)",
                             entry, handoff));
        else if (written[handoff][entry])
          mismatch($sformatf("accumulator entry %0d written twice (group-last beat in cycle %0d)", entry, handoff));
        else begin
          written[handoff][entry] = 1'b1;
          entry_writes_checked++;
        end
      end
    end
    handoff = m - WRITES_DONE;
    if (handoff_in(handoff)) begin
      quiet = 1'b1;
      for (int at = handoff; at < m; at++)
        if (!rst_n_in(at))
          quiet = 1'b0;
      for (int entry = 0; quiet && entry < ENTRIES; entry++)
        if (row_en_at[handoff][entry / COLS] && !written[handoff][entry])
          mismatch($sformatf("accumulator entry %0d not written (group-last beat in cycle %0d)", entry, handoff));
    end

    for (int kind = 0; kind < KINDS; kind++)
      for (int index = 0; index < MAX_INDEX; index++)
        rose[kind][index] = 1'b0;
  endtask

  // STIMULUS
  task automatic apply(logic [VECTOR_BITS-1:0] vector);
    rst_n = vector[RST_N_AT];
    op_valid = vector[VALID_AT];
    op_act = vector[ACT_AT +: 64];
    op_wgt = vector[WGT_AT +: 16*COLS];
    op_group_first = vector[GROUP_FIRST_AT];
    op_group_last = vector[GROUP_LAST_AT];
    op_pass_first = vector[PASS_FIRST_AT];
    op_pass_last = vector[PASS_LAST_AT];
    op_row_en = vector[ROW_EN_AT +: 4];
    scale_token = vector[TOKEN_SCALE_AT +: 32];
    scale_column = vector[COLUMN_SCALE_AT +: 8*COLS];

    if (op_valid && op_group_last && op_pass_last && rst_n_before)
      schedule_pass_end();
    if (!rst_n) begin
      cancel_from(cycle + 2);
      if (rst_n_before || cycle == 0)
        resets_seen++;
    end
    rst_n_at[cycle] = rst_n;
    valid_at[cycle] = op_valid;
    row_en_at[cycle] = op_row_en;
    pass_start_at[cycle] = op_pass_first && op_group_first;
    group_last_at[cycle] = op_group_last;
    written[cycle] = '0;
    rst_n_before = rst_n;
  endtask

  // RUN
  // Inputs change and outputs are judged at the falling edge, so cycle n runs from rising edge n
  // to rising edge n + 1 and its inputs are taken at the end of it.
  initial begin
    logic [VECTOR_BITS-1:0] idle_vector;
    idle_vector = '0;
    idle_vector[RST_N_AT] = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++)
      slot_busy[slot] = 1'b0;

    load_case();
    for (cycle = 0; !failed && cycle < cycle_count + DRAIN_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      check_gates();
      apply(cycle < cycle_count ? vectors[cycle] : idle_vector);
    end

    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_busy[slot])
        mismatch("results still due at the end of the run");
    if (pass_ends_taken != pass_end_count)
      fail($sformatf("%0d pass ends driven, results.hex holds %0d", pass_ends_taken, pass_end_count));
    if (errors > 0)
      fail($sformatf("%0d errors", errors));

    // $finish lets this block run on, so a failed run must not reach the pass line
    if (!failed) begin
      $display("run %s: %0d cycles, %0d resets, %0d pass ends, %0d res_valid pulses, %0d values checked",
               test_name, cycle_count, resets_seen, pass_end_count, pulses_checked, values_checked);
      $display("run %s: clock gates checked in %0d cycles (%0d idle), %0d accumulator writes checked",
               test_name, gate_cycles_checked, idle_cycles_checked, entry_writes_checked);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
