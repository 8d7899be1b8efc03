// ============================================================================
// gate_miter.sv : 256x64 wrapper against its mutant copy
// ============================================================================

module gate_miter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  localparam int WORDS = 256;

  // --------------------------------------------------------------------------
  // Both wrappers on the same inputs
  // --------------------------------------------------------------------------

  logic [63:0] original_data;
  logic [63:0] mutant_data;

  dcu_sram_256x64 original (
    .clk, .scan_en, .enable, .read_address, .write_enable, .write_address, .write_data,
    .read_data (original_data)
  );

  dcu_sram_256x64_mutant mutant (
    .clk, .scan_en, .enable, .read_address, .write_enable, .write_address, .write_data,
    .read_data (mutant_data)
  );

  // --------------------------------------------------------------------------
  // Every word and the read register equal to its twin
  // --------------------------------------------------------------------------

  logic [WORDS-1:0] word_twins;
  logic             twins;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_twins[word] = (original.u_macro.mem[word] == mutant.u_macro.mem[word]);
  end

  assign twins = (&word_twins) && (original.u_macro.rd_out == mutant.u_macro.rd_out);

  // --------------------------------------------------------------------------
  // Same state at the start
  // --------------------------------------------------------------------------

  // The macro has no reset, so both copies start from one arbitrary memory
  // and read register. The gate latches start free, because the mutant's
  // latch holds 1 where the original's holds the enable.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (twins);
    end
  end

  // --------------------------------------------------------------------------
  // Equal read data at every step
  // --------------------------------------------------------------------------

  // The twins are asserted as well, which makes the property inductive.
  always_comb begin
    assert (original_data == mutant_data);
    assert (twins);
  end

endmodule
