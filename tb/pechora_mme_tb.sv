`timescale 1ns/1ps

module pechora_mme_tb;

  import pechora_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_PASSES = 1024;
  localparam int RESULT_BEATS = 4 * COLS;
  localparam int LANES = 8;
  localparam int FIRST_RESET_LENGTH = 24;
  localparam int RESET_LENGTH = 16;             // the specification's minimum
  localparam int STALL_LIMIT = 2000;            // cycles without a beat sent or received
  localparam int SETTLE_CYCLES = 100;
  localparam int ERROR_LATENCY_LIMIT = 40;      // beat without credit to err_framing
  localparam int HALT_QUIET_CYCLES = 400;       // watched for stray results after a halted case
  localparam int IDLE_CYCLES = 1500;
  localparam int RETURN_SLOTS = 256;
  localparam int UNLIMITED_WINDOW = 128;
  localparam int FLOOD_CREDITS = 4096 + 64;     // result credits granted ahead in the idle run
  localparam int NEVER = 1000000;

  // CLOCK
  real period_ns = 0.909;
  int period_ps;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // DUT
  logic                   rst_n = 1'b0;
  logic                   act_valid = 1'b0;
  logic                   act_last = 1'b0;
  logic [127:0]           act_data = '0;
  logic                   act_credit;
  logic                   wgt_valid = 1'b0;
  logic                   wgt_last = 1'b0;
  logic [255:0]           wgt_data = '0;
  logic                   wgt_credit;
  logic                   res_valid;
  logic                   res_last;
  logic [127:0]           res_data;
  logic                   res_credit = 1'b0;
  logic                   err_framing;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pechora_mme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (act_valid),
    .act_last    (act_last),
    .act_data    (act_data),
    .act_credit  (act_credit),
    .wgt_valid   (wgt_valid),
    .wgt_last    (wgt_last),
    .wgt_data    (wgt_data),
    .wgt_credit  (wgt_credit),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .err_framing (err_framing),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE
  string      case_name = "none";
  logic [128:0] act_beats [MAX_BEATS];
  logic [256:0] wgt_beats [MAX_BEATS];
  logic [128:0] res_beats [MAX_BEATS];
  logic [31:0]  meta [6];
  int         act_count = 0;
  int         wgt_count = 0;
  int         res_count = 0;
  int         pass_count = 0;
  int         act_operand_count = 0;
  bit         case_error = 1'b0;                // err_framing expected at the end
  bit         well_formed = 1'b0;
  int         act_pass_start [MAX_PASSES];
  int         wgt_pass_start [MAX_PASSES];
  int         pass_groups [MAX_PASSES];
  int         first_pass_length = 0;

  // SETTINGS
  bit senders_enabled = 1'b0;
  int act_gap_percent = 0;
  int wgt_gap_percent = 0;
  int pause_permille = 0;
  int pause_max = 1;
  int act_stop_at = -1;
  int wgt_stop_at = -1;
  int receiver_window = UNLIMITED_WINDOW;
  int return_delay = 1;
  int last_return_delay = 0;                    // extra hold on the credit of each res_last beat
  int grant_gap_percent = 0;
  int receiver_start_cycle = 0;
  bit stray_reset_credits = 1'b0;               // res_credit pulses in the last reset cycles
  bit act_cycle0_beat = 1'b0;
  bit wgt_cycle0_beat = 1'b0;
  bit act_inject = 1'b0;                        // beat without credit, in a cycle without a pulse
  bit wgt_inject = 1'b0;                        // beat without credit, in the cycle of a pulse
  bit expect_progress = 1'b0;
  int run_limit = 0;

  // STATE
  bit       started = 1'b0;
  bit       failed = 1'b0;
  bit       in_reset = 1'b1;
  int       reset_left = 0;
  int       cycle = 0;
  int       total_cycles = 0;
  int       last_progress_cycle = 0;
  int unsigned random_state = 32'h2545_f491;

  int       act_sent = 0;
  int       act_held = 0;
  int       act_pulses = 0;
  int       act_pause = 0;
  int       act_injected_cycle = -1;
  int       wgt_sent = 0;
  int       wgt_held = 0;
  int       wgt_pulses = 0;
  int       wgt_pause = 0;
  int       wgt_injected_cycle = -1;
  int       act_accept_cycle [MAX_BEATS];
  realtime  act_accept_time [MAX_BEATS];

  int       received = 0;
  int       granted = 0;
  int       grant_budget = 0;
  int       return_due [RETURN_SLOTS];
  int       return_head = 0;
  int       return_tail = 0;
  bit       result_pass_open = 1'b0;
  int       result_cycle [MAX_BEATS];

  bit       error_allowed = 1'b0;
  bit       error_seen = 1'b0;
  int       error_due_cycle = -1;

  logic         act_credit_now;
  logic         wgt_credit_now;
  logic         res_valid_now;
  logic         res_last_now;
  logic [127:0] res_data_now;
  logic         err_now;

  // HELPERS
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR test case %s, cycle %0d: %s", case_name, cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Prints nothing once a run has failed, so BENCH FAIL stays the last line.
  task automatic note(string message);
    if (!failed)
      $display("%s", message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance_percent(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[0] != "/" && line[0] != "\n" && line[0] != " ")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  // CASE LOADING
  task automatic check_file(string path, int expected);
    int lines;
    lines = count_lines(path);
    if (lines < 0)
      fail($sformatf("cannot read %s", path));
    else if (lines != expected)
      fail($sformatf("%s holds %0d beats, meta.hex says %0d", path, lines, expected));
  endtask

  task automatic load_case(string name);
    string directory;
    int    index;
    int    groups;
    int    weight_index;

    if (!$value$plusargs("case_dir=%s", directory))
      directory = {"tests/cases/", name};
    case_name = name;

    check_file({directory, "/meta.hex"}, 6);
    if (failed)
      return;
    $readmemh({directory, "/meta.hex"}, meta);
    act_count = int'(meta[0]);
    wgt_count = int'(meta[1]);
    res_count = int'(meta[2]);
    case_error = meta[3][0];
    pass_count = int'(meta[4]);
    act_operand_count = int'(meta[5]);
    if (act_count < 1 || act_count > MAX_BEATS || wgt_count > MAX_BEATS || res_count > MAX_BEATS
        || pass_count > MAX_PASSES)
      fail($sformatf("case %s is out of the bench's range", name));
    if (res_count != RESULT_BEATS * pass_count)
      fail($sformatf("case %s: %0d result beats for %0d passes", name, res_count, pass_count));

    check_file({directory, "/act.hex"}, act_count);
    check_file({directory, "/wgt.hex"}, wgt_count);
    check_file({directory, "/res.hex"}, res_count);
    if (failed)
      return;
    $readmemh({directory, "/act.hex"}, act_beats, 0, act_count - 1);
    if (wgt_count > 0)
      $readmemh({directory, "/wgt.hex"}, wgt_beats, 0, wgt_count - 1);
    if (res_count > 0)
      $readmemh({directory, "/res.hex"}, res_beats, 0, res_count - 1);

    // Pass layout from the configuration beats, valid for well-formed streams only
    index = 0;
    weight_index = 0;
    for (int pass = 0; pass < MAX_PASSES && index < act_count; pass++) begin
      groups = int'(act_beats[index][7:0]) + 1;
      act_pass_start[pass] = index;
      wgt_pass_start[pass] = weight_index;
      pass_groups[pass] = groups;
      index += 1 + 17 * groups;
      weight_index += 17 * groups;
      well_formed = (index == act_count) && (weight_index == wgt_count) && (pass + 1 == pass_count);
    end
    first_pass_length = 1 + 17 * (int'(act_beats[0][7:0]) + 1);
    run_limit = total_cycles + 20 * (act_count + wgt_count) + 60 * res_count + 4000;
  endtask

  task automatic clear_case();
    case_name = "none";
    act_count = 0;
    wgt_count = 0;
    res_count = 0;
    pass_count = 0;
    case_error = 1'b0;
    first_pass_length = 0;
  endtask

  task automatic require_well_formed(int minimum_passes);
    int operands;
    operands = 0;
    for (int pass = 0; pass < pass_count; pass++)
      operands += 16 * pass_groups[pass];
    if (!well_formed || pass_count < minimum_passes || operands != act_operand_count)
      fail($sformatf("case %s must be %0d or more well-formed passes", case_name, minimum_passes));
  endtask

  // PER-CYCLE MODEL
  task automatic hold_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_left--;
    cycle = -reset_left - 1;

    act_valid = 1'b0;
    act_last = 1'b0;
    act_data = '0;
    wgt_valid = 1'b0;
    wgt_last = 1'b0;
    wgt_data = '0;
    res_credit = stray_reset_credits && reset_left < 2;

    act_sent = 0;
    act_held = 0;
    act_pulses = 0;
    act_pause = 0;
    act_injected_cycle = -1;
    wgt_sent = 0;
    wgt_held = 0;
    wgt_pulses = 0;
    wgt_pause = 0;
    wgt_injected_cycle = -1;

    received = 0;
    granted = 0;
    grant_budget = receiver_window;
    return_head = 0;
    return_tail = 0;
    result_pass_open = 1'b0;

    error_allowed = case_error;
    error_seen = 1'b0;
    error_due_cycle = -1;
    last_progress_cycle = 0;
  endtask

  task automatic observe_credits();
    if ($isunknown({act_credit_now, wgt_credit_now}))
      fail("unknown act_credit or wgt_credit");

    if (act_credit_now) begin
      if (cycle < RESET_CREDIT_CYCLE)
        fail("act_credit pulse before RESET_CREDIT_CYCLE");
      act_pulses++;
    end else if (cycle >= RESET_CREDIT_CYCLE && cycle < RESET_CREDIT_CYCLE + BUFFER_DEPTH) begin
      fail("act_credit missing while the 128 reset credits are owed");
    end

    if (wgt_credit_now) begin
      if (cycle < RESET_CREDIT_CYCLE)
        fail("wgt_credit pulse before RESET_CREDIT_CYCLE");
      wgt_pulses++;
    end else if (cycle >= RESET_CREDIT_CYCLE && cycle < RESET_CREDIT_CYCLE + BUFFER_DEPTH) begin
      fail("wgt_credit missing while the 128 reset credits are owed");
    end
  endtask

  task automatic observe_error();
    if (cycle < 1)
      return;
    if ($isunknown(err_now))
      fail("unknown err_framing");
    if (err_now) begin
      if (cycle == 1)
        fail("err_framing high in cycle 1");
      else if (!error_allowed)
        fail("err_framing raised with no framing error and no beat without credit");
      error_seen = 1'b1;
    end else if (error_seen) begin
      fail("err_framing fell without a reset");
    end
    if (error_due_cycle >= 0 && !error_seen && cycle > error_due_cycle)
      fail($sformatf("err_framing not raised within %0d cycles of a beat without credit", ERROR_LATENCY_LIMIT));
  endtask

  task automatic report_mismatch(int index, logic [128:0] expected, logic [128:0] actual);
    int beat;
    beat = index % RESULT_BEATS;
    $display("ERROR result beat %0d (pass %0d, beat %0d) in cycle %0d", index, index / RESULT_BEATS, beat, cycle);
    $display("  expected last %0b data %032h", expected[128], expected[127:0]);
    $display("  actual   last %0b data %032h", actual[128], actual[127:0]);
    for (int lane = 0; lane < LANES; lane++)
      if (expected[16 * lane +: 16] !== actual[16 * lane +: 16])
        $display("  lane %0d (token %0d, column %0d): expected %04h actual %04h", lane,
                 4 * (lane / 4) + beat / COLS, 4 * (lane % 4) + beat % COLS,
                 expected[16 * lane +: 16], actual[16 * lane +: 16]);
    fail($sformatf("result beat %0d differs from res.hex", index));
  endtask

  task automatic observe_results();
    int due;
    if (cycle < 1)
      return;
    if ($isunknown(res_valid_now))
      fail("unknown res_valid");

    if (!res_valid_now) begin
      if (result_pass_open)
        fail($sformatf("gap before result beat %0d inside a pass", received));
      return;
    end

    if ($isunknown({res_last_now, res_data_now}))
      fail($sformatf("unknown bits in result beat %0d", received));
    if (granted == received)
      fail($sformatf("result beat %0d arrived without a res_credit granted for it", received));
    if (received >= res_count)
      fail($sformatf("unexpected result beat %0d (case has %0d)", received, res_count));
    if (act_sent < first_pass_length)
      fail($sformatf("result beat %0d before the first pass was sent", received));
    if (failed)
      return;
    if ({res_last_now, res_data_now} !== res_beats[received])
      report_mismatch(received, res_beats[received], {res_last_now, res_data_now});

    result_pass_open = !res_last_now;
    result_cycle[received] = cycle;
    received++;
    last_progress_cycle = cycle;

    // Credits go back in order. Holding the last one of a pass leaves the engine one short of
    // a reservation for a while, which shows a sequencer that reserves too few or counts extra.
    due = cycle + return_delay + (res_last_now ? last_return_delay : 0);
    if (return_tail != return_head && return_due[(return_tail - 1) % RETURN_SLOTS] > due)
      due = return_due[(return_tail - 1) % RETURN_SLOTS];
    return_due[return_tail % RETURN_SLOTS] = due;
    return_tail++;
  endtask

  // A beat may use credits from pulses of earlier cycles only, so this cycle's pulse is added after driving.
  task automatic drive_activations();
    act_valid = 1'b0;
    act_last = 1'b0;
    act_data = '0;

    if (cycle == 0 && act_cycle0_beat) begin
      {act_last, act_data} = act_beats[0];
      act_valid = 1'b1;
      act_cycle0_beat = 1'b0;
      act_injected_cycle = 0;
      error_allowed = 1'b1;
      error_due_cycle = ERROR_LATENCY_LIMIT;
      return;
    end

    if (act_inject && act_held == 0 && !act_credit_now && act_sent > 0 && act_sent < act_count) begin
      {act_last, act_data} = act_beats[act_sent];
      act_valid = 1'b1;
      act_inject = 1'b0;
      act_injected_cycle = cycle;
      error_allowed = 1'b1;
      if (!error_seen && error_due_cycle < 0)
        error_due_cycle = cycle + ERROR_LATENCY_LIMIT;
      return;
    end

    if (!senders_enabled || act_sent >= act_count || act_sent == act_stop_at || act_held == 0)
      return;
    if (act_pause > 0) begin
      act_pause--;
      return;
    end
    if (chance_percent(act_gap_percent))
      return;
    if (int'(next_random() % 1000) < pause_permille) begin
      act_pause = int'(next_random() % pause_max);
      return;
    end

    {act_last, act_data} = act_beats[act_sent];
    act_valid = 1'b1;
    act_accept_cycle[act_sent] = cycle;
    act_accept_time[act_sent] = $realtime;
    act_sent++;
    act_held--;
    last_progress_cycle = cycle;
  endtask

  task automatic drive_weights();
    wgt_valid = 1'b0;
    wgt_last = 1'b0;
    wgt_data = '0;

    if (cycle == 0 && wgt_cycle0_beat) begin
      {wgt_last, wgt_data} = wgt_beats[0];
      wgt_valid = 1'b1;
      wgt_cycle0_beat = 1'b0;
      wgt_injected_cycle = 0;
      error_allowed = 1'b1;
      error_due_cycle = ERROR_LATENCY_LIMIT;
      return;
    end

    if (wgt_inject && wgt_held == 0 && wgt_credit_now && wgt_sent < wgt_count) begin
      {wgt_last, wgt_data} = wgt_beats[wgt_sent];
      wgt_valid = 1'b1;
      wgt_inject = 1'b0;
      wgt_injected_cycle = cycle;
      error_allowed = 1'b1;
      if (!error_seen && error_due_cycle < 0)
        error_due_cycle = cycle + ERROR_LATENCY_LIMIT;
      return;
    end

    if (!senders_enabled || wgt_sent >= wgt_count || wgt_sent == wgt_stop_at || wgt_held == 0)
      return;
    if (wgt_pause > 0) begin
      wgt_pause--;
      return;
    end
    if (chance_percent(wgt_gap_percent))
      return;
    if (int'(next_random() % 1000) < pause_permille) begin
      wgt_pause = int'(next_random() % pause_max);
      return;
    end

    {wgt_last, wgt_data} = wgt_beats[wgt_sent];
    wgt_valid = 1'b1;
    wgt_sent++;
    wgt_held--;
    last_progress_cycle = cycle;
  endtask

  task automatic drive_result_credits();
    res_credit = 1'b0;
    while (return_head != return_tail && return_due[return_head % RETURN_SLOTS] <= cycle) begin
      grant_budget++;
      return_head++;
    end
    if (cycle < receiver_start_cycle || grant_budget == 0)
      return;
    if (chance_percent(grant_gap_percent))
      return;
    res_credit = 1'b1;
    grant_budget--;
    granted++;
  endtask

  task automatic run_cycle();
    if (in_reset) begin
      in_reset = 1'b0;
      cycle = 0;
    end else begin
      cycle++;
    end
    rst_n = 1'b1;

    act_credit_now = act_credit;
    wgt_credit_now = wgt_credit;
    res_valid_now = res_valid;
    res_last_now = res_last;
    res_data_now = res_data;
    err_now = err_framing;

    observe_credits();
    observe_error();
    observe_results();
    if (failed)
      return;

    drive_activations();
    drive_weights();
    drive_result_credits();

    act_held += int'(act_credit_now);
    wgt_held += int'(wgt_credit_now);
    if (act_held > BUFFER_DEPTH || wgt_held > BUFFER_DEPTH)
      fail($sformatf("sender holds more credits than buffer entries (act %0d, wgt %0d)", act_held, wgt_held));

    if (expect_progress && cycle - last_progress_cycle > STALL_LIMIT)
      fail($sformatf("stalled: act %0d/%0d sent, wgt %0d/%0d sent, %0d/%0d results, %0d res_credit granted",
                     act_sent, act_count, wgt_sent, wgt_count, received, res_count, granted));
  endtask

  // RESET LENGTH
  // Cycles with rst_n low at the clock edge, as the port register samples it
  int reset_cycles = 0;
  int last_reset_cycles = 0;

  always @(posedge clk)
    if (!rst_n) begin
      reset_cycles++;
    end else if (reset_cycles > 0) begin
      if (started && reset_cycles < RESET_LENGTH)
        fail($sformatf("rst_n low for %0d cycles, below the minimum of %0d", reset_cycles, RESET_LENGTH));
      last_reset_cycles = reset_cycles;
      reset_cycles = 0;
    end

  always @(negedge clk) begin
    total_cycles++;
    if (started && !failed) begin
      if (reset_left > 0)
        hold_reset();
      else
        run_cycle();
      if (run_limit > 0 && total_cycles > run_limit)
        fail("watchdog: run took too many cycles");
    end
  end

  // CONTROL
  task automatic apply_reset(int length);
    @(posedge clk);
    started = 1'b1;
    reset_left = length;
    wait (in_reset);
    wait (!in_reset);
  endtask

  task automatic set_unthrottled();
    senders_enabled = 1'b1;
    act_gap_percent = 0;
    wgt_gap_percent = 0;
    pause_permille = 0;
    pause_max = 1;
    act_stop_at = -1;
    wgt_stop_at = -1;
    receiver_window = UNLIMITED_WINDOW;
    return_delay = 1;
    last_return_delay = 0;
    grant_gap_percent = 0;
    receiver_start_cycle = 0;
  endtask

  task automatic finish_case(bit expected_error);
    expect_progress = 1'b1;
    wait (failed || (received == res_count && act_sent == act_count && wgt_sent == wgt_count));
    expect_progress = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (error_seen != expected_error)
      fail($sformatf("err_framing is %0b at the end, expected %0b", error_seen, expected_error));
    if (act_held != BUFFER_DEPTH || wgt_held != BUFFER_DEPTH)
      fail($sformatf("credits held at the end: act %0d, wgt %0d, expected %0d each",
                     act_held, wgt_held, BUFFER_DEPTH));
  endtask

  // After a halt every beat must still be taken and its credit returned, and only the passes read
  // before the mismatch may send results. The results come early here, so the wait after the last
  // beat covers a whole buffer of credits at one pulse per cycle, and the result latency of a pass
  // that the engine wrongly went on with.
  task automatic finish_halted_case();
    if (!case_error)
      fail($sformatf("case %s expects no framing error", case_name));
    expect_progress = 1'b1;
    wait (failed || (received == res_count && act_sent == act_count && wgt_sent == wgt_count));
    expect_progress = 1'b0;
    repeat (BUFFER_DEPTH + HALT_QUIET_CYCLES) @(posedge clk);
    if (!error_seen)
      fail("err_framing is 0 at the end of a halted case");
    if (received != res_count)
      fail($sformatf("%0d result beats after the halt, expected %0d", received, res_count));
    if (act_held != BUFFER_DEPTH || wgt_held != BUFFER_DEPTH)
      fail($sformatf("credits held at the end: act %0d, wgt %0d, expected %0d each",
                     act_held, wgt_held, BUFFER_DEPTH));
  endtask

  task automatic print_summary(string test);
    note({$sformatf("SUMMARY test=%s case=%s passes=%0d act_beats=%0d wgt_beats=%0d result_beats=%0d",
                    test, case_name, pass_count, act_sent, wgt_sent, received),
          $sformatf(" err_framing=%0b cycles=%0d", error_seen, total_cycles)});
  endtask

  // Steady state spans pass 2 up to the last pass, counted at the activation port.
  task automatic report_steady_state(bit print_throughput);
    int      first;
    int      last;
    int      operands;
    int      cycles;
    real     macs;
    int      result_operands;
    int      result_cycles;
    first = act_pass_start[1];
    last = act_pass_start[pass_count - 1];
    operands = 0;
    for (int pass = 1; pass < pass_count - 1; pass++)
      operands += 16 * pass_groups[pass];
    cycles = act_accept_cycle[last] - act_accept_cycle[first];
    macs = real'(operands) * 64.0 * real'(COLS) / real'(cycles);
    note($sformatf("steady state at the act port: %0d operand beats in %0d cycles", operands, cycles));

    // Cross-check at the result port, where the buffers cannot hide a bubble
    result_operands = 0;
    for (int pass = 2; pass < pass_count; pass++)
      result_operands += 16 * pass_groups[pass];
    result_cycles = result_cycle[RESULT_BEATS * (pass_count - 1)] - result_cycle[RESULT_BEATS];
    note($sformatf("steady state at the result port: %0d operand beats in %0d cycles (%.2f MAC per cycle)",
                   result_operands, result_cycles,
                   real'(result_operands) * 64.0 * real'(COLS) / real'(result_cycles)));

    if (print_throughput) begin
      note($sformatf("FIGURE macs_per_cycle %.2f", macs));
      note($sformatf("FIGURE macs_per_beat %0d", 64 * COLS));
    end
    note($sformatf("FIGURE window_start_ns %.3f", act_accept_time[first]));
    note($sformatf("FIGURE window_end_ns %.3f", act_accept_time[last]));
  endtask

  // TESTS
  task automatic test_back_to_back(string name, bit steady_state, bit print_throughput);
    load_case(name);
    if (steady_state)
      require_well_formed(3);
    set_unthrottled();
    apply_reset(FIRST_RESET_LENGTH);
    finish_case(case_error);
    print_summary(name);
    if (steady_state && !failed)
      report_steady_state(print_throughput);
  endtask

  task automatic test_idle();
    realtime window_start;
    clear_case();
    set_unthrottled();
    run_limit = total_cycles + IDLE_CYCLES + 200;
    apply_reset(FIRST_RESET_LENGTH);
    wait (cycle == 200);
    window_start = $realtime;
    wait (cycle == IDLE_CYCLES);
    if (act_pulses != BUFFER_DEPTH || wgt_pulses != BUFFER_DEPTH)
      fail($sformatf("credits after reset: act %0d, wgt %0d, expected %0d each",
                     act_pulses, wgt_pulses, BUFFER_DEPTH));
    print_summary("idle");
    note($sformatf("FIGURE window_start_ns %.3f", window_start));
    note($sformatf("FIGURE window_end_ns %.3f", $realtime));

    // CREDITS FAR AHEAD
    // The receiver grants more credits than a 12-bit count holds and never returns any. A count that
    // wraps keeps 64 of them, so the masks case after them stalls in its fifth pass.
    run_limit = total_cycles + FLOOD_CREDITS + 200;
    return_delay = NEVER;
    grant_budget = FLOOD_CREDITS - granted;
    wait (failed || granted == FLOOD_CREDITS);
    load_case("masks");
    finish_case(case_error);
    print_summary("idle");
  endtask

  task automatic test_misframe();
    // HALT AT THE FIRST LAST-BIT MISMATCH
    load_case("misframe");
    set_unthrottled();
    apply_reset(FIRST_RESET_LENGTH);
    finish_halted_case();
    print_summary("misframe");

    load_case("late_last");
    apply_reset(RESET_LENGTH);
    finish_halted_case();
    print_summary("misframe");

    load_case("config_last");
    apply_reset(RESET_LENGTH);
    finish_halted_case();
    print_summary("misframe");

    load_case("scale_last");
    apply_reset(RESET_LENGTH);
    finish_halted_case();
    print_summary("misframe");

    // The halted pass keeps the 16 result credits it reserved. With a receiver of exactly 16 the
    // engine then holds none, so the discarding must not wait for result credits.
    load_case("misframe");
    act_gap_percent = 30;
    wgt_gap_percent = 30;
    receiver_window = RESULT_BEATS;
    return_delay = 24;
    apply_reset(RESET_LENGTH);
    finish_halted_case();
    print_summary("misframe");

    // RESERVED BITS, NO HALT
    load_case("reserved");
    set_unthrottled();
    apply_reset(RESET_LENGTH);
    finish_case(case_error);
    print_summary("misframe");

    // BEATS WITHOUT CREDIT, NO HALT
    // A duplicate of the next beat, without credit, on each stream. An unthrottled sender never
    // runs dry, so the other stream is held back until the buffer is full. The weight beat goes in
    // the cycle of the first pulse after the stall, which only counts from the next cycle.
    load_case("random");
    require_well_formed(1);
    act_inject = 1'b1;
    wgt_stop_at = 16;
    apply_reset(RESET_LENGTH);
    expect_progress = 1'b1;
    wait (failed || !act_inject);
    act_stop_at = act_sent + 1;
    wgt_stop_at = -1;
    wait (failed || act_sent == act_stop_at);
    repeat (2 * BUFFER_DEPTH) @(posedge clk);
    wgt_inject = 1'b1;
    act_stop_at = -1;
    wait (failed || !wgt_inject);
    finish_case(1'b1);
    note($sformatf("beats without credit injected in cycles %0d (act) and %0d (wgt)",
                   act_injected_cycle, wgt_injected_cycle));
    print_summary("misframe");
  endtask

  task automatic test_reset();
    int stop_pass;

    load_case("random");
    require_well_formed(3);
    set_unthrottled();
    receiver_window = RESULT_BEATS;
    return_delay = 24;
    last_return_delay = 100;
    run_limit = total_cycles + 3 * (20 * (act_count + wgt_count) + 60 * res_count)
                + 10 * res_count + 8000;

    // Power-on reset, then reset 1 at the minimum length during the results of pass 1
    apply_reset(FIRST_RESET_LENGTH);
    expect_progress = 1'b1;
    wait (failed || received == RESULT_BEATS + 4);
    note($sformatf("reset 1 in cycle %0d: act %0d, wgt %0d sent, %0d results",
                   cycle + 1, act_sent, wgt_sent, received));

    // Both streams starved inside the last group of a multi-group pass
    stop_pass = 1;
    for (int pass = pass_count - 2; pass >= 1; pass--)
      if (pass_groups[pass] > 1)
        stop_pass = pass;
    act_stop_at = act_pass_start[stop_pass] + 1 + 17 * pass_groups[stop_pass] - 8;
    wgt_stop_at = wgt_pass_start[stop_pass] + 17 * pass_groups[stop_pass] - 8;
    act_cycle0_beat = 1'b1;
    stray_reset_credits = 1'b1;
    apply_reset(RESET_LENGTH);
    stray_reset_credits = 1'b0;
    wait (failed || (act_sent == act_stop_at && wgt_sent == wgt_stop_at && act_held == BUFFER_DEPTH
                     && wgt_held == BUFFER_DEPTH && received == RESULT_BEATS * stop_pass));
    expect_progress = 1'b0;
    repeat (64) @(posedge clk);
    if (!error_seen)
      fail("err_framing not raised after a beat in cycle 0");
    if (last_reset_cycles != RESET_LENGTH)
      fail($sformatf("reset 1 held rst_n low for %0d cycles, expected %0d", last_reset_cycles, RESET_LENGTH));
    note($sformatf("reset 1 held rst_n low for %0d cycles", last_reset_cycles));
    note($sformatf("reset 2 in cycle %0d: streams starved in pass %0d (G = %0d) at act beat %0d, wgt beat %0d",
                   cycle + 1, stop_pass, pass_groups[stop_pass], act_stop_at, wgt_stop_at));

    // Whole case after the reset
    act_stop_at = -1;
    wgt_stop_at = -1;
    wgt_cycle0_beat = 1'b1;
    stray_reset_credits = 1'b1;
    apply_reset(RESET_LENGTH);
    stray_reset_credits = 1'b0;
    finish_case(1'b1);
    print_summary("reset");
  endtask

  task automatic test_backpressure();
    load_case("random");
    set_unthrottled();
    act_gap_percent = 40;
    wgt_gap_percent = 40;
    pause_permille = 10;
    pause_max = 64;
    receiver_window = RESULT_BEATS;
    return_delay = 40;
    last_return_delay = 100;
    grant_gap_percent = 50;
    run_limit = total_cycles + 40 * (act_count + wgt_count) + 200 * res_count + 4000;
    apply_reset(FIRST_RESET_LENGTH);
    finish_case(case_error);
    print_summary("backpressure");
  endtask

  task automatic test_random(int seed);
    load_case("random");
    set_unthrottled();
    act_gap_percent = int'(next_random() % 60);
    wgt_gap_percent = int'(next_random() % 60);
    pause_permille = int'(next_random() % 20);
    pause_max = 1 + int'(next_random() % 96);
    receiver_window = RESULT_BEATS + int'(next_random() % (UNLIMITED_WINDOW - RESULT_BEATS + 1));
    return_delay = 1 + int'(next_random() % 48);
    grant_gap_percent = int'(next_random() % 50);
    receiver_start_cycle = int'(next_random() % 32);
    note($sformatf("seed %0d: gaps act %0d%% wgt %0d%%, pauses %0d per mille up to %0d cycles",
                   seed, act_gap_percent, wgt_gap_percent, pause_permille, pause_max));
    note($sformatf("receiver window %0d, return delay %0d, grant gaps %0d%%, first grant in cycle %0d",
                   receiver_window, return_delay, grant_gap_percent, receiver_start_cycle));
    run_limit = total_cycles + 40 * (act_count + wgt_count) + 200 * res_count + 4000;
    apply_reset(FIRST_RESET_LENGTH);
    finish_case(case_error);
    print_summary("random");
  endtask

  initial begin
    string test;
    int    seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test))
      test = "missing";

    case (test)
      "workload":     test_back_to_back("workload", 1'b1, 1'b1);
      "partial":      test_back_to_back("partial", 1'b1, 1'b0);
      "special":      test_back_to_back("special", 1'b0, 1'b0);
      "bitwalk":      test_back_to_back("bitwalk", 1'b0, 1'b0);
      "groups":       test_back_to_back("groups", 1'b0, 1'b0);
      "masks":        test_back_to_back("masks", 1'b0, 1'b0);
      "idle":         test_idle();
      "misframe":     test_misframe();
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "random":       test_random(seed);
      default:        fail($sformatf("unknown test '%s'", test));
    endcase

    if (!failed) begin
      $display("FIGURE cycles %0d", total_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
