// Memory wrapper and macro model against a reference array
`timescale 1ps/1ps

module tb_sram;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [10:0] addr = '0;
  logic [38:0] wdata = '0;
  logic [38:0] rdata;
  logic [38:0] reference [2048];
  logic [38:0] expected;
  bit          check = 1'b0;
  int          errors = 0;

  duc_sram dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  initial begin
    forever begin
      #407;
      clk = ~clk;
    end
  end

  initial begin
    // Fill, then random reads and writes; a write returns the old word
    for (int i = 0; i < 2048; i++) begin
      @(posedge clk);
      #50;
      ce = 1'b1;
      we = 1'b1;
      addr = 11'(i);
      wdata = {$urandom, $urandom};
      reference[i] = wdata;
    end
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk);
      #50;
      if (check && rdata !== expected) begin
        $display("ERROR: cycle %0d read 0x%010h, expected 0x%010h", cycle, rdata, expected);
        errors++;
      end
      ce = 1'($urandom_range(0, 3) != 0);
      we = 1'($urandom_range(0, 1));
      addr = 11'($urandom_range(0, 15) == 0 ? addr : $urandom_range(0, 2047));
      wdata = {$urandom, $urandom};
      check = ce;
      expected = reference[addr];
      if (ce && we) begin
        reference[addr] = wdata;
      end
    end
    if (errors == 0) begin
      $display("PASS tb_sram");
    end else begin
      $display("FAIL tb_sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
