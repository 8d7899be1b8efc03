// ============================================================================
// dcu_sram_clock_gate.sv : clock gate sized for the macro clock pin
// ============================================================================

module dcu_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The macro's clock pin is 25 fF, about forty flop clock pins.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
