// Transform buffer side of the engine: addresses of every read and write of a job
//
// The engine's order and timing are fixed, so we count the positions ourselves
// and run each address through a three-stage pipeline that ends in the cycle
// of the engine's rd_valid or wr_valid; the port register behind it then
// accesses the macro in the next cycle, which gives RD_LATENCY = 2 and keeps
// the read-to-write distance at the macros equal to PASS_LATENCY. Bins outside
// the carrier's range are not read and return zero. Assertions compare our
// positions with the engine's indices.
module duc_sched_engine
  import duc_pkg::*;
#(
  parameter int IQ_BITS = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_clear,

  input  logic                 launch,
  input  layout_t              job_layout,
  input  logic [1:0]           job_macro0,
  input  logic [1:0]           job_macro1,
  input  logic [11:0]          job_first,
  input  logic [12:0]          job_count,
  output logic                 running,
  output logic [3:0]           hold,
  output logic                 finished,

  output logic                 fft_start,
  output logic                 fft_size_4096,
  output logic [6:0]           fft_shift,
  input  logic                 fft_rd_valid,
  input  logic                 fft_rd_pass,
  input  logic [11:0]          fft_rd_index,
  output logic [2*IQ_BITS-1:0] fft_rd_data,
  input  logic                 fft_wr_valid,
  input  logic                 fft_wr_pass,
  input  logic [11:0]          fft_wr_index,
  input  logic [2*IQ_BITS-1:0] fft_wr_data,

  output logic                 rd_req,
  output logic [1:0]           rd_macro,
  output logic [10:0]          rd_addr,
  output logic                 wr_req,
  output logic [1:0]           wr_macro,
  output logic [10:0]          wr_addr,
  output logic [38:0]          wr_data,
  input  logic [3:0][38:0]     ram_rdata
);

  localparam int LEAD = 2;
  localparam int PL = PASS_LATENCY;

  // Job registers
  layout_t     job;
  logic [1:0]  macro0;
  logic [1:0]  macro1;
  logic [11:0] first;
  logic [12:0] count;
  logic [13:0] cycle;
  logic [12:0] points;
  logic [13:0] last_cycle;

  assign points = job.size_4096 ? 13'd4096 : 13'd2048;
  assign last_cycle = 14'(LEAD) + {points, 1'b0} + 14'(2 * PL + 1);

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      running <= 1'b0;
      cycle <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (launch && !running) begin
        running <= 1'b1;
        cycle <= '0;
      end else if (running) begin
        cycle <= cycle + 14'd1;
        if (cycle == last_cycle) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch && !running) begin
      job <= job_layout;
      macro0 <= job_macro0;
      macro1 <= job_macro1;
      first <= job_first;
      count <= job_count;
    end
  end

  always_comb begin
    hold = '0;
    if (running) begin
      hold[macro0] = 1'b1;
      hold[macro1] = 1'b1;
    end
  end

  assign fft_start = running && (cycle == 14'(LEAD));
  assign fft_size_4096 = job.size_4096;
  assign fft_shift = 7'(SHIFT);

  // Engine cycle t = cycle - LEAD. A position enters the pipeline three
  // cycles before its request, so t_in is the engine cycle of that request.
  logic [13:0] t_in;
  logic [13:0] rd_at;
  logic [13:0] wr_at;
  logic        rd_in;
  logic        rd_in_pass;
  logic [11:0] rd_in_pos;
  logic        wr_in;
  logic        wr_in_pass;
  logic [11:0] wr_in_pos;
  logic [13:0] n14;

  assign n14 = {1'b0, points};
  assign t_in = cycle - 14'(LEAD) + 14'd3;

  always_comb begin
    rd_in = 1'b0;
    rd_in_pass = 1'b0;
    rd_at = '0;
    if (running && t_in >= 14'd1 && t_in <= n14) begin
      rd_in = 1'b1;
      rd_at = t_in - 14'd1;
    end else if (running && t_in >= n14 + 14'(PL + 1) && t_in <= {n14[12:0], 1'b0} + 14'(PL)) begin
      rd_in = 1'b1;
      rd_in_pass = 1'b1;
      rd_at = t_in - n14 - 14'(PL + 1);
    end
    rd_in_pos = rd_at[11:0];
    wr_in = 1'b0;
    wr_in_pass = 1'b0;
    wr_at = '0;
    if (running && t_in >= 14'(PL + 1) && t_in <= n14 + 14'(PL)) begin
      wr_in = 1'b1;
      wr_at = t_in - 14'(PL + 1);
    end else if (running && t_in >= n14 + 14'(2 * PL + 1) && t_in <= {n14[12:0], 1'b0} + 14'(2 * PL)) begin
      wr_in = 1'b1;
      wr_in_pass = 1'b1;
      wr_at = t_in - n14 - 14'(2 * PL + 1);
    end
    wr_in_pos = wr_at[11:0];
  end

  // Read pipeline: key, word, address
  logic        r1_valid;
  logic        r1_pass;
  logic [11:0] r1_pos;
  logic [11:0] r1_key;
  logic        r1_inside;
  logic        r2_valid;
  logic        r2_pass;
  logic [11:0] r2_pos;
  logic        r2_inside;
  word_t       r2_word;
  logic        r3_valid;
  logic        r3_pass;
  logic [11:0] r3_pos;
  logic        r3_inside;
  logic [1:0]  r3_macro;
  logic [10:0] r3_addr;
  logic [11:0] bin_index;
  logic [11:0] bin_offset;

  // bin of pass-0 read position r = N1 c + d is k = c + 64 d
  assign bin_index = job.size_4096 ? {rd_in_pos[5:0], rd_in_pos[11:6]} : {1'b0, rd_in_pos[4:0], rd_in_pos[10:5]};
  assign bin_offset = job.size_4096 ? bin_index - first : {1'b0, bin_index[10:0] - first[10:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= rd_in;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_pass <= rd_in_pass;
    r1_pos <= rd_in_pos;
    r1_key <= rd_in_pass ? z_read_key(job, rd_in_pos) : bin_key(job, rd_in_pos);
    r1_inside <= rd_in_pass || ({1'b0, bin_offset} < count);
    r2_pass <= r1_pass;
    r2_pos <= r1_pos;
    r2_inside <= r1_inside;
    r2_word <= key_word(job, r1_key);
    r3_pass <= r2_pass;
    r3_pos <= r2_pos;
    r3_inside <= r2_inside;
    r3_macro <= r2_word.lm ? macro1 : macro0;
    r3_addr <= physical(job, r2_word);
  end

  assign rd_req = r3_valid && r3_inside;
  assign rd_macro = r3_macro;
  assign rd_addr = r3_addr;

  // Read data: two cycles after the request, zero outside the range
  logic       d1_valid;
  logic       d1_inside;
  logic [1:0] d1_macro;
  logic       d2_inside;
  logic [1:0] d2_macro;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      d1_valid <= 1'b0;
      d1_inside <= 1'b0;
      d2_inside <= 1'b0;
    end else begin
      d1_valid <= r3_valid;
      d1_inside <= r3_inside;
      d2_inside <= d1_valid && d1_inside;
    end
  end

  always_ff @(posedge clk) begin
    d1_macro <= r3_macro;
    d2_macro <= d1_macro;
  end

  assign fft_rd_data = d2_inside ? ram_rdata[d2_macro][2*IQ_BITS-1:0] : '0;

  // Write pipeline: key, word, address; the data joins at the request
  logic        w1_valid;
  logic        w1_pass;
  logic [11:0] w1_pos;
  logic [11:0] w1_key;
  logic        w2_valid;
  logic        w2_pass;
  logic [11:0] w2_pos;
  word_t       w2_word;
  logic        w3_valid;
  logic        w3_pass;
  logic [11:0] w3_pos;
  logic [1:0]  w3_macro;
  logic [10:0] w3_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
    end else begin
      w1_valid <= wr_in;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk) begin
    w1_pass <= wr_in_pass;
    w1_pos <= wr_in_pos;
    w1_key <= wr_in_pass ? out_write_key(job, wr_in_pos) : z_write_key(job, wr_in_pos);
    w2_pass <= w1_pass;
    w2_pos <= w1_pos;
    w2_word <= key_word(job, w1_key);
    w3_pass <= w2_pass;
    w3_pos <= w2_pos;
    w3_macro <= w2_word.lm ? macro1 : macro0;
    w3_addr <= physical(job, w2_word);
  end

  assign wr_req = w3_valid;
  assign wr_macro = w3_macro;
  assign wr_addr = w3_addr;
  assign wr_data = 39'(fft_wr_data);

  // The engine's indices must be the ones these positions stand for
  logic [11:0] expect_rd_index;
  logic [11:0] expect_wr_index;
  logic [5:0]  wr_row;

  always_comb begin
    if (r3_pass) begin
      expect_rd_index = job.size_4096 ? r3_pos : {1'b0, r3_pos[10:0]};
    end else if (job.size_4096) begin
      expect_rd_index = {r3_pos[5:0], r3_pos[11:6]};
    end else begin
      expect_rd_index = {1'b0, r3_pos[4:0], r3_pos[10:5]};
    end
    if (w3_pass) begin
      wr_row = bitrev6(w3_pos[5:0]);
      expect_wr_index = job.size_4096 ? {wr_row, w3_pos[11:6]} : {1'b0, wr_row, w3_pos[10:6]};
    end else if (job.size_4096) begin
      wr_row = bitrev6(w3_pos[5:0]) - 6'(SHIFT);
      expect_wr_index = {wr_row, w3_pos[11:6]};
    end else begin
      wr_row = {1'b0, bitrev5(w3_pos[4:0]) - 5'(SHIFT)};
      expect_wr_index = {1'b0, wr_row[4:0], w3_pos[10:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !run_clear) begin
      assert (fft_rd_valid == r3_valid)
        else $error("engine read out of step with the buffer side");
      assert (!r3_valid || (fft_rd_pass == r3_pass && fft_rd_index == expect_rd_index))
        else $error("engine read index %h, buffer side expects %h", fft_rd_index, expect_rd_index);
      assert (fft_wr_valid == w3_valid)
        else $error("engine write out of step with the buffer side");
      assert (!w3_valid || (fft_wr_pass == w3_pass && fft_wr_index == expect_wr_index))
        else $error("engine write index %h, buffer side expects %h", fft_wr_index, expect_wr_index);
    end
  end

endmodule
