// Platform flop, clock gate and macro models with a clock-to-output delay
`timescale 1ns/1ps

// Icarus runs the clock tree with zero delay but in many small steps, one
// for each gate, so a flop behind a longer branch would already see its
// neighbour's new value. Every flop and macro output therefore changes 10 ps
// after the edge. Clock gates get no delay, because they are part of the tree.

`define RESET_X_SCAN_FLOP(wrapper, cell) \
module wrapper (output QN, input D, input SE, input SI, input CLK); \
  wire cell_qn; \
  cell model (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.010 QN = cell_qn; \
endmodule

`define RESET_X_PLAIN_FLOP(wrapper, cell) \
module wrapper (output QN, input D, input CLK); \
  wire cell_qn; \
  cell model (.QN(cell_qn), .D(D), .CLK(CLK)); \
  assign #0.010 QN = cell_qn; \
endmodule

`define RESET_X_CLOCK_GATE(wrapper, cell) \
module wrapper (output GCLK, input ENA, input SE, input CLK); \
  cell model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`RESET_X_SCAN_FLOP(SDFHx1_ASAP7_75t_sim, SDFHx1_ASAP7_75t_R)
`RESET_X_SCAN_FLOP(SDFHx2_ASAP7_75t_sim, SDFHx2_ASAP7_75t_R)
`RESET_X_SCAN_FLOP(SDFHx3_ASAP7_75t_sim, SDFHx3_ASAP7_75t_R)
`RESET_X_SCAN_FLOP(SDFHx4_ASAP7_75t_sim, SDFHx4_ASAP7_75t_R)

`RESET_X_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_sim, DFFHQNx1_ASAP7_75t_R)
`RESET_X_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_sim, DFFHQNx2_ASAP7_75t_R)
`RESET_X_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_sim, DFFHQNx3_ASAP7_75t_R)

`RESET_X_CLOCK_GATE(ICGx1_ASAP7_75t_sim, ICGx1_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx2_ASAP7_75t_sim, ICGx2_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_sim, ICGx2p67DC_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx3_ASAP7_75t_sim, ICGx3_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx4DC_ASAP7_75t_sim, ICGx4DC_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx4_ASAP7_75t_sim, ICGx4_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx5_ASAP7_75t_sim, ICGx5_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_sim, ICGx5p33DC_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_sim, ICGx6p67DC_ASAP7_75t_R)
`RESET_X_CLOCK_GATE(ICGx8DC_ASAP7_75t_sim, ICGx8DC_ASAP7_75t_R)

module DFFASRHQNx1_ASAP7_75t_sim (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  wire cell_qn;

  DFFASRHQNx1_ASAP7_75t_R model (
    .QN     (cell_qn),
    .D      (D),
    .RESETN (RESETN),
    .SETN   (SETN),
    .CLK    (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module fakeram7_2048x39_sim (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [10:0] addr_in,
  input  [38:0] wd_in,
  output [38:0] rd_out
);

  wire [38:0] read_data;

  fakeram7_2048x39 macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (read_data)
  );

  assign #0.010 rd_out = read_data;

endmodule
