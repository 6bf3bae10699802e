// Raised-cosine window on the readout stream
//
// Every readout sample is multiplied by the window value of its offset u and
// leaves WINDOW_LATENCY cycles later with its antenna and output location.
// The value takes six stages after the input register and the product three
// more, so the sample waits in a delay line meanwhile. Every data register
// sits behind one clock gate that is open while any stage holds a sample.
module duc_window #(
  parameter int IQ_BITS = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     run_clear,

  input  logic                     ro_valid,
  input  logic [2*IQ_BITS-1:0]     ro_data,
  input  logic signed [13:0]       ro_offset,
  input  logic [7:0]               ro_window,
  input  logic [8:0]               ro_prefix,
  input  logic                     ro_size_4096,
  input  logic                     ro_antenna,
  input  logic [12:0]              ro_location,

  output logic                     win_valid,
  output logic                     win_antenna,
  output logic [12:0]              win_location,
  output logic [2*IQ_BITS-1:0]     win_data
);

  localparam int RAMP_LATENCY = 6;
  localparam int PRODUCT_LATENCY = 3;
  localparam int WINDOW_LATENCY = 1 + RAMP_LATENCY + PRODUCT_LATENCY;

  // Valid bits on the free-running clock
  logic [WINDOW_LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[WINDOW_LATENCY-2:0], ro_valid};
    end
  end

  assign win_valid = valid[WINDOW_LATENCY-1];

  // Data clock
  logic data_clk;
  logic data_enable;

  assign data_enable = ro_valid || (|valid[WINDOW_LATENCY-2:0]);

  duc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_enable),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  // Input register
  logic [2*IQ_BITS-1:0] in_data;
  logic signed [13:0]   in_offset;
  logic [7:0]           in_window;
  logic [8:0]           in_prefix;
  logic                 in_size_4096;
  logic                 in_antenna;
  logic [12:0]          in_location;

  always_ff @(posedge data_clk) begin
    in_data <= ro_data;
    in_offset <= ro_offset;
    in_window <= ro_window;
    in_prefix <= ro_prefix;
    in_size_4096 <= ro_size_4096;
    in_antenna <= ro_antenna;
    in_location <= ro_location;
  end

  // Window value
  logic [16:0] gain;

  duc_window_ramp u_ramp (
    .clk       (data_clk),
    .offset    (in_offset),
    .width     (in_window),
    .prefix    (in_prefix),
    .size_4096 (in_size_4096),
    .gain      (gain)
  );

  // Sample delay line, matched to the ramp
  logic [2*IQ_BITS-1:0] data_delay [RAMP_LATENCY];

  always_ff @(posedge data_clk) begin
    data_delay[0] <= in_data;
    for (int k = 1; k < RAMP_LATENCY; k++) begin
      data_delay[k] <= data_delay[k-1];
    end
  end

  // Antenna and location delay line, matched to ramp and product
  logic [13:0] tag_delay [WINDOW_LATENCY-1];

  always_ff @(posedge data_clk) begin
    tag_delay[0] <= {in_antenna, in_location};
    for (int k = 1; k < WINDOW_LATENCY - 1; k++) begin
      tag_delay[k] <= tag_delay[k-1];
    end
  end

  assign {win_antenna, win_location} = tag_delay[WINDOW_LATENCY-2];

  // I and Q products
  duc_window_product #(
    .IQ_BITS (IQ_BITS)
  ) u_product_i (
    .clk    (data_clk),
    .sample (data_delay[RAMP_LATENCY-1][IQ_BITS-1:0]),
    .gain   (gain),
    .result (win_data[IQ_BITS-1:0])
  );

  duc_window_product #(
    .IQ_BITS (IQ_BITS)
  ) u_product_q (
    .clk    (data_clk),
    .sample (data_delay[RAMP_LATENCY-1][2*IQ_BITS-1:IQ_BITS]),
    .gain   (gain),
    .result (win_data[2*IQ_BITS-1:IQ_BITS])
  );

  // Offset range of the specification
  always_ff @(posedge clk) begin
    if (rst_n && ro_valid) begin
      assert (ro_window <= 8'd128 && !ro_window[0])
        else $error("window length %0d is not an even value up to 128", ro_window);
      assert (ro_offset >= -$signed({7'd0, ro_window[7:1]}))
        else $error("offset %0d before the start of the span", ro_offset);
      assert (ro_offset < $signed({1'b0, ro_size_4096, ~ro_size_4096, 2'b00, ro_prefix}) + $signed({7'd0, ro_window[7:1]}))
        else $error("offset %0d after the end of the span", ro_offset);
    end
  end

endmodule
