// Inter-pass twiddle exp(+j 2 pi c (b + s) / N) for a pass-0 write position, nine cycles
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

  // angle in units of 2 pi / 4096, the product in two halves
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic stage2_use;
  logic [11:0] product;
  logic [11:0] angle;

  always_ff @(posedge clk) begin
    product_low <= 12'(stage1_column * stage1_row_shifted[3:0]);
    product_high <= 12'(stage1_column * stage1_row_shifted[7:4]);
    stage2_use <= stage1_use;
  end

  assign product = product_low + {product_high[7:0], 4'b0000};

  always_ff @(posedge clk) begin
    if (!stage2_use) begin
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

  // The fine angle stays below 2 pi / 64, so fine re lies in 16308 to 16384
  // and diff and sum within 1657 of -16384 and 16384. We register only the
  // bits that vary and wire the rest, which lets the multiplier wire its top
  // two Booth digits of diff and sum as well.
  localparam logic [15:0] FINE_FIXED_MASK = 16'hF800;
  localparam logic [15:0] FINE_DIFF_HIGH = 16'hC000;
  localparam logic [15:0] FINE_SUM_HIGH = 16'h4000;

  logic signed [15:0] table_coarse_re;
  logic signed [15:0] table_coarse_im;
  logic [14:0] table_fine_re;
  logic [10:0] table_fine_diff;
  logic [10:0] table_fine_sum;

  always_ff @(posedge clk) begin
    table_coarse_re <= coarse_re;
    table_coarse_im <= coarse_im;
    table_fine_re <= fine_re[14:0];
    table_fine_diff <= fine_diff[10:0];
    table_fine_sum <= fine_sum[10:0];
  end

  duc_cmul #(
    .DATA_BITS (16),
    .OUT_BITS  (16),
    .FIXED_MASK(FINE_FIXED_MASK),
    .FIXED_DIFF(FINE_DIFF_HIGH),
    .FIXED_SUM (FINE_SUM_HIGH)
  ) u_former (
    .clk      (clk),
    .data_re  (table_coarse_re),
    .data_im  (table_coarse_im),
    .coef_re  ({1'b0, table_fine_re}),
    .coef_diff(FINE_DIFF_HIGH | 16'(table_fine_diff)),
    .coef_sum (FINE_SUM_HIGH | 16'(table_fine_sum)),
    .out_re   (product_re),
    .out_im   (product_im)
  );

  // operands of the data multiplier
  logic [15:0] product_diff;
  logic [15:0] product_sum;

  duc_fft_adder #(.WIDTH(16)) u_diff (
    .a       (product_im),
    .b       (~product_re),
    .carry_in(1'b1),
    .sum     (product_diff)
  );

  duc_fft_adder #(.WIDTH(16)) u_sum (
    .a       (product_re),
    .b       (product_im),
    .carry_in(1'b0),
    .sum     (product_sum)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= product_re;
    twiddle_diff <= product_diff;
    twiddle_sum <= product_sum;
  end

endmodule
