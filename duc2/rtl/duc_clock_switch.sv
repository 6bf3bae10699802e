// Glitch-free clock switch with scan clock override
//
// The select is synchronized into each input's domain, crossed with the other
// side's enable, so an input is only enabled after the other has been seen
// off for two of its own edges. Each input passes an ICG whose latch changes
// only while that clock is low, so no pulse is ever cut short, and one AO211
// (u_out) combines the two gated clocks with scan_clk under scan_mode.
// arst_n asks for a like a select of a, so a reset in any state hands over
// with the same break as a switch. Both enables change only on an edge of
// their own clock while it runs, also in reset.
// sel_b must stay put until sel_b_active has followed it. HAS_B = 0 builds
// a root whose b input never runs, with the b side held off.
module duc_clock_switch #(
  parameter bit HAS_B = 1'b1
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic sel_b,
  input  logic scan_mode,
  input  logic arst_n,
  output logic clk_out,
  output logic sel_b_active
);

  // These flops stay out of the scan chains. They are clocked by the switch
  // inputs, which do not run in shift, and a chain through them would set the
  // root clock's enables while shifting. The kit also has no scan flop with an
  // asynchronous set or clear.
  logic a_stage0;
  logic a_enable;
  logic b_stage0;
  logic b_enable;
  logic a_request;
  logic b_request;
  logic reset_request;
  logic a_clear_n;

  assign a_request = ~sel_b & ~b_enable;
  assign b_request = sel_b & ~a_enable;
  assign reset_request = ~arst_n & ~b_enable;

  // Clock a domain. Reset reaches a through the request, so a waits for two
  // of its own edges after b's enable has fallen. The clear holds a off while
  // b is enabled in reset. After any reachable state a is off then already,
  // so the clear changes nothing. It matters only at power-up, where every
  // flop starts at random: it keeps the two enables from being set together
  // before the first clock edge.
  assign a_clear_n = arst_n | ~b_enable;

  always_ff @(posedge clk_a or negedge a_clear_n) begin
    if (!a_clear_n) begin
      a_stage0 <= 1'b0;
      a_enable <= 1'b0;
    end else begin
      a_stage0 <= a_request | reset_request;
      a_enable <= a_stage0;
    end
  end

  // Clock b domain. arst_n clears only the first stage. b_enable then falls
  // on the next clk_b edge, right after the ICG latch has closed, so that
  // edge's pulse ends in full and the latch never sees its enable move near
  // a rising edge. An asynchronous clear of b_enable by arst_n could land in
  // the latch's setup and hold window and cut a pulse.
  //
  // A b input that has stopped, low, cannot clear its enable, and a would
  // then stay off for good. The a side therefore counts six of its own edges
  // in reset (a_wait) and then clears b_enable asynchronously. A running b
  // input has cleared it after two of its edges, which is well before that,
  // so the clear changes nothing, and with b stopped low the ICG latch is
  // open and its output stays low.
  logic [5:0] a_wait;
  logic b_stop_n;

  if (HAS_B) begin : g_b
    always_ff @(posedge clk_a or posedge arst_n) begin
      if (arst_n) begin
        a_wait <= '0;
      end else begin
        a_wait <= {a_wait[4:0], 1'b1};
      end
    end

    assign b_stop_n = ~a_wait[5];

    always_ff @(posedge clk_b or negedge arst_n) begin
      if (!arst_n) begin
        b_stage0 <= 1'b0;
      end else begin
        b_stage0 <= b_request;
      end
    end

    always_ff @(posedge clk_b or negedge b_stop_n) begin
      if (!b_stop_n) begin
        b_enable <= 1'b0;
      end else begin
        b_enable <= b_stage0;
      end
    end
  end else begin : g_no_b
    assign a_wait = '0;
    assign b_stop_n = 1'b1;
    assign b_stage0 = 1'b0;
    assign b_enable = 1'b0;
  end

  // Gated inputs, both off in scan mode
  logic a_gate_enable;
  logic b_gate_enable;
  logic a_gated;
  logic b_gated;

  assign a_gate_enable = a_enable & ~scan_mode;
  assign b_gate_enable = b_enable & ~scan_mode;

  ICGx1_ASAP7_75t_R u_gate_a (
    .CLK  (clk_a),
    .ENA  (a_gate_enable),
    .SE   (1'b0),
    .GCLK (a_gated)
  );

  ICGx1_ASAP7_75t_R u_gate_b (
    .CLK  (clk_b),
    .ENA  (b_gate_enable),
    .SE   (1'b0),
    .GCLK (b_gated)
  );

  // Output level: clk_scan & scan_mode | a_gated | b_gated
  AO211x2_ASAP7_75t_R u_out (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B  (a_gated),
    .C  (b_gated),
    .Y  (clk_out)
  );

  assign sel_b_active = b_enable;

endmodule
