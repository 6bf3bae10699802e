// Choice of the two macros for the next load
//
// For each macro we predict when its rows start to free (so that a load can
// trail the readout of the samples in it) and when all of it is free (so that
// the engine can start), from the queued owner and the occupant whose samples
// are still being read. Then we take the pair on which the engine could start
// first, ties to the earlier end of the load and the lower macro numbers.
// Times are in samples, 16 bits, compared through their difference. The
// choice runs once a load and has plenty of time, so each pipeline stage does
// a single addition or comparison.
module duc_sched_pair
  import duc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run_clear,
  input  logic                       start,
  input  logic [15:0]                now,
  input  logic [11:0]                beats,

  input  logic [3:0]                 owner_valid,
  input  logic [3:0][2:0]            owner_slot,
  input  logic [3:0]                 occ_valid,
  input  logic [3:0][2:0]            occ_slot,

  input  layout_t [SLOTS-1:0]        slot_layout,
  input  logic [SLOTS-1:0][1:0]      slot_macro0,
  input  logic [SLOTS-1:0][15:0]     slot_location,
  input  logic [SLOTS-1:0][8:0]      slot_free_base,
  input  logic [SLOTS-1:0][15:0]     slot_end,

  output logic                       done,
  output logic [1:0]                 early,
  output logic [1:0]                 late,
  output logic [15:0]                best_start
);

  function automatic logic later_than(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return !diff[15] && (diff != 16'd0);
  endfunction

  // About j / 10: 13 j / 128 reads at most 1.6% late, which a prediction can bear
  function automatic logic [9:0] tenth(input logic [12:0] j);
    logic [16:0] product;
    product = {j, 3'd0} + {1'b0, j, 2'd0} + {4'd0, j};
    return product[16:7];
  endfunction

  typedef enum logic [1:0] {IDLE, TERMS, PAIRS, FINISH} state_t;

  state_t           state;
  logic [4:0]       step;
  logic [3:0][15:0] first_free;
  logic [3:0][15:0] all_free;

  // Terms: a term is (macro, owner or occupant), one every step
  logic        t0_valid;
  logic [1:0]  t0_macro;
  logic [2:0]  t0_slot;
  layout_t     t0_layout;
  logic        t0_lm;
  logic [12:0] t0_points;
  logic [12:0] t0_low;
  logic [12:0] t0_top;

  // A term every third step, so that each accumulation is written before the
  // next term of its macro reads it
  logic [3:0] term;
  logic [1:0] third;

  always_comb begin
    t0_macro = term[2:1];
    t0_valid = (state == TERMS) && !term[3] && (third == 2'd0) && (term[0] ? occ_valid[t0_macro] : owner_valid[t0_macro]);
    t0_slot = term[0] ? occ_slot[t0_macro] : owner_slot[t0_macro];
    t0_layout = slot_layout[t0_slot];
    t0_lm = slot_macro0[t0_slot] != t0_macro;
    t0_points = t0_layout.size_4096 ? 13'd4096 : 13'd2048;
    if (t0_layout.flavour_a) begin
      t0_low = 13'd0;
      t0_top = t0_points - 13'd1;
    end else if (t0_lm == (L0_ODD ^ t0_layout.swap)) begin
      t0_low = {1'b0, t0_points[12:1]};
      t0_top = t0_points - 13'd1;
    end else begin
      t0_low = 13'd0;
      t0_top = {1'b0, t0_points[12:1]} - 13'd1;
    end
  end

  // t1: positions of the first and last sample; t2: their tenths and their
  // drain times; t3: times by the readout; t4: the later of each pair
  logic [5:0]  tv;
  logic [1:0]  t1_macro;
  logic [12:0] t1_low;
  logic [12:0] t1_high;
  logic [15:0] t1_end;
  logic [15:0] t1_location;
  logic [1:0]  t2_macro;
  logic [9:0]  t2_low_tenth;
  logic [9:0]  t2_high_tenth;
  logic [15:0] t2_first_slow;
  logic [15:0] t2_all_slow;
  logic [15:0] t2_end;
  logic [1:0]  t3_macro;
  logic [15:0] t3_first_fast;
  logic [15:0] t3_first_slow;
  logic [15:0] t3_all_fast;
  logic [15:0] t3_all_slow;
  logic [1:0]  t4_macro;
  logic [15:0] t4_first;
  logic [15:0] t4_all;
  logic [1:0]  t5_macro;
  logic [15:0] t5_first;
  logic [15:0] t5_all;
  logic [15:0] t5_first_now;
  logic [15:0] t5_all_now;
  logic [1:0]  t6_macro;
  logic [15:0] t6_first;
  logic [15:0] t6_all;
  logic        t6_first_later;
  logic        t6_all_later;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      tv <= '0;
    end else begin
      tv <= {tv[4:0], t0_valid};
    end
  end

  always_ff @(posedge clk) begin
    t1_macro <= t0_macro;
    t1_low <= t0_low + {4'd0, slot_free_base[t0_slot]};
    t1_high <= t0_top + {4'd0, slot_free_base[t0_slot]};
    t1_end <= slot_end[t0_slot];
    t1_location <= slot_location[t0_slot];
    t2_macro <= t1_macro;
    t2_low_tenth <= tenth(t1_low);
    t2_high_tenth <= tenth(t1_high);
    t2_first_slow <= t1_location + {3'd0, t1_low} - 16'd6144;
    t2_all_slow <= t1_location + {3'd0, t1_high} - 16'd6144;
    t2_end <= t1_end;
    t3_macro <= t2_macro;
    t3_first_fast <= t2_end + {6'd0, t2_low_tenth};
    t3_all_fast <= t2_end + {6'd0, t2_high_tenth};
    t3_first_slow <= t2_first_slow;
    t3_all_slow <= t2_all_slow;
    t4_macro <= t3_macro;
    t4_first <= later_than(t3_first_fast, t3_first_slow) ? t3_first_fast : t3_first_slow;
    t4_all <= later_than(t3_all_fast, t3_all_slow) ? t3_all_fast : t3_all_slow;
    t5_macro <= t4_macro;
    t5_first <= t4_first;
    t5_all <= t4_all;
    t5_first_now <= first_free[t4_macro];
    t5_all_now <= all_free[t4_macro];
    t6_macro <= t5_macro;
    t6_first <= t5_first;
    t6_all <= t5_all;
    t6_first_later <= later_than(t5_first, t5_first_now);
    t6_all_later <= later_than(t5_all, t5_all_now);
  end

  // Pairs: q1 the two macros' times, q2 the later of each, q3 the load's
  // start against now, q4 its end, q5 the engine's start
  logic [1:0]  pa;
  logic [1:0]  pb;
  logic [4:0]  qv;
  logic [1:0]  q1_a;
  logic [1:0]  q1_b;
  logic [15:0] q1_first_a;
  logic [15:0] q1_first_b;
  logic [15:0] q1_all_a;
  logic [15:0] q1_all_b;
  logic [1:0]  q2_a;
  logic [1:0]  q2_b;
  logic [15:0] q2_first;
  logic [15:0] q2_all;
  logic        q2_swap;
  logic [1:0]  q3_a;
  logic [1:0]  q3_b;
  logic [15:0] q3_load_start;
  logic [15:0] q3_all;
  logic        q3_swap;
  logic [1:0]  q4_a;
  logic [1:0]  q4_b;
  logic [15:0] q4_load_end;
  logic [15:0] q4_all;
  logic        q4_swap;
  logic [1:0]  q5_a;
  logic [1:0]  q5_b;
  logic [15:0] q5_load_end;
  logic [15:0] q5_start;
  logic        q5_swap;
  logic        have_best;
  logic [15:0] best_load_end;

  always_comb begin
    case (step[2:0])
      3'd0: begin pa = 2'd0; pb = 2'd1; end
      3'd1: begin pa = 2'd0; pb = 2'd2; end
      3'd2: begin pa = 2'd0; pb = 2'd3; end
      3'd3: begin pa = 2'd1; pb = 2'd2; end
      3'd4: begin pa = 2'd1; pb = 2'd3; end
      default: begin pa = 2'd2; pb = 2'd3; end
    endcase
  end

  always_ff @(posedge clk) begin
    q1_a <= pa;
    q1_b <= pb;
    q1_first_a <= first_free[pa];
    q1_first_b <= first_free[pb];
    q1_all_a <= all_free[pa];
    q1_all_b <= all_free[pb];
    q2_a <= q1_a;
    q2_b <= q1_b;
    q2_first <= later_than(q1_first_a, q1_first_b) ? q1_first_a : q1_first_b;
    q2_all <= later_than(q1_all_a, q1_all_b) ? q1_all_a : q1_all_b;
    q2_swap <= later_than(q1_all_a, q1_all_b);
    q3_a <= q2_a;
    q3_b <= q2_b;
    q3_load_start <= later_than(q2_first, now) ? q2_first : now;
    q3_all <= q2_all;
    q3_swap <= q2_swap;
    q4_a <= q3_a;
    q4_b <= q3_b;
    q4_load_end <= q3_load_start + {4'd0, beats};
    q4_all <= q3_all;
    q4_swap <= q3_swap;
    q5_a <= q4_a;
    q5_b <= q4_b;
    q5_load_end <= q4_load_end;
    q5_start <= later_than(q4_load_end, q4_all) ? q4_load_end : q4_all;
    q5_swap <= q4_swap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
      qv <= '0;
      have_best <= 1'b0;
    end else begin
      done <= 1'b0;
      qv <= {qv[3:0], state == PAIRS && step <= 5'd5};
      case (state)
        IDLE: begin
          if (start) begin
            state <= TERMS;
            step <= '0;
            term <= '0;
            third <= '0;
            have_best <= 1'b0;
            for (int m = 0; m < 4; m++) begin
              first_free[m] <= now;
              all_free[m] <= now;
            end
          end
        end
        TERMS: begin
          third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
          if (third == 2'd2) begin
            term <= term + 4'd1;
          end
          if (term == 4'd10) begin
            state <= PAIRS;
            step <= '0;
          end
        end
        PAIRS: begin
          step <= step + 5'd1;
          if (step == 5'd11) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
      if (tv[5]) begin
        if (t6_first_later) begin
          first_free[t6_macro] <= t6_first;
        end
        if (t6_all_later) begin
          all_free[t6_macro] <= t6_all;
        end
      end
      if (qv[4]) begin
        if (!have_best || later_than(best_start, q5_start) ||
            (best_start == q5_start && later_than(best_load_end, q5_load_end))) begin
          have_best <= 1'b1;
          best_start <= q5_start;
          best_load_end <= q5_load_end;
          early <= q5_swap ? q5_b : q5_a;
          late <= q5_swap ? q5_a : q5_b;
        end
      end
    end
  end

endmodule
