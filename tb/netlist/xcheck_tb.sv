// ============================================================================
// xcheck_tb.sv : known control outputs of the netlist after reset
// ============================================================================

`timescale 1ns/1ps

// The testbench's own xcheck run drives the netlist and checks it. This top
// adds the response codes, which that run judges only while valid, and
// judges every control output at every core cycle from the first release
// of both resets on.

module xcheck_tb;

  localparam int REPORT_LIMIT = 10;

  dcu_tb bench ();

  bit core_reset_seen;
  bit axi_reset_seen;
  bit judging;
  int judged;
  int unknown;

  always @(negedge bench.clk_core) begin
    if (bench.rst_core_n === 1'b0)
      core_reset_seen = 1'b1;
    if (bench.rst_axi_n === 1'b0)
      axi_reset_seen = 1'b1;
    if (core_reset_seen && axi_reset_seen && bench.rst_core_n === 1'b1 && bench.rst_axi_n === 1'b1)
      judging = 1'b1;

    if (judging) begin
      judged++;
      if ($isunknown({bench.pix_in_ready, bench.pix_out_valid, bench.axi_awready, bench.axi_wready,
                      bench.axi_arready, bench.axi_bvalid, bench.axi_rvalid, bench.axi_bresp,
                      bench.axi_rresp})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT)
          $display("XCHECK unknown at %0.3f ns: pix_in_ready %b pix_out_valid %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                   $realtime, bench.pix_in_ready, bench.pix_out_valid, bench.axi_awready, bench.axi_wready,
                   bench.axi_arready, bench.axi_bvalid, bench.axi_rvalid, bench.axi_bresp, bench.axi_rresp);
        if (unknown == 1)
          $error("unknown control output after reset");
      end
    end
  end

  final begin
    if (judged == 0)
      $display("XCHECK FAIL: the resets were never released, so no cycle was judged");
    else if (unknown != 0)
      $display("XCHECK FAIL: a control output was unknown in %0d of %0d core cycles", unknown, judged);
    else
      $display("XCHECK PASS: nine control outputs known in %0d core cycles", judged);
  end

endmodule
