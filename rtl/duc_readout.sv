// Readout of finished transforms into duc_window, in output-time order
//
// Every transform slot keeps its next readout position j and a count `ahead`
// of how far the output buffer lets it write: the sample at location L may be
// sent while L <= drain_time + 6142. Each cycle the oldest slot that may send
// issues one sample; it goes through the address maps to its macro and comes
// back two cycles after the request. A sample that can no longer reach the
// output buffer before the drain is read and dropped, and the slot's carrier
// gets one underrun toggle. A word counts as read, and may be reloaded, from
// the cycle its read goes to the macro, not from its issue. Two cycles of
// every sample issue nothing, which leaves the loader two port cycles.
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

  localparam logic signed [15:0] LIMIT = 16'sd6143;
  localparam logic signed [15:0] LATE = 16'(6143 - PIPE_SAMPLES);

  // Slot state
  logic [SLOTS-1:0]              exists;
  logic [SLOTS-1:0]              active;
  logic [SLOTS-1:0]              late_seen;
  logic [SLOTS-1:0][12:0]        issue_pos;
  logic signed [SLOTS-1:0][15:0] ahead;
  logic [SLOTS-1:0][SLOTS-1:0]   older;
  logic [SLOTS-1:0]              eligible;
  logic [SLOTS-1:0]              late;
  logic [SLOTS-1:0]              select;
  logic [2:0]                    pick;
  logic                          issue;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      late[s] = ahead[s] >= LATE;
      eligible[s] = active[s] && (issue_pos[s] != slot_span[s]) && (ahead[s] > 16'sd0);
    end
    for (int s = 0; s < SLOTS; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int x = 0; x < SLOTS; x++) begin
        blocked = blocked | (eligible[x] & older[x][s]);
      end
      select[s] = eligible[s] & ~blocked;
    end
    pick = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (select[s]) begin
        pick = 3'(s);
      end
    end
  end

  assign issue = issue_enable && (|select);

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      exists <= '0;
      active <= '0;
      late_seen <= '0;
      underrun_toggle <= underrun_toggle;
      for (int s = 0; s < SLOTS; s++) begin
        issue_pos[s] <= '0;
        ahead[s] <= '0;
      end
      older <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic signed [15:0] next;
        next = ahead[s];
        if (drain_tick && ahead[s] != 16'sh7fff) begin
          next = next + 16'sd1;
        end
        if (issue && pick == 3'(s)) begin
          next = next - 16'sd1;
          issue_pos[s] <= issue_pos[s] + 13'd1;
        end
        ahead[s] <= next;
        if (exists[s] && !late_seen[s] && late[s]) begin
          late_seen[s] <= 1'b1;
          underrun_toggle[slot_carrier[s]] <= ~underrun_toggle[slot_carrier[s]];
        end
      end
      if (create) begin
        exists[create_slot] <= 1'b1;
        active[create_slot] <= 1'b0;
        late_seen[create_slot] <= 1'b0;
        issue_pos[create_slot] <= '0;
        ahead[create_slot] <= signed'(now + 16'(LIMIT) - slot_location[create_slot]);
      end
      if (readable) begin
        active[readable_slot] <= 1'b1;
        for (int x = 0; x < SLOTS; x++) begin
          older[readable_slot][x] <= 1'b0;
          older[x][readable_slot] <= (3'(x) != readable_slot);
        end
      end
      if (finished) begin
        exists[finished_slot] <= 1'b0;
        active[finished_slot] <= 1'b0;
      end
    end
  end

  // Issue stage registers
  logic        p1_valid;
  logic        p1_skip;
  logic [2:0]  p1_slot;
  logic [12:0] p1_pos;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    p1_slot <= pick;
    p1_pos <= issue_pos[pick];
    p1_skip <= late[pick];
  end

  // Sample index m = (j - free base) mod N, offset u = j - W/2
  layout_t     p1_layout;
  logic [12:0] p1_sample;
  logic [13:0] p1_place;

  assign p1_layout = slot_layout[p1_slot];
  assign p1_sample = p1_pos - {4'd0, slot_free_base[p1_slot]};
  assign p1_place = {1'b0, slot_location_mod[p1_slot]} + {1'b0, p1_pos};

  logic        p2_valid;
  logic        p2_skip;
  logic        p2_last;
  logic [2:0]  p2_slot;
  logic [12:0] p2_pos;
  logic [11:0] p2_key;
  logic [12:0] p2_location;
  logic signed [13:0] p2_offset;
  logic        p3_valid;
  logic        p3_skip;
  logic        p3_last;
  logic [2:0]  p3_slot;
  logic [12:0] p3_pos;
  word_t       p3_word;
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

  always_ff @(posedge clk) begin
    p2_skip <= p1_skip;
    p2_last <= (p1_pos + 13'd1) == slot_span[p1_slot];
    p2_slot <= p1_slot;
    p2_pos <= p1_pos;
    p2_key <= sample_key(p1_layout, p1_layout.size_4096 ? p1_sample[11:0] : {1'b0, p1_sample[10:0]});
    p2_location <= (p1_place >= 14'd6144) ? 13'(p1_place - 14'd6144) : p1_place[12:0];
    p2_offset <= signed'({1'b0, p1_pos}) - signed'({6'd0, slot_window[p1_slot][7:1]});
    p3_skip <= p2_skip;
    p3_last <= p2_last;
    p3_slot <= p2_slot;
    p3_pos <= p2_pos;
    p3_word <= key_word(slot_layout[p2_slot], p2_key);
    p3_location <= p2_location;
    p3_offset <= p2_offset;
    p4_skip <= p3_skip;
    p4_last <= p3_last;
    p4_slot <= p3_slot;
    p4_pos <= p3_pos;
    p4_macro <= p3_word.lm ? slot_macro1[p3_slot] : slot_macro0[p3_slot];
    p4_addr <= physical(slot_layout[p3_slot], p3_word);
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
      finished <= 1'b0;
      finished_slot <= '0;
    end else begin
      finished <= p4_valid && p4_last;
      finished_slot <= p4_slot;
      if (create) begin
        done_pos[create_slot] <= '0;
      end
      if (p4_valid) begin
        done_pos[p4_slot] <= p4_pos + 13'd1;
      end
    end
  end

  // Data two cycles after the request
  logic        p5_valid;
  logic [1:0]  p5_macro;
  logic [2:0]  p5_slot;
  logic [12:0] p5_location;
  logic signed [13:0] p5_offset;
  logic        p6_valid;
  logic [1:0]  p6_macro;
  logic [2:0]  p6_slot;
  logic [12:0] p6_location;
  logic signed [13:0] p6_offset;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      ro_valid <= 1'b0;
    end else begin
      p5_valid <= req;
      p6_valid <= p5_valid;
      ro_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    p5_macro <= p4_macro;
    p5_slot <= p4_slot;
    p5_location <= p4_location;
    p5_offset <= p4_offset;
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
