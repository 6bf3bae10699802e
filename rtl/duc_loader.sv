// Subcarrier loader: the sc_ port and the bin writes of the open load
//
// The port flops run on the sample clock. On each smp_tick the core takes the
// beat caught at the last sample edge into a small FIFO and decides sc_ready
// for the period after the next edge, so a beat is only asked for while the
// FIFO can take it and the load has beats left. The word of each bin is
// worked out ahead in a free-running pipeline, together with the time sample
// that the macro's earlier transform keeps there; a bin is written, with its
// data from the beat FIFO, once that sample has been read and the scheduler
// grants the macro's port.
module duc_loader
  import duc_pkg::*;
#(
  parameter int IQ_BITS = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_smp,
  input  logic                 smp_rst_n,
  input  logic                 smp_tick,
  input  logic                 run_clear,

  input  logic [63:0]          sc_data,
  input  logic                 sc_valid,
  input  logic                 sc_last,
  output logic                 sc_ready,
  output logic [1:0]           sc_carrier,

  input  logic                 load_open,
  input  logic [1:0]           load_carrier,
  input  logic [11:0]          load_first,
  input  logic [12:0]          load_count,
  input  layout_t              load_layout,
  input  logic [1:0]           load_macro0,
  input  logic [1:0]           load_macro1,
  output logic                 load_done,

  input  logic [1:0]           occ_valid,
  input  layout_t [1:0]        occ_layout,
  input  logic [1:0]           occ_lm,
  input  logic [1:0][12:0]     occ_limit,

  output logic                 wr_req,
  output logic [1:0]           wr_macro,
  output logic [10:0]          wr_addr,
  output logic [38:0]          wr_data,
  input  logic                 wr_grant,

  output logic [3:0]           length_toggle
);

  localparam int DEPTH = 4;
  localparam int AHEAD = 4;

  // Sample-domain port flops
  logic        ready_q;
  logic [1:0]  carrier_q;
  logic        beat_taken;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        next_ready;
  logic [1:0]  next_carrier;

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      ready_q <= 1'b0;
      carrier_q <= 2'd0;
      beat_taken <= 1'b0;
    end else begin
      ready_q <= next_ready;
      carrier_q <= next_carrier;
      beat_taken <= sc_valid & ready_q;
    end
  end

  always_ff @(posedge clk_smp) begin
    beat_data <= sc_data;
    beat_last <= sc_last;
  end

  // The reset asserts asynchronously, so sc_ready falls at once.
  assign sc_ready = ready_q & smp_rst_n;
  assign sc_carrier = carrier_q;

  // Beat FIFO and port flow control
  logic [DEPTH-1:0][64:0] fifo;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        push;
  logic        pop;
  logic [12:0] accepted;
  logic [11:0] beats;
  logic [2:0]  count_after;
  logic [12:0] accepted_after;

  assign beats = load_count[12:1];
  assign push = smp_tick & beat_taken & load_open & ~run_clear;
  assign count_after = fifo_count + {2'd0, push} - {2'd0, pop};
  assign accepted_after = accepted + {12'd0, push} + {12'd0, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      accepted <= '0;
    end else begin
      if (push) begin
        fifo_tail <= fifo_tail + 2'd1;
        accepted <= accepted + 13'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= count_after;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_tail] <= {beat_last, beat_data};
    end
  end

  // The value decided here is presented from the next sample edge on, and a
  // beat may still arrive at that edge under the present sc_ready.
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      next_ready <= 1'b0;
      next_carrier <= 2'd0;
    end else if (smp_tick) begin
      next_ready <= load_open && (accepted_after < {1'b0, beats}) &&
                    ({1'b0, count_after} + {3'd0, ready_q} + 4'd1 <= 4'(DEPTH));
      if (load_open) begin
        next_carrier <= load_carrier;
      end
    end
  end

  // Word pipeline: bin, position offset, key, word, raw address of the
  // earlier transform, its sample. A bin enters only while fewer than AHEAD
  // bins are between the pipeline's start and their write.
  logic [12:0] issue_bin;
  logic [12:0] write_bin;
  logic [2:0]  in_flight;
  logic        enter;
  logic        written;

  assign enter = load_open && (issue_bin < load_count) && (in_flight < 3'(AHEAD));
  assign in_flight = 3'(issue_bin - write_bin);

  logic        c1_valid;
  logic [11:0] c1_k;
  logic        c2_valid;
  logic [11:0] c2_pre;
  logic        c3_valid;
  logic [11:0] c3_key;
  logic        c4_valid;
  word_t       c4_word;
  logic        c5_valid;
  logic        c5_lm;
  logic [10:0] c5_addr;
  logic [10:0] c5_raw;
  logic [11:0] c1_position;

  assign c1_position = load_layout.size_4096 ? {c1_k[5:0], c1_k[11:6]} : {1'b0, c1_k[5:0], c1_k[10:6]};

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      issue_bin <= '0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
    end else begin
      if (enter) begin
        issue_bin <= issue_bin + 13'd1;
      end
      c1_valid <= enter;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_k <= load_first + issue_bin[11:0];
    c2_pre <= bin_pre(load_layout, c1_position);
    c3_key <= bin_key_of(load_layout, c2_pre);
    c4_word <= key_word(load_layout, c3_key);
    c5_lm <= c4_word.lm;
    c5_addr <= physical(load_layout, c4_word);
    c5_raw <= raw_at(occ_layout[c4_word.lm], occ_lm[c4_word.lm], physical(load_layout, c4_word));
  end

  // Request queue of worked-out bins, in bin order
  logic [AHEAD-1:0]       q_lm;
  logic [AHEAD-1:0][10:0] q_addr;
  logic [AHEAD-1:0]       q_used;
  logic [AHEAD-1:0][11:0] q_sample;
  logic [1:0]             q_head;
  logic [1:0]             q_tail;
  logic [2:0]             q_count;
  logic [12:0]            c6_sample;
  logic                   head_free;
  logic [31:0]            subcarrier;
  logic [64:0]            head_beat;

  assign c6_sample = sample_of_raw(occ_layout[c5_lm], occ_lm[c5_lm], c5_raw);
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      q_tail <= '0;
      q_count <= '0;
    end else begin
      if (c5_valid) begin
        q_tail <= q_tail + 2'd1;
      end
      q_count <= q_count + {2'd0, c5_valid} - {2'd0, written};
    end
  end

  always_ff @(posedge clk) begin
    if (c5_valid) begin
      q_lm[q_tail] <= c5_lm;
      q_addr[q_tail] <= c5_addr;
      q_used[q_tail] <= c6_sample[12];
      q_sample[q_tail] <= c6_sample[11:0];
    end
  end

  // Write stage: the oldest bin, once its beat is here and its word is free
  assign head_beat = fifo[fifo_head];
  assign subcarrier = write_bin[0] ? head_beat[63:32] : head_beat[31:0];
  assign head_free = !occ_valid[q_lm[q_head]] || !q_used[q_head] ||
                     ({1'b0, q_sample[q_head]} < occ_limit[q_lm[q_head]]);
  assign wr_req = load_open && (q_count != 3'd0) && (fifo_count != 3'd0) && head_free;
  assign wr_macro = q_lm[q_head] ? load_macro1 : load_macro0;
  assign wr_addr = q_addr[q_head];
  assign wr_data = pack(subcarrier);
  assign written = wr_req && wr_grant;
  assign pop = written && write_bin[0];

  function automatic logic [38:0] pack(input logic [31:0] value);
    logic [IQ_BITS-1:0] i;
    logic [IQ_BITS-1:0] q;
    i = IQ_BITS'(signed'(value[15:0]));
    q = IQ_BITS'(signed'(value[31:16]));
    return 39'({q, i});
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      write_bin <= '0;
      q_head <= '0;
      load_done <= 1'b0;
    end else begin
      load_done <= written && (write_bin == load_count - 13'd1);
      if (written) begin
        write_bin <= write_bin + 13'd1;
        q_head <= q_head + 2'd1;
      end
    end
  end

  // Length check: sc_last must come exactly on beat K/2. One toggle a load
  // at most, so that two quick ones cannot cancel in the synchronizer.
  logic [11:0] beat_index;
  logic        beat_end;
  logic        length_seen;
  logic        length_error;

  assign beat_end = beat_index == beats - 12'd1;
  assign length_error = pop && (head_beat[64] != beat_end) && !length_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      beat_index <= '0;
      length_seen <= 1'b0;
    end else if (pop) begin
      beat_index <= beat_index + 12'd1;
      if (length_error) begin
        length_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_toggle <= '0;
    end else if (length_error) begin
      length_toggle[load_carrier] <= ~length_toggle[load_carrier];
    end
  end

endmodule
