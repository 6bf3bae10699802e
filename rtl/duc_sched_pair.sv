// Choice of the two macros for the next load
//
// For each macro we predict when its rows start to free (so that a load can
// trail the readout of the samples in it) and when all of it is free (so that
// the engine can start), from the queued owner and the occupant whose samples
// are still being read. Then we take the pair on which the engine could start
// first, ties to the earlier end of the load and the lower macro numbers.
// Times are in samples, 16 bits, compared through their difference. The
// sequence takes about 40 cycles and runs once a load.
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

  function automatic logic [15:0] latest(input logic [15:0] a, input logic [15:0] b);
    return later_than(a, b) ? a : b;
  endfunction

  // About j / 10: 13 j / 128 reads at most 1.6% late, which a prediction can bear
  function automatic logic [9:0] tenth(input logic [12:0] j);
    logic [16:0] product;
    product = {j, 3'd0} + {1'b0, j, 2'd0} + {4'd0, j};
    return product[16:7];
  endfunction

  typedef enum logic [2:0] {IDLE, TERMS, PAIRS, FINISH} state_t;

  state_t      state;
  logic [3:0]  step;
  logic [3:0][15:0] first_free;
  logic [3:0][15:0] all_free;

  // Term pipeline: a term is (macro, owner or occupant)
  logic        t0_valid;
  logic [1:0]  t0_macro;
  logic [2:0]  t0_slot;
  logic        t1_valid;
  logic [1:0]  t1_macro;
  logic [12:0] t1_low;
  logic [12:0] t1_high;
  logic [15:0] t1_end;
  logic [15:0] t1_location;
  logic        t2_valid;
  logic [1:0]  t2_macro;
  logic [15:0] t2_first_fast;
  logic [15:0] t2_first_slow;
  logic [15:0] t2_all_fast;
  logic [15:0] t2_all_slow;

  layout_t     t0_layout;
  logic        t0_lm;
  logic [12:0] t0_points;
  logic [12:0] t0_low;
  logic [12:0] t0_top;

  always_comb begin
    t0_macro = step[2:1];
    t0_valid = (state == TERMS) && (step[0] ? occ_valid[t0_macro] : owner_valid[t0_macro]);
    t0_slot = step[0] ? occ_slot[t0_macro] : owner_slot[t0_macro];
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

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      t1_valid <= t0_valid;
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_macro <= t0_macro;
    t1_low <= t0_low + {4'd0, slot_free_base[t0_slot]};
    t1_high <= t0_top + {4'd0, slot_free_base[t0_slot]};
    t1_end <= slot_end[t0_slot];
    t1_location <= slot_location[t0_slot];
    t2_macro <= t1_macro;
    t2_first_fast <= t1_end + {6'd0, tenth(t1_low)};
    t2_first_slow <= t1_location + {3'd0, t1_low} - 16'd6144;
    t2_all_fast <= t1_end + {6'd0, tenth(t1_high)};
    t2_all_slow <= t1_location + {3'd0, t1_high} - 16'd6144;
  end

  // Pair pipeline
  logic [1:0]  pa;
  logic [1:0]  pb;
  logic        q0_valid;
  logic [15:0] q0_load_end;
  logic [15:0] q0_all;
  logic [1:0]  q0_a;
  logic [1:0]  q0_b;
  logic        q1_valid;
  logic [15:0] q1_start;
  logic [15:0] q1_load_end;
  logic [1:0]  q1_a;
  logic [1:0]  q1_b;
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
    if (!rst_n || run_clear) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      have_best <= 1'b0;
    end else begin
      done <= 1'b0;
      q0_valid <= 1'b0;
      q1_valid <= q0_valid;
      case (state)
        IDLE: begin
          if (start) begin
            state <= TERMS;
            step <= '0;
            have_best <= 1'b0;
            for (int m = 0; m < 4; m++) begin
              first_free[m] <= now;
              all_free[m] <= now;
            end
          end
        end
        TERMS: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= PAIRS;
            step <= '0;
          end
        end
        PAIRS: begin
          step <= step + 4'd1;
          if (step <= 4'd5) begin
            q0_valid <= 1'b1;
          end
          if (step == 4'd7) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
      if (t2_valid) begin
        first_free[t2_macro] <= latest(first_free[t2_macro], latest(t2_first_fast, t2_first_slow));
        all_free[t2_macro] <= latest(all_free[t2_macro], latest(t2_all_fast, t2_all_slow));
      end
      if (q1_valid) begin
        if (!have_best || later_than(best_start, q1_start) ||
            (best_start == q1_start && later_than(best_load_end, q1_load_end))) begin
          have_best <= 1'b1;
          best_start <= q1_start;
          best_load_end <= q1_load_end;
          early <= later_than(all_free[q1_a], all_free[q1_b]) ? q1_b : q1_a;
          late <= later_than(all_free[q1_a], all_free[q1_b]) ? q1_a : q1_b;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    q0_a <= pa;
    q0_b <= pb;
    q0_load_end <= latest(latest(first_free[pa], first_free[pb]), now) + {4'd0, beats};
    q0_all <= latest(all_free[pa], all_free[pb]);
    q1_a <= q0_a;
    q1_b <= q0_b;
    q1_start <= latest(q0_load_end, q0_all);
    q1_load_end <= q0_load_end;
  end

endmodule
