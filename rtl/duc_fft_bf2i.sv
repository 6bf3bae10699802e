// Radix-2 SDF butterfly without scaling, optional +j rotation of the stored difference
module duc_fft_bf2i #(
  parameter int IN_BITS = 18,
  parameter int SPAN = 32
) (
  input  logic                     clk,
  input  logic                     second_half,
  input  logic                     rotate,
  input  logic signed [IN_BITS-1:0] in_re,
  input  logic signed [IN_BITS-1:0] in_im,
  output logic signed [IN_BITS:0]   out_re,
  output logic signed [IN_BITS:0]   out_im
);

  // While second_half is low the input is stored and the difference from the
  // previous block leaves. While it is high the sum leaves and the difference
  // (or +j times the difference) is stored, which closes the loop in one cycle.
  logic signed [IN_BITS:0] delay_re [SPAN];
  logic signed [IN_BITS:0] delay_im [SPAN];
  logic signed [IN_BITS:0] head_re;
  logic signed [IN_BITS:0] head_im;
  logic signed [IN_BITS:0] tail_re;
  logic signed [IN_BITS:0] tail_im;
  logic signed [IN_BITS:0] wide_re;
  logic signed [IN_BITS:0] wide_im;
  logic signed [IN_BITS:0] diff_re;
  logic signed [IN_BITS:0] diff_im;
  logic signed [IN_BITS:0] swap_re;

  assign tail_re = delay_re[SPAN-1];
  assign tail_im = delay_im[SPAN-1];
  assign wide_re = (IN_BITS+1)'(in_re);
  assign wide_im = (IN_BITS+1)'(in_im);

  // store path
  duc_fft_adder #(.WIDTH(IN_BITS + 1)) u_diff_re (
    .a       (tail_re),
    .b       (~wide_re),
    .carry_in(1'b1),
    .sum     (diff_re)
  );

  duc_fft_adder #(.WIDTH(IN_BITS + 1)) u_diff_im (
    .a       (tail_im),
    .b       (~wide_im),
    .carry_in(1'b1),
    .sum     (diff_im)
  );

  duc_fft_adder #(.WIDTH(IN_BITS + 1)) u_swap_re (
    .a       (wide_im),
    .b       (~tail_im),
    .carry_in(1'b1),
    .sum     (swap_re)
  );

  // one-hot select, so the loop ends in a single AND-OR level
  logic take_input;
  logic take_diff;
  logic take_swap;

  assign take_input = !second_half;
  assign take_diff = second_half && !rotate;
  assign take_swap = second_half && rotate;

  assign head_re = ({(IN_BITS+1){take_input}} & wide_re)
                 | ({(IN_BITS+1){take_diff}} & diff_re)
                 | ({(IN_BITS+1){take_swap}} & swap_re);
  assign head_im = ({(IN_BITS+1){take_input}} & wide_im)
                 | ({(IN_BITS+1){take_diff}} & diff_im)
                 | ({(IN_BITS+1){take_swap}} & diff_re);

  always_ff @(posedge clk) begin
    delay_re[0] <= head_re;
    delay_im[0] <= head_im;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // output path
  logic signed [IN_BITS:0] total_re;
  logic signed [IN_BITS:0] total_im;

  duc_fft_adder #(.WIDTH(IN_BITS + 1)) u_total_re (
    .a       (tail_re),
    .b       (wide_re),
    .carry_in(1'b0),
    .sum     (total_re)
  );

  duc_fft_adder #(.WIDTH(IN_BITS + 1)) u_total_im (
    .a       (tail_im),
    .b       (wide_im),
    .carry_in(1'b0),
    .sum     (total_im)
  );

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= total_re;
      out_im <= total_im;
    end else begin
      out_re <= tail_re;
      out_im <= tail_im;
    end
  end

endmodule
