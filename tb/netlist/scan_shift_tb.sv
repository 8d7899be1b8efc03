// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  COMPARE_BITS = 400;
  localparam int  MAX_CYCLES   = 4096;
  localparam real PERIOD_NS    = 10.0;

  logic        clk_core;
  logic        clk_axi;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dcu dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (),
    .pix_in_data   (64'd0),
    .pix_out_valid (),
    .pix_out_ready (1'b0),
    .pix_out_data  (),
    .axi_awaddr    (16'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_bresp     (),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_araddr    (16'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_rdata     (),
    .axi_rresp     (),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths and polarities
  // --------------------------------------------------------------------------
  // Bit 16 of an entry is set where scan_out returns the complement.

  logic [16:0] chain_entry [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_inverted [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  initial begin : shift
    string   path;
    int      longest;
    int      cycles;
    int      failed;
    int      expected;
    logic [31:0] state;

    clk_core = 1'b0;
    clk_axi = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $error("no chain file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_entry[chain] = 'x;
    $readmemh(path, chain_entry);

    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_entry[chain]) || chain_entry[chain][15:0] == 0) begin
        $display("chain %0d has no length in %s", chain, path);
        failed++;
        chain_length[chain] = 1;
      end else begin
        chain_length[chain] = int'(chain_entry[chain][15:0]);
      end
      chain_inverted[chain] = chain_entry[chain][16] === 1'b1;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = longest + COMPARE_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the bench allows", longest);
      $error("chain too long");
      $finish;
    end

    // Each chain gets its own xorshift stream.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // scan_in changes with the clocks low, and scan_out is sampled a
    // quarter period after the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_axi = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 < chain_length[chain])
          continue;
        expected = pattern[chain][cycle + 1 - chain_length[chain]] ^ chain_inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== 1'(expected)) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
        end
      end
      #(PERIOD_NS / 4);
      clk_core = 1'b0;
      clk_axi = 1'b0;
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d: %4d flops, %s, %0d bits returned", chain, chain_length[chain],
                 chain_inverted[chain] ? "inverted" : "direct", compared[chain]);
      end else begin
        $display("chain %2d: %4d flops, %s, %0d of %0d bits wrong, first after %0d shifts",
                 chain, chain_length[chain], chain_inverted[chain] ? "inverted" : "direct",
                 mismatches[chain], compared[chain], first_mismatch[chain] + 1);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d chains wrong", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
