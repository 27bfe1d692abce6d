// -----------------------------------------------------------------------------
// mixer.sv : complex mixer with rounding to 16 bits
// -----------------------------------------------------------------------------
module mixer
  import ddc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic               in_valid,
  input  logic               in_net,
  input  decimation_t        in_decimation,
  input  lane_iq_t           in_sample,
  input  logic signed [15:0] in_sine,
  input  logic signed [15:0] in_cosine,

  output logic               out_valid,
  output logic               out_net,
  output decimation_t        out_decimation,
  output iq_t                out_sample
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 12 x 16 product is split on the byte boundary of the sine or cosine
  // operand. The low byte is taken as unsigned.
  logic signed [8:0] cosine_low;
  logic signed [7:0] cosine_high;
  logic signed [8:0] sine_low;
  logic signed [7:0] sine_high;

  assign cosine_low  = {1'b0, in_cosine[7:0]};
  assign cosine_high = in_cosine[15:8];
  assign sine_low    = {1'b0, in_sine[7:0]};
  assign sine_high   = in_sine[15:8];

  logic               partial_valid;
  logic               partial_net;
  decimation_t        partial_decimation;
  logic signed [20:0] i_cosine_low;
  logic signed [19:0] i_cosine_high;
  logic signed [20:0] q_sine_low;
  logic signed [19:0] q_sine_high;
  logic signed [20:0] q_cosine_low;
  logic signed [19:0] q_cosine_high;
  logic signed [20:0] i_sine_low;
  logic signed [19:0] i_sine_high;

  always_ff @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    partial_net        <= in_net;
    partial_decimation <= in_decimation;
    i_cosine_low       <= in_sample.i * cosine_low;
    i_cosine_high      <= in_sample.i * cosine_high;
    q_sine_low         <= in_sample.q * sine_low;
    q_sine_high        <= in_sample.q * sine_high;
    q_cosine_low       <= in_sample.q * cosine_low;
    q_cosine_high      <= in_sample.q * cosine_high;
    i_sine_low         <= in_sample.i * sine_low;
    i_sine_high        <= in_sample.i * sine_high;
  end

  // ---------------------------------------------------------------------------
  // Sum and round
  // ---------------------------------------------------------------------------
  // The partial products of both terms and the rounding constant are summed
  // in one tree. The rounded sums always fit 16 bits, so no saturation is
  // needed.
  localparam logic signed [28:0] ROUND_12 = 29'sd2048;

  logic        sum_valid;
  logic        sum_net;
  decimation_t sum_decimation;
  iq_t         sum_sample;

  always_ff @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    sum_net        <= partial_net;
    sum_decimation <= partial_decimation;
    sum_sample.i   <= 16'(((29'(i_cosine_high) <<< 8) + 29'(i_cosine_low)
                           + (29'(q_sine_high) <<< 8) + 29'(q_sine_low) + ROUND_12) >>> 12);
    sum_sample.q   <= 16'(((29'(q_cosine_high) <<< 8) + 29'(q_cosine_low)
                           - (29'(i_sine_high) <<< 8) - 29'(i_sine_low) + ROUND_12) >>> 12);
  end

  // ---------------------------------------------------------------------------
  // Delay to the HB1 position
  // ---------------------------------------------------------------------------
  logic        [2:0] delay_valid;
  logic        [2:0] delay_net;
  decimation_t [2:0] delay_decimation;
  iq_t         [2:0] delay_sample;

  always_ff @(posedge clk) begin
    if (reset)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[1:0], sum_valid};
  end

  always_ff @(posedge clk) begin
    delay_net        <= {delay_net[1:0], sum_net};
    delay_decimation <= {delay_decimation[1:0], sum_decimation};
    delay_sample     <= {delay_sample[1:0], sum_sample};
  end

  assign out_valid      = delay_valid[2];
  assign out_net        = delay_net[2];
  assign out_decimation = delay_decimation[2];
  assign out_sample     = delay_sample[2];

endmodule
