// Gate-level clock switch: power-up, select and scan changes, resets at many phases, ICG enable windows
`timescale 1ps/100fs

module clock_switch_tb;

  parameter real PERIOD_A = 813.8;
  parameter real PERIOD_B = 1627.6;
  parameter real PERIOD_SCAN = 10000.0;
  parameter int LANES = 64;
  parameter int CHANGES = 12;
  parameter int SCAN_ENTRIES = 3;
  parameter int RESET_STEPS = 4;
  parameter real RESET_LENGTH = 100000.0;
  parameter int SEED = 1;

  // Latest first clk_a edge at the output after arst_n falls, with clk_b
  // running and with clk_b stopped, in ps (0 where no figure is given).
  // The figures count from the switch, and arst_n here is the cut-out's
  // port, so on a routed netlist the reset tree's delay is checked with
  // them.
  parameter real FIRST_A_RUNNING = 0.0;
  parameter real FIRST_A_STOPPED = 0.0;

  // A period of zero means that the b input is tied off in the block.
  localparam real PERIOD_SLOW = (PERIOD_A > PERIOD_B) ? PERIOD_A : PERIOD_B;
  localparam real PERIOD_FAST_FUNCTION = (PERIOD_B > 0.0 && PERIOD_B < PERIOD_A) ? PERIOD_B : PERIOD_A;
  localparam real PERIOD_FAST = (PERIOD_SCAN < PERIOD_FAST_FUNCTION) ? PERIOD_SCAN : PERIOD_FAST_FUNCTION;

  // Rise and fall delays through the switch differ by a few ps, so a steady
  // clock's pulses can be that much shorter at the output than at the input.
  localparam real LIMIT = PERIOD_FAST / 2.0 - 10.0;
  localparam real MAX_DELAY = PERIOD_FAST / 4.0;
  localparam real SETTLE = 2.0 * (PERIOD_A + PERIOD_B);
  localparam real SCAN_GAP = 2.0 * PERIOD_SLOW;
  // The inputs start once the gates have passed on the power-up values,
  // because every net of the models is X until its driver first switches.
  localparam real POWER_UP_DELAY = 500.0;
  // In reset the N enable falls on the first or second rising edge of b,
  // and a starts after three of its own periods.
  localparam real RESET_SETTLE = 2.0 * PERIOD_B + 3.0 * PERIOD_A;
  localparam real TIMEOUT = (CHANGES + SCAN_ENTRIES + 2) * (2.0 * SETTLE + 20.0 * PERIOD_SLOW + 40.0 * PERIOD_SCAN)
                            + RESET_STEPS * 7 * (RESET_LENGTH + 4.0 * SETTLE + 40.0 * PERIOD_SLOW);

  // Resets are placed against the rising edges of the N input, or of a
  // where b is tied off. Half of them fall from EDGE_BEFORE ahead of an
  // edge to EDGE_AFTER behind it. The span reaches that far ahead because
  // arst_n passes a buffer chain and a flop before it can reach an ICG
  // enable (about 280 ps at SS in release 1.0's netlist), while the
  // clock reaches the ICG through a single buffer.
  localparam real PERIOD_N = (PERIOD_B > 0.0) ? PERIOD_B : PERIOD_A;
  localparam real EDGE_BEFORE = 400.0;
  localparam real EDGE_AFTER = 100.0;
  localparam int PLACED_RESETS = RESET_STEPS * LANES;
  localparam int PHASE_SLOTS = $rtoi(PERIOD_N) + 1;
  localparam int MIN_PHASES = 64;

  // Once b runs, the b enable falls on its first or second edge and a
  // starts three a periods later.
  localparam real TAKEOVER = 2.0 * PERIOD_B + 3.0 * PERIOD_A;

  // A stopped b may start again once a has run for eight periods in reset,
  // counted from the fall of arst_n or, at power-up, from the first rising
  // edge of a. Half of the starts of each group fall within START_DENSE
  // after that earliest allowed time, the others are spread over two b
  // periods.
  localparam real START_WAIT = 8.0 * PERIOD_A;
  localparam real START_DENSE = 500.0;
  localparam real START_SPREAD = 2.0 * PERIOD_N;
  localparam int START_SLOTS = $rtoi(START_SPREAD) + 1;

  localparam int NONE = 0;
  localparam int CLOCK_A = 1;
  localparam int CLOCK_B = 2;
  localparam int CLOCK_SCAN = 3;

  // Groups of resets and power-ups, each with its own counts. From
  // OUTSIDE on, clk_b starts in reset before clk_a has run for eight
  // periods, which the specification does not allow. Their window hits are
  // shown but not counted.
  localparam int NO_WINDOW = -1;
  localparam int POWER_UP = 0;
  localparam int POWER_UP_RELEASED = 1;
  localparam int RESET_W = 2;
  localparam int RESET_N = 3;
  localparam int RESET_W_TO_N = 4;
  localparam int RESET_N_TO_W = 5;
  localparam int RESET_B_STOPPED = 6;
  localparam int RESET_B_RELEASED = 7;
  localparam int POWER_UP_EARLY = 8;
  localparam int RESET_B_EARLY = 9;
  localparam int WINDOWS = 10;
  localparam int OUTSIDE = POWER_UP_EARLY;
  localparam int PHASE_BINS = 16;

  // Causes of an enable change outside the reset windows
  localparam int STEADY = WINDOWS;
  localparam int SELECT_CHANGE = WINDOWS + 1;
  localparam int SCAN_ENTRY = WINDOWS + 2;
  localparam int CAUSES = WINDOWS + 3;

  // Clock gates of the cut-out with the setup and hold of ENA against
  // rising CLK at the simulated corner, in ps
`define CLOCK_SWITCH_GATE(index, cell, name, side, setup_rise, setup_fall, hold_rise, hold_fall) + 1
  localparam int GATES = 0
`include `CLOCK_SWITCH_GATES
    ;
`undef CLOCK_SWITCH_GATE

  string gate_name [GATES];
  int gate_side [GATES];
  real gate_setup_rise [GATES];
  real gate_setup_fall [GATES];
  real gate_hold_rise [GATES];
  real gate_hold_fall [GATES];

  initial begin
`define CLOCK_SWITCH_GATE(index, cell, name, side, setup_rise, setup_fall, hold_rise, hold_fall) \
    gate_name[index] = name; \
    gate_side[index] = side; \
    gate_setup_rise[index] = setup_rise; \
    gate_setup_fall[index] = setup_fall; \
    gate_hold_rise[index] = hold_rise; \
    gate_hold_fall[index] = hold_fall;
