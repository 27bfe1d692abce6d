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
  input  lane_iq_t [1:0]     in_sample,
  input  logic [1:0][15:0]   in_sine,
  input  logic [1:0][15:0]   in_cosine,

  output logic               out_valid,
  output logic               out_net,
  output decimation_t        out_decimation,
  output iq_t                out_sample,
  output logic               out_ahead_valid,
  output decimation_t        out_ahead_decimation
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 12 x 16 product is split on the byte boundary of the sine or cosine
  // operand. The low byte is taken as unsigned. Copy 0 of the sample feeds
  // the cosine products and copy 1 the sine products, and copies 0 and 1 of
  // the sine and cosine feed the I and Q products.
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
    i_cosine_low       <= in_sample[0].i * $signed({1'b0, in_cosine[0][7:0]});
    i_cosine_high      <= in_sample[0].i * $signed(in_cosine[0][15:8]);
    q_sine_low         <= in_sample[1].q * $signed({1'b0, in_sine[1][7:0]});
    q_sine_high        <= in_sample[1].q * $signed(in_sine[1][15:8]);
    q_cosine_low       <= in_sample[0].q * $signed({1'b0, in_cosine[1][7:0]});
    q_cosine_high      <= in_sample[0].q * $signed(in_cosine[1][15:8]);
    i_sine_low         <= in_sample[1].i * $signed({1'b0, in_sine[0][7:0]});
    i_sine_high        <= in_sample[1].i * $signed(in_sine[0][15:8]);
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
  logic        [1:0] delay_valid;
  logic        [1:0] delay_net;
  decimation_t [1:0] delay_decimation;
  iq_t         [1:0] delay_sample;

  always_ff @(posedge clk) begin
    if (reset)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[0], sum_valid};
  end

  always_ff @(posedge clk) begin
    delay_net        <= {delay_net[0], sum_net};
    delay_decimation <= {delay_decimation[0], sum_decimation};
    delay_sample     <= {delay_sample[0], sum_sample};
  end

  assign out_valid            = delay_valid[1];
  assign out_net              = delay_net[1];
  assign out_decimation       = delay_decimation[1];
  assign out_sample           = delay_sample[1];
  assign out_ahead_valid      = sum_valid;
  assign out_ahead_decimation = sum_decimation;

endmodule
