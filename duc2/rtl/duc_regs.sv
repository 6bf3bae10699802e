// AHB-Lite register file and configuration channel into the core
//
// A capture stage, cleared by hresetn straight from the pin, takes every
// address phase and extends its data phase while the register file is still
// in its synchronized reset, or while a write would overwrite a CTRL or CFG_c
// copy whose transfer into the core has not ended. Writes to CTRL and CFG_c
// load held copies that queue, in write order, for one request and
// acknowledge channel into duc_ctrl. The held copies, CTRL, the channel and the
// error flags are cleared only by the radio reset, so hresetn alone never
// changes what the core holds.
module duc_regs #(
  parameter int CFG_WIDTH = 35
) (
  input  logic                 clk,
  input  logic                 hresetn,
  input  logic                 ahb_rst_n,
  input  logic                 ahb_radio_rst_n,

  // AHB-Lite slave
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic [31:0]          hrdata,
  output logic                 hresp,

  // Configuration channel to duc_ctrl
  output logic                 cfg_req,
  output logic [2:0]           cfg_target,
  output logic [CFG_WIDTH-1:0] cfg_data,
  input  logic                 cfg_ack,
  input  logic [31:0]          snap_busy,
  input  logic [31:0]          snap_points,

  // Core status, core clock levels
  input  logic                 running,
  input  logic                 mode_n,
  input  logic [7:0]           err_toggle
);

  localparam logic [31:0] ID_VALUE    = 32'h0DC0_0001;
  localparam logic [2:0]  TARGET_CTRL = 3'd4;

  // Word addresses (haddr[11:2])
  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CTRL   = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERROR  = 10'h003;
  localparam logic [9:0] WORD_BUSY   = 10'h004;
  localparam logic [9:0] WORD_POINTS = 10'h005;
  localparam logic [5:0] CARRIER_BLOCK = 6'b000100;

  // Capture stage
  //
  // These flops use the hresetn pin as their synchronous clear, not the
  // synchronized ahb_rst_n, so an address phase in the first cycle after
  // hresetn rises is still taken. The pin is timed as an AHB input into them.
  logic       accept;
  logic       capture_valid;
  logic       capture_write;
  logic [9:0] capture_addr;
  logic       ready;
  logic       data_done;
  logic       next_valid;
  logic       next_write;
  logic [9:0] next_addr;
  logic       next_wait;

  assign accept     = hsel & htrans[1] & hready;
  assign data_done  = capture_valid & ready;
  assign next_valid = accept | (capture_valid & ~ready);
  assign next_write = accept ? hwrite : capture_write;
  assign next_addr  = accept ? haddr[11:2] : capture_addr;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      capture_valid <= 1'b0;
      capture_write <= 1'b0;
      capture_addr  <= '0;
      ready         <= 1'b1;
    end else begin
      capture_valid <= next_valid;
      capture_write <= next_write;
      capture_addr  <= next_addr;
      ready         <= ~(next_valid & next_wait);
    end
  end

  assign hreadyout = ready;
  assign hresp     = 1'b0;

  // Reset levels
  //
  // ahb_rst_n and ahb_radio_rst_n fall asynchronously. The write strobes and
  // the wait states see them only through these flops, so a fall inside the
  // cycle that completes a write reaches every register behind them at one
  // edge, and the write lands whole or not at all.
  logic ahb_rst_level;
  logic radio_rst_level;

  always_ff @(posedge clk) begin
    ahb_rst_level   <= ahb_rst_n;
    radio_rst_level <= ahb_radio_rst_n;
  end

  // Write strobes
  logic       write_done;
  logic       capture_carrier;
  logic [1:0] capture_index;
  logic       write_ctrl;
  logic       write_error;
  logic [3:0] write_place;
  logic [3:0] write_cfg;

  assign write_done      = data_done & capture_write & ahb_rst_level;
  assign capture_carrier = capture_addr[9:4] == CARRIER_BLOCK;
  assign capture_index   = capture_addr[3:2];
  assign write_ctrl      = write_done & (capture_addr == WORD_CTRL);
  assign write_error     = write_done & (capture_addr == WORD_ERROR);

  for (genvar c = 0; c < 4; c++) begin : g_write
    assign write_place[c] = write_done & capture_carrier & (capture_index == 2'(c)) & (capture_addr[1:0] == 2'd0);
    assign write_cfg[c]   = write_done & capture_carrier & (capture_index == 2'(c)) & (capture_addr[1:0] == 2'd1);
  end

  // Wait states for the next data phase
  logic       ctrl_pending;
  logic [3:0] cfg_pending;
  logic       ctrl_busy_next;
  logic [3:0] cfg_busy_next;
  logic       next_is_ctrl;
  logic       next_is_cfg;
  logic       next_target_busy;

  assign ctrl_busy_next   = ctrl_pending | write_ctrl;
  assign cfg_busy_next    = cfg_pending | write_cfg;
  assign next_is_ctrl     = next_addr == WORD_CTRL;
  assign next_is_cfg      = (next_addr[9:4] == CARRIER_BLOCK) & (next_addr[1:0] == 2'd1);
  assign next_target_busy = (next_is_ctrl & ctrl_busy_next) | (next_is_cfg & cfg_busy_next[next_addr[3:2]]);

  // A write to CTRL or CFG_c also waits while the radio side is in reset,
  // because the copy it loads is held cleared until then.
  assign next_wait = ~ahb_rst_level | (next_write & (next_is_ctrl | next_is_cfg) & (~radio_rst_level | next_target_busy));

  // Shadow registers, cleared by hresetn
  logic [3:0][11:0] place_first;
  logic [3:0][12:0] place_count;
  logic [3:0]       cfg_enable;
  logic [3:0]       cfg_khz15;
  logic [3:0][7:0]  cfg_window;

  for (genvar c = 0; c < 4; c++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (!ahb_rst_n) begin
        place_first[c] <= '0;
        place_count[c] <= '0;
      end else if (write_place[c]) begin
        place_first[c] <= hwdata[11:0];
        place_count[c] <= hwdata[28:16];
      end
    end

    always_ff @(posedge clk) begin
      if (!ahb_rst_n) begin
        cfg_enable[c] <= 1'b0;
        cfg_khz15[c]  <= 1'b0;
        cfg_window[c] <= '0;
      end else if (write_cfg[c]) begin
        cfg_enable[c] <= hwdata[0];
        cfg_khz15[c]  <= hwdata[1];
        cfg_window[c] <= hwdata[15:8];
      end
    end
  end

  // Held copies and CTRL, cleared by the radio reset only
  logic [7:0]       window_even;
  logic [3:0][34:0] held;
  logic             ctrl_run;
  logic             ctrl_mode;
  logic             ctrl_snap;

  assign window_even = (hwdata[15:8] > 8'd128) ? 8'd128 : {hwdata[15:9], 1'b0};

  for (genvar c = 0; c < 4; c++) begin : g_held
    always_ff @(posedge clk) begin
      if (!ahb_radio_rst_n) begin
        held[c] <= '0;
      end else if (write_cfg[c]) begin
        held[c] <= {window_even, hwdata[1], hwdata[0], place_count[c], place_first[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      ctrl_run  <= 1'b0;
      ctrl_mode <= 1'b0;
      ctrl_snap <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_run  <= hwdata[0];
      ctrl_mode <= hwdata[1];
      ctrl_snap <= hwdata[2];
    end
  end

  // Transfer queue, in write order; each target waits in it at most once
  logic [4:0][2:0] queue;
  logic [2:0]      queue_count;
  logic            push;
  logic [2:0]      push_target;
  logic            pop;
  logic [2:0]      push_slot;

  assign push        = write_ctrl | (|write_cfg);
  assign push_target = write_ctrl ? TARGET_CTRL : {1'b0, capture_index};
  assign push_slot   = queue_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      queue       <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        for (int i = 0; i < 4; i++) begin
          queue[i] <= queue[i+1];
        end
      end
      if (push) begin
        queue[push_slot] <= push_target;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Channel
  typedef enum logic [1:0] {
    CH_IDLE,
    CH_LOADED,
    CH_REQUEST,
    CH_RELEASE
  } channel_t;

  channel_t channel;
  logic     ack_seen;
  logic     transfer_end;
  logic     snap_return;

  duc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (ahb_radio_rst_n),
    .d     (cfg_ack),
    .q     (ack_seen)
  );

  assign pop          = (channel == CH_IDLE) & (queue_count != '0) & ~ack_seen;
  assign transfer_end = (channel == CH_RELEASE) & ~ack_seen;
  assign snap_return  = (channel == CH_REQUEST) & ack_seen & (cfg_target == TARGET_CTRL) & cfg_data[2];

  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      channel    <= CH_IDLE;
      cfg_req    <= 1'b0;
      cfg_target <= '0;
      cfg_data   <= '0;
    end else begin
      case (channel)
        CH_IDLE: begin
          if (pop) begin
            channel    <= CH_LOADED;
            cfg_target <= queue[0];
            if (queue[0] == TARGET_CTRL) begin
              cfg_data <= CFG_WIDTH'({ctrl_snap, ctrl_mode, ctrl_run});
            end else begin
              cfg_data <= held[queue[0][1:0]];
            end
          end
        end
        CH_LOADED: begin
          channel <= CH_REQUEST;
          cfg_req <= 1'b1;
        end
        CH_REQUEST: begin
          if (ack_seen) begin
            channel <= CH_RELEASE;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            channel <= CH_IDLE;
          end
        end
      endcase
    end
  end

  // In-flight flags, set by the write and cleared when the acknowledge falls
  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      ctrl_pending <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_pending <= 1'b1;
    end else if (transfer_end && cfg_target == TARGET_CTRL) begin
      ctrl_pending <= 1'b0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!ahb_radio_rst_n) begin
        cfg_pending[c] <= 1'b0;
      end else if (write_cfg[c]) begin
        cfg_pending[c] <= 1'b1;
      end else if (transfer_end && cfg_target == 3'(c)) begin
        cfg_pending[c] <= 1'b0;
      end
    end
  end

  // Engine counters, held by the core while the acknowledge is high
  logic [31:0] busy_value;
  logic [31:0] points_value;

  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      busy_value   <= '0;
      points_value <= '0;
    end else if (snap_return) begin
      busy_value   <= snap_busy;
      points_value <= snap_points;
    end
  end

  // Status and error flags
  logic       running_seen;
  logic       mode_seen;
  logic [7:0] err_seen;
  logic [7:0] err_last;
  logic [7:0] error_flags;

  duc_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (ahb_radio_rst_n),
    .d     ({err_toggle, mode_n, running}),
    .q     ({err_seen, mode_seen, running_seen})
  );

  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      err_last <= '0;
    end else begin
      err_last <= err_seen;
    end
  end

  // A flag raised in the cycle that clears it stays set
  always_ff @(posedge clk) begin
    if (!ahb_radio_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~(write_error ? hwdata[7:0] : 8'd0)) | (err_seen ^ err_last);
    end
  end

  // Read data
  always_comb begin
    hrdata = '0;
    if (capture_addr[9:4] == CARRIER_BLOCK) begin
      case (capture_addr[1:0])
        2'd0: hrdata = {3'd0, place_count[capture_index], 4'd0, place_first[capture_index]};
        2'd1: hrdata = {16'd0, cfg_window[capture_index], 6'd0, cfg_khz15[capture_index], cfg_enable[capture_index]};
        default: hrdata = '0;
      endcase
    end else begin
      case (capture_addr)
        WORD_ID:     hrdata = ID_VALUE;
        WORD_CTRL:   hrdata = {30'd0, ctrl_mode, ctrl_run};
        WORD_STATUS: hrdata = {24'd0, cfg_pending, 1'b0, ctrl_pending, mode_seen, running_seen};
        WORD_ERROR:  hrdata = {24'd0, error_flags};
        WORD_BUSY:   hrdata = busy_value;
        WORD_POINTS: hrdata = points_value;
        default:     hrdata = '0;
      endcase
    end
  end

endmodule