`include `CLOCK_SWITCH_GATES
`undef CLOCK_SWITCH_GATE
  end

  string sdf_file;
  int seed = SEED;
  int failures = 0;
  int lanes_done = 0;
  int changes_done = 0;
  int changes_checked = 0;
  int scans_done = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_delay = 1.0e9;
  realtime longest_delay = 0.0;
  int registers_scrambled = 0;
  int reset_windows_hit = 0;

  // Per window: reset count, phase bins of each input at the assertion,
  // shortest pulses
  int resets_done [WINDOWS];
  int resets_in_handshake [WINDOWS];
  bit [PHASE_BINS-1:0] bins_a [WINDOWS];
  bit [PHASE_BINS-1:0] bins_b [WINDOWS];
  bit [PHASE_SLOTS-1:0] phase_slots [WINDOWS];
  int near_edge [WINDOWS];
  realtime window_high [WINDOWS];
  realtime window_low [WINDOWS];

  // Enable changes inside an ICG window: by cause, resets with one, and
  // the span of assertion phases and clk_b starts of those resets
  int window_hits [CAUSES];
  int resets_hit [WINDOWS];
  real hit_offset_low [WINDOWS];
  real hit_offset_high [WINDOWS];
  real hit_start_low [WINDOWS];
  real hit_start_high [WINDOWS];
  int scan_hits_shown = 0;
  int outside_hits_shown = 0;

  // Starts of clk_b against the earliest allowed time (eight clk_a periods
  // in reset, or the rise of arst_n), in 1 ps slots
  bit [START_SLOTS-1:0] start_slots [WINDOWS];
  int starts_dense [WINDOWS];
  real start_low [WINDOWS];
  real start_high [WINDOWS];

  // First clk_a edge at the output after the assertion, or after clk_a
  // starts at power-up, and cases with a b pulse after clk_b started
  realtime first_a_low [WINDOWS];
  realtime first_a_high [WINDOWS];
  int first_a_late [WINDOWS];
  int with_b_pulse [WINDOWS];

  // b stopped in reset: root edges that do not follow a, and wrong b
  // pulses after the restart
  int stopped_root_wrong = 0;
  int stopped_restart_wrong = 0;

  initial begin
    for (int window = 0; window < WINDOWS; window++) begin
      resets_done[window] = 0;
      resets_in_handshake[window] = 0;
      bins_a[window] = '0;
      bins_b[window] = '0;
      phase_slots[window] = '0;
      near_edge[window] = 0;
      window_high[window] = 1.0e9;
      window_low[window] = 1.0e9;
      resets_hit[window] = 0;
      hit_offset_low[window] = 1.0e9;
      hit_offset_high[window] = -1.0e9;
      hit_start_low[window] = 1.0e9;
      hit_start_high[window] = -1.0e9;
      start_slots[window] = '0;
      starts_dense[window] = 0;
      start_low[window] = 1.0e9;
      start_high[window] = -1.0e9;
      first_a_low[window] = 1.0e9;
      first_a_high[window] = 0.0;
      first_a_late[window] = 0;
      with_b_pulse[window] = 0;
    end
    for (int cause = 0; cause < CAUSES; cause++) begin
      window_hits[cause] = 0;
    end
  end

  function automatic string window_name(input int window);
    case (window)
      POWER_UP: window_name = pick(PERIOD_B > 0.0, "power-up, clk_b from eight clk_a periods", "power-up");
      POWER_UP_RELEASED: window_name = "power-up, clk_b after arst_n rises";
      RESET_W: window_name = "reset in mode W";
      RESET_N: window_name = "reset in mode N";
      RESET_W_TO_N: window_name = "reset during W to N";
      RESET_N_TO_W: window_name = "reset during N to W";
      RESET_B_STOPPED: window_name = "reset in mode N with clk_b stopped, restart from eight clk_a periods";
      RESET_B_RELEASED: window_name = "reset in mode N with clk_b stopped, restart after arst_n rises";
      POWER_UP_EARLY: window_name = "power-up, clk_b running before eight clk_a periods";
      RESET_B_EARLY: window_name = "reset in mode N with clk_b stopped, restart before eight clk_a periods";
      STEADY: window_name = "steady state";
      SELECT_CHANGE: window_name = "select change";
      default: window_name = "scan entry or exit";
    endcase
  endfunction

  // Assertion phases of one case: even indices close to a rising edge of
  // the N input, odd ones over its whole period
  function automatic real reset_offset(input int index);
    if (index % 2 == 0) begin
      reset_offset = -EDGE_BEFORE + (EDGE_BEFORE + EDGE_AFTER) * ((index / 2) + 0.5) / (PLACED_RESETS / 2);
    end else begin
      reset_offset = PERIOD_N * ((index / 2) + 0.5) / (PLACED_RESETS / 2);
    end
  endfunction

  // Power-ups and resets with clk_b stopped: by index, half of them start
  // clk_b in reset once clk_a has run for eight periods, a quarter after
  // arst_n rises and a quarter early. Within each group half of the starts
  // are dense, and the others spread.
  function automatic int start_group(input int index, input int in_reset, input int released, input int early);
    if (index % 8 < 4) begin
      start_group = in_reset;
    end else if (index % 8 < 6) begin
      start_group = released;
    end else begin
      start_group = early;
    end
  endfunction

  function automatic bit start_dense(input int index);
    start_dense = (index % 8 < 4) ? (index / 2) % 2 : (index / 8) % 2;
  endfunction

  function automatic real start_fraction(input int index);
    if (index % 8 < 4) begin
      start_fraction = ((index / 8) * 2 + index % 2 + 0.5) / (PLACED_RESETS / 4);
    end else begin
      start_fraction = ((index / 16) * 2 + index % 2 + 0.5) / (PLACED_RESETS / 8);
    end
  endfunction

  function automatic int expected_cases(input int window);
    case (window)
      POWER_UP: expected_cases = LANES + ((PERIOD_B > 0.0) ? PLACED_RESETS / 2 : PLACED_RESETS);
      POWER_UP_RELEASED: expected_cases = (PERIOD_B > 0.0) ? PLACED_RESETS / 4 : 0;
      POWER_UP_EARLY: expected_cases = (PERIOD_B > 0.0) ? PLACED_RESETS / 4 + PLACED_RESETS : 0;
      RESET_W: expected_cases = PLACED_RESETS;
      RESET_B_STOPPED: expected_cases = (CHANGES > 0) ? PLACED_RESETS / 2 : 0;
      RESET_B_RELEASED, RESET_B_EARLY: expected_cases = (CHANGES > 0) ? PLACED_RESETS / 4 : 0;
      default: expected_cases = (CHANGES > 0) ? PLACED_RESETS : 0;
    endcase
  endfunction

  function automatic bit is_power_up(input int window);
    is_power_up = (window == POWER_UP || window == POWER_UP_RELEASED || window == POWER_UP_EARLY);
  endfunction

  // What clk_b starts are measured from
  function automatic string start_reference(input int window);
    case (window)
      POWER_UP_RELEASED, RESET_B_RELEASED: start_reference = "after arst_n rose";
      POWER_UP_EARLY: start_reference = "after the first clk_a edge";
      RESET_B_EARLY: start_reference = "after the sixth clk_a edge in reset";
      POWER_UP: start_reference = "after eight periods from the first clk_a edge";
      default: start_reference = "after eight clk_a periods from the fall of arst_n";
    endcase
  endfunction

  // clk_b start against its earliest allowed time
  task automatic note_start(input int which, input real offset, input bit dense);
    start_slots[which][$rtoi($floor((offset < 0.0) ? -offset : offset)) % START_SLOTS] = 1'b1;
    if (dense) starts_dense[which]++;
    if (offset < start_low[which]) start_low[which] = offset;
    if (offset > start_high[which]) start_high[which] = offset;
  endtask

  // Icarus pads the shorter string literal of a conditional, so text
  // choices go through string arguments.
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) begin
      pick = chosen;
    end else begin
      pick = other;
    end
  endfunction

  function automatic string pulse_text(input realtime width);
    if (width < 1.0e9) begin
      pulse_text = $sformatf("%0.1f ps", width);
    end else begin
      pulse_text = "none";
    end
  endfunction

  function automatic int phase_bin(input realtime since_rise, input real period);
    phase_bin = $rtoi($floor(PHASE_BINS * since_rise / period));
    if (phase_bin < 0) phase_bin = 0;
    if (phase_bin >= PHASE_BINS) phase_bin = PHASE_BINS - 1;
  endfunction

  function automatic int bins_set(input bit [PHASE_BINS-1:0] mask);
    bins_set = $countones(mask);
  endfunction

  function automatic real uniform(input real low, input real high);
    uniform = low + (high - low) * ($unsigned($random(seed)) / 4294967296.0);
  endfunction

  task automatic report(input int lane, input string message);
    failures++;
    if (failures <= 20) begin
      $display("clock-switch-sim: lane %0d at %0.1f ps: %s", lane, $realtime, message);
    end
  endtask

  // Window hits and the stopped-clock checks print a few of each kind
  // beyond the general limit.
  int shown [CAUSES + 3];

  task automatic report_kind(input int lane, input int kind, input string message);
    failures++;
    shown[kind]++;
    if (failures <= 20 || shown[kind] <= 3) begin
      $display("clock-switch-sim: lane %0d at %0.1f ps: %s", lane, $realtime, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("clock-switch-sim: FAIL, no +sdf= file given");
      $finish;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic clk_scan = 1'b0;
    logic scan_mode = 1'b0;
    logic arst_n = 1'b0;
    logic sel_d = 1'b0;
    logic sel_clk = 1'b0;
    logic clk_out;
    logic sel_b_active;

    clock_switch_netlist dut (
      .clk_a        (clk_a),
      .clk_b        (clk_b),
      .clk_scan     (clk_scan),
      .scan_mode    (scan_mode),
      .arst_n       (arst_n),
      .sel_d        (sel_d),
      .sel_clk      (sel_clk),
      .sel_se       (1'b0),
      .sel_si       (1'b0),
      .clk_out      (clk_out),
      .sel_b_active (sel_b_active)
    );

    initial begin
      #1;
      $sdf_annotate(sdf_file, dut);
    end

    // Last edges of each input
    realtime rise_a = -1.0e9;
    realtime fall_a = -1.0e9;
    realtime rise_b = -1.0e9;
    realtime fall_b = -1.0e9;
    realtime rise_scan = -1.0e9;
    realtime fall_scan = -1.0e9;

    always @(posedge clk_a) rise_a = $realtime;
    always @(negedge clk_a) fall_a = $realtime;
    always @(posedge clk_b) rise_b = $realtime;
    always @(negedge clk_b) fall_b = $realtime;
    always @(posedge clk_scan) rise_scan = $realtime;
    always @(negedge clk_scan) fall_scan = $realtime;

    function automatic realtime rise_n();
      rise_n = (PERIOD_B > 0.0) ? rise_b : rise_a;
    endfunction

    task automatic wait_rise_n();
      if (PERIOD_B > 0.0) begin
        @(posedge clk_b);
      end else begin
        @(posedge clk_a);
      end
    endtask

    // Output checks
    bit watching = 1'b0;
    bit running = 1'b0;
    bit armed = 1'b0;
    int expected = NONE;
    int checked_edges = 0;
    realtime stall_limit = 0.0;
    realtime running_since = 0.0;
    realtime last_edge = 0.0;
    realtime last_rise = 0.0;
    bit seen_edge = 1'b0;

    function automatic real expected_period();
      case (expected)
        CLOCK_A: expected_period = PERIOD_A;
        CLOCK_B: expected_period = PERIOD_B;
        default: expected_period = PERIOD_SCAN;
      endcase
    endfunction

    function automatic realtime source_edge(input bit rising);
      case (expected)
        CLOCK_A: source_edge = rising ? rise_a : fall_a;
        CLOCK_B: source_edge = rising ? rise_b : fall_b;
        default: source_edge = rising ? rise_scan : fall_scan;
      endcase
    endfunction

    // A change counts as checked once a window on a functional clock has
    // seen two rising edges after it.
    bit change_pending = 1'b0;

    task automatic expect_clock(input int clock);
      if (change_pending && checked_edges >= 2 && expected != CLOCK_SCAN) begin
        changes_checked++;
        change_pending = 1'b0;
      end
      expected = clock;
      armed = 1'b0;
      checked_edges = 0;
    endtask

    // A pulse is measured between two edges that both go between known
    // levels, so the settling of the output at time zero is not a pulse.
    int window = POWER_UP;
    int activity = STEADY;
    logic last_level = 1'bx;

    // First a pulse at the output after arm_first_a. The a gate's pulse
    // marks it, and the next rising output edge times it.
    bit first_a_armed = 1'b0;
    bit first_a_gated = 1'b0;
    bit first_a_seen = 1'b0;
    realtime first_a_edge = 0.0;

    // Root edges while b is stopped in reset that do not follow a
    bit root_quiet = 1'b0;
    int quiet_edges = 0;
    realtime first_quiet_edge = 0.0;
    logic first_quiet_rising;

    always @(clk_out) begin : output_edge
      realtime width;
      realtime delay;
      width = $realtime - last_edge;
      if (watching && clk_out !== 1'b0 && clk_out !== 1'b1) begin
        report(lane, "output unknown");
      end else if (watching && seen_edge) begin
        if (clk_out) begin
          if (width < shortest_low) shortest_low = width;
          if (window != NO_WINDOW && width < window_low[window]) window_low[window] = width;
          if (width < LIMIT) report(lane, $sformatf("low pulse of %0.1f ps", width));
        end else begin
          if (width < shortest_high) shortest_high = width;
          if (window != NO_WINDOW && width < window_high[window]) window_high[window] = width;
          if (width < LIMIT) report(lane, $sformatf("high pulse of %0.1f ps", width));
        end
      end

      // Each output edge follows the same edge of the selected input
      if (watching && expected != NONE && (clk_out || armed)) begin
        delay = $realtime - source_edge(clk_out);
        if (delay < shortest_delay) shortest_delay = delay;
        if (delay > longest_delay) longest_delay = delay;
        if ((delay < 0.0 || delay > MAX_DELAY) && clk_out) begin
          report(lane, $sformatf("rising edge %0.1f ps after the expected input's", delay));
        end else if (delay < 0.0 || delay > MAX_DELAY) begin
          report(lane, $sformatf("falling edge %0.1f ps after the expected input's", delay));
        end
        if (clk_out && armed && (($realtime - last_rise) - expected_period() > 1.0 || expected_period() - ($realtime - last_rise) > 1.0)) begin
          report(lane, $sformatf("period %0.1f ps, expected %0.1f ps", $realtime - last_rise, expected_period()));
        end
        if (clk_out) begin
          armed = 1'b1;
          checked_edges++;
        end
      end

      // The fall of the last b pulse can reach the root after the assertion.
      if (root_quiet && !(clk_out === 1'b0 && $realtime - fall_b <= MAX_DELAY)
          && !(clk_out === 1'b1 && $realtime - rise_a <= MAX_DELAY)
          && !(clk_out === 1'b0 && $realtime - fall_a <= MAX_DELAY)) begin
        if (quiet_edges == 0) begin
          first_quiet_edge = $realtime;
          first_quiet_rising = clk_out;
        end
        quiet_edges++;
      end

      if (clk_out === 1'b1 && first_a_gated) begin
        first_a_edge = $realtime;
        first_a_seen = 1'b1;
        first_a_gated = 1'b0;
      end

      if (clk_out) last_rise = $realtime;
      last_edge = $realtime;
      seen_edge = (last_level === 1'b0 || last_level === 1'b1) && (clk_out === 1'b0 || clk_out === 1'b1);
      last_level = clk_out;
    end

    // The output must not stop while an input is selected and running
    always begin
      #(PERIOD_SLOW);
      if (watching && running && $realtime - ((last_edge > running_since) ? last_edge : running_since) > stall_limit) begin
        report(lane, "output stopped");
        running_since = $realtime;
      end
    end

    // ICG enable windows. A change of ENA counts when it falls inside
    // [rising CLK - setup, rising CLK + hold] of the same gate, and it is
    // put down to what the lane was doing when ENA moved.
    realtime gate_rise [GATES];
    realtime enable_rise [GATES];
    realtime enable_fall [GATES];
    int enable_rise_cause [GATES];
    int enable_fall_cause [GATES];
    bit gate_seen [GATES];
    bit enable_rise_seen [GATES];
    bit enable_fall_seen [GATES];
    int gate_pulses [GATES];
    bit [WINDOWS-1:0] case_hit = '0;
    real assertion_offset = 0.0;
    real start_offset = 0.0;
    string start_text = "";
    string restart_text = "";

    task automatic window_hit(input int gate, input bit rising, input realtime change, input realtime clock_edge, input int cause);
      string text;
      string where;
      window_hits[cause]++;
      text = $sformatf("ENA of %s %s %0.1f ps %s its rising CLK (setup %0.1f ps, hold %0.1f ps)",
                       gate_name[gate], rising ? "rises" : "falls",
                       (clock_edge >= change) ? clock_edge - change : change - clock_edge,
                       pick(clock_edge >= change, "before", "after"),
                       rising ? gate_setup_rise[gate] : gate_setup_fall[gate],
                       rising ? gate_hold_rise[gate] : gate_hold_fall[gate]);
      if (cause < WINDOWS) begin
        case_hit[cause] = 1'b1;
        if (cause == POWER_UP || cause == POWER_UP_RELEASED || cause == POWER_UP_EARLY) begin
          where = {restart_text, ", registers started at", start_text};
        end else begin
          where = $sformatf(", arst_n %0.1f ps %s a rising edge of the N input%s", (assertion_offset < 0.0) ? -assertion_offset : assertion_offset,
                            pick(assertion_offset < 0.0, "before", "after"), restart_text);
        end
        if (cause >= OUTSIDE) begin
          if (outside_hits_shown < 6) begin
            $display("clock-switch-sim: lane %0d at %0.1f ps: %s (outside the specification, not counted)%s: %s", lane, $realtime,
                     window_name(cause), where, text);
          end
          outside_hits_shown++;
        end else begin
          report_kind(lane, cause, {window_name(cause), where, ": ", text});
        end
      end else if (cause == SCAN_ENTRY) begin
        if (scan_hits_shown < 3) begin
          $display("clock-switch-sim: lane %0d at %0.1f ps: %s (not counted as an error): %s", lane, $realtime, window_name(cause), text);
        end
        scan_hits_shown++;
      end else begin
        report_kind(lane, cause, {window_name(cause), ": ", text});
      end
    endtask

    task automatic gate_clock(input int gate);
      realtime now;
      now = $realtime;
      gate_rise[gate] = now;
      gate_seen[gate] = 1'b1;
      if (enable_rise_seen[gate] && enable_rise[gate] <= now && enable_rise[gate] >= now - gate_setup_rise[gate]
          && enable_rise[gate] <= now + gate_hold_rise[gate]) begin
        window_hit(gate, 1'b1, enable_rise[gate], now, enable_rise_cause[gate]);
      end
      if (enable_fall_seen[gate] && enable_fall[gate] <= now && enable_fall[gate] >= now - gate_setup_fall[gate]
          && enable_fall[gate] <= now + gate_hold_fall[gate]) begin
        window_hit(gate, 1'b0, enable_fall[gate], now, enable_fall_cause[gate]);
      end
    endtask

    // An unknown value counts as both a rise and a fall.
    task automatic gate_enable(input int gate, input logic value);
      realtime now;
      int cause;
      now = $realtime;
      cause = (window != NO_WINDOW) ? window : activity;
      if (value !== 1'b0) begin
        enable_rise[gate] = now;
        enable_rise_cause[gate] = cause;
        enable_rise_seen[gate] = 1'b1;
        if (gate_seen[gate] && now >= gate_rise[gate] && now <= gate_rise[gate] + gate_hold_rise[gate]) begin
          window_hit(gate, 1'b1, now, gate_rise[gate], cause);
        end
      end
      if (value !== 1'b1) begin
        enable_fall[gate] = now;
        enable_fall_cause[gate] = cause;
        enable_fall_seen[gate] = 1'b1;
        if (gate_seen[gate] && now >= gate_rise[gate] && now <= gate_rise[gate] + gate_hold_fall[gate]) begin
          window_hit(gate, 1'b0, now, gate_rise[gate], cause);
        end
      end
    endtask

`define CLOCK_SWITCH_GATE(index, cell, name, side, setup_rise, setup_fall, hold_rise, hold_fall) \
    always @(posedge dut.cell.CLK) if (dut.cell.CLK === 1'b1) gate_clock(index); \
    always @(dut.cell.ENA) gate_enable(index, dut.cell.ENA); \
    always @(posedge dut.cell.GCLK) if (dut.cell.GCLK === 1'b1) gate_pulse(index);
