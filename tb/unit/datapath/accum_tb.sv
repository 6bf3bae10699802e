// Unit test of the two accumulators with their six output macros
//
// +test=stream   mixed sample patterns at up to one a cycle, drain every ten cycles
// +test=forward  same word back to back, writes right after and around a clear
// +test=overflow every sample on one macro (must trip the queue assertion)
// +test=range    a location past the buffer (must trip the range assertion)
// +test=crowd    two drain requests two cycles apart (must trip the request assertion)
// +test=busy     a sample during the start-up clear (must trip the clear assertion)
// +corrupt       one expected sum is wrong (must fail)
// +latency_limit=N  longest allowed wait from a sample to its write (15)
module accum_tb #(
  parameter int IQ_BITS = 18
);

  localparam int DATA_BITS = 2 * IQ_BITS;
  localparam int DRAIN_LATENCY = 7;
  localparam int LENGTH = 6144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run_clear = 1'b1;
  logic buffer_clear = 1'b0;

  logic                 win_valid = 1'b0;
  logic                 win_antenna = 1'b0;
  logic [12:0]          win_location = '0;
  logic [DATA_BITS-1:0] win_data = '0;
  logic                 drain_req = 1'b0;
  logic [12:0]          drain_location = '0;
  logic [DATA_BITS-1:0] drain_data [2];

  always #1 clk = !clk;

  int     errors = 0;
  int     checks = 0;
  int     corrupt = 0;
  longint cycle = 0;
  int     next_drain = 0;
  int     tick_phase = 0;
  int     max_queue = 0;
  int     max_latency = 0;
  int     latency_limit = 15;
  longint sent [6][64];
  int     sent_head [6] = '{default: 0};
  int     sent_tail [6] = '{default: 0};

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [2:0]       ram_ce;
    logic [2:0]       ram_we;
    logic [2:0][10:0] ram_addr;
    logic [2:0][38:0] ram_wdata;
    logic [2:0][38:0] ram_rdata;

    duc_accum #(
      .IQ_BITS (IQ_BITS),
      .ANTENNA (1'(a))
    ) dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (1'b0),
      .run_clear      (run_clear),
      .buffer_clear   (buffer_clear),
      .win_valid      (win_valid),
      .win_antenna    (win_antenna),
      .win_location   (win_location),
      .win_data       (win_data),
      .drain_req      (drain_req),
      .drain_location (drain_location),
      .drain_data     (drain_data[a]),
      .ram_ce         (ram_ce),
      .ram_we         (ram_we),
      .ram_addr       (ram_addr),
      .ram_wdata      (ram_wdata),
      .ram_rdata      (ram_rdata)
    );

    for (genvar m = 0; m < 3; m++) begin : g_macro
      datapath_sram_model u_ram (
        .clk   (clk),
        .ce    (ram_ce[m]),
        .we    (ram_we[m]),
        .addr  (ram_addr[m]),
        .wdata (ram_wdata[m]),
        .rdata (ram_rdata[m])
      );

      // Cycles from each sample to the write of its sum, in order per macro
      always @(negedge clk) begin
        if (rst_n && dut.write_issue[m]) begin
          longint latency;
          if (sent_head[3*a+m] == sent_tail[3*a+m]) begin
            $display("FAIL accum: antenna %0d macro %0d writes with no sample outstanding", a, m);
            errors++;
          end else begin
            latency = cycle + 1 - sent[3*a+m][sent_head[3*a+m] % 64];
            sent_head[3*a+m]++;
            if (latency > max_latency) max_latency = int'(latency);
            if (latency > latency_limit) begin
              $display("FAIL accum: antenna %0d macro %0d write %0d cycles after its sample", a, m, latency);
              errors++;
            end
          end
        end
      end

      // Unused word bits stay zero
      always @(posedge clk) begin
        if (rst_n && ram_ce[m] && ram_we[m] && ram_wdata[m][38:DATA_BITS] != '0) begin
          $display("FAIL accum: nonzero upper bits written to antenna %0d macro %0d", a, m);
          $finish;
        end
      end
    end
  end

  // Reference sums
  logic [IQ_BITS-1:0] model_i [2][LENGTH];
  logic [IQ_BITS-1:0] model_q [2][LENGTH];


  // Drain results expected at a fixed latency
  typedef struct {
    longint             due;
    int                 location;
    logic [IQ_BITS-1:0] sum_i [2];
    logic [IQ_BITS-1:0] sum_q [2];
    bit                 check;
  } drain_check_t;

  drain_check_t pending [$];
  logic [DATA_BITS-1:0] last_result [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    while (pending.size() > 0 && pending[0].due == cycle) begin
      drain_check_t entry;
      entry = pending.pop_front();
      for (int a = 0; a < 2; a++) begin
        last_result[a] = drain_data[a];
        if (entry.check) begin
          checks++;
          if (drain_data[a] !== {entry.sum_q[a], entry.sum_i[a]}) begin
            if (errors < 10) begin
              $display("FAIL accum: cycle %0d antenna %0d location %0d read %h, expected %h", cycle, a,
                       entry.location, drain_data[a], {entry.sum_q[a], entry.sum_i[a]});
            end
            errors++;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (g_antenna[0].dut.g_lane[0].count > max_queue) max_queue = int'(g_antenna[0].dut.g_lane[0].count);
      if (g_antenna[0].dut.g_lane[1].count > max_queue) max_queue = int'(g_antenna[0].dut.g_lane[1].count);
      if (g_antenna[0].dut.g_lane[2].count > max_queue) max_queue = int'(g_antenna[0].dut.g_lane[2].count);
      if (g_antenna[1].dut.g_lane[0].count > max_queue) max_queue = int'(g_antenna[1].dut.g_lane[0].count);
      if (g_antenna[1].dut.g_lane[1].count > max_queue) max_queue = int'(g_antenna[1].dut.g_lane[1].count);
      if (g_antenna[1].dut.g_lane[2].count > max_queue) max_queue = int'(g_antenna[1].dut.g_lane[2].count);
    end
  end

  // One cycle of stimulus: an optional sample and an optional drain request
  task automatic step(input bit send, input int antenna, input int location, input logic [DATA_BITS-1:0] data,
                      input bit drain, input int drain_at, input bit check);
    win_valid = send;
    win_antenna = 1'(antenna);
    win_location = 13'(location);
    win_data = data;
    drain_req = drain;
    drain_location = 13'(drain_at);
    if (drain) begin
      drain_check_t entry;
      entry.due = cycle + DRAIN_LATENCY;
      entry.location = drain_at;
      entry.check = check;
      for (int a = 0; a < 2; a++) begin
        entry.sum_i[a] = model_i[a][drain_at];
        entry.sum_q[a] = model_q[a][drain_at];
        model_i[a][drain_at] = '0;
        model_q[a][drain_at] = '0;
      end
      if (corrupt != 0 && checks > 100) begin
        entry.sum_i[0] ^= 1;
        corrupt = 0;
      end
      pending.push_back(entry);
    end
    // A sample in the cycle of the request goes behind the clear
    if (send && location < LENGTH) begin
      sent[3*antenna+location%3][sent_tail[3*antenna+location%3] % 64] = cycle;
      sent_tail[3*antenna+location%3]++;
    end
    if (send) begin
      model_i[antenna][location] = model_i[antenna][location] + data[IQ_BITS-1:0];
      model_q[antenna][location] = model_q[antenna][location] + data[DATA_BITS-1:IQ_BITS];
    end
    @(negedge clk);
  endtask

  // Sequential drain every ten cycles, as the drain unit does it
  function automatic bit tick_now();
    return tick_phase == 0;
  endfunction

  task automatic idle_step();
    bit drain;
    drain = tick_now();
    step(1'b0, 0, 0, '0, drain, next_drain, 1'b1);
    if (drain) next_drain = (next_drain + 1) % LENGTH;
    tick_phase = (tick_phase + 1) % 10;
  endtask

  task automatic sample_step(input int antenna, input int location, input logic [DATA_BITS-1:0] data);
    bit drain;
    drain = tick_now();
    step(1'b1, antenna, location, data, drain, next_drain, 1'b1);
    if (drain) next_drain = (next_drain + 1) % LENGTH;
    tick_phase = (tick_phase + 1) % 10;
  endtask

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] value;
    value = DATA_BITS'({$urandom, $urandom});
    case ($urandom_range(9))
      0: value[IQ_BITS-1:0] = {1'b0, {(IQ_BITS-1){1'b1}}};
      1: value[DATA_BITS-1:IQ_BITS] = {1'b1, {(IQ_BITS-1){1'b0}}};
      default: ;
    endcase
    return value;
  endfunction

  // Locations at least three ticks ahead of the drain and three behind it
  function automatic bit writable(input int location);
    int distance;
    distance = (location - next_drain + 2 * LENGTH) % LENGTH;
    return distance >= 3 && distance <= LENGTH - 4;
  endfunction

  function automatic int random_location();
    return (next_drain + 3 + $urandom_range(LENGTH - 7)) % LENGTH;
  endfunction

  // Reset, then the start-up clear over memories full of noise
  task automatic start();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    buffer_clear = 1'b1;
    repeat (2048) @(negedge clk);
    buffer_clear = 1'b0;
    repeat (3) @(negedge clk);
    run_clear = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < LENGTH; k++) begin
        model_i[a][k] = '0;
        model_q[a][k] = '0;
      end
    end
  endtask

  task automatic settle();
    repeat (40) idle_step();
  endtask

  // Mixed patterns
  task automatic stream(input int segments);
    int mode;
    int length;
    int antenna [3];
    int location [3];
    int repeats;
    int pick;
    for (int s = 0; s < segments; s++) begin
      mode = $urandom_range(7);
      length = 100 + $urandom_range(1900);
      for (int k = 0; k < 3; k++) begin
        antenna[k] = (mode == 3) ? k % 2 : $urandom_range(1);
        location[k] = random_location();
      end
      repeats = 1;
      if (mode == 4) repeats = 2;
      if (mode == 5) repeats = 3;
      for (int n = 0; n < length; n++) begin
        case (mode)
          1: pick = $urandom_range(1);
          2: pick = $urandom_range(2);
          3: pick = n % 2;
          default: pick = 0;
        endcase
        if (!writable(location[pick])) begin
          location[pick] = random_location();
        end
        if ((mode == 6 && $urandom_range(9) < 7) || (mode != 6 && $urandom_range(99) < 3)) begin
          idle_step();
        end else begin
          for (int r = 0; r < repeats; r++) begin
            sample_step(antenna[pick], location[pick], random_data());
          end
          location[pick] = (location[pick] + 1) % LENGTH;
        end
      end
    end
    settle();
  endtask

  // Free-running ticks continue; the directed cases use their own drain
  // requests between them and check by pairs of drains of one location
  task automatic manual_step(input bit send, input int location, input logic [DATA_BITS-1:0] data,
                             input bit drain, input int drain_at, input bit check);
    step(send, 0, location, data, drain, drain_at, check);
  endtask

  task automatic forward_cases();
    int location;
    logic [DATA_BITS-1:0] value;
    logic [DATA_BITS-1:0] first;
    logic [DATA_BITS-1:0] second;
    logic [IQ_BITS-1:0] total_i;
    logic [IQ_BITS-1:0] total_q;
    logic [IQ_BITS-1:0] old_i;
    logic [IQ_BITS-1:0] old_q;

    // Same word two, three and four times back to back, and with one
    // other sample between, in both read-slot phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int times = 2; times <= 4; times++) begin
        for (int spacing = 0; spacing < 3; spacing++) begin
          location = 100 + 50 * times + 10 * spacing + phase;
          for (int n = 0; n < times; n++) begin
            manual_step(1'b1, location, random_data(), 1'b0, 0, 1'b0);
            for (int g = 0; g < spacing; g++) begin
              manual_step(1'b1, location + 1 + g, random_data(), 1'b0, 0, 1'b0);
            end
          end
          repeat (20 + phase) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          manual_step(1'b0, 0, '0, 1'b1, location, 1'b1);
          repeat (12) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          for (int g = 0; g < spacing; g++) begin
            manual_step(1'b0, 0, '0, 1'b1, location + 1 + g, 1'b1);
            repeat (12) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          end
        end
      end
    end

    // A write in each cycle from the drain request on lands after the clear
    for (int offset = 0; offset < 8; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        location = 1000 + 3 * (2 * offset + phase);
        manual_step(1'b1, location, random_data(), 1'b0, 0, 1'b0);
        repeat (20 + phase) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
        value = random_data();
        for (int n = 0; n <= offset; n++) begin
          manual_step(n == offset, location, value, n == 0, location, 1'b1);
        end
        repeat (20) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
        manual_step(1'b0, 0, '0, 1'b1, location, 1'b1);
        repeat (12) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
      end
    end

    // A write just ahead of the drain request: the sample comes out with this
    // read or the next one of the location, never in both and never lost
    for (int lead = 1; lead <= 6; lead++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int busy = 0; busy < 2; busy++) begin
          location = 2000 + 3 * (4 * lead + 2 * phase + busy);
          manual_step(1'b1, location, random_data(), 1'b0, 0, 1'b0);
          repeat (20 + phase) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          old_i = model_i[0][location];
          old_q = model_q[0][location];
          value = random_data();
          for (int n = lead; n >= 0; n--) begin
            // with busy set, a neighbour on the same macro sits ahead in the queue
            if (n == lead) begin
              manual_step(1'b1, busy ? location + 3 : location, busy ? random_data() : value, n == 0, location, 1'b0);
            end else if (n == lead - 1 && busy) begin
              manual_step(1'b1, location, value, n == 0, location, 1'b0);
            end else begin
              manual_step(1'b0, 0, '0, n == 0, location, 1'b0);
            end
          end
          repeat (DRAIN_LATENCY + 1) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          first = last_result[0];
          manual_step(1'b0, 0, '0, 1'b1, location, 1'b0);
          repeat (DRAIN_LATENCY + 1) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          second = last_result[0];
          total_i = first[IQ_BITS-1:0] + second[IQ_BITS-1:0];
          total_q = first[DATA_BITS-1:IQ_BITS] + second[DATA_BITS-1:IQ_BITS];
          checks++;
          if (total_i !== old_i + value[IQ_BITS-1:0] || total_q !== old_q + value[DATA_BITS-1:IQ_BITS]
              || (second !== '0 && second !== value)) begin
            $display("FAIL accum: write %0d cycles ahead of the clear of %0d: reads %h then %h, sample %h, old %h",
                     lead, location, first, second, value, {old_q, old_i});
            errors++;
          end
          if (busy) begin
            manual_step(1'b0, 0, '0, 1'b1, location + 3, 1'b0);
            repeat (12) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
          end
        end
      end
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "stream";
    if ($test$plusargs("corrupt")) corrupt = 1;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    start();

    // Every word reads zero after the clear
    for (int k = 0; k < LENGTH; k++) begin
      idle_step();
      while (!tick_now()) idle_step();
    end
    settle();

    if (test == "stream") begin
      stream(60);
      for (int k = 0; k < LENGTH; k++) begin
        idle_step();
        while (!tick_now()) idle_step();
      end
    end else if (test == "forward") begin
      forward_cases();
    end else if (test == "overflow") begin
      for (int n = 0; n < 40; n++) begin
        sample_step(0, (next_drain + 30 + 3 * n) % LENGTH, random_data());
      end
      settle();
    end else if (test == "crowd") begin
      manual_step(1'b0, 0, '0, 1'b1, 10, 1'b0);
      manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
      manual_step(1'b0, 0, '0, 1'b1, 11, 1'b0);
      settle();
    end else if (test == "busy") begin
      buffer_clear = 1'b1;
      manual_step(1'b1, 20, random_data(), 1'b0, 0, 1'b0);
      repeat (4) manual_step(1'b0, 0, '0, 1'b0, 0, 1'b0);
      buffer_clear = 1'b0;
      settle();
    end else if (test == "range") begin
      sample_step(1, LENGTH, random_data());
      settle();
    end else begin
      $display("FAIL accum: unknown test %s", test);
      errors++;
    end

    $display("accum: largest queue %0d, longest wait from sample to write %0d cycles", max_queue, max_latency);
    if (errors == 0 && checks > 0) begin
      $display("PASS accum %s: %0d reads checked, IQ_BITS %0d", test, checks, IQ_BITS);
    end else begin
      $display("FAIL accum %s: %0d errors in %0d reads", test, errors, checks);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL accum: watchdog");
    $finish;
  end

endmodule
