// Overlap-add into one antenna's output buffer
//
// Each of the three macros has its own lane: a queue of window samples, a
// read-modify-write pipeline and the drain's read-and-clear. Reads and clears
// go out on even cycles and the write of a read follows three cycles later,
// on an odd cycle, so a macro never sees two accesses in one cycle and a lane
// takes one sample every two cycles. The drain takes its lane's next even
// cycle ahead of the queue. A read forwards the write that is still in flight
// from the read before it, or the clear that falls between its read and write.
module duc_accum #(
  parameter int IQ_BITS = 18,
  parameter bit ANTENNA = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       run_clear,
  input  logic                       buffer_clear,

  input  logic                       win_valid,
  input  logic                       win_antenna,
  input  logic [12:0]                win_location,
  input  logic [2*IQ_BITS-1:0]       win_data,

  input  logic                       drain_req,
  input  logic [12:0]                drain_location,
  output logic [2*IQ_BITS-1:0]       drain_data,

  output logic [2:0]                 ram_ce,
  output logic [2:0]                 ram_we,
  output logic [2:0][10:0]           ram_addr,
  output logic [2:0][38:0]           ram_wdata,
  input  logic [2:0][38:0]           ram_rdata
);

  localparam int DATA_BITS = 2 * IQ_BITS;
  localparam int DRAIN_LATENCY = 7;

  // Up to three runs of consecutive locations, interleaved in any order at
  // one sample a cycle, leave at most three samples in a queue. Six runs
  // fill all four entries when two cycles in ten carry no sample, five apart,
  // as from the readout, and would need a fifth entry without those gaps.
  localparam int QUEUE_DEPTH = 4;

  // Cycles from win_valid until the sum is in the macro, for a sample that
  // finds three others ahead of it and gives one read cycle to the drain
  localparam int ACCUM_LATENCY = 16;

  // Read slots on every second cycle
  logic read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Input register and macro split
  logic                 in_valid;
  logic [12:0]          in_location;
  logic [DATA_BITS-1:0] in_data;
  logic [1:0]           in_macro;
  logic [10:0]          in_word;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= win_valid && (win_antenna == ANTENNA);
    end
  end

  always_ff @(posedge clk) begin
    in_location <= win_location;
    in_data <= win_data;
  end

  duc_accum_divide u_in_divide (
    .location (in_location),
    .macro    (in_macro),
    .word     (in_word)
  );

  // Drain request and macro split
  logic        request_valid;
  logic [12:0] request_location;
  logic [1:0]  request_macro;
  logic [10:0] request_word;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= drain_req;
    end
  end

  always_ff @(posedge clk) begin
    request_location <= drain_location;
  end

  duc_accum_divide u_drain_divide (
    .location (request_location),
    .macro    (request_macro),
    .word     (request_word)
  );

  logic        drain_pending;
  logic [1:0]  drain_macro;
  logic [10:0] drain_word;
  logic [2:0]  drain_issue;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      drain_pending <= 1'b0;
    end else if (request_valid) begin
      drain_pending <= 1'b1;
    end else if (|drain_issue) begin
      drain_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      drain_macro <= request_macro;
      drain_word <= request_word;
    end
  end

  // Start-up clear address
  logic [10:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !buffer_clear) begin
      clear_word <= '0;
    end else begin
      clear_word <= clear_word + 11'd1;
    end
  end

  // Lanes
  logic [2:0]                 push;
  logic [2:0]                 full;
  logic [2:0]                 read_issue;
  logic [2:0]                 write_issue;
  logic [2:0]                 read_due;
  logic [2:0][DATA_BITS-1:0]  read_data;

  for (genvar m = 0; m < 3; m++) begin : g_lane

    // Sample queue
    logic [1:0]           write_pointer;
    logic [1:0]           read_pointer;
    logic [2:0]           count;
    logic [10:0]          queue_word [QUEUE_DEPTH];
    logic [DATA_BITS-1:0] queue_data [QUEUE_DEPTH];

    assign push[m] = in_valid && (in_macro == 2'(m));
    assign full[m] = count == 3'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (push[m]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (read_issue[m]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(push[m]) - 3'(read_issue[m]);
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic entry_clk;

      duc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (push[m] && (write_pointer == 2'(e))),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      logic [10:0]          word;
      logic [DATA_BITS-1:0] data;

      always_ff @(posedge entry_clk) begin
        word <= in_word;
        data <= in_data;
      end

      assign queue_word[e] = word;
      assign queue_data[e] = data;
    end

    // Access select: the start-up clear, then the write of a read, then
    // the drain, then the queue
    logic drain_here;

    assign drain_here = drain_pending && (drain_macro == 2'(m));
    assign write_issue[m] = !buffer_clear && read_due[m];
    assign drain_issue[m] = !buffer_clear && !read_due[m] && read_slot && drain_here;
    assign read_issue[m] = !buffer_clear && !read_due[m] && read_slot && !drain_here && (count != 3'd0);

    // Read-modify-write pipeline
    logic [2:0]           read_stage;
    logic [10:0]          word1;
    logic [10:0]          word2;
    logic                 sample_clk;
    logic [DATA_BITS-1:0] sample1;
    logic [DATA_BITS-1:0] sample2;
    logic                 forward_write;
    logic                 forward_clear;
    logic [DATA_BITS-1:0] stored;
    logic [IQ_BITS-1:0]   sum_i;
    logic [IQ_BITS-1:0]   sum_q;

    assign read_due[m] = read_stage[2];

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear) begin
        read_stage <= '0;
      end else begin
        read_stage <= {read_stage[1:0], read_issue[m]};
      end
    end

    always_ff @(posedge clk) begin
      word1 <= ram_addr[m];
      word2 <= word1;
      sample2 <= sample1;
    end

    duc_clock_gate u_sample_gate (
      .clk     (clk),
      .enable  (read_issue[m]),
      .test_en (test_en),
      .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample1 <= queue_data[read_pointer];
    end

    // The write in flight belongs to the read two cycles earlier
    always_ff @(posedge clk) begin
      forward_write <= read_stage[0] && read_stage[2] && (ram_addr[m] == word2);
    end

    // A clear that falls between this read and its write
    assign forward_clear = read_stage[1] && drain_issue[m] && (drain_word == word1);

    always_ff @(posedge clk) begin
      if (forward_clear) begin
        stored <= '0;
      end else if (forward_write) begin
        stored <= ram_wdata[m][DATA_BITS-1:0];
      end else begin
        stored <= ram_rdata[m][DATA_BITS-1:0];
      end
    end

    assign read_data[m] = stored;

    // Two's complement sums that wrap
    assign sum_i = stored[IQ_BITS-1:0] + sample2[IQ_BITS-1:0];
    assign sum_q = stored[DATA_BITS-1:IQ_BITS] + sample2[DATA_BITS-1:IQ_BITS];

    // Macro port registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[m] <= 1'b0;
        ram_we[m] <= 1'b0;
      end else begin
        ram_ce[m] <= buffer_clear || write_issue[m] || drain_issue[m] || read_issue[m];
        ram_we[m] <= buffer_clear || write_issue[m] || drain_issue[m];
      end
    end

    always_ff @(posedge clk) begin
      if (write_issue[m]) begin
        ram_addr[m] <= word2;
      end else if (drain_issue[m]) begin
        ram_addr[m] <= drain_word;
      end else if (read_issue[m]) begin
        ram_addr[m] <= queue_word[read_pointer];
      end else begin
        ram_addr[m] <= clear_word;
      end
      if (write_issue[m]) begin
        ram_wdata[m] <= 39'({sum_q, sum_i});
      end else begin
        ram_wdata[m] <= '0;
      end
    end

    // One access per macro and cycle
    always_ff @(posedge clk) begin
      if (rst_n && !buffer_clear) begin
        assert (!(read_due[m] && read_slot))
          else $error("macro %0d: write of a read falls on a read cycle", m);
        assert (!(write_issue[m] && (drain_issue[m] || read_issue[m])) && !(drain_issue[m] && read_issue[m]))
          else $error("macro %0d: two accesses in one cycle", m);
      end
      if (rst_n && !run_clear) begin
        assert (!(push[m] && full[m] && !read_issue[m]))
          else $error("macro %0d: sample queue overflow", m);
      end
    end

  end

  // Drain result, two cycles after the clear went out
  logic [2:0] drain_stage;
  logic       result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      drain_stage <= '0;
    end else begin
      drain_stage <= {drain_stage[1:0], |drain_issue};
    end
  end

  duc_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (drain_stage[2]),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    drain_data <= read_data[drain_macro];
  end

  // Request rules
  always_ff @(posedge clk) begin
    if (rst_n && !run_clear) begin
      assert (!(request_valid && drain_pending))
        else $error("drain request while the previous one is pending");
      assert (!(in_valid && in_location >= 13'd6144))
        else $error("location %0d outside the buffer", in_location);
    end
    if (rst_n && buffer_clear) begin
      assert (!in_valid && !request_valid)
        else $error("traffic during the buffer clear");
    end
  end

endmodule
