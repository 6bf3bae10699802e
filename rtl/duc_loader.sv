// Subcarrier loader: the sc_ port and the bin writes of the open load
//
// The port flops run on the sample clock. On each smp_tick the core takes the
// beat caught at the last sample edge into a small FIFO and decides sc_ready
// for the period after the next edge, so a beat is only asked for while the
// FIFO can take it and the load has beats left. Each beat's two subcarriers go
// through a short pipeline that computes the bin's word, waits until the word
// no longer holds an unread sample of the macro's earlier transform, and asks
// the scheduler for the macro's port.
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

  input  logic [3:0]           occ_valid,
  input  layout_t [3:0]        occ_layout,
  input  logic [3:0]           occ_lm,
  input  logic [3:0][12:0]     occ_limit,

  output logic                 wr_req,
  output logic [1:0]           wr_macro,
  output logic [10:0]          wr_addr,
  output logic [38:0]          wr_data,
  input  logic                 wr_grant,

  output logic [3:0]           length_toggle
);

  localparam int DEPTH = 4;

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
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [2:0] fifo_count;
  logic       push;
  logic       pop;
  logic [12:0] accepted;
  logic [11:0] beats;
  logic [2:0] count_after;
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
        fifo[fifo_tail] <= {beat_last, beat_data};
        fifo_tail <= fifo_tail + 2'd1;
        accepted <= accepted + 13'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= count_after;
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

  // Bin pipeline: position, key, word, occupancy, write
  logic [12:0] bin;
  logic        half;
  logic        feed;
  logic        advance;
  logic [64:0] head_beat;
  logic [11:0] k;
  logic [11:0] position;
  logic [31:0] subcarrier;

  logic        s1_valid;
  logic [11:0] s1_position;
  logic [38:0] s1_data;
  logic        s2_valid;
  logic [11:0] s2_key;
  logic [38:0] s2_data;
  logic        s3_valid;
  logic [1:0]  s3_macro;
  logic [10:0] s3_addr;
  logic [38:0] s3_data;
  logic        s4_valid;
  logic [1:0]  s4_macro;
  logic [10:0] s4_addr;
  logic [38:0] s4_data;
  logic        s4_used;
  logic [11:0] s4_sample;
  logic        s4_free;
  logic        s4_done;
  word_t       s2_word;
  logic [12:0] held;

  assign head_beat = fifo[fifo_head];
  assign subcarrier = half ? head_beat[63:32] : head_beat[31:0];
  assign k = load_first + bin[11:0];
  assign position = load_layout.size_4096 ? {k[5:0], k[11:6]} : {1'b0, k[5:0], k[10:6]};
  assign s4_free = !occ_valid[s4_macro] || !s4_used || ({1'b0, s4_sample} < occ_limit[s4_macro]);
  assign s4_done = s4_valid && s4_free && wr_grant;
  assign advance = !s4_valid || s4_done;
  assign feed = advance && (fifo_count != 3'd0) && (bin < load_count);
  assign pop = feed && half;
  assign s2_word = key_word(load_layout, s2_key);

  function automatic logic [38:0] pack(input logic [31:0] value);
    logic [IQ_BITS-1:0] i;
    logic [IQ_BITS-1:0] q;
    i = IQ_BITS'(signed'(value[15:0]));
    q = IQ_BITS'(signed'(value[31:16]));
    return 39'({q, i});
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || !load_open) begin
      bin <= '0;
      half <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      held <= '0;
    end else if (advance) begin
      s1_valid <= feed;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      if (feed) begin
        bin <= bin + 13'd1;
        half <= ~half;
      end
      if (s4_done) begin
        held <= held + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_position <= position;
      s1_data <= pack(subcarrier);
      s2_key <= bin_key(load_layout, s1_position);
      s2_data <= s1_data;
      s3_macro <= s2_word.lm ? load_macro1 : load_macro0;
      s3_addr <= physical(load_layout, s2_word);
      s3_data <= s2_data;
      s4_macro <= s3_macro;
      s4_addr <= s3_addr;
      s4_data <= s3_data;
      {s4_used, s4_sample} <= sample_at(occ_layout[s3_macro], occ_lm[s3_macro], s3_addr);
    end
  end

  assign wr_req = s4_valid && s4_free;
  assign wr_macro = s4_macro;
  assign wr_addr = s4_addr;
  assign wr_data = s4_data;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      load_done <= 1'b0;
    end else begin
      load_done <= s4_done && (held == load_count - 13'd1);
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
