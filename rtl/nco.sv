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
  output lane_iq_t [1:0]     out_sample,
  output logic [1:0][15:0]   out_sine,
  output logic [1:0][15:0]   out_cosine
);

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  // Restore and save enables have one scalar copy per 32-bit field, named
  // *_replica so that synthesis keeps them apart. A copy has no reset,
  // because the load it follows is reset in the sequencer.
  logic        context_hit;
  logic [63:0] context_restored;
  logic [1:0]  restore;
  logic [1:0]  save;

  assign context_hit = context_load && context_word == 5'(WORD_NCO);

  always_ff @(posedge clk) begin
    context_restored <= context_restore;
  end

  for (genvar field = 0; field < 2; field++) begin : g_context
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
  // Input registers
  // ---------------------------------------------------------------------------
  // The phase steps one cycle after the issue, so that its enables and the
  // frequency select come from registers next to the accumulator. The mixer
  // gives back that cycle.
  logic        input_valid;
  logic        input_net;
  decimation_t input_decimation;
  lane_iq_t    input_sample;
  logic [31:0] input_frequency;
  logic        phase_step;
  logic        phase_load;
  logic        frequency_load;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    input_net        <= in_net;
    input_decimation <= in_decimation;
    input_sample     <= in_sample;
    input_frequency  <= freq_value;
    phase_step       <= in_valid;
    phase_load       <= freq_load;
    frequency_load   <= in_valid && freq_load;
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
  assign phase_loaded = phase + input_frequency;

  always_ff @(posedge clk) begin
    if (restore[0])
      phase <= context_restored[31:0];
    else if (phase_step)
      phase <= phase_load ? phase_loaded : phase_held;
  end

  always_ff @(posedge clk) begin
    if (restore[1])
      frequency <= context_restored[63:32];
    else if (frequency_load)
      frequency <= input_frequency;
  end

  always_ff @(posedge clk) begin
    context_save[31:0]  <= save[0] ? phase : '0;
    context_save[63:32] <= save[1] ? frequency : '0;
  end

  // ---------------------------------------------------------------------------
  // Table address
  // ---------------------------------------------------------------------------
  // Each table has its own address register
  logic        lookup_valid;
  logic        lookup_net;
  decimation_t lookup_decimation;
  lane_iq_t    lookup_sample;
  logic [1:0]  lookup_quadrant;
  logic [7:0]  lookup_direct;
  logic [7:0]  lookup_mirror;

  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    lookup_net        <= input_net;
    lookup_decimation <= input_decimation;
    lookup_sample     <= input_sample;
    lookup_quadrant   <= phase[31:30];
    lookup_direct     <= phase[29:22];
    lookup_mirror     <= ~phase[29:22];
  end

  // ---------------------------------------------------------------------------
  // Quarter-wave lookup
  // ---------------------------------------------------------------------------
  logic [14:0] direct_value;
  logic [14:0] mirror_value;

  nco_table u_table_direct (
    .index (lookup_direct),
    .value (direct_value)
  );

  nco_table u_table_mirror (
    .index (lookup_mirror),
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
  end

  // Output copies, each feeding half of the mixer products
  for (genvar copy = 0; copy < 2; copy++) begin : g_output
    lane_iq_t           sample_replica;
    logic signed [15:0] sine_replica;
    logic signed [15:0] cosine_replica;

    always_ff @(posedge clk) begin
      sample_replica <= table_sample;
      sine_replica   <= sine_next;
      cosine_replica <= cosine_next;
    end

    assign out_sample[copy] = sample_replica;
    assign out_sine[copy]   = sine_replica;
    assign out_cosine[copy] = cosine_replica;
  end

endmodule
