// Core-domain control: settings, run state and mode switch
//
// Settings and CTRL arrive from the register file over one request and
// acknowledge channel and are held here for the datapath. A state machine
// runs the start (clear the output buffers, then start on a sample edge), the
// stop, and the mode switch (close the ports, move both clock switches, wait
// until both report the new clock, clear and restart). The sample edge is
// seen through a flop that toggles on clk_smp.
module duc_ctrl #(
  parameter int CFG_WIDTH    = 35,
  parameter int CLEAR_CYCLES = 2048
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_smp,
  input  logic                 smp_rst_n,

  // Configuration channel from duc_regs
  input  logic                 cfg_req,
  input  logic [2:0]           cfg_target,
  input  logic [CFG_WIDTH-1:0] cfg_data,
  output logic                 cfg_ack,
  output logic [31:0]          snap_busy,
  output logic [31:0]          snap_points,

  // Engine activity for BUSY and POINTS
  input  logic                 engine_busy,
  input  logic                 engine_done,
  input  logic                 engine_size_4096,

  // Clock switches
  output logic                 mode_sel,
  input  logic                 core_sel_b_active,
  input  logic                 smp_sel_b_active,

  // Datapath control
  output logic                 smp_tick,
  output logic                 run_clear,
  output logic                 buffer_clear,
  output logic                 run_start,
  output logic                 running,
  output logic                 mode_n,

  // Carrier settings
  output logic [3:0][11:0]     carrier_first,
  output logic [3:0][12:0]     carrier_count,
  output logic [3:0]           carrier_enable,
  output logic [3:0]           carrier_khz15,
  output logic [3:0][7:0]      carrier_window
);

  localparam logic [2:0] TARGET_CTRL = 3'd4;
  localparam int CLEAR_BITS = $clog2(CLEAR_CYCLES);

  // Sample edge detection
  logic smp_toggle;
  logic toggle_seen;

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      smp_toggle <= 1'b0;
    end else begin
      smp_toggle <= ~smp_toggle;
    end
  end

  // Core and sample clocks are related, so the toggle is compared without a
  // synchronizer and the tick is high in the first core cycle after the edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= smp_toggle;
    end
  end

  assign smp_tick = smp_toggle ^ toggle_seen;

  // Configuration capture
  logic req_seen;
  logic capture;
  logic capture_ctrl;
  logic run_request;
  logic mode_request;

  duc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_seen)
  );

  assign capture      = req_seen & ~cfg_ack;
  assign capture_ctrl = capture & (cfg_target == TARGET_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (capture) begin
      cfg_ack <= 1'b1;
    end else if (!req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request  <= 1'b0;
      mode_request <= 1'b0;
    end else if (capture_ctrl) begin
      run_request  <= cfg_data[0];
      mode_request <= cfg_data[1];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic load;

    assign load = capture & (cfg_target == 3'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carrier_first[c]  <= '0;
        carrier_count[c]  <= '0;
        carrier_enable[c] <= 1'b0;
        carrier_khz15[c]  <= 1'b0;
        carrier_window[c] <= '0;
      end else if (load) begin
        carrier_first[c]  <= cfg_data[11:0];
        carrier_count[c]  <= cfg_data[24:12];
        carrier_enable[c] <= cfg_data[25];
        carrier_khz15[c]  <= cfg_data[26];
        carrier_window[c] <= cfg_data[34:27];
      end
    end
  end

  // Engine counters
  logic       busy_seen;
  logic       done_seen;
  logic       size_seen;
  logic [1:0] busy_increment;
  logic [1:0] points_increment;
  logic       snap;
  logic [20:0] snap_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
      done_seen <= 1'b0;
      size_seen <= 1'b0;
    end else begin
      busy_seen <= engine_busy;
      done_seen <= engine_done;
      size_seen <= engine_size_4096;
    end
  end

  assign busy_increment   = {1'b0, busy_seen};
  assign points_increment = done_seen ? (size_seen ? 2'd2 : 2'd1) : 2'd0;
  assign snap             = capture_ctrl & cfg_data[2];

  duc_ctrl_counter #(
    .WIDTH     (32),
    .LOW_WIDTH (16)
  ) u_busy_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (run_start),
    .increment  (busy_increment),
    .snap       (snap),
    .snap_value (snap_busy)
  );

  // Points are counted in blocks of 2,048
  duc_ctrl_counter #(
    .WIDTH     (21),
    .LOW_WIDTH (11)
  ) u_points_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (run_start),
    .increment  (points_increment),
    .snap       (snap),
    .snap_value (snap_blocks)
  );

  assign snap_points = {snap_blocks, 11'd0};

  // Switch status, in neither domain
  logic core_b_seen;
  logic smp_b_seen;

  duc_sync #(
    .WIDTH (2)
  ) u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({smp_sel_b_active, core_sel_b_active}),
    .q     ({smp_b_seen, core_b_seen})
  );

  // Run state
  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    SWITCH,
    CLEAR,
    START,
    RUN
  } state_t;

  state_t state;
  state_t state_next;
  logic   mode_change;
  logic   switched;
  logic   start_now;
  logic   clear_last;
  logic [CLEAR_BITS-1:0] clear_count;
  logic [1:0] close_ticks;

  assign mode_change = mode_request != mode_sel;
  assign switched    = (core_b_seen == mode_sel) & (smp_b_seen == mode_sel);
  assign clear_last  = clear_count == CLEAR_BITS'(CLEAR_CYCLES - 1);
  assign start_now   = (state == START) & smp_tick & run_request & ~mode_change;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (mode_change) begin
          state_next = CLOSE;
        end else if (run_request) begin
          state_next = CLEAR;
        end
      end
      CLOSE: begin
        if (smp_tick && close_ticks == 2'd1) begin
          state_next = SWITCH;
        end
      end
      SWITCH: begin
        if (switched) begin
          state_next = IDLE;
        end
      end
      CLEAR: begin
        if (!run_request || mode_change) begin
          state_next = IDLE;
        end else if (clear_last) begin
          state_next = START;
        end
      end
      START: begin
        if (!run_request || mode_change) begin
          state_next = IDLE;
        end else if (start_now) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (mode_change) begin
          state_next = CLOSE;
        end else if (!run_request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Two sample edges with the ports closed before the clocks move
  always_ff @(posedge clk) begin
    if (!rst_n || state != CLOSE) begin
      close_ticks <= '0;
    end else if (smp_tick) begin
      close_ticks <= close_ticks + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != CLEAR) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // The select moves only on leaving CLOSE, and stays until the switches
  // have followed it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_sel <= 1'b0;
    end else if (state == CLOSE && state_next == SWITCH) begin
      mode_sel <= mode_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_n <= 1'b0;
    end else if (state == SWITCH && switched) begin
      mode_n <= mode_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_clear    <= 1'b1;
      buffer_clear <= 1'b0;
    end else begin
      run_clear    <= state_next != RUN;
      buffer_clear <= state_next == CLEAR;
    end
  end

  // The status falls two sample edges after the run ends, once the drain
  // and the loader have closed their ports.
  logic [1:0] stop_ticks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      stop_ticks <= '0;
    end else if (state_next == RUN) begin
      running    <= 1'b1;
      stop_ticks <= '0;
    end else if (running && smp_tick) begin
      stop_ticks <= stop_ticks + 2'd1;
      if (stop_ticks == 2'd1) begin
        running <= 1'b0;
      end
    end
  end

  // The start pulse follows the sample edge by one core cycle, so that the
  // registered run_clear has already fallen when the units see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
    end else begin
      run_start <= start_now;
    end
  end

endmodule
