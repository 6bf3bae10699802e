// Window value for one sample offset, six register stages
//
// The offset u picks the rising ramp, the falling ramp or the flat middle.
// We work out the ramp index j and which half of the ramp it falls in from
// 7-bit sums of the registered settings, multiply 2j+1 by the step S(W) in
// carry-save form, look up RC and take its complement for the upper half.
module duc_window_ramp (
  input  logic               clk,
  input  logic signed [13:0] offset,
  input  logic [7:0]         width,
  input  logic [8:0]         prefix,
  input  logic               size_4096,
  output logic [16:0]        gain
);

  localparam logic [16:0] UNITY = 17'h10000;

  // The step times 2j+1 stays below 2^23 for every even width up to 128,
  // so the product is kept to 23 bits and the table index is its top bits.
  localparam int PRODUCT_BITS = 23;
  localparam int INDEX_SHIFT = 15;
  localparam int INDEX_BITS = PRODUCT_BITS - INDEX_SHIFT;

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

  // Stage 1: range tests and the four index candidates
  logic [6:0]  half;
  logic [12:0] span;
  logic [22:0] step;

  assign half = width[7:1];
  assign span = {size_4096, ~size_4096, 2'b00, prefix};

  duc_window_step_table u_step_table (
    .half_width (half),
    .step       (step)
  );

  logic               s1_left;
  logic               s1_left_upper;
  logic               s1_right_upper;
  logic signed [13:0] s1_offset;
  logic [12:0]        s1_limit;
  logic [6:0]         s1_left_upper_index;
  logic [6:0]         s1_left_lower_index;
  logic [6:0]         s1_right_upper_index;
  logic [6:0]         s1_right_lower_index;
  logic [22:0]        s1_step;

  always_ff @(posedge clk) begin
    s1_left <= offset < $signed({7'd0, half});
    s1_left_upper <= !offset[13];
    s1_right_upper <= offset < $signed({1'b0, span});
    s1_offset <= offset;
    s1_limit <= span - {6'd0, half};
    s1_left_upper_index <= half + ~offset[6:0];
    s1_left_lower_index <= offset[6:0] + half;
    s1_right_upper_index <= offset[6:0] + half - prefix[6:0];
    s1_right_lower_index <= prefix[6:0] + half + ~offset[6:0];
    s1_step <= step;
  end

  // Stage 2: ramp index and half
  logic        s1_right;
  logic [6:0]  s1_index;
  logic        s1_upper;

  assign s1_right = s1_offset >= $signed({1'b0, s1_limit});

  always_comb begin
    if (s1_left) begin
      s1_upper = s1_left_upper;
      s1_index = s1_left_upper ? s1_left_upper_index : s1_left_lower_index;
    end else begin
      s1_upper = s1_right_upper;
      s1_index = s1_right_upper ? s1_right_upper_index : s1_right_lower_index;
    end
  end

  logic        s2_middle;
  logic        s2_upper;
  logic [5:0]  s2_index;
  logic [22:0] s2_step;

  always_ff @(posedge clk) begin
    s2_middle <= !s1_left && !s1_right;
    s2_upper <= s1_upper;
    s2_index <= s1_index[5:0];
    s2_step <= s1_step;
  end

  // Stage 3: (2j+1) * S(W) down to two rows
  logic [6:0] factor;
  logic [PRODUCT_BITS-1:0] rows [7];
  logic [PRODUCT_BITS-1:0] level1 [5];
  logic [PRODUCT_BITS-1:0] level2 [4];
  logic [PRODUCT_BITS-1:0] level3 [3];
  logic [PRODUCT_BITS-1:0] level4 [2];

  assign factor = {s2_index, 1'b1};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      rows[k] = factor[k] ? (s2_step << k) : '0;
    end
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    level2[3] = level1[4];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  logic                    s3_middle;
  logic                    s3_upper;
  logic [PRODUCT_BITS-1:0] s3_sum;
  logic [PRODUCT_BITS-1:0] s3_carry;

  always_ff @(posedge clk) begin
    s3_middle <= s2_middle;
    s3_upper <= s2_upper;
    s3_sum <= level4[0];
    s3_carry <= level4[1];
  end

  // Stage 4: table index
  logic [PRODUCT_BITS-1:0] product;

  assign product = s3_sum + s3_carry;

  logic                  s4_middle;
  logic                  s4_upper;
  logic [INDEX_BITS-1:0] s4_index;

  always_ff @(posedge clk) begin
    s4_middle <= s3_middle;
    s4_upper <= s3_upper;
    s4_index <= product[PRODUCT_BITS-1:INDEX_SHIFT];
  end

  // Stage 5: table lookup
  logic [15:0] ramp;

  duc_window_ramp_table u_ramp_table (
    .index (8'(s4_index)),
    .value (ramp)
  );

  logic        s5_middle;
  logic        s5_upper;
  logic [15:0] s5_ramp;

  always_ff @(posedge clk) begin
    s5_middle <= s4_middle;
    s5_upper <= s4_upper;
    s5_ramp <= ramp;
  end

  // Stage 6: upper half is the complement
  always_ff @(posedge clk) begin
    if (s5_middle) begin
      gain <= UNITY;
    end else if (s5_upper) begin
      gain <= UNITY - {1'b0, s5_ramp};
    end else begin
      gain <= {1'b0, s5_ramp};
    end
  end

endmodule
