// -----------------------------------------------------------------------------
// farrow.sv : cubic Farrow interpolator and interval counter
// -----------------------------------------------------------------------------
module farrow
  import ddc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         in_early_valid,
  input  logic         in_net,
  input  iq_t          in_sample,
  input  logic [23:0]  interval,

  input  logic         context_load,
  input  logic [4:0]   context_word,
  input  logic [119:0] context_restore,
  output logic [119:0] context_save,

  output logic         step_valid,
  output logic         out_valid,
  output logic         out_net,
  output iq_t          out_sample,
  output logic         out_early_valid,
  output logic         out_early_net
);

  typedef logic signed [15:0] value_t;
  typedef logic signed [18:0] int19_t;
  typedef logic signed [19:0] int20_t;
  typedef logic signed [20:0] int21_t;
  typedef logic signed [21:0] int22_t;
  typedef logic signed [22:0] int23_t;

  localparam logic [23:0] ONE = 24'(1 << 22);

  function automatic logic signed [15:0] saturate_16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'sd32767;
    if (value < -21'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  // Control registers that would reach more than about 32 flops are copied,
  // one copy per group of loads, each named *_replica. Synthesis keeps such
  // registers apart but still folds equal bits within one vector register,
  // so no copy holds the same bit twice. A copy has no reset, because the
  // registers it follows are reset one or two cycles earlier.

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  // Field order: u[k-1], u[k-2], u[k-3], c
  logic         context_hit;
  logic [119:0] context_restored;
  logic [3:0]   restore;
  logic [3:0]   save;

  assign context_hit = context_load && context_word == 5'(WORD_FARROW);

  always_ff @(posedge clk) begin
    context_restored <= context_restore;
  end

  for (genvar field = 0; field < 4; field++) begin : g_context
    logic restore_replica;
    logic save_replica;

    always_ff @(posedge clk) begin
      restore_replica <= context_hit;
      save_replica    <= context_hit;
    end

    assign restore[field] = restore_replica;
    assign save[field]    = save_replica;
  end

  // ---------------------------------------------------------------------------
  // Input history and interval counter
  // ---------------------------------------------------------------------------
  // The input enables are copies of the HB3 valid, taken one cycle ahead
  logic [3:0] advance;

  for (genvar field = 0; field < 4; field++) begin : g_advance
    logic advance_replica;

    always_ff @(posedge clk) begin
      advance_replica <= in_early_valid;
    end

    assign advance[field] = advance_replica;
  end

  iq_t         history_1;
  iq_t         history_2;
  iq_t         history_3;
  logic [23:0] counter;
  logic [23:0] counter_less_one;
  logic        step;

  assign counter_less_one = counter - ONE;
  assign step             = advance[3] && counter_less_one[23:22] == 2'b00;

  always_ff @(posedge clk) begin
    if (restore[0])
      history_1 <= context_restored[F15_U1 +: 32];
    else if (advance[0])
      history_1 <= in_sample;
  end

  always_ff @(posedge clk) begin
    if (restore[1])
      history_2 <= context_restored[F15_U2 +: 32];
    else if (advance[1])
      history_2 <= history_1;
  end

  always_ff @(posedge clk) begin
    if (restore[2])
      history_3 <= context_restored[F15_U3 +: 32];
    else if (advance[2])
      history_3 <= history_2;
  end

  always_ff @(posedge clk) begin
    if (restore[3])
      counter <= context_restored[F15_COUNTER +: 24];
    else if (advance[3])
      counter <= step ? counter_less_one + interval : counter_less_one;
  end

  always_ff @(posedge clk) begin
    context_save[F15_U1 +: 32]      <= save[0] ? history_1 : '0;
    context_save[F15_U2 +: 32]      <= save[1] ? history_2 : '0;
    context_save[F15_U3 +: 32]      <= save[2] ? history_3 : '0;
    context_save[F15_COUNTER +: 24] <= save[3] ? counter : '0;
  end

  // ---------------------------------------------------------------------------
  // Differences
  // ---------------------------------------------------------------------------
  // Both channels are differenced at the input. From there one datapath
  // serves both, I from the step cycle on and Q one cycle later from a hold
  // register.
  value_t [1:0] point_minus;
  value_t [1:0] point_0;
  value_t [1:0] point_1;
  value_t [1:0] point_2;
  int19_t [1:0] d3;
  int19_t [1:0] d2;
  int20_t [1:0] d1;

  assign point_minus = history_3;
  assign point_0     = history_2;
  assign point_1     = history_1;
  assign point_2     = in_sample;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      d3[c] = int19_t'(point_2[c]) - int19_t'(point_minus[c]) + 3 * (int19_t'(point_0[c]) - int19_t'(point_1[c]));
      d2[c] = int19_t'(point_1[c]) + int19_t'(point_minus[c]) - 2 * int19_t'(point_0[c]);
      d1[c] = 6 * int20_t'(point_1[c]) - 2 * int20_t'(point_minus[c]) - 3 * int20_t'(point_0[c]) - int20_t'(point_2[c]);
    end
  end

  logic   quadrature_pending;
  logic   quadrature_net;
  value_t quadrature_point;
  int19_t quadrature_3;
  int19_t quadrature_2;
  int20_t quadrature_1;

  always_ff @(posedge clk) begin
    if (reset)
      quadrature_pending <= 1'b0;
    else
      quadrature_pending <= step;
  end

  always_ff @(posedge clk) begin
    quadrature_net   <= in_net;
    quadrature_point <= point_0[1];
    quadrature_3     <= d3[1];
    quadrature_2     <= d2[1];
    quadrature_1     <= d1[1];
  end

  // Hold selects, one copy per operand: mu and net, point, d3, d2, d1
  logic [4:0] hold;

  for (genvar operand = 0; operand < 5; operand++) begin : g_hold
    logic quadrature_replica;

    always_ff @(posedge clk) begin
      quadrature_replica <= step;
    end

    assign hold[operand] = quadrature_replica;
  end

  logic        difference_valid;
  logic        difference_quadrature;
  logic        difference_net;
  logic [15:0] difference_mu;
  value_t      difference_point;
  int19_t      difference_3;
  int19_t      difference_2;
  int20_t      difference_1;

  always_ff @(posedge clk) begin
    if (reset)
      difference_valid <= 1'b0;
    else
      difference_valid <= step || quadrature_pending;
  end

  always_ff @(posedge clk) begin
    difference_quadrature <= quadrature_pending;
    difference_net        <= hold[0] ? quadrature_net : in_net;
    difference_mu         <= hold[0] ? difference_mu : counter_less_one[21:6];
    difference_point      <= hold[1] ? quadrature_point : point_0[0];
    difference_3          <= hold[2] ? quadrature_3 : d3[0];
    difference_2          <= hold[3] ? quadrature_2 : d2[0];
    difference_1          <= hold[4] ? quadrature_1 : d1[0];
  end

  assign step_valid = step;

  // ---------------------------------------------------------------------------
  // Horner steps
  // ---------------------------------------------------------------------------
  // Each mu product is split into the low and high bytes of mu. The term that
  // a step adds after rounding is an integer, so it enters the rounding sum at
  // bit 16 and each step needs one carry-propagate add.
  logic               a2_partial_valid;
  logic               a2_partial_quadrature;
  logic               a2_partial_net;
  logic [15:0]        a2_partial_mu;
  value_t             a2_partial_point;
  int19_t             a2_partial_d2;
  int20_t             a2_partial_d1;
  logic signed [27:0] a2_partial_low;
  logic signed [27:0] a2_partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      a2_partial_valid <= 1'b0;
    else
      a2_partial_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    a2_partial_quadrature <= difference_quadrature;
    a2_partial_net        <= difference_net;
    a2_partial_mu         <= difference_mu;
    a2_partial_point      <= difference_point;
    a2_partial_d2         <= difference_2;
    a2_partial_d1         <= difference_1;
    a2_partial_low        <= $signed({1'b0, difference_mu[7:0]}) * difference_3;
    a2_partial_high       <= $signed({1'b0, difference_mu[15:8]}) * difference_3;
  end

  logic        a2_valid;
  logic        a2_quadrature;
  logic        a2_net;
  logic [15:0] a2_mu;
  value_t      a2_point;
  int20_t      a2_d1;
  int21_t      a2_value;

  always_ff @(posedge clk) begin
    if (reset)
      a2_valid <= 1'b0;
    else
      a2_valid <= a2_partial_valid;
  end

  always_ff @(posedge clk) begin
    a2_quadrature <= a2_partial_quadrature;
    a2_net        <= a2_partial_net;
    a2_mu         <= a2_partial_mu;
    a2_point      <= a2_partial_point;
    a2_d1         <= a2_partial_d1;
    a2_value      <= int21_t'(((38'(a2_partial_high) <<< 8) + 38'(a2_partial_low) + 38'sd32768
                               + (3 * 38'(a2_partial_d2) <<< 16)) >>> 16);
  end

  logic               a1_partial_valid;
  logic               a1_partial_quadrature;
  logic               a1_partial_net;
  logic [15:0]        a1_partial_mu;
  value_t             a1_partial_point;
  int20_t             a1_partial_d1;
  logic signed [29:0] a1_partial_low;
  logic signed [29:0] a1_partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      a1_partial_valid <= 1'b0;
    else
      a1_partial_valid <= a2_valid;
  end

  always_ff @(posedge clk) begin
    a1_partial_quadrature <= a2_quadrature;
    a1_partial_net        <= a2_net;
    a1_partial_mu         <= a2_mu;
    a1_partial_point      <= a2_point;
    a1_partial_d1         <= a2_d1;
    a1_partial_low        <= $signed({1'b0, a2_mu[7:0]}) * a2_value;
    a1_partial_high       <= $signed({1'b0, a2_mu[15:8]}) * a2_value;
  end

  logic        a1_valid;
  logic        a1_quadrature;
  logic        a1_net;
  logic [15:0] a1_mu;
  value_t      a1_point;
  int22_t      a1_value;

  always_ff @(posedge clk) begin
    if (reset)
      a1_valid <= 1'b0;
    else
      a1_valid <= a1_partial_valid;
  end

  always_ff @(posedge clk) begin
    a1_quadrature <= a1_partial_quadrature;
    a1_net        <= a1_partial_net;
    a1_mu         <= a1_partial_mu;
    a1_point      <= a1_partial_point;
    a1_value      <= int22_t'(((39'(a1_partial_high) <<< 8) + 39'(a1_partial_low) + 39'sd32768
                               + (39'(a1_partial_d1) <<< 16)) >>> 16);
  end

  logic               a0_partial_valid;
  logic               a0_partial_quadrature;
  logic               a0_partial_net;
  value_t             a0_partial_point;
  logic signed [30:0] a0_partial_low;
  logic signed [30:0] a0_partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      a0_partial_valid <= 1'b0;
    else
      a0_partial_valid <= a1_valid;
  end

  always_ff @(posedge clk) begin
    a0_partial_quadrature <= a1_quadrature;
    a0_partial_net        <= a1_net;
    a0_partial_point      <= a1_point;
    a0_partial_low        <= $signed({1'b0, a1_mu[7:0]}) * a1_value;
    a0_partial_high       <= $signed({1'b0, a1_mu[15:8]}) * a1_value;
  end

  logic   a0_valid;
  logic   a0_quadrature;
  logic   a0_net;
  int23_t a0_value;

  always_ff @(posedge clk) begin
    if (reset)
      a0_valid <= 1'b0;
    else
      a0_valid <= a0_partial_valid;
  end

  always_ff @(posedge clk) begin
    a0_quadrature <= a0_partial_quadrature;
    a0_net        <= a0_partial_net;
    a0_value      <= int23_t'(((40'(a0_partial_high) <<< 8) + 40'(a0_partial_low) + 40'sd32768
                               + (6 * 40'(a0_partial_point) <<< 16)) >>> 16);
  end

  // ---------------------------------------------------------------------------
  // Scale by 1/6: v = sat_16(rnd_18(a0 * 43691))
  // ---------------------------------------------------------------------------
  // The 23-bit a0 is split into a low twelve bits, taken as unsigned, and a
  // high eleven bits.
  localparam logic signed [17:0] SIXTH = 18'sd43691;

  logic               scale_partial_valid;
  logic               scale_partial_quadrature;
  logic               scale_partial_net;
  logic signed [29:0] scale_partial_low;
  logic signed [28:0] scale_partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      scale_partial_valid <= 1'b0;
    else
      scale_partial_valid <= a0_valid;
  end

  always_ff @(posedge clk) begin
    scale_partial_quadrature <= a0_quadrature;
    scale_partial_net        <= a0_net;
    scale_partial_low        <= $signed({1'b0, a0_value[11:0]}) * SIXTH;
    scale_partial_high       <= $signed(a0_value[22:12]) * SIXTH;
  end

  logic               scale_valid;
  logic               scale_quadrature;
  logic               scale_net;
  logic signed [20:0] scale_value;

  always_ff @(posedge clk) begin
    if (reset)
      scale_valid <= 1'b0;
    else
      scale_valid <= scale_partial_valid;
  end

  always_ff @(posedge clk) begin
    scale_quadrature <= scale_partial_quadrature;
    scale_net        <= scale_partial_net;
    scale_value      <= 21'(((41'(scale_partial_high) <<< 12) + 41'(scale_partial_low) + 41'sd131072) >>> 18);
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // The saturated value takes one more stage to reach the unit latency. I is
  // ready one cycle ahead of Q and waits in its own register.
  logic   saturated_valid;
  logic   saturated_quadrature;
  logic   saturated_net;
  value_t saturated;

  always_ff @(posedge clk) begin
    if (reset)
      saturated_valid <= 1'b0;
    else
      saturated_valid <= scale_valid;
  end

  always_ff @(posedge clk) begin
    saturated_quadrature <= scale_quadrature;
    saturated_net        <= scale_net;
    saturated            <= saturate_16(scale_value);
  end

  logic   result_valid;
  logic   result_net;
  value_t result_i;
  value_t result_q;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= saturated_valid && saturated_quadrature;
  end

  always_ff @(posedge clk) begin
    result_net <= saturated_net;
    result_q   <= saturated;
    result_i   <= result_q;
  end

  assign out_valid       = result_valid;
  assign out_net         = result_net;
  assign out_sample      = {result_q, result_i};
  assign out_early_valid = saturated_valid && saturated_quadrature;
  assign out_early_net   = saturated_net;

endmodule
