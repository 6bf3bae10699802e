// Unit testbench of duc_fft against the engine model's vectors
`timescale 1ns / 1ps

module duc_fft_unit_tb;

  parameter int IQ_BITS = 18;
  parameter int JOBS = 5;

  localparam int WORD = 2 * IQ_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic size_4096 = 1'b1;
  logic [6:0] shift = '0;
  logic busy;
  logic done;
  logic rd_valid;
  logic rd_pass;
  logic [11:0] rd_index;
  logic [WORD-1:0] rd_data;
  logic wr_valid;
  logic wr_pass;
  logic [11:0] wr_index;
  logic [WORD-1:0] wr_data;

  always #0.4069 clk = ~clk;

  duc_fft #(.IQ_BITS(IQ_BITS)) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .start    (start),
    .size_4096(size_4096),
    .shift    (shift),
    .busy     (busy),
    .done     (done),
    .rd_valid (rd_valid),
    .rd_pass  (rd_pass),
    .rd_index (rd_index),
    .rd_data  (rd_data),
    .wr_valid (wr_valid),
    .wr_pass  (wr_pass),
    .wr_index (wr_index),
    .wr_data  (wr_data)
  );

  // buffer, read data two cycles after rd_valid, random data otherwise
  // Pass 1 writes time index m in place, into the word of z = (m div N1) + 64 (m mod N1).
  logic [WORD-1:0] memory [4096];
  logic [WORD-1:0] read_stage;
  int points;

  function automatic int word_of(input int index, input logic pass);
    int rows;
    rows = points / 64;
    return pass ? (index / rows) + 64 * (index % rows) : index;
  endfunction

  always @(posedge clk) begin
    read_stage <= rd_valid ? memory[rd_index] : WORD'({$urandom, $urandom});
    rd_data <= read_stage;
    if (wr_valid) begin
      memory[word_of(int'(wr_index), wr_pass)] <= wr_data;
    end
  end

  // vectors
  string directory;
  bit trace = 1'b0;
  logic [31:0] job_table [JOBS];
  logic [WORD-1:0] expected [4096];

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/jobs.hex"}, job_table);
    trace = $test$plusargs("trace");
  end

  // order and timing checks
  int errors = 0;
  int cycle = 0;
  int job = -1;
  int job_start = 0;
  int reads [2];
  int writes [2];
  int last_write_0 = 0;
  int first_read_1 = 0;
  logic [11:0] expected_index;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && job >= 0 && rd_valid) begin
      if (rd_pass) begin
        expected_index = 12'(reads[1]);
        if (reads[1] == 0) begin
          first_read_1 = cycle;
        end
      end else if (points == 4096) begin
        expected_index = 12'((reads[0] / 64) + 64 * (reads[0] % 64));
      end else begin
        expected_index = 12'((reads[0] / 32) + 64 * (reads[0] % 32));
      end
      if (rd_index != expected_index) begin
        $display("BENCH FAIL job %0d pass %0d read %0d index %0d, expected %0d",
                 job, rd_pass, reads[rd_pass], rd_index, expected_index);
        errors++;
      end
      reads[rd_pass]++;
    end
    if (rst_n && job >= 0 && wr_valid) begin
      if (trace) begin
        $display("write %0d %0d %0d %h", job, wr_pass, wr_index, wr_data);
      end
      writes[wr_pass]++;
      if (!wr_pass) begin
        last_write_0 = cycle;
      end
    end
  end

  task automatic load(input int j);
    for (int k = 0; k < 4096; k++) begin
      memory[k] = WORD'({$urandom, $urandom});
    end
    $readmemh($sformatf("%s/bins%0d.hex", directory, j), memory);
    $readmemh($sformatf("%s/expected%0d.hex", directory, j), expected);
  endtask

  task automatic check(input int j);
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < points; m++) begin
      if (memory[word_of(m, 1'b1)] !== expected[m]) begin
        if (mismatches < 5) begin
          $display("BENCH FAIL job %0d y[%0d] = %h, expected %h", j, m, memory[word_of(m, 1'b1)], expected[m]);
        end
        mismatches++;
      end
    end
    if (reads[0] != points || reads[1] != points || writes[0] != points || writes[1] != points) begin
      $display("BENCH FAIL job %0d reads %0d %0d writes %0d %0d, expected %0d each",
               j, reads[0], reads[1], writes[0], writes[1], points);
      mismatches++;
    end
    if (first_read_1 <= last_write_0) begin
      $display("BENCH FAIL job %0d pass 1 read at %0d before last pass 0 write at %0d",
               j, first_read_1, last_write_0);
      mismatches++;
    end
    if (cycle - job_start != 2 * points + 2 * u_dut.PASS_LATENCY + 1) begin
      $display("BENCH FAIL job %0d done after %0d cycles, expected %0d",
               j, cycle - job_start, 2 * points + 2 * u_dut.PASS_LATENCY + 1);
      mismatches++;
    end
    $display("job %0d n=%0d shift=%0d: %0d mismatches, %0d cycles", j, points,
             job_table[j][6:0], mismatches, cycle - job_start);
    errors += mismatches;
  endtask

  task automatic launch(input int j);
    job = j;
    points = job_table[j][8] ? 4096 : 2048;
    reads = '{0, 0};
    writes = '{0, 0};
    load(j);
    start <= 1'b1;
    size_4096 <= job_table[j][8];
    shift <= job_table[j][6:0];
    job_start = cycle;
  endtask

  // jobs back to back, each started in the done cycle of the one before
  initial begin
    repeat (5) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    launch(0);
    for (int j = 0; j < JOBS; j++) begin
      @(posedge clk);
      #0.1;
      start <= 1'b0;
      shift <= 7'($urandom);
      size_4096 <= 1'($urandom);
      if (!busy) begin
        $display("BENCH FAIL busy low after start");
        errors++;
      end
      do begin
        @(posedge clk);
        #0.1;
      end while (!done);
      check(j);
      if (busy) begin
        $display("BENCH FAIL busy high with done");
        errors++;
      end
      if (j + 1 < JOBS) begin
        launch(j + 1);
      end
    end

    // a reset in mid-job drops it, and the next job is exact again
    launch(0);
    @(posedge clk);
    #0.1;
    start <= 1'b0;
    repeat (3000) @(posedge clk);
    #0.1;
    rst_n <= 1'b0;
    @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    if (busy || rd_valid) begin
      $display("BENCH FAIL job still running after reset");
      errors++;
    end
    @(posedge clk);
    #0.1;
    launch(1);
    @(posedge clk);
    #0.1;
    start <= 1'b0;
    do begin
      @(posedge clk);
      #0.1;
    end while (!done);
    check(1);

    repeat (3) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
