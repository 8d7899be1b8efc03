// ============================================================================
// dcu_sram_256x64.sv : 256x64 macro behind its own clock gate
// ============================================================================

module dcu_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic       macro_clk;
  logic [7:0] address;

  // The macro's view charges its clock pin on every edge, read or not. The
  // enable holds the table writer's write as well as the read.
  dcu_sram_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // The table writer owns the port in its slot
  assign address = write_enable ? write_address : read_address;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
