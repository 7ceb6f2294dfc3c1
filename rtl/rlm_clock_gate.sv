// -----------------------------------------------------------------------------
// rlm_clock_gate.sv : integrated clock gate with reset override
// -----------------------------------------------------------------------------
module rlm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gclk
);

  logic enable_or_reset;

  // Reset opens the gate, so that gated registers still see their
  // synchronous reset.
  assign enable_or_reset = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
