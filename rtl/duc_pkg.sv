// Transform buffer constants and address maps shared by loader, scheduler and readout
package duc_pkg;

  // Engine timing; must equal the localparams of duc_fft
  localparam int PASS_LATENCY = 84;
  localparam int RD_LATENCY = 2;
  localparam int SHIFT = 64;

  // Schedule
  localparam int START_DELAY = 8192;
  localparam int OUTPUT_DEPTH = 6144;
  localparam int HORIZON = 6144;
  localparam int TAIL_LIMIT = 2048;
  localparam int PIPE_SAMPLES = 4;
  localparam int SLOTS = 5;

  // Engine run in samples, rounded up, plus the address pipeline start
  localparam int RUN_4096 = (2 * 4096 + 2 * PASS_LATENCY + 1 + 9) / 10 + 1;
  localparam int RUN_2048 = (2 * 2048 + 2 * PASS_LATENCY + 1 + 9) / 10 + 1;

  // Flavour A constants for PASS_LATENCY = 64 * LAMBDA + DELTA
  localparam int LAMBDA = PASS_LATENCY / 64;
  localparam int DELTA = PASS_LATENCY % 64;
  localparam logic L0_ODD = 1'(PASS_LATENCY % 2);
  localparam int OFFSET_TOP0 = (((1 - LAMBDA - SHIFT) % 64 + 64) % 64) / 2;
  localparam int OFFSET_TOP1 = (((2 - LAMBDA - SHIFT) % 64 + 64) % 64) / 2;

  // Layout of one transform, fixed when its load opens
  typedef struct packed {
    logic       size_4096;
    logic       flavour_a;   // 0: tail in one macro (T), 1: rows over both macros (A)
    logic       swap;
    logic [5:0] align0;      // T: bin row rotation; A: column start of logical macro 0
    logic [4:0] align1;      // A: column start of logical macro 1
    logic [3:0] rot0;        // orientation of logical macro 0
    logic [3:0] rot1;
  } layout_t;

  // An address of one logical macro of a transform
  typedef struct packed {
    logic        lm;
    logic [10:0] raw;
  } word_t;

  function automatic logic [5:0] bitrev6(input logic [5:0] x);
    return {x[0], x[1], x[2], x[3], x[4], x[5]};
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] x);
    return {x[0], x[1], x[2], x[3], x[4]};
  endfunction

  // Rotation by 0..10 of an 11-bit address, four stages of 1, 2, 4 and 8
  function automatic logic [10:0] rotl11(input logic [10:0] x, input logic [3:0] n);
    logic [10:0] s1;
    logic [10:0] s2;
    logic [10:0] s4;
    logic [10:0] s8;
    s1 = n[0] ? {x[9:0], x[10]} : x;
    s2 = n[1] ? {s1[8:0], s1[10:9]} : s1;
    s4 = n[2] ? {s2[6:0], s2[10:7]} : s2;
    s8 = n[3] ? {s4[2:0], s4[10:3]} : s4;
    return s8;
  endfunction

  function automatic logic [3:0] rot_inverse(input logic [3:0] n);
    return (n == 4'd0) ? 4'd0 : 4'(11 - n);
  endfunction

  // Rotation step of a macro taken by a new transform
  function automatic logic [3:0] rot_step(input logic [3:0] n, input logic flavour_a);
    logic [4:0] sum;
    sum = {1'b0, n} + (flavour_a ? 5'd6 : 5'd5);
    return (sum >= 5'd11) ? 4'(sum - 5'd11) : sum[3:0];
  endfunction

  function automatic logic [10:0] physical(input layout_t job, input word_t w);
    return rotl11(w.raw, w.lm ? job.rot1 : job.rot0);
  endfunction

  // Flavour T: physical index phi of the pass structure to (lm, raw)
  function automatic word_t t_word(input layout_t job, input logic [11:0] phi);
    word_t w;
    if (job.size_4096) begin
      w.lm = phi[6] ^ job.swap;
      w.raw = {phi[11:7], phi[5:0]};
    end else begin
      // 2,048 points keep bit 5 of the raw address clear
      w.lm = phi[5] ^ job.swap;
      w.raw = {phi[10:6], 1'b0, phi[4:0]};
    end
    return w;
  endfunction

  // Flavour A column map of each logical macro
  function automatic logic [4:0] a_column(input layout_t job, input logic lm, input logic [4:0] x);
    logic [4:0] offset;
    logic [4:0] start;
    offset = (lm ^ job.swap) ? 5'(OFFSET_TOP0) : 5'(OFFSET_TOP1);
    start = lm ? job.align1 : job.align0[4:0];
    return bitrev5(x - offset) - start;
  endfunction

  // Flavour A: the word of pass-1 write position p. Bit 6 of p + PASS_LATENCY
  // differs from bit 6 of p + 64 * LAMBDA by the carry out of the low six bits,
  // which is f itself.
  function automatic word_t a_word(input layout_t job, input logic [11:0] p);
    word_t w;
    logic [5:0] b;
    logic [5:0] i;
    logic [5:0] a;
    logic f;
    logic [5:0] sum;
    b = p[11:6];
    i = p[5:0];
    a = bitrev6(i);
    f = i >= 6'(64 - DELTA);
    w.lm = p[6] ^ LAMBDA[0] ^ f ^ job.swap;
    sum = b + {5'd0, f};
    w.raw = {a, a_column(job, w.lm, sum[5:1])};
    return w;
  endfunction

  // Flavour A: pass-1 read position of the element written at pass-0 position p
  function automatic logic [11:0] a_row_position(input logic [11:0] p);
    logic [5:0] b;
    b = bitrev6(p[5:0]) - 6'(SHIFT);
    return {b, p[11:6]};
  endfunction

  // Every map runs in two steps so that its users can register between them:
  // a key (flavour T: the index phi, flavour A: a pass-1 write position),
  // then the word of the key.
  function automatic word_t key_word(input layout_t job, input logic [11:0] key);
    if (job.flavour_a) begin
      return a_word(job, key);
    end
    return t_word(job, key);
  endfunction

  // Pass 0 read position r (bin k = c + 64 d at r = N1 c + d), in two
  // steps: an offset that the engine side gets from its counter, then the key
  function automatic logic [11:0] bin_pre(input layout_t job, input logic [11:0] r);
    if (job.flavour_a) begin
      return r - 12'(PASS_LATENCY) + 12'd32;
    end
    if (job.size_4096) begin
      return r + 12'd64 - 12'(PASS_LATENCY);
    end
    return {1'b0, r[10:0] + 11'd32 - 11'(PASS_LATENCY)};
  endfunction

  function automatic logic [11:0] bin_key_of(input layout_t job, input logic [11:0] e);
    logic [5:0] lo;
    if (job.flavour_a) begin
      return a_row_position(e) - 12'(PASS_LATENCY) + 12'd64;
    end
    if (job.size_4096) begin
      lo = e[5:0] - job.align0;
      return {e[11:6], lo};
    end
    lo = {1'b0, e[4:0] - job.align0[4:0]};
    return {1'b0, e[10:5], lo[4:0]};
  endfunction

  function automatic logic [11:0] bin_key(input layout_t job, input logic [11:0] r);
    return bin_key_of(job, bin_pre(job, r));
  endfunction

  // Pass 0 write position p: element z = c + 64 b, b = bitrev(i) (the shift of 64 vanishes modulo N1)
  function automatic logic [11:0] z_write_key(input layout_t job, input logic [11:0] p);
    if (job.flavour_a) begin
      return a_row_position(p) - 12'(PASS_LATENCY) + 12'd64;
    end
    if (job.size_4096) begin
      return {p[11:6], bitrev6(p[5:0])};
    end
    return {1'b0, p[10:5], bitrev5(p[4:0])};
  endfunction

  // Pass 1 read position q: element z = c + 64 b with q = 64 b + c
  function automatic logic [11:0] z_read_key(input layout_t job, input logic [11:0] q);
    if (job.flavour_a) begin
      return q - 12'(PASS_LATENCY) + 12'd64;
    end
    if (job.size_4096) begin
      return {q[5:0], q[11:6]};
    end
    return {1'b0, q[5:0], q[10:6]};
  endfunction

  // Flavour T index of time sample m = N1 a + b
  function automatic logic [11:0] t_sample_key(input logic size_4096, input logic [5:0] a, input logic [5:0] b);
    logic select;
    select = 1'b1 ^ a[5] ^ L0_ODD;
    if (size_4096) begin
      return {a[4:0], select, b};
    end
    return {1'b0, a[4:0], select, b[4:0]};
  endfunction

  // Pass 1 write position p' = 64 b + i, time sample m = N1 bitrev(i) + b
  function automatic logic [11:0] out_write_key(input layout_t job, input logic [11:0] p);
    if (job.flavour_a) begin
      return p;
    end
    return t_sample_key(job.size_4096, bitrev6(p[5:0]), p[11:6]);
  endfunction

  // Time sample m, as the readout asks for it
  function automatic logic [11:0] sample_key(input layout_t job, input logic [11:0] m);
    if (job.flavour_a) begin
      return {m[5:0], bitrev6(m[11:6])};
    end
    if (job.size_4096) begin
      return t_sample_key(1'b1, m[11:6], m[5:0]);
    end
    return t_sample_key(1'b0, m[10:5], {1'b0, m[4:0]});
  endfunction

  function automatic word_t bin_word(input layout_t job, input logic [11:0] r);
    return key_word(job, bin_key(job, r));
  endfunction

  function automatic word_t z_word_by_write(input layout_t job, input logic [11:0] p);
    return key_word(job, z_write_key(job, p));
  endfunction

  function automatic word_t z_word_by_read(input layout_t job, input logic [11:0] q);
    return key_word(job, z_read_key(job, q));
  endfunction

  function automatic word_t out_word_by_write(input layout_t job, input logic [11:0] p);
    return key_word(job, out_write_key(job, p));
  endfunction

  function automatic word_t sample_word(input layout_t job, input logic [11:0] m);
    return key_word(job, sample_key(job, m));
  endfunction

  // Inverse of sample_word for one macro, in two steps: the raw address of a
  // physical word, then the time sample it holds and whether the transform
  // uses the word at all
  function automatic logic [10:0] raw_at(input layout_t job, input logic lm, input logic [10:0] addr);
    return rotl11(addr, rot_inverse(lm ? job.rot1 : job.rot0));
  endfunction

  function automatic logic [12:0] sample_of_raw(input layout_t job, input logic lm, input logic [10:0] raw);
    logic [5:0] a;
    logic [4:0] column;
    logic mu;
    logic f;
    logic [5:0] b;
    logic top;
    top = 1'b1 ^ L0_ODD ^ lm ^ job.swap;
    if (job.flavour_a) begin
      a = raw[10:5];
      column = bitrev5(raw[4:0] + (lm ? job.align1 : job.align0[4:0])) +
               ((lm ^ job.swap) ? 5'(OFFSET_TOP0) : 5'(OFFSET_TOP1));
      mu = lm ^ job.swap ^ LAMBDA[0];
      f = bitrev6(a) >= 6'(64 - DELTA);
      b = {column, 1'b0} + {5'd0, mu} - {5'd0, f};
      return {1'b1, a, b};
    end
    if (job.size_4096) begin
      return {1'b1, top, raw[10:6], raw[5:0]};
    end
    return {~raw[5], 1'b0, top, raw[10:6], raw[4:0]};
  endfunction

  function automatic logic [12:0] sample_at(input layout_t job, input logic lm, input logic [10:0] addr);
    return sample_of_raw(job, lm, raw_at(job, lm, addr));
  endfunction

  // Alignment of a load that starts at bin first
  function automatic logic [5:0] t_align(input logic size_4096, input logic [11:0] first);
    if (size_4096) begin
      return first[11:6] - 6'(PASS_LATENCY);
    end
    return {1'b0, first[10:6] - 5'(PASS_LATENCY)};
  endfunction

  function automatic logic a_first_lm(input logic [11:0] first);
    logic [5:0] i;
    i = first[11:6] - 6'(DELTA) + 6'd32;
    return ~i[5];
  endfunction

  function automatic logic [4:0] a_align(input logic [11:0] first);
    return first[10:6] - 5'(DELTA);
  endfunction

endpackage
