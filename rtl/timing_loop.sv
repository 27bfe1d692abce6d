// -----------------------------------------------------------------------------
// timing_loop.sv : Gardner detector and PI interval loop
// -----------------------------------------------------------------------------
module timing_loop
  import ddc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             in_net,
  input  logic             step_valid,
  input  logic             detector_valid,
  input  iq_t              detector_sample,

  input  logic [1:0][23:0] timing_interval,
  input  logic [1:0][4:0]  timing_kp,
  input  logic [1:0][4:0]  timing_ki,

  input  logic             context_load,
  input  logic [4:0]       context_word,
  input  logic [255:0]     context_restore,
  output logic [255:0]     context_save,

  output logic [23:0]      interval
);

  typedef logic signed [15:0] value_t;
  typedef logic signed [16:0] difference_t;
  typedef logic signed [25:0] partial_low_t;
  typedef logic signed [24:0] partial_high_t;
  typedef logic signed [32:0] product_t;

  localparam logic signed [33:0] INTERVAL_MIN = 34'sd4194304;
  localparam logic signed [33:0] INTERVAL_MAX = 34'sd8388607;

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  // The Farrow owns the low 120 bits of word 15.
  logic         context_hit;
  logic         context_pending;
  logic         context_queue;
  logic [255:0] context_restored;

  assign context_hit = context_load
                    && (context_word == 5'(WORD_FARROW) || context_word == 5'(WORD_TIMING));

  always_ff @(posedge clk) begin
    if (reset)
      context_pending <= 1'b0;
    else
      context_pending <= context_hit;
  end

  always_ff @(posedge clk) begin
    context_queue    <= context_word == 5'(WORD_TIMING);
    context_restored <= context_restore;
  end

  // ---------------------------------------------------------------------------
  // Error queue
  // ---------------------------------------------------------------------------
  // Each error is used TIMING_DELAY outputs after it is made. The pointers are
  // five bits wide, so a full queue reads as a write pointer 16 ahead.
  value_t [TIMING_DELAY-1:0] queue;
  logic [4:0]                read_pointer;
  logic [4:0]                write_pointer;
  logic                      error_valid;
  value_t                    error;

  always_ff @(posedge clk) begin
    if (context_pending && context_queue)
      queue <= context_restored;
    else if (error_valid)
      queue[write_pointer[3:0]] <= error;
  end

  // The head is registered, and the read pointer moves in the step cycle, so
  // the head is current again two cycles later when the next step can come.
  value_t head;

  always_ff @(posedge clk) begin
    head <= queue[read_pointer[3:0]];
  end

  // ---------------------------------------------------------------------------
  // PI filter and interval
  // ---------------------------------------------------------------------------
  logic step_pending;

  always_ff @(posedge clk) begin
    if (reset)
      step_pending <= 1'b0;
    else
      step_pending <= step_valid;
  end

  // The loop takes two cycles. Both sums with the head error are formed at the
  // Farrow input, and the step in the next cycle saturates, subtracts and
  // clamps. The accumulator is read one cycle before it is written, which
  // holds because Farrow inputs of one network are at least two cycles apart.
  logic signed [31:0] accumulator;
  logic signed [32:0] accumulator_sum;
  logic signed [25:0] nominal_less_proportional;

  always_ff @(posedge clk) begin
    accumulator_sum           <= 33'(accumulator) + 33'(head >>> timing_ki[in_net]);
    nominal_less_proportional <= $signed({2'b0, timing_interval[in_net]}) - 26'(head >>> timing_kp[in_net]);
  end

  logic signed [31:0] accumulator_next;
  logic signed [33:0] interval_sum;
  logic [23:0]        interval_next;

  always_comb begin
    if (accumulator_sum > 33'sh0_7fff_ffff)
      accumulator_next = 32'sh7fff_ffff;
    else if (accumulator_sum < -33'sh0_8000_0000)
      accumulator_next = 32'sh8000_0000;
    else
      accumulator_next = accumulator_sum[31:0];

    interval_sum = 34'(nominal_less_proportional) - 34'(accumulator_next);
    if (interval_sum < INTERVAL_MIN)
      interval_next = 24'(INTERVAL_MIN);
    else if (interval_sum > INTERVAL_MAX)
      interval_next = 24'(INTERVAL_MAX);
    else
      interval_next = interval_sum[23:0];
  end

  // ---------------------------------------------------------------------------
  // Gardner detector
  // ---------------------------------------------------------------------------
  value_t [1:0] previous;
  value_t [1:0] before_previous;
  logic         strobe;

  always_ff @(posedge clk) begin
    if (context_pending && !context_queue) begin
      interval        <= context_restored[F15_INTERVAL +: 24];
      accumulator     <= context_restored[F15_ACC +: 32];
      previous        <= context_restored[F15_V1 +: 32];
      before_previous <= context_restored[F15_V2 +: 32];
      strobe          <= context_restored[F15_STROBE];
      read_pointer    <= context_restored[F15_ERR_RD +: 5];
      write_pointer   <= context_restored[F15_ERR_WR +: 5];
    end else begin
      if (step_valid)
        read_pointer <= read_pointer + 5'd1;
      if (step_pending) begin
        interval    <= interval_next;
        accumulator <= accumulator_next;
      end
      if (detector_valid) begin
        previous        <= detector_sample;
        before_previous <= previous;
        strobe          <= ~strobe;
      end
      if (error_valid)
        write_pointer <= write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!context_pending)
      context_save <= '0;
    else if (context_queue)
      context_save <= queue;
    else
      context_save <= {5'b0, write_pointer, read_pointer, strobe, before_previous, previous,
                       accumulator, interval, 120'b0};
  end

  // One multiplier serves both channels, I in the output cycle and Q in the
  // next. Q reads the shifted sample history one cycle late, which holds
  // because outputs are at least two cycles apart. Only its oldest sample has
  // left the history by then, so that sample is kept.
  logic   quadrature_pending;
  value_t quadrature_oldest;

  always_ff @(posedge clk) begin
    if (reset)
      quadrature_pending <= 1'b0;
    else
      quadrature_pending <= detector_valid;
  end

  always_ff @(posedge clk) begin
    quadrature_oldest <= before_previous[1];
  end

  value_t oldest;
  value_t middle;
  value_t newest;

  assign oldest = quadrature_pending ? quadrature_oldest : before_previous[0];
  assign middle = quadrature_pending ? before_previous[1] : previous[0];
  assign newest = quadrature_pending ? previous[1] : detector_sample.i;

  logic        difference_valid;
  logic        difference_quadrature;
  logic        difference_odd;
  value_t      difference_middle;
  difference_t difference;

  always_ff @(posedge clk) begin
    if (reset)
      difference_valid <= 1'b0;
    else
      difference_valid <= detector_valid || quadrature_pending;
  end

  always_ff @(posedge clk) begin
    difference_quadrature <= quadrature_pending;
    difference_odd        <= quadrature_pending ? difference_odd : strobe;
    difference_middle     <= middle;
    difference            <= difference_t'(oldest) - difference_t'(newest);
  end

  // The 17-bit difference is split into a low nine bits, taken as unsigned,
  // and a high eight bits.
  logic          partial_valid;
  logic          partial_quadrature;
  logic          partial_odd;
  partial_low_t  partial_low;
  partial_high_t partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    partial_quadrature <= difference_quadrature;
    partial_odd        <= difference_odd;
    partial_low        <= $signed({1'b0, difference[8:0]}) * difference_middle;
    partial_high       <= $signed(difference[16:9]) * difference_middle;
  end

  logic     product_valid;
  logic     product_quadrature;
  logic     product_odd;
  product_t product;
  product_t product_i;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    product_quadrature <= partial_quadrature;
    product_odd        <= partial_odd;
    product            <= (product_t'(partial_high) <<< 9) + product_t'(partial_low);
    product_i          <= product;
  end

  // The I product waits one cycle for Q. Even outputs put a zero error in
  // the queue.
  logic signed [17:0] detector_sum;

  assign detector_sum = 18'((34'(product_i) + 34'(product) + 34'sd32768) >>> 16);

  always_ff @(posedge clk) begin
    if (reset)
      error_valid <= 1'b0;
    else
      error_valid <= product_valid && product_quadrature;
  end

  always_ff @(posedge clk) begin
    if (!product_odd)
      error <= '0;
    else if (detector_sum > 18'sd32767)
      error <= 16'sd32767;
    else if (detector_sum < -18'sd32768)
      error <= -16'sd32768;
    else
      error <= detector_sum[15:0];
  end

endmodule
