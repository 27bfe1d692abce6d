// -----------------------------------------------------------------------------
// clock_gate.sv : root clock gate, LVT integrated cell
// -----------------------------------------------------------------------------
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // ICG cells are on the kit's dont_use list, so the flow must keep this
  // instance as it is rather than remove or re-map it.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
