// Engine launch margin of duc_sched, bound into every instance (review case G8)
//
// The scheduler's launch check reads head_earliest, which follows the queue's
// head slot two cycles late, and head_ready adds a third. We compute the
// earliest time of the slot that is at the head in the launch cycle itself,
// with the scheduler's formula, and report every launch that comes before it.
// The same sum taken two cycles back must equal head_earliest in every cycle,
// which keeps the formula here tied to the RTL's.
module launch_probe
  import duc_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       run_clear,
  input logic [15:0]                now,
  input logic                       launch,
  input logic                       engine_running,
  input logic [15:0]                head_earliest,
  input logic [3:0][2:0]            queue,
  input logic [1:0]                 queue_head,
  input logic [2:0]                 queue_count,
  input logic                       push,
  input logic [2:0]                 new_slot,
  input layout_t [SLOTS-1:0]        slot_layout,
  input logic [SLOTS-1:0][15:0]     slot_location,
  input logic [SLOTS-1:0][12:0]     slot_span
);
  timeunit 1ns;
  timeprecision 1ps;

  // Same sum and 16-bit wrap as head_location + head_rest
  function automatic logic [15:0] earliest(input logic [2:0] slot);
    logic [15:0] run;
    logic [15:0] rest;
    run = slot_layout[slot].size_4096 ? 16'(RUN_4096) : 16'(RUN_2048);
    rest = {3'd0, slot_span[slot]} - 16'(OUTPUT_DEPTH + TAIL_LIMIT) - run;
    return slot_location[slot] + rest;
  endfunction

  function automatic logic signed [15:0] margin_of(input logic [2:0] slot);
    return signed'(now - earliest(slot));
  endfunction

  function automatic logic in_table(input logic [2:0] slot);
    return 32'(slot) < SLOTS;
  endfunction

  int launches = 0;
  int early = 0;
  int least = 32767;
  int empty_pushes = 0;
  int exposed = 0;
  int exposed_idle = 0;
  int mismatches = 0;
  int cycles_since_push = 1000;
  logic [2:0] stale_slot = '0;

  logic [2:0]         head;
  logic signed [15:0] margin;

  assign head = queue[queue_head];
  assign margin = margin_of(head);

  // Formula against the RTL
  logic [1:0]       history_valid = '0;
  logic [1:0][15:0] history;

  always_ff @(posedge clk) begin
    history_valid <= {history_valid[0], in_table(head)};
    history <= {history[0], earliest(head)};
    if (history_valid[1] && head_earliest != history[1]) begin
      mismatches <= mismatches + 1;
      if (mismatches == 0) begin
        duc_tb.fail($sformatf("launch probe: earliest time %0d differs from head_earliest %0d", history[1],
                              head_earliest));
      end
    end
  end

  // Launches, and pushes into an empty queue
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      cycles_since_push <= 1000;
    end else begin
      if (push && queue_count == 3'd0) begin
        cycles_since_push <= 0;
        empty_pushes <= empty_pushes + 1;
        stale_slot <= head;

        // For the next two cycles the check reads the slot that was at the
        // head before the push.
        if (head != new_slot && in_table(head) && !margin[15] && margin_of(new_slot) < 0) begin
          exposed <= exposed + 1;
          if (!engine_running) begin
            exposed_idle <= exposed_idle + 1;
          end
        end
      end else if (cycles_since_push < 1000) begin
        cycles_since_push <= cycles_since_push + 1;
      end

      if (launch) begin
        launches <= launches + 1;
        if (!in_table(head)) begin
          early <= early + 1;
          duc_tb.fail($sformatf("launch probe: slot %0d launched at now %0d is outside the slot table", head, now));
        end else begin
          if (32'(margin) < least) begin
            least <= 32'(margin);
          end
          if (margin < 0) begin
            early <= early + 1;
            duc_tb.fail({$sformatf("launch probe: slot %0d launched %0d samples early at now %0d (earliest %0d), ",
                                   head, -margin, now, earliest(head)),
                         $sformatf("%0d cycles after a push into an empty queue whose head was slot %0d",
                                   cycles_since_push + 1, stale_slot)});
          end
        end
      end
    end
  end

  final begin
    $write("LAUNCH PROBE: %0d launches, %0d early, least margin %s; %0d pushes into an empty queue, ",
           launches, early, launches > 0 ? $sformatf("%0d samples", least) : "none", empty_pushes);
    $display("%0d with a stale head past its time, %0d of them with the engine idle; %0d formula mismatches",
             exposed, exposed_idle, mismatches);
  end

endmodule

bind duc_sched launch_probe u_launch_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .run_clear      (run_clear),
  .now            (now),
  .launch         (launch),
  .engine_running (engine_running),
  .head_earliest  (head_earliest),
  .queue          (queue),
  .queue_head     (queue_head),
  .queue_count    (queue_count),
  .push           (load_state == L_QUEUE),
  .new_slot       (new_slot),
  .slot_layout    (slot_layout),
  .slot_location  (slot_location),
  .slot_span      (slot_span)
);
