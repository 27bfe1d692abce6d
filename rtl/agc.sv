// -----------------------------------------------------------------------------
// agc.sv : complex gain with power-estimating AGC loop
// -----------------------------------------------------------------------------
module agc
  import ddc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic             in_net,
  input  iq_t              in_sample,
  input  logic             in_early_net,

  input  logic [1:0][15:0] agc_target,
  input  logic [1:0][4:0]  agc_ka,
  input  logic [1:0][4:0]  agc_kg,

  input  logic             context_load,
  input  logic [4:0]       context_word,
  input  logic [183:0]     context_restore,
  output logic [183:0]     context_save,

  output logic             out_valid,
  output logic             out_net,
  output iq_t              out_sample
);

  typedef logic signed [15:0] value_t;
  typedef logic signed [24:0] partial_t;

  // Control registers that would reach more than about 32 flops are copied,
  // one copy per group of loads, each named *_replica. Synthesis keeps such
  // registers apart but still folds equal bits within one vector register,
  // so no copy holds the same bit twice. A copy has no reset, because the
  // registers it follows are reset one or two cycles earlier.

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  // Restores: gain and pointers, power, then the queue in four pairs of
  // entries. Saves: six 32-bit groups of the word.
  logic         context_hit;
  logic [183:0] context_restored;
  logic [5:0]   restore;
  logic [5:0]   save;

  assign context_hit = context_load && context_word == 5'(WORD_AGC);

  always_ff @(posedge clk) begin
    context_restored <= context_restore;
  end

  for (genvar group = 0; group < 6; group++) begin : g_context
    logic restore_replica;
    logic save_replica;

    always_ff @(posedge clk) begin
      restore_replica <= context_hit;
      save_replica    <= context_hit;
    end

    assign restore[group] = restore_replica;
    assign save[group]    = save_replica;
  end

  // ---------------------------------------------------------------------------
  // Error queue
  // ---------------------------------------------------------------------------
  // Each error is used AGC_DELAY outputs after it is made. The pointers are
  // four bits wide, so a full queue reads as a write pointer 8 ahead.
  value_t [AGC_DELAY-1:0] queue;
  logic [3:0]             read_pointer;
  logic [3:0]             read_next;
  logic [3:0]             write_pointer;
  logic                   error_valid;
  value_t                 error;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < AGC_DELAY; entry++) begin
      if (restore[2 + entry / 2])
        queue[entry] <= context_restored[F17_QUEUE + 16 * entry +: 16];
      else if (error_valid && write_pointer[2:0] == 3'(entry))
        queue[entry] <= error;
    end
  end

  always_comb begin
    read_next = read_pointer;
    if (restore[0])
      read_next = context_restored[F17_ERR_RD +: 4];
    else if (in_valid)
      read_next = read_pointer + 4'd1;
  end

  always_ff @(posedge clk) begin
    read_pointer <= read_next;
  end

  always_ff @(posedge clk) begin
    if (restore[0])
      write_pointer <= context_restored[F17_ERR_WR +: 4];
    else if (error_valid)
      write_pointer <= write_pointer + 4'd1;
  end

  // Each byte of the head has its own copy of the read pointer
  value_t head;

  for (genvar part = 0; part < 2; part++) begin : g_head
    logic [2:0] read_replica;

    always_ff @(posedge clk) begin
      read_replica <= read_next[2:0];
    end

    assign head[8 * part +: 8] = queue[read_replica][8 * part +: 8];
  end

  // ---------------------------------------------------------------------------
  // Gain update
  // ---------------------------------------------------------------------------
  // The gain step is shifted at the input and added in the next cycle. The
  // next output of the network reads the gain two cycles later at the
  // earliest, because HB1 always decimates by two. The shift of the input
  // sample's network is selected one cycle ahead.
  logic               gain_update;
  logic [4:0]         gain_shift;
  value_t             gain_step;
  logic [15:0]        gain;
  logic signed [17:0] gain_sum;
  logic [15:0]        gain_next;

  always_ff @(posedge clk) begin
    if (reset)
      gain_update <= 1'b0;
    else
      gain_update <= in_valid;
  end

  always_ff @(posedge clk) begin
    gain_shift <= agc_kg[in_early_net];
    gain_step  <= head >>> gain_shift;
  end

  always_comb begin
    gain_sum = $signed({2'b0, gain}) + 18'(gain_step);
    if (gain_sum < 18'sd1)
      gain_next = 16'd1;
    else if (gain_sum > 18'sd65535)
      gain_next = 16'd65535;
    else
      gain_next = gain_sum[15:0];
  end

  logic [31:0] power;
  logic        power_valid;
  logic [31:0] power_next;

  always_ff @(posedge clk) begin
    if (restore[0])
      gain <= context_restored[F17_GAIN +: 16];
    else if (gain_update)
      gain <= gain_next;
  end

  always_ff @(posedge clk) begin
    if (restore[1])
      power <= context_restored[F17_POWER +: 32];
    else if (power_valid)
      power <= power_next;
  end

  // Save register
  logic [183:0] save_image;

  assign save_image = {write_pointer, read_pointer, queue, power, gain};

  always_ff @(posedge clk) begin
    for (int group = 0; group < 5; group++)
      context_save[32 * group +: 32] <= save[group] ? save_image[32 * group +: 32] : '0;
    context_save[183:160] <= save[5] ? save_image[183:160] : '0;
  end

  // ---------------------------------------------------------------------------
  // Gain multiply
  // ---------------------------------------------------------------------------
  // One multiplier serves both channels, I in the input cycle and Q in the
  // next, with Q and the gain in use held for that cycle.
  logic        quadrature_pending;
  logic        quadrature_net;
  value_t      quadrature_sample;
  logic [15:0] quadrature_gain;

  always_ff @(posedge clk) begin
    if (reset)
      quadrature_pending <= 1'b0;
    else
      quadrature_pending <= in_valid;
  end

  always_ff @(posedge clk) begin
    quadrature_net    <= in_net;
    quadrature_sample <= in_sample.q;
    quadrature_gain   <= gain;
  end

  // Operand selects: sample, gain
  logic [1:0] hold;

  for (genvar operand = 0; operand < 2; operand++) begin : g_hold
    logic quadrature_replica;

    always_ff @(posedge clk) begin
      quadrature_replica <= in_valid;
    end

    assign hold[operand] = quadrature_replica;
  end

  value_t      operand_sample;
  logic [15:0] operand_gain;

  assign operand_sample = hold[0] ? quadrature_sample : in_sample.i;
  assign operand_gain   = hold[1] ? quadrature_gain : gain;

  // The unsigned gain is split into bytes, each taken as unsigned
  logic     partial_valid;
  logic     partial_quadrature;
  logic     partial_net;
  partial_t partial_low;
  partial_t partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= in_valid || quadrature_pending;
  end

  always_ff @(posedge clk) begin
    partial_quadrature <= quadrature_pending;
    partial_net        <= quadrature_pending ? quadrature_net : in_net;
    partial_low        <= operand_sample * $signed({1'b0, operand_gain[7:0]});
    partial_high       <= operand_sample * $signed({1'b0, operand_gain[15:8]});
  end

  logic               scaled_valid;
  logic               scaled_quadrature;
  logic               scaled_net;
  logic signed [20:0] scaled;

  always_ff @(posedge clk) begin
    if (reset)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    scaled_quadrature <= partial_quadrature;
    scaled_net        <= partial_net;
    scaled            <= 21'(((33'(partial_high) <<< 8) + 33'(partial_low) + 33'sd2048) >>> 12);
  end

  value_t saturated;

  always_comb begin
    if (scaled > 21'sd32767)
      saturated = 16'sd32767;
    else if (scaled < -21'sd32768)
      saturated = -16'sd32768;
    else
      saturated = scaled[15:0];
  end

  // I is ready one cycle ahead of Q and waits in its own register
  logic   result_valid;
  logic   result_quadrature;
  logic   result_net;
  value_t result_i;
  value_t result_q;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    result_quadrature <= scaled_quadrature;
    result_net        <= scaled_net;
    result_q          <= saturated;
    result_i          <= result_q;
  end

  assign out_valid  = result_valid && result_quadrature;
  assign out_net    = result_net;
  assign out_sample = {result_q, result_i};

  // ---------------------------------------------------------------------------
  // Power estimate
  // ---------------------------------------------------------------------------
  // The squares share one multiplier too, I taken from the Q register while
  // it still holds I. The low-byte product reads a copy of that register.
  value_t square_replica;

  always_ff @(posedge clk) begin
    square_replica <= saturated;
  end

  logic     square_partial_valid;
  logic     square_partial_quadrature;
  logic     square_partial_net;
  partial_t square_low;
  partial_t square_high;

  always_ff @(posedge clk) begin
    if (reset)
      square_partial_valid <= 1'b0;
    else
      square_partial_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    square_partial_quadrature <= result_quadrature;
    square_partial_net        <= result_net;
    square_low                <= square_replica * $signed({1'b0, square_replica[7:0]});
    square_high               <= result_q * $signed(result_q[15:8]);
  end

  logic        square_valid;
  logic        square_quadrature;
  logic        square_net;
  logic [31:0] square;
  logic [31:0] square_i;

  always_ff @(posedge clk) begin
    if (reset)
      square_valid <= 1'b0;
    else
      square_valid <= square_partial_valid;
  end

  always_ff @(posedge clk) begin
    square_quadrature <= square_partial_quadrature;
    square_net        <= square_partial_net;
    square            <= 32'((33'(square_high) <<< 8) + 33'(square_low));
    square_i          <= square;
  end

  logic        magnitude_valid;
  logic        magnitude_net;
  logic [31:0] magnitude;

  always_ff @(posedge clk) begin
    if (reset)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= square_valid && square_quadrature;
  end

  always_ff @(posedge clk) begin
    magnitude_net <= square_net;
    magnitude     <= square_i + square;
  end

  // Shift of the network, one copy for each half of the change
  logic [1:0][4:0] power_shift;

  for (genvar half = 0; half < 2; half++) begin : g_power_shift
    logic [4:0] shift_replica;

    always_ff @(posedge clk) begin
      shift_replica <= agc_ka[square_net];
    end

    assign power_shift[half] = shift_replica;
  end

  // The power register is read here and written in the next cycle. Outputs of
  // one network are at least two cycles apart, so the next output reads the
  // updated value.
  logic               change_valid;
  logic               change_net;
  logic signed [32:0] change;
  logic signed [32:0] power_difference;
  logic [16:0]        change_low;
  logic [15:0]        change_high;

  assign power_difference = $signed({1'b0, magnitude}) - $signed({1'b0, power});
  assign change_low       = 17'(power_difference >>> power_shift[0]);
  assign change_high      = 16'((power_difference >>> power_shift[1]) >>> 17);

  always_ff @(posedge clk) begin
    if (reset)
      change_valid <= 1'b0;
    else
      change_valid <= magnitude_valid;
  end

  always_ff @(posedge clk) begin
    change_net <= magnitude_net;
    change     <= {change_high, change_low};
  end

  assign power_valid = change_valid;
  assign power_next  = 32'($signed({1'b0, power}) + change);

  // ---------------------------------------------------------------------------
  // Loop error
  // ---------------------------------------------------------------------------
  // The target of the network is selected one stage ahead
  logic               target_valid;
  logic [15:0]        target;
  logic signed [16:0] target_difference;

  always_ff @(posedge clk) begin
    if (reset)
      target_valid <= 1'b0;
    else
      target_valid <= change_valid;
  end

  always_ff @(posedge clk) begin
    target <= agc_target[change_net];
  end

  assign target_difference = $signed({1'b0, target}) - $signed({1'b0, power[31:16]});

  always_ff @(posedge clk) begin
    if (reset)
      error_valid <= 1'b0;
    else
      error_valid <= target_valid;
  end

  always_ff @(posedge clk) begin
    if (target_difference > 17'sd32767)
      error <= 16'sd32767;
    else if (target_difference < -17'sd32768)
      error <= -16'sd32768;
    else
      error <= target_difference[15:0];
  end

endmodule
