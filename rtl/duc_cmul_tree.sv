// Radix-4 Booth product of a data word and a 16-bit coefficient, in carry-save form
module duc_cmul_tree #(
  parameter int DATA_BITS = 19,
  parameter int PRODUCT_BITS = 33,
  parameter logic [PRODUCT_BITS-1:0] ADDEND = '0
) (
  input  logic signed [DATA_BITS-1:0] data,
  input  logic [7:0]                  one,
  input  logic [7:0]                  two,
  input  logic [7:0]                  negative,
  output logic [PRODUCT_BITS-1:0]     sum_row,
  output logic [PRODUCT_BITS-1:0]     carry_row
);

  // Each partial product is WIDTH bits with its sign bit inverted, so the
  // sign extensions collapse into one constant row together with ADDEND.
  // The negation bits share that row, which needs DATA_BITS >= 15 and an
  // ADDEND without even bits below 15. The product is kept modulo
  // 2^PRODUCT_BITS only.
  localparam int WIDTH = DATA_BITS + 1;

  function automatic logic [PRODUCT_BITS-1:0] constant_row();
    logic [PRODUCT_BITS-1:0] total;
    total = ADDEND;
    for (int i = 0; i < 8; i++) begin
      total = total - (PRODUCT_BITS'(1) << (WIDTH - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] CONSTANT = constant_row();

  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] selected [8];
  logic [WIDTH-1:0] partial [8];
  logic [PRODUCT_BITS-1:0] row [9];
  logic [PRODUCT_BITS-1:0] negative_row;

  assign extended = WIDTH'(data);

  // partial products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      selected[i][0] = one[i] & extended[0];
      for (int j = 1; j < WIDTH; j++) begin
        selected[i][j] = (one[i] & extended[j]) | (two[i] & extended[j-1]);
      end
      partial[i] = selected[i] ^ {WIDTH{negative[i]}};
      row[i] = PRODUCT_BITS'({~partial[i][WIDTH-1], partial[i][WIDTH-2:0]}) << (2 * i);
    end
  end

  // negation carries, below every sign-extension bit of the constant
  always_comb begin
    negative_row = '0;
    for (int i = 0; i < 8; i++) begin
      negative_row[2*i] = negative[i];
    end
  end

  assign row[8] = CONSTANT | negative_row;

  // carry-save tree, 9 rows to 2 in four levels
  function automatic logic [2*PRODUCT_BITS-1:0] compress(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [PRODUCT_BITS-1:0] level1_sum [3];
  logic [PRODUCT_BITS-1:0] level1_carry [3];
  logic [PRODUCT_BITS-1:0] level2_sum [2];
  logic [PRODUCT_BITS-1:0] level2_carry [2];
  logic [PRODUCT_BITS-1:0] level3_sum;
  logic [PRODUCT_BITS-1:0] level3_carry;

  assign {level1_carry[0], level1_sum[0]} = compress(row[0], row[1], row[2]);
  assign {level1_carry[1], level1_sum[1]} = compress(row[3], row[4], row[5]);
  assign {level1_carry[2], level1_sum[2]} = compress(row[6], row[7], row[8]);

  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign {carry_row, sum_row} = compress(level3_sum, level3_carry, level2_carry[1]);

endmodule
