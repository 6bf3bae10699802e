// Two-state models of the sequential cells and the macro for the shift simulation
`timescale 1ns/1ps

// No delays. Verilator settles every clock derived from scan_clk before it
// updates any flop, so a deeper branch of the tree never sees a neighbour's
// new value, and a race would shorten a chain and fail the compare rather
// than hide a fault. A delayed assignment would cost a coroutine per flop.

`define SCAN_MUX_FLOP(cell) \
module cell (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define SCAN_PLAIN_FLOP(cell) \
module cell (output logic QN, input logic D, input logic CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define SCAN_CLOCK_GATE(cell) \
module cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_MUX_FLOP(SDFHx1_ASAP7_75t_sim)
`SCAN_MUX_FLOP(SDFHx2_ASAP7_75t_sim)
`SCAN_MUX_FLOP(SDFHx3_ASAP7_75t_sim)
`SCAN_MUX_FLOP(SDFHx4_ASAP7_75t_sim)

`SCAN_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_sim)
`SCAN_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_sim)
`SCAN_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_sim)

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_sim)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_sim)

// Reset synchronizer flop
module DFFASRHQNx1_ASAP7_75t_sim (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule

module fakeram7_2048x39_sim (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  fakeram7_2048x39 macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
