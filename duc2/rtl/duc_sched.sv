// Scheduler of the transform buffer: symbol order, macro ownership, engine and readout
//
// The earliest symbol is admitted once it is within HORIZON samples and the
// admission queue has room. It takes its carrier's settings into the queue,
// and from then on its beats may enter the staging store. A load opens for
// the oldest admitted symbol when a slot is free, on the two macros where the
// engine could start it first, and the slot copies the queued settings; the
// load then trails the readout of whatever those macros still hold. The
// engine takes loaded symbols in load order once the earlier samples in both
// macros have been read. We own the four transform macros and drive their
// ports from one register each, with the engine first, then the readout,
// then the loader.
module duc_sched
  import duc_pkg::*;
#(
  parameter int IQ_BITS = 18
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run_clear,
  input  logic                       run_start,
  input  logic                       mode_n,
  input  logic signed [31:0]         drain_time,

  input  logic [3:0][11:0]           carrier_first,
  input  logic [3:0][12:0]           carrier_count,
  input  logic [3:0]                 carrier_enable,
  input  logic [3:0]                 carrier_khz15,
  input  logic [3:0][7:0]            carrier_window,

  output logic                       load_open,
  output logic [1:0]                 load_carrier,
  output logic [11:0]                load_first,
  output logic [12:0]                load_count,
  output layout_t                    load_layout,
  output logic [1:0]                 load_macro0,
  output logic [1:0]                 load_macro1,
  input  logic                       load_done,
  output logic [1:0]                 occ_valid,
  output layout_t [1:0]              occ_layout,
  output logic [1:0]                 occ_lm,
  output logic [1:0][12:0]           occ_limit,
  input  logic                       load_wr_req,
  input  logic [1:0]                 load_wr_macro,
  input  logic [10:0]                load_wr_addr,
  input  logic [38:0]                load_wr_data,
  output logic                       load_wr_grant,
  input  logic [3:0]                 length_toggle,
  output logic                       admit,
  output logic [1:0]                 admit_carrier,
  output logic [11:0]                admit_beats,

  output logic                       fft_start,
  output logic                       fft_size_4096,
  output logic [6:0]                 fft_shift,
  input  logic                       fft_rd_valid,
  input  logic                       fft_rd_pass,
  input  logic [11:0]                fft_rd_index,
  output logic [2*IQ_BITS-1:0]       fft_rd_data,
  input  logic                       fft_wr_valid,
  input  logic                       fft_wr_pass,
  input  logic [11:0]                fft_wr_index,
  input  logic [2*IQ_BITS-1:0]       fft_wr_data,

  output logic                       ro_valid,
  output logic [2*IQ_BITS-1:0]       ro_data,
  output logic signed [13:0]         ro_offset,
  output logic [7:0]                 ro_window,
  output logic [8:0]                 ro_prefix,
  output logic                       ro_size_4096,
  output logic                       ro_antenna,
  output logic [12:0]                ro_location,

  output logic [3:0]                 tbuf_ce,
  output logic [3:0]                 tbuf_we,
  output logic [3:0][10:0]           tbuf_addr,
  output logic [3:0][38:0]           tbuf_wdata,
  input  logic [3:0][38:0]           tbuf_rdata,

  output logic [7:0]                 err_toggle
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] QUEUED = 3'd2;
  localparam logic [2:0] RUNNING = 3'd3;
  localparam logic [2:0] READING = 3'd4;

  logic [15:0] now;
  logic [15:0] now_q;
  logic        drain_tick;

  assign now = drain_time[15:0];

  always_ff @(posedge clk) begin
    now_q <= now;
  end

  assign drain_tick = now != now_q;

  // Position in the sample period; the readout leaves two cycles a sample
  // to the loader, which then always gets its two writes.
  logic [3:0] phase;
  logic       issue_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || drain_tick) begin
      phase <= '0;
    end else if (phase != 4'd9) begin
      phase <= phase + 4'd1;
    end
  end

  assign issue_enable = (phase != 4'd2) && (phase != 4'd7);

  // Slot table
  logic [SLOTS-1:0][2:0]  slot_phase;
  layout_t [SLOTS-1:0]    slot_layout;
  logic [SLOTS-1:0][1:0]  slot_macro0;
  logic [SLOTS-1:0][1:0]  slot_macro1;
  logic [SLOTS-1:0][1:0]  slot_carrier;
  logic [SLOTS-1:0][15:0] slot_location;
  logic [SLOTS-1:0][12:0] slot_location_mod;
  logic [SLOTS-1:0][11:0] slot_first;
  logic [SLOTS-1:0][12:0] slot_count;
  logic [SLOTS-1:0][7:0]  slot_window;
  logic [SLOTS-1:0][8:0]  slot_prefix;
  logic [SLOTS-1:0][12:0] slot_span;
  logic [SLOTS-1:0][8:0]  slot_free_base;
  logic [SLOTS-1:0][15:0] slot_end;
  logic [SLOTS-1:0][12:0] done_pos;

  // Macro state: the transform that owns each macro (loading or queued) and
  // the one whose samples it still holds
  logic [3:0]      owner_valid;
  logic [3:0][2:0] owner_slot;
  logic [3:0]      held;
  logic [3:0][2:0] occ_slot;
  logic [3:0]      occ_side;
  logic [3:0][3:0] rotation;

  // Symbol timing
  logic        take;
  logic        next_valid;
  logic [1:0]  next_carrier;
  logic [15:0] next_start;
  logic [12:0] next_start_mod;
  logic        next_size_4096;
  logic [8:0]  next_prefix;
  logic [11:0] next_first;
  logic [12:0] next_count;
  logic [7:0]  next_window;
  logic        next_sent;

  // The queue entry keeps the selection of its admission, so the selection
  // itself is never held.
  duc_sched_timing u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .run_clear      (run_clear),
    .run_start      (run_start),
    .mode_n         (mode_n),
    .carrier_first  (carrier_first),
    .carrier_count  (carrier_count),
    .carrier_enable (carrier_enable),
    .carrier_khz15  (carrier_khz15),
    .carrier_window (carrier_window),
    .opening        (1'b0),
    .take           (take),
    .next_valid     (next_valid),
    .next_carrier   (next_carrier),
    .next_start     (next_start),
    .next_start_mod (next_start_mod),
    .next_size_4096 (next_size_4096),
    .next_prefix    (next_prefix),
    .next_first     (next_first),
    .next_count     (next_count),
    .next_window    (next_window),
    .next_sent      (next_sent)
  );

  // Load opening sequence
  typedef enum logic [3:0] {L_IDLE, L_CREATE, L_PAIR, L_WAIT, L_START, L_END, L_FLAVOUR, L_ASSIGN, L_OPEN,
                            L_QUEUE} load_state_t;

  load_state_t load_state;
  logic [2:0]  new_slot;
  logic        slot_free_any;
  logic [2:0]  free_slot;
  logic        pair_start;
  logic        pair_done;
  logic [1:0]  pair_early;
  logic [1:0]  pair_late;
  logic [15:0] pair_best_start;
  logic [15:0] queue_end;
  logic [3:0]  retry;
  logic        create;
  logic        open_ready;
  logic        stale;
  logic        readout_finished;
  logic [2:0]  readout_finished_slot;
  logic [12:0] run_samples;
  logic [12:0] new_run;

  always_comb begin
    slot_free_any = 1'b0;
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_phase[s] == FREE) begin
        slot_free_any = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  assign new_run = slot_layout[new_slot].size_4096 ? 13'(RUN_4096) : 13'(RUN_2048);

  duc_sched_pair u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .run_clear      (run_clear),
    .start          (pair_start),
    .now            (now),
    .beats          (slot_count[new_slot][12:1]),
    .owner_valid    (owner_valid),
    .owner_slot     (owner_slot),
    .occ_valid      (held),
    .occ_slot       (occ_slot),
    .slot_layout    (slot_layout),
    .slot_macro0    (slot_macro0),
    .slot_location  (slot_location),
    .slot_free_base (slot_free_base),
    .slot_end       (slot_end),
    .done           (pair_done),
    .early          (pair_early),
    .late           (pair_late),
    .best_start     (pair_best_start)
  );

  // Flavour: a transform that will end too early to write its whole span
  // keeps the second half of its samples in one macro.
  function automatic logic later_than(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return !diff[15] && (diff != 16'd0);
  endfunction

  logic [15:0] flavour_start;
  logic [15:0] flavour_end;
  logic [15:0] window_end;
  logic [15:0] window_location;
  logic [15:0] window_rest;
  logic        new_flavour_a;
  layout_t     new_layout;
  logic        a_lm;

  // One step a state: the engine's predicted start, its end, then the flavour
  always_ff @(posedge clk) begin
    if (load_state == L_WAIT) begin
      window_location <= slot_location[new_slot];
      window_rest <= {3'd0, slot_span[new_slot]} - 16'd6144;
    end
    if (load_state == L_START) begin
      window_end <= window_location + window_rest;
      flavour_start <= later_than(queue_end, pair_best_start) ? queue_end : pair_best_start;
    end
    if (load_state == L_END) begin
      flavour_end <= flavour_start + {3'd0, new_run};
    end
    if (load_state == L_FLAVOUR) begin
      new_flavour_a <= slot_layout[new_slot].size_4096 && !later_than(window_end, flavour_end);
    end
  end

  assign a_lm = a_first_lm(slot_first[new_slot]);

  always_comb begin
    new_layout = '0;
    new_layout.size_4096 = slot_layout[new_slot].size_4096;
    new_layout.flavour_a = new_flavour_a;
    if (new_flavour_a) begin
      new_layout.swap = a_lm;
      new_layout.align0 = {1'b0, a_align(slot_first[new_slot])};
      new_layout.align1 = 5'd0;
    end else begin
      new_layout.swap = ~L0_ODD;
      new_layout.align0 = t_align(new_layout.size_4096, slot_first[new_slot]);
      new_layout.align1 = 5'd0;
    end
    new_layout.rot0 = rot_step(rotation[pair_early], new_flavour_a);
    new_layout.rot1 = rot_step(rotation[pair_late], new_flavour_a);
  end

  // Admission queue. An entry leaves in L_ASSIGN, once its slot holds the
  // settings, so the count includes the symbol whose load is opening.
  localparam int ADMIT_DEPTH = 2;

  logic [ADMIT_DEPTH-1:0][1:0]  adm_carrier;
  logic [ADMIT_DEPTH-1:0][11:0] adm_first;
  logic [ADMIT_DEPTH-1:0][11:0] adm_beats;
  logic [ADMIT_DEPTH-1:0][7:0]  adm_window;
  logic [ADMIT_DEPTH-1:0][8:0]  adm_prefix;
  logic [ADMIT_DEPTH-1:0]       adm_size_4096;
  logic [ADMIT_DEPTH-1:0][15:0] adm_start;
  logic [ADMIT_DEPTH-1:0][12:0] adm_start_mod;
  logic                         adm_head;
  logic                         adm_tail;
  logic [1:0]                   adm_count;
  logic                         adm_leave;
  logic signed [15:0]           horizon_diff;
  logic                         in_horizon;
  logic [1:0]                   head_carrier;
  logic [11:0]                  head_first;
  logic [11:0]                  head_beats;
  logic [7:0]                   head_window;
  logic [8:0]                   head_prefix;
  logic                         head_size_4096;
  logic [15:0]                  head_start;
  logic [12:0]                  head_start_mod;

  // The horizon compare is registered. The selection only moves after a take
  // or between tied starts, and next_valid waits four cycles after a take.
  assign horizon_diff = signed'(next_start - now);

  always_ff @(posedge clk) begin
    in_horizon <= horizon_diff <= 16'sd6144;
  end

  assign admit = next_valid && next_sent && in_horizon && (adm_count != 2'(ADMIT_DEPTH));
  assign adm_leave = load_state == L_ASSIGN;
  assign admit_carrier = next_carrier;
  assign admit_beats = next_count[12:1];

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      adm_head <= 1'b0;
      adm_tail <= 1'b0;
      adm_count <= '0;
    end else begin
      if (admit) begin
        adm_tail <= ~adm_tail;
      end
      if (adm_leave) begin
        adm_head <= ~adm_head;
      end
      adm_count <= adm_count + {1'b0, admit} - {1'b0, adm_leave};
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      adm_carrier[adm_tail] <= next_carrier;
      adm_first[adm_tail] <= next_first;
      adm_beats[adm_tail] <= next_count[12:1];
      adm_window[adm_tail] <= next_window;
      adm_prefix[adm_tail] <= next_prefix;
      adm_size_4096[adm_tail] <= next_size_4096;
      adm_start[adm_tail] <= next_start;
      adm_start_mod[adm_tail] <= next_start_mod;
    end
  end

  assign head_carrier = adm_carrier[adm_head];
  assign head_first = adm_first[adm_head];
  assign head_beats = adm_beats[adm_head];
  assign head_window = adm_window[adm_head];
  assign head_prefix = adm_prefix[adm_head];
  assign head_size_4096 = adm_size_4096[adm_head];
  assign head_start = adm_start[adm_head];
  assign head_start_mod = adm_start_mod[adm_head];

  assign open_ready = (adm_count != 2'd0) && slot_free_any;

  // The queue entry takes the selection at the take's own edge, so it holds
  // exactly the settings that made the decision, and the selection needs no
  // hold. Silent symbols are passed over without an entry, but only within
  // HORIZON like a sent one: taken earlier, they let a silent carrier's start
  // run ahead of the drain and its first symbol after a settings transfer
  // miss the transfer.
  assign take = next_valid && ((!next_sent && in_horizon) || admit);
  assign pair_start = load_state == L_PAIR;
  assign create = load_state == L_PAIR && retry == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      load_state <= L_IDLE;
      new_slot <= '0;
      retry <= '0;
    end else begin
      case (load_state)
        L_IDLE: begin
          if (open_ready) begin
            load_state <= L_CREATE;
            new_slot <= free_slot;
          end
        end
        L_CREATE: begin
          load_state <= L_PAIR;
          retry <= '0;
        end
        L_PAIR: begin
          load_state <= L_WAIT;
        end
        L_WAIT: begin
          if (pair_done) begin
            if (owner_valid[pair_early] || owner_valid[pair_late] || stale) begin
              load_state <= L_PAIR;
              retry <= retry + 4'd1;
              if (retry == 4'd15) begin
                retry <= 4'd1;
              end
            end else begin
              load_state <= L_START;
            end
          end
        end
        L_START: begin
          load_state <= L_END;
        end
        L_END: begin
          load_state <= L_FLAVOUR;
        end
        L_FLAVOUR: begin
          load_state <= L_ASSIGN;
        end
        L_ASSIGN: begin
          load_state <= L_OPEN;
        end
        L_OPEN: begin
          if (load_done) begin
            load_state <= L_QUEUE;
          end
        end
        default: begin
          load_state <= L_IDLE;
        end
      endcase
    end
  end

  assign load_open = load_state == L_OPEN;
  assign load_carrier = slot_carrier[new_slot];
  assign load_first = slot_first[new_slot];
  assign load_count = slot_count[new_slot];
  assign load_layout = slot_layout[new_slot];
  assign load_macro0 = slot_macro0[new_slot];
  assign load_macro1 = slot_macro1[new_slot];

  // Engine queue, in load order
  logic [3:0][2:0] queue;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;
  logic [2:0]      head_slot;
  logic            launch;
  logic            launch_q;
  logic            head_ready;
  logic            engine_running;
  logic            engine_finished;
  logic [3:0]      engine_hold;
  logic [3:0]      clear;
  logic [15:0]     head_wait;
  logic [15:0]     head_earliest;
  logic            launch_qq;
  logic            launch_qqq;
  logic [2:0]      running_slot;
  logic [15:0]     head_run;
  logic [15:0]     queue_end_next;
  logic [15:0]     queued_end;
  logic            push_empty_q;
  logic            push_empty_qq;

  // The head may start once the earlier samples in both its macros are read
  // and it would not end more than TAIL_LIMIT ahead of its window. The check
  // takes three registers, so a launch blocks the next three cycles. A push
  // into an empty queue changes the head too, and head_earliest still holds
  // the slot that stood at the queue's head before it for two cycles, so
  // the push blocks the check for those two.
  assign head_slot = queue[queue_head];
  assign head_wait = now - head_earliest;

  logic [15:0] head_location;
  logic [15:0] head_rest;

  always_ff @(posedge clk) begin
    head_location <= slot_location[head_slot];
    head_rest <= {3'd0, slot_span[head_slot]} - 16'(OUTPUT_DEPTH + TAIL_LIMIT) -
                 (slot_layout[head_slot].size_4096 ? 16'(RUN_4096) : 16'(RUN_2048));
    head_earliest <= head_location + head_rest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      head_ready <= 1'b0;
      launch_q <= 1'b0;
      launch_qq <= 1'b0;
      launch_qqq <= 1'b0;
      push_empty_q <= 1'b0;
      push_empty_qq <= 1'b0;
    end else begin
      head_ready <= (queue_count != 3'd0) && clear[slot_macro0[head_slot]] && clear[slot_macro1[head_slot]] &&
                    !head_wait[15] && !launch && !launch_q && !launch_qq && !launch_qqq &&
                    !push_empty_q && !push_empty_qq;
      push_empty_q <= load_state == L_QUEUE && queue_count == 3'd0;
      push_empty_qq <= push_empty_q;
      launch_q <= launch;
      launch_qq <= launch_q;
      launch_qqq <= launch_qq;
    end
  end

  // A queue push and a launch never share a cycle, which keeps queue_end simple.
  assign launch = head_ready && !engine_running && !launch_q && !launch_qq && !launch_qqq && load_state != L_QUEUE;

  // A launch or a released slot during the macro choice changes its inputs,
  // and the choice then runs again.
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || load_state == L_PAIR) begin
      stale <= 1'b0;
    end else if (launch || readout_finished) begin
      stale <= 1'b1;
    end
  end

  // Per slot and logical macro: the readout is past the last sample kept there
  logic [SLOTS-1:0][1:0]  slot_clear;
  logic [SLOTS-1:0][12:0] slot_limit;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [12:0] points;
      logic [13:0] head_needed;
      logic [13:0] all_needed;
      logic [13:0] span;
      logic tail_side;
      points = slot_layout[s].size_4096 ? 13'd4096 : 13'd2048;
      span = {1'b0, slot_span[s]};
      head_needed = {2'd0, points[12:1]} + {5'd0, slot_free_base[s]};
      all_needed = {1'b0, points} + {5'd0, slot_free_base[s]};
      if (head_needed > span) begin
        head_needed = span;
      end
      if (all_needed > span) begin
        all_needed = span;
      end
      tail_side = L0_ODD ^ slot_layout[s].swap;
      for (int v = 0; v < 2; v++) begin
        if (!slot_layout[s].flavour_a && 1'(v) != tail_side) begin
          slot_clear[s][v] <= {1'b0, done_pos[s]} >= head_needed;
        end else begin
          slot_clear[s][v] <= {1'b0, done_pos[s]} >= all_needed;
        end
      end
      if (done_pos[s] == slot_span[s]) begin
        slot_limit[s] <= 13'h1000;
      end else if (done_pos[s] > {4'd0, slot_free_base[s]}) begin
        slot_limit[s] <= done_pos[s] - {4'd0, slot_free_base[s]};
      end else begin
        slot_limit[s] <= '0;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      clear[m] = !held[m] || slot_clear[occ_slot[m]][occ_side[m]];
    end
  end

  // Slots
  logic [12:0] sum_mod;

  assign sum_mod = {6'd0, head_window[7:1]};

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_phase[s] <= FREE;
      end
      owner_valid <= '0;
      held <= '0;
      for (int m = 0; m < 4; m++) begin
        rotation[m] <= '0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_end <= now;
    end else begin
      if (load_state == L_CREATE) begin
        // the symbol's own copy of its carrier's settings
        slot_phase[new_slot] <= LOADING;
        slot_carrier[new_slot] <= head_carrier;
        slot_first[new_slot] <= head_first;
        slot_count[new_slot] <= {head_beats, 1'b0};
        slot_window[new_slot] <= head_window;
        slot_prefix[new_slot] <= head_prefix;
        slot_layout[new_slot] <= '0;
        slot_layout[new_slot].size_4096 <= head_size_4096;
        slot_location[new_slot] <= head_start - {9'd0, head_window[7:1]};
        slot_location_mod[new_slot] <= (head_start_mod >= sum_mod) ? head_start_mod - sum_mod :
                                       head_start_mod + 13'd6144 - sum_mod;
        slot_span[new_slot] <= (head_size_4096 ? 13'd4096 : 13'd2048) + {4'd0, head_prefix} + {5'd0, head_window};
        slot_free_base[new_slot] <= {2'd0, head_window[7:1]} + head_prefix + 9'd64;
        slot_end[new_slot] <= now;
      end
      if (load_state == L_ASSIGN) begin
        slot_layout[new_slot] <= new_layout;
        slot_macro0[new_slot] <= pair_early;
        slot_macro1[new_slot] <= pair_late;
        owner_valid[pair_early] <= 1'b1;
        owner_valid[pair_late] <= 1'b1;
        owner_slot[pair_early] <= new_slot;
        owner_slot[pair_late] <= new_slot;
        rotation[pair_early] <= new_layout.rot0;
        rotation[pair_late] <= new_layout.rot1;
      end
      queue_end <= queue_end_next;
      if (load_state == L_QUEUE) begin
        slot_phase[new_slot] <= QUEUED;
        queue[queue_tail] <= new_slot;
        queue_tail <= queue_tail + 2'd1;
        slot_end[new_slot] <= queued_end;
      end
      if (launch) begin
        slot_phase[head_slot] <= RUNNING;
        slot_end[head_slot] <= head_run;
        queue_head <= queue_head + 2'd1;
        owner_valid[slot_macro0[head_slot]] <= 1'b0;
        owner_valid[slot_macro1[head_slot]] <= 1'b0;
        held[slot_macro0[head_slot]] <= 1'b1;
        held[slot_macro1[head_slot]] <= 1'b1;
        occ_slot[slot_macro0[head_slot]] <= head_slot;
        occ_slot[slot_macro1[head_slot]] <= head_slot;
        occ_side[slot_macro0[head_slot]] <= 1'b0;
        occ_side[slot_macro1[head_slot]] <= 1'b1;
      end
      queue_count <= queue_count + {2'd0, load_state == L_QUEUE} - {2'd0, launch};
      if (engine_finished) begin
        slot_phase[running_slot] <= READING;
      end
      if (readout_finished) begin
        slot_phase[readout_finished_slot] <= FREE;
        for (int m = 0; m < 4; m++) begin
          if (occ_slot[m] == readout_finished_slot && !(launch && (slot_macro0[head_slot] == 2'(m) ||
                                                                   slot_macro1[head_slot] == 2'(m)))) begin
            held[m] <= 1'b0;
          end
        end
      end
    end
  end

  assign run_samples = slot_layout[new_slot].size_4096 ? 13'(RUN_4096) : 13'(RUN_2048);

  // Predicted end of the last transform given to the engine. Both candidates
  // are registered a cycle early; a prediction that has fallen behind the
  // drain follows it, so that the 16-bit difference never wraps.
  logic [15:0] queue_base;

  always_ff @(posedge clk) begin
    head_run <= now + (slot_layout[head_slot].size_4096 ? 16'(RUN_4096) : 16'(RUN_2048));
    queue_base <= later_than(queue_end, now) ? queue_end : now;
    queued_end <= queue_base + {3'd0, run_samples};
  end

  always_comb begin
    queue_end_next = later_than(queue_end, now) ? queue_end : now;
    if (load_state == L_QUEUE) begin
      queue_end_next = queued_end;
    end
    if (launch && later_than(head_run, queue_end)) begin
      queue_end_next = head_run;
    end
    if (run_start) begin
      queue_end_next = 16'(-START_DELAY);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      running_slot <= head_slot;
    end
  end

  // Occupancy of the load's two macros seen by the loader: a word is free
  // once its sample index is below the limit.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      logic [1:0] m;
      logic [2:0] s;
      m = (v == 1) ? slot_macro1[new_slot] : slot_macro0[new_slot];
      s = occ_slot[m];
      occ_valid[v] <= held[m];
      occ_layout[v] <= slot_layout[s];
      occ_lm[v] <= occ_side[m];
      occ_limit[v] <= slot_limit[s];
    end
  end

  // Engine buffer side
  logic        eng_rd_req;
  logic [1:0]  eng_rd_macro;
  logic [10:0] eng_rd_addr;
  logic        eng_wr_req;
  logic [1:0]  eng_wr_macro;
  logic [10:0] eng_wr_addr;
  logic [38:0] eng_wr_data;

  duc_sched_engine #(
    .IQ_BITS (IQ_BITS)
  ) u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_clear     (run_clear),
    .launch        (launch),
    .job_layout    (slot_layout[head_slot]),
    .job_macro0    (slot_macro0[head_slot]),
    .job_macro1    (slot_macro1[head_slot]),
    .job_first     (slot_first[head_slot]),
    .job_count     (slot_count[head_slot]),
    .running       (engine_running),
    .hold          (engine_hold),
    .finished      (engine_finished),
    .fft_start     (fft_start),
    .fft_size_4096 (fft_size_4096),
    .fft_shift     (fft_shift),
    .fft_rd_valid  (fft_rd_valid),
    .fft_rd_pass   (fft_rd_pass),
    .fft_rd_index  (fft_rd_index),
    .fft_rd_data   (fft_rd_data),
    .fft_wr_valid  (fft_wr_valid),
    .fft_wr_pass   (fft_wr_pass),
    .fft_wr_index  (fft_wr_index),
    .fft_wr_data   (fft_wr_data),
    .rd_req        (eng_rd_req),
    .rd_macro      (eng_rd_macro),
    .rd_addr       (eng_rd_addr),
    .wr_req        (eng_wr_req),
    .wr_macro      (eng_wr_macro),
    .wr_addr       (eng_wr_addr),
    .wr_data       (eng_wr_data),
    .ram_rdata     (tbuf_rdata)
  );

  // Readout
  logic        ro_req;
  logic [1:0]  ro_macro;
  logic [10:0] ro_addr;
  logic [3:0]  underrun_toggle;
  logic        create_q;
  logic        create_qq;
  logic [15:0] create_location;
  logic signed [15:0] create_ahead;

  // A new slot may write a location up to drain_time + 6143 - its first location
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      create_q <= 1'b0;
      create_qq <= 1'b0;
    end else begin
      create_q <= create;
      create_qq <= create_q;
    end
    create_location <= slot_location[new_slot];
    create_ahead <= signed'(now + 16'd6143 - create_location);
  end

  duc_readout #(
    .IQ_BITS (IQ_BITS)
  ) u_readout (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_clear         (run_clear),
    .now               (now),
    .drain_tick        (drain_tick),
    .issue_enable      (issue_enable),
    .slot_layout       (slot_layout),
    .slot_macro0       (slot_macro0),
    .slot_macro1       (slot_macro1),
    .slot_location     (slot_location),
    .slot_location_mod (slot_location_mod),
    .slot_window       (slot_window),
    .slot_prefix       (slot_prefix),
    .slot_span         (slot_span),
    .slot_free_base    (slot_free_base),
    .slot_carrier      (slot_carrier),
    .create            (create_qq),
    .create_slot       (new_slot),
    .create_ahead      (create_ahead),
    .readable          (engine_finished),
    .readable_slot     (running_slot),
    .done_pos          (done_pos),
    .finished          (readout_finished),
    .finished_slot     (readout_finished_slot),
    .underrun_toggle   (underrun_toggle),
    .req               (ro_req),
    .req_macro         (ro_macro),
    .req_addr          (ro_addr),
    .ram_rdata         (tbuf_rdata),
    .ro_valid          (ro_valid),
    .ro_data           (ro_data),
    .ro_offset         (ro_offset),
    .ro_window         (ro_window),
    .ro_prefix         (ro_prefix),
    .ro_size_4096      (ro_size_4096),
    .ro_antenna        (ro_antenna),
    .ro_location       (ro_location)
  );

  // Macro ports: engine, then readout, then loader
  logic [3:0] hit_engine_rd;
  logic [3:0] hit_engine_wr;
  logic [3:0] hit_readout;
  logic [3:0] hit_loader;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      hit_engine_rd[m] = eng_rd_req && eng_rd_macro == 2'(m);
      hit_engine_wr[m] = eng_wr_req && eng_wr_macro == 2'(m);
      hit_readout[m] = ro_req && ro_macro == 2'(m);
      hit_loader[m] = load_wr_req && load_wr_macro == 2'(m) && !engine_hold[m] &&
                      !hit_engine_rd[m] && !hit_engine_wr[m] && !hit_readout[m];
    end
  end

  assign load_wr_grant = |hit_loader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbuf_ce <= '0;
      tbuf_we <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        tbuf_ce[m] <= hit_engine_rd[m] | hit_engine_wr[m] | hit_readout[m] | hit_loader[m];
        tbuf_we[m] <= hit_engine_wr[m] | hit_loader[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (hit_engine_rd[m]) begin
        tbuf_addr[m] <= eng_rd_addr;
      end else if (hit_engine_wr[m]) begin
        tbuf_addr[m] <= eng_wr_addr;
        tbuf_wdata[m] <= eng_wr_data;
      end else if (hit_readout[m]) begin
        tbuf_addr[m] <= ro_addr;
      end else if (hit_loader[m]) begin
        tbuf_addr[m] <= load_wr_addr;
        tbuf_wdata[m] <= load_wr_data;
      end
    end
  end

  // Each engine cycle's read and write are in different macros, and the
  // readout never meets the engine.
  always_ff @(posedge clk) begin
    if (rst_n && !run_clear) begin
      assert (!(eng_rd_req && eng_wr_req && eng_rd_macro == eng_wr_macro))
        else $error("engine read and write both in macro %0d", eng_rd_macro);
      assert (!(ro_req && engine_hold[ro_macro]))
        else $error("readout reads macro %0d while the engine holds it", ro_macro);
      assert (!eng_rd_req || engine_hold[eng_rd_macro])
        else $error("engine reads a macro outside its pair");
      assert (!eng_wr_req || engine_hold[eng_wr_macro])
        else $error("engine writes a macro outside its pair");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_toggle <= '0;
    end else begin
      err_toggle <= {length_toggle, underrun_toggle};
    end
  end

endmodule
