// Four-state reset of the netlist in mode W: no control output may be unknown afterwards
`timescale 1ns/1ps

module reset_x_tb #(
  parameter bit RST_N_HELD = 1'b0,
  parameter bit HRESETN_HELD = 1'b0
);

  logic        core_w = 1'b0;
  logic        core_n = 1'b0;
  logic        smp_w = 1'b0;
  logic        smp_n = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  // A held reset is never asserted. It starts high, because even a step at
  // time zero would clear the flops with asynchronous reset.
  logic        rst_n = RST_N_HELD;
  logic        hresetn = HRESETN_HELD;
  logic [63:0] sc_data = '0;
  logic        sc_valid = 1'b0;
  logic        sc_last = 1'b0;
  logic        sc_ready;
  logic [1:0]  sc_carrier;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        tx_sync;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  duc dut (.*);

  // Mode W: core_w at 1228.8 MHz, smp_w rising on every tenth core_w edge,
  // hclk at 250 MHz with its own phase
  localparam real CORE_HALF_PERIOD = 0.4069;
  localparam real HCLK_HALF_PERIOD = 2.0;
  localparam real HCLK_PHASE = 1.3;
  localparam real RST_N_LENGTH = 100.0;
  localparam real HRESETN_LENGTH = 20.0;
  localparam real STOP_TIME = 400.0;

  int core_edges = 0;

  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      core_w = ~core_w;
      if (core_edges % 10 == 0) begin
        smp_w = ~smp_w;
      end
      core_edges++;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = ~hclk;
      #(HCLK_HALF_PERIOD);
    end
  end

  // Control outputs under check, each from the release of its own reset
  wire [4:0] radio_control = {sc_ready, sc_carrier, tx_valid, tx_sync};
  wire [1:0] ahb_control = {hreadyout, hresp};
  bit radio_checking = 1'b0;
  bit ahb_checking = 1'b0;
  int unknown_events = 0;

  task automatic show(string when);
    $display("%s at %0.1f ns:", when, $realtime);
    $display("  sc_ready    %b", sc_ready);
    $display("  sc_carrier  %b", sc_carrier);
    $display("  tx_valid    %b", tx_valid);
    $display("  tx_sync     %b", tx_sync);
    $display("  hreadyout   %b", hreadyout);
    $display("  hresp       %b", hresp);
    $display("  tx_data     %h (not checked)", tx_data);
    $display("  hrdata      %h (not checked)", hrdata);
  endtask

  function automatic bit unknown();
    return (radio_checking && $isunknown(radio_control)) || (ahb_checking && $isunknown(ahb_control));
  endfunction

  always @(radio_control or ahb_control or radio_checking or ahb_checking) begin
    if (unknown()) begin
      if (unknown_events < 10) begin
        show("unknown control output");
      end
      unknown_events++;
    end
  end

  // Both resets asserted from power-up for their minimum length, then released
  initial begin
    #(HRESETN_LENGTH);
    hresetn = 1'b1;
    ahb_checking = 1'b1;
    show("hresetn released");

    #(RST_N_LENGTH - HRESETN_LENGTH);
    rst_n = 1'b1;
    radio_checking = 1'b1;
    show("rst_n released");

    #(STOP_TIME - RST_N_LENGTH);
    show("end");
    if (unknown_events != 0) begin
      $display("RESET X FAIL: %0d times a control output was unknown after its reset", unknown_events);
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
