// Unit test of duc_window against the specification's window
//
// +vectors=FILE  stimulus and expected output from window_vectors.py
// +skew=N        expect N more cycles of latency (must fail)
// +tag           expect a wrong location on one sample (must fail)
module window_tb #(
  parameter int IQ_BITS = 18
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run_clear = 1'b0;

  logic                   ro_valid = 1'b0;
  logic [2*IQ_BITS-1:0]   ro_data = '0;
  logic signed [13:0]     ro_offset = '0;
  logic [7:0]             ro_window = '0;
  logic [8:0]             ro_prefix = '0;
  logic                   ro_size_4096 = 1'b0;
  logic                   ro_antenna = 1'b0;
  logic [12:0]            ro_location = '0;

  logic                   win_valid;
  logic                   win_antenna;
  logic [12:0]            win_location;
  logic [2*IQ_BITS-1:0]   win_data;

  duc_window #(
    .IQ_BITS (IQ_BITS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .run_clear    (run_clear),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_offset    (ro_offset),
    .ro_window    (ro_window),
    .ro_prefix    (ro_prefix),
    .ro_size_4096 (ro_size_4096),
    .ro_antenna   (ro_antenna),
    .ro_location  (ro_location),
    .win_valid    (win_valid),
    .win_antenna  (win_antenna),
    .win_location (win_location),
    .win_data     (win_data)
  );

  int latency = 10;
  localparam int MAX_SAMPLES = 40000;

  always #1 clk = !clk;

  // Expected stream, in order
  logic [IQ_BITS-1:0] expect_i [MAX_SAMPLES];
  logic [IQ_BITS-1:0] expect_q [MAX_SAMPLES];
  logic               expect_antenna [MAX_SAMPLES];
  logic [12:0]        expect_location [MAX_SAMPLES];
  longint             expect_cycle [MAX_SAMPLES];
  int                 total = 0;
  int                 received = 0;
  int                 errors = 0;
  longint             cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output check
  always @(negedge clk) begin
    if (rst_n && win_valid) begin
      if (received >= total) begin
        $display("FAIL window: output %0d beyond the %0d samples sent", received, total);
        errors++;
      end else begin
        if (win_data[IQ_BITS-1:0] !== expect_i[received] || win_data[2*IQ_BITS-1:IQ_BITS] !== expect_q[received]) begin
          if (errors < 10) begin
            $display("FAIL window: sample %0d got I %h Q %h, expected I %h Q %h", received,
                     win_data[IQ_BITS-1:0], win_data[2*IQ_BITS-1:IQ_BITS], expect_i[received], expect_q[received]);
          end
          errors++;
        end
        if (win_antenna !== expect_antenna[received] || win_location !== expect_location[received]) begin
          $display("FAIL window: sample %0d tag %0d/%0d, expected %0d/%0d", received,
                   win_antenna, win_location, expect_antenna[received], expect_location[received]);
          errors++;
        end
        if (cycle - expect_cycle[received] != latency) begin
          $display("FAIL window: sample %0d came after %0d cycles", received, cycle - expect_cycle[received]);
          errors++;
        end
      end
      received++;
    end
  end

  initial begin
    string path;
    int file;
    int count;
    int gap;
    int offset;
    int width;
    int prefix;
    int size_4096;
    int antenna;
    int location;
    logic [IQ_BITS-1:0] data_i;
    logic [IQ_BITS-1:0] data_q;
    logic [IQ_BITS-1:0] result_i;
    logic [IQ_BITS-1:0] result_q;

    int skew;
    if ($value$plusargs("skew=%d", skew)) latency += skew;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL window: no +vectors= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL window: cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%d\n", count));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < count; n++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", gap, offset, width, prefix, size_4096, antenna,
                  location, data_i, data_q, result_i, result_q) != 11) begin
        $display("FAIL window: short vector file at line %0d", n);
        errors++;
        break;
      end
      ro_valid = 1'b0;
      repeat (gap) @(negedge clk);
      ro_valid = 1'b1;
      ro_offset = 14'(offset);
      ro_window = 8'(width);
      ro_prefix = 9'(prefix);
      ro_size_4096 = size_4096[0];
      ro_antenna = antenna[0];
      ro_location = 13'(location);
      ro_data = {data_q, data_i};
      expect_i[total] = result_i;
      expect_q[total] = result_q;
      expect_antenna[total] = antenna[0];
      expect_location[total] = 13'(location) ^ 13'(total == 100 && $test$plusargs("tag"));
      expect_cycle[total] = cycle;
      total++;
      @(negedge clk);
    end
    ro_valid = 1'b0;
    $fclose(file);
    repeat (latency + 4) @(negedge clk);

    // A run clear drops what is in flight
    ro_valid = 1'b1;
    repeat (3) @(negedge clk);
    ro_valid = 1'b0;
    repeat (2) @(negedge clk);
    run_clear = 1'b1;
    @(negedge clk);
    run_clear = 1'b0;
    repeat (latency + 4) @(negedge clk);

    if (received != total) begin
      $display("FAIL window: %0d samples out, %0d sent", received, total);
      errors++;
    end
    if (errors == 0 && total > 0) begin
      $display("PASS window: %0d samples, IQ_BITS %0d", total, IQ_BITS);
    end else begin
      $display("FAIL window: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL window: watchdog");
    $finish;
  end

endmodule
