// Unit test of loader and scheduler: four aligned carriers in mode W
//
// A front end follows sc_carrier and sends each carrier's symbols; a stand-in
// engine copies with duc_fft's order and timing, so every readout sample has
// a known source bin. We check the load order, every readout sample (value,
// location, offset, antenna and settings), that the macro ports obey the
// ownership rules, and that no underrun or length error is flagged.
// +inject=1 flips a bit of one stored sample, +inject=2 sends one wrong beat;
// both runs must fail.
module sched_tb;
  import duc_pkg::*;

  localparam int IQ_BITS = 18;
  localparam int SYMBOLS = 6;

  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic smp_tick = 1'b0;
  logic run_clear = 1'b1;
  logic run_start = 1'b0;
  logic signed [31:0] drain_time = '0;
  int   inject = 0;
  int   cycle_count = 0;

  // Both clocks from one process, so that a sample edge and its core edge
  // are the same event for every flop
  int phase = 0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      clk_smp = phase == 0;
      #5;
      clk = 1'b0;
      clk_smp = 1'b0;
      phase = (phase == 9) ? 0 : phase + 1;
    end
  end

  // smp_tick: the core cycle after each sample edge
  always @(posedge clk) begin
    smp_tick <= phase == 0;
    cycle_count <= cycle_count + 1;
  end

  // Settings: two carriers of half the band each antenna, window 128
  logic [3:0][11:0] carrier_first;
  logic [3:0][12:0] carrier_count;
  logic [3:0]       carrier_enable;
  logic [3:0]       carrier_khz15;
  logic [3:0][7:0]  carrier_window;

  initial begin
    carrier_first = {12'd8, 12'd2438, 12'd8, 12'd2438};
    carrier_count = {4{13'd1650}};
    carrier_enable = 4'hf;
    carrier_khz15 = 4'h0;
    carrier_window = {4{8'd128}};
  end

  // Device under test
  logic [63:0] sc_data;
  logic        sc_valid;
  logic        sc_last;
  logic        sc_ready;
  logic [1:0]  sc_carrier;

  logic        load_open;
  logic [1:0]  load_carrier;
  logic [11:0] load_first;
  logic [12:0] load_count;
  layout_t     load_layout;
  logic [1:0]  load_macro0;
  logic [1:0]  load_macro1;
  logic        load_done;
  logic [1:0]  occ_valid;
  layout_t [1:0] occ_layout;
  logic [1:0]  occ_lm;
  logic [1:0][12:0] occ_limit;
  logic        load_wr_req;
  logic [1:0]  load_wr_macro;
  logic [10:0] load_wr_addr;
  logic [38:0] load_wr_data;
  logic        load_wr_grant;
  logic [3:0]  length_toggle;

  logic        fft_start;
  logic        fft_size_4096;
  logic [6:0]  fft_shift;
  logic        fft_busy;
  logic        fft_done;
  logic        fft_rd_valid;
  logic        fft_rd_pass;
  logic [11:0] fft_rd_index;
  logic [2*IQ_BITS-1:0] fft_rd_data;
  logic        fft_wr_valid;
  logic        fft_wr_pass;
  logic [11:0] fft_wr_index;
  logic [2*IQ_BITS-1:0] fft_wr_data;

  logic        ro_valid;
  logic [2*IQ_BITS-1:0] ro_data;
  logic signed [13:0] ro_offset;
  logic [7:0]  ro_window;
  logic [8:0]  ro_prefix;
  logic        ro_size_4096;
  logic        ro_antenna;
  logic [12:0] ro_location;

  logic [3:0]       tbuf_ce;
  logic [3:0]       tbuf_we;
  logic [3:0][10:0] tbuf_addr;
  logic [3:0][38:0] tbuf_wdata;
  logic [3:0][38:0] tbuf_rdata;
  logic [7:0]       err_toggle;

  duc_loader #(.IQ_BITS(IQ_BITS)) u_loader (
    .clk (clk), .rst_n (rst_n), .clk_smp (clk_smp), .smp_rst_n (smp_rst_n),
    .smp_tick (smp_tick), .run_clear (run_clear),
    .sc_data (sc_data), .sc_valid (sc_valid), .sc_last (sc_last), .sc_ready (sc_ready), .sc_carrier (sc_carrier),
    .load_open (load_open), .load_carrier (load_carrier), .load_first (load_first), .load_count (load_count),
    .load_layout (load_layout), .load_macro0 (load_macro0), .load_macro1 (load_macro1), .load_done (load_done),
    .occ_valid (occ_valid), .occ_layout (occ_layout), .occ_lm (occ_lm), .occ_limit (occ_limit),
    .wr_req (load_wr_req), .wr_macro (load_wr_macro), .wr_addr (load_wr_addr), .wr_data (load_wr_data),
    .wr_grant (load_wr_grant), .length_toggle (length_toggle)
  );

  duc_sched #(.IQ_BITS(IQ_BITS)) u_sched (
    .clk (clk), .rst_n (rst_n), .run_clear (run_clear), .run_start (run_start), .mode_n (1'b0),
    .drain_time (drain_time),
    .carrier_first (carrier_first), .carrier_count (carrier_count), .carrier_enable (carrier_enable),
    .carrier_khz15 (carrier_khz15), .carrier_window (carrier_window),
    .load_open (load_open), .load_carrier (load_carrier), .load_first (load_first), .load_count (load_count),
    .load_layout (load_layout), .load_macro0 (load_macro0), .load_macro1 (load_macro1), .load_done (load_done),
    .occ_valid (occ_valid), .occ_layout (occ_layout), .occ_lm (occ_lm), .occ_limit (occ_limit),
    .load_wr_req (load_wr_req), .load_wr_macro (load_wr_macro), .load_wr_addr (load_wr_addr),
    .load_wr_data (load_wr_data), .load_wr_grant (load_wr_grant), .length_toggle (length_toggle),
    .fft_start (fft_start), .fft_size_4096 (fft_size_4096), .fft_shift (fft_shift),
    .fft_rd_valid (fft_rd_valid), .fft_rd_pass (fft_rd_pass), .fft_rd_index (fft_rd_index), .fft_rd_data (fft_rd_data),
    .fft_wr_valid (fft_wr_valid), .fft_wr_pass (fft_wr_pass), .fft_wr_index (fft_wr_index), .fft_wr_data (fft_wr_data),
    .ro_valid (ro_valid), .ro_data (ro_data), .ro_offset (ro_offset), .ro_window (ro_window), .ro_prefix (ro_prefix),
    .ro_size_4096 (ro_size_4096), .ro_antenna (ro_antenna), .ro_location (ro_location),
    .tbuf_ce (tbuf_ce), .tbuf_we (tbuf_we), .tbuf_addr (tbuf_addr), .tbuf_wdata (tbuf_wdata), .tbuf_rdata (tbuf_rdata),
    .err_toggle (err_toggle)
  );

  engine_stub #(.IQ_BITS(IQ_BITS), .PASS_LATENCY(PASS_LATENCY)) u_engine (
    .clk (clk), .rst_n (rst_n), .start (fft_start), .size_4096 (fft_size_4096), .shift (fft_shift),
    .busy (fft_busy), .done (fft_done),
    .rd_valid (fft_rd_valid), .rd_pass (fft_rd_pass), .rd_index (fft_rd_index), .rd_data (fft_rd_data),
    .wr_valid (fft_wr_valid), .wr_pass (fft_wr_pass), .wr_index (fft_wr_index), .wr_data (fft_wr_data)
  );

  for (genvar m = 0; m < 4; m++) begin : g_tbuf
    sram_model u_tbuf (
      .clk (clk), .ce (tbuf_ce[m]), .we (tbuf_we[m]), .addr (tbuf_addr[m]),
      .wdata (tbuf_wdata[m]), .rdata (tbuf_rdata[m])
    );
  end

  // Drain time
  logic running = 1'b0;

  always @(posedge clk) begin
    if (run_start) begin
      drain_time <= -32'sd8192;
      running <= 1'b1;
    end else if (running && smp_tick) begin
      drain_time <= drain_time + 32'sd1;
    end
  end

  // Subcarrier i of symbol s of carrier c
  function automatic logic [31:0] subcarrier(int c, int s, int i);
    logic [31:0] h;
    h = 32'(c * 7919 + s * 104729 + i * 2654435 + 12345);
    h = h ^ (h >> 13);
    h = h * 32'h5bd1e995;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Symbol start of symbol s (mode W, aligned carriers)
  function automatic int symbol_start(int s);
    return (s == 0) ? 0 : 4448 + (s - 1) * 4384;
  endfunction

  function automatic int symbol_prefix(int s);
    return (s % 14 == 0) ? 352 : 288;
  endfunction

  // Front end: follows sc_carrier, one read position a carrier
  int fe_symbol [4];
  int fe_beat [4];
  int loads_seen = 0;
  int errors = 0;
  int expect_order [$];

  initial begin
    for (int s = 0; s < SYMBOLS + 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        expect_order.push_back(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      fe_symbol[c] = 0;
      fe_beat[c] = 0;
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  always @(negedge clk_smp) begin
    int c;
    int beats;
    c = sc_carrier;
    beats = 1650 / 2;
    sc_data <= {subcarrier(c, fe_symbol[c], 2 * fe_beat[c] + 1), subcarrier(c, fe_symbol[c], 2 * fe_beat[c])};
    if (inject == 2 && c == 2 && fe_symbol[c] == 1 && fe_beat[c] == 100) begin
      sc_data <= ~{subcarrier(c, fe_symbol[c], 2 * fe_beat[c] + 1), subcarrier(c, fe_symbol[c], 2 * fe_beat[c])};
    end
    sc_last <= fe_beat[c] == beats - 1;
    sc_valid <= 1'b1;
  end

  always @(posedge clk_smp) begin
    int c;
    if (sc_valid && sc_ready) begin
      c = sc_carrier;
      if (fe_beat[c] == 0) begin
        if (loads_seen < expect_order.size() && expect_order[loads_seen] != c) begin
          fail($sformatf("load %0d: sc_carrier %0d, expected %0d", loads_seen, c, expect_order[loads_seen]));
        end
        loads_seen++;
      end
      if (fe_beat[c] == 1650 / 2 - 1) begin
        fe_beat[c] = 0;
        fe_symbol[c]++;
      end else begin
        fe_beat[c]++;
      end
    end
  end

  // Expected sample: the copy engine moves bin k(p0(p1(m))) to time sample m
  function automatic int bitrev(int value, int bits);
    int r;
    r = 0;
    for (int i = 0; i < bits; i++) begin
      r = (r << 1) | ((value >> i) & 1);
    end
    return r;
  endfunction

  function automatic logic [2*IQ_BITS-1:0] expected(int c, int s, int m);
    int a;
    int b;
    int z;
    int p;
    int k;
    int i;
    logic [31:0] v;
    a = m >> 6;
    b = m & 63;
    z = 64 * b + bitrev(a, 6);
    p = 64 * (z & 63) + bitrev((z >> 6) & 63, 6);
    k = (p >> 6) + 64 * (p & 63);
    i = (k - int'(carrier_first[c]) + 4096) % 4096;
    if (i >= 1650) begin
      return '0;
    end
    v = subcarrier(c, s, i);
    return {IQ_BITS'(signed'(v[31:16])), IQ_BITS'(signed'(v[15:0]))};
  endfunction

  // Readout check: samples of a carrier come in time order, symbol by symbol
  int ro_symbol [4];
  int ro_next [4];
  int ro_count = 0;
  int min_lead = 1 << 30;
  int symbols_done = 0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      ro_symbol[c] = 0;
      ro_next[c] = 0;
    end
  end

  // The window stream names the antenna, not the carrier; the two carriers
  // of an antenna share their timing here, so the location tells them apart
  // only by order. We match each sample to the carrier of its antenna whose
  // expected next position it is.
  always @(posedge clk) begin
    if (ro_valid) begin
      int found;
      found = 0;
      for (int cc = 0; cc < 2 && !found; cc++) begin
        int c;
        int s;
        int j;
        int location;
        int m;
        c = 2 * ro_antenna + cc;
        s = ro_symbol[c];
        j = ro_next[c];
        location = symbol_start(s) - 64 + j;
        m = ((j - 64 - symbol_prefix(s) - 64) % 4096 + 4096) % 4096;
        if (ro_offset == 14'(j - 64) && ro_location == 13'(((location % 6144) + 6144) % 6144) &&
            ro_data == expected(c, s, m)) begin
          found = 1;
          if (location - drain_time < min_lead) begin
            min_lead = location - drain_time;
          end
          if (ro_window != 8'd128 || ro_prefix != 9'(symbol_prefix(s)) || !ro_size_4096) begin
            fail("readout settings wrong");
          end
          if (j == symbol_prefix(s) + 4096 + 128 - 1) begin
            ro_symbol[c]++;
            ro_next[c] = 0;
            symbols_done++;
          end else begin
            ro_next[c]++;
          end
        end
      end
      if (!found) begin
        fail($sformatf("readout sample antenna %0d offset %0d location %0d matches neither carrier",
                       ro_antenna, ro_offset, ro_location));
      end
      ro_count++;
    end
  end

  // Ownership at the macro ports: a loader write never lands in a word whose
  // time sample is still unread (checked by the data above) and the loader
  // only writes into its own pair.
  always @(posedge clk) begin
    if (load_wr_grant && load_wr_macro != load_macro0 && load_wr_macro != load_macro1) begin
      fail("loader writes outside its pair");
    end
  end

  // Error flags
  always @(posedge clk) begin
    if (rst_n && err_toggle != 8'd0) begin
      fail($sformatf("error toggles %b", err_toggle));
    end
  end

  // Fault injection: flip a bit of a stored sample
  initial begin
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    if (inject == 1) begin
      // flip the word that the readout asks for next, before the macro reads it
      wait (symbols_done == 5);
      @(posedge clk iff u_sched.ro_req);
      case (u_sched.ro_macro)
        2'd0: g_tbuf[0].u_tbuf.mem[u_sched.ro_addr] = g_tbuf[0].u_tbuf.mem[u_sched.ro_addr] ^ 39'h4;
        2'd1: g_tbuf[1].u_tbuf.mem[u_sched.ro_addr] = g_tbuf[1].u_tbuf.mem[u_sched.ro_addr] ^ 39'h4;
        2'd2: g_tbuf[2].u_tbuf.mem[u_sched.ro_addr] = g_tbuf[2].u_tbuf.mem[u_sched.ro_addr] ^ 39'h4;
        default: g_tbuf[3].u_tbuf.mem[u_sched.ro_addr] = g_tbuf[3].u_tbuf.mem[u_sched.ro_addr] ^ 39'h4;
      endcase
    end
  end

  // Sequence
  initial begin
    sc_valid = 1'b0;
    sc_last = 1'b0;
    sc_data = '0;
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (50) @(posedge clk);
    run_clear = 1'b0;
    @(posedge clk iff smp_tick);
    run_start = 1'b1;
    @(posedge clk);
    run_start = 1'b0;
    wait (symbols_done == 4 * SYMBOLS || cycle_count > 10 * (8192 + 4448 * (SYMBOLS + 1)));
    repeat (100) @(posedge clk);
    $display("loads %0d, readout samples %0d, symbols %0d, least lead %0d samples", loads_seen, ro_count,
             symbols_done, min_lead);
    if (symbols_done != 4 * SYMBOLS) begin
      fail($sformatf("only %0d of %0d symbols read out", symbols_done, 4 * SYMBOLS));
    end
    if (errors == 0) begin
      $display("SCHED PASS");
    end else begin
      $display("SCHED FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
