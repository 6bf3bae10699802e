// Behavioural stand-in for duc_clock_gate in the datapath unit tests
module duc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || test_en;
    end
  end

  assign gclk = clk && open;

endmodule
