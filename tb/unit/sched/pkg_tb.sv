// Address maps of duc_pkg against vectors from the layout model
module pkg_tb;
  import duc_pkg::*;

  int fd;
  int lines;
  int errors;
  logic [31:0] job_bits;
  int kind;
  int arg;
  int lm;
  int want;
  layout_t job;
  word_t w;
  logic [12:0] got;
  logic [10:0] phys;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    errors = 0;
    while ($fscanf(fd, "%h %h %h %h %h\n", job_bits, kind, arg, lm, want) == 5) begin
      job = layout_t'(job_bits[26:5]);
      lines++;
      case (kind)
        0: w = bin_word(job, 12'(arg));
        1: w = z_word_by_write(job, 12'(arg));
        2: w = z_word_by_read(job, 12'(arg));
        3: w = out_word_by_write(job, 12'(arg));
        4: w = sample_word(job, 12'(arg));
        default: w = '0;
      endcase
      if (kind <= 4) begin
        phys = physical(job, w);
        if (w.lm != lm[0] || phys != 11'(want)) begin
          errors++;
          if (errors < 10) $display("kind %0d arg %h: got lm %0d addr %h, want lm %0d addr %h", kind, arg, w.lm, phys, lm, want);
        end
      end else if (kind == 5) begin
        got = sample_at(job, lm[0], 11'(arg));
        if (got != 13'(want)) begin
          errors++;
          if (errors < 10) $display("inverse %h lm %0d: got %h want %h", arg, lm, got, want);
        end
      end else begin
        if (t_align(1'b1, 12'(arg)) != 6'(want >> 16) || t_align(1'b0, {1'b0, 11'(arg)}) != 6'((want >> 8) & 255) ||
            a_first_lm(12'(arg)) != lm[0] || a_align(12'(arg)) != 5'(want & 255)) begin
          errors++;
          if (errors < 10) $display("alignment of %h wrong", arg);
        end
      end
    end
    $fclose(fd);
    if (lines < 100 || errors != 0) begin
      $display("PKG FAIL: %0d of %0d vectors wrong", errors, lines);
      $fatal(1);
    end
    $display("PKG PASS: %0d vectors", lines);
    $finish;
  end
endmodule
