// Row-column inverse FFT engine on logical buffer indices
//
// One 64-point radix-2^2 SDF pipeline runs both passes of a transform, one
// point per cycle. Pass 0 runs the N1-point column transforms (N1 = 64, or 32
// with S1 as a plain delay) and the inter-pass twiddle, pass 1 the 64-point
// row transforms with the twiddle held at one. Every control signal derives
// from pass_cycle, which restarts at each pass, through a fixed offset per
// stage, so a stage simply follows the position of the point at its input.
module duc_fft #(
  parameter int IQ_BITS = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   start,
  input  logic                   size_4096,
  input  logic [6:0]             shift,
  output logic                   busy,
  output logic                   done,
  output logic                   rd_valid,
  output logic                   rd_pass,
  output logic [11:0]            rd_index,
  input  logic [2*IQ_BITS-1:0]   rd_data,
  output logic                   wr_valid,
  output logic                   wr_pass,
  output logic [11:0]            wr_index,
  output logic [2*IQ_BITS-1:0]   wr_data
);

  localparam int RD_LATENCY = 2;
  localparam int PASS_LATENCY = 84;

  // pass_cycle when position 0 reaches each point (reads leave at pass_cycle + 1)
  localparam int S1_AT = 4;
  localparam int S2_AT = S1_AT + 33;
  localparam int M1_AT = S2_AT + 17;
  localparam int S3_AT = M1_AT + 4;
  localparam int S4_AT = S3_AT + 9;
  localparam int M2_AT = S4_AT + 5;
  localparam int S5_AT = M2_AT + 4;
  localparam int S6_AT = S5_AT + 3;
  localparam int X_AT = S6_AT + 2;
  localparam int TWIDDLE_AT = X_AT - 9;
  localparam int WRITE_AT = X_AT + 4;

  localparam int B = IQ_BITS;

  // job and pass sequencing
  logic [12:0] pass_cycle;
  logic pass;
  logic job_4096;
  logic [6:0] job_shift;
  logic [12:0] points;
  logic pass_end;
  logic accept;

  assign points = job_4096 ? 13'd4096 : 13'd2048;
  assign pass_end = pass ? (pass_cycle == points + 13'(PASS_LATENCY)) : (pass_cycle == points + 13'(PASS_LATENCY - 1));
  assign accept = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      pass_cycle <= '0;
      job_4096 <= 1'b1;
      job_shift <= '0;
    end else begin
      done <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
        pass_cycle <= 13'd1;
        job_4096 <= size_4096;
        job_shift <= shift;
      end else if (busy) begin
        if (!pass_end) begin
          pass_cycle <= pass_cycle + 13'd1;
        end else if (!pass) begin
          pass <= 1'b1;
          pass_cycle <= '0;
        end else begin
          busy <= 1'b0;
          done <= 1'b1;
          pass <= 1'b0;
          pass_cycle <= '0;
        end
      end
    end
  end

  // reads
  logic [11:0] read_position;

  assign read_position = pass_cycle[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_pass <= 1'b0;
      rd_index <= '0;
    end else begin
      rd_valid <= (accept || busy) && pass_cycle < points;
      rd_pass <= pass;
      if (pass) begin
        rd_index <= read_position;
      end else if (job_4096) begin
        rd_index <= {read_position[5:0], read_position[11:6]};
      end else begin
        rd_index <= {1'b0, read_position[4:0], read_position[10:5]};
      end
    end
  end

  // writes
  logic [13:0] write_offset;
  logic [11:0] write_position;
  logic write_ahead;
  logic write_pass;
  logic [5:0] write_reversed;
  logic [5:0] write_row;

  assign write_offset = {1'b0, pass_cycle} - 14'(WRITE_AT - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ahead <= 1'b0;
      write_pass <= 1'b0;
      write_position <= '0;
    end else begin
      write_ahead <= busy && !write_offset[13] && write_offset[12:0] < points;
      write_pass <= pass;
      write_position <= write_offset[11:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_reversed[i] = write_position[5-i];
    end
  end

  assign write_row = job_4096 ? write_reversed - job_shift[5:0]
                              : {1'b0, write_reversed[5:1] - job_shift[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_pass <= 1'b0;
      wr_index <= '0;
    end else begin
      wr_valid <= write_ahead;
      wr_pass <= write_pass;
      if (write_pass) begin
        wr_index <= job_4096 ? {write_reversed, write_position[11:6]}
                             : {1'b0, write_reversed, write_position[10:6]};
      end else if (job_4096) begin
        wr_index <= {write_row, write_position[11:6]};
      end else begin
        wr_index <= {write_row, write_position[10:5]};
      end
    end
  end

  // datapath clock
  logic gclk;

  duc_clock_gate u_gate (
    .clk    (clk),
    .enable (busy),
    .test_en(test_en),
    .gclk   (gclk)
  );

  // stage positions, registered one cycle ahead (two for the multipliers,
  // whose table index is registered once more)
  logic mode64;
  logic [5:0] s1_position;
  logic [5:0] s2_position;
  logic [5:0] m1_position;
  logic [5:0] s3_position;
  logic [5:0] s4_position;
  logic [5:0] m2_position;
  logic [5:0] s5_position;
  logic [5:0] s6_position;
  logic [11:0] twiddle_position;
  logic twiddle_use;

  assign mode64 = pass || job_4096;

  always_ff @(posedge gclk) begin
    s1_position <= pass_cycle[5:0] - 6'(S1_AT - 1);
    s2_position <= pass_cycle[5:0] - 6'(S2_AT - 1);
    m1_position <= pass_cycle[5:0] - 6'(M1_AT - 2);
    s3_position <= pass_cycle[5:0] - 6'(S3_AT - 1);
    s4_position <= pass_cycle[5:0] - 6'(S4_AT - 1);
    m2_position <= pass_cycle[5:0] - 6'(M2_AT - 2);
    s5_position <= pass_cycle[5:0] - 6'(S5_AT - 1);
    s6_position <= pass_cycle[5:0] - 6'(S6_AT - 1);
    twiddle_position <= pass_cycle[11:0] - 12'(TWIDDLE_AT - 1);
    twiddle_use <= !pass;
  end

  // read data
  logic signed [B-1:0] in_re;
  logic signed [B-1:0] in_im;

  always_ff @(posedge gclk) begin
    in_re <= rd_data[B-1:0];
    in_im <= rd_data[2*B-1:B];
  end

  // S1, a plain delay in the 32-point pass
  logic signed [B:0] s1_re;
  logic signed [B:0] s1_im;

  duc_fft_bf2i #(
    .IN_BITS(B),
    .SPAN   (32)
  ) u_s1 (
    .clk        (gclk),
    .second_half(s1_position[5] && mode64),
    .rotate     (s1_position[4]),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_re     (s1_re),
    .out_im     (s1_im)
  );

  // S2, unscaled in the 32-point pass
  logic signed [B:0] s2_re;
  logic signed [B:0] s2_im;

  duc_fft_bf2ii #(
    .BITS(B + 1),
    .SPAN(16)
  ) u_s2 (
    .clk        (gclk),
    .second_half(s2_position[4]),
    .scale      (mode64),
    .in_re      (s1_re),
    .in_im      (s1_im),
    .out_re     (s2_re),
    .out_im     (s2_im)
  );

  // M1, W64[n (k1 + 2 k2)]
  logic [5:0] m1_exponent;
  logic signed [15:0] m1_coef_re;
  logic signed [15:0] m1_coef_diff;
  logic signed [15:0] m1_coef_sum;
  logic signed [B:0] m1_re;
  logic signed [B:0] m1_im;

  always_ff @(posedge gclk) begin
    m1_exponent <= 6'(m1_position[3:0] * {m1_position[4], m1_position[5] && mode64});
  end

  duc_twiddle_w64 u_m1_table (
    .index(m1_exponent),
    .re   (m1_coef_re),
    .im   (),
    .diff (m1_coef_diff),
    .sum  (m1_coef_sum)
  );

  duc_cmul #(
    .DATA_BITS(B + 1),
    .OUT_BITS (B + 1)
  ) u_m1 (
    .clk      (gclk),
    .data_re  (s2_re),
    .data_im  (s2_im),
    .coef_re  (m1_coef_re),
    .coef_diff(m1_coef_diff),
    .coef_sum (m1_coef_sum),
    .out_re   (m1_re),
    .out_im   (m1_im)
  );

  // S3 and S4
  logic signed [B+1:0] s3_re;
  logic signed [B+1:0] s3_im;
  logic signed [B+1:0] s4_re;
  logic signed [B+1:0] s4_im;

  duc_fft_bf2i #(
    .IN_BITS(B + 1),
    .SPAN   (8)
  ) u_s3 (
    .clk        (gclk),
    .second_half(s3_position[3]),
    .rotate     (s3_position[2]),
    .in_re      (m1_re),
    .in_im      (m1_im),
    .out_re     (s3_re),
    .out_im     (s3_im)
  );

  duc_fft_bf2ii #(
    .BITS(B + 2),
    .SPAN(4)
  ) u_s4 (
    .clk        (gclk),
    .second_half(s4_position[2]),
    .scale      (1'b1),
    .in_re      (s3_re),
    .in_im      (s3_im),
    .out_re     (s4_re),
    .out_im     (s4_im)
  );

  // M2, W16[n (l1 + 2 l2)] = W64[4 n (l1 + 2 l2)]
  logic [5:0] m2_exponent;
  logic signed [15:0] m2_coef_re;
  logic signed [15:0] m2_coef_diff;
  logic signed [15:0] m2_coef_sum;
  logic signed [B+1:0] m2_re;
  logic signed [B+1:0] m2_im;

  always_ff @(posedge gclk) begin
    m2_exponent <= {4'(m2_position[1:0] * {m2_position[2], m2_position[3]}), 2'b00};
  end

  duc_twiddle_w64 u_m2_table (
    .index(m2_exponent),
    .re   (m2_coef_re),
    .im   (),
    .diff (m2_coef_diff),
    .sum  (m2_coef_sum)
  );

  duc_cmul #(
    .DATA_BITS(B + 2),
    .OUT_BITS (B + 2)
  ) u_m2 (
    .clk      (gclk),
    .data_re  (s4_re),
    .data_im  (s4_im),
    .coef_re  (m2_coef_re),
    .coef_diff(m2_coef_diff),
    .coef_sum (m2_coef_sum),
    .out_re   (m2_re),
    .out_im   (m2_im)
  );

  // S5 and S6
  logic signed [B+2:0] s5_re;
  logic signed [B+2:0] s5_im;
  logic signed [B+2:0] s6_re;
  logic signed [B+2:0] s6_im;

  duc_fft_bf2i #(
    .IN_BITS(B + 2),
    .SPAN   (2)
  ) u_s5 (
    .clk        (gclk),
    .second_half(s5_position[1]),
    .rotate     (s5_position[0]),
    .in_re      (m2_re),
    .in_im      (m2_im),
    .out_re     (s5_re),
    .out_im     (s5_im)
  );

  duc_fft_bf2ii #(
    .BITS(B + 3),
    .SPAN(1)
  ) u_s6 (
    .clk        (gclk),
    .second_half(s6_position[0]),
    .scale      (1'b1),
    .in_re      (s5_re),
    .in_im      (s5_im),
    .out_re     (s6_re),
    .out_im     (s6_im)
  );

  // inter-pass twiddle, pass output wrapped to IQ_BITS first
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_diff;
  logic signed [15:0] twiddle_sum;
  logic signed [B-1:0] out_re;
  logic signed [B-1:0] out_im;

  duc_twiddle_interpass u_twiddle (
    .clk         (gclk),
    .position    (twiddle_position),
    .use_angle   (twiddle_use),
    .size_4096   (job_4096),
    .shift       (job_shift),
    .twiddle_re  (twiddle_re),
    .twiddle_diff(twiddle_diff),
    .twiddle_sum (twiddle_sum)
  );

  duc_cmul #(
    .DATA_BITS(B),
    .OUT_BITS (B)
  ) u_x (
    .clk      (gclk),
    .data_re  (s6_re[B-1:0]),
    .data_im  (s6_im[B-1:0]),
    .coef_re  (twiddle_re),
    .coef_diff(twiddle_diff),
    .coef_sum (twiddle_sum),
    .out_re   (out_re),
    .out_im   (out_im)
  );

  assign wr_data = {out_im, out_re};

  // a job is taken only while idle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy));
    end
  end

endmodule
