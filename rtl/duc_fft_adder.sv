// Sklansky parallel-prefix adder, sum modulo 2^WIDTH
module duc_fft_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The carry of every prefix level is kept as a net. Without that, logic
  // optimization of the flattened engine folds the tree into a ripple carry
  // of majority gates, which takes about 45 ps a bit at SS.
  localparam int LEVELS = $clog2(WIDTH + 1);

  (* keep *) logic [WIDTH:0] carry_generate [LEVELS+1];
  logic [WIDTH:0] carry_propagate [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign carry_generate[0] = {a & b, carry_in};
  assign carry_propagate[0] = {half_sum, 1'b0};

  // bit i of level l takes the group below it at bit J
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (((i >> (level - 1)) & 1) == 1) begin : g_merge
        localparam int J = ((i >> (level - 1)) << (level - 1)) - 1;
        assign carry_generate[level][i] = carry_generate[level-1][i]
                                        | (carry_propagate[level-1][i] & carry_generate[level-1][J]);
        assign carry_propagate[level][i] = carry_propagate[level-1][i] & carry_propagate[level-1][J];
      end else begin : g_pass
        assign carry_generate[level][i] = carry_generate[level-1][i];
        assign carry_propagate[level][i] = carry_propagate[level-1][i];
      end
    end
  end

  assign sum = half_sum ^ carry_generate[LEVELS][WIDTH-1:0];

endmodule
