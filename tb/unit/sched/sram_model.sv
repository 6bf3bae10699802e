// Behavioural 2048x39 single-port memory: read data in the cycle after the access
module sram_model (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic [38:0] mem [2048];

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= mem[addr];
      if (we) begin
        mem[addr] <= wdata;
      end
    end else begin
      rdata <= 'x;
    end
  end

endmodule
