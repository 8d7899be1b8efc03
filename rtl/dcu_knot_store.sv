// ============================================================================
// dcu_knot_store.sv : two planes of four knot banks
// ============================================================================

module dcu_knot_store #(
  parameter int KNOT_WIDTH = 12
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [5:3]                          stage_valid,

  input  logic [1:0]                          sensor,
  input  logic                                freq,
  input  logic [1:0]                          group,
  input  logic [2:0]                          segment,
  input  logic [1:0]                          window,

  input  logic [7:0]                          write_enable,
  input  logic [7:0]                          write_row,
  input  logic [63:0]                         write_data,

  output logic [1:0][3:0][4*KNOT_WIDTH-1:0]   knot_word
);

  localparam int K = KNOT_WIDTH;

  // Bit 2 of knot k_b, the one of knots s-1 to s+2 (mod 8) that bank b holds
  function automatic logic upper_knot(input logic [2:0] segment_value, input logic [1:0] bank);
    logic [1:0] index;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] knot;  // bit 2 picks the row half
    /* verilator lint_on UNUSEDSIGNAL */
    index = bank - segment_value[1:0] + 2'd1;
    knot  = segment_value - 3'd1 + 3'(index);
    return knot[2];
  endfunction

  for (genvar z = 0; z < 2; z++) begin : g_plane
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic row_clk;
      logic read_clk;

      dcu_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (stage_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      dcu_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (stage_valid[5]),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
      );

      // Edge 4: row 8 set + 4 (k_b >> 2) + w, set = 8 sensor + 4 freq + group
      logic [7:0] row;

      always_ff @(posedge row_clk) begin
        row <= {sensor, freq, group, upper_knot(segment, 2'(b)), window};
      end

      // Edge 4: enable and write of the slot that reaches the macro at edge
      // 5. The table writer's enable left it one edge earlier, and both are
      // registered here, beside the macro, to leave the clock gate's setup
      // most of the cycle.
      logic enable;
      logic write;

      always_ff @(posedge clk) begin
        enable <= stage_valid[3] | write_enable[4*z+b];
        write  <= write_enable[4*z+b];
      end

      // Edge 5: macro read
      // Bits 63 to 4K of a word are stored as zero and never read.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [63:0] read_data;
      /* verilator lint_on UNUSEDSIGNAL */

      dcu_sram_256x64 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .enable        (enable),
        .read_address  (row),
        .write_enable  (write),
        .write_address (write_row),
        .write_data    (write_data),
        .read_data     (read_data)
      );

      // Edge 6: knot word registered at the macro
      logic [4*K-1:0] word;

      always_ff @(posedge read_clk) begin
        word <= read_data[4*K-1:0];
      end

      assign knot_word[z][b] = word;
    end
  end

endmodule
