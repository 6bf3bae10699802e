// Register file, control, switches and reset synchronizers together
`timescale 1ps/1ps

module tb_ctrl_system;

  // Clock periods in ps; smp_x rises with every tenth core_x edge
  localparam int CORE_W_PERIOD = 814;
  localparam int CORE_N_PERIOD = 1628;
  localparam int HCLK_PERIOD   = 4000;
  localparam int HCLK_START    = 1777;
  localparam int START_W       = 1000;
  localparam int START_N       = 1333;

  // State codes of duc_ctrl
  localparam int S_IDLE   = 0;
  localparam int S_CLOSE  = 1;
  localparam int S_SWITCH = 2;
  localparam int S_CLEAR  = 3;
  localparam int S_START  = 4;
  localparam int S_RUN    = 5;

  // Register addresses
  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERROR  = 12'h00C;
  localparam logic [11:0] A_BUSY   = 12'h010;
  localparam logic [11:0] A_POINTS = 12'h014;

  function automatic logic [11:0] a_place(int c);
    return 12'h100 + 12'(16 * c);
  endfunction

  function automatic logic [11:0] a_cfg(int c);
    return 12'h104 + 12'(16 * c);
  endfunction

  string test_name;
  int    errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endtask

  // Clocks
  logic core_w = 1'b0;
  logic core_n = 1'b0;
  logic smp_w = 1'b0;
  logic smp_n = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #(START_W);
    forever begin
      core_w = 1'b1;
      #(CORE_W_PERIOD / 2);
      core_w = 1'b0;
      #(CORE_W_PERIOD / 2);
    end
  end

  initial begin
    #(START_W);
    forever begin
      smp_w = 1'b1;
      #(5 * CORE_W_PERIOD);
      smp_w = 1'b0;
      #(5 * CORE_W_PERIOD);
    end
  end

  initial begin
    #(START_N);
    forever begin
      core_n = 1'b1;
      #(CORE_N_PERIOD / 2);
      core_n = 1'b0;
      #(CORE_N_PERIOD / 2);
    end
  end

  initial begin
    #(START_N);
    forever begin
      smp_n = 1'b1;
      #(5 * CORE_N_PERIOD);
      smp_n = 1'b0;
      #(5 * CORE_N_PERIOD);
    end
  end

  initial begin
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Design
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic clk_core;
  logic clk_smp;
  logic clk_ahb;
  logic core_rst_n;
  logic smp_rst_n;
  logic ahb_rst_n;
  logic ahb_radio_rst_n;
  logic mode_sel;
  logic core_sel_b_active;
  logic smp_sel_b_active;
  logic unused_active;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        bus_hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        cfg_req;
  logic [2:0]  cfg_target;
  logic [34:0] cfg_data;
  logic        cfg_ack;
  logic [31:0] snap_busy;
  logic [31:0] snap_points;
  logic        running;
  logic        mode_n;
  logic [7:0]  err_toggle = '0;

  logic engine_busy = 1'b0;
  logic engine_done = 1'b0;
  logic engine_size_4096 = 1'b0;
  logic smp_tick;
  logic run_clear;
  logic buffer_clear;
  logic run_start;
  logic [3:0][11:0] carrier_first;
  logic [3:0][12:0] carrier_count;
  logic [3:0]       carrier_enable;
  logic [3:0]       carrier_khz15;
  logic [3:0][7:0]  carrier_window;

  duc_clock_switch u_core_switch (
    .clk_a        (core_w),
    .clk_b        (core_n),
    .clk_scan     (scan_clk),
    .sel_b        (mode_sel),
    .scan_mode    (1'b0),
    .arst_n       (rst_n),
    .clk_out      (clk_core),
    .sel_b_active (core_sel_b_active)
  );

  duc_clock_switch u_smp_switch (
    .clk_a        (smp_w),
    .clk_b        (smp_n),
    .clk_scan     (scan_clk),
    .sel_b        (mode_sel),
    .scan_mode    (1'b0),
    .arst_n       (rst_n),
    .clk_out      (clk_smp),
    .sel_b_active (smp_sel_b_active)
  );

  duc_clock_switch u_ahb_switch (
    .clk_a        (hclk),
    .clk_b        (1'b0),
    .clk_scan     (scan_clk),
    .sel_b        (1'b0),
    .scan_mode    (1'b0),
    .arst_n       (rst_n),
    .clk_out      (clk_ahb),
    .sel_b_active (unused_active)
  );

  duc_reset_sync u_core_reset (
    .clk    (clk_core),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  duc_reset_sync u_smp_reset (
    .clk    (clk_smp),
    .arst_n (rst_n),
    .rst_n  (smp_rst_n)
  );

  duc_reset_sync u_ahb_reset (
    .clk    (clk_ahb),
    .arst_n (hresetn),
    .rst_n  (ahb_rst_n)
  );

  duc_reset_sync u_radio_reset (
    .clk    (clk_ahb),
    .arst_n (rst_n),
    .rst_n  (ahb_radio_rst_n)
  );

  duc_regs u_regs (
    .clk             (clk_ahb),
    .hresetn         (hresetn),
    .ahb_rst_n       (ahb_rst_n),
    .ahb_radio_rst_n (ahb_radio_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hwdata          (hwdata),
    .hready          (bus_hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .cfg_req         (cfg_req),
    .cfg_target      (cfg_target),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .snap_busy       (snap_busy),
    .snap_points     (snap_points),
    .running         (running),
    .mode_n          (mode_n),
    .err_toggle      (err_toggle)
  );

  duc_ctrl u_ctrl (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .clk_smp           (clk_smp),
    .smp_rst_n         (smp_rst_n),
    .cfg_req           (cfg_req),
    .cfg_target        (cfg_target),
    .cfg_data          (cfg_data),
    .cfg_ack           (cfg_ack),
    .snap_busy         (snap_busy),
    .snap_points       (snap_points),
    .engine_busy       (engine_busy),
    .engine_done       (engine_done),
    .engine_size_4096  (engine_size_4096),
    .mode_sel          (mode_sel),
    .core_sel_b_active (core_sel_b_active),
    .smp_sel_b_active  (smp_sel_b_active),
    .smp_tick          (smp_tick),
    .run_clear         (run_clear),
    .buffer_clear      (buffer_clear),
    .run_start         (run_start),
    .running           (running),
    .mode_n            (mode_n),
    .carrier_first     (carrier_first),
    .carrier_count     (carrier_count),
    .carrier_enable    (carrier_enable),
    .carrier_khz15     (carrier_khz15),
    .carrier_window    (carrier_window)
  );

  // AHB master and bus
  //
  // The master issues queued transfers back to back. Bus-wide hready comes
  // from this slave during its data phases and from another slave otherwise.
  localparam int BUS_DELAY = 100;

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } transfer_t;

  transfer_t   to_issue[$];
  logic [31:0] read_data[$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  bit          data_ours = 1'b0;
  bit          other_ready = 1'b1;
  bit          master_abort = 1'b0;
  logic        sampled_ready;
  logic [31:0] sampled_rdata;

  assign bus_hready = data_ours ? hreadyout : other_ready;

  initial begin
    forever begin
      @(negedge hclk);
      sampled_ready = bus_hready;
      sampled_rdata = hrdata;
      @(posedge hclk);
      #(BUS_DELAY);
      if (master_abort) begin
        address_valid = 1'b0;
        data_valid    = 1'b0;
        master_abort  = 1'b0;
      end else if (sampled_ready) begin
        if (data_valid && !data_phase.write) begin
          read_data.push_back(sampled_rdata);
        end
        data_valid = address_valid;
        data_phase = address_phase;
        if (to_issue.size() > 0) begin
          address_phase = to_issue.pop_front();
          address_valid = 1'b1;
        end else begin
          address_valid = 1'b0;
        end
      end
      hsel   = address_valid;
      htrans = address_valid ? 2'b10 : 2'b00;
      haddr  = address_valid ? address_phase.addr : 12'hFFC;
      hwrite = address_valid & address_phase.write;
      hwdata = (data_valid && data_phase.write) ? data_phase.data : 32'hDEAD_BEEF;
      data_ours = data_valid;
    end
  end

  task automatic wait_bus_idle();
    int unsigned cycles;
    cycles = 0;
    while (to_issue.size() > 0 || address_valid || data_valid) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 20000) begin
        fail("AHB transfer never completed");
        break;
      end
    end
    #200;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    to_issue.push_back('{write: 1'b1, addr: addr, data: data});
    wait_bus_idle();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    to_issue.push_back('{write: 1'b0, addr: addr, data: 32'd0});
    wait_bus_idle();
    data = read_data.pop_back();
    read_data.delete();
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, value, addr, expected));
    end
  endtask

  // hreadyout must be high with no data phase pending, and in reset
  int hresetn_edges_low = 0;
  int ahb_edges = 0;

  always @(posedge clk_ahb) begin
    hresetn_edges_low = hresetn ? 0 : hresetn_edges_low + 1;
    ahb_edges++;
  end

  always @(negedge hclk) begin
    if (ahb_edges > 0 && !data_ours && hreadyout !== 1'b1) begin
      fail("hreadyout low with no data phase pending");
    end
    if (hresetn_edges_low > 0 && hreadyout !== 1'b1) begin
      fail("hreadyout low during hresetn");
    end
  end

  // Expected carrier settings, in the order written
  typedef logic [34:0] carrier_word_t;

  carrier_word_t expected_carrier[4][$];
  carrier_word_t last_carrier[4];
  logic [1:0]    expected_ctrl[$];
  logic [1:0]    last_ctrl;
  carrier_word_t place_written[4];
  bit            monitor_on = 1'b0;

  function automatic carrier_word_t carrier_word(int c);
    return {carrier_window[c], carrier_khz15[c], carrier_enable[c], carrier_count[c], carrier_first[c]};
  endfunction

  function automatic logic [7:0] window_even(logic [7:0] window);
    return (window > 8'd128) ? 8'd128 : {window[7:1], 1'b0};
  endfunction

  task automatic write_place(input int c, input logic [11:0] first, input logic [12:0] count);
    ahb_write(a_place(c), {3'd0, count, 4'd0, first});
    place_written[c] = {10'd0, count, first};
  endtask

  task automatic queue_cfg(input int c, input logic enable, input logic khz15, input logic [7:0] window);
    to_issue.push_back('{write: 1'b1, addr: a_cfg(c), data: {16'd0, window, 6'd0, khz15, enable}});
    expected_carrier[c].push_back({window_even(window), khz15, enable, place_written[c][24:0]});
  endtask

  task automatic write_cfg(input int c, input logic enable, input logic khz15, input logic [7:0] window);
    queue_cfg(c, enable, khz15, window);
    wait_bus_idle();
  endtask

  task automatic queue_ctrl(input logic run, input logic mode, input logic snap);
    to_issue.push_back('{write: 1'b1, addr: A_CTRL, data: {29'd0, snap, mode, run}});
    expected_ctrl.push_back({mode, run});
  endtask

  task automatic write_ctrl(input logic run, input logic mode, input logic snap);
    queue_ctrl(run, mode, snap);
    wait_bus_idle();
  endtask

  // Core-side monitor: every change of the held settings must be the next
  // value written, never a torn or cleared word
  always @(negedge clk_core) begin
    if (monitor_on && core_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (carrier_word(c) !== last_carrier[c]) begin
          if (expected_carrier[c].size() == 0) begin
            fail($sformatf("carrier %0d changed to 0x%09h unexpectedly", c, carrier_word(c)));
          end else begin
            if (carrier_word(c) !== expected_carrier[c][0]) begin
              fail($sformatf("carrier %0d got 0x%09h, expected 0x%09h", c, carrier_word(c), expected_carrier[c][0]));
            end
            void'(expected_carrier[c].pop_front());
          end
          last_carrier[c] = carrier_word(c);
        end
      end
      if ({u_ctrl.mode_request, u_ctrl.run_request} !== last_ctrl) begin
        if (expected_ctrl.size() == 0) begin
          fail($sformatf("CTRL changed to %b unexpectedly", {u_ctrl.mode_request, u_ctrl.run_request}));
        end else begin
          if ({u_ctrl.mode_request, u_ctrl.run_request} !== expected_ctrl[0]) begin
            fail($sformatf("CTRL got %b, expected %b", {u_ctrl.mode_request, u_ctrl.run_request}, expected_ctrl[0]));
          end
          void'(expected_ctrl.pop_front());
        end
        last_ctrl = {u_ctrl.mode_request, u_ctrl.run_request};
      end
    end
  end

  // A write of the same value changes nothing in the core, so it is dropped
  // from the expectation once the channel is quiet.
  task automatic settle_expectations();
    wait_transfers_done();
    repeat (20) @(posedge clk_core);
    for (int c = 0; c < 4; c++) begin
      while (expected_carrier[c].size() > 0 && expected_carrier[c][0] === last_carrier[c]) begin
        void'(expected_carrier[c].pop_front());
      end
      if (expected_carrier[c].size() != 0) begin
        fail($sformatf("carrier %0d: %0d written values never reached the core", c, expected_carrier[c].size()));
        expected_carrier[c].delete();
      end
    end
    while (expected_ctrl.size() > 0 && expected_ctrl[0] === last_ctrl) begin
      void'(expected_ctrl.pop_front());
    end
    if (expected_ctrl.size() != 0) begin
      fail($sformatf("%0d CTRL writes never reached the core", expected_ctrl.size()));
      expected_ctrl.delete();
    end
  endtask

  task automatic clear_expectations();
    for (int c = 0; c < 4; c++) begin
      expected_carrier[c].delete();
      last_carrier[c] = '0;
    end
    expected_ctrl.delete();
    last_ctrl = '0;
  endtask

  task automatic wait_transfers_done();
    int unsigned cycles;
    cycles = 0;
    while (u_regs.ctrl_pending || (|u_regs.cfg_pending) || u_regs.queue_count != 0) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 5000) begin
        fail("configuration transfers never ended");
        break;
      end
    end
  endtask

  // Sequence checks in the core domain
  realtime last_smp_edge;
  realtime last_core_edge;
  int      clear_length = 0;
  int      ticks_closed = 0;
  logic    last_mode_sel = 1'b0;
  bit      seen_start = 1'b0;
  int      starts = 0;

  always @(posedge clk_smp) begin
    last_smp_edge = $realtime;
  end

  // Start follows a tick by one core cycle; the status follows a stop by two ticks
  logic tick_before = 1'b0;
  int   clear_ticks = 0;

  always @(negedge clk_core) begin
    #1;
    tick_before = smp_tick;
    if (!run_clear) begin
      clear_ticks = 0;
    end else if (smp_tick) begin
      clear_ticks = clear_ticks + 1;
    end
  end

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
  end

  always @(negedge clk_core) begin
    if (core_rst_n && smp_rst_n) begin
      // Tick in the first core cycle after each sample edge
      if (int'(u_ctrl.state) inside {S_CLEAR, S_START, S_RUN}) begin
        if (smp_tick !== (last_smp_edge == last_core_edge)) begin
          fail($sformatf("smp_tick %b, sample edge %0.0f, core edge %0.0f", smp_tick, last_smp_edge, last_core_edge));
        end
      end
      if (run_start && !tick_before) begin
        fail("run_start not one core cycle after smp_tick");
      end
      if (run_start && run_clear) begin
        fail("run_start while run_clear");
      end
      if (running && run_clear && clear_ticks >= 2) begin
        fail("running two sample edges after run_clear");
      end
      if (run_start) begin
        starts++;
      end

      // Output buffers cleared for 2,048 cycles, with both clocks switched
      if (buffer_clear) begin
        if (clear_length == 0) begin
          if (core_sel_b_active !== mode_sel || smp_sel_b_active !== mode_sel) begin
            fail("buffer clear started before both switches followed");
          end
        end
        clear_length++;
      end else if (clear_length != 0) begin
        if (clear_length != 2048) begin
          fail($sformatf("buffer_clear lasted %0d cycles", clear_length));
        end
        clear_length = 0;
      end

      // Ports closed for a sample edge before the clocks move
      if (!run_clear) begin
        ticks_closed = 0;
      end else if (smp_tick) begin
        ticks_closed++;
      end
      if (mode_sel !== last_mode_sel) begin
        if (ticks_closed < 2) begin
          fail($sformatf("mode select moved after %0d sample edges with the ports closed", ticks_closed));
        end
        if (core_sel_b_active !== last_mode_sel || smp_sel_b_active !== last_mode_sel) begin
          fail("mode select moved while a switch was still moving");
        end
        last_mode_sel = mode_sel;
      end
    end else begin
      clear_length  = 0;
      ticks_closed  = 0;
      last_mode_sel = mode_sel;
    end
  end

  task automatic measure_core(input int expected, input string what);
    realtime first;
    realtime span;
    @(posedge clk_core);
    first = $realtime;
    repeat (8) @(posedge clk_core);
    span = ($realtime - first) / 8.0;
    if (span != expected) begin
      fail($sformatf("%s: core clock period %0.1f ps, expected %0d", what, span, expected));
    end
  endtask

  task automatic measure_smp(input int expected, input string what);
    realtime first;
    realtime span;
    @(posedge clk_smp);
    first = $realtime;
    repeat (2) @(posedge clk_smp);
    span = ($realtime - first) / 2.0;
    if (span != expected) begin
      fail($sformatf("%s: sample clock period %0.1f ps, expected %0d", what, span, expected));
    end
  endtask

  task automatic wait_state(input int state, input int limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (int'(u_ctrl.state) != state) begin
      #1000;
      if ($realtime - start > limit_ns * 1000.0) begin
        fail($sformatf("%s: state %0d not reached (state %0d)", what, state, int'(u_ctrl.state)));
        break;
      end
    end
  endtask

  // Resets
  task automatic pulse_hresetn(input int length_ps);
    hresetn = 1'b0;
    #(length_ps);
    hresetn = 1'b1;
  endtask

  task automatic pulse_rst_n(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  // Checks after rst_n: idle in mode W, radio state cleared
  task automatic check_radio_reset(input string what);
    logic [31:0] value;
    wait_state(S_IDLE, 2000, what);
    repeat (20) @(posedge clk_core);
    if (mode_sel !== 1'b0 || mode_n !== 1'b0 || core_sel_b_active !== 1'b0 || smp_sel_b_active !== 1'b0) begin
      fail($sformatf("%s: not back in mode W", what));
    end
    if (running !== 1'b0 || run_clear !== 1'b1) begin
      fail($sformatf("%s: radio not idle", what));
    end
    for (int c = 0; c < 4; c++) begin
      if (carrier_word(c) !== '0) begin
        fail($sformatf("%s: carrier %0d settings not cleared", what, c));
      end
    end
    measure_core(CORE_W_PERIOD, what);
    expect_read(A_CTRL, 32'd0, what);
    expect_read(A_STATUS, 32'd0, what);
    expect_read(A_ERROR, 32'd0, what);
    expect_read(A_BUSY, 32'd0, what);
    expect_read(A_POINTS, 32'd0, what);
  endtask

  task automatic start_run(input logic mode);
    write_ctrl(1'b1, mode, 1'b0);
    wait_state(S_RUN, 20000, "start");
    measure_core(mode ? CORE_N_PERIOD : CORE_W_PERIOD, "running");
  endtask

  task automatic bring_up();
    #20000;
    hresetn = 1'b1;
    #20000;
    rst_n = 1'b1;
    #200000;
    clear_expectations();
    monitor_on = 1'b1;
  endtask

  // Tests

  task automatic test_basic();
    logic [31:0] value;

    expect_read(A_ID, 32'h0DC0_0001, "ID");
    expect_read(12'h018, 32'd0, "unmapped");
    expect_read(12'h108, 32'd0, "unmapped in carrier block");
    expect_read(12'hFFC, 32'd0, "unmapped at the top");
    expect_read(A_STATUS, 32'd0, "STATUS idle");

    // Shadows read back, held copies reach the core
    for (int c = 0; c < 4; c++) begin
      write_place(c, 12'(100 * c + 7), 13'(2 * c + 1200));
      expect_read(a_place(c), {3'd0, 13'(2 * c + 1200), 4'd0, 12'(100 * c + 7)}, "PLACE");
    end
    write_cfg(0, 1'b1, 1'b0, 8'd64);
    write_cfg(1, 1'b1, 1'b1, 8'd129);
    write_cfg(2, 1'b0, 1'b1, 8'd255);
    write_cfg(3, 1'b1, 1'b0, 8'd7);
    expect_read(a_cfg(1), {16'd0, 8'd129, 6'd0, 1'b1, 1'b1}, "CFG as written");
    expect_read(a_place(3), {3'd0, 13'd1206, 4'd0, 12'd307}, "PLACE after CFG");
    settle_expectations();

    // Back-to-back writes to one CFG stall and arrive in order, also while
    // the first waits behind another transfer, and CTRL keeps its place
    write_place(2, 12'd4000, 13'd4096);
    queue_ctrl(1'b0, 1'b0, 1'b1);
    queue_cfg(2, 1'b1, 1'b0, 8'd10);
    queue_cfg(2, 1'b1, 1'b1, 8'd20);
    queue_cfg(1, 1'b0, 1'b0, 8'd30);
    queue_cfg(2, 1'b1, 1'b0, 8'd40);
    queue_ctrl(1'b0, 1'b0, 1'b0);
    queue_cfg(0, 1'b1, 1'b1, 8'd128);
    wait_bus_idle();
    settle_expectations();
    expect_read(A_STATUS, 32'd0, "STATUS after transfers");

    // Status shows a transfer in flight
    queue_cfg(3, 1'b1, 1'b1, 8'd2);
    to_issue.push_back('{write: 1'b0, addr: A_STATUS, data: 32'd0});
    wait_bus_idle();
    value = read_data.pop_back();
    if (value[7:4] !== 4'b1000) begin
      fail($sformatf("STATUS.cfg_busy %b during a transfer", value[7:4]));
    end
    settle_expectations();

    // Error flags: set on each toggle, cleared by writing one
    @(posedge clk_core);
    #10;
    err_toggle = 8'b1010_0101;
    #50000;
    expect_read(A_ERROR, 32'h0000_00A5, "ERROR set");
    ahb_write(A_ERROR, 32'h0000_0081);
    expect_read(A_ERROR, 32'h0000_0024, "ERROR after W1C");
    @(posedge clk_core);
    #10;
    err_toggle = 8'b0000_0100;
    #50000;
    expect_read(A_ERROR, 32'h0000_00A5, "ERROR set again");
    ahb_write(A_ERROR, 32'hFFFF_FFFF);
    expect_read(A_ERROR, 32'd0, "ERROR cleared");

    // A flag raised in the cycle of its clear stays set; the model below
    // checks every cycle while bit 6 toggles under repeated clears
    error_model_on = 1'b1;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          repeat (3 + i % 5) @(posedge clk_core);
          #10;
          err_toggle[6] = ~err_toggle[6];
        end
      end
      begin
        for (int i = 0; i < 60; i++) begin
          ahb_write(A_ERROR, 32'h0000_0040);
        end
      end
    join
    #50000;
    error_model_on = 1'b0;
    if (error_coincidences == 0) begin
      fail("no flag was raised in the cycle of its clear");
    end
    $display("error flags: %0d clears met a new flag in the same cycle", error_coincidences);
    expect_read(A_ERROR, 32'h0000_0040, "ERROR after the last toggle");
    ahb_write(A_ERROR, 32'h0000_0040);
    expect_read(A_ERROR, 32'd0, "ERROR cleared at the end");

    // Engine counters through CTRL.snap
    test_counters();
  endtask

  // Reference model of the error flags
  bit         error_model_on = 1'b0;
  int         error_coincidences = 0;
  logic [7:0] error_expected;
  bit         error_expected_valid = 1'b0;

  always @(negedge hclk) begin
    logic [7:0] set;
    logic [7:0] clear;
    if (error_expected_valid && u_regs.error_flags !== error_expected) begin
      fail($sformatf("error flags 0x%02h, expected 0x%02h", u_regs.error_flags, error_expected));
    end
    error_expected_valid = error_model_on;
    set   = u_regs.err_seen ^ u_regs.err_last;
    clear = u_regs.write_error ? hwdata[7:0] : 8'd0;
    error_expected = (u_regs.error_flags & ~clear) | set;
    if (error_model_on && |(set & clear)) begin
      error_coincidences++;
    end
  end

  task automatic test_counters();
    longint busy_count;
    longint point_count;
    longint busy_at_snap;
    logic [31:0] value;

    start_run(1'b0);
    busy_count  = 0;
    point_count = 0;
    repeat (10) @(posedge clk_core);

    // More than 2^16 busy cycles, so the split counter carries
    for (int job = 0; job < 40; job++) begin
      int length;
      logic size;
      length = $urandom_range(1500, 2300);
      size = 1'($urandom_range(0, 1));
      @(posedge clk_core);
      #10;
      engine_busy = 1'b1;
      repeat (length) @(posedge clk_core);
      #10;
      engine_busy = 1'b0;
      engine_done = 1'b1;
      engine_size_4096 = size;
      @(posedge clk_core);
      #10;
      engine_done = 1'b0;
      busy_count += length;
      point_count += size ? 4096 : 2048;
      repeat ($urandom_range(0, 30)) @(posedge clk_core);
    end
    repeat (10) @(posedge clk_core);
    write_ctrl(1'b1, 1'b0, 1'b1);
    wait_transfers_done();
    expect_read(A_BUSY, 32'(busy_count), "BUSY");
    expect_read(A_POINTS, 32'(point_count), "POINTS");
    expect_read(A_CTRL, 32'd1, "CTRL after snap");

    // Snapshot while counting, compared in the cycle it is taken
    fork
      begin
        @(posedge clk_core);
        #10;
        engine_busy = 1'b1;
        repeat (3000) @(posedge clk_core);
        #10;
        engine_busy = 1'b0;
      end
      begin
        repeat (500) @(posedge clk_core);
        write_ctrl(1'b1, 1'b0, 1'b1);
      end
    join
    wait_transfers_done();
    settle_expectations();
    ahb_read(A_BUSY, value);
    if (value <= 32'(busy_count) || value >= 32'(busy_count + 3000)) begin
      fail($sformatf("BUSY 0x%08h taken while counting is out of range", value));
    end
    if (value !== snap_model_busy) begin
      fail($sformatf("BUSY 0x%08h, counted 0x%08h at the snapshot", value, snap_model_busy));
    end

    write_ctrl(1'b0, 1'b0, 1'b0);
    wait_state(S_IDLE, 1000, "stop");
    settle_expectations();
  endtask

  // Count busy cycles as the core sees them, and note the snapshot
  longint model_busy = 0;
  logic [31:0] snap_model_busy;

  always @(negedge clk_core) begin
    if (!core_rst_n) begin
      model_busy = 0;
    end else begin
      if (u_ctrl.snap) begin
        snap_model_busy = 32'(model_busy);
      end
      if (run_start) begin
        model_busy = 0;
      end else if (u_ctrl.busy_seen) begin
        model_busy++;
      end
    end
  end

  // Accesses in the first cycle after hresetn, with hready high from another
  // slave, at several release phases
  task automatic test_first_cycle();
    int phases[5] = '{100, 900, 2000, 3100, 3850};

    write_place(1, 12'd11, 13'd22);
    write_cfg(1, 1'b1, 1'b0, 8'd16);
    write_ctrl(1'b0, 1'b1, 1'b0);
    settle_expectations();

    for (int p = 0; p < 5; p++) begin
      for (int kind = 0; kind < 3; kind++) begin
        @(posedge hclk);
        #100;
        hresetn = 1'b0;
        #20000;

        // The address phase is on the bus from the edge before the release
        // and is taken by the first edge after it
        @(negedge hclk);
        other_ready = 1'b1;
        case (kind)
          0: begin
            to_issue.push_back('{write: 1'b1, addr: a_place(1), data: {3'd0, 13'(100 + p), 4'd0, 12'(200 + p)}});
            place_written[1] = {10'd0, 13'(100 + p), 12'(200 + p)};
          end
          1: begin
            to_issue.push_back('{write: 1'b1, addr: A_CTRL, data: {30'd0, 1'(p % 2), 1'b0}});
            expected_ctrl.push_back({1'(p % 2), 1'b0});
          end
          default: begin
            to_issue.push_back('{write: 1'b0, addr: A_CTRL, data: 32'd0});
          end
        endcase
        @(posedge hclk);
        #(phases[p]);
        hresetn = 1'b1;
        @(posedge hclk);
        #10;
        if (!u_regs.capture_valid) begin
          fail($sformatf("address phase not taken in the first cycle after hresetn (phase %0d)", phases[p]));
        end
        wait_bus_idle();
        case (kind)
          0: begin
            expect_read(a_place(1), {3'd0, 13'(100 + p), 4'd0, 12'(200 + p)}, "PLACE written in the first cycle");
            write_cfg(1, 1'b1, 1'b1, 8'(2 * p));
          end
          1: begin
            expect_read(A_CTRL, {30'd0, 1'(p % 2), 1'b0}, "CTRL written in the first cycle");
          end
          default: begin
            logic [31:0] value;
            value = read_data.pop_back();
            read_data.delete();
          end
        endcase
        settle_expectations();
      end
    end
    write_ctrl(1'b0, 1'b0, 1'b0);
    settle_expectations();
  endtask

  // hresetn at each cycle of a configuration transfer: from the data phase
  // of the CFG write, through its wait behind a CTRL transfer, to its end
  bit cfg2_written;

  always @(negedge hclk) begin
    if (u_regs.cfg_pending[2]) begin
      cfg2_written = 1'b1;
    end
  end

  task automatic test_hresetn_transfer();
    logic [31:0] value;

    int aborted;
    int in_flight;

    start_run(1'b0);
    aborted = 0;
    in_flight = 0;
    for (int step = 0; step < 96; step++) begin
      int delay;
      delay = step * 1000 + $urandom_range(0, 999);
      write_place(2, 12'(step), 13'(2 * step + 2));
      cfg2_written = 1'b0;
      fork
        begin
          queue_ctrl(1'b1, 1'b0, 1'(step % 2));
          queue_cfg(2, 1'(step % 2), 1'b0, 8'(step));
          wait_bus_idle();
        end
        begin
          // Time from the clock edge that takes the CFG address phase
          while (!(hsel && haddr == a_cfg(2) && bus_hready)) begin
            @(negedge hclk);
          end
          @(posedge hclk);
          #(delay);
          pulse_hresetn(20000);
        end
      join
      @(posedge hclk);
      #100;
      if (!cfg2_written) begin
        // The reset came before the data phase ended, so the write is lost
        // on the bus and must not reach the core
        void'(expected_carrier[2].pop_back());
        aborted++;
      end else if (u_regs.ctrl_pending || u_regs.cfg_pending[2]) begin
        in_flight++;
      end
      place_written[2] = '0;

      // The shadows are cleared, the radio keeps running
      expect_read(a_place(2), 32'd0, "PLACE after hresetn");
      expect_read(a_cfg(2), 32'd0, "CFG after hresetn");
      expect_read(A_CTRL, 32'd1, "CTRL after hresetn");
      if (!running) begin
        fail("radio stopped by hresetn");
      end
      settle_expectations();
    end
    $display("hresetn: %0d resets, %0d during the CFG data phase, %0d with a transfer in flight after it", 96, aborted, in_flight);

    // A write stalled behind a transfer in flight is dropped by hresetn,
    // while the transfer in flight completes
    write_place(0, 12'd5, 13'd6);
    queue_cfg(0, 1'b1, 1'b0, 8'd8);
    to_issue.push_back('{write: 1'b1, addr: a_cfg(0), data: 32'h0000_0C01});
    repeat (3) @(posedge hclk);
    #500;
    if (hreadyout) begin
      fail("second CFG write was not stalled");
    end
    master_abort = 1'b1;
    to_issue.delete();
    pulse_hresetn(20000);
    #10000;
    settle_expectations();
    expect_read(A_STATUS, 32'd1, "STATUS after an aborted write");

    write_ctrl(1'b0, 1'b0, 1'b0);
    settle_expectations();
  endtask

  // rst_n at its minimum length from several states, hresetn at its
  // minimum, both together, and an access in the first cycle after each
  task automatic test_resets();
    logic [31:0] value;

    for (int round = 0; round < 8; round++) begin
      int offset;
      offset = $urandom_range(0, 20000);

      // Reach a state, then reset
      write_place(3, 12'(round), 13'(round + 2));
      case (round % 4)
        0: begin
          start_run(1'b0);
          queue_cfg(3, 1'b1, 1'b0, 8'd12);
          wait_bus_idle();
        end
        1: begin
          start_run(1'b1);
        end
        2: begin
          start_run(1'b0);
          write_ctrl(1'b1, 1'b1, 1'b0);
          wait_state(S_SWITCH, 2000, "switch before reset");
        end
        default: begin
          write_ctrl(1'b1, 1'b1, 1'b0);
          wait_state(S_CLEAR, 5000, "clear before reset");
        end
      endcase
      #(offset);
      monitor_on = 1'b0;
      if (round >= 4) begin
        // Both resets together
        hresetn = 1'b0;
        rst_n = 1'b0;
        #20000;
        hresetn = 1'b1;
        #80000;
        rst_n = 1'b1;
      end else begin
        pulse_rst_n(100000);
      end

      // Access in the first cycle after rst_n: a CTRL write that must not
      // be lost while the radio side leaves reset
      clear_expectations();
      @(posedge hclk);
      #100;
      to_issue.push_back('{write: 1'b1, addr: A_CTRL, data: 32'd0});
      wait_bus_idle();
      monitor_on = 1'b1;
      check_radio_reset($sformatf("rst_n round %0d", round));
      if (round >= 4) begin
        expect_read(a_place(3), 32'd0, "PLACE after both resets");
      end else begin
        expect_read(a_place(3), {3'd0, 13'(round + 2), 4'd0, 12'(round)}, "PLACE kept through rst_n");
      end

      // A run started in the first cycle after rst_n
      rst_n = 1'b0;
      monitor_on = 1'b0;
      #100000;
      clear_expectations();
      @(posedge hclk);
      #(round * 500);
      rst_n = 1'b1;
      queue_ctrl(1'b1, 1'b0, 1'b0);
      wait_bus_idle();
      monitor_on = 1'b1;
      wait_state(S_RUN, 20000, "run after rst_n");
      settle_expectations();
      write_ctrl(1'b0, 1'b0, 1'b0);
      settle_expectations();
    end

    // hresetn alone at its minimum length, with an access right after
    start_run(1'b1);
    for (int round = 0; round < 4; round++) begin
      @(posedge hclk);
      #($urandom_range(0, HCLK_PERIOD - 1));
      pulse_hresetn(20000);
      write_place(0, 12'(round + 40), 13'(round + 50));
      expect_read(a_place(0), {3'd0, 13'(round + 50), 4'd0, 12'(round + 40)}, "PLACE after hresetn");
      expect_read(A_CTRL, 32'd3, "CTRL kept through hresetn");
      if (int'(u_ctrl.state) != S_RUN || mode_sel !== 1'b1) begin
        fail("hresetn disturbed the radio");
      end
    end
    write_ctrl(1'b0, 1'b0, 1'b0);
    settle_expectations();
  endtask

  // Mode switch W to N to W while running, and a stop and restart
  task automatic test_mode_switch();
    logic [31:0] value;
    realtime written;
    int starts_before;

    start_run(1'b0);
    measure_smp(10 * CORE_W_PERIOD, "mode W");
    expect_read(A_STATUS, 32'd1, "STATUS running in mode W");

    for (int round = 0; round < 4; round++) begin
      logic mode;
      mode = 1'(~round[0]);
      starts_before = starts;
      written = $realtime;
      write_ctrl(1'b1, mode, 1'b0);
      wait_state(S_CLOSE, 100, "close");
      if (run_clear !== 1'b1) begin
        fail("ports not closed at the mode switch");
      end
      wait_state(S_SWITCH, 1000, "switch");
      wait_state(S_CLEAR, 2000, "clear");
      wait_state(S_RUN, 10000, "restart");
      repeat (2) @(posedge clk_core);
      if (starts != starts_before + 1) begin
        fail("restart without exactly one run_start");
      end
      $display("mode %0d: switch, clear and restart took %0.0f ns after the write", mode, ($realtime - written) / 1000.0);
      measure_core(mode ? CORE_N_PERIOD : CORE_W_PERIOD, "after the switch");
      measure_smp(10 * (mode ? CORE_N_PERIOD : CORE_W_PERIOD), "after the switch");
      expect_read(A_STATUS, {30'd0, mode, 1'b1}, "STATUS after the switch");
      settle_expectations();
    end

    // Stop and start again in mode W
    write_ctrl(1'b0, 1'b0, 1'b0);
    wait_state(S_IDLE, 1000, "stop");
    repeat (3) @(posedge clk_smp);
    @(posedge clk_core);
    if (running !== 1'b0 || run_clear !== 1'b1) begin
      fail("not idle after stop");
    end
    start_run(1'b0);

    // Mode change while idle switches the clocks without a run
    write_ctrl(1'b0, 1'b0, 1'b0);
    write_ctrl(1'b0, 1'b1, 1'b0);
    wait_state(S_SWITCH, 2000, "idle switch");
    wait_state(S_IDLE, 2000, "idle after switch");
    repeat (20) @(posedge clk_core);
    if (mode_n !== 1'b1 || running !== 1'b0) begin
      fail("idle mode change not applied");
    end
    measure_core(CORE_N_PERIOD, "idle switch");
    write_ctrl(1'b0, 1'b0, 1'b0);
    wait_state(S_IDLE, 2000, "idle switch back");
    settle_expectations();
  endtask

  // Write strobes and wait states against a reset inside the cycle
  //
  // The strobes into the registers that only rst_n clears, and the wait state
  // into the ready flop, may change only at an hclk edge. A fall of ahb_rst_n
  // or ahb_radio_rst_n inside a cycle would otherwise reach those registers
  // through different delays. next_wait also follows the bus, which the
  // master moves BUS_DELAY after the edge, so it may change then as well.
  bit level_monitor_on = 1'b0;
  int off_edge_changes = 0;

  task automatic strobe_moved(input string name, input bit follows_bus);
    int phase;
    phase = int'(($time - 64'(HCLK_START)) % 64'(HCLK_PERIOD));
    if (level_monitor_on && phase != 0 && !(follows_bus && phase == BUS_DELAY)) begin
      fail($sformatf("%s changed %0d ps after an hclk edge", name, phase));
      off_edge_changes++;
    end
  endtask

  always @(u_regs.write_done)     strobe_moved("write_done", 1'b0);
  always @(u_regs.write_ctrl)     strobe_moved("write_ctrl", 1'b0);
  always @(u_regs.write_cfg)      strobe_moved("write_cfg", 1'b0);
  always @(u_regs.write_error)    strobe_moved("write_error", 1'b0);
  always @(u_regs.push)           strobe_moved("push", 1'b0);
  always @(u_regs.push_target)    strobe_moved("push_target", 1'b0);
  always @(u_regs.ctrl_busy_next) strobe_moved("ctrl_busy_next", 1'b0);
  always @(u_regs.cfg_busy_next)  strobe_moved("cfg_busy_next", 1'b0);
  always @(u_regs.next_wait)      strobe_moved("next_wait", 1'b1);

  // A target is pending exactly while it waits in the queue or rides the
  // channel, and never twice
  always @(negedge hclk) begin
    if (level_monitor_on) begin
      for (int target = 0; target < 5; target++) begin
        int   copies;
        logic pending;
        copies = 0;
        for (int slot = 0; slot < 5; slot++) begin
          if (slot < int'(u_regs.queue_count) && int'(u_regs.queue[slot]) == target) begin
            copies++;
          end
        end
        if (int'(u_regs.channel) != 0 && int'(u_regs.cfg_target) == target) begin
          copies++;
        end
        pending = (target == 4) ? u_regs.ctrl_pending : u_regs.cfg_pending[target];
        if (copies != int'(pending)) begin
          fail($sformatf("target %0d pending %b with %0d entries in the queue and channel", target, pending, copies));
        end
      end
    end
  end

  // Expect the core to hold what it holds now
  task automatic follow_core();
    for (int c = 0; c < 4; c++) begin
      expected_carrier[c].delete();
      last_carrier[c] = carrier_word(c);
    end
    expected_ctrl.delete();
    last_ctrl = {u_ctrl.mode_request, u_ctrl.run_request};
  endtask

  // hresetn, then rst_n, falls at several times inside the cycle in which a
  // write to CTRL or CFG_c completes, with a write to the other register in
  // its address phase. The write must land whole or not at all, and a CTRL
  // write after the reset must complete.
  task automatic test_reset_inside_write();
    int phases[10] = '{1, 60, 150, 700, 1500, 1999, 2001, 2800, 3500, 3999};
    int trial;

    level_monitor_on = 1'b1;
    start_run(1'b0);
    trial = 0;
    for (int kind = 0; kind < 2; kind++) begin
      bit    use_rst_n;
      string reset_name;
      int    whole;
      int    none;
      int    changes_before;
      use_rst_n = kind == 1;
      if (use_rst_n) begin
        reset_name = "rst_n";
      end else begin
        reset_name = "hresetn";
      end
      whole = 0;
      none = 0;
      changes_before = off_edge_changes;

      for (int order = 0; order < 2; order++) begin
        for (int p = 0; p < 10; p++) begin
          int            c;
          logic [7:0]    window;
          logic [11:0]   first_addr;
          carrier_word_t word;
          bit            took_value;
          bit            took_flag;
          int unsigned   cycles;

          c = trial % 4;
          window = 8'(2 * trial + 2);
          write_place(c, 12'(7 * trial + 1), 13'(trial + 1));
          wait_transfers_done();
          word = {window_even(window), 1'b0, 1'b1, place_written[c][24:0]};
          first_addr = (order == 0) ? A_CTRL : a_cfg(c);
          if (use_rst_n) begin
            monitor_on = 1'b0;
          end

          fork
            begin
              if (order == 0) begin
                queue_ctrl(1'b1, 1'b0, 1'b1);
                to_issue.push_back('{write: 1'b1, addr: a_cfg(c), data: 32'h0000_2001});
              end else begin
                queue_cfg(c, 1'b1, 1'b0, window);
                to_issue.push_back('{write: 1'b1, addr: A_CTRL, data: 32'h0000_0001});
              end
              wait_bus_idle();
            end
            begin
              realtime fell;

              // From the edge that takes the first address phase
              while (!(hsel && haddr == first_addr && bus_hready)) begin
                @(negedge hclk);
              end
              @(posedge hclk);
              #(phases[p]);
              if (!(u_regs.data_done && u_regs.capture_write && u_regs.capture_addr == first_addr[11:2])) begin
                fail($sformatf("trial %0d: the write does not complete in the cycle of the reset", trial));
              end
              if (use_rst_n) begin
                rst_n = 1'b0;
              end else begin
                hresetn = 1'b0;
              end
              fell = $realtime;

              @(posedge hclk);
              #10;
              if (order == 0) begin
                took_value = {u_regs.ctrl_snap, u_regs.ctrl_mode, u_regs.ctrl_run} === 3'b101;
                took_flag  = u_regs.ctrl_pending;
              end else begin
                took_value = u_regs.held[c] === word;
                took_flag  = u_regs.cfg_pending[c];
              end
              if (took_value != took_flag) begin
                fail($sformatf("trial %0d: %s reset at %0d ps split the write (value %b, pending %b)",
                               trial, reset_name, phases[p], took_value, took_flag));
              end
              if (took_value) begin
                whole++;
              end else begin
                none++;
              end

              #((use_rst_n ? 100000 : 20000) - ($realtime - fell));
              rst_n = 1'b1;
              hresetn = 1'b1;
            end
          join

          // After hresetn the second write is lost, since its address phase
          // met the reset. After rst_n the expectation starts again from what
          // the core holds.
          if (use_rst_n) begin
            wait_bus_idle();
            wait_transfers_done();
            repeat (40) @(posedge clk_core);
            follow_core();
            monitor_on = 1'b1;
          end else begin
            if (!took_value) begin
              if (order == 0) begin
                void'(expected_ctrl.pop_back());
              end else begin
                void'(expected_carrier[c].pop_back());
              end
            end
            for (int k = 0; k < 4; k++) begin
              place_written[k] = '0;
            end
          end

          // The next CTRL write must complete
          queue_ctrl(1'b1, 1'b0, 1'b0);
          cycles = 0;
          while (to_issue.size() > 0 || address_valid || data_valid) begin
            @(posedge hclk);
            cycles++;
            if (cycles > 200) begin
              fail($sformatf("trial %0d: CTRL write after the reset stalled", trial));
              return;
            end
          end
          settle_expectations();
          trial++;
        end
      end
      $display("reset inside a write, %s: %0d trials, %0d whole, %0d none, %0d changes off an hclk edge",
               reset_name, whole + none, whole, none, off_edge_changes - changes_before);
    end

    wait_state(S_RUN, 20000, "run after the last trial");
    write_ctrl(1'b0, 1'b0, 1'b0);
    settle_expectations();
    level_monitor_on = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    for (int c = 0; c < 4; c++) begin
      place_written[c] = '0;
    end
    bring_up();
    case (test_name)
      "basic":              test_basic();
      "first_cycle":        test_first_cycle();
      "hresetn_transfer":   test_hresetn_transfer();
      "resets":             test_resets();
      "mode_switch":        test_mode_switch();
      "reset_inside_write": test_reset_inside_write();
      default:              fail({"unknown test ", test_name});
    endcase
    settle_expectations();
    if (errors == 0) begin
      $display("PASS tb_ctrl_system %s", test_name);
    end else begin
      $display("FAIL tb_ctrl_system %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tb_ctrl_system %s: watchdog", test_name);
    $finish;
  end

endmodule
