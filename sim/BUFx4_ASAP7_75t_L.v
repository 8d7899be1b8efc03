// ============================================================================
// BUFx4_ASAP7_75t_L.v : simulation model of the buffer
// ============================================================================

module BUFx4_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = A;

endmodule
