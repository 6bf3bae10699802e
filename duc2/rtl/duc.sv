// Bernau-DUC top level: clock roots, resets, units and the eleven macros.
module duc #(
  parameter int IQ_BITS = 18
) (
  input  logic        core_w,
  input  logic        core_n,
  input  logic        smp_w,
  input  logic        smp_n,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic [63:0] sc_data,
  input  logic        sc_valid,
  input  logic        sc_last,
  output logic        sc_ready,
  output logic [1:0]  sc_carrier,

  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sync,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CFG_WIDTH = 35;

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
  logic ahb_sel_b_active;

  // Clock roots
  duc_clock_switch u_core_switch (
    .clk_a        (core_w),
    .clk_b        (core_n),
    .clk_scan     (scan_clk),
    .sel_b        (mode_sel),
    .scan_mode    (scan_mode),
    .arst_n       (rst_n),
    .clk_out      (clk_core),
    .sel_b_active (core_sel_b_active)
  );

  duc_clock_switch u_smp_switch (
    .clk_a        (smp_w),
    .clk_b        (smp_n),
    .clk_scan     (scan_clk),
    .sel_b        (mode_sel),
    .scan_mode    (scan_mode),
    .arst_n       (rst_n),
    .clk_out      (clk_smp),
    .sel_b_active (smp_sel_b_active)
  );

  // The AHB root only takes the scan override; its second input never runs.
  duc_clock_switch #(
    .HAS_B (1'b0)
  ) u_ahb_switch (
    .clk_a        (hclk),
    .clk_b        (1'b0),
    .clk_scan     (scan_clk),
    .sel_b        (1'b0),
    .scan_mode    (scan_mode),
    .arst_n       (hresetn),
    .clk_out      (clk_ahb),
    .sel_b_active (ahb_sel_b_active)
  );

  // Resets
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

  duc_reset_sync u_ahb_radio_reset (
    .clk    (clk_ahb),
    .arst_n (rst_n),
    .rst_n  (ahb_radio_rst_n)
  );

  // Configuration channel
  logic                 cfg_req;
  logic [2:0]           cfg_target;
  logic [CFG_WIDTH-1:0] cfg_data;
  logic                 cfg_ack;
  logic [31:0]          snap_busy;
  logic [31:0]          snap_points;
  logic                 running;
  logic                 mode_n;
  logic [7:0]           err_toggle;

  duc_regs #(
    .CFG_WIDTH (CFG_WIDTH)
  ) u_regs (
    .clk             (clk_ahb),
    .hresetn         (hresetn),
    .ahb_rst_n       (ahb_rst_n),
    .ahb_radio_rst_n (ahb_radio_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hwdata          (hwdata),
    .hready          (hready),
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

  // Core control
  logic             engine_busy;
  logic             engine_done;
  logic             engine_size_4096;
  logic             smp_tick;
  logic             run_clear;
  logic             buffer_clear;
  logic             run_start;
  logic [3:0][11:0] carrier_first;
  logic [3:0][12:0] carrier_count;
  logic [3:0]       carrier_enable;
  logic [3:0]       carrier_khz15;
  logic [3:0][7:0]  carrier_window;

  duc_ctrl #(
    .CFG_WIDTH (CFG_WIDTH)
  ) u_ctrl (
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

  // Output buffers and drain
  logic                     win_valid;
  logic                     win_antenna;
  logic [12:0]              win_location;
  logic [2*IQ_BITS-1:0]     win_data;
  logic                     drain_req;
  logic [12:0]              drain_location;
  logic [2*IQ_BITS-1:0]     drain_data0;
  logic [2*IQ_BITS-1:0]     drain_data1;
  logic signed [31:0]       drain_time;
  logic [1:0][2:0]          obuf_ce;
  logic [1:0][2:0]          obuf_we;
  logic [1:0][2:0][10:0]    obuf_addr;
  logic [1:0][2:0][38:0]    obuf_wdata;
  logic [1:0][2:0][38:0]    obuf_rdata;

  duc_accum #(
    .IQ_BITS (IQ_BITS),
    .ANTENNA (1'b0)
  ) u_accum0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .run_clear      (run_clear),
    .buffer_clear   (buffer_clear),
    .win_valid      (win_valid),
    .win_antenna    (win_antenna),
    .win_location   (win_location),
    .win_data       (win_data),
    .drain_req      (drain_req),
    .drain_location (drain_location),
    .drain_data     (drain_data0),
    .ram_ce         (obuf_ce[0]),
    .ram_we         (obuf_we[0]),
    .ram_addr       (obuf_addr[0]),
    .ram_wdata      (obuf_wdata[0]),
    .ram_rdata      (obuf_rdata[0])
  );

  duc_accum #(
    .IQ_BITS (IQ_BITS),
    .ANTENNA (1'b1)
  ) u_accum1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .run_clear      (run_clear),
    .buffer_clear   (buffer_clear),
    .win_valid      (win_valid),
    .win_antenna    (win_antenna),
    .win_location   (win_location),
    .win_data       (win_data),
    .drain_req      (drain_req),
    .drain_location (drain_location),
    .drain_data     (drain_data1),
    .ram_ce         (obuf_ce[1]),
    .ram_we         (obuf_we[1]),
    .ram_addr       (obuf_addr[1]),
    .ram_wdata      (obuf_wdata[1]),
    .ram_rdata      (obuf_rdata[1])
  );

  duc_drain #(
    .IQ_BITS (IQ_BITS)
  ) u_drain (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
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

  duc_sram u_obuf0_0 (.clk(clk_core), .ce(obuf_ce[0][0]), .we(obuf_we[0][0]), .addr(obuf_addr[0][0]), .wdata(obuf_wdata[0][0]), .rdata(obuf_rdata[0][0]));
  duc_sram u_obuf0_1 (.clk(clk_core), .ce(obuf_ce[0][1]), .we(obuf_we[0][1]), .addr(obuf_addr[0][1]), .wdata(obuf_wdata[0][1]), .rdata(obuf_rdata[0][1]));
  duc_sram u_obuf0_2 (.clk(clk_core), .ce(obuf_ce[0][2]), .we(obuf_we[0][2]), .addr(obuf_addr[0][2]), .wdata(obuf_wdata[0][2]), .rdata(obuf_rdata[0][2]));
  duc_sram u_obuf1_0 (.clk(clk_core), .ce(obuf_ce[1][0]), .we(obuf_we[1][0]), .addr(obuf_addr[1][0]), .wdata(obuf_wdata[1][0]), .rdata(obuf_rdata[1][0]));
  duc_sram u_obuf1_1 (.clk(clk_core), .ce(obuf_ce[1][1]), .we(obuf_we[1][1]), .addr(obuf_addr[1][1]), .wdata(obuf_wdata[1][1]), .rdata(obuf_rdata[1][1]));
  duc_sram u_obuf1_2 (.clk(clk_core), .ce(obuf_ce[1][2]), .we(obuf_we[1][2]), .addr(obuf_addr[1][2]), .wdata(obuf_wdata[1][2]), .rdata(obuf_rdata[1][2]));

  // Scan chains are stitched by the flow after placement.
  assign scan_out = '0;

  // Loader, scheduler and transform buffer
  logic                    load_open;
  logic [1:0]              load_carrier;
  logic [11:0]             load_first;
  logic [12:0]             load_count;
  duc_pkg::layout_t        load_layout;
  logic [1:0]              load_macro0;
  logic [1:0]              load_macro1;
  logic                    load_done;
  logic [1:0]              occ_valid;
  duc_pkg::layout_t [1:0]  occ_layout;
  logic [1:0]              occ_lm;
  logic [1:0][12:0]        occ_limit;
  logic                    load_wr_req;
  logic [1:0]              load_wr_macro;
  logic [10:0]             load_wr_addr;
  logic [38:0]             load_wr_data;
  logic                    load_wr_grant;
  logic [3:0]              length_toggle;
  logic                    admit;
  logic [1:0]              admit_carrier;
  logic [11:0]             admit_beats;
  logic                    stage_ce;
  logic                    stage_we;
  logic [10:0]             stage_addr;
  logic [38:0]             stage_wdata;
  logic [38:0]             stage_rdata;
  logic                    fft_start;
  logic                    fft_size_4096;
  logic [6:0]              fft_shift;
  logic                    fft_rd_valid;
  logic                    fft_rd_pass;
  logic [11:0]             fft_rd_index;
  logic [2*IQ_BITS-1:0]    fft_rd_data;
  logic                    fft_wr_valid;
  logic                    fft_wr_pass;
  logic [11:0]             fft_wr_index;
  logic [2*IQ_BITS-1:0]    fft_wr_data;
  logic                    ro_valid;
  logic [2*IQ_BITS-1:0]    ro_data;
  logic signed [13:0]      ro_offset;
  logic [7:0]              ro_window;
  logic [8:0]              ro_prefix;
  logic                    ro_size_4096;
  logic                    ro_antenna;
  logic [12:0]             ro_location;
  logic [3:0]              tbuf_ce;
  logic [3:0]              tbuf_we;
  logic [3:0][10:0]        tbuf_addr;
  logic [3:0][38:0]        tbuf_wdata;
  logic [3:0][38:0]        tbuf_rdata;

  duc_loader #(
    .IQ_BITS (IQ_BITS)
  ) u_loader (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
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
    .load_first    (load_first),
    .load_count    (load_count),
    .load_layout   (load_layout),
    .load_macro0   (load_macro0),
    .load_macro1   (load_macro1),
    .load_done     (load_done),
    .occ_valid     (occ_valid),
    .occ_layout    (occ_layout),
    .occ_lm        (occ_lm),
    .occ_limit     (occ_limit),
    .wr_req        (load_wr_req),
    .wr_macro      (load_wr_macro),
    .wr_addr       (load_wr_addr),
    .wr_data       (load_wr_data),
    .wr_grant      (load_wr_grant),
    .length_toggle (length_toggle),
    .stage_ce      (stage_ce),
    .stage_we      (stage_we),
    .stage_addr    (stage_addr),
    .stage_wdata   (stage_wdata),
    .stage_rdata   (stage_rdata)
  );

  duc_sram u_stage (.clk(clk_core), .ce(stage_ce), .we(stage_we), .addr(stage_addr), .wdata(stage_wdata), .rdata(stage_rdata));

  duc_sched #(
    .IQ_BITS (IQ_BITS)
  ) u_sched (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .run_clear      (run_clear),
    .run_start      (run_start),
    .mode_n         (mode_n),
    .drain_time     (drain_time),
    .carrier_first  (carrier_first),
    .carrier_count  (carrier_count),
    .carrier_enable (carrier_enable),
    .carrier_khz15  (carrier_khz15),
    .carrier_window (carrier_window),
    .load_open      (load_open),
    .load_carrier   (load_carrier),
    .load_first     (load_first),
    .load_count     (load_count),
    .load_layout    (load_layout),
    .load_macro0    (load_macro0),
    .load_macro1    (load_macro1),
    .load_done      (load_done),
    .occ_valid      (occ_valid),
    .occ_layout     (occ_layout),
    .occ_lm         (occ_lm),
    .occ_limit      (occ_limit),
    .load_wr_req    (load_wr_req),
    .load_wr_macro  (load_wr_macro),
    .load_wr_addr   (load_wr_addr),
    .load_wr_data   (load_wr_data),
    .load_wr_grant  (load_wr_grant),
    .length_toggle  (length_toggle),
    .admit          (admit),
    .admit_carrier  (admit_carrier),
    .admit_beats    (admit_beats),
    .fft_start      (fft_start),
    .fft_size_4096  (fft_size_4096),
    .fft_shift      (fft_shift),
    .fft_rd_valid   (fft_rd_valid),
    .fft_rd_pass    (fft_rd_pass),
    .fft_rd_index   (fft_rd_index),
    .fft_rd_data    (fft_rd_data),
    .fft_wr_valid   (fft_wr_valid),
    .fft_wr_pass    (fft_wr_pass),
    .fft_wr_index   (fft_wr_index),
    .fft_wr_data    (fft_wr_data),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .ro_offset      (ro_offset),
    .ro_window      (ro_window),
    .ro_prefix      (ro_prefix),
    .ro_size_4096   (ro_size_4096),
    .ro_antenna     (ro_antenna),
    .ro_location    (ro_location),
    .tbuf_ce        (tbuf_ce),
    .tbuf_we        (tbuf_we),
    .tbuf_addr      (tbuf_addr),
    .tbuf_wdata     (tbuf_wdata),
    .tbuf_rdata     (tbuf_rdata),
    .err_toggle     (err_toggle)
  );

  // Engine; a stopped run abandons its job through the synchronous clear
  logic engine_rst_n;

  assign engine_rst_n = core_rst_n & ~run_clear;
  assign engine_size_4096 = fft_size_4096;

  duc_fft #(
    .IQ_BITS (IQ_BITS)
  ) u_fft (
    .clk       (clk_core),
    .rst_n     (engine_rst_n),
    .test_en   (scan_en),
    .start     (fft_start),
    .size_4096 (fft_size_4096),
    .shift     (fft_shift),
    .busy      (engine_busy),
    .done      (engine_done),
    .rd_valid  (fft_rd_valid),
    .rd_pass   (fft_rd_pass),
    .rd_index  (fft_rd_index),
    .rd_data   (fft_rd_data),
    .wr_valid  (fft_wr_valid),
    .wr_pass   (fft_wr_pass),
    .wr_index  (fft_wr_index),
    .wr_data   (fft_wr_data)
  );

  duc_window #(
    .IQ_BITS (IQ_BITS)
  ) u_window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .run_clear    (run_clear),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_offset    (ro_offset),
    .ro_window    (ro_window),
    .ro_prefix    (ro_prefix),
    .ro_size_4096 (ro_size_4096),
    .ro_antenna   (ro_antenna),
    .ro_location  (ro_location),
    .win_valid    (win_valid),
    .win_antenna  (win_antenna),
    .win_location (win_location),
    .win_data     (win_data)
  );

  duc_sram u_tbuf0 (.clk(clk_core), .ce(tbuf_ce[0]), .we(tbuf_we[0]), .addr(tbuf_addr[0]), .wdata(tbuf_wdata[0]), .rdata(tbuf_rdata[0]));
  duc_sram u_tbuf1 (.clk(clk_core), .ce(tbuf_ce[1]), .we(tbuf_we[1]), .addr(tbuf_addr[1]), .wdata(tbuf_wdata[1]), .rdata(tbuf_rdata[1]));
  duc_sram u_tbuf2 (.clk(clk_core), .ce(tbuf_ce[2]), .we(tbuf_we[2]), .addr(tbuf_addr[2]), .wdata(tbuf_wdata[2]), .rdata(tbuf_rdata[2]));
  duc_sram u_tbuf3 (.clk(clk_core), .ce(tbuf_ce[3]), .we(tbuf_we[3]), .addr(tbuf_addr[3]), .wdata(tbuf_wdata[3]), .rdata(tbuf_rdata[3]));
endmodule
