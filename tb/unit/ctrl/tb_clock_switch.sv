// Clock switch: W to N to W at many phases, with a pulse-width check
`timescale 1ps/1ps

module tb_clock_switch;

  int unsigned half_a;
  int unsigned half_b;
  int unsigned drift;
  int unsigned trials;
  int unsigned min_pulse;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_scan = 1'b0;
  logic sel_b = 1'b0;
  logic scan_mode = 1'b0;
  logic arst_n = 1'b0;
  logic clk_out;
  logic sel_b_active;
  logic b_running = 1'b1;

  int errors = 0;
  bit checking = 1'b0;

  duc_clock_switch dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_scan     (clk_scan),
    .sel_b        (sel_b),
    .scan_mode    (scan_mode),
    .arst_n       (arst_n),
    .clk_out      (clk_out),
    .sel_b_active (sel_b_active)
  );

  // Clocks: a runs free, b stops low and restarts to take a new phase
  initial begin
    forever begin
      #(half_a);
      clk_a = ~clk_a;
    end
  end

  initial begin
    forever begin
      wait (b_running);
      #(half_b + drift);
      clk_b = 1'b1;
      #(half_b + drift);
      clk_b = 1'b0;
    end
  end

  initial begin
    forever begin
      #5000;
      clk_scan = ~clk_scan;
    end
  end

  // Pulse widths at the output
  realtime last_edge = 0;
  realtime width;
  realtime shortest = 1.0e9;

  always @(clk_out) begin
    width = $realtime - last_edge;
    if (checking && width < shortest) begin
      shortest = width;
    end
    if (checking && width < min_pulse) begin
      $display("ERROR: %s pulse of %0.0f ps at %0.0f ps (minimum %0d)", clk_out ? "low" : "high", width, $realtime, min_pulse);
      errors++;
    end
    last_edge = $realtime;
  end

  // Period of the output over a few cycles
  task automatic measure(input int unsigned expected, input string what);
    realtime first;
    realtime span;
    @(posedge clk_out);
    first = $realtime;
    repeat (4) @(posedge clk_out);
    span = ($realtime - first) / 4.0;
    if (span < expected - 1 || span > expected + 1) begin
      $display("ERROR: %s period %0.1f ps, expected %0d", what, span, expected);
      errors++;
    end
  endtask

  task automatic wait_active(input logic level);
    int unsigned count;
    count = 0;
    while (sel_b_active !== level) begin
      #100;
      count++;
      if (count > 2000) begin
        $display("ERROR: sel_b_active stuck at %b", sel_b_active);
        errors++;
        break;
      end
    end
  endtask

  int unsigned period_a;
  int unsigned period_b;

  initial begin
    if (!$value$plusargs("half_a=%d", half_a)) half_a = 407;
    if (!$value$plusargs("half_b=%d", half_b)) half_b = 814;
    if (!$value$plusargs("drift=%d", drift)) drift = 0;
    if (!$value$plusargs("trials=%d", trials)) trials = 200;
    period_a  = 2 * half_a;
    period_b  = 2 * (half_b + drift);
    min_pulse = (half_a < half_b + drift) ? half_a : half_b + drift;

    #3000;
    arst_n = 1'b1;
    #2000;
    checking = 1'b1;
    measure(period_a, "after reset");

    for (int unsigned trial = 0; trial < trials; trial++) begin
      // Move b's phase against a while b is off
      b_running = 1'b0;
      #($urandom_range(0, period_b));
      b_running = 1'b1;

      #($urandom_range(0, 3 * period_b));
      sel_b = 1'b1;
      wait_active(1'b1);
      measure(period_b, "W to N");

      #($urandom_range(0, 3 * period_b));
      sel_b = 1'b0;
      wait_active(1'b0);
      measure(period_a, "N to W");
    end

    // Scan mode: the output carries clk_scan alone
    checking = 1'b0;
    scan_mode = 1'b1;
    repeat (2) @(posedge clk_scan);
    for (int i = 0; i < 200; i++) begin
      @(clk_scan);
      #($urandom_range(1, 4900));
      if (clk_out !== clk_scan) begin
        $display("ERROR: scan mode output %b, scan clock %b", clk_out, clk_scan);
        errors++;
      end
    end
    scan_mode = 1'b0;
    #50000;

    // Reset while b is selected returns to a
    sel_b = 1'b1;
    wait_active(1'b1);
    #($urandom_range(0, period_b));
    arst_n = 1'b0;
    sel_b = 1'b0;
    #20000;
    arst_n = 1'b1;
    #5000;
    checking = 1'b1;
    measure(period_a, "after reset from b");

    if (errors == 0) begin
      $display("%0d switches checked, shortest pulse %0.0f ps", 2 * trials, shortest);
      $display("PASS tb_clock_switch");
    end else begin
      $display("FAIL tb_clock_switch: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL tb_clock_switch: watchdog");
    $finish;
  end

endmodule
