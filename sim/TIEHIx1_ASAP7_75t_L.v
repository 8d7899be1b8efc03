// ============================================================================
// TIEHIx1_ASAP7_75t_L.v : simulation model of the high tie cell
// ============================================================================

module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule
