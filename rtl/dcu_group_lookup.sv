// ============================================================================
// dcu_group_lookup.sv : tile group map in three macros
// ============================================================================

module dcu_group_lookup (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:1]  stage_valid,

  input  logic [9:0]  group_word,
  input  logic [4:0]  group_bit,
  input  logic        group_mapped,

  input  logic [2:0]  write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,

  output logic [1:0]  group
);

  logic [3:2] stage_clk;

  for (genvar stage = 2; stage <= 3; stage++) begin : g_gate
    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Edge 1: write enables of the slot that reaches the macros at edge 2
  // --------------------------------------------------------------------------

  // The table writer's enable left it one edge earlier.
  logic [2:0] write;

  always_ff @(posedge clk) begin
    write <= write_enable;
  end

  // --------------------------------------------------------------------------
  // Edge 2: macro reads
  // --------------------------------------------------------------------------

  logic [2:0][63:0] read_data;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic read_enable;

    assign read_enable = stage_valid[1] & group_mapped & (group_word[9:8] == 2'(m));

    dcu_sram_256x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (read_enable | write[m]),
      .read_address  (group_word[7:0]),
      .write_enable  (write[m]),
      .write_address (write_row),
      .write_data    (write_data),
      .read_data     (read_data[m])
    );
  end

  logic [1:0] macro_2;
  logic [4:0] bit_2;
  logic       mapped_2;

  always_ff @(posedge stage_clk[2]) begin
    macro_2  <= group_word[9:8];
    bit_2    <= group_bit;
    mapped_2 <= group_mapped;
  end

  // --------------------------------------------------------------------------
  // Edge 3: group bits registered
  // --------------------------------------------------------------------------

  logic [63:0] word;

  assign word = (macro_2 == 2'd2) ? read_data[2] :
                (macro_2 == 2'd1) ? read_data[1] :
                                    read_data[0];

  // A tile outside the map takes group 0.
  always_ff @(posedge stage_clk[3]) begin
    group <= mapped_2 ? word[{bit_2, 1'b0} +: 2] : 2'd0;
  end

endmodule
