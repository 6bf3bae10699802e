// Unit test of the loader's staging store, with a stand-in scheduler and front end
module ring_tb;
  import duc_pkg::*;

  localparam int IQ_BITS = 18;
  localparam int BOUND = 2042;
  localparam int SYMBOLS = 48;
  localparam int FILL_AT = 5;
  localparam int CLEAR_AT = 30;
  localparam int EARLY_FROM = 12;
  localparam int EARLY_TO = 20;
  localparam int LENGTH_SYMBOL = 8;

  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_n = 1'b0;
  logic run_clear = 1'b1;

  initial begin
    forever #5 clk = ~clk;
  end

  // Sample clock at a tenth of the core clock, rising with it
  initial begin
    #5;
    forever begin
      clk_smp = 1'b1;
      #50;
      clk_smp = 1'b0;
      #50;
    end
  end

  // Tick in the core cycle that starts at a sample edge, as duc_ctrl makes it
  logic smp_toggle = 1'b0;
  logic toggle_seen = 1'b0;
  logic smp_tick;

  always @(posedge clk_smp) begin
    smp_toggle <= ~smp_toggle;
  end

  always @(posedge clk) begin
    toggle_seen <= smp_toggle;
  end

  assign smp_tick = smp_toggle ^ toggle_seen;

  // Loader and staging macro
  logic [63:0]        sc_data = '0;
  logic               sc_valid = 1'b0;
  logic               sc_last = 1'b0;
  logic               sc_ready;
  logic [1:0]         sc_carrier;
  logic               admit = 1'b0;
  logic [1:0]         admit_carrier = '0;
  logic [11:0]        admit_beats = '0;
  logic               load_open = 1'b0;
  logic [1:0]         load_carrier = '0;
  logic [12:0]        load_count = '0;
  logic               load_done;
  logic               wr_req;
  logic [1:0]         wr_macro;
  logic [10:0]        wr_addr;
  logic [38:0]        wr_data;
  logic               grant_ok = 1'b0;
  logic               wr_grant;
  logic [3:0]         length_toggle;
  logic               stage_ce;
  logic               stage_we;
  logic [10:0]        stage_addr;
  logic [38:0]        stage_wdata;
  logic [38:0]        stage_rdata;

  assign wr_grant = wr_req & grant_ok;

  duc_loader #(
    .IQ_BITS (IQ_BITS)
  ) u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_smp       (clk_smp),
    .smp_rst_n     (rst_n),
    .smp_tick      (smp_tick),
    .run_clear     (run_clear),
    .sc_data       (sc_data),
    .sc_valid      (sc_valid),
    .sc_last       (sc_last),
    .sc_ready      (sc_ready),
    .sc_carrier    (sc_carrier),
    .admit         (admit),
    .admit_carrier (admit_carrier),
    .admit_beats   (admit_beats),
    .load_open     (load_open),
    .load_carrier  (load_carrier),
    .load_first    (12'd0),
    .load_count    (load_count),
    .load_layout   ('0),
    .load_macro0   (2'd0),
    .load_macro1   (2'd1),
    .load_done     (load_done),
    .occ_valid     (2'b00),
    .occ_layout    ('0),
    .occ_lm        (2'b00),
    .occ_limit     ('0),
    .wr_req        (wr_req),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_grant      (wr_grant),
    .length_toggle (length_toggle),
    .stage_ce      (stage_ce),
    .stage_we      (stage_we),
    .stage_addr    (stage_addr),
    .stage_wdata   (stage_wdata),
    .stage_rdata   (stage_rdata)
  );

  fakeram7_2048x39 u_stage (
    .clk     (clk),
    .ce_in   (stage_ce),
    .we_in   (stage_we),
    .addr_in (stage_addr),
    .wd_in   (stage_wdata),
    .rd_out  (stage_rdata)
  );

  // Symbols and their words
  int sym_carrier [SYMBOLS];
  int sym_beats [SYMBOLS];
  int sym_taken [SYMBOLS];
  int admitted = 0;
  int opened = 0;
  int done_count = 0;
  int current = -1;
  int written = 0;
  int errors = 0;
  int hold = 0;
  bit holding = 1'b0;
  bit clearing = 1'b0;
  bit done_seen = 1'b0;
  int ring = 0;
  int peak = 0;
  int fills = 0;
  int stall_checks = 0;
  int clear_edges = 0;
  int fe_head = -1;
  int toggles [4];
  logic [3:0] toggle_last = '0;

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

  function automatic logic [31:0] word(int symbol, int index);
    return mix32(32'(symbol) * 32'h0001_0001 + 32'(index));
  endfunction

  function automatic logic [38:0] pack(logic [31:0] value);
    logic [IQ_BITS-1:0] i;
    logic [IQ_BITS-1:0] q;
    i = IQ_BITS'(signed'(value[15:0]));
    q = IQ_BITS'(signed'(value[31:16]));
    return 39'({q, i});
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("RING FAIL at %0t: %s", $time, message);
    end
  endtask

  // Wide and narrow symbols, a count of 2 and a count of 4
  initial begin
    for (int s = 0; s < SYMBOLS; s++) begin
      sym_carrier[s] = s % 4;
      case (s % 6)
        0: sym_beats[s] = 1470;
        1: sym_beats[s] = 144;
        2: sym_beats[s] = 825;
        3: sym_beats[s] = 1;
        4: sym_beats[s] = 1650;
        default: sym_beats[s] = 2;
      endcase
      sym_taken[s] = 0;
    end
  end

  // Scheduler stand-in: admission with the queue's room, loads in order
  always @(negedge clk) begin
    admit = 1'b0;
    grant_ok = ($urandom % 3) != 0;
    if (!run_clear && !clearing && admitted < SYMBOLS && admitted - opened < 2 &&
        admitted - done_count < 3 && ($urandom % 8) == 0) begin
      admit = 1'b1;
      admit_carrier = 2'(sym_carrier[admitted]);
      admit_beats = 12'(sym_beats[admitted]);
    end
    if (done_seen) begin
      load_open = 1'b0;
      done_seen = 1'b0;
      done_count++;
      hold = (opened >= EARLY_FROM && opened < EARLY_TO) ? 0 : $urandom % 400;
    end else if (!load_open && !run_clear && !holding && opened < admitted) begin
      if (hold > 0) begin
        hold--;
      end else begin
        load_open = 1'b1;
        current = opened;
        written = 0;
        load_carrier = 2'(sym_carrier[opened]);
        load_count = 13'(2 * sym_beats[opened]);
        opened++;
      end
    end
  end

  always @(posedge clk) begin
    if (admit) begin
      admitted++;
    end
    if (load_open && load_done) begin
      if (written != 2 * sym_beats[current]) begin
        fail($sformatf("symbol %0d done after %0d of %0d words", current, written, 2 * sym_beats[current]));
      end
      done_seen = 1'b1;
    end
  end

  // Bin writes: data and order, and never ahead of the bus
  always @(posedge clk) begin
    if (wr_req && wr_grant) begin
      if (!load_open || current < 0) begin
        fail("bin write without an open load");
      end else begin
        if (written >= 2 * sym_taken[current]) begin
          fail($sformatf("symbol %0d word %0d written before its beat arrived", current, written));
        end else begin
          stall_checks++;
        end
        if (wr_data !== pack(word(current, written))) begin
          fail($sformatf("symbol %0d word %0d: %h, expected %h", current, written, wr_data,
                         pack(word(current, written))));
        end
        written++;
      end
    end
  end

  // Word count at the staging macro's port
  always @(posedge clk) begin
    if (run_clear) begin
      ring = 0;
    end else begin
      if (stage_ce && stage_we) begin
        ring++;
      end
      if (stage_ce && !stage_we) begin
        ring--;
      end
      if (ring > BOUND) begin
        fail($sformatf("ring holds %0d words", ring));
      end
      if (ring < 0) begin
        fail("read from an empty ring");
        ring = 0;
      end
      if (ring > peak) begin
        peak = ring;
      end
    end
  end

  // Front end: the next beat of the oldest symbol with beats left
  function automatic int bus_head();
    for (int s = 0; s < admitted; s++) begin
      if (sym_taken[s] < sym_beats[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  always @(negedge clk_smp) begin
    int beat;
    fe_head = bus_head();
    sc_data = {$urandom, $urandom};
    sc_last = 1'($urandom);
    sc_valid = ($urandom % 4) == 0;
    if (fe_head >= 0 && !run_clear) begin
      beat = sym_taken[fe_head];
      sc_data = {word(fe_head, 2 * beat + 1), word(fe_head, 2 * beat)};
      sc_last = beat == sym_beats[fe_head] - 1;
      if (fe_head == LENGTH_SYMBOL && (beat == 3 || beat == sym_beats[fe_head] - 1)) begin
        sc_last = ~sc_last;
      end
      sc_valid = ($urandom % 10) != 0;
    end
  end

  always @(posedge clk_smp) begin
    if (run_clear) begin
      if (clear_edges > 0 && sc_ready) begin
        fail("sc_ready high in a stopped run");
      end
      clear_edges++;
    end else begin
      clear_edges = 0;
      if (sc_ready) begin
        if (fe_head < 0) begin
          fail("sc_ready high with no beat owed");
        end else begin
          if (sc_carrier != 2'(sym_carrier[fe_head])) begin
            fail($sformatf("sc_carrier %0d, but symbol %0d of carrier %0d is owed", sc_carrier, fe_head,
                           sym_carrier[fe_head]));
          end
          if (sc_valid) begin
            sym_taken[fe_head]++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (length_toggle[c] != toggle_last[c]) begin
        toggles[c]++;
      end
    end
    toggle_last <= length_toggle;
  end

  // Holds the loads closed until the bus has stopped at the bound. The second
  // fill ends in run_clear with the ring at its bound, and the symbols after
  // the restart must come out clean.
  task automatic fill_ring();
    int still;
    holding = 1'b1;
    wait (!load_open);
    still = 0;
    while (still < 200) begin
      @(posedge clk_smp);
      if (ring == BOUND && !sc_ready) begin
        still++;
      end else begin
        still = 0;
      end
    end
    fills++;
  endtask

  initial begin
    #60000000;
    $display("RING FAIL: timeout at %0t with %0d of %0d symbols done", $time, done_count, SYMBOLS);
    $finish;
  end

  initial begin
    int limit;
    for (int c = 0; c < 4; c++) begin
      toggles[c] = 0;
    end
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    run_clear = 1'b0;

    wait (admitted >= FILL_AT);
    fill_ring();
    holding = 1'b0;

    // A stop with the ring at its bound, then a restart
    wait (admitted >= CLEAR_AT);
    fill_ring();
    @(negedge clk);
    clearing = 1'b1;
    run_clear = 1'b1;
    load_open = 1'b0;
    done_seen = 1'b0;
    repeat (40) @(negedge clk);
    for (int s = 0; s < admitted; s++) begin
      sym_taken[s] = sym_beats[s];
    end
    opened = admitted;
    done_count = admitted;
    current = -1;
    run_clear = 1'b0;
    clearing = 1'b0;
    holding = 1'b0;

    limit = 0;
    while (done_count < SYMBOLS && limit < 4000000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    if (done_count < SYMBOLS) begin
      fail($sformatf("timeout with %0d of %0d symbols done", done_count, SYMBOLS));
    end
    if (peak != BOUND || fills != 2) begin
      fail($sformatf("ring peak %0d in %0d fills, expected %0d in 2", peak, fills, BOUND));
    end
    for (int c = 0; c < 4; c++) begin
      if (toggles[c] != (c == LENGTH_SYMBOL % 4 ? 1 : 0)) begin
        fail($sformatf("carrier %0d length bit toggled %0d times", c, toggles[c]));
      end
    end
    $display("ring peak %0d words, %0d bin writes checked, %0d symbols", peak, stall_checks, done_count);
    if (errors == 0) begin
      $display("RING PASS");
    end else begin
      $display("RING FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
