// Gate-level clock switch: power-up, select and scan changes, and resets at many phases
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

  // A period of zero means that the b input is tied off in the block.
  localparam real PERIOD_SLOW = (PERIOD_A > PERIOD_B) ? PERIOD_A : PERIOD_B;
  localparam real PERIOD_FAST_FUNCTION = (PERIOD_B > 0.0 && PERIOD_B < PERIOD_A) ? PERIOD_B : PERIOD_A;
  localparam real PERIOD_FAST = (PERIOD_SCAN < PERIOD_FAST_FUNCTION) ? PERIOD_SCAN : PERIOD_FAST_FUNCTION;

  // The cell models round every delay to 10 ps, so the rise and fall
  // delays through the switch can differ by one step, and a steady clock's
  // pulses can be that much shorter at the output than at the input.
  localparam real LIMIT = PERIOD_FAST / 2.0 - 10.0;
  localparam real MAX_DELAY = PERIOD_FAST / 4.0;
  localparam real SETTLE = 2.0 * (PERIOD_A + PERIOD_B);
  localparam real SCAN_GAP = 2.0 * PERIOD_SLOW;
  // The inputs start once the gates have passed on the power-up values,
  // because every net of the models is X until its driver first switches.
  localparam real POWER_UP_DELAY = 500.0;
  localparam real RESET_SETTLE = 4.0 * PERIOD_A + PERIOD_B;
  localparam real TIMEOUT = (CHANGES + SCAN_ENTRIES + 2) * (2.0 * SETTLE + 20.0 * PERIOD_SLOW + 40.0 * PERIOD_SCAN)
                            + RESET_STEPS * 4 * (RESET_LENGTH + 4.0 * SETTLE + 40.0 * PERIOD_SLOW);

  localparam int NONE = 0;
  localparam int CLOCK_A = 1;
  localparam int CLOCK_B = 2;
  localparam int CLOCK_SCAN = 3;

  // Windows in which pulses are counted separately
  localparam int NO_WINDOW = -1;
  localparam int POWER_UP = 0;
  localparam int RESET_W = 1;
  localparam int RESET_N = 2;
  localparam int RESET_W_TO_N = 3;
  localparam int RESET_N_TO_W = 4;
  localparam int WINDOWS = 5;
  localparam int PHASE_BINS = 16;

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

  // Per window: reset count, phase bins of each input at the assertion,
  // shortest pulses
  int resets_done [WINDOWS];
  int resets_in_handshake [WINDOWS];
  bit [PHASE_BINS-1:0] bins_a [WINDOWS];
  bit [PHASE_BINS-1:0] bins_b [WINDOWS];
  realtime window_high [WINDOWS];
  realtime window_low [WINDOWS];

  initial begin
    for (int window = 0; window < WINDOWS; window++) begin
      resets_done[window] = 0;
      resets_in_handshake[window] = 0;
      bins_a[window] = '0;
      bins_b[window] = '0;
      window_high[window] = 1.0e9;
      window_low[window] = 1.0e9;
    end
  end

  function automatic string window_name(input int window);
    case (window)
      POWER_UP: window_name = "power-up";
      RESET_W: window_name = "reset in mode W";
      RESET_N: window_name = "reset in mode N";
      RESET_W_TO_N: window_name = "reset during W to N";
      default: window_name = "reset during N to W";
    endcase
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
    logic last_level = 1'bx;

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

    task automatic expect_running(input realtime limit);
      running = 1'b1;
      running_since = $realtime;
      stall_limit = limit;
    endtask

    task automatic strobe_select(input logic value);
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

    // One reset of the minimum length. Static cases assert it at a fraction
    // of the slower input's period after its rising edge, switch cases up
    // to four such periods after the select has moved. The core clears
    // mode_sel with its synchronous reset, so the select returns to a at a
    // random time while arst_n is low.
    task automatic reset_case(input int which, input int step);
      realtime fraction;
      realtime asserted;
      fraction = (step + uniform(0.0, 1.0)) / RESET_STEPS;
      settle_in(which == RESET_N || which == RESET_N_TO_W);
      if (which == RESET_W_TO_N || which == RESET_N_TO_W) begin
        #(uniform(0.0, PERIOD_SLOW));
        expect_clock(NONE);
        strobe_select(which == RESET_W_TO_N);
      end
      if (PERIOD_B > PERIOD_A) begin
        @(posedge clk_b);
      end else begin
        @(posedge clk_a);
      end
      if (which == RESET_W_TO_N || which == RESET_N_TO_W) begin
        #(($unsigned($random(seed)) % 4 + fraction) * PERIOD_SLOW);
        if (sel_b_active !== sel_d) resets_in_handshake[which]++;
      end else begin
        #(fraction * PERIOD_SLOW);
      end

      expect_clock(NONE);
      bins_a[which][phase_bin($realtime - rise_a, PERIOD_A)] = 1'b1;
      if (PERIOD_B > 0.0) bins_b[which][phase_bin($realtime - rise_b, PERIOD_B)] = 1'b1;
      resets_done[which]++;
      window = which;
      asserted = $realtime;
      arst_n = 1'b0;

      #(RESET_SETTLE);
      expect_clock(CLOCK_A);
      #(uniform(0.0, RESET_LENGTH / 2.0 - RESET_SETTLE));
      strobe_select(1'b0);
      #(asserted + RESET_LENGTH - $realtime);
      arst_n = 1'b1;

      #(SETTLE);
      window = NO_WINDOW;
      if (CHANGES > 0 && sel_b_active !== 1'b0) begin
        report(lane, $sformatf("sel_b_active %b after a %s", sel_b_active, window_name(which)));
      end
      #(uniform(4.0 * PERIOD_SLOW, 8.0 * PERIOD_SLOW));
    endtask

    // Power-up: every register of the cut-out starts at a random value.
    // Each is forced through its model's data and clock nets, which the
    // models' own timing checks drive, and released before any input runs.
    // A register that arst_n clears stays cleared. The ICG latches need no
    // start value, because both inputs start low and the latches are then
    // open.
    task automatic scramble_registers();
`define CLOCK_SWITCH_REGISTER(cell) \
      force dut.cell.delayed_CLK = 1'b0; \
      if ($unsigned($random(seed)) % 2) force dut.cell.delayed_D = 1'b1; \
      else force dut.cell.delayed_D = 1'b0; \
      registers_scrambled++;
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

    // Lane 0 has the edges aligned as the constraints draw them, lane 1
    // puts b's edges in the middle of a's high phase.
    real phase_a;
    real phase_b;
    int changes_left;
    int scans_left;

    initial begin
      phase_a = (lane < 2) ? 0.0 : uniform(0.0, PERIOD_A);
      phase_b = (lane == 0) ? 0.0 : (lane == 1) ? PERIOD_A / 4.0 : uniform(0.0, PERIOD_B);
      fork
        scramble_registers();
        begin
          #(POWER_UP_DELAY + phase_a);
          forever begin
            clk_a = 1'b1;
            #(PERIOD_A / 2.0);
            clk_a = 1'b0;
            #(PERIOD_A / 2.0);
          end
        end
        begin
          if (PERIOD_B > 0.0) begin
            #(POWER_UP_DELAY + phase_b);
            forever begin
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
          expect_running(10.0 * PERIOD_SLOW);
          #(uniform(POWER_UP_DELAY, 3.0 * PERIOD_SLOW));
          strobe_select(1'b0);
          #(3.0 * PERIOD_SLOW + 200.0 - $realtime);
          expect_clock(CLOCK_A);
          #(RESET_LENGTH + uniform(0.0, PERIOD_SLOW) - $realtime);
          arst_n = 1'b1;
          #(4.0 * PERIOD_SLOW);
          window = NO_WINDOW;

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

    for (int window = RESET_W; window < WINDOWS; window++) begin
      if (window != RESET_W && CHANGES == 0) continue;
      if (resets_done[window] != LANES * RESET_STEPS) begin
        report(-1, $sformatf("%s: %0d of %0d resets done", window_name(window), resets_done[window], LANES * RESET_STEPS));
      end
      if (RESET_STEPS > 0 && bins_set(bins_a[window]) < PHASE_BINS) begin
        report(-1, $sformatf("%s: assertions in %0d of %0d phase bins of clk_a", window_name(window), bins_set(bins_a[window]), PHASE_BINS));
      end
      if (RESET_STEPS > 0 && PERIOD_B > 0.0 && bins_set(bins_b[window]) < PHASE_BINS) begin
        report(-1, $sformatf("%s: assertions in %0d of %0d phase bins of clk_b", window_name(window), bins_set(bins_b[window]), PHASE_BINS));
      end
      if (RESET_STEPS > 0 && (window == RESET_W_TO_N || window == RESET_N_TO_W) && resets_in_handshake[window] == 0) begin
        report(-1, $sformatf("%s: no reset came before sel_b_active had followed", window_name(window)));
      end
    end

    $display("clock-switch-sim: %0d lanes, %0d select changes (%0d followed by a check of the new clock), %0d scan entries",
             LANES, changes_done, changes_checked, scans_done);
    $display("clock-switch-sim: input to output %0.1f to %0.1f ps", shortest_delay, longest_delay);
    $display("clock-switch-sim: power-up with arst_n low and %0d registers of each copy at random values, shortest high pulse %s, shortest low pulse %s",
             registers_scrambled / LANES, pulse_text(window_high[POWER_UP]), pulse_text(window_low[POWER_UP]));
    for (int window = RESET_W; window < WINDOWS; window++) begin
      string handshake;
      string phases;
      if (resets_done[window] == 0) continue;
      handshake = "";
      if (window == RESET_W_TO_N || window == RESET_N_TO_W) begin
        handshake = $sformatf(" (%0d before sel_b_active followed)", resets_in_handshake[window]);
      end
      phases = $sformatf("phase bins %0d of %0d on clk_a", bins_set(bins_a[window]), PHASE_BINS);
      if (PERIOD_B > 0.0) begin
        phases = {phases, $sformatf(" and %0d of %0d on clk_b", bins_set(bins_b[window]), PHASE_BINS)};
      end
      $display("clock-switch-sim: %s, %0d resets of %0.1f ns%s, %s, shortest high pulse %s, shortest low pulse %s",
               window_name(window), resets_done[window], RESET_LENGTH / 1000.0, handshake, phases,
               pulse_text(window_high[window]), pulse_text(window_low[window]));
    end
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
