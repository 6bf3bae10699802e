// Unit test of loader and scheduler with four carriers, release 2.0
//
// A front end follows sc_carrier and sends each carrier's symbols; a stand-in
// engine copies with duc_fft's order and timing, so every readout sample has
// a known source bin. We check the load order, every readout sample (value,
// location, offset, settings and antenna), the loader's writes and the error
// toggles.
//   +case=w       mode W, four aligned carriers of 1,650 at +-25 MHz, windows
//                 of 128 on carriers 0 and 2 and 96 on 1 and 3
//   +case=mix     mode N, carriers 0 and 1 at 15 kHz, 2 and 3 at 30 kHz
//   +case=narrow  as w, with 288 subcarriers on carriers 1 and 3, whose
//                 transforms start on macros that still hold tails
//   +case=late    as w, but the run starts 3,000 samples before symbol 0, so
//                 the first symbols of the last carriers underrun, their late
//                 samples are dropped and their underrun bits toggle
//   +case=length  as w, with sc_last one beat early on carrier 1, symbol 2
//   +case=silent  as w, with carrier 1 disabled and 288 subcarriers on
//                 carrier 0, so a silent carrier sits between sent ones of
//                 different counts at every symbol time
//   +case=change  as w, with carrier 1's count raised to 1,700 in the cycle
//                 after carrier 0's symbol 3 is admitted; that symbol keeps
//                 its place and carrier 1 goes first from symbol 4 on
//   +case=zero    as w, with carrier 1's count set to 0 in the core cycle that
//                 admits its symbol 3; that symbol is still sent with 1,650
//                 subcarriers and the later ones are silent
//   +case=disable as w, with carrier 1's CFG word (en 0, window 64) landing in
//                 that cycle; symbol 3 is sent with its window of 96 and the
//                 carrier is disabled from symbol 4 on
//   +inject=1     flips a bit of a stored sample, +inject=2 sends a wrong beat;
//                 both runs must fail
// Built with REAL_ENGINE = 1 the bench runs duc_fft itself and checks
// everything but the sample values, so that the buffer side's assertions see
// the real engine's order and timing.
module sched_tb #(
  parameter bit REAL_ENGINE = 1'b0
);
  import duc_pkg::*;

  localparam int IQ_BITS = 18;
  localparam int HORIZON_T = 30000;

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
  string test_case;
  logic mode_n = 1'b0;
  int   start_delay = 8192;
  logic late_case = 1'b0;
  logic length_case = 1'b0;
  logic change_case = 1'b0;
  logic zero_case = 1'b0;
  logic disable_case = 1'b0;
  localparam int CHANGE_SYMBOL = 3;
  localparam int CHANGE_COUNT = 1700;
  localparam int DISABLE_WINDOW = 64;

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

  // Carrier settings
  logic [3:0][11:0] carrier_first;
  logic [3:0][12:0] carrier_count;
  logic [3:0][12:0] initial_count;
  logic [3:0]       initial_enable;
  logic [3:0][7:0]  initial_window;
  logic [3:0]       carrier_enable;
  logic [3:0]       carrier_khz15;
  logic [3:0][7:0]  carrier_window;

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
  logic        admit;
  logic [1:0]  admit_carrier;
  logic [11:0] admit_beats;
  logic        stage_ce;
  logic        stage_we;
  logic [10:0] stage_addr;
  logic [38:0] stage_wdata;
  logic [38:0] stage_rdata;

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
    .wr_grant (load_wr_grant), .length_toggle (length_toggle),
    .admit (admit), .admit_carrier (admit_carrier), .admit_beats (admit_beats),
    .stage_ce (stage_ce), .stage_we (stage_we), .stage_addr (stage_addr), .stage_wdata (stage_wdata),
    .stage_rdata (stage_rdata)
  );

  sram_model u_stage (
    .clk (clk), .ce (stage_ce), .we (stage_we), .addr (stage_addr), .wdata (stage_wdata), .rdata (stage_rdata)
  );

  duc_sched #(.IQ_BITS(IQ_BITS)) u_sched (
    .clk (clk), .rst_n (rst_n), .run_clear (run_clear), .run_start (run_start), .mode_n (mode_n),
    .drain_time (drain_time),
    .carrier_first (carrier_first), .carrier_count (carrier_count), .carrier_enable (carrier_enable),
    .carrier_khz15 (carrier_khz15), .carrier_window (carrier_window),
    .load_open (load_open), .load_carrier (load_carrier), .load_first (load_first), .load_count (load_count),
    .load_layout (load_layout), .load_macro0 (load_macro0), .load_macro1 (load_macro1), .load_done (load_done),
    .occ_valid (occ_valid), .occ_layout (occ_layout), .occ_lm (occ_lm), .occ_limit (occ_limit),
    .load_wr_req (load_wr_req), .load_wr_macro (load_wr_macro), .load_wr_addr (load_wr_addr),
    .load_wr_data (load_wr_data), .load_wr_grant (load_wr_grant), .length_toggle (length_toggle),
    .admit (admit), .admit_carrier (admit_carrier), .admit_beats (admit_beats),
    .fft_start (fft_start), .fft_size_4096 (fft_size_4096), .fft_shift (fft_shift),
    .fft_rd_valid (fft_rd_valid), .fft_rd_pass (fft_rd_pass), .fft_rd_index (fft_rd_index), .fft_rd_data (fft_rd_data),
    .fft_wr_valid (fft_wr_valid), .fft_wr_pass (fft_wr_pass), .fft_wr_index (fft_wr_index), .fft_wr_data (fft_wr_data),
    .ro_valid (ro_valid), .ro_data (ro_data), .ro_offset (ro_offset), .ro_window (ro_window), .ro_prefix (ro_prefix),
    .ro_size_4096 (ro_size_4096), .ro_antenna (ro_antenna), .ro_location (ro_location),
    .tbuf_ce (tbuf_ce), .tbuf_we (tbuf_we), .tbuf_addr (tbuf_addr), .tbuf_wdata (tbuf_wdata), .tbuf_rdata (tbuf_rdata),
    .err_toggle (err_toggle)
  );

  if (REAL_ENGINE) begin : g_fft
    duc_fft #(.IQ_BITS(IQ_BITS)) u_engine (
      .clk (clk), .rst_n (rst_n), .test_en (1'b0), .start (fft_start), .size_4096 (fft_size_4096),
      .shift (fft_shift), .busy (fft_busy), .done (fft_done),
      .rd_valid (fft_rd_valid), .rd_pass (fft_rd_pass), .rd_index (fft_rd_index), .rd_data (fft_rd_data),
      .wr_valid (fft_wr_valid), .wr_pass (fft_wr_pass), .wr_index (fft_wr_index), .wr_data (fft_wr_data)
    );
  end else begin : g_stub
    engine_stub #(.IQ_BITS(IQ_BITS), .PASS_LATENCY(PASS_LATENCY)) u_engine (
      .clk (clk), .rst_n (rst_n), .start (fft_start), .size_4096 (fft_size_4096), .shift (fft_shift),
      .busy (fft_busy), .done (fft_done),
      .rd_valid (fft_rd_valid), .rd_pass (fft_rd_pass), .rd_index (fft_rd_index), .rd_data (fft_rd_data),
      .wr_valid (fft_wr_valid), .wr_pass (fft_wr_pass), .wr_index (fft_wr_index), .wr_data (fft_wr_data)
    );
  end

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
      drain_time <= -start_delay;
      running <= 1'b1;
    end else if (running && smp_tick) begin
      drain_time <= drain_time + 32'sd1;
    end
  end

  // Numerology of carrier c: points, prefixes, symbols a half subframe
  function automatic int points(int c);
    return (mode_n && !carrier_khz15[c]) ? 2048 : 4096;
  endfunction

  function automatic int per_hsf(int c);
    return (mode_n && carrier_khz15[c]) ? 7 : 14;
  endfunction

  function automatic int symbol_prefix(int c, int s);
    if (!mode_n) begin
      return (s % 14 == 0) ? 352 : 288;
    end else if (carrier_khz15[c]) begin
      return (s % 7 == 0) ? 320 : 288;
    end
    return (s % 14 == 0) ? 176 : 144;
  endfunction

  function automatic int symbol_start(int c, int s);
    int t;
    t = (s / per_hsf(c)) * (mode_n ? 30720 : 61440);
    for (int j = 0; j < s % per_hsf(c); j++) begin
      t += symbol_prefix(c, j) + points(c);
    end
    return t;
  endfunction

  // Count of symbol s of carrier c
  function automatic int symbol_count(int c, int s);
    if (change_case && c == 1 && s >= CHANGE_SYMBOL) begin
      return CHANGE_COUNT;
    end
    if (zero_case && c == 1 && s > CHANGE_SYMBOL) begin
      return 0;
    end
    return int'(initial_count[c]);
  endfunction

  function automatic logic symbol_enable(int c, int s);
    if (disable_case && c == 1 && s > CHANGE_SYMBOL) begin
      return 1'b0;
    end
    return initial_enable[c];
  endfunction

  function automatic int symbol_window(int c, int s);
    if (disable_case && c == 1 && s > CHANGE_SYMBOL) begin
      return DISABLE_WINDOW;
    end
    return int'(initial_window[c]);
  endfunction

  function automatic logic symbol_sent(int c, int s);
    return symbol_enable(c, s) && symbol_count(c, s) >= 2 && symbol_count(c, s) <= points(c);
  endfunction

  // Count by which symbol s of carrier c is ordered. Carrier 0's symbol at
  // the change was chosen before the change landed, so carrier 1's symbol of
  // the same start is still ordered by its old count.
  function automatic int order_count(int c, int s);
    if (!symbol_sent(c, s)) begin
      return 0;
    end else if (change_case && c == 1 && s == CHANGE_SYMBOL) begin
      return int'(initial_count[c]);
    end
    return symbol_count(c, s);
  endfunction

  // Subcarrier i of symbol s of carrier c
  function automatic logic [31:0] subcarrier(int c, int s, int i);
    logic [31:0] h;
    h = 32'(c * 7919 + s * 104729 + i * 2654435 + 12345);
    h = h ^ (h >> 13);
    h = h * 32'h5bd1e995;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Expected load order of the sent symbols: start time, then the larger
  // count, then the lower carrier index
  int expect_order [$];
  int loads_seen = 0;
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  task automatic build_order();
    int next [4];
    for (int c = 0; c < 4; c++) begin
      next[c] = 0;
    end
    forever begin
      int best;
      int best_t;
      best = -1;
      best_t = 0;
      for (int c = 0; c < 4; c++) begin
        int t;
        t = symbol_start(c, next[c]);
        if (best < 0 || t < best_t ||
            (t == best_t && order_count(c, next[c]) / 2 > order_count(best, next[best]) / 2)) begin
          best = c;
          best_t = t;
        end
      end
      if (best_t > HORIZON_T + 8000) begin
        break;
      end
      if (symbol_sent(best, next[best])) begin
        expect_order.push_back(best);
      end
      next[best]++;
    end
  endtask

  // Front end: follows sc_carrier, one read position a carrier
  int fe_symbol [4];
  int fe_beat [4];

  always @(negedge clk_smp) begin
    int c;
    int beats;
    c = sc_carrier;
    beats = symbol_count(c, fe_symbol[c]) / 2;
    sc_data <= {subcarrier(c, fe_symbol[c], 2 * fe_beat[c] + 1), subcarrier(c, fe_symbol[c], 2 * fe_beat[c])};
    if (inject == 2 && c == 2 && fe_symbol[c] == 1 && fe_beat[c] == 100) begin
      sc_data <= ~{subcarrier(c, fe_symbol[c], 2 * fe_beat[c] + 1), subcarrier(c, fe_symbol[c], 2 * fe_beat[c])};
    end
    if (length_case && c == 1 && fe_symbol[c] == 2) begin
      sc_last <= fe_beat[c] == beats - 2;
    end else begin
      sc_last <= fe_beat[c] == beats - 1;
    end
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
      if (fe_beat[c] == symbol_count(c, fe_symbol[c]) / 2 - 1) begin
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
    int n;
    int hb;
    int n1;
    int z;
    int p;
    int k;
    int i;
    logic [31:0] v;
    n = points(c);
    hb = (n == 4096) ? 6 : 5;
    n1 = n / 64;
    z = 64 * (m % n1) + bitrev(m / n1, 6);
    p = n1 * (z % 64) + bitrev(z / 64, hb);
    k = (p / n1) + 64 * (p % n1);
    i = (k - int'(carrier_first[c]) + n) % n;
    if (i >= symbol_count(c, s)) begin
      return '0;
    end
    v = subcarrier(c, s, i);
    return {IQ_BITS'(signed'(v[31:16])), IQ_BITS'(signed'(v[15:0]))};
  endfunction

  // Readout check: samples of a carrier come in time order, symbol by symbol.
  // The window stream names only the antenna, so the two carriers of an
  // antenna get different window lengths and ro_window tells them apart.
  int ro_symbol [4];
  int ro_next [4];
  int ro_count = 0;
  int min_lead = 1 << 30;
  int symbols_done = 0;
  int last_underrun_symbol = -1;

  always @(posedge clk) begin
    if (ro_valid) begin
      int found;
      found = 0;
      for (int cc = 0; cc < 2 && !found; cc++) begin
        for (int ds = 0; ds < 3 && !found; ds++) begin
          int c;
          int s;
          int w;
          int j;
          int location;
          int m;
          int span;
          c = 2 * ro_antenna + cc;
          s = ro_symbol[c] + ds;
          w = symbol_window(c, s);
          j = int'(ro_offset) + w / 2;
          span = symbol_prefix(c, s) + points(c) + w;
          location = symbol_start(c, s) - w / 2 + j;
          m = ((j - w / 2 - symbol_prefix(c, s) - 64) % points(c) + points(c)) % points(c);
          if (ro_window == 8'(w) && (ds == 0 ? j >= ro_next[c] : 1) && (late_case || (ds == 0 && j == ro_next[c])) &&
              ro_location == 13'(((location % 6144) + 6144) % 6144) && (REAL_ENGINE || ro_data == expected(c, s, m)) &&
              ro_prefix == 9'(symbol_prefix(c, s)) && ro_size_4096 == (points(c) == 4096)) begin
            found = 1;
            if (location - drain_time < min_lead) begin
              min_lead = location - drain_time;
            end
            if (j != ro_next[c] || ds != 0) begin
              last_underrun_symbol = s;
            end
            if (j == span - 1) begin
              ro_symbol[c] = s + 1;
              ro_next[c] = 0;
              symbols_done++;
            end else begin
              ro_symbol[c] = s;
              ro_next[c] = j + 1;
            end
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

  // The loader writes only its own pair
  always @(posedge clk) begin
    if (load_wr_grant && load_wr_macro != load_macro0 && load_wr_macro != load_macro1) begin
      fail("loader writes outside its pair");
    end
  end

  // Error toggles: counted, and judged at the end
  logic [7:0] err_seen = '0;
  int toggles [8];
  int last_toggle_time = 0;

  always @(posedge clk) begin
    err_seen <= err_toggle;
    for (int b = 0; b < 8; b++) begin
      if (rst_n && err_toggle[b] != err_seen[b]) begin
        toggles[b]++;
        last_toggle_time = drain_time;
      end
    end
  end

  // Settings change in the cycle after carrier 0's symbol 3 is admitted.
  // The symbol of the first half subframe with index 3 is symbol 3.
  initial begin
    wait (change_case);
    @(posedge clk iff u_sched.admit && u_sched.next_carrier == 2'd0 && u_sched.u_timing.index[0] == 4'(CHANGE_SYMBOL));
    carrier_count[1] = 13'(CHANGE_COUNT);
  end

  // Carrier 1 silenced in the core cycle that admits its symbol 3
  logic race_seen = 1'b0;

  initial begin
    wait (zero_case || disable_case);
    @(negedge clk iff u_sched.admit && u_sched.next_carrier == 2'd1 && u_sched.u_timing.index[1] == 4'(CHANGE_SYMBOL));
    if (zero_case) begin
      carrier_count[1] = '0;
    end else begin
      carrier_enable[1] = 1'b0;
      carrier_window[1] = 8'(DISABLE_WINDOW);
    end
    @(negedge clk);
    if (u_sched.adm_beats[~u_sched.adm_tail] != 12'(initial_count[1] / 2) ||
        u_sched.adm_window[~u_sched.adm_tail] != initial_window[1]) begin
      fail("settings transfer missed the cycle that admits the symbol");
    end
    race_seen = 1'b1;
  end

  // Fault injection: flip the word that the readout asks for next, before
  // the macro reads it
  initial begin
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    if (inject == 1) begin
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
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "w";
    end
    carrier_first = {12'd8, 12'd2438, 12'd8, 12'd2438};
    carrier_count = {4{13'd1650}};
    carrier_enable = 4'hf;
    carrier_khz15 = 4'h0;
    carrier_window = {8'd96, 8'd128, 8'd96, 8'd128};
    if (test_case == "mix") begin
      mode_n = 1'b1;
      carrier_khz15 = 4'b0011;
      carrier_first = {12'd4, 12'd1219, 12'd8, 12'd2438};
      carrier_count = {13'd824, 13'd824, 13'd1650, 13'd1650};
    end else if (test_case == "narrow") begin
      carrier_count = {13'd288, 13'd1650, 13'd288, 13'd1650};
    end else if (test_case == "late") begin
      late_case = 1'b1;
      start_delay = 3000;
    end else if (test_case == "length") begin
      length_case = 1'b1;
    end else if (test_case == "silent") begin
      carrier_count = {13'd1650, 13'd1650, 13'd1650, 13'd288};
      carrier_enable = 4'b1101;
    end else if (test_case == "change") begin
      change_case = 1'b1;
    end else if (test_case == "zero") begin
      zero_case = 1'b1;
    end else if (test_case == "disable") begin
      disable_case = 1'b1;
    end
    initial_count = carrier_count;
    initial_enable = carrier_enable;
    initial_window = carrier_window;
    for (int c = 0; c < 4; c++) begin
      fe_symbol[c] = 0;
      fe_beat[c] = 0;
      ro_symbol[c] = 0;
      ro_next[c] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      toggles[b] = 0;
    end
    build_order();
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
    wait (drain_time >= HORIZON_T);
    repeat (100) @(posedge clk);
    begin
      int expect_done;
      expect_done = 0;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; symbol_start(c, s) + symbol_prefix(c, s) + points(c) + 64 < HORIZON_T - 6144; s++) begin
          if (symbol_sent(c, s)) begin
            expect_done++;
          end
        end
      end
      $display("case %s: loads %0d, samples %0d, symbols %0d of at least %0d, least lead %0d, toggles %0d %0d %0d %0d / %0d %0d %0d %0d",
               test_case, loads_seen, ro_count, symbols_done, expect_done, min_lead,
               toggles[0], toggles[1], toggles[2], toggles[3], toggles[4], toggles[5], toggles[6], toggles[7]);
      if (symbols_done < expect_done) begin
        fail($sformatf("only %0d symbols read out", symbols_done));
      end
    end
    if (late_case) begin
      // the last carrier in load order is late first, and the run recovers
      $display("last underrun toggle at %0d, last symbol with dropped samples %0d", last_toggle_time,
               last_underrun_symbol);
      if (toggles[3] == 0) begin
        fail("no underrun toggle on carrier 3");
      end
      if (last_toggle_time > 15000 || last_underrun_symbol > 3) begin
        fail($sformatf("underruns go on (toggle at %0d, symbol %0d)", last_toggle_time, last_underrun_symbol));
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (toggles[b] != 0) begin
          fail($sformatf("underrun toggle on carrier %0d", b));
        end
      end
    end
    if ((zero_case || disable_case) && !race_seen) begin
      fail("no settings transfer in the cycle that admits the symbol");
    end
    for (int b = 4; b < 8; b++) begin
      if (toggles[b] != ((length_case && b == 5) ? 1 : 0)) begin
        fail($sformatf("%0d length toggles on carrier %0d", toggles[b], b - 4));
      end
    end
    if (errors == 0) begin
      $display("SCHED PASS");
    end else begin
      $display("SCHED FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10 * 10 * (HORIZON_T + 10000 + 8192));
    $display("SCHED FAIL: watchdog");
    $finish;
  end

endmodule
