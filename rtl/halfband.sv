// -----------------------------------------------------------------------------
// halfband.sv : halfband decimator by two with multi-pass multipliers
// -----------------------------------------------------------------------------
module halfband
  import ddc_pkg::*;
#(
  parameter int TAPS           = 23,
  parameter int MULTIPLIERS    = 6,
  parameter int LATENCY        = 8,
  parameter int FIRST_WORD     = 1,
  parameter int WORDS          = 4,
  parameter int MIN_DECIMATION = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic         in_net,
  input  decimation_t  in_decimation,
  input  iq_t          in_sample,

  input  logic         context_load,
  input  logic [4:0]   context_word,
  input  logic [255:0] context_restore,
  output logic [255:0] context_save,

  output logic         out_valid,
  output logic         out_net,
  output decimation_t  out_decimation,
  output iq_t          out_sample
);

  localparam int PAIRS        = (TAPS + 1) / 4;
  localparam int PASSES       = PAIRS / MULTIPLIERS;
  localparam int ENTRIES      = TAPS - 1;
  localparam int CENTER       = (TAPS - 1) / 2;
  localparam int ENTRY_WORDS  = (ENTRIES + 7) / 8;
  localparam int SLOTS        = 8 * ENTRY_WORDS;
  localparam int PASS_WIDTH   = PASSES > 1 ? $clog2(PASSES) : 1;
  localparam int INDEX_WIDTH  = $clog2(WORDS);
  localparam int RESULT_STAGE = PASSES + 3;
  localparam int SUM_WIDTH    = 35;

  typedef logic signed [16:0]          pre_sum_t;
  typedef logic signed [17:0]          coefficient_t;
  typedef logic signed [26:0]          partial_low_t;
  typedef logic signed [25:0]          partial_high_t;
  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  localparam sum_t ROUND_17 = sum_t'(1 << 16);

  function automatic logic signed [15:0] saturate_16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    if (value < -18'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  logic                   context_hit;
  logic                   context_pending;
  logic [INDEX_WIDTH-1:0] context_index;
  logic [255:0]           context_restored;

  assign context_hit = context_load
                    && context_word >= 5'(FIRST_WORD)
                    && context_word <  5'(FIRST_WORD + WORDS);

  always_ff @(posedge clk) begin
    if (reset)
      context_pending <= 1'b0;
    else
      context_pending <= context_hit;
  end

  always_ff @(posedge clk) begin
    context_index    <= INDEX_WIDTH'(context_word - 5'(FIRST_WORD));
    context_restored <= context_restore;
  end

  // ---------------------------------------------------------------------------
  // Delay line and decimation phase
  // ---------------------------------------------------------------------------
  // Entry 0 holds the most recent input. The phase is high when the next input
  // is odd, which is the input that makes an output.
  //
  // A swap slides the line down by one word. The lowest word goes to the save
  // register and the restored word enters at the top, so every restored word
  // is in place after the last word of entries. The slots above the last entry
  // only carry words during a swap, and they read as zero in the save.
  iq_t [SLOTS-1:0] entries;
  logic            phase;
  logic            filtered;
  logic            shift;
  logic            trigger;
  logic            context_slide;
  logic            context_phase;

  assign filtered      = int'(in_decimation) >= MIN_DECIMATION;
  assign shift         = in_valid && filtered;
  assign trigger       = shift && phase;
  assign context_slide = context_pending && int'(context_index) < ENTRY_WORDS;
  assign context_phase = context_pending && int'(context_index) == WORDS - 1;

  always_ff @(posedge clk) begin
    if (context_slide)
      entries <= {context_restored, entries[SLOTS-1:8]};
    else if (shift)
      entries[ENTRIES-1:0] <= {entries[ENTRIES-2:0], in_sample};
  end

  always_ff @(posedge clk) begin
    if (context_phase)
      phase <= context_restored[255];
    else if (shift)
      phase <= ~phase;
  end

  logic [255:0] context_image;

  always_comb begin
    context_image = entries[7:0];
    if (int'(context_index) == ENTRY_WORDS - 1) begin
      for (int slot = ENTRIES - 8 * (ENTRY_WORDS - 1); slot < 8; slot++)
        context_image[32 * slot +: 32] = '0;
    end
    if (int'(context_index) >= ENTRY_WORDS)
      context_image = '0;
    if (int'(context_index) == WORDS - 1)
      context_image[255] = phase;
  end

  always_ff @(posedge clk) begin
    context_save <= context_pending ? context_image : '0;
  end

  // ---------------------------------------------------------------------------
  // Pass sequence
  // ---------------------------------------------------------------------------
  // Pass 0 runs in the input cycle and reads the line before it shifts, so it
  // takes the outermost pairs, whose far tap leaves the line with this shift.
  // Later passes read the shifted line before the next input can arrive.
  logic [PASS_WIDTH-1:0] pass;
  logic                  pass_active;

  assign pass_active = trigger || pass != '0;

  always_ff @(posedge clk) begin
    if (reset || PASSES == 1)
      pass <= '0;
    else if (pass_active)
      pass <= pass == PASS_WIDTH'(PASSES - 1) ? '0 : pass + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Tap selection
  // ---------------------------------------------------------------------------
  iq_t [PASSES-1:0][MULTIPLIERS-1:0] near_source;
  iq_t [PASSES-1:0][MULTIPLIERS-1:0] far_source;

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
      localparam int PAIR = PAIRS - 1 - p * MULTIPLIERS - m;
      localparam int NEAR = CENTER - 2 * PAIR - 1;
      localparam int FAR  = CENTER + 2 * PAIR + 1;

      if (p == 0) begin : g_before_shift
        if (NEAR == 0) begin : g_input
          assign near_source[p][m] = in_sample;
        end else begin : g_entry
          assign near_source[p][m] = entries[NEAR-1];
        end
        assign far_source[p][m] = entries[FAR-1];
      end else begin : g_after_shift
        assign near_source[p][m] = entries[NEAR];
        assign far_source[p][m]  = entries[FAR];
      end
    end
  end

  iq_t [MULTIPLIERS-1:0] near_sample;
  iq_t [MULTIPLIERS-1:0] far_sample;

  always_comb begin
    near_sample = near_source[0];
    far_sample  = far_source[0];
    for (int p = 1; p < PASSES; p++) begin
      if (int'(pass) == p) begin
        near_sample = near_source[p];
        far_sample  = far_source[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symmetric pre-add
  // ---------------------------------------------------------------------------
  logic                       pre_first;
  iq_t                        pre_center;
  pre_sum_t [MULTIPLIERS-1:0] pre_sum_i;
  pre_sum_t [MULTIPLIERS-1:0] pre_sum_q;

  // The coefficients of the coming pass are selected here, to keep the pass
  // select out of the multipliers.
  coefficient_t [MULTIPLIERS-1:0] coefficient;
  coefficient_t [MULTIPLIERS-1:0] pre_coefficient;

  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      coefficient[m] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (int'(pass) == p)
          coefficient[m] = halfband_coefficients_pkg::coefficient(TAPS, PAIRS - p * MULTIPLIERS - m);
      end
    end
  end

  always_ff @(posedge clk) begin
    pre_coefficient <= coefficient;
  end

  // A single-pass filter keeps its constant coefficients, so its multipliers
  // reduce to adders.
  coefficient_t [MULTIPLIERS-1:0] multiplier_coefficient;

  assign multiplier_coefficient = PASSES == 1 ? coefficient : pre_coefficient;

  always_ff @(posedge clk) begin
    pre_first  <= pass == '0;
    pre_center <= entries[CENTER-1];
    for (int m = 0; m < MULTIPLIERS; m++) begin
      pre_sum_i[m] <= pre_sum_t'(near_sample[m].i) + pre_sum_t'(far_sample[m].i);
      pre_sum_q[m] <= pre_sum_t'(near_sample[m].q) + pre_sum_t'(far_sample[m].q);
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each pre-added pair is split into a low nine bits, taken as unsigned, and
  // a high eight bits.
  logic                            partial_first;
  iq_t                             partial_center;
  partial_low_t [MULTIPLIERS-1:0]  partial_low_i;
  partial_low_t [MULTIPLIERS-1:0]  partial_low_q;
  partial_high_t [MULTIPLIERS-1:0] partial_high_i;
  partial_high_t [MULTIPLIERS-1:0] partial_high_q;

  always_ff @(posedge clk) begin
    partial_first  <= pre_first;
    partial_center <= pre_center;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      partial_low_i[m]  <= $signed({1'b0, pre_sum_i[m][8:0]}) * multiplier_coefficient[m];
      partial_low_q[m]  <= $signed({1'b0, pre_sum_q[m][8:0]}) * multiplier_coefficient[m];
      partial_high_i[m] <= $signed(pre_sum_i[m][16:9]) * multiplier_coefficient[m];
      partial_high_q[m] <= $signed(pre_sum_q[m][16:9]) * multiplier_coefficient[m];
    end
  end

  // ---------------------------------------------------------------------------
  // Pass sum
  // ---------------------------------------------------------------------------
  // The partial products of a pass are summed in one tree. The first pass
  // also carries the center tap and the rounding constant.
  sum_t group_sum_i;
  sum_t group_sum_q;

  always_comb begin
    group_sum_i = '0;
    group_sum_q = '0;
    if (partial_first) begin
      group_sum_i = (sum_t'(partial_center.i) <<< 16) + ROUND_17;
      group_sum_q = (sum_t'(partial_center.q) <<< 16) + ROUND_17;
    end
    for (int m = 0; m < MULTIPLIERS; m++) begin
      group_sum_i = group_sum_i + (sum_t'(partial_high_i[m]) <<< 9) + sum_t'(partial_low_i[m]);
      group_sum_q = group_sum_q + (sum_t'(partial_high_q[m]) <<< 9) + sum_t'(partial_low_q[m]);
    end
  end

  logic group_first;
  sum_t group_i;
  sum_t group_q;

  always_ff @(posedge clk) begin
    group_first <= partial_first;
    group_i     <= group_sum_i;
    group_q     <= group_sum_q;
  end

  // ---------------------------------------------------------------------------
  // Accumulate passes
  // ---------------------------------------------------------------------------
  sum_t accumulator_i;
  sum_t accumulator_q;

  always_ff @(posedge clk) begin
    accumulator_i <= group_first ? group_i : accumulator_i + group_i;
    accumulator_q <= group_first ? group_q : accumulator_q + group_q;
  end

  iq_t result;

  assign result.i = saturate_16(accumulator_i[SUM_WIDTH-1:17]);
  assign result.q = saturate_16(accumulator_q[SUM_WIDTH-1:17]);

  // ---------------------------------------------------------------------------
  // Output alignment
  // ---------------------------------------------------------------------------
  // Every sample runs down this pipeline, so a bypassed sample keeps the same
  // latency. A filtered output replaces its sample at the result stage.
  logic [LATENCY-1:0]        delay_valid;
  logic [LATENCY-1:0]        delay_net;
  logic [LATENCY-1:0]        delay_filtered;
  decimation_t [LATENCY-1:0] delay_decimation;
  iq_t [LATENCY-1:0]         delay_sample;

  always_ff @(posedge clk) begin
    if (reset)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[LATENCY-2:0], in_valid && (!filtered || phase)};
  end

  always_ff @(posedge clk) begin
    delay_net        <= {delay_net[LATENCY-2:0], in_net};
    delay_filtered   <= {delay_filtered[LATENCY-2:0], filtered};
    delay_decimation <= {delay_decimation[LATENCY-2:0], in_decimation};
    delay_sample     <= {delay_sample[LATENCY-2:0], in_sample};
    if (delay_filtered[RESULT_STAGE-1])
      delay_sample[RESULT_STAGE] <= result;
  end

  assign out_valid      = delay_valid[LATENCY-1];
  assign out_net        = delay_net[LATENCY-1];
  assign out_decimation = delay_decimation[LATENCY-1];
  assign out_sample     = delay_sample[LATENCY-1];

endmodule
