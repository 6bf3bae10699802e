// Self-checking top-level testbench of duc
module duc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCRIPT_LINES = 8192;
  localparam int LOAD_LINES = 8192;
  localparam int SAMPLE_LINES = 1 << 18;
  localparam int ERROR_LIMIT = 10;
  localparam realtime HCLK_PERIOD = 4.0;
  // testbench inputs change this long after an edge, and outputs are read this long before one
  localparam realtime SKEW = 0.1;

  // script operations (model/vectors.py)
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_SEGMENT = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_NOSEL = 8'h13;
  localparam logic [7:0] OP_OTHER = 8'h14;
  localparam logic [7:0] OP_DRAIN = 8'h15;
  localparam logic [7:0] OP_WAIT_NS = 8'h20;
  localparam logic [7:0] OP_WAIT_OUT = 8'h21;
  localparam logic [7:0] OP_WAIT_LOAD = 8'h22;
  localparam logic [7:0] OP_HOLD = 8'h23;
  localparam logic [7:0] OP_RELEASE = 8'h24;
  localparam logic [7:0] OP_FE_MODE = 8'h25;
  localparam logic [7:0] OP_STALL = 8'h26;
  localparam logic [7:0] OP_ARM = 8'h27;
  localparam logic [7:0] OP_CLOSE = 8'h28;
  localparam logic [7:0] OP_EXPECT_CLOSED = 8'h29;
  localparam logic [7:0] OP_WAIT_CHECKED = 8'h2a;
  localparam logic [7:0] OP_ORDER_FREE = 8'h2b;
  localparam logic [7:0] OP_WAIT_BUS_HELD = 8'h2c;
  localparam logic [7:0] OP_RING_STOP = 8'h2d;
  localparam logic [7:0] OP_RING_CHECK = 8'h2e;
  localparam logic [7:0] OP_RST = 8'h30;
  localparam logic [7:0] OP_HRST = 8'h31;
  localparam logic [7:0] OP_FIGURE = 8'h40;
  localparam logic [7:0] OP_MARK = 8'h41;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_BUSY = 12'h010;
  localparam logic [11:0] ADDR_POINTS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h0DC0_0001;

  // ports
  logic core_w = 0;
  logic core_n = 0;
  logic smp_w = 0;
  logic smp_n = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic [63:0] sc_data = '0;
  logic sc_valid = 0;
  logic sc_last = 0;
  logic sc_ready;
  logic [1:0] sc_carrier;
  logic [63:0] tx_data;
  logic tx_valid;
  logic tx_sync;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  duc dut (
    .core_w(core_w),
    .core_n(core_n),
    .smp_w(smp_w),
    .smp_n(smp_n),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .sc_data(sc_data),
    .sc_valid(sc_valid),
    .sc_last(sc_last),
    .sc_ready(sc_ready),
    .sc_carrier(sc_carrier),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_sync(tx_sync),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  string test;
  logic [127:0] script [SCRIPT_LINES];
  logic [127:0] loads [LOAD_LINES];
  logic [63:0] samples [SAMPLE_LINES];

  int seg_first_sample [16];
  int seg_samples [16];
  int seg_first_load [16];
  bit seg_mode_n [16];

  // run settings
  int unsigned seed;
  int amplitude_shift;
  bit bus_gaps;
  bit other_traffic;
  bit last_gaps;
  int errors = 0;
  bit checks_on = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] random32();
    random_state = mix32(random_state + 32'h9e37_79b9);
    return random_state;
  endfunction

  bit finished = 0;

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      finished = 1;
      $finish;
    end
  endtask

  task automatic bench_end();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Clocks. smp_w and smp_n rise on every tenth rising edge of their core clock.
  realtime core_half_w;
  realtime core_half_n;
  realtime smp_period_w;
  realtime smp_period_n;
  realtime hclk_phase;
  realtime hclk_rise = 0;

  function automatic realtime to_ps(real value_ns);
    return $rtoi(value_ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin : clock_setup
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.8138;
    end
    core_half_w = to_ps(period / 2.0);
    core_half_n = 2.0 * core_half_w;
    smp_period_w = 20.0 * core_half_w;
    smp_period_n = 20.0 * core_half_n;
  end

  initial begin : clock_w
    int phase;
    #0.3;
    forever begin
      for (phase = 0; phase < 10; phase++) begin
        core_w = 1;
        if (phase == 0) begin
          smp_w = 1;
        end
        if (phase == 5) begin
          smp_w = 0;
        end
        #(core_half_w);
        core_w = 0;
        #(core_half_w);
      end
    end
  end

  // core_n comes from the same synthesizer, so its edges fall on core_w edges. Clearing
  // n_clocks_run stops both N clocks low without cutting a pulse.
  bit n_clocks_run = 1;

  initial begin : clock_n
    int phase;
    #0.3;
    forever begin
      for (phase = 0; phase < 10; phase++) begin
        core_n = n_clocks_run;
        if (phase == 0) begin
          smp_n = n_clocks_run;
        end
        if (phase == 5) begin
          smp_n = 0;
        end
        #(core_half_n);
        core_n = 0;
        #(core_half_n);
      end
    end
  end

  initial begin : clock_h
    int unsigned start;
    if (!$value$plusargs("seed=%d", start)) begin
      start = 0;
    end
    random_state = mix32(start ^ 32'h5bd1_e995);
    hclk_phase = 1.0 + (random32() % 3000) / 1000.0;
    #(hclk_phase);
    forever begin
      hclk = 1;
      hclk_rise = $realtime;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the same bus that can own a data phase

  typedef struct {
    bit ours;
    bit nosel;
    bit tracked;
    bit write;
    bit check;
    bit after_reset;
    logic [11:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] mask;
    int waits;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_valid = 0;
  bit data_valid = 0;
  int data_waited = 0;
  logic other_ready = 1;
  int ahb_issued = 0;
  int ahb_done = 0;
  logic [31:0] ahb_rdata;
  realtime ahb_done_edge = 0;
  realtime ahb_post_time = -1;
  bit hready_seen;
  logic [31:0] hrdata_seen;
  bit next_after_reset = 0;
  logic [1:0] ctrl_written = 2'b00;
  event ahb_tick;

  assign hready = (data_valid && data_phase.ours) ? hreadyout : other_ready;

  task automatic ahb_present(ahb_request_t request);
    address_phase = request;
    address_valid = 1;
    hsel = request.ours;
    haddr = request.addr;
    hwrite = request.write;
    hsize = request.size;
    htrans = request.trans;
  endtask

  task automatic ahb_idle();
    hsel = random32() % 8 == 0;
    haddr = random32();
    hwrite = random32();
    htrans = 2'b00;
  endtask

  function automatic bit ahb_can_present_now();
    return ahb_post_time >= hclk_rise && $realtime < hclk_rise + HCLK_PERIOD - SKEW - 0.001;
  endfunction

  function automatic ahb_request_t other_request(int waits);
    ahb_request_t request;
    request.ours = 0;
    request.nosel = 0;
    request.tracked = 0;
    request.write = random32();
    request.check = 0;
    request.after_reset = 0;
    request.addr = random32();
    request.size = 3'd2;
    request.trans = 2'b10;
    request.wdata = random32();
    request.expected = 0;
    request.mask = 0;
    request.waits = waits;
    return request;
  endfunction

  task automatic ahb_submit(ahb_request_t request);
    if (other_traffic && request.ours && !request.nosel && !next_after_reset && random32() % 4 == 0) begin
      ahb_queue.push_back(other_request(random32() % 4));
    end
    if (request.tracked) begin
      ahb_issued++;
    end
    request.after_reset = next_after_reset;
    next_after_reset = 0;
    if (request.ours && request.write && request.addr[11:2] == ADDR_CTRL[11:2]) begin
      ctrl_written = request.wdata[1:0];
    end
    ahb_queue.push_back(request);
    if (!address_valid && ahb_can_present_now()) begin
      ahb_present(ahb_queue.pop_front());
    end
  endtask

  function automatic ahb_request_t our_request(bit write, logic [23:0] field, logic [31:0] data,
                                               logic [31:0] mask, bit check);
    ahb_request_t request;
    request.ours = 1;
    request.nosel = 0;
    request.tracked = 1;
    request.write = write;
    request.check = check;
    request.after_reset = 0;
    request.addr = field[11:0];
    request.size = field[14:12];
    request.trans = 2'b10;
    request.wdata = write ? data : 32'h0;
    request.expected = write ? 32'h0 : data;
    request.mask = mask;
    request.waits = 0;
    return request;
  endfunction

  task automatic ahb_wait(int id);
    while (ahb_done < id) begin
      @(ahb_tick);
    end
  endtask

  task automatic ahb_write(logic [23:0] field, logic [31:0] data, bit wait_done);
    ahb_submit(our_request(1, field, data, 32'h0, 0));
    if (wait_done) begin
      ahb_wait(ahb_issued);
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, bit check,
                          output logic [31:0] data);
    ahb_submit(our_request(0, {12'h002, addr}, expected, mask, check));
    ahb_wait(ahb_issued);
    data = ahb_rdata;
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() != 0 || address_valid || data_valid) begin
      @(ahb_tick);
    end
  endtask

  bit trace_ahb = 0;

  task automatic ahb_complete();
    if (trace_ahb && data_phase.ours) begin
      $display("ahb %s 0x%03h 0x%08h at %0.1f ns", data_phase.write ? "write" : "read ",
               data_phase.addr, data_phase.write ? data_phase.wdata : hrdata_seen, $realtime);
    end
    if (data_phase.ours && !data_phase.write) begin
      ahb_rdata = hrdata_seen;
      if (data_phase.check && ((hrdata_seen ^ data_phase.expected) & data_phase.mask) != 0) begin
        fail($sformatf("AHB read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h",
                       data_phase.addr, hrdata_seen, data_phase.expected, data_phase.mask));
      end
    end
    if (data_phase.tracked) begin
      ahb_done++;
      ahb_done_edge = hclk_rise;
    end
  endtask

  initial begin : ahb_engine
    forever begin
      @(posedge hclk);
      #(SKEW);

      // the edge just passed
      if (hready_seen) begin
        if (data_valid) begin
          ahb_complete();
        end
        data_valid = 0;
        if (address_valid && !address_phase.nosel) begin
          data_phase = address_phase;
          data_valid = 1;
          data_waited = 0;
        end
        address_valid = 0;
      end else if (data_valid) begin
        data_waited++;
        if (data_waited == 2000) begin
          fail($sformatf("AHB data phase at 0x%03h never completes", data_phase.addr));
        end
      end

      // data phase
      if (data_valid && data_phase.write) begin
        hwdata = data_phase.wdata;
      end else begin
        hwdata = random32();
      end
      other_ready = !(data_valid && !data_phase.ours) || data_waited >= data_phase.waits;

      // next address phase
      if (!address_valid) begin
        if (ahb_queue.size() != 0) begin
          ahb_present(ahb_queue.pop_front());
        end else begin
          ahb_idle();
        end
      end
      ahb_post_time = $realtime;
      ->ahb_tick;

      #(HCLK_PERIOD - 2.0 * SKEW);
      hready_seen = hready;
      hrdata_seen = hrdata;
      if (checks_on && hresetn) begin
        if (hresp !== 1'b0) begin
          fail("hresp is not OKAY");
        end
        if (data_valid && data_phase.ours && !data_phase.write && !hready_seen && !data_phase.after_reset) begin
          fail($sformatf("read of 0x%03h has a wait state", data_phase.addr));
        end
      end
      if (checks_on && !(data_valid && data_phase.ours) && hreadyout !== 1'b1) begin
        fail("hreadyout is low with no data phase pending");
      end
    end
  end

  // -------------------------------------------------------------------------
  // Subcarrier front end: one read position a carrier, presents the next beat of the carrier named

  bit fe_mode_n = 0;
  int fe_segment = -1;
  int fe_next [4];
  int fe_beat [4];
  int fe_progress [4];
  int fe_presented = -1;
  bit fe_stall = 0;
  int hold_carrier = -1;
  int hold_load;
  int hold_beat;
  longint fe_points_loaded;
  event fe_tick;
  int order_free_segment = -1;
  int order_free_start;
  int last_gap_load [4] = '{-1, -1, -1, -1};

  function automatic int load_carrier(int index);
    return loads[index][127:120];
  endfunction

  function automatic int load_number(int index);
    return loads[index][119:104];
  endfunction

  function automatic int load_beats(int index);
    return loads[index][103:88];
  endfunction

  function automatic int load_last(int index);
    return loads[index][87:72];
  endfunction

  function automatic int load_size(int index);
    return 1024 * loads[index][71:64];
  endfunction

  function automatic int load_span_first(int index);
    return $signed(loads[index][63:32]);
  endfunction

  function automatic int load_start(int index);
    return $signed(loads[index][31:0]);
  endfunction

  function automatic int next_load_of(int carrier, int from);
    int index;
    index = from;
    while (index < LOAD_LINES && load_carrier(index) != 8'hff) begin
      if (load_carrier(index) == carrier) begin
        return index;
      end
      index++;
    end
    return -1;
  endfunction

  function automatic int fe_head();
    int head;
    head = -1;
    for (int c = 0; c < 4; c++) begin
      if (fe_next[c] >= 0 && (head < 0 || fe_next[c] < head)) begin
        head = fe_next[c];
      end
    end
    return head;
  endfunction

  // A count change that lands between the decisions of tied loads may reorder them, so at that
  // start time the front end follows sc_carrier among the loads that start there.
  function automatic bit order_free_at(int head);
    int named;
    if (fe_segment != order_free_segment || load_start(head) != order_free_start) begin
      return 0;
    end
    named = fe_next[sc_carrier];
    return named >= 0 && load_start(named) == order_free_start;
  endfunction

  // the carrier whose load has beats taken and beats left
  function automatic int fe_partial();
    for (int c = 0; c < 4; c++) begin
      if (fe_segment >= 0 && fe_next[c] >= 0 && fe_beat[c] > 0) begin
        return c;
      end
    end
    return -1;
  endfunction

  task automatic fe_set_segment(int segment);
    fe_segment = segment;
    fe_points_loaded = 0;
    for (int c = 0; c < 4; c++) begin
      fe_next[c] = segment < 0 ? -1 : next_load_of(c, seg_first_load[segment]);
      fe_beat[c] = 0;
      fe_progress[c] = 0;
    end
  endtask

  // subcarrier i of a load is mix32(key + i), I in 15:0 and Q in 31:16, then shifted right
  function automatic logic [31:0] subcarrier(logic [31:0] key, int index);
    logic [31:0] word;
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    word = mix32(key + index);
    i_part = $signed(word[15:0]) >>> amplitude_shift;
    q_part = $signed(word[31:16]) >>> amplitude_shift;
    return {q_part, i_part};
  endfunction

  function automatic logic [31:0] symbol_key(int segment, int carrier, int load);
    logic [31:0] base;
    base = mix32(seed + 32'h9e37_79b9 * (1 + 4 * segment + carrier));
    return mix32(base ^ load);
  endfunction

  task automatic fe_drive();
    int carrier;
    int index;
    int beat;
    int head;
    logic [31:0] key;
    bit held;
    fe_presented = -1;
    if (fe_segment < 0 || fe_stall) begin
      sc_valid = 0;
      sc_last = 0;
      sc_data = {random32(), random32()};
      return;
    end
    head = fe_head();
    if (sc_ready === 1'b1) begin
      carrier = sc_carrier;
    end else if (head >= 0) begin
      carrier = load_carrier(head);
    end else begin
      sc_valid = 0;
      return;
    end
    index = fe_next[carrier];
    if (index < 0) begin
      sc_valid = 0;
      return;
    end
    beat = fe_beat[carrier];
    held = hold_carrier == carrier && hold_load == load_number(index) && hold_beat == beat;
    key = symbol_key(fe_segment, carrier, load_number(index));
    sc_data = {subcarrier(key, 2 * beat + 1), subcarrier(key, 2 * beat)};
    sc_last = beat == load_last(index);
    if (held) begin
      sc_valid = 0;
    end else if (sc_ready === 1'b1) begin
      sc_valid = !(bus_gaps && random32() % 16 == 0);
    end else begin
      sc_valid = bus_gaps && random32() % 2 == 0;
    end
    // the first time a load's last beat is asked for, it is held back for one sample period
    if (last_gaps && sc_ready === 1'b1 && beat == load_beats(index) - 1 && last_gap_load[carrier] != index) begin
      sc_valid = 0;
      last_gap_load[carrier] = index;
    end
    fe_presented = carrier;
  endtask

  task automatic fe_take(int carrier);
    int index;
    index = fe_next[carrier];
    fe_beat[carrier]++;
    fe_progress[carrier]++;
    if (fe_beat[carrier] == load_beats(index)) begin
      fe_points_loaded += load_size(index);
      fe_progress[carrier] = (load_number(index) + 1) << 16;
      fe_next[carrier] = next_load_of(carrier, index + 1);
      fe_beat[carrier] = 0;
    end
  endtask

  task automatic fe_sample();
    int head;
    if (sc_ready !== 1'b1) begin
      return;
    end
    if (fe_segment < 0) begin
      fail("sc_ready is high while no run is open");
      return;
    end
    head = fe_head();
    if (head < 0) begin
      fail("the loader asks for a beat beyond the generated loads");
      return;
    end
    if (sc_carrier != load_carrier(head) && order_free_at(head)) begin
      head = fe_next[sc_carrier];
    end
    if (fe_segment == order_free_segment && load_start(head) == order_free_start && sc_valid
        && fe_beat[sc_carrier] == 0 && fe_presented == sc_carrier) begin
      $display("loads starting at t=%0d: carrier %0d symbol %0d begins", order_free_start, sc_carrier,
               load_number(head));
    end
    if (sc_carrier != load_carrier(head)) begin
      fail($sformatf("sc_carrier names carrier %0d, but the next load in load order is carrier %0d symbol %0d",
                     sc_carrier, load_carrier(head), load_number(head)));
    end
    if (sc_valid) begin
      if (fe_presented != sc_carrier) begin
        fail("sc_carrier changed within a sample cycle");
      end else if (fe_next[fe_presented] >= 0) begin
        fe_take(fe_presented);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Output checker

  int chk_segment = -1;
  bit chk_open = 0;
  bit chk_started = 0;
  bit chk_closing = 0;
  bit chk_ignore = 0;
  bit chk_ignore_armed = 0;
  int chk_ignore_from;
  bit chk_resume_armed = 0;
  int chk_resume;
  int chk_pending = -1;
  int chk_t = 0;
  realtime arm_time;
  int arm_min;
  int arm_max;
  int pending_min;
  int pending_max;
  realtime pending_time;

  function automatic realtime sample_period(bit mode_n);
    return mode_n ? smp_period_n : smp_period_w;
  endfunction

  task automatic chk_begin(int segment, realtime armed, int latency_min, int latency_max);
    chk_segment = segment;
    chk_open = 1;
    chk_started = 0;
    chk_closing = 0;
    chk_ignore = 0;
    chk_ignore_armed = 0;
    chk_resume_armed = 0;
    chk_pending = -1;
    chk_t = 0;
    arm_time = armed;
    arm_min = latency_min;
    arm_max = latency_max;
    fe_set_segment(segment);
  endtask

  task automatic chk_sample();
    logic [63:0] expected;
    bit sync_expected;
    real latency;
    int hsf;
    if (tx_valid !== 1'b1) begin
      if (tx_data !== 64'h0) begin
        fail($sformatf("tx_data is 0x%016h while tx_valid is low", tx_data));
      end
      if (chk_open && chk_started) begin
        if (chk_closing) begin
          chk_open = 0;
          if (chk_pending >= 0) begin
            chk_begin(chk_pending, pending_time, pending_min, pending_max);
          end else begin
            fe_set_segment(-1);
          end
        end else begin
          fail($sformatf("tx_valid fell in mid-run after %0d samples", chk_t));
          chk_open = 0;
        end
      end
      return;
    end
    if (!chk_open) begin
      fail("tx_valid is high while no run is open");
      return;
    end
    if (!chk_started) begin
      chk_started = 1;
      chk_t = 0;
      latency = ($realtime + SKEW - arm_time) / sample_period(seg_mode_n[chk_segment]);
      $display("segment %0d: first valid sample %0.1f samples after the start", chk_segment, latency);
      if (latency < arm_min || latency > arm_max) begin
        fail($sformatf("first valid sample came %0.1f samples after the start, expected %0d to %0d",
                       latency, arm_min, arm_max));
      end
    end
    // a stall leaves the output undefined from the first symbol that it holds back until the
    // schedule has caught up
    if (chk_ignore_armed && chk_t >= chk_ignore_from) begin
      chk_ignore = 1;
      chk_ignore_armed = 0;
    end
    if (chk_ignore && !chk_ignore_armed && chk_resume_armed && chk_t >= chk_resume) begin
      chk_ignore = 0;
      chk_resume_armed = 0;
    end
    if (!chk_ignore) begin
      if (chk_t >= seg_samples[chk_segment]) begin
        if (!chk_closing || chk_t >= seg_samples[chk_segment] + 4096) begin
          fail($sformatf("output goes on past the %0d expected samples", seg_samples[chk_segment]));
          chk_ignore = 1;
        end
      end else begin
        expected = samples[seg_first_sample[chk_segment] + chk_t];
        if (tx_data !== expected) begin
          fail($sformatf("segment %0d t=%0d: tx_data I/Q ant0 %0d/%0d ant1 %0d/%0d, expected %0d/%0d %0d/%0d",
                         chk_segment, chk_t,
                         $signed(tx_data[15:0]), $signed(tx_data[31:16]),
                         $signed(tx_data[47:32]), $signed(tx_data[63:48]),
                         $signed(expected[15:0]), $signed(expected[31:16]),
                         $signed(expected[47:32]), $signed(expected[63:48])));
        end
        hsf = seg_mode_n[chk_segment] ? 30720 : 61440;
        sync_expected = chk_t % hsf == 0;
        if (tx_sync !== sync_expected) begin
          fail($sformatf("segment %0d t=%0d: tx_sync is %b", chk_segment, chk_t, tx_sync));
        end
      end
    end
    chk_t++;
  endtask

  initial begin : sample_side
    forever begin
      if (fe_mode_n) begin
        @(posedge smp_n);
      end else begin
        @(posedge smp_w);
      end
      #(SKEW);
      fe_drive();
      #(sample_period(fe_mode_n) - 2.0 * SKEW);
      if (checks_on) begin
        ring_sample();
        fe_sample();
        chk_sample();
      end
      ->fe_tick;
    end
  end

  // -------------------------------------------------------------------------
  // Resets

  function automatic realtime hclk_phase_of(realtime when);
    realtime offset;
    offset = when - hclk_phase;
    return offset - HCLK_PERIOD * $floor(offset / HCLK_PERIOD);
  endfunction

  // a release lands well away from hclk edges, so the next access is driven at once
  function automatic bit release_ok(realtime when);
    realtime phase;
    phase = hclk_phase_of(when);
    return phase > 0.5 && phase < HCLK_PERIOD - 0.5;
  endfunction

  task automatic check_ports_closed(string which);
    if (sc_ready !== 1'b0) begin
      fail($sformatf("sc_ready is not low at once when %s asserts", which));
    end
    if (tx_valid !== 1'b0) begin
      fail($sformatf("tx_valid is not low at once when %s asserts", which));
    end
  endtask

  task automatic reset_radio(int flags, realtime length, realtime hlength, int delay);
    bit traffic;
    realtime start;
    realtime asserted;
    realtime offset;
    realtime released;
    logic [31:0] data;
    if (delay >= 0) begin
      // k hclk cycles after the last AHB transfer, to land in each cycle of a settings transfer
      ahb_drain();
      start = ahb_done_edge + delay * HCLK_PERIOD + 0.5 + (random32() % 2500) / 1000.0;
      if (start < $realtime + 0.01) begin
        start = $realtime + 0.01;
      end
      #(start - $realtime);
    end else if (flags & 1) begin
      // a beat is on the bus and the loader is ready: assert between two sample edges
      do begin
        @(fe_tick);
        #(2.0 * SKEW);
      end while (!(sc_valid && sc_ready === 1'b1));
    end
    start = $realtime;
    offset = delay >= 0 ? 0.0 : 0.25 * sample_period(fe_mode_n);
    while (!release_ok(start + offset + length)) begin
      offset += 0.1;
    end
    #(offset);
    rst_n = 0;
    if (flags & 2) begin
      hresetn = 0;
    end
    asserted = $realtime;
    // the front end follows the block to mode W, so it never waits on a stopped smp_n
    fe_mode_n = 0;
    #0.001;
    check_ports_closed("rst_n");
    if ((flags & 2) && hreadyout !== 1'b1) begin
      fail("hreadyout is low during hresetn");
    end
    released = $realtime - 0.001 + length;
    chk_open = 0;
    chk_pending = -1;
    fe_set_segment(-1);
    fe_stall = 0;
    hold_carrier = -1;
    if (flags & 2) begin
      #(hlength - 0.001);
      hresetn = 1;
      next_after_reset = 1;
      ahb_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, 1, data);
    end
    if (flags & 4) begin
      // the radio reads as idle in mode W while rst_n is low; back to back, to fit in the reset
      traffic = other_traffic;
      other_traffic = 0;
      ahb_submit(our_request(0, {12'h002, ADDR_STATUS}, 32'h0, 32'h0000_0007, 1));
      ahb_submit(our_request(0, {12'h002, ADDR_CTRL}, 32'h0, 32'h0000_0007, 1));
      ahb_submit(our_request(0, {12'h002, ADDR_ERROR}, 32'h0, 32'h0000_00ff, 1));
      ahb_submit(our_request(0, {12'h002, ADDR_BUSY}, 32'h0, 32'hffff_ffff, 1));
      ahb_submit(our_request(0, {12'h002, ADDR_POINTS}, 32'h0, 32'hffff_ffff, 1));
      ahb_wait(ahb_issued);
      other_traffic = traffic;
    end
    if (flags & 8) begin
      // Both N clocks stop for the rest of the run four smp_w periods into the reset, when the
      // sample root has moved to W (it may pause for three). The block must then come out of
      // reset on the W clocks alone.
      if ($realtime < asserted + 4.0 * smp_period_w) begin
        #(asserted + 4.0 * smp_period_w - $realtime);
      end
      n_clocks_run = 0;
    end
    if ($realtime > released) begin
      fail("reads during rst_n took longer than the reset");
    end
    #(released - $realtime);
    rst_n = 1;
    ctrl_written = 2'b00;
  endtask

  task automatic reset_bus(int flags, realtime length, int delay);
    realtime assert_at;
    realtime release_at;
    realtime other_at;
    ahb_drain();
    if (delay < 0) begin
      assert_at = $realtime + 0.5;
    end else begin
      assert_at = ahb_done_edge + delay * HCLK_PERIOD + 0.5 + (random32() % 2500) / 1000.0;
      if (assert_at < $realtime + 0.01) begin
        assert_at = $realtime + 0.01;
      end
    end
    while (!release_ok(assert_at + length)) begin
      assert_at += 0.1;
    end
    release_at = assert_at + length;
    #(assert_at - $realtime);
    hresetn = 0;
    #0.001;
    if (hreadyout !== 1'b1) begin
      fail("hreadyout is low during hresetn");
    end
    if (flags & 1) begin
      // another slave's address phase on the last edge before the release, so that in the first
      // cycle after it the bus-wide hready comes from that slave
      other_at = release_at - hclk_phase_of(release_at) - HCLK_PERIOD / 2.0;
      #(other_at - $realtime);
      ahb_submit(other_request(0));
    end
    #(release_at - $realtime);
    hresetn = 1;
    next_after_reset = 1;
  endtask

  // -------------------------------------------------------------------------
  // Engine counters

  task automatic figure(int size, int low, int high, int flags);
    logic [31:0] busy;
    logic [31:0] points;
    logic [31:0] data;
    longint lower;
    longint cycles;
    longint count;
    real ratio;
    lower = 0;
    for (int index = seg_first_load[fe_segment]; load_carrier(index) != 8'hff; index++) begin
      if (load_span_first(index) < chk_t) begin
        lower += load_size(index);
      end
    end
    ahb_write({12'h002, ADDR_CTRL}, {29'h0, 1'b1, ctrl_written}, 1);
    poll(ADDR_STATUS, 32'h0, 32'h4, 2000.0);
    ahb_read(ADDR_CTRL, {30'h0, ctrl_written}, 32'h7, 1, data);
    ahb_read(ADDR_BUSY, 0, 0, 0, busy);
    ahb_read(ADDR_POINTS, 0, 0, 0, points);
    if (points == 0) begin
      fail("POINTS is zero after a snapshot");
      return;
    end
    ratio = real'(busy) / real'(points);
    if (flags & 1) begin
      $display("FIGURE cycles_per_point %0.4f", ratio);
    end
    $display("engine: %0d busy cycles for %0d points", busy, points);
    if (points < lower || points > fe_points_loaded) begin
      fail($sformatf("POINTS %0d is outside %0d (symbols already sent) to %0d (symbols loaded)",
                     points, lower, fe_points_loaded));
    end
    if (points % 2048 != 0) begin
      fail($sformatf("POINTS %0d is not a whole number of transforms", points));
    end
    if (ratio * 1000.0 < low || ratio * 1000.0 > high) begin
      fail($sformatf("cycles per point %0.4f is outside %0.3f to %0.3f", ratio, low / 1000.0, high / 1000.0));
    end
    if (flags & 2) begin
      cycles = size == 4096 ? 8361 : 4265;
      count = points / size;
      if (busy < count * (cycles - 1) || busy > count * (cycles + 1) + cycles) begin
        fail($sformatf("BUSY %0d does not match %0d transforms of %0d cycles", busy, count, cycles));
      end
    end
  endtask

  task automatic poll(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, realtime timeout);
    realtime start;
    logic [31:0] data;
    start = $realtime;
    forever begin
      ahb_read(addr, 0, 0, 0, data);
      if (((data ^ value) & mask) == 0) begin
        return;
      end
      if ($realtime - start > timeout) begin
        fail($sformatf("register 0x%03h stays 0x%08h, waiting for 0x%08h under mask 0x%08h",
                       addr, data, value, mask));
        return;
      end
      repeat (2) @(ahb_tick);
    end
  endtask

  // -------------------------------------------------------------------------
  // Bus held in mid-load

  // Waits until sc_ready has stayed low for `periods` sample periods in a row while a load has beats
  // taken and beats left, with the front end presenting them, and then for `beats` beats taken in a
  // row.
  task automatic wait_bus_held(int periods, realtime timeout, int beats);
    realtime start;
    int count;
    int carrier;
    start = $realtime;
    count = 0;
    carrier = -1;
    while (count < periods) begin
      @(fe_tick);
      carrier = fe_partial();
      if (sc_ready !== 1'b1 && carrier >= 0 && !fe_stall && hold_carrier < 0) begin
        count++;
      end else begin
        count = 0;
      end
      if (count < periods && $realtime - start > timeout) begin
        fail($sformatf("sc_ready never stayed low for %0d sample periods in mid-load", periods));
        return;
      end
    end
    $display("sc_ready low for %0d sample periods in mid-load of carrier %0d symbol %0d, %0d of %0d beats taken",
             periods, carrier, load_number(fe_next[carrier]), fe_beat[carrier], load_beats(fe_next[carrier]));
    count = 0;
    while (count < beats) begin
      @(fe_tick);
      if (sc_ready === 1'b1 && sc_valid && fe_partial() >= 0) begin
        count++;
      end else begin
        count = 0;
      end
      if (count < beats && $realtime - start > timeout) begin
        fail($sformatf("the bus never took %0d beats in a row after it was held", beats));
        return;
      end
    end
    if (beats > 0) begin
      carrier = fe_partial();
      $display("then %0d beats in a row, up to beat %0d of carrier %0d symbol %0d", beats, fe_beat[carrier],
               carrier, load_number(fe_next[carrier]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Staging store fill at a stop

  // The testbench cannot see the ring, so it keeps a floor under its word count from the bus rule
  // of release 2.0. sc_ready low in mid-load means that at the tick a period earlier the ring held
  // at least RING_BOUND - 1 words less the beat that could still arrive; one word less again allows
  // for a compare made a cycle early. From tick to tick the ring loses at most ten words (one read
  // a core cycle) and gains two for each beat taken.
  localparam int RING_BOUND = 2042;

  bit ring_known = 0;
  int ring_floor = 0;
  bit ring_ready_before = 0;
  bit ring_beat_before = 0;
  bit ring_stopping = 0;
  bit ring_stop_known = 0;
  int ring_at_stop = 0;

  // Called at the end of each sample period, before fe_sample takes its beat. After the stop is
  // issued, a low sc_ready may come from the stop itself, which lands at an unknown tick. Each low
  // period then gives a candidate, the floor as it stood before that period's decision, in case
  // the stop landed before it; beats are no longer counted, since they may be dropped.
  task automatic ring_sample();
    int carrier;
    int held_at;
    bit low;
    bit on_bus;
    low = sc_ready !== 1'b1;
    held_at = RING_BOUND - 2 - (ring_ready_before ? 2 : 0);
    carrier = fe_partial();
    on_bus = carrier >= 0;
    if (on_bus) begin
      on_bus = fe_beat[carrier] >= 2 && load_beats(fe_next[carrier]) - fe_beat[carrier] >= 2;
    end
    // The output can end within the stop's own periods, which must not lose the floor at the stop.
    if (fe_segment < 0 && !ring_stopping) begin
      ring_known = 0;
    end
    if (ring_stopping && low) begin
      if (!ring_known) begin
        ring_stop_known = 0;
      end else if (ring_floor < ring_at_stop) begin
        ring_at_stop = ring_floor;
      end
    end
    if (low && on_bus) begin
      if (!ring_known || ring_floor < held_at) begin
        ring_floor = held_at;
      end
      ring_known = 1;
    end
    ring_floor -= (ring_beat_before && !ring_stopping) ? 6 : 10;
    ring_beat_before = sc_ready === 1'b1 && sc_valid;
    ring_ready_before = sc_ready === 1'b1;
  endtask

  task automatic ring_stop_begin();
    ring_stopping = 1;
    ring_stop_known = ring_known;
    ring_at_stop = ring_floor;
  endtask

  // Lows decided up to the stop's STATUS read are seen within three periods of it.
  task automatic ring_stop_check(int least);
    repeat (3) @(fe_tick);
    ring_stopping = 0;
    if (!ring_stop_known) begin
      fail("the staging store's fill at the stop is unknown: sc_ready was never held by its bound");
    end else begin
      $display("the staging store holds at least %0d words when the radio stops", ring_at_stop);
      if (ring_at_stop < least) begin
        fail($sformatf("the staging store may hold only %0d words at the stop, %0d wanted", ring_at_stop, least));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Script

  task automatic read_vectors();
    string folder;
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    folder = {cases, "/", test, "/"};
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "loads.hex"}, loads);
    $readmemh({folder, "expect.hex"}, samples);
  endtask

  int script_line = 0;

  initial begin : watchdog
    realtime limit;
    limit = 20_000_000.0;
    #1;
    wait (checks_on);
    limit = script[0][63:32] * 1000.0;
    #(limit);
    fail($sformatf("watchdog: the run did not end in time (script line %0d, %0d samples of segment %0d, %0d AHB transfers done)",
                   script_line, chk_t, chk_segment, ahb_done));
    bench_end();
  end

  initial begin : main
    int pc;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    ahb_request_t request;

    trace_ahb = $test$plusargs("trace_ahb");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      script[i] = '1;
    end
    read_vectors();
    if (script[0][127:120] != OP_CONFIG) begin
      $display("BENCH FAIL: no script for test %s", test);
      $finish;
    end
    $display("test %s", test);

    // both resets at their minimum length from power-up
    rst_n = 0;
    hresetn = 0;
    #20;
    hresetn = 1;
    #80;
    rst_n = 1;
    #(3.0 * HCLK_PERIOD);
    checks_on = 1;

    pc = 0;
    while (!finished) begin
      op = script[pc][127:120];
      a = script[pc][119:96];
      b = script[pc][95:64];
      c = script[pc][63:32];
      d = script[pc][31:0];
      script_line = pc + 1;
      pc++;
      case (op)
        OP_CONFIG: begin
          amplitude_shift = a;
          seed = b;
          bus_gaps = d[0];
          other_traffic = d[1];
          last_gaps = d[2];
        end
        OP_SEGMENT: begin
          seg_first_sample[a[7:0]] = b;
          seg_samples[a[7:0]] = c;
          seg_first_load[a[7:0]] = d;
          seg_mode_n[a[7:0]] = a[16];
        end
        OP_WRITE: begin
          ahb_write(a, b, !a[16]);
        end
        OP_READ: begin
          ahb_read(a[11:0], b, c, 1, data);
        end
        OP_POLL: begin
          poll(a[11:0], b, c, d);
        end
        OP_NOSEL: begin
          request = our_request(b[0], {12'h002, a[11:0]}, c, 0, 0);
          request.nosel = 1;
          request.tracked = 0;
          request.trans = b[5:4];
          ahb_submit(request);
        end
        OP_OTHER: begin
          ahb_submit(other_request(a));
        end
        OP_DRAIN: begin
          ahb_drain();
        end
        OP_WAIT_NS: begin
          #(b * 1.0);
        end
        OP_WAIT_OUT: begin
          while (!(chk_open && chk_started && chk_t >= b)) begin
            @(fe_tick);
          end
        end
        OP_WAIT_LOAD: begin
          while (fe_segment < 0 || fe_progress[a] <= (b << 16) + c) begin
            @(fe_tick);
          end
        end
        OP_HOLD: begin
          hold_carrier = a;
          hold_load = b;
          hold_beat = c;
        end
        OP_RELEASE: begin
          hold_carrier = -1;
        end
        OP_FE_MODE: begin
          fe_mode_n = a[0];
        end
        OP_STALL: begin
          // The load at the head can no longer finish, so its carrier must report an underrun. Every
          // symbol that starts earlier is loaded, and its output is still checked.
          fe_stall = 1;
          if (fe_head() >= 0) begin
            chk_ignore_armed = 1;
            chk_ignore_from = load_start(fe_head()) - 64;
            poll(ADDR_ERROR, 32'h1 << load_carrier(fe_head()), 32'h1 << load_carrier(fe_head()), b);
          end else begin
            chk_ignore = 1;
            fail("no load to stall");
          end
          // With a[0] the front end goes on where it stopped. The output is not checked for the next
          // c samples, while the schedule catches up, and the run must go on for d samples or more.
          if (a[0]) begin
            fe_stall = 0;
            chk_resume_armed = 1;
            chk_resume = chk_t + c;
            $display("front end resumes at t=%0d, checks resume at t=%0d", chk_t, chk_resume);
            if (chk_t + d > seg_samples[chk_segment]) begin
              fail($sformatf("the run checks only %0d samples after the front end resumes, %0d wanted",
                             seg_samples[chk_segment] - chk_t, d));
            end
          end
        end
        OP_WAIT_CHECKED: begin
          while (chk_ignore || chk_ignore_armed || chk_resume_armed) begin
            @(fe_tick);
          end
        end
        OP_ORDER_FREE: begin
          order_free_segment = a;
          order_free_start = $signed(b);
        end
        OP_WAIT_BUS_HELD: begin
          wait_bus_held(a, b * 1.0, c);
        end
        OP_RING_STOP: begin
          ring_stop_begin();
        end
        OP_RING_CHECK: begin
          ring_stop_check(a);
        end
        OP_ARM: begin
          if (!chk_open || !chk_started) begin
            chk_begin(a, $realtime, b, c);
          end else begin
            chk_closing = 1;
            chk_pending = a;
            pending_time = $realtime;
            pending_min = b;
            pending_max = c;
          end
        end
        OP_CLOSE: begin
          chk_closing = 1;
        end
        OP_EXPECT_CLOSED: begin
          if (tx_valid !== 1'b0 || sc_ready !== 1'b0) begin
            fail("the ports are still open after the run stopped");
          end
        end
        OP_RST: begin
          reset_radio(a, b / 1000.0, c / 1000.0, d == 32'hffff_ffff ? -1 : d);
        end
        OP_HRST: begin
          reset_bus(a, b / 1000.0, c == 32'hffff_ffff ? -1 : c);
        end
        OP_FIGURE: begin
          figure(a, b, c, d);
        end
        OP_MARK: begin
          if (a == 0) begin
            $display("FIGURE steady_from_ns %0.1f", $realtime);
          end else begin
            $display("FIGURE steady_to_ns %0.1f", $realtime);
          end
        end
        OP_END: begin
          ahb_drain();
          bench_end();
        end
        default: begin
          fail($sformatf("unknown script operation 0x%02h at line %0d", op, pc - 1));
          bench_end();
        end
      endcase
    end
  end

endmodule
