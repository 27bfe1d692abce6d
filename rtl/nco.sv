// -----------------------------------------------------------------------------
// nco.sv : phase accumulator with sine and cosine lookup
// -----------------------------------------------------------------------------
module nco
  import ddc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic               in_valid,
  input  logic               in_net,
  input  decimation_t        in_decimation,
  input  lane_iq_t           in_sample,
  input  logic               freq_load,
  input  logic [31:0]        freq_value,

  input  logic               context_load,
  input  logic [4:0]         context_word,
  input  logic [63:0]        context_restore,
  output logic [63:0]        context_save,

  output logic               out_valid,
  output logic               out_net,
  output decimation_t        out_decimation,
  output lane_iq_t           out_sample,
  output logic signed [15:0] out_sine,
  output logic signed [15:0] out_cosine
);

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  logic        context_hit;
  logic        context_pending;
  logic [63:0] context_restored;

  assign context_hit = context_load && context_word == 5'(WORD_NCO);

  always_ff @(posedge clk) begin
    if (reset)
      context_pending <= 1'b0;
    else
      context_pending <= context_hit;
  end

  always_ff @(posedge clk) begin
    context_restored <= context_restore;
  end

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [31:0] phase_held;
  logic [31:0] phase_loaded;

  // A frequency load takes effect from this sample's phase step on. Both
  // sums are formed so that the late load only selects.
  assign phase_held   = phase + frequency;
  assign phase_loaded = phase + freq_value;

  always_ff @(posedge clk) begin
    if (context_pending) begin
      phase     <= context_restored[31:0];
      frequency <= context_restored[63:32];
    end else if (in_valid) begin
      phase     <= freq_load ? phase_loaded : phase_held;
      frequency <= freq_load ? freq_value : frequency;
    end
  end

  always_ff @(posedge clk) begin
    context_save <= context_pending ? {frequency, phase} : '0;
  end

  // ---------------------------------------------------------------------------
  // Table address
  // ---------------------------------------------------------------------------
  logic        lookup_valid;
  logic        lookup_net;
  decimation_t lookup_decimation;
  lane_iq_t    lookup_sample;
  logic [1:0]  lookup_quadrant;
  logic [7:0]  lookup_index;

  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    lookup_net        <= in_net;
    lookup_decimation <= in_decimation;
    lookup_sample     <= in_sample;
    lookup_quadrant   <= phase[31:30];
    lookup_index      <= phase[29:22];
  end

  // ---------------------------------------------------------------------------
  // Quarter-wave lookup
  // ---------------------------------------------------------------------------
  logic [14:0] direct_value;
  logic [14:0] mirror_value;

  nco_table u_table_direct (
    .index (lookup_index),
    .value (direct_value)
  );

  nco_table u_table_mirror (
    .index (~lookup_index),
    .value (mirror_value)
  );

  logic        table_valid;
  logic        table_net;
  decimation_t table_decimation;
  lane_iq_t    table_sample;
  logic [1:0]  table_quadrant;
  logic [14:0] table_direct;
  logic [14:0] table_mirror;

  always_ff @(posedge clk) begin
    if (reset)
      table_valid <= 1'b0;
    else
      table_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    table_net        <= lookup_net;
    table_decimation <= lookup_decimation;
    table_sample     <= lookup_sample;
    table_quadrant   <= lookup_quadrant;
    table_direct     <= direct_value;
    table_mirror     <= mirror_value;
  end

  // ---------------------------------------------------------------------------
  // Quadrant sign and select
  // ---------------------------------------------------------------------------
  logic signed [15:0] sine_magnitude;
  logic signed [15:0] cosine_magnitude;
  logic signed [15:0] sine_next;
  logic signed [15:0] cosine_next;

  assign sine_magnitude   = table_quadrant[0] ? {1'b0, table_mirror} : {1'b0, table_direct};
  assign cosine_magnitude = table_quadrant[0] ? {1'b0, table_direct} : {1'b0, table_mirror};
  assign sine_next        = table_quadrant[1] ? -sine_magnitude : sine_magnitude;
  assign cosine_next      = (table_quadrant[1] ^ table_quadrant[0]) ? -cosine_magnitude : cosine_magnitude;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= table_valid;
  end

  always_ff @(posedge clk) begin
    out_net        <= table_net;
    out_decimation <= table_decimation;
    out_sample     <= table_sample;
    out_sine       <= sine_next;
    out_cosine     <= cosine_next;
  end

endmodule
