// Glitch-free clock switch with scan clock override
//
// The select is synchronized into each input's domain, crossed with the other
// side's enable, so an input is only enabled after the other has been seen
// off for two of its own edges. Each input passes an ICG whose latch changes
// only while that clock is low, so no pulse is ever cut short, and one AO211
// (u_out) combines the two gated clocks with scan_clk under scan_mode.
// arst_n clears the b side at once and asks for a like a select of a, so a
// reset in any state hands over with the same break as a switch.
// sel_b must stay put until sel_b_active has followed it.
module duc_clock_switch (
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

  assign a_request = ~sel_b & ~b_enable;
  assign b_request = sel_b & ~a_enable;
  assign reset_request = ~arst_n & ~b_enable;

  // Clock a domain. The a flops have no asynchronous reset on purpose: an
  // a_enable set by arst_n can start an a pulse right behind b's last one.
  // Reset reaches a only through the request, so a waits for two of its own
  // edges after b's enable has fallen, and the a flops need no start value.
  always_ff @(posedge clk_a) begin
    a_stage0 <= a_request | reset_request;
    a_enable <= a_stage0;
  end

  // Clock b domain. An asynchronous clear of b_enable cuts no pulse, because
  // the ICG latch holds the enable while clk_b is high. Only a clear inside
  // the latch's setup window before a rising clk_b can leave it metastable,
  // as with any clock stopped by an asynchronous reset.
  always_ff @(posedge clk_b or negedge arst_n) begin
    if (!arst_n) begin
      b_stage0 <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      b_stage0 <= b_request;
      b_enable <= b_stage0;
    end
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
