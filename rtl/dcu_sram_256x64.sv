// ============================================================================
// dcu_sram_256x64.sv : 256x64 macro with the table write multiplexer
// ============================================================================

module dcu_sram_256x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic       chip_enable;
  logic [7:0] address;

  // The table writer owns the port in its slot
  assign chip_enable = read_enable | write_enable;
  assign address     = write_enable ? write_address : read_address;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
