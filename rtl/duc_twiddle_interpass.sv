// Inter-pass twiddle exp(+j 2 pi c (b + s) / N) for pass-0 write position, seven cycles
//
// The angle e = c (b + s) (4096 / N) mod 4096 is split into a coarse part
// (e >> 6) and a fine part (e mod 64). One table of each gives
// exp(+j 2 pi e / 4096) as a complex product, which the last stage turns
// into the three operands of the data multiplier. While use_angle is low the
// angle is zero and the twiddle is exactly one.
module duc_twiddle_interpass (
  input  logic               clk,
  input  logic [11:0]        position,
  input  logic               use_angle,
  input  logic               size_4096,
  input  logic [6:0]         shift,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_diff,
  output logic signed [15:0] twiddle_sum
);

  // column c, column output b' in bit-reversed order, buffer row b
  logic [5:0] column;
  logic [5:0] reversed;
  logic [5:0] row;
  logic [7:0] row_shifted;

  always_comb begin
    if (size_4096) begin
      column = position[11:6];
      for (int i = 0; i < 6; i++) begin
        reversed[i] = position[5-i];
      end
    end else begin
      column = position[10:5];
      reversed[5] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        reversed[i] = position[4-i];
      end
    end
  end

  assign row = size_4096 ? reversed - shift[5:0] : {1'b0, reversed[4:0] - shift[4:0]};
  assign row_shifted = {2'b00, row} + {1'b0, shift};

  logic [5:0] stage1_column;
  logic [7:0] stage1_row_shifted;
  logic stage1_use;

  always_ff @(posedge clk) begin
    stage1_column <= column;
    stage1_row_shifted <= row_shifted;
    stage1_use <= use_angle;
  end

  // angle in units of 2 pi / 4096
  logic [11:0] product;
  logic [11:0] angle;

  assign product = 12'(stage1_column * stage1_row_shifted);

  always_ff @(posedge clk) begin
    if (!stage1_use) begin
      angle <= '0;
    end else if (size_4096) begin
      angle <= product;
    end else begin
      angle <= {product[10:0], 1'b0};
    end
  end

  // coarse times fine
  logic signed [15:0] coarse_re;
  logic signed [15:0] coarse_im;
  logic signed [15:0] fine_re;
  logic signed [15:0] fine_diff;
  logic signed [15:0] fine_sum;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  duc_twiddle_w64 u_coarse (
    .index(angle[11:6]),
    .re   (coarse_re),
    .im   (coarse_im),
    .diff (),
    .sum  ()
  );

  duc_twiddle_fine u_fine (
    .index(angle[5:0]),
    .re   (fine_re),
    .im   (),
    .diff (fine_diff),
    .sum  (fine_sum)
  );

  duc_cmul #(
    .DATA_BITS(16),
    .OUT_BITS (16)
  ) u_former (
    .clk      (clk),
    .data_re  (coarse_re),
    .data_im  (coarse_im),
    .coef_re  (fine_re),
    .coef_diff(fine_diff),
    .coef_sum (fine_sum),
    .out_re   (product_re),
    .out_im   (product_im)
  );

  // operands of the data multiplier
  always_ff @(posedge clk) begin
    twiddle_re <= product_re;
    twiddle_diff <= product_im - product_re;
    twiddle_sum <= product_re + product_im;
  end

endmodule
