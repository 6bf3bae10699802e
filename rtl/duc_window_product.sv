// Signed sample times 17-bit gain, rounded back to the sample width, three register stages
//
// Each partial product carries its sign bit inverted, and one constant row
// takes back the offset that this adds and brings in the rounding half, so
// every row stays IQ_BITS wide. Stage 1 reduces the 18 rows to four, stage 2
// to two and works out the carry out of the discarded low 16 bits, and stage
// 3 adds the upper parts.
module duc_window_product #(
  parameter int IQ_BITS = 18
) (
  input  logic                      clk,
  input  logic signed [IQ_BITS-1:0] sample,
  input  logic [16:0]               gain,
  output logic signed [IQ_BITS-1:0] result
);

  localparam int WIDTH = IQ_BITS + 17;
  localparam logic [WIDTH-1:0] SIGN_OFFSET = ((WIDTH)'(1) << 17) - (WIDTH)'(1);
  localparam logic [WIDTH-1:0] ROW_CONSTANT = (WIDTH)'(32768) - (SIGN_OFFSET << (IQ_BITS - 1));

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Stage 1: partial products, 18 rows to 4
  logic [WIDTH-1:0] rows [18];
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] level4 [4];
  logic [IQ_BITS-1:0] partial;

  always_comb begin
    for (int k = 0; k < 17; k++) begin
      partial = gain[k] ? sample : '0;
      rows[k] = (WIDTH)'({~partial[IQ_BITS-1], partial[IQ_BITS-2:0]}) << k;
    end
    rows[17] = ROW_CONSTANT;
    for (int g = 0; g < 6; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  logic [WIDTH-1:0] s1_rows [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s1_rows[k] <= level4[k];
    end
  end

  // Stage 2: four rows to two, carry out of the low half
  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] level6 [2];
  logic [16:0]      low_sum;

  always_comb begin
    {level5[1], level5[0]} = compress(s1_rows[0], s1_rows[1], s1_rows[2]);
    level5[2] = s1_rows[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  assign low_sum = {1'b0, level6[0][15:0]} + {1'b0, level6[1][15:0]};

  logic [IQ_BITS-1:0] s2_high0;
  logic [IQ_BITS-1:0] s2_high1;
  logic               s2_carry;

  always_ff @(posedge clk) begin
    s2_high0 <= level6[0][IQ_BITS+15:16];
    s2_high1 <= level6[1][IQ_BITS+15:16];
    s2_carry <= low_sum[16];
  end

  // Stage 3: upper sum
  always_ff @(posedge clk) begin
    result <= s2_high0 + s2_high1 + {{(IQ_BITS-1){1'b0}}, s2_carry};
  end

endmodule
