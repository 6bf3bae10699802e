// Output time, read-and-clear requests and the sample port
//
// On every sample tick of a run we advance the output time t and ask both
// accumulators to read and clear the location of t. The saturated sums come
// back well before the next tick, which moves them into the hold register
// that the sample-clock port flops take at the following sample edge.
// Samples for t < 0 are read and dropped.
module duc_drain #(
  parameter int IQ_BITS = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clk_smp,
  input  logic                     smp_rst_n,

  input  logic                     smp_tick,
  input  logic                     run_clear,
  input  logic                     run_start,
  input  logic                     mode_n,

  output logic                     drain_req,
  output logic [12:0]              drain_location,
  input  logic [2*IQ_BITS-1:0]     drain_data0,
  input  logic [2*IQ_BITS-1:0]     drain_data1,
  output logic signed [31:0]       drain_time,

  output logic [63:0]              tx_data,
  output logic                     tx_valid,
  output logic                     tx_sync
);

  localparam int START_DELAY = 8192;
  localparam int BUFFER_LENGTH = 6144;
  localparam int HALF_SUBFRAME_W = 61440;
  localparam int HALF_SUBFRAME_N = 30720;
  localparam int DRAIN_LATENCY = 7;

  // t = -START_DELAY lies at these positions in the buffer and the half subframe
  localparam logic [12:0] START_LOCATION = 13'(2 * BUFFER_LENGTH - START_DELAY);
  localparam logic [15:0] START_POSITION_W = 16'(HALF_SUBFRAME_W - START_DELAY);
  localparam logic [15:0] START_POSITION_N = 16'(HALF_SUBFRAME_N - START_DELAY);
  localparam logic [15:0] LAST_POSITION_W = 16'(HALF_SUBFRAME_W - 1);
  localparam logic [15:0] LAST_POSITION_N = 16'(HALF_SUBFRAME_N - 1);

  function automatic logic [15:0] saturate(input logic [IQ_BITS-1:0] value);
    if (value[IQ_BITS-1:15] == '0 || value[IQ_BITS-1:15] == '1) begin
      saturate = value[15:0];
    end else if (value[IQ_BITS-1]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // Output time and its positions
  logic        running;
  logic        output_on;
  logic [15:0] position;
  logic        tick;

  assign tick = run_start || (running && smp_tick);

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      running <= 1'b0;
      output_on <= 1'b0;
      drain_req <= 1'b0;
    end else begin
      drain_req <= tick;
      if (run_start) begin
        running <= 1'b1;
        output_on <= 1'b0;
      end else if (tick && drain_time == -32'sd1) begin
        output_on <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_time <= '0;
      drain_location <= '0;
      position <= '0;
    end else if (run_start) begin
      drain_time <= -32'(START_DELAY);
      drain_location <= START_LOCATION;
      position <= mode_n ? START_POSITION_N : START_POSITION_W;
    end else if (tick) begin
      drain_time <= drain_time + 32'sd1;
      if (drain_location == 13'(BUFFER_LENGTH - 1)) begin
        drain_location <= '0;
      end else begin
        drain_location <= drain_location + 13'd1;
      end
      if (position == (mode_n ? LAST_POSITION_N : LAST_POSITION_W)) begin
        position <= '0;
      end else begin
        position <= position + 16'd1;
      end
    end
  end

  // Sums back from the accumulators
  logic [DRAIN_LATENCY-1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      pending <= '0;
    end else begin
      pending <= {pending[DRAIN_LATENCY-2:0], drain_req};
    end
  end

  logic [63:0] staged_data;
  logic        staged_valid;
  logic        staged_sync;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      staged_data <= '0;
      staged_valid <= 1'b0;
      staged_sync <= 1'b0;
    end else if (pending[DRAIN_LATENCY-1]) begin
      staged_valid <= output_on;
      staged_sync <= output_on && (position == '0);
      if (output_on) begin
        staged_data <= {saturate(drain_data1[2*IQ_BITS-1:IQ_BITS]), saturate(drain_data1[IQ_BITS-1:0]),
                        saturate(drain_data0[2*IQ_BITS-1:IQ_BITS]), saturate(drain_data0[IQ_BITS-1:0])};
      end else begin
        staged_data <= '0;
      end
    end
  end

  // Hold register, stable across the sample edge that follows the tick
  logic [63:0] hold_data;
  logic        hold_valid;
  logic        hold_sync;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      hold_data <= '0;
      hold_valid <= 1'b0;
      hold_sync <= 1'b0;
    end else if (tick) begin
      hold_data <= staged_data;
      hold_valid <= staged_valid;
      hold_sync <= staged_sync;
    end
  end

  // Sample port
  logic [63:0] port_data;
  logic        port_valid;
  logic        port_sync;

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
      port_sync <= 1'b0;
    end else begin
      port_data <= hold_data;
      port_valid <= hold_valid;
      port_sync <= hold_sync;
    end
  end

  // The port closes as soon as the sample reset asserts, ahead of the clock
  assign tx_data = port_data & {64{smp_rst_n}};
  assign tx_valid = port_valid && smp_rst_n;
  assign tx_sync = port_sync && smp_rst_n;

  always_ff @(posedge clk) begin
    if (rst_n && !run_clear) begin
      assert (!(tick && |pending))
        else $error("sample tick while a read is outstanding");
    end
  end

endmodule
