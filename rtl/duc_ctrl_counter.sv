// Wrapping event counter with snapshot, split for the core clock
module duc_ctrl_counter #(
  parameter int WIDTH     = 32,
  parameter int LOW_WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [1:0]       increment,
  input  logic             snap,
  output logic [WIDTH-1:0] snap_value
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // The carry out of the low half is added to the high half one cycle late.
  // The snapshot takes the high half's next value, which already holds that
  // carry, so it is exact in every cycle.
  logic [LOW_WIDTH-1:0]  low;
  logic [HIGH_WIDTH-1:0] high;
  logic                  carry;
  logic [LOW_WIDTH:0]    low_sum;
  logic [HIGH_WIDTH-1:0] high_next;

  assign low_sum   = {1'b0, low} + {{(LOW_WIDTH-1){1'b0}}, increment};
  assign high_next = high + {{(HIGH_WIDTH-1){1'b0}}, carry};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      low   <= low_sum[LOW_WIDTH-1:0];
      carry <= low_sum[LOW_WIDTH];
      high  <= high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_value <= '0;
    end else if (snap) begin
      snap_value <= {high_next, low};
    end
  end

endmodule
