// Subcarrier loader: the sc_ port, the staging store and the bin writes of the open load
//
// The bus takes the beats of the admitted symbols in admission order and
// writes each beat as two words into the staging store, a ring on one
// single-port macro, asking for a beat only while the ring stays within
// RING_BOUND words once every beat asked for has arrived. The copy reads the
// open load's words out of the ring, in the cycles that the bus leaves free,
// into a small prefetch queue. The word of each bin is worked out ahead in a
// free-running pipeline, together with the time sample that the macro's
// earlier transform keeps there; a bin is written, with its data from the
// prefetch queue, once that sample has been read and the scheduler grants the
// macro's port.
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

  input  logic                 admit,
  input  logic [1:0]           admit_carrier,
  input  logic [11:0]          admit_beats,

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

  output logic [3:0]           length_toggle,

  output logic                 stage_ce,
  output logic                 stage_we,
  output logic [10:0]          stage_addr,
  output logic [38:0]          stage_wdata,
  input  logic [38:0]          stage_rdata
);

  localparam int AHEAD = 4;
  localparam int PREFETCH = 4;
  localparam int BUS_DEPTH = 3;
  localparam logic [10:0] RING_BOUND = 11'd2042;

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

  // Admitted symbols whose beats have not all been taken, oldest first. The
  // open load and the two queued admissions are at most three.
  logic [BUS_DEPTH-1:0][1:0]  bus_carrier;
  logic [BUS_DEPTH-1:0][11:0] bus_left;
  logic [1:0]                 bus_count;
  logic [1:0]                 bus_slot;
  logic                       push;
  logic                       bus_last;
  logic                       bus_pop;

  assign push = smp_tick & beat_taken & (bus_count != 2'd0) & ~run_clear;
  assign bus_last = bus_left[0] == 12'd1;
  assign bus_pop = push & bus_last;
  assign bus_slot = bus_count - {1'b0, bus_pop};

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      bus_count <= '0;
    end else begin
      bus_count <= bus_count + {1'b0, admit} - {1'b0, bus_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUS_DEPTH; i++) begin
      if (admit && bus_slot == 2'(i)) begin
        bus_carrier[i] <= admit_carrier;
        bus_left[i] <= admit_beats;
      end else if (bus_pop && i < BUS_DEPTH - 1) begin
        bus_carrier[i] <= bus_carrier[i + 1];
        bus_left[i] <= bus_left[i + 1];
      end else if (push && i == 0) begin
        bus_left[i] <= bus_left[i] - 12'd1;
      end
    end
  end

  // Ring bound, compared a cycle ahead. Ticks are ten cycles apart and the
  // ring is written only in the two cycles after a tick, so the word count
  // can only have fallen since the compare.
  logic [10:0] ring_words;
  logic        room_one;
  logic        room_two;
  logic        room_three;

  always_ff @(posedge clk) begin
    room_one <= ring_words <= RING_BOUND - 11'd2;
    room_two <= ring_words <= RING_BOUND - 11'd4;
    room_three <= ring_words <= RING_BOUND - 11'd6;
  end

  // The value decided here is presented from the next sample edge on, and a
  // beat may still arrive at that edge under the present sc_ready. A symbol's
  // last beat is asked for alone: the next symbol is asked for only once it
  // has arrived, because the front end may hold it back and the ring takes
  // words strictly in admission order.
  logic [1:0] owed;
  logic       head_next;
  logic       beats_left;
  logic       room;

  assign owed = {1'b0, push} + {1'b0, ready_q};
  assign head_next = bus_pop ? (bus_count > 2'd1) : (bus_count != 2'd0);
  assign beats_left = bus_pop || (bus_left[0] > {10'd0, owed});

  always_comb begin
    case (owed)
      2'd0: room = room_one;
      2'd1: room = room_two;
      default: room = room_three;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      next_ready <= 1'b0;
      next_carrier <= 2'd0;
    end else if (smp_tick) begin
      next_ready <= head_next && beats_left && room;
      if (head_next) begin
        next_carrier <= bus_pop ? bus_carrier[1] : bus_carrier[0];
      end
    end
  end

  // Length check: sc_last must come exactly on beat K/2, checked once a
  // symbol, so that two quick toggles cannot cancel in the synchronizer.
  logic length_seen;
  logic length_error;

  assign length_error = push && (beat_last != bus_last) && !length_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || bus_pop) begin
      length_seen <= 1'b0;
    end else if (length_error) begin
      length_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_toggle <= '0;
    end else if (length_error) begin
      length_toggle[bus_carrier[0]] <= ~length_toggle[bus_carrier[0]];
    end
  end

  // Staging store port: the even word of a taken beat in the tick cycle, the
  // odd one in the next, and copy reads in every other cycle.
  logic        write_second;
  logic        ring_write;
  logic        ring_read;
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [12:0] copy_issued;
  logic [2:0]  copy_held;
  logic [31:0] stage_data;

  assign ring_write = push | write_second;
  assign ring_read = load_open && (copy_issued != load_count) && (ring_words != 11'd0) && !copy_held[2] &&
                     !smp_tick && !write_second;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      write_second <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      ring_words <= '0;
    end else begin
      write_second <= push;
      if (ring_write) begin
        write_pointer <= write_pointer + 11'd1;
        ring_words <= ring_words + 11'd1;
      end
      if (ring_read) begin
        read_pointer <= read_pointer + 11'd1;
        ring_words <= ring_words - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce <= 1'b0;
      stage_we <= 1'b0;
    end else begin
      stage_ce <= ring_write | ring_read;
      stage_we <= ring_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      stage_addr <= write_pointer;
      stage_data <= push ? beat_data[31:0] : beat_data[63:32];
    end else if (ring_read) begin
      stage_addr <= read_pointer;
    end
  end

  assign stage_wdata = {7'd0, stage_data};

  // Copy of the open load: the words read ahead, counted from the read until
  // the bin write, and the read data a cycle after the macro's port.
  logic                       fill;
  logic [PREFETCH-1:0][31:0]  prefetch;
  logic [1:0]                 prefetch_head;
  logic [1:0]                 prefetch_tail;
  logic [2:0]                 prefetch_count;
  logic                       written;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      copy_issued <= '0;
      copy_held <= '0;
      fill <= 1'b0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      if (ring_read) begin
        copy_issued <= copy_issued + 13'd1;
      end
      copy_held <= copy_held + {2'd0, ring_read} - {2'd0, written};
      fill <= stage_ce & ~stage_we;
      if (fill) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, fill} - {2'd0, written};
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      prefetch[prefetch_tail] <= stage_rdata[31:0];
    end
  end

  // Word pipeline: bin, position offset, key, word, raw address of the
  // earlier transform, its sample. A bin enters only while fewer than AHEAD
  // bins are between the pipeline's start and their write.
  logic [12:0] issue_bin;
  logic [12:0] write_bin;
  logic [2:0]  in_flight;
  logic        enter;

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

  // Write stage: the oldest bin, once its word is read ahead and its place is free
  assign head_free = !occ_valid[q_lm[q_head]] || !q_used[q_head] ||
                     ({1'b0, q_sample[q_head]} < occ_limit[q_lm[q_head]]);
  assign wr_req = load_open && (q_count != 3'd0) && (prefetch_count != 3'd0) && head_free;
  assign wr_macro = q_lm[q_head] ? load_macro1 : load_macro0;
  assign wr_addr = q_addr[q_head];
  assign wr_data = pack(prefetch[prefetch_head]);
  assign written = wr_req && wr_grant;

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
      prefetch_head <= '0;
      load_done <= 1'b0;
    end else begin
      load_done <= written && (write_bin == load_count - 13'd1);
      if (written) begin
        write_bin <= write_bin + 13'd1;
        q_head <= q_head + 2'd1;
        prefetch_head <= prefetch_head + 2'd1;
      end
    end
  end

  // Ring bound and bus depth
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && !run_clear) begin
      assert (ring_words <= RING_BOUND)
        else $error("staging store holds %0d words, over its bound", ring_words);
      assert (!(ring_write && ring_words >= RING_BOUND))
        else $error("staging store written while full");
      assert (!(admit && bus_count == 2'(BUS_DEPTH)))
        else $error("admission with %0d symbols already on the bus", BUS_DEPTH);
    end
  end
`endif

endmodule
