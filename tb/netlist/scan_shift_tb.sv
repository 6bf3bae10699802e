// Shift through every scan chain of the netlist and compare at scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Shift mode pins are tied, not driven, so that Verilator folds the
  // functional logic that shift mode leaves unused and the model builds in
  // minutes. Both resets stay asserted, so the flops outside the chains
  // (reset synchronizers, switch enables) hold their reset values.
  duc dut (
    .core_w     (1'b0),
    .core_n     (1'b0),
    .smp_w      (1'b0),
    .smp_n      (1'b0),
    .hclk       (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'b0),
    .hresetn    (1'b0),
    .sc_data    ('0),
    .sc_valid   (1'b0),
    .sc_last    (1'b0),
    .sc_ready   (),
    .sc_carrier (),
    .tx_data    (),
    .tx_valid   (),
    .tx_sync    (),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hrdata     (),
    .hresp      (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;

  int length [CHAINS];
  bit inverts [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  int fill;
  int cycles;

  // Alternating bits until the longest chain is full, then a walking one.
  // The shift runs until the one has left the longest chain, so every chain
  // is filled at least twice.
  function automatic bit stream_bit(int cycle);
    if (cycle < fill) begin
      return cycle[0];
    end
    return cycle == fill;
  endfunction

  initial begin
    string chain_file;
    int handle;
    int failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=<file>");
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", chain_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if ($fscanf(handle, "%d %d\n", length[chain], inverted) != 2) begin
        $fatal(1, "%s: no line for chain %0d", chain_file, chain);
      end
      inverts[chain] = inverted[0];
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      errors[chain] = 0;
    end
    $fclose(handle);
    fill = longest + 8;
    cycles = 2 * fill + longest;

    #(HALF_PERIOD);

    // Shift: new bits while scan_clk is low, compare after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(cycle);
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        bit expected;
        shifted = cycle + 1 - length[chain];
        if (length[chain] == 0 || shifted < 0) begin
          continue;
        end
        expected = stream_bit(shifted) ^ inverts[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("chain %0d: shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d errors", chain, length[chain],
               inverts[chain] ? "inverting" : "non-inverting", compared[chain], errors[chain]);
      if (length[chain] == 0 || compared[chain] == 0 || errors[chain] != 0) begin
        failed++;
      end
    end
    $display("%0d shift cycles at %0.0f MHz", cycles, 1000.0 / (2 * HALF_PERIOD));
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
