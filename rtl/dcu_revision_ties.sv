// ============================================================================
// dcu_revision_ties.sv : revision code on kept tie-cell pairs
// ============================================================================

module dcu_revision_ties #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a TIEHI and a TIELO side by side, and only the one that
  // gives the bit's value drives it. A metal-only change of the revision
  // moves the bit's wire to the partner, which is left open for that.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] high;
  logic [7:0] low;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high[bit_index])
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low[bit_index])
    );

    assign revision[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
