// Unit test of duc_drain: time, locations, saturation, valid, sync, resets
//
// +mode_n        half subframes of 30,720 samples instead of 61,440
// +phase=N       sample tick N core cycles after the sample edge (0 to 3)
// +fault=NAME    a bad input that the checks must catch: late (sums one
//                cycle late), skip (one tick missing), mode (mode flips
//                during the run), saturate (expects wrap-around instead),
//                offset (expects the run to start one sample later)
module drain_tb #(
  parameter int IQ_BITS = 18
);

  localparam int DATA_BITS = 2 * IQ_BITS;
  localparam int DRAIN_LATENCY = 7;
  localparam int START_DELAY = 8192;

  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic smp_tick = 1'b0;
  logic run_clear = 1'b1;
  logic run_start = 1'b0;
  logic mode_n = 1'b0;

  logic                  drain_req;
  logic [12:0]           drain_location;
  logic [DATA_BITS-1:0]  drain_data0 = '0;
  logic [DATA_BITS-1:0]  drain_data1 = '0;
  logic signed [31:0]    drain_time;
  logic [63:0]           tx_data;
  logic                  tx_valid;
  logic                  tx_sync;

  duc_drain #(
    .IQ_BITS (IQ_BITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_smp        (clk_smp),
    .smp_rst_n      (smp_rst_n),
    .smp_tick       (smp_tick),
    .run_clear      (run_clear),
    .run_start      (run_start),
    .mode_n         (mode_n),
    .drain_req      (drain_req),
    .drain_location (drain_location),
    .drain_data0    (drain_data0),
    .drain_data1    (drain_data1),
    .drain_time     (drain_time),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_sync        (tx_sync)
  );

  string fault = "";
  int    phase = 1;
  int    errors = 0;
  int    samples = 0;
  int    syncs = 0;

  // Core clock and a sample clock rising on every tenth core edge
  int divide = 0;

  always begin
    #5;
    clk = 1'b1;
    if (divide == 0) clk_smp = 1'b1;
    if (divide == 5) clk_smp = 1'b0;
    #5;
    clk = 1'b0;
    divide = (divide + 1) % 10;
  end

  // Sample tick a fixed number of core cycles after each sample edge
  bit ticks_on = 1'b0;
  bit skip_one = 1'b0;
  bit start_next = 1'b0;

  always @(posedge clk) begin
    smp_tick <= ticks_on && (divide == phase) && !skip_one;
    run_start <= ticks_on && (divide == phase) && start_next;
    if (ticks_on && divide == phase) begin
      start_next <= 1'b0;
      skip_one <= 1'b0;
    end
  end

  // Sums a fixed function of output time, some beyond 16 bits
  function automatic logic [IQ_BITS-1:0] value_of(input longint t, input int lane);
    longint mix;
    longint limit;
    mix = (t * 2654435761 + lane * 40503) & 64'hffff_ffff;
    limit = longint'(1) << (IQ_BITS - 1);
    case (mix % 8)
      0: return IQ_BITS'(32767 + (mix >> 20) % 3);
      1: return IQ_BITS'(-32768 - (mix >> 20) % 3);
      2: return IQ_BITS'(limit - 1);
      3: return IQ_BITS'(-limit);
      default: return IQ_BITS'(mix >> 8);
    endcase
  endfunction

  function automatic logic [15:0] saturated(input logic [IQ_BITS-1:0] value);
    longint v;
    v = longint'($signed(value));
    if (fault == "saturate") return v[15:0];
    if (v > 32767) return 16'h7fff;
    if (v < -32768) return 16'h8000;
    return v[15:0];
  endfunction

  function automatic logic [63:0] expected_word(input longint t);
    return {saturated(value_of(t, 3)), saturated(value_of(t, 2)), saturated(value_of(t, 1)), saturated(value_of(t, 0))};
  endfunction

  // Accumulator stand-in: the sum for the time of each request, a fixed
  // latency later, checked against the drain's own time and location
  longint model_time = 0;
  int     late = 0;
  logic [DATA_BITS-1:0] answer0 [16];
  logic [DATA_BITS-1:0] answer1 [16];
  int     answer_due [16];
  int     answers = 0;
  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (run_start) model_time <= -START_DELAY + longint'(fault == "offset");
    if (drain_req) begin
      if (drain_time != 32'(model_time)) begin
        $display("FAIL drain: drain_time %0d, expected %0d", drain_time, model_time);
        errors++;
      end
      if (int'(drain_location) != int'(((model_time % 6144) + 6144) % 6144)) begin
        $display("FAIL drain: location %0d for time %0d", drain_location, model_time);
        errors++;
      end
      answer0[answers % 16] <= {value_of(model_time, 1), value_of(model_time, 0)};
      answer1[answers % 16] <= {value_of(model_time, 3), value_of(model_time, 2)};
      answer_due[answers % 16] <= int'(core_cycle) + DRAIN_LATENCY - 1 + late;
      answers <= answers + 1;
      model_time <= model_time + 1;
    end
    for (int k = 0; k < 16; k++) begin
      if (k < answers && answer_due[k] == int'(core_cycle)) begin
        drain_data0 <= answer0[k];
        drain_data1 <= answer1[k];
      end
    end
  end

  // Port check on every sample edge
  longint port_time = 0;
  bit     port_started = 1'b0;
  int     half_subframe = 61440;
  longint edges_from_start = -1;

  // The stream goes on behind a closed port, so its time counts every edge
  always @(posedge clk_smp) begin
    bit open;
    open = smp_rst_n;
    #1;
    if (edges_from_start >= 0) edges_from_start++;
    if (!port_started && tx_valid) begin
      port_started = 1'b1;
      port_time = 0;
      if (edges_from_start != START_DELAY + 2) begin
        $display("FAIL drain: first valid sample %0d sample edges after run_start", edges_from_start);
        errors++;
      end
    end
    if (port_started && open) begin
      if (!tx_valid) begin
        $display("FAIL drain: valid low at t %0d", port_time);
        errors++;
      end
      if (tx_data !== expected_word(port_time)) begin
        if (errors < 10) $display("FAIL drain: t %0d data %h, expected %h", port_time, tx_data, expected_word(port_time));
        errors++;
      end
      if (tx_sync !== (port_time % half_subframe == 0)) begin
        $display("FAIL drain: t %0d sync %b", port_time, tx_sync);
        errors++;
      end
      if (tx_sync) syncs++;
      samples++;
    end else if (tx_valid || tx_data !== '0 || tx_sync !== 1'b0) begin
      $display("FAIL drain: valid %b data %h sync %b on a closed port", tx_valid, tx_data, tx_sync);
      errors++;
    end
    if (port_started) port_time++;
  end

  task automatic wait_smp(input int n);
    repeat (n) @(posedge clk_smp);
  endtask

  task automatic begin_run();
    @(negedge clk);
    run_clear = 1'b0;
    start_next = 1'b1;
    edges_from_start = -1;
    @(posedge run_start);
    #2;
    edges_from_start = 0;
  endtask

  // The port closes on the first sample edge a core cycle after the clear
  task automatic end_run();
    @(negedge clk);
    run_clear = 1'b1;
    @(posedge clk);
    port_started = 1'b0;
    @(posedge clk_smp);
    #1;
    if (tx_valid) begin
      $display("FAIL drain: valid still high on the first sample edge after the run was cleared");
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("phase=%d", phase));
    if ($test$plusargs("mode_n")) begin
      mode_n = 1'b1;
      half_subframe = 30720;
    end
    if (fault == "late") late = 1;

    wait_smp(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_smp(1);
    @(negedge clk_smp);
    smp_rst_n = 1'b1;
    ticks_on = 1'b1;
    wait_smp(5);

    // A run through two half subframe starts
    begin_run();
    wait_smp(START_DELAY + half_subframe + 100);
    if (fault == "skip") begin
      @(negedge clk);
      skip_one = 1'b1;
    end
    if (fault == "mode") begin
      @(negedge clk);
      mode_n = !mode_n;
    end
    wait_smp(half_subframe - 300);
    if (syncs != 2) begin
      $display("FAIL drain: %0d sync samples, expected 2", syncs);
      errors++;
    end

    // The sample reset closes the port between clock edges
    @(posedge clk_smp);
    #3;
    if (!tx_valid) begin
      $display("FAIL drain: port not valid before the reset test");
      errors++;
    end
    smp_rst_n = 1'b0;
    #1;
    if (tx_valid || tx_sync || tx_data != '0) begin
      $display("FAIL drain: port still open after the sample reset asserted");
      errors++;
    end
    wait_smp(2);
    @(negedge clk_smp);
    smp_rst_n = 1'b1;
    wait_smp(4);
    end_run();
    wait_smp(20);

    // A second run after a clear starts from -START_DELAY again
    syncs = 0;
    begin_run();
    wait_smp(START_DELAY + 200);
    if (syncs != 1) begin
      $display("FAIL drain: %0d sync samples in the second run", syncs);
      errors++;
    end
    end_run();
    wait_smp(10);

    if (errors == 0 && samples > 0) begin
      $display("PASS drain: %0d samples, IQ_BITS %0d, half subframe %0d, tick phase %0d", samples, IQ_BITS,
               half_subframe, phase);
    end else begin
      $display("FAIL drain: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL drain: watchdog");
    $finish;
  end

endmodule