`include `CLOCK_SWITCH_GATES
`undef CLOCK_SWITCH_GATE

    function automatic int side_pulses(input int side);
      side_pulses = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_side[gate] == side) side_pulses += gate_pulses[gate];
      end
    endfunction

    task automatic arm_first_a();
      first_a_armed = 1'b1;
      first_a_gated = 1'b0;
      first_a_seen = 1'b0;
    endtask

    task automatic gate_pulse(input int gate);
      gate_pulses[gate]++;
      if (first_a_armed && gate_side[gate] == CLOCK_A) begin
        first_a_gated = 1'b1;
        first_a_armed = 1'b0;
      end
    endtask

    // First a edge at the output against the figure. Groups outside the
    // specification only record it.
    task automatic check_first_a(input int which, input realtime from, input real limit, input string after);
      realtime delay;
      delay = first_a_edge - from;
      if (!first_a_seen) begin
        first_a_late[which]++;
        if (which < OUTSIDE) begin
          report_kind(lane, CAUSES + 2, $sformatf("%s: no clk_a edge at the output %0.1f ns after %s", window_name(which),
                                                  ($realtime - from) / 1000.0, after));
        end
      end else begin
        if (delay < first_a_low[which]) first_a_low[which] = delay;
        if (delay > first_a_high[which]) first_a_high[which] = delay;
        if (limit > 0.0 && delay > limit) begin
          first_a_late[which]++;
          if (which < OUTSIDE) begin
            report_kind(lane, CAUSES + 2, $sformatf("%s: first clk_a edge at the output %0.1f ps after %s, later than %0.1f ns%s",
                                                    window_name(which), delay, after, limit / 1000.0, restart_text));
          end
        end
      end
      first_a_armed = 1'b0;
      first_a_gated = 1'b0;
    endtask

    task automatic expect_running(input realtime limit);
      running = 1'b1;
      running_since = $realtime;
      stall_limit = limit;
    endtask

    task automatic strobe_select(input logic value);
      activity = SELECT_CHANGE;
      sel_d = value;
      #20;
      sel_clk = 1'b1;
      #100;
      sel_clk = 1'b0;
    endtask

    task automatic wait_follow();
      realtime start;
      start = $realtime;
      while (sel_b_active !== sel_d) begin
        #(PERIOD_FAST_FUNCTION / 8.0);
        if ($realtime - start > 10.0 * PERIOD_SLOW) begin
          report(lane, $sformatf("sel_b_active does not follow the select (%b)", sel_d));
          break;
        end
      end
    endtask

    task automatic change_select();
      realtime hold;
      wait_follow();

      // A quarter of the changes come within two periods of the slower
      // input after sel_b_active has followed, the earliest that the
      // switch allows.
      if (($unsigned($random(seed)) % 4) == 0) begin
        hold = uniform(0.0, 2.0 * PERIOD_SLOW);
      end else begin
        hold = uniform(SETTLE, SETTLE + 8.0 * PERIOD_SLOW);
      end
      if (hold > SETTLE) begin
        #(SETTLE);
        expect_clock(sel_d ? CLOCK_B : CLOCK_A);
        #(hold - SETTLE);
      end else begin
        #(hold);
      end

      expect_clock(NONE);
      strobe_select(~sel_d);
      change_pending = 1'b1;
      changes_done++;
    endtask

    // scan_clk is held low on both sides of a scan_mode change.
    task automatic enter_scan();
      #(uniform(0.0, PERIOD_SLOW));
      expect_clock(NONE);
      running = 1'b0;
      activity = SCAN_ENTRY;
      scan_mode = 1'b1;
      #(uniform(SCAN_GAP, 2.0 * SCAN_GAP));

      expect_running(10.0 * PERIOD_SCAN);
      expect_clock(CLOCK_SCAN);
      repeat (5 + $unsigned($random(seed)) % 10) begin
        clk_scan = 1'b1;
        #(PERIOD_SCAN / 2.0);
        clk_scan = 1'b0;
        #(PERIOD_SCAN / 2.0);
      end

      expect_clock(NONE);
      running = 1'b0;
      #(uniform(SCAN_GAP, 2.0 * SCAN_GAP));
      scan_mode = 1'b0;
      expect_running(10.0 * PERIOD_SLOW);
      #(PERIOD_SLOW);
      expect_clock(sel_d ? CLOCK_B : CLOCK_A);
      #(uniform(4.0 * PERIOD_SLOW, 8.0 * PERIOD_SLOW));
      activity = STEADY;
      scans_done++;
    endtask

    // Mode for a reset case, settled and checked
    task automatic settle_in(input logic select);
      if (sel_d !== select) begin
        expect_clock(NONE);
        strobe_select(select);
      end
      if (CHANGES > 0) begin
        wait_follow();
      end
      #(SETTLE);
      expect_clock(select ? CLOCK_B : CLOCK_A);
      #(uniform(4.0 * PERIOD_SLOW, 8.0 * PERIOD_SLOW));
    endtask

    // Phase of an assertion against the N input, and the end of a case
    task automatic note_assertion(input int which);
      realtime since;
      since = $realtime - rise_n();
      bins_a[which][phase_bin($realtime - rise_a, PERIOD_A)] = 1'b1;
      if (PERIOD_B > 0.0) bins_b[which][phase_bin($realtime - rise_b, PERIOD_B)] = 1'b1;
      if (since >= 0.0 && since < PHASE_SLOTS) phase_slots[which][$rtoi(since)] = 1'b1;
      assertion_offset = (since > PERIOD_N / 2.0) ? since - PERIOD_N : since;
      if (assertion_offset >= -EDGE_BEFORE && assertion_offset <= EDGE_AFTER) near_edge[which]++;
      resets_done[which]++;
      case_hit[which] = 1'b0;
      window = which;
    endtask

    task automatic close_case(input int which);
      window = NO_WINDOW;
      activity = STEADY;
      if (case_hit[which]) begin
        resets_hit[which]++;
        if (assertion_offset < hit_offset_low[which]) hit_offset_low[which] = assertion_offset;
        if (assertion_offset > hit_offset_high[which]) hit_offset_high[which] = assertion_offset;
        if (start_offset < hit_start_low[which]) hit_start_low[which] = start_offset;
        if (start_offset > hit_start_high[which]) hit_start_high[which] = start_offset;
      end
      if (CHANGES > 0 && sel_b_active !== 1'b0) begin
        report(lane, $sformatf("sel_b_active %b after a %s", sel_b_active, window_name(which)));
      end
    endtask

    // One reset of the minimum length, asserted at its phase against a
    // rising edge of the N input. Switch cases assert it one to four N
    // periods after that edge, which follows the select change. The core
    // clears mode_sel with its synchronous reset, so the select returns to
    // a at a random time while arst_n is low.
    task automatic reset_case(input int which, input int step);
      int index;
      realtime asserted;
      index = step * LANES + lane;
      settle_in(which == RESET_N || which == RESET_N_TO_W);
      if (which == RESET_W_TO_N || which == RESET_N_TO_W) begin
        #(uniform(0.0, PERIOD_SLOW));
        expect_clock(NONE);
        strobe_select(which == RESET_W_TO_N);
      end
      wait_rise_n();
      if (which == RESET_W_TO_N || which == RESET_N_TO_W) begin
        #((1 + (index / 2) % 4) * PERIOD_N + reset_offset(index));
        if (sel_b_active !== sel_d) resets_in_handshake[which]++;
      end else begin
        #(PERIOD_N + reset_offset(index));
      end

      expect_clock(NONE);
      note_assertion(which);
      restart_text = "";
      asserted = $realtime;
      arm_first_a();
      arst_n = 1'b0;

      fork
        begin
          #(uniform(0.0, RESET_LENGTH - 2.0 * PERIOD_SLOW));
          strobe_select(1'b0);
        end
        begin
          #(RESET_SETTLE);
          expect_clock(CLOCK_A);
        end
      join
      #(asserted + RESET_LENGTH - $realtime);
      check_first_a(which, asserted, (PERIOD_B > 0.0) ? FIRST_A_RUNNING : 0.0, "arst_n fell");
      arst_n = 1'b1;

      #(SETTLE);
      close_case(which);
      #(uniform(4.0 * PERIOD_SLOW, 8.0 * PERIOD_SLOW));
    endtask

    // Reset in mode N with clk_b stopped low at the assertion, before its
    // next rising edge. Half of the assertions come within EDGE_BEFORE of
    // the edge that does not come. While clk_b stands the root may carry
    // only a. A restart once a has run for eight periods in reset, or after
    // arst_n rises, must pass no b pulse. Half of the early restarts come
    // from 300 ps before to 700 ps after the sixth or the seventh edge of a
    // in reset, where the switch clears the b enable itself (the seventh
    // when the first edge comes too soon after the fall to be counted), and
    // the others anywhere before eight periods. There b acts as a running
    // input, which may pass two pulses, but none once a has started.
    bit stop_b = 1'b0;

    task automatic stopped_reset_case(input int step);
      int index;
      int which;
      bit dense;
      real fraction;
      real offset;
      realtime asserted;
      realtime sixth_rise;
      realtime seventh_rise;
      realtime earliest;
      realtime restart;
      int pulses_a;
      int pulses_a_stopped;
      int pulses_b;
      index = step * LANES + lane;
      which = start_group(index, RESET_B_STOPPED, RESET_B_RELEASED, RESET_B_EARLY);
      dense = start_dense(index);
      fraction = start_fraction(index);
      if (index % 2 == 0) begin
        offset = -EDGE_BEFORE * ((index / 2) + 0.5) / (PLACED_RESETS / 2);
      end else begin
        offset = -(PERIOD_B / 2.0) * ((index / 2) + 0.5) / (PLACED_RESETS / 2);
      end
      settle_in(1'b1);
      @(negedge clk_b);
      #(PERIOD_B / 2.0 + offset);

      expect_clock(NONE);
      running = 1'b0;
      stop_b = 1'b1;
      note_assertion(which);
      asserted = $realtime;
      pulses_a = side_pulses(CLOCK_A);
      quiet_edges = 0;
      root_quiet = 1'b1;
      arm_first_a();
      arst_n = 1'b0;

      // Restart of clk_b
      sixth_rise = rise_a + 6.0 * PERIOD_A;
      seventh_rise = rise_a + 7.0 * PERIOD_A;
      earliest = asserted + START_WAIT;
      if (which == RESET_B_STOPPED) begin
        start_offset = dense ? START_DENSE * fraction : START_SPREAD * fraction;
        restart = earliest + start_offset;
      end else if (which == RESET_B_RELEASED) begin
        start_offset = dense ? START_DENSE * fraction : START_SPREAD * fraction;
        restart = asserted + RESET_LENGTH + start_offset;
      end else begin
        if (!dense) begin
          restart = asserted + START_WAIT * fraction;
        end else if (fraction < 0.5) begin
          restart = sixth_rise - 300.0 + 2000.0 * fraction;
        end else begin
          restart = seventh_rise - 300.0 + 2000.0 * (fraction - 0.5);
        end
        if (restart > earliest - 1.0) restart = earliest - 1.0;
        start_offset = restart - sixth_rise;
      end
      note_start(which, start_offset, dense);
      restart_text = $sformatf(", first clk_a edge %0.1f ps after arst_n fell, clk_b restarted %0.1f ps after arst_n fell (%0.1f ps after eight clk_a periods), %0.1f ps after the sixth and %0.1f ps after the seventh rising edge of clk_a in reset",
                               rise_a + PERIOD_A - asserted, restart - asserted, restart - earliest, restart - sixth_rise, restart - seventh_rise);

      fork
        begin
          #(uniform(0.0, RESET_LENGTH - 2.0 * PERIOD_SLOW));
          strobe_select(1'b0);
        end
        begin
          if (which == RESET_B_RELEASED) begin
            #(asserted + RESET_LENGTH - $realtime);
            arst_n = 1'b1;
          end
          #(restart - $realtime);
          root_quiet = 1'b0;
          if (quiet_edges > 0) begin
            stopped_root_wrong++;
            report_kind(lane, CAUSES, $sformatf("%s: root has %0d edges that do not follow clk_a while clk_b stands, the first (%s) %0.1f ps after arst_n fell",
                                                window_name(which), quiet_edges, pick(first_quiet_rising, "rising", "falling"),
                                                first_quiet_edge - asserted));
          end

          pulses_a_stopped = side_pulses(CLOCK_A) - pulses_a;
          pulses_b = side_pulses(CLOCK_B);
          stop_b = 1'b0;
          #(TAKEOVER);
          pulses_b = side_pulses(CLOCK_B) - pulses_b;
        end
      join
      if (pulses_b > 0) with_b_pulse[which]++;
      if ((which < OUTSIDE && pulses_b > 0) || pulses_b > 2 || (pulses_a_stopped > 0 && pulses_b > 0) || side_pulses(CLOCK_A) == pulses_a) begin
        stopped_restart_wrong++;
        report_kind(lane, CAUSES + 1, $sformatf("%s: %0d a pulses before and %0d b pulses after the restart, and a %s%s",
                                                window_name(which), pulses_a_stopped, pulses_b,
                                                pick(side_pulses(CLOCK_A) == pulses_a, "not started", "running"), restart_text));
      end
      expect_running(10.0 * PERIOD_SLOW);
      expect_clock(CLOCK_A);

      #(4.0 * PERIOD_SLOW);
      if (arst_n === 1'b0) begin
        if ($realtime < asserted + RESET_LENGTH) #(asserted + RESET_LENGTH - $realtime);
        arst_n = 1'b1;
      end
      check_first_a(which, asserted, FIRST_A_STOPPED, "arst_n fell with clk_b stopped");

      #(SETTLE);
      close_case(which);
      #(uniform(4.0 * PERIOD_SLOW, 8.0 * PERIOD_SLOW));
    endtask

    // Power-up: every register of the cut-out starts at a random value.
    // Each is forced through its model's data and clock nets, which the
    // models' own timing checks drive, and released before any input runs.
    // The values are loaded twice, because a register whose asynchronous
    // clear comes from another register sees an unknown clear the first
    // time. A register that arst_n clears, directly or through another
    // register, stays cleared. The ICG latches need no start value, because
    // both inputs start low and the latches are then open.
`define CLOCK_SWITCH_REGISTER(cell) + 1
    localparam int REGISTERS = 0
