// ============================================================================
// clock_gate_model.v : behaviour of the kit's integrated clock gates
// ============================================================================

// Reading the Liberty leaves the clock gates out, since their function is a
// state table. The enable latch is open while CLK is low, as that table says.

module clock_gate_model (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
