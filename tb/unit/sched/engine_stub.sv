// Stand-in for duc_fft: the same index order and timing, and each pass copies
// the point read at a sequence position to the write of that position.
module engine_stub #(
  parameter int IQ_BITS = 18,
  parameter int PASS_LATENCY = 84
) (
  input  logic                   clk,
  input  logic                   rst_n,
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

  logic [2*IQ_BITS-1:0] seq [2][4096];
  int t;
  int n;
  int hb;
  logic big;

  function automatic int rev(int value, int bits);
    int r;
    r = 0;
    for (int i = 0; i < bits; i++) begin
      r = (r << 1) | ((value >> i) & 1);
    end
    return r;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      t <= 0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      t <= 1;
      big <= size_4096;
    end else if (busy) begin
      t <= t + 1;
      if (t == 2 * n + 2 * PASS_LATENCY) begin
        busy <= 1'b0;
      end
    end
  end

  assign n = big ? 4096 : 2048;
  assign hb = big ? 6 : 5;

  always_comb begin
    int p;
    rd_valid = 1'b0;
    rd_pass = 1'b0;
    rd_index = '0;
    wr_valid = 1'b0;
    wr_pass = 1'b0;
    wr_index = '0;
    wr_data = '0;
    if (busy && t >= 1 && t <= n) begin
      p = t - 1;
      rd_valid = 1'b1;
      rd_index = 12'((p >> hb) + 64 * (p & ((1 << hb) - 1)));
    end else if (busy && t >= n + PASS_LATENCY + 1 && t <= 2 * n + PASS_LATENCY) begin
      p = t - n - PASS_LATENCY - 1;
      rd_valid = 1'b1;
      rd_pass = 1'b1;
      rd_index = 12'(p);
    end
    if (busy && t >= PASS_LATENCY + 1 && t <= n + PASS_LATENCY) begin
      p = t - PASS_LATENCY - 1;
      wr_valid = 1'b1;
      wr_index = 12'((p >> hb) + 64 * ((rev(p & ((1 << hb) - 1), hb) - int'(shift)) & ((1 << hb) - 1)));
      wr_data = seq[0][p];
    end else if (busy && t >= n + 2 * PASS_LATENCY + 1 && t <= 2 * n + 2 * PASS_LATENCY) begin
      p = t - n - 2 * PASS_LATENCY - 1;
      wr_valid = 1'b1;
      wr_pass = 1'b1;
      wr_index = 12'((1 << hb) * rev(p & 63, 6) + (p >> 6));
      wr_data = seq[1][p];
    end
  end

  // rd_data of the read at cycle t arrives at t + 2
  logic [1:0] rd_v;
  logic [1:0] rd_ps;
  int rd_pos [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_v <= '0;
    end else begin
      rd_v <= {rd_v[0], rd_valid};
      rd_ps <= {rd_ps[0], rd_pass};
      rd_pos[1] <= rd_pos[0];
      rd_pos[0] <= rd_pass ? int'(rd_index) : (int'(rd_index) & 63) * (1 << hb) + (int'(rd_index) >> 6);
      if (rd_v[1]) begin
        seq[rd_ps[1]][rd_pos[1]] <= rd_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && (t == 2 * n + 2 * PASS_LATENCY);
    end
  end

endmodule
