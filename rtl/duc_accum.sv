// Overlap-add into one antenna's output buffer
//
// Each of the three macros has its own lane: a queue of window samples, a
// read-modify-write pipeline and the drain's read-and-clear. Reads and clears
// go out on even cycles and the write of a read follows three cycles later,
// on an odd cycle, so a macro never sees two accesses in one cycle and a lane
// takes one sample every two cycles. The drain takes its lane's next even
// cycle ahead of the queue. A read forwards the write that is still in flight
// from the read before it, or the clear that falls between its read and write.
// The two accumulators are placed under their own macros, far apart, so each
// keeps its own copy of every register that decodes the shared inputs.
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

  // Only this antenna's samples are taken, which also keeps synthesis from
  // sharing the register with the other accumulator.
  logic in_clk;

  duc_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (win_valid && (win_antenna == ANTENNA)),
    .test_en (test_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_location <= win_location;
    in_data <= win_data;
  end

  duc_accum_divide u_in_divide (
    .location (in_location),
    .macro    (in_macro),
    .word     (in_word)
  );

  // Drain request and macro split. Antenna 1 holds the request inverted, so
  // that synthesis cannot merge these registers with antenna 0's and drive
  // both accumulators from one place.
  logic        request_flag;
  logic [12:0] request_code;
  logic        request_valid;
  logic [12:0] request_location;
  logic [1:0]  request_macro;
  logic [10:0] request_word;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      request_flag <= ANTENNA;
    end else begin
      request_flag <= drain_req ^ ANTENNA;
    end
  end

  always_ff @(posedge clk) begin
    request_code <= drain_location ^ {13{ANTENNA}};
  end

  assign request_valid = request_flag ^ ANTENNA;
  assign request_location = request_code ^ {13{ANTENNA}};

  duc_accum_divide u_drain_divide (
    .location (request_location),
    .macro    (request_macro),
    .word     (request_word)
  );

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
  logic [2:0]                 drain_pending;
  logic [2:0]                 drain_issue;
  logic [2:0]                 read_issue;
  logic [2:0]                 write_issue;
  logic [2:0]                 read_due;
  logic [2:0]                 drain_hit;
  logic [2:0][DATA_BITS-1:0]  drained;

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

    logic [2:0] read_stage;

    // Drain request for this macro
    logic        drain_here;
    logic [10:0] drain_word;
    logic        drain_take;

    assign drain_take = request_valid && (request_macro == 2'(m));

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear) begin
        drain_here <= 1'b0;
      end else if (drain_take) begin
        drain_here <= 1'b1;
      end else if (drain_issue[m]) begin
        drain_here <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (drain_take) begin
        drain_word <= request_word;
      end
    end

    // Access select: the start-up clear, then the write of a read, then
    // the drain, then the queue. The run clear covers the buffer clear, so
    // no read or drain is pending while the buffer clears, and the write of
    // a read is registered here with the buffer clear folded in.
    logic write_due;

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear) begin
        write_due <= 1'b0;
      end else begin
        write_due <= !buffer_clear && read_stage[1];
      end
    end

    assign drain_pending[m] = drain_here;
    assign write_issue[m] = write_due;
    assign drain_issue[m] = !read_due[m] && read_slot && drain_here;
    assign read_issue[m] = !read_due[m] && read_slot && !drain_here && (count != 3'd0);

    // Read-modify-write pipeline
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

    // Two's complement sums that wrap, as Sklansky prefix adders. The carry
    // nets are kept because logic optimization otherwise folds the tree into
    // a ripple of majority gates that misses the cycle.
    localparam int LEVELS = $clog2(IQ_BITS);

    for (genvar h = 0; h < 2; h++) begin : g_half
      (* keep *) logic [IQ_BITS-1:0] carry_generate [LEVELS+1];
      logic [IQ_BITS-1:0] carry_propagate [LEVELS+1];
      logic [IQ_BITS-1:0] a;
      logic [IQ_BITS-1:0] b;
      logic [IQ_BITS-1:0] half_sum;
      logic [IQ_BITS-1:0] total;

      assign a = stored[h*IQ_BITS +: IQ_BITS];
      assign b = sample2[h*IQ_BITS +: IQ_BITS];
      assign half_sum = a ^ b;
      assign carry_generate[0] = a & b;
      assign carry_propagate[0] = half_sum;

      for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        for (genvar i = 0; i < IQ_BITS; i++) begin : g_bit
          if (((i >> (level - 1)) & 1) == 1) begin : g_merge
            localparam int J = ((i >> (level - 1)) << (level - 1)) - 1;
            assign carry_generate[level][i] = carry_generate[level-1][i]
                                            | (carry_propagate[level-1][i] & carry_generate[level-1][J]);
            assign carry_propagate[level][i] = carry_propagate[level-1][i] & carry_propagate[level-1][J];
          end else begin : g_pass
            assign carry_generate[level][i] = carry_generate[level-1][i];
            assign carry_propagate[level][i] = carry_propagate[level-1][i];
          end
        end
      end

      assign total = half_sum ^ {carry_generate[LEVELS][IQ_BITS-2:0], 1'b0};
    end

    assign sum_i = g_half[0].total;
    assign sum_q = g_half[1].total;

    // Drain result of this macro, zero unless the drain read it
    logic [1:0] drain_stage_here;

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear) begin
        drain_stage_here <= '0;
      end else begin
        drain_stage_here <= {drain_stage_here[0], drain_issue[m]};
      end
    end

    assign drain_hit[m] = drain_stage_here[1];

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
      if (rst_n && buffer_clear) begin
        assert (!drain_here && count == 3'd0 && read_stage == '0)
          else $error("macro %0d: access pending during the buffer clear", m);
      end
    end

  end

  // Drain result. The read data of every macro is registered two cycles
  // after the clear went out, zero in the macros that the drain did not
  // read, and the sum of the three goes out a cycle later.
  logic [2:0] drain_stage;
  logic       drained_clk;
  logic       result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      drain_stage <= '0;
    end else begin
      drain_stage <= {drain_stage[1:0], |drain_issue};
    end
  end

  duc_clock_gate u_drained_gate (
    .clk     (clk),
    .enable  (drain_stage[1]),
    .test_en (test_en),
    .gclk    (drained_clk)
  );

  for (genvar m = 0; m < 3; m++) begin : g_drained
    always_ff @(posedge drained_clk) begin
      drained[m] <= ram_rdata[m][DATA_BITS-1:0] & {DATA_BITS{drain_hit[m]}};
    end
  end

  duc_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (drain_stage[2]),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    drain_data <= drained[0] | drained[1] | drained[2];
  end

  // Request rules
  always_ff @(posedge clk) begin
    if (rst_n && !run_clear) begin
      assert (!(request_valid && (|drain_pending)))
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
