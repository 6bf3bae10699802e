// Readout of finished transforms into duc_window, in output-time order
//
// Every transform slot keeps its next readout position j and a count `ahead`
// of how far the output buffer lets it write: the sample at location L may be
// sent while L <= drain_time + 6142 (a few samples less in practice). The slot to issue in each cycle is chosen
// one cycle before, as the oldest slot that will still be allowed to send; its
// sample goes through the address maps to its macro and comes back two cycles
// after the request. A sample that can no longer reach the output buffer
// before the drain is read and dropped, and the slot's carrier gets one
// underrun toggle. A word counts as read, and may be reloaded, from the cycle
// its read goes to the macro, not from its issue. Two cycles of every sample
// issue nothing, which leaves the loader two port cycles.
module duc_readout
  import duc_pkg::*;
#(
  parameter int IQ_BITS = 18
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run_clear,
  input  logic [15:0]                now,
  input  logic                       drain_tick,
  input  logic                       issue_enable,

  input  layout_t [SLOTS-1:0]        slot_layout,
  input  logic [SLOTS-1:0][1:0]      slot_macro0,
  input  logic [SLOTS-1:0][1:0]      slot_macro1,
  input  logic [SLOTS-1:0][15:0]     slot_location,
  input  logic [SLOTS-1:0][12:0]     slot_location_mod,
  input  logic [SLOTS-1:0][7:0]      slot_window,
  input  logic [SLOTS-1:0][8:0]      slot_prefix,
  input  logic [SLOTS-1:0][12:0]     slot_span,
  input  logic [SLOTS-1:0][8:0]      slot_free_base,
  input  logic [SLOTS-1:0][1:0]      slot_carrier,

  input  logic                       create,
  input  logic [2:0]                 create_slot,
  input  logic signed [15:0]         create_ahead,
  input  logic                       readable,
  input  logic [2:0]                 readable_slot,
  output logic [SLOTS-1:0][12:0]     done_pos,
  output logic                       finished,
  output logic [2:0]                 finished_slot,
  output logic [3:0]                 underrun_toggle,

  output logic                       req,
  output logic [1:0]                 req_macro,
  output logic [10:0]                req_addr,
  input  logic [3:0][38:0]           ram_rdata,

  output logic                       ro_valid,
  output logic [2*IQ_BITS-1:0]       ro_data,
  output logic signed [13:0]         ro_offset,
  output logic [7:0]                 ro_window,
  output logic [8:0]                 ro_prefix,
  output logic                       ro_size_4096,
  output logic                       ro_antenna,
  output logic [12:0]                ro_location
);

  localparam logic signed [15:0] LATE = 16'(6143 - PIPE_SAMPLES);

  // Slot state and flags of its counters
  logic [SLOTS-1:0]              exists;
  logic [SLOTS-1:0]              active;
  logic [SLOTS-1:0]              late_seen;
  logic [SLOTS-1:0][12:0]        issue_pos;
  logic signed [SLOTS-1:0][15:0] ahead;
  logic [SLOTS-1:0]              at_end;
  logic [SLOTS-1:0]              near_end;
  logic [SLOTS-1:0]              room;
  logic [SLOTS-1:0]              full;
  logic [SLOTS-1:0]              late_now;
  logic [SLOTS-1:0][SLOTS-1:0]   older;
  logic [SLOTS-1:0]              sel;
  logic [SLOTS-1:0]              issuing;
  logic [SLOTS-1:0]              eligible_next;
  logic [SLOTS-1:0]              sel_next;
  logic [SLOTS-1:0]              active_next;
  logic [2:0]                    pick;

  assign issuing = issue_enable ? sel : '0;

  // The flags are one cycle behind the counter, and a slot chosen now issues
  // in the next cycle, so room asks for four samples where one would do.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      active_next[s] = (active[s] || (readable && readable_slot == 3'(s))) &&
                       !(finished && finished_slot == 3'(s));
      eligible_next[s] = active_next[s] && !(issuing[s] ? near_end[s] : at_end[s]) &&
                         (room[s] || late_now[s]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int x = 0; x < SLOTS; x++) begin
        blocked = blocked | (eligible_next[x] & older[x][s]);
      end
      sel_next[s] = eligible_next[s] & ~blocked;
    end
    pick = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (sel[s]) begin
        pick = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      exists <= '0;
      active <= '0;
      late_seen <= '0;
      sel <= '0;
      older <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        issue_pos[s] <= '0;
        ahead[s] <= '0;
      end
      at_end <= '0;
      near_end <= '0;
      room <= '0;
      full <= '0;
      late_now <= '0;
    end else begin
      sel <= sel_next;
      active <= active_next;
      for (int s = 0; s < SLOTS; s++) begin
        logic signed [15:0] next;
        logic signed [1:0] step;
        logic [12:0] pos;
        // one adder for the drain's tick and the issue together
        case ({drain_tick && !full[s], issuing[s]})
          2'b10: step = 2'sd1;
          2'b01: step = -2'sd1;
          default: step = 2'sd0;
        endcase
        next = signed'(ahead[s]) + 16'(step);
        pos = issue_pos[s];
        if (issuing[s]) begin
          pos = pos + 13'd1;
        end
        if (create && create_slot == 3'(s)) begin
          next = create_ahead;
          pos = '0;
        end
        ahead[s] <= next;
        full[s] <= signed'(ahead[s]) >= 16'sh7ff0;
        issue_pos[s] <= pos;
        at_end[s] <= pos == slot_span[s];
        near_end[s] <= pos + 13'd1 == slot_span[s];
        // a new slot's flags wait for its own count
        if (create && create_slot == 3'(s)) begin
          room[s] <= 1'b0;
          late_now[s] <= 1'b0;
        end else begin
          room[s] <= signed'(ahead[s]) >= 16'sd4;
          late_now[s] <= signed'(ahead[s]) >= LATE;
        end
        if (exists[s] && !late_seen[s] && late_now[s]) begin
          late_seen[s] <= 1'b1;
        end
      end
      if (create) begin
        exists[create_slot] <= 1'b1;
        late_seen[create_slot] <= 1'b0;
      end
      if (readable) begin
        for (int x = 0; x < SLOTS; x++) begin
          older[readable_slot][x] <= 1'b0;
          older[x][readable_slot] <= (3'(x) != readable_slot);
        end
      end
      if (finished) begin
        exists[finished_slot] <= 1'b0;
      end
    end
  end

  // One underrun toggle a late symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_toggle <= '0;
    end else if (!run_clear) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (exists[s] && !late_seen[s] && late_now[s]) begin
          underrun_toggle[slot_carrier[s]] <= ~underrun_toggle[slot_carrier[s]];
        end
      end
    end
  end

  // Issue: slot parameters are taken here and travel with the sample
  logic        p1_valid;
  logic        p1_skip;
  logic [2:0]  p1_slot;
  logic [12:0] p1_pos;
  layout_t     p1_layout;
  logic [8:0]  p1_free_base;
  logic [12:0] p1_location_mod;
  logic [7:0]  p1_window;
  logic [12:0] p1_span;
  logic [1:0]  p1_macro0;
  logic [1:0]  p1_macro1;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= |issuing;
    end
  end

  always_ff @(posedge clk) begin
    p1_slot <= pick;
    p1_pos <= issue_pos[pick];
    p1_skip <= late_now[pick];
    p1_layout <= slot_layout[pick];
    p1_free_base <= slot_free_base[pick];
    p1_location_mod <= slot_location_mod[pick];
    p1_window <= slot_window[pick];
    p1_span <= slot_span[pick];
    p1_macro0 <= slot_macro0[pick];
    p1_macro1 <= slot_macro1[pick];
  end

  // Sample index m = (j - free base) mod N, offset u = j - W/2
  logic [12:0] p1_sample;
  logic [13:0] p1_place;

  assign p1_sample = p1_pos - {4'd0, p1_free_base};
  assign p1_place = {1'b0, p1_location_mod} + {1'b0, p1_pos};

  logic        p2_valid;
  logic        p2_skip;
  logic        p2_last;
  logic [2:0]  p2_slot;
  logic [12:0] p2_pos;
  logic [11:0] p2_key;
  layout_t     p2_layout;
  logic [1:0]  p2_macro0;
  logic [1:0]  p2_macro1;
  logic [12:0] p2_location;
  logic signed [13:0] p2_offset;
  logic        p3_valid;
  logic        p3_skip;
  logic        p3_last;
  logic [2:0]  p3_slot;
  logic [12:0] p3_pos;
  word_t       p3_word;
  logic [3:0]  p3_rot0;
  logic [3:0]  p3_rot1;
  logic [1:0]  p3_macro0;
  logic [1:0]  p3_macro1;
  logic [12:0] p3_location;
  logic signed [13:0] p3_offset;
  logic        p4_valid;
  logic        p4_skip;
  logic        p4_last;
  logic [2:0]  p4_slot;
  logic [12:0] p4_pos;
  logic [1:0]  p4_macro;
  logic [10:0] p4_addr;
  logic [12:0] p4_location;
  logic signed [13:0] p4_offset;
  layout_t     p3_job;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_comb begin
    p3_job = '0;
    p3_job.rot0 = p3_rot0;
    p3_job.rot1 = p3_rot1;
  end

  always_ff @(posedge clk) begin
    p2_skip <= p1_skip;
    p2_last <= (p1_pos + 13'd1) == p1_span;
    p2_slot <= p1_slot;
    p2_pos <= p1_pos;
    p2_key <= sample_key(p1_layout, p1_layout.size_4096 ? p1_sample[11:0] : {1'b0, p1_sample[10:0]});
    p2_layout <= p1_layout;
    p2_macro0 <= p1_macro0;
    p2_macro1 <= p1_macro1;
    p2_location <= (p1_place >= 14'd6144) ? 13'(p1_place - 14'd6144) : p1_place[12:0];
    p2_offset <= signed'({1'b0, p1_pos}) - signed'({6'd0, p1_window[7:1]});
    p3_skip <= p2_skip;
    p3_last <= p2_last;
    p3_slot <= p2_slot;
    p3_pos <= p2_pos;
    p3_word <= key_word(p2_layout, p2_key);
    p3_rot0 <= p2_layout.rot0;
    p3_rot1 <= p2_layout.rot1;
    p3_macro0 <= p2_macro0;
    p3_macro1 <= p2_macro1;
    p3_location <= p2_location;
    p3_offset <= p2_offset;
    p4_skip <= p3_skip;
    p4_last <= p3_last;
    p4_slot <= p3_slot;
    p4_pos <= p3_pos;
    p4_macro <= p3_word.lm ? p3_macro1 : p3_macro0;
    p4_addr <= physical(p3_job, p3_word);
    p4_location <= p3_location;
    p4_offset <= p3_offset;
  end

  // Request: the port register takes it at the end of this cycle
  assign req = p4_valid && !p4_skip;
  assign req_macro = p4_macro;
  assign req_addr = p4_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      for (int s = 0; s < SLOTS; s++) begin
        done_pos[s] <= '0;
      end
    end else begin
      if (create) begin
        done_pos[create_slot] <= '0;
      end
      if (p4_valid) begin
        done_pos[p4_slot] <= p4_pos + 13'd1;
      end
    end
  end

  // Data two cycles after the request; the slot is released with its last sample
  logic        p5_valid;
  logic        p5_send;
  logic        p5_last;
  logic [1:0]  p5_macro;
  logic [2:0]  p5_slot;
  logic [12:0] p5_location;
  logic signed [13:0] p5_offset;
  logic        p6_valid;
  logic        p6_send;
  logic        p6_last;
  logic [1:0]  p6_macro;
  logic [2:0]  p6_slot;
  logic [12:0] p6_location;
  logic signed [13:0] p6_offset;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      ro_valid <= 1'b0;
      finished <= 1'b0;
      finished_slot <= '0;
    end else begin
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      ro_valid <= p6_valid && p6_send;
      finished <= p6_valid && p6_last;
      finished_slot <= p6_slot;
    end
  end

  always_ff @(posedge clk) begin
    p5_send <= !p4_skip;
    p5_last <= p4_last;
    p5_macro <= p4_macro;
    p5_slot <= p4_slot;
    p5_location <= p4_location;
    p5_offset <= p4_offset;
    p6_send <= p5_send;
    p6_last <= p5_last;
    p6_macro <= p5_macro;
    p6_slot <= p5_slot;
    p6_location <= p5_location;
    p6_offset <= p5_offset;
    ro_data <= ram_rdata[p6_macro][2*IQ_BITS-1:0];
    ro_offset <= p6_offset;
    ro_window <= slot_window[p6_slot];
    ro_prefix <= slot_prefix[p6_slot];
    ro_size_4096 <= slot_layout[p6_slot].size_4096;
    ro_antenna <= slot_carrier[p6_slot][1];
    ro_location <= p6_location;
  end

  // Every sample sent lies inside the output buffer's writable window
  logic signed [15:0] p1_lead;

  assign p1_lead = signed'(slot_location[p1_slot] + {3'd0, p1_pos} - now);

  always_ff @(posedge clk) begin
    if (rst_n && !run_clear && p1_valid && !p1_skip) begin
      assert (p1_lead > 16'sd0 && p1_lead < 16'sd6144)
        else $error("readout sends location %0d samples ahead of the drain", p1_lead);
    end
  end

endmodule
