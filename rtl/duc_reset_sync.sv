// Reset synchronizer: asynchronous assertion, synchronous release
module duc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Plain flops with an asynchronous clear, which synthesis maps to
  // DFFASRHQNx1. The kit has no scan flop of that kind, so every stage stays
  // out of the chains; the first is named stage0 like in duc_sync.
  logic stage0;
  logic [STAGES-2:0] later_stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage0       <= 1'b0;
      later_stages <= '0;
    end else begin
      stage0          <= 1'b1;
      later_stages[0] <= stage0;
      for (int i = 1; i < STAGES - 1; i++) begin
        later_stages[i] <= later_stages[i-1];
      end
    end
  end

  assign rst_n = later_stages[STAGES-2];

endmodule
