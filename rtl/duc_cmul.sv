// Complex multiplier by a Q2.14 coefficient, round half up, four register stages
//
// We use the three-multiplier form. With data a + jb and coefficient c + jd,
// k1 = c (a + b), k2 = a (d - c) and k3 = b (c + d) give the real part
// k1 - k3 and the imaginary part k1 + k2. The caller supplies c, d - c and
// c + d. Stage 1 forms a + b and Booth-encodes the coefficients, stage 2
// reduces each product to carry-save form, stage 3 compresses the real and
// imaginary sums to two rows each and stage 4 adds them. Everything is
// computed modulo 2^(OUT_BITS + 14), which gives the wrap of the result.
// A caller whose coef_diff and coef_sum never change in the bits of
// FIXED_MASK gives those bits in FIXED_DIFF and FIXED_SUM, and the Booth
// digits made only of them are wired instead of registered.
module duc_cmul #(
  parameter int DATA_BITS = 19,
  parameter int OUT_BITS = 19,
  parameter logic [15:0] FIXED_MASK = '0,
  parameter logic [15:0] FIXED_DIFF = '0,
  parameter logic [15:0] FIXED_SUM = '0
) (
  input  logic                       clk,
  input  logic signed [DATA_BITS-1:0] data_re,
  input  logic signed [DATA_BITS-1:0] data_im,
  input  logic signed [15:0]         coef_re,
  input  logic signed [15:0]         coef_diff,
  input  logic signed [15:0]         coef_sum,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im
);

  localparam int PRODUCT_BITS = OUT_BITS + 14;
  localparam int WIDE = DATA_BITS + 1;
  localparam logic [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(1) << 13;

  function automatic logic [23:0] booth(input logic [15:0] coef);
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
    logic high;
    logic middle;
    logic low;
    for (int i = 0; i < 8; i++) begin
      high = coef[2*i+1];
      middle = coef[2*i];
      low = (i == 0) ? 1'b0 : coef[2*i-1];
      one[i] = middle ^ low;
      two[i] = (high & ~middle & ~low) | (~high & middle & low);
      negative[i] = high;
    end
    return {negative, two, one};
  endfunction

  function automatic logic [23:0] fixed_digits(input logic [15:0] mask);
    logic [7:0] fixed;
    for (int i = 0; i < 8; i++) begin
      fixed[i] = mask[2*i+1] & mask[2*i] & ((i == 0) ? 1'b1 : mask[2*i-1]);
    end
    return {3{fixed}};
  endfunction

  // stage 1, pre-add and encode
  logic signed [WIDE-1:0] stage1_data [3];
  logic [23:0] code [3];
  logic [23:0] stage1_code [3];
  logic [WIDE-1:0] data_sum;

  duc_fft_adder #(.WIDTH(WIDE)) u_data_sum (
    .a       (WIDE'(data_re)),
    .b       (WIDE'(data_im)),
    .carry_in(1'b0),
    .sum     (data_sum)
  );

  always_ff @(posedge clk) begin
    stage1_data[0] <= data_sum;
    stage1_data[1] <= WIDE'(data_re);
    stage1_data[2] <= WIDE'(data_im);
  end

  assign code[0] = booth(coef_re);
  assign code[1] = booth(coef_diff);
  assign code[2] = booth(coef_sum);

  for (genvar k = 0; k < 3; k++) begin : g_code
    localparam logic [23:0] FIXED = (k == 0) ? '0 : fixed_digits(FIXED_MASK);
    localparam logic [23:0] VALUE = booth((k == 1) ? FIXED_DIFF : FIXED_SUM);
    for (genvar b = 0; b < 24; b++) begin : g_bit
      if (FIXED[b]) begin : g_fixed
        assign stage1_code[k][b] = VALUE[b];
      end else begin : g_registered
        always_ff @(posedge clk) begin
          stage1_code[k][b] <= code[k][b];
        end
      end
    end
  end

  // stage 2, products in carry-save form, k1 carries the rounding
  logic [PRODUCT_BITS-1:0] tree_sum [3];
  logic [PRODUCT_BITS-1:0] tree_carry [3];
  logic [PRODUCT_BITS-1:0] stage2_sum [3];
  logic [PRODUCT_BITS-1:0] stage2_carry [3];

  for (genvar k = 0; k < 3; k++) begin : g_product
    duc_cmul_tree #(
      .DATA_BITS   (WIDE),
      .PRODUCT_BITS(PRODUCT_BITS),
      .ADDEND      ((k == 0) ? HALF : '0)
    ) u_tree (
      .data     (stage1_data[k]),
      .one      (stage1_code[k][7:0]),
      .two      (stage1_code[k][15:8]),
      .negative (stage1_code[k][23:16]),
      .sum_row  (tree_sum[k]),
      .carry_row(tree_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    stage2_sum <= tree_sum;
    stage2_carry <= tree_carry;
  end

  // stage 3, k1 - k3 and k1 + k2 as two rows each
  // The two +1 of negating k3 enter at the free LSBs of the two carry rows.
  logic [PRODUCT_BITS-1:0] k3_sum;
  logic [PRODUCT_BITS-1:0] k3_carry;
  logic [PRODUCT_BITS-1:0] real_sum1;
  logic [PRODUCT_BITS-1:0] real_major1;
  logic [PRODUCT_BITS-1:0] real_carry1;
  logic [PRODUCT_BITS-1:0] real_sum2;
  logic [PRODUCT_BITS-1:0] real_major2;
  logic [PRODUCT_BITS-1:0] imag_sum1;
  logic [PRODUCT_BITS-1:0] imag_major1;
  logic [PRODUCT_BITS-1:0] imag_carry1;
  logic [PRODUCT_BITS-1:0] imag_sum2;
  logic [PRODUCT_BITS-1:0] imag_major2;

  assign k3_sum = ~stage2_sum[2];
  assign k3_carry = ~stage2_carry[2];

  assign real_sum1 = stage2_sum[0] ^ stage2_carry[0] ^ k3_sum;
  assign real_major1 = (stage2_sum[0] & stage2_carry[0]) | (stage2_sum[0] & k3_sum) | (stage2_carry[0] & k3_sum);
  assign real_carry1 = {real_major1[PRODUCT_BITS-2:0], 1'b1};
  assign real_sum2 = real_sum1 ^ real_carry1 ^ k3_carry;
  assign real_major2 = (real_sum1 & real_carry1) | (real_sum1 & k3_carry) | (real_carry1 & k3_carry);

  assign imag_sum1 = stage2_sum[0] ^ stage2_carry[0] ^ stage2_sum[1];
  assign imag_major1 = (stage2_sum[0] & stage2_carry[0]) | (stage2_sum[0] & stage2_sum[1]) | (stage2_carry[0] & stage2_sum[1]);
  assign imag_carry1 = {imag_major1[PRODUCT_BITS-2:0], 1'b0};
  assign imag_sum2 = imag_sum1 ^ imag_carry1 ^ stage2_carry[1];
  assign imag_major2 = (imag_sum1 & imag_carry1) | (imag_sum1 & stage2_carry[1]) | (imag_carry1 & stage2_carry[1]);

  // Bits 1:0 of both carry rows are constants and go straight to stage 4.
  // The real row has the +1 at bit 0, and its bit 1 is 1 because every
  // carry row out of the tree is 0 at bit 0. The imaginary row is 0 at both.
  logic [PRODUCT_BITS-1:0] stage3_real_sum;
  logic [PRODUCT_BITS-1:2] stage3_real_carry;
  logic [PRODUCT_BITS-1:0] stage3_imag_sum;
  logic [PRODUCT_BITS-1:2] stage3_imag_carry;

  always_ff @(posedge clk) begin
    stage3_real_sum <= real_sum2;
    stage3_real_carry <= real_major2[PRODUCT_BITS-2:1];
    stage3_imag_sum <= imag_sum2;
    stage3_imag_carry <= imag_major2[PRODUCT_BITS-2:1];
  end

  // stage 4, carry-propagate add and drop the 14 fraction bits
  logic [PRODUCT_BITS-1:0] real_total;
  logic [PRODUCT_BITS-1:0] imag_total;

  duc_fft_adder #(.WIDTH(PRODUCT_BITS)) u_real_total (
    .a       (stage3_real_sum),
    .b       ({stage3_real_carry, 2'b11}),
    .carry_in(1'b0),
    .sum     (real_total)
  );

  duc_fft_adder #(.WIDTH(PRODUCT_BITS)) u_imag_total (
    .a       (stage3_imag_sum),
    .b       ({stage3_imag_carry, 2'b00}),
    .carry_in(1'b0),
    .sum     (imag_total)
  );

  always_ff @(posedge clk) begin
    out_re <= real_total[PRODUCT_BITS-1:14];
    out_im <= imag_total[PRODUCT_BITS-1:14];
  end

endmodule
