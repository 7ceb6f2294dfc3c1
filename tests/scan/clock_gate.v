// -----------------------------------------------------------------------------
// clock_gate.v : kit clock gate model for netlist simulation
// -----------------------------------------------------------------------------
// The Liberty reader leaves integrated clock gates out, because their state
// is given as a table. The check script copies this model under the name of
// every other gate size that the netlist uses.
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
