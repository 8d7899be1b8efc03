// ============================================================================
// AO222x2_ASAP7_75t_L.v : simulation model of the AND-OR cell
// ============================================================================

module AO222x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  input  C1,
  input  C2
);

  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);

endmodule
