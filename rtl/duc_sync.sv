// Multi-flop synchronizer for levels
module duc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage is named stage0 so that the scan flow can find and skip
  // it. It has no reset, so nothing but the foreign signal reaches its input.
  logic [WIDTH-1:0] stage0;
  logic [STAGES-2:0][WIDTH-1:0] later_stages;

  always_ff @(posedge clk) begin
    stage0 <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_stages <= '0;
    end else begin
      later_stages[0] <= stage0;
      for (int i = 1; i < STAGES - 1; i++) begin
        later_stages[i] <= later_stages[i-1];
      end
    end
  end

  assign q = later_stages[STAGES-2];

endmodule
