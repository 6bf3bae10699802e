// Symbol timing of the four carriers and the next symbol to load
//
// Each carrier keeps the start time of its next symbol (16 bits, wrapping),
// the same time modulo the output buffer length, and its index in the half
// subframe. The next symbol to load is the earliest start, ties to the larger
// count and then to the lower carrier index. A symbol's settings are those
// held in the selection when its load is decided, except that a change from
// 30 kHz to 15 kHz waits for the next 15 kHz boundary.
module duc_sched_timing (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_clear,
  input  logic                 run_start,
  input  logic                 mode_n,

  input  logic [3:0][11:0]     carrier_first,
  input  logic [3:0][12:0]     carrier_count,
  input  logic [3:0]           carrier_enable,
  input  logic [3:0]           carrier_khz15,
  input  logic [3:0][7:0]      carrier_window,

  input  logic                 opening,
  input  logic                 take,
  output logic                 next_valid,
  output logic [1:0]           next_carrier,
  output logic [15:0]          next_start,
  output logic [12:0]          next_start_mod,
  output logic                 next_size_4096,
  output logic [8:0]           next_prefix,
  output logic [11:0]          next_first,
  output logic [12:0]          next_count,
  output logic [7:0]           next_window,
  output logic                 next_sent
);

  localparam logic [12:0] BUFFER = 13'd6144;

  // Per-carrier state
  logic [3:0][15:0] start;
  logic [3:0][12:0] start_mod;
  logic [3:0][3:0]  index;
  logic [3:0]       khz15_now;
  logic [3:0][11:0] held_first;
  logic [3:0][12:0] held_count;
  logic [3:0][7:0]  held_window;
  logic [3:0]       held_enable;

  // The symbol each carrier would send next
  logic [3:0]       sym_khz15;
  logic [3:0]       sym_size;
  logic [3:0][3:0]  sym_index;
  logic [3:0][8:0]  sym_prefix;
  logic [3:0][12:0] sym_length;
  logic [3:0][11:0] sym_first;
  logic [3:0][12:0] sym_count;
  logic [3:0][7:0]  sym_window;
  logic [3:0]       sym_sent;
  logic [3:0][11:0] sym_rank;
  logic [3:0][11:0] rank_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic hold;
      logic [12:0] points;
      // 30 to 15 kHz only at a 15 kHz boundary (an even 30 kHz index)
      hold = mode_n && carrier_khz15[c] && !khz15_now[c] && index[c][0];
      sym_khz15[c] = mode_n && (hold ? 1'b0 : carrier_khz15[c]);
      if (!mode_n) begin
        sym_index[c] = index[c];
      end else if (sym_khz15[c] && !khz15_now[c]) begin
        sym_index[c] = {1'b0, index[c][3:1]};
      end else if (!sym_khz15[c] && khz15_now[c]) begin
        sym_index[c] = {index[c][2:0], 1'b0};
      end else begin
        sym_index[c] = index[c];
      end
      sym_size[c] = !mode_n || sym_khz15[c];
      if (!mode_n) begin
        sym_prefix[c] = (sym_index[c] == 4'd0) ? 9'd352 : 9'd288;
      end else if (sym_khz15[c]) begin
        sym_prefix[c] = (sym_index[c] == 4'd0) ? 9'd320 : 9'd288;
      end else begin
        sym_prefix[c] = (sym_index[c] == 4'd0) ? 9'd176 : 9'd144;
      end
      points = sym_size[c] ? 13'd4096 : 13'd2048;
      sym_length[c] = points + {4'd0, sym_prefix[c]};
      sym_first[c] = hold ? held_first[c] : carrier_first[c];
      sym_count[c] = hold ? held_count[c] : carrier_count[c];
      sym_window[c] = hold ? held_window[c] : carrier_window[c];
      sym_sent[c] = (hold ? held_enable[c] : carrier_enable[c]) &&
                    (sym_count[c] >= 13'd2) && (sym_count[c] <= points);
      // A silent symbol ranks below every sent one, which keeps the order total.
      sym_rank[c] = sym_sent[c] ? sym_count[c][12:1] : 12'd0;
    end
  end

  // Earliest start over the carriers: the ranks and the compare matrix are
  // registered, then the pick and the selected symbol
  logic [3:0][3:0] earlier;
  logic [3:0][3:0] earlier_q;
  logic [1:0]      pick;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        logic signed [15:0] diff;
        diff = signed'(start[a] - start[b]);
        if (a == b) begin
          earlier[a][b] = 1'b0;
        end else if (diff != 16'sd0) begin
          earlier[a][b] = diff < 16'sd0;
        end else if (rank_q[a] != rank_q[b]) begin
          earlier[a][b] = rank_q[a] > rank_q[b];
        end else begin
          earlier[a][b] = a < b;
        end
      end
    end
    pick = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (!(earlier_q[0][a] | earlier_q[1][a] | earlier_q[2][a] | earlier_q[3][a])) begin
        pick = 2'(a);
      end
    end
  end

  always_ff @(posedge clk) begin
    rank_q <= sym_rank;
    earlier_q <= earlier;
  end

  // Selection is up to four cycles stale after a take
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || run_start) begin
      next_valid <= 1'b0;
      settle <= 2'd0;
    end else if (take) begin
      next_valid <= 1'b0;
      settle <= 2'd0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      next_valid <= settle == 2'd3;
    end
  end

  logic [12:0] next_length;
  logic [3:0]  next_index;
  logic        next_khz15;

  // The selection is kept from the cycle that decides a load until the load
  // opens. A settings transfer can change the ranks at any cycle, and the take
  // must advance the carrier whose settings the slot has latched.
  always_ff @(posedge clk) begin
    if (!opening) begin
      next_carrier <= pick;
      next_length <= sym_length[pick];
      next_index <= sym_index[pick];
      next_khz15 <= sym_khz15[pick];
      next_start <= start[pick];
      next_start_mod <= start_mod[pick];
      next_size_4096 <= sym_size[pick];
      next_prefix <= sym_prefix[pick];
      next_first <= sym_first[pick];
      next_count <= sym_count[pick];
      next_window <= sym_window[pick];
      next_sent <= sym_sent[pick];
    end
  end

  // Taking a symbol moves its carrier on by one symbol
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      for (int c = 0; c < 4; c++) begin
        start[c] <= '0;
        start_mod[c] <= '0;
        index[c] <= '0;
        khz15_now[c] <= 1'b0;
        held_first[c] <= '0;
        held_count[c] <= '0;
        held_window[c] <= '0;
        held_enable[c] <= 1'b0;
      end
    end else if (run_start) begin
      for (int c = 0; c < 4; c++) begin
        start[c] <= '0;
        start_mod[c] <= '0;
        index[c] <= '0;
        khz15_now[c] <= mode_n && carrier_khz15[c];
      end
    end else if (take) begin
      for (int c = 0; c < 4; c++) begin
        if (2'(c) == next_carrier) begin
          logic [13:0] sum;
          sum = {1'b0, start_mod[c]} + {1'b0, next_length};
          start[c] <= start[c] + {3'd0, next_length};
          start_mod[c] <= (sum >= {1'b0, BUFFER}) ? 13'(sum - {1'b0, BUFFER}) : sum[12:0];
          if (next_index == (next_khz15 ? 4'd6 : 4'd13)) begin
            index[c] <= 4'd0;
          end else begin
            index[c] <= next_index + 4'd1;
          end
          khz15_now[c] <= next_khz15;
          held_first[c] <= next_first;
          held_count[c] <= next_count;
          held_window[c] <= next_window;
          held_enable[c] <= next_sent;
        end
      end
    end
  end

endmodule
