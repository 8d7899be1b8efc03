// ============================================================================
// dcu_reset_sync.sv : two-stage reset synchronizer with port hold
// ============================================================================

module dcu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic port_hold
);

  // Both edges of the pin are synchronized. No stage has a reset of its own.
  logic [1:0] stage;
  logic       released;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n};
  end

  // Domain reset, one edge behind the synchronizer
  always_ff @(posedge clk) begin
    released <= stage[1];
  end

  assign reset = scan_mode ? ~reset_n : ~released;

  // The hold starts one edge ahead of the domain reset, from the last
  // synchronizer stage, and ends with the reset. The ready registers, which
  // the reset clears, add the cycle after it. The first stage feeds nothing
  // but the second, as a synchronizer must.
  assign port_hold = scan_mode ? ~reset_n : ~(stage[1] & released);

endmodule
