// Radix-2 SDF butterfly with optional scaling by 1/2, round half up
module duc_fft_bf2ii #(
  parameter int BITS = 19,
  parameter int SPAN = 16
) (
  input  logic                  clk,
  input  logic                  second_half,
  input  logic                  scale,
  input  logic signed [BITS-1:0] in_re,
  input  logic signed [BITS-1:0] in_im,
  output logic signed [BITS-1:0] out_re,
  output logic signed [BITS-1:0] out_im
);

  // The delay line keeps the unscaled difference, one bit wider than the
  // output, so the loop holds only the subtraction and the rounding sits in
  // the output adder.
  logic signed [BITS:0] delay_re [SPAN];
  logic signed [BITS:0] delay_im [SPAN];
  logic signed [BITS:0] head_re;
  logic signed [BITS:0] head_im;
  logic signed [BITS:0] tail_re;
  logic signed [BITS:0] tail_im;
  logic signed [BITS:0] wide_re;
  logic signed [BITS:0] wide_im;
  logic signed [BITS:0] addend_re;
  logic signed [BITS:0] addend_im;
  logic [BITS+1:0] total_re;
  logic [BITS+1:0] total_im;

  assign tail_re = delay_re[SPAN-1];
  assign tail_im = delay_im[SPAN-1];
  assign wide_re = (BITS+1)'(in_re);
  assign wide_im = (BITS+1)'(in_im);

  // store path
  logic signed [BITS:0] diff_re;
  logic signed [BITS:0] diff_im;

  duc_fft_adder #(.WIDTH(BITS + 1)) u_diff_re (
    .a       (tail_re),
    .b       (~wide_re),
    .carry_in(1'b1),
    .sum     (diff_re)
  );

  duc_fft_adder #(.WIDTH(BITS + 1)) u_diff_im (
    .a       (tail_im),
    .b       (~wide_im),
    .carry_in(1'b1),
    .sum     (diff_im)
  );

  assign head_re = second_half ? diff_re : wide_re;
  assign head_im = second_half ? diff_im : wide_im;

  always_ff @(posedge clk) begin
    delay_re[0] <= head_re;
    delay_im[0] <= head_im;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // output path
  assign addend_re = second_half ? wide_re : '0;
  assign addend_im = second_half ? wide_im : '0;
  // The rounding one rides in an extra LSB of both operands, so the sum is
  // one two-operand adder and not a three-operand one.
  duc_fft_adder #(.WIDTH(BITS + 2)) u_total_re (
    .a       ({tail_re, scale}),
    .b       ({addend_re, scale}),
    .carry_in(1'b0),
    .sum     (total_re)
  );

  duc_fft_adder #(.WIDTH(BITS + 2)) u_total_im (
    .a       ({tail_im, scale}),
    .b       ({addend_im, scale}),
    .carry_in(1'b0),
    .sum     (total_im)
  );

  always_ff @(posedge clk) begin
    if (scale) begin
      out_re <= total_re[BITS+1:2];
      out_im <= total_im[BITS+1:2];
    end else begin
      out_re <= total_re[BITS:1];
      out_im <= total_im[BITS:1];
    end
  end

endmodule
