// -----------------------------------------------------------------------------
// timing_loop.sv : Gardner detector and PI interval loop
// -----------------------------------------------------------------------------
module timing_loop
  import ddc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             in_early_net,
  input  logic             step_valid,
  input  logic             detector_valid,
  input  logic             detector_early_valid,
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

  // Control registers that would reach more than about 32 flops are copied,
  // one copy per group of loads, each named *_replica. Synthesis keeps such
  // registers apart but still folds equal bits within one vector register,
  // so no copy holds the same bit twice. A copy has no reset, because the
  // registers it follows are reset one or two cycles earlier.

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  // The Farrow owns the low 120 bits of word 15. Field restores: interval and
  // strobe, accumulator, v[j-1], v[j-2], pointers.
  logic         field_hit;
  logic         queue_hit;
  logic [255:0] context_restored;
  logic [4:0]   restore_field;
  logic [7:0]   restore_queue;
  logic [7:0]   save_field;
  logic [7:0]   save_queue;

  assign field_hit = context_load && context_word == 5'(WORD_FARROW);
  assign queue_hit = context_load && context_word == 5'(WORD_TIMING);

  always_ff @(posedge clk) begin
    context_restored <= context_restore;
  end

  for (genvar field = 0; field < 5; field++) begin : g_field
    logic restore_replica;

    always_ff @(posedge clk) begin
      restore_replica <= field_hit;
    end

    assign restore_field[field] = restore_replica;
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic restore_replica;
    logic save_replica;

    always_ff @(posedge clk) begin
      restore_replica <= queue_hit;
      save_replica    <= queue_hit;
    end

    assign restore_queue[group] = restore_replica;
    assign save_queue[group]    = save_replica;

    if (group >= 3) begin : g_field_save
      logic field_replica;

      always_ff @(posedge clk) begin
        field_replica <= field_hit;
      end

      assign save_field[group] = field_replica;
    end else begin : g_farrow_bits
      assign save_field[group] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error queue
  // ---------------------------------------------------------------------------
  // Each error is used TIMING_DELAY outputs after it is made. The pointers are
  // five bits wide, so a full queue reads as a write pointer 16 ahead.
  value_t [TIMING_DELAY-1:0] queue;
  logic [4:0]                read_pointer;
  logic [4:0]                read_next;
  logic [4:0]                write_pointer;
  logic                      error_valid;
  value_t                    error;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TIMING_DELAY; entry++) begin
      if (restore_queue[entry / 2])
        queue[entry] <= context_restored[16 * entry +: 16];
      else if (error_valid && write_pointer[3:0] == 4'(entry))
        queue[entry] <= error;
    end
  end

  always_comb begin
    read_next = read_pointer;
    if (restore_field[4])
      read_next = context_restored[F15_ERR_RD +: 5];
    else if (step_valid)
      read_next = read_pointer + 5'd1;
  end

  always_ff @(posedge clk) begin
    read_pointer <= read_next;
  end

  always_ff @(posedge clk) begin
    if (restore_field[4])
      write_pointer <= context_restored[F15_ERR_WR +: 5];
    else if (error_valid)
      write_pointer <= write_pointer + 5'd1;
  end

  // The head is registered, and the read pointer moves in the step cycle, so
  // the head is current again two cycles later when the next step can come.
  // Each nibble of the head has its own copy of the read pointer.
  value_t head;
  value_t head_next;

  for (genvar part = 0; part < 4; part++) begin : g_head
    logic [3:0] read_replica;

    always_ff @(posedge clk) begin
      read_replica <= read_next[3:0];
    end

    assign head_next[4 * part +: 4] = queue[read_replica][4 * part +: 4];
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  // ---------------------------------------------------------------------------
  // PI filter and interval
  // ---------------------------------------------------------------------------
  // The settings of the network at the Farrow input are selected one cycle
  // ahead, from the HB3 net of that cycle.
  logic [23:0] nominal;
  logic [4:0]  proportional_shift;
  logic [4:0]  integral_shift;

  always_ff @(posedge clk) begin
    nominal            <= timing_interval[in_early_net];
    proportional_shift <= timing_kp[in_early_net];
    integral_shift     <= timing_ki[in_early_net];
  end

  // The loop takes two cycles. Both sums with the head error are formed at the
  // Farrow input, and the step in the next cycle saturates, subtracts and
  // clamps. The accumulator is read one cycle before it is written, which
  // holds because Farrow inputs of one network are at least two cycles apart.
  logic signed [31:0] accumulator;
  logic signed [32:0] accumulator_sum;
  logic signed [25:0] nominal_less_proportional;

  always_ff @(posedge clk) begin
    accumulator_sum           <= 33'(accumulator) + 33'(head >>> integral_shift);
    nominal_less_proportional <= $signed({2'b0, nominal}) - 26'(head >>> proportional_shift);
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

  // Update enables: interval, accumulator
  logic [1:0] update;

  for (genvar field = 0; field < 2; field++) begin : g_update
    logic update_replica;

    always_ff @(posedge clk) begin
      update_replica <= step_valid;
    end

    assign update[field] = update_replica;
  end

  always_ff @(posedge clk) begin
    if (restore_field[0])
      interval <= context_restored[F15_INTERVAL +: 24];
    else if (update[0])
      interval <= interval_next;
  end

  always_ff @(posedge clk) begin
    if (restore_field[1])
      accumulator <= context_restored[F15_ACC +: 32];
    else if (update[1])
      accumulator <= accumulator_next;
  end

  // ---------------------------------------------------------------------------
  // Gardner detector
  // ---------------------------------------------------------------------------
  // Sample enables, copies of the Farrow valid one cycle ahead: v[j-1] and
  // the strobe, v[j-2]
  logic [1:0] detect;

  for (genvar field = 0; field < 2; field++) begin : g_detect
    logic detect_replica;

    always_ff @(posedge clk) begin
      detect_replica <= detector_early_valid;
    end

    assign detect[field] = detect_replica;
  end

  value_t [1:0] previous;
  value_t [1:0] before_previous;
  logic         strobe;

  always_ff @(posedge clk) begin
    if (restore_field[2])
      previous <= context_restored[F15_V1 +: 32];
    else if (detect[0])
      previous <= detector_sample;
  end

  always_ff @(posedge clk) begin
    if (restore_field[0])
      strobe <= context_restored[F15_STROBE];
    else if (detect[0])
      strobe <= ~strobe;
  end

  always_ff @(posedge clk) begin
    if (restore_field[3])
      before_previous <= context_restored[F15_V2 +: 32];
    else if (detect[1])
      before_previous <= previous;
  end

  // Save register
  logic [255:0] field_image;

  assign field_image = {5'b0, write_pointer, read_pointer, strobe, before_previous, previous,
                        accumulator, interval, 120'b0};

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      if (save_queue[group])
        context_save[32 * group +: 32] <= queue[2 * group +: 2];
      else if (save_field[group])
        context_save[32 * group +: 32] <= field_image[32 * group +: 32];
      else
        context_save[32 * group +: 32] <= '0;
    end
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

  // Operand selects: oldest, middle, newest
  logic [2:0] hold;

  for (genvar operand = 0; operand < 3; operand++) begin : g_hold
    logic quadrature_replica;

    always_ff @(posedge clk) begin
      quadrature_replica <= detector_valid;
    end

    assign hold[operand] = quadrature_replica;
  end

  value_t oldest;
  value_t middle;
  value_t newest;

  assign oldest = hold[0] ? quadrature_oldest : before_previous[0];
  assign middle = hold[1] ? before_previous[1] : previous[0];
  assign newest = hold[2] ? previous[1] : detector_sample.i;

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
