// Behavioural 2048x39 single-port memory for the datapath unit tests
//
// Like the macro behind duc_sram, a write returns the old word. After a
// cycle without an access the output turns to a pattern, so a result read
// a cycle late shows up as wrong data.
module datapath_sram_model (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic [38:0] memory [2048];

  initial begin
    for (int k = 0; k < 2048; k++) begin
      memory[k] = 39'({$urandom, $urandom});
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= memory[addr];
      if (we) begin
        memory[addr] <= wdata;
      end
    end else begin
      rdata <= 39'({$urandom, $urandom});
    end
  end

endmodule