`include `CLOCK_SWITCH_REGISTERS
      ;
`undef CLOCK_SWITCH_REGISTER

    bit start_values [REGISTERS + 1];

    task automatic load_registers(input bit first);
      int index;
      index = 0;
      if (first) start_text = "";
`define CLOCK_SWITCH_REGISTER(cell) \
      if (first) begin \
        start_values[index] = $unsigned($random(seed)) % 2; \
        start_text = {start_text, $sformatf(" %s=%0d", `"cell`", start_values[index])}; \
      end \
      force dut.cell.delayed_CLK = 1'b0; \
      if (start_values[index]) force dut.cell.delayed_D = 1'b1; \
      else force dut.cell.delayed_D = 1'b0; \
      index++;
`include `CLOCK_SWITCH_REGISTERS
`undef CLOCK_SWITCH_REGISTER
      #1;
`define CLOCK_SWITCH_REGISTER(cell) force dut.cell.delayed_CLK = 1'b1;
`include `CLOCK_SWITCH_REGISTERS
`undef CLOCK_SWITCH_REGISTER
      #1;
`define CLOCK_SWITCH_REGISTER(cell) release dut.cell.delayed_CLK; release dut.cell.delayed_D;
`include `CLOCK_SWITCH_REGISTERS
`undef CLOCK_SWITCH_REGISTER
    endtask

    task automatic scramble_registers();
      load_registers(1'b1);
      #(POWER_UP_DELAY / 2.0);
      load_registers(1'b0);
      registers_scrambled += REGISTERS;
    endtask

    // Power-up again: both inputs stop low, arst_n falls, the registers
    // take new random values, and a starts again at a random phase. clk_b
    // starts in reset once a has run for eight periods from its first
    // rising edge, after arst_n rises, or, outside the specification,
    // earlier, from before a starts to eight periods. No b pulse may pass in
    // the first two groups and at most one in the third. A b enable that
    // starts set can be cleared early in reset when a_wait starts nearly
    // full, and only the first b edge can meet that clear, so half of the
    // early starts put it 50 to 250 ps after the first a edge, and the steps
    // with early_only set add more of them.
    bit hold_clocks = 1'b0;
    real restart_a = 0.0;
    real restart_b = 0.0;

    task automatic check_power_up_pulses(input int which, input int pulses_b);
      if (pulses_b > 0) with_b_pulse[which]++;
      if (pulses_b > 1 || (which < OUTSIDE && pulses_b > 0)) begin
        report_kind(lane, CAUSES + 1, $sformatf("%s: %0d b gate pulses%s", window_name(which), pulses_b, restart_text));
      end
    endtask

    task automatic close_power_up(input int which);
      #(4.0 * PERIOD_SLOW);
      window = NO_WINDOW;
      activity = STEADY;
      resets_done[which]++;
      if (case_hit[which]) begin
        resets_hit[which]++;
        if (start_offset < hit_start_low[which]) hit_start_low[which] = start_offset;
        if (start_offset > hit_start_high[which]) hit_start_high[which] = start_offset;
      end
      if (CHANGES > 0 && sel_b_active !== 1'b0) begin
        report(lane, $sformatf("sel_b_active %b after a %s", sel_b_active, window_name(which)));
      end
    endtask

    task automatic power_up_case(input int step, input bit early_only);
      int index;
      int which;
      bit dense;
      real fraction;
      int pulses_b;
      realtime start_a;
      realtime start_b;
      real takeover;
      index = step * LANES + lane;
      if (PERIOD_B == 0.0) begin
        which = POWER_UP;
      end else if (early_only) begin
        which = POWER_UP_EARLY;
      end else begin
        which = start_group(index, POWER_UP, POWER_UP_RELEASED, POWER_UP_EARLY);
      end
      dense = early_only ? index % 2 : start_dense(index);
      fraction = early_only ? ((index / 2) + 0.5) / (PLACED_RESETS / 2) : start_fraction(index);
      expect_clock(NONE);
      running = 1'b0;
      hold_clocks = 1'b1;
      stop_b = (which == POWER_UP_RELEASED);
      #(PERIOD_SLOW + 2.0 * MAX_DELAY);

      window = which;
      case_hit[which] = 1'b0;
      arst_n = 1'b0;
      load_registers(1'b1);
      #(POWER_UP_DELAY / 2.0);
      load_registers(1'b0);

      // Start times from the release of the inputs
      restart_a = POWER_UP_DELAY + uniform(0.0, PERIOD_A);
      takeover = restart_a + 9.0 * PERIOD_A;
      restart_text = "";
      if (PERIOD_B == 0.0) begin
        start_offset = restart_a - POWER_UP_DELAY;
      end else if (which == POWER_UP) begin
        start_offset = dense ? START_DENSE * fraction : START_SPREAD * fraction;
        restart_b = restart_a + START_WAIT + start_offset;
        restart_text = $sformatf(", clk_b started %0.1f ps after clk_a had run for eight periods", start_offset);
      end else if (which == POWER_UP_EARLY) begin
        restart_b = dense ? restart_a + 50.0 + 200.0 * fraction : POWER_UP_DELAY + (restart_a + START_WAIT - POWER_UP_DELAY) * fraction;
        if (restart_b > restart_a + START_WAIT - 1.0) restart_b = restart_a + START_WAIT - 1.0;
        start_offset = restart_b - restart_a;
        if (restart_b + TAKEOVER > takeover) takeover = restart_b + TAKEOVER;
        restart_text = $sformatf(", clk_b started %0.1f ps after the first rising edge of clk_a", start_offset);
      end else begin
        start_offset = dense ? START_DENSE * fraction : START_SPREAD * fraction;
        restart_text = $sformatf(", clk_b started %0.1f ps after arst_n rose", start_offset);
      end
      note_start(which, start_offset, dense);
      #(POWER_UP_DELAY / 2.0);
      pulses_b = side_pulses(CLOCK_B);
      start_a = $realtime + restart_a;
      start_b = $realtime + restart_b;
      arm_first_a();
      hold_clocks = 1'b0;

      expect_running(10.0 * PERIOD_SLOW);
      fork
        begin
          #(uniform(0.0, 3.0 * PERIOD_SLOW));
          strobe_select(1'b0);
        end
        begin
          #(takeover + MAX_DELAY);
          expect_clock(CLOCK_A);
        end
      join
      if ($realtime < start_a + RESET_LENGTH) #(start_a + RESET_LENGTH - $realtime);
      arst_n = 1'b1;
      if (which == POWER_UP_RELEASED) begin
        #(start_offset);
        stop_b = 1'b0;
        #(TAKEOVER);
      end

      // A late start in reset can come just before arst_n rises, so its
      // b pulses are counted until b has run for the takeover.
      if (PERIOD_B > 0.0 && which != POWER_UP_RELEASED && $realtime < start_b + TAKEOVER) #(start_b + TAKEOVER - $realtime);
      check_power_up_pulses(which, side_pulses(CLOCK_B) - pulses_b);
      check_first_a(which, start_a, FIRST_A_STOPPED, "clk_a started");
      close_power_up(which);
      #(uniform(4.0 * PERIOD_SLOW, 8.0 * PERIOD_SLOW));
    endtask

    // Lane 0 has the edges aligned as the constraints draw them, lane 1
    // puts b's edges in the middle of a's high phase, and the others start
    // b at phases spread over its period. b starts once a has run for eight
    // periods.
    real phase_a;
    real phase_b;
    int changes_left;
    int scans_left;

    initial begin
      phase_a = (lane < 2) ? 0.0 : uniform(0.0, PERIOD_A);
      phase_b = (lane == 0) ? 0.0 : (lane == 1) ? PERIOD_A / 4.0 : PERIOD_B * (lane - 1.5) / (LANES - 2);
      fork
        scramble_registers();
        begin
          #(POWER_UP_DELAY + phase_a);
          forever begin
            if (hold_clocks) begin
              wait (!hold_clocks);
              #(restart_a);
            end
            clk_a = 1'b1;
            #(PERIOD_A / 2.0);
            clk_a = 1'b0;
            #(PERIOD_A / 2.0);
          end
        end
        begin
          if (PERIOD_B > 0.0) begin
            #(POWER_UP_DELAY + phase_a + START_WAIT + phase_b);
            forever begin
              if (stop_b) wait (!stop_b);
              if (hold_clocks) begin
                wait (!hold_clocks);
                #(restart_b);
              end
              clk_b = 1'b1;
              #(PERIOD_B / 2.0);
              clk_b = 1'b0;
              #(PERIOD_B / 2.0);
            end
          end
        end
        begin
          // Power-up with arst_n low selects a.
          watching = 1'b1;
          arm_first_a();
          start_offset = (PERIOD_B > 0.0) ? phase_b : phase_a;
          note_start(POWER_UP, start_offset, start_offset < START_DENSE);
          restart_text = "";
          if (PERIOD_B > 0.0) restart_text = $sformatf(", clk_b started %0.1f ps after clk_a had run for eight periods", phase_b);
          expect_running(10.0 * PERIOD_SLOW);
          #(uniform(POWER_UP_DELAY, 3.0 * PERIOD_SLOW));
          strobe_select(1'b0);
          #(POWER_UP_DELAY + phase_a + 9.0 * PERIOD_A + MAX_DELAY - $realtime);
          expect_clock(CLOCK_A);
          #(POWER_UP_DELAY + phase_a + RESET_LENGTH + uniform(0.0, PERIOD_SLOW) - $realtime);
          arst_n = 1'b1;
          if (PERIOD_B > 0.0 && $realtime < POWER_UP_DELAY + phase_a + START_WAIT + phase_b + TAKEOVER) begin
            #(POWER_UP_DELAY + phase_a + START_WAIT + phase_b + TAKEOVER - $realtime);
          end
          check_power_up_pulses(POWER_UP, side_pulses(CLOCK_B));
          check_first_a(POWER_UP, POWER_UP_DELAY + phase_a, FIRST_A_STOPPED, "clk_a started");
          close_power_up(POWER_UP);

          changes_left = CHANGES;
          scans_left = SCAN_ENTRIES;
          while (changes_left + scans_left > 0) begin
            if ($unsigned($random(seed)) % (changes_left + scans_left) < scans_left) begin
              enter_scan();
              scans_left--;
            end else begin
              change_select();
              changes_left--;
            end
          end

          if (CHANGES > 0) begin
            wait_follow();
          end
          #(SETTLE);
          expect_clock(sel_d ? CLOCK_B : CLOCK_A);
          #(10.0 * PERIOD_SLOW);

          for (int step = 0; step < RESET_STEPS; step++) begin
            reset_case(RESET_W, step);
            if (CHANGES > 0) begin
              reset_case(RESET_N, step);
              reset_case(RESET_W_TO_N, step);
              reset_case(RESET_N_TO_W, step);
            end
          end

          // Last, since a restart of the inputs moves their phases
          if (CHANGES > 0) begin
            for (int step = 0; step < RESET_STEPS; step++) begin
              stopped_reset_case(step);
            end
          end
          for (int step = 0; step < RESET_STEPS; step++) begin
            power_up_case(step, 1'b0);
          end
          if (PERIOD_B > 0.0) begin
            for (int step = 0; step < RESET_STEPS; step++) begin
              power_up_case(step, 1'b1);
            end
          end

          #(SETTLE);
          expect_clock(sel_d ? CLOCK_B : CLOCK_A);
          #(10.0 * PERIOD_SLOW);
          expect_clock(NONE);
          watching = 1'b0;
          lanes_done++;
        end
      join_none
    end

  end

  initial begin
    fork
      wait (lanes_done == LANES);
      #(TIMEOUT);
    join_any
    if (lanes_done != LANES) begin
      report(-1, $sformatf("time-out, %0d of %0d lanes done", lanes_done, LANES));
    end
    if (CHANGES > 0 && changes_checked == 0) begin
      report(-1, "no select change was followed by a check of the new clock");
    end
    if (longest_delay <= 0.0) begin
      report(-1, "no delay through the switch, so the SDF was not applied");
    end

    for (int window = 0; window < WINDOWS; window++) begin
      if (resets_done[window] != expected_cases(window)) begin
        report(-1, $sformatf("%s: %0d of %0d cases done", window_name(window), resets_done[window], expected_cases(window)));
      end
      if (expected_cases(window) == 0) continue;
      if ((window == POWER_UP || PERIOD_B > 0.0) && window != RESET_W && window != RESET_N && window != RESET_W_TO_N && window != RESET_N_TO_W
          && ($countones(start_slots[window]) < MIN_PHASES || (PERIOD_B > 0.0 && starts_dense[window] < MIN_PHASES / 2))) begin
        report(-1, $sformatf("%s: %0d start times, %0d of them dense", window_name(window), $countones(start_slots[window]), starts_dense[window]));
      end
      if (is_power_up(window)) continue;
      if ($countones(phase_slots[window]) < MIN_PHASES || near_edge[window] < MIN_PHASES / 2) begin
        report(-1, $sformatf("%s: %0d phases, %0d of them from %0.0f ps before an edge to %0.0f ps after it", window_name(window),
                             $countones(phase_slots[window]), near_edge[window], EDGE_BEFORE, EDGE_AFTER));
      end
      if (window >= RESET_B_STOPPED) continue;
      if (bins_set(bins_a[window]) < PHASE_BINS) begin
        report(-1, $sformatf("%s: assertions in %0d of %0d phase bins of clk_a", window_name(window), bins_set(bins_a[window]), PHASE_BINS));
      end
      if (PERIOD_B > 0.0 && bins_set(bins_b[window]) < PHASE_BINS) begin
        report(-1, $sformatf("%s: assertions in %0d of %0d phase bins of clk_b", window_name(window), bins_set(bins_b[window]), PHASE_BINS));
      end
      if ((window == RESET_W_TO_N || window == RESET_N_TO_W) && resets_in_handshake[window] == 0) begin
        report(-1, $sformatf("%s: no reset came before sel_b_active had followed", window_name(window)));
      end
    end

    $display("clock-switch-sim: %0d lanes, %0d select changes (%0d followed by a check of the new clock), %0d scan entries",
             LANES, changes_done, changes_checked, scans_done);
    $display("clock-switch-sim: input to output %0.1f to %0.1f ps", shortest_delay, longest_delay);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("clock-switch-sim: ENA window of %s, setup %0.1f ps rising and %0.1f ps falling, hold %0.1f ps rising and %0.1f ps falling",
               gate_name[gate], gate_setup_rise[gate], gate_setup_fall[gate], gate_hold_rise[gate], gate_hold_fall[gate]);
    end
    $display("clock-switch-sim: every power-up holds arst_n low and starts the %0d registers of the copy at random values",
             registers_scrambled / LANES);

    for (int window = 0; window < WINDOWS; window++) begin
      string text;
      if (resets_done[window] == 0) continue;
      text = window_name(window);
      if (is_power_up(window)) begin
        text = {text, $sformatf(", %0d power-ups", resets_done[window])};
      end else begin
        text = {text, $sformatf(", %0d resets of %0.1f ns", resets_done[window], RESET_LENGTH / 1000.0)};
        if (window == RESET_W_TO_N || window == RESET_N_TO_W) begin
          text = {text, $sformatf(" (%0d before sel_b_active followed)", resets_in_handshake[window])};
        end
        text = {text, $sformatf(", %0d phases of %s, %0d from %0.0f to %0.0f ps around a rising edge", $countones(phase_slots[window]),
                                (PERIOD_B > 0.0) ? "clk_b" : "clk_a", near_edge[window], -EDGE_BEFORE, EDGE_AFTER)};
        if (window < RESET_B_STOPPED) begin
          text = {text, $sformatf(", phase bins %0d of %0d on clk_a", bins_set(bins_a[window]), PHASE_BINS)};
          if (PERIOD_B > 0.0) text = {text, $sformatf(" and %0d of %0d on clk_b", bins_set(bins_b[window]), PHASE_BINS)};
        end
      end
      if (PERIOD_B > 0.0 && (window == POWER_UP || window >= RESET_B_STOPPED || is_power_up(window))) begin
        text = {text, $sformatf(", clk_b started %0.1f to %0.1f ps %s (%0d start times, %0d dense)", start_low[window], start_high[window],
                                start_reference(window), $countones(start_slots[window]), starts_dense[window])};
      end
      text = {text, $sformatf(", first clk_a edge at the output %s to %s after %s", pulse_text(first_a_low[window]),
                              pulse_text((first_a_high[window] > 0.0) ? first_a_high[window] : 1.0e9),
                              is_power_up(window) ? "clk_a started" : "the assertion")};
      if (window < RESET_W || window >= RESET_B_STOPPED) begin
        if (FIRST_A_STOPPED > 0.0) text = {text, $sformatf(" (figure %0.1f ns, later in %0d)", FIRST_A_STOPPED / 1000.0, first_a_late[window])};
        if (PERIOD_B > 0.0) text = {text, $sformatf(", with a b pulse after the start of clk_b %0d", with_b_pulse[window])};
      end else if (FIRST_A_RUNNING > 0.0 && PERIOD_B > 0.0) begin
        text = {text, $sformatf(" (figure %0.1f ns, later in %0d)", FIRST_A_RUNNING / 1000.0, first_a_late[window])};
      end
      text = {text, $sformatf(", window hits in %0d", resets_hit[window])};
      if (resets_hit[window] > 0 && !is_power_up(window)) begin
        text = {text, $sformatf(" (arst_n at %0.1f to %0.1f ps from a rising edge", hit_offset_low[window], hit_offset_high[window])};
        if (window >= RESET_B_STOPPED) text = {text, $sformatf(", clk_b restarted %0.1f to %0.1f ps %s", hit_start_low[window], hit_start_high[window], start_reference(window))};
        text = {text, ")"};
      end else if (resets_hit[window] > 0 && PERIOD_B > 0.0) begin
        text = {text, $sformatf(" (clk_b started %0.1f to %0.1f ps %s)", hit_start_low[window], hit_start_high[window], start_reference(window))};
      end
      text = {text, $sformatf(", shortest high pulse %s, shortest low pulse %s", pulse_text(window_high[window]), pulse_text(window_low[window]))};
      if (window < OUTSIDE) begin
        reset_windows_hit += resets_hit[window];
        $display("clock-switch-sim: %s", text);
      end else begin
        $display("clock-switch-sim: outside the specification, not counted: %s", text);
      end
    end
    if (CHANGES > 0) begin
      $display("clock-switch-sim: resets with clk_b stopped: root edges that do not follow clk_a in %0d, wrong b pulses or no a after the restart in %0d",
               stopped_root_wrong, stopped_restart_wrong);
    end
    if (resets_done[POWER_UP_EARLY] > 0) begin
      $display("clock-switch-sim: a window hit at a power-up outside the specification shows the b enable, set at power-up, being cleared inside the b gate's setup and hold window of a clk_b that already runs, which a start of the N input after eight W periods in reset excludes");
    end
    if (resets_done[RESET_B_EARLY] > 0) begin
      $display("clock-switch-sim: a window hit at a restart outside the specification shows the restarted clk_b meeting the switch's own clear of the b enable inside the b gate's setup and hold window, which a restart after eight W periods in reset excludes");
    end
    $display("clock-switch-sim: window hits outside resets: %0d at select changes, %0d in steady state, %0d at scan entries and exits (scan_mode is asynchronous, not an error)",
             window_hits[SELECT_CHANGE], window_hits[STEADY], window_hits[SCAN_ENTRY]);
    $display("clock-switch-sim: window count %0d (counted resets and power-ups with an ENA change inside an ICG window)", reset_windows_hit);
    $display("clock-switch-sim: outside the specification %0d (power-ups and restarts with a window hit, shown but not counted)",
             resets_hit[POWER_UP_EARLY] + resets_hit[RESET_B_EARLY]);
    $display("clock-switch-sim: shortest high pulse %0.1f ps, shortest low pulse %0.1f ps, half the fastest input period %0.1f ps, limit %0.1f ps",
             shortest_high, shortest_low, PERIOD_FAST / 2.0, LIMIT);
    if (failures == 0) begin
      $display("clock-switch-sim: PASS");
    end else begin
      $display("clock-switch-sim: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
