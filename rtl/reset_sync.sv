// -----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with registered output
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_early
);

  logic sync_first;
  logic sync_second;
  logic reset_register;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_first  <= 1'b1;
      sync_second <= 1'b1;
    end else begin
      sync_first  <= 1'b0;
      sync_second <= sync_first;
    end
  end

  // The extra stage has no asynchronous reset, so every flop behind it sees
  // the assertion on a clock edge as well as the release.
  always_ff @(posedge clk) begin
    reset_register <= sync_second;
  end

  // The early copy follows the pin on assertion, for logic that must not act
  // in the cycle in which a reset arrives. It is asynchronous to clk then.
  assign reset       = test_mode ? !reset_n : reset_register;
  assign reset_early = test_mode ? !reset_n : sync_second;

endmodule
