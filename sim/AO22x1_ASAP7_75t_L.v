// ============================================================================
// AO22x1_ASAP7_75t_L.v : simulation model of the AND-OR cell
// ============================================================================

module AO22x1_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
