// ============================================================================
// AND2x2_ASAP7_75t_L.v : simulation model of the AND cell
// ============================================================================

module AND2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule
