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
  logic [12:0] points;
  logic [2:0]  lead;
  logic        write_end;
  logic        done_pipe;

  assign points = job.size_4096 ? 13'd4096 : 13'd2048;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      running <= 1'b0;
      lead <= '0;
      done_pipe <= 1'b0;
      finished <= 1'b0;
    end else begin
      done_pipe <= write_end;
      finished <= done_pipe;
      lead <= {lead[1:0], launch && !running};
      if (launch && !running) begin
        running <= 1'b1;
      end else if (done_pipe) begin
        running <= 1'b0;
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

  // The engine starts in the third running cycle, so that its first read
  // request meets our first position at the end of the pipeline.
  assign fft_start = lead[2];
  assign fft_size_4096 = job.size_4096;
  assign fft_shift = 7'(SHIFT);

  // Position counters. A position enters the pipeline three cycles before
  // its request, which falls in the engine's rd_valid or wr_valid cycle:
  // pass 0 reads from the first running cycle, pass 1 reads PASS_LATENCY
  // cycles after pass 0, and each write PASS_LATENCY after its read.
  typedef enum logic [2:0] {G_IDLE, G_WAIT0, G_PASS0, G_WAIT1, G_PASS1} gen_t;

  gen_t        rd_state;
  gen_t        wr_state;
  logic [11:0] rd_pos;
  logic [11:0] rd_pre;
  logic [6:0]  rd_gap;
  logic [11:0] wr_pos;
  logic [6:0]  wr_gap;
  logic        rd_in;
  logic        rd_in_pass;
  logic [11:0] rd_in_pos;
  logic        wr_in;
  logic        wr_in_pass;
  logic [11:0] wr_in_pos;
  logic        wr_in_last;
  logic [11:0] last_pos;
  layout_t     job_next;

  assign last_pos = points[11:0] - 12'd1;
  assign rd_in = rd_state == G_PASS0 || rd_state == G_PASS1;
  assign rd_in_pass = rd_state == G_PASS1;
  assign rd_in_pos = rd_pos;
  assign wr_in = wr_state == G_PASS0 || wr_state == G_PASS1;
  assign wr_in_pass = wr_state == G_PASS1;
  assign wr_in_pos = wr_pos;
  assign wr_in_last = wr_state == G_PASS1 && wr_pos == last_pos;
  assign job_next = job_layout;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      rd_state <= G_IDLE;
      wr_state <= G_IDLE;
      rd_pos <= '0;
      wr_pos <= '0;
      rd_gap <= '0;
      wr_gap <= '0;
    end else if (launch && !running) begin
      rd_state <= G_PASS0;
      rd_pos <= '0;
      rd_pre <= bin_pre(job_next, 12'd0);
      wr_state <= G_WAIT0;
      wr_gap <= '0;
    end else begin
      case (rd_state)
        G_PASS0: begin
          rd_pos <= rd_pos + 12'd1;
          rd_pre <= job.size_4096 ? rd_pre + 12'd1 : {1'b0, rd_pre[10:0] + 11'd1};
          if (rd_pos == last_pos) begin
            rd_state <= G_WAIT1;
            rd_gap <= '0;
          end
        end
        G_WAIT1: begin
          rd_gap <= rd_gap + 7'd1;
          if (rd_gap == 7'(PL - 1)) begin
            rd_state <= G_PASS1;
            rd_pos <= '0;
          end
        end
        G_PASS1: begin
          rd_pos <= rd_pos + 12'd1;
          if (rd_pos == last_pos) begin
            rd_state <= G_IDLE;
          end
        end
        default: begin
          rd_state <= G_IDLE;
        end
      endcase
      case (wr_state)
        G_WAIT0, G_WAIT1: begin
          wr_gap <= wr_gap + 7'd1;
          if (wr_gap == 7'(PL - 1)) begin
            wr_state <= (wr_state == G_WAIT0) ? G_PASS0 : G_PASS1;
            wr_pos <= '0;
          end
        end
        G_PASS0: begin
          wr_pos <= wr_pos + 12'd1;
          if (wr_pos == last_pos) begin
            wr_state <= G_WAIT1;
            wr_gap <= '0;
          end
        end
        G_PASS1: begin
          wr_pos <= wr_pos + 12'd1;
          if (wr_pos == last_pos) begin
            wr_state <= G_IDLE;
          end
        end
        default: begin
          wr_state <= G_IDLE;
        end
      endcase
    end
  end

  // Read pipeline: key, word, address
  logic        r1_valid;
  logic        r1_pass;
  logic [11:0] r1_pos;
  logic [11:0] r1_key;
  logic [11:0] r1_offset;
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
    r1_key <= rd_in_pass ? z_read_key(job, rd_in_pos) : bin_key_of(job, rd_pre);
    r1_offset <= bin_offset;
    r2_pass <= r1_pass;
    r2_pos <= r1_pos;
    r2_inside <= r1_pass || ({1'b0, r1_offset} < count);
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
  logic        w1_last;
  logic        w2_last;
  logic        w3_last;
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
    w1_last <= wr_in_last;
    w2_last <= w1_last;
    w3_last <= w2_last;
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
  assign write_end = w3_valid && w3_last;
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
