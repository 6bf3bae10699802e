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
  // output. Rounding is a carry-in of one on the output adder, so the loop
  // holds only the subtraction.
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
  logic signed [BITS:0] total_re;
  logic signed [BITS:0] total_im;

  assign tail_re = delay_re[SPAN-1];
  assign tail_im = delay_im[SPAN-1];
  assign wide_re = (BITS+1)'(in_re);
  assign wide_im = (BITS+1)'(in_im);

  // store path
  assign head_re = second_half ? tail_re - wide_re : wide_re;
  assign head_im = second_half ? tail_im - wide_im : wide_im;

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
  assign total_re = tail_re + addend_re + (BITS+1)'(scale);
  assign total_im = tail_im + addend_im + (BITS+1)'(scale);

  always_ff @(posedge clk) begin
    if (scale) begin
      out_re <= total_re[BITS:1];
      out_im <= total_im[BITS:1];
    end else begin
      out_re <= total_re[BITS-1:0];
      out_im <= total_im[BITS-1:0];
    end
  end

endmodule
