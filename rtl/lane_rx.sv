// -----------------------------------------------------------------------------
// lane_rx.sv : DDR lane capture and sample deserializer
// -----------------------------------------------------------------------------
module lane_rx (
  input  logic               clk,
  input  logic               reset,
  input  logic [5:0]         lane_data,
  input  logic               lane_frame,
  output logic               sample_valid,
  output ddc_pkg::lane_iq_t  sample,
  output logic               framing_error
);

  // ---------------------------------------------------------------------------
  // Capture flops
  // ---------------------------------------------------------------------------
  logic [5:0] rise_data;
  logic       rise_frame;
  logic [5:0] fall_data;
  logic       fall_frame;

  always_ff @(posedge clk) begin
    rise_data  <= lane_data;
    rise_frame <= lane_frame;
  end

  always_ff @(negedge clk) begin
    fall_data  <= lane_data;
    fall_frame <= lane_frame;
  end

  // ---------------------------------------------------------------------------
  // Deserializer
  // ---------------------------------------------------------------------------
  // Each rising edge sees the pair of edges of the previous cycle: rise_* from
  // that rising edge and fall_* from the falling edge that followed it. The
  // fall_* to posedge paths therefore have half a cycle.
  logic [11:0] first_half;
  logic        first_valid;
  logic [11:0] pair_value;

  assign pair_value = {rise_data, fall_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid   <= 1'b0;
      sample_valid  <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      sample_valid  <= !rise_frame && first_valid;
      framing_error <= fall_frame || (rise_frame && first_valid);
      first_valid   <= rise_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rise_frame) begin
      first_half <= pair_value;
    end

    if (!rise_frame && first_valid) begin
      sample.i <= first_half;
      sample.q <= pair_value;
    end
  end

endmodule
