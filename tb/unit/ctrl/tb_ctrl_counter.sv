// Split counter: snapshot in every cycle against a plain count
`timescale 1ps/1ps

module tb_ctrl_counter;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       clear = 1'b0;
  logic [1:0] increment = '0;
  logic       snap = 1'b0;
  logic [9:0] snap_value;
  int         errors = 0;
  int         expected = 0;
  int         snapped = -1;

  // A narrow low half makes the carry happen often
  duc_ctrl_counter #(
    .WIDTH     (10),
    .LOW_WIDTH (3)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .increment  (increment),
    .snap       (snap),
    .snap_value (snap_value)
  );

  initial begin
    forever begin
      #500;
      clk = ~clk;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #100;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk);
      #100;
      if (snapped >= 0 && snap_value !== 10'(snapped)) begin
        $display("ERROR: cycle %0d snapshot %0d, expected %0d", cycle, snap_value, snapped);
        errors++;
      end
      expected = clear ? 0 : (expected + int'(increment)) % 1024;
      increment = 2'($urandom_range(0, 2));
      snap = 1'($urandom_range(0, 1));
      clear = $urandom_range(0, 999) == 0;
      snapped = snap ? expected : -1;
    end
    if (errors == 0) begin
      $display("PASS tb_ctrl_counter");
    end else begin
      $display("FAIL tb_ctrl_counter: %0d errors", errors);
    end
    $finish;
  end

endmodule
