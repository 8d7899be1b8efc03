// ============================================================================
// dcu_rotator.sv : phase weights turned into bank order
// ============================================================================

module dcu_rotator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             stage_valid_7,
  input  logic [3:0][12:0] phase_weight,
  input  logic [1:0]       segment,
  output logic [3:0][12:0] bank_weight
);

  logic stage_clk;

  dcu_clock_gate u_gate (
    .clk       (clk),
    .enable    (stage_valid_7),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Bank b holds knot k = b mod 4, whose weight index is (b - s + 1) mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] index;

    assign index = 2'(bank) - segment + 2'd1;

    always_ff @(posedge stage_clk) begin
      bank_weight[bank] <= phase_weight[index];
    end
  end

endmodule
