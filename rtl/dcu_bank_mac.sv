// ============================================================================
// dcu_bank_mac.sv : one bank's amplitude and phase products
// ============================================================================

module dcu_bank_mac #(
  parameter int KNOT_WIDTH = 12
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [10:6]             stage_valid,
  input  logic [4*KNOT_WIDTH-1:0] knot_word,
  input  logic [12:0]             weight_a0,
  input  logic [12:0]             weight_a1,
  input  logic [12:0]             weight_a3,
  input  logic [12:0]             phase_weight,
  output logic [KNOT_WIDTH+7:0]   partial_sum
);

  import dcu_pkg::*;

  localparam int K = KNOT_WIDTH;

  localparam int AMPLITUDE_WIDTH  = K + 14;
  localparam int AMPLITUDE_ROWS   = 23;
  localparam int AMPLITUDE_LEVELS = tree_levels(AMPLITUDE_ROWS);
  localparam int AMPLITUDE_SPLIT  = 6;
  localparam int AMPLITUDE_KEPT   = rows_after(AMPLITUDE_ROWS, AMPLITUDE_SPLIT);

  localparam int PHASE_WIDTH      = K + 21;
  localparam int PHASE_ROWS       = 8;
  localparam int PHASE_LEVELS     = tree_levels(PHASE_ROWS);

  localparam int SUM_WIDTH        = K + 8;

  // Each partial product row has its sign extension replaced by an inverted
  // top bit. The constant row returns the difference and the rounding half.
  function automatic logic [63:0] amplitude_offset(input int knot_width);
    logic [63:0] offset;
    offset = 64'd32 - (64'd1 << (knot_width + 12));
    for (int product = 0; product < 3; product++)
      for (int digit = 0; digit < 7; digit++)
        offset = offset - (64'd1 << (knot_width + 1 + 2 * digit));
    return offset;
  endfunction

  function automatic logic [63:0] phase_offset(input int knot_width);
    logic [63:0] offset;
    offset = 64'd4096;
    for (int digit = 0; digit < 7; digit++)
      offset = offset - (64'd1 << (knot_width + 8 + 2 * digit));
    return offset;
  endfunction

  localparam logic [AMPLITUDE_WIDTH-1:0] AMPLITUDE_OFFSET = AMPLITUDE_WIDTH'(amplitude_offset(K));
  localparam logic [PHASE_WIDTH-1:0]     PHASE_OFFSET     = PHASE_WIDTH'(phase_offset(K));

  // --------------------------------------------------------------------------
  // Stage clocks, edges 7 to 11
  // --------------------------------------------------------------------------

  logic [11:7] stage_clk;

  for (genvar stage = 7; stage <= 11; stage++) begin : g_gate
    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Edge 7: knot differences and the bank's own copy of the weights
  // --------------------------------------------------------------------------

  // The weight A2 is never formed. Since the four amplitude weights add up to
  // 8192 exactly, A = 8192 c2 + (c0 - c2) A0 + (c1 - c2) A1 + (c3 - c2) A3,
  // which is the same integer with one product fewer.
  //
  // The weights come from the weight generator in the west band and reach
  // all eight banks. Each bank registers them beside its knot differences,
  // so that the products of edge 8 start from local flops.
  logic [3:0][K-1:0] knot;
  logic [2:0][K:0]   difference;
  logic [2:0][K:0]   difference_7;
  logic [K-1:0]      base_7;
  logic [2:0][12:0]  amplitude_weight;

  assign knot = knot_word;

  assign difference[0] = {knot[0][K-1], knot[0]} - {knot[2][K-1], knot[2]};
  assign difference[1] = {knot[1][K-1], knot[1]} - {knot[2][K-1], knot[2]};
  assign difference[2] = {knot[3][K-1], knot[3]} - {knot[2][K-1], knot[2]};

  always_ff @(posedge stage_clk[7]) begin
    difference_7        <= difference;
    base_7              <= knot[2];
    amplitude_weight[0] <= weight_a0;
    amplitude_weight[1] <= weight_a1;
    amplitude_weight[2] <= weight_a3;
  end

  // --------------------------------------------------------------------------
  // Edge 8: amplitude partial products
  // --------------------------------------------------------------------------

  logic [AMPLITUDE_ROWS-1:0][AMPLITUDE_WIDTH-1:0] amplitude_rows;

  for (genvar product = 0; product < 3; product++) begin : g_amplitude_product
    logic [14:0] multiplier;

    assign multiplier = {1'b0, amplitude_weight[product], 1'b0};

    for (genvar digit = 0; digit < 7; digit++) begin : g_digit
      booth_t                     select;
      logic [K+1:0]               multiple;
      logic [K+1:0]               term;
      logic [AMPLITUDE_WIDTH-1:0] row;

      assign select   = booth_select(multiplier[2*digit +: 3]);
      assign multiple = select.once  ? {difference_7[product][K], difference_7[product]} :
                        select.twice ? {difference_7[product], 1'b0} :
                                       '0;
      assign term     = multiple ^ {(K + 2){select.negate}};
      assign row      = AMPLITUDE_WIDTH'({~term[K+1], term[K:0]}) << (2 * digit);

      // The +1 of a negated digit rides in the next row's empty low bits.
      // The top digit is never negative, as the weights stay below 8192.
      if (digit == 0) begin : g_row
        assign amplitude_rows[7*product] = row;
      end else begin : g_row
        assign amplitude_rows[7*product+digit] = row | (AMPLITUDE_WIDTH'(g_digit[digit-1].select.negate) << (2 * digit - 2));
      end
    end
  end

  assign amplitude_rows[21] = AMPLITUDE_WIDTH'({~base_7[K-1], base_7[K-2:0]}) << 13;
  assign amplitude_rows[22] = AMPLITUDE_OFFSET;

  // --------------------------------------------------------------------------
  // Edges 8 and 9: amplitude tree, split by the stage register
  // --------------------------------------------------------------------------

  logic [AMPLITUDE_KEPT-1:0][AMPLITUDE_WIDTH-1:0] amplitude_kept;

  for (genvar level = 0; level < AMPLITUDE_LEVELS; level++) begin : g_amplitude_level
    localparam int IN_ROWS = rows_after(AMPLITUDE_ROWS, level);
    localparam int GROUPS  = IN_ROWS / 3;

    logic [IN_ROWS-1:0][AMPLITUDE_WIDTH-1:0]        in_rows;
    logic [IN_ROWS-GROUPS-1:0][AMPLITUDE_WIDTH-1:0] out_rows;

    if (level == 0) begin : g_source
      assign in_rows = amplitude_rows;
    end else if (level == AMPLITUDE_SPLIT) begin : g_source
      assign in_rows = amplitude_kept;
    end else begin : g_source
      assign in_rows = g_amplitude_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [AMPLITUDE_WIDTH-1:0] a;
      logic [AMPLITUDE_WIDTH-1:0] b;
      logic [AMPLITUDE_WIDTH-1:0] c;

      assign a = in_rows[3*group];
      assign b = in_rows[3*group+1];
      assign c = in_rows[3*group+2];
      assign out_rows[2*group]   = a ^ b ^ c;
      assign out_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign out_rows[row-GROUPS] = in_rows[row];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    amplitude_kept <= g_amplitude_level[AMPLITUDE_SPLIT-1].out_rows;
  end

  // Rounded sum R
  logic [AMPLITUDE_WIDTH-1:0] amplitude_sum;
  logic [AMPLITUDE_WIDTH-1:0] amplitude_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AMPLITUDE_WIDTH-1:0] amplitude_total;  // bits below the rounding point only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]       rounded;

  assign amplitude_sum   = g_amplitude_level[AMPLITUDE_LEVELS-1].out_rows[0];
  assign amplitude_carry = g_amplitude_level[AMPLITUDE_LEVELS-1].out_rows[1];
  assign amplitude_total = amplitude_sum + amplitude_carry;

  always_ff @(posedge stage_clk[9]) begin
    rounded <= amplitude_total[AMPLITUDE_WIDTH-1:6];
  end

  // The phase weight comes from the rotator in the west band, and the bank
  // takes its own copy one edge ahead of the product.
  logic [12:0] phase_weight_9;

  always_ff @(posedge stage_clk[9]) begin
    phase_weight_9 <= phase_weight;
  end

  // --------------------------------------------------------------------------
  // Edge 10: phase product in carry-save form
  // --------------------------------------------------------------------------

  logic [PHASE_ROWS-1:0][PHASE_WIDTH-1:0] phase_rows;
  logic [14:0]                            phase_multiplier;

  assign phase_multiplier = {1'b0, phase_weight_9, 1'b0};

  for (genvar digit = 0; digit < 7; digit++) begin : g_phase_digit
    booth_t                 select;
    logic [K+8:0]           multiple;
    logic [K+8:0]           term;
    logic [PHASE_WIDTH-1:0] row;

    assign select   = booth_select(phase_multiplier[2*digit +: 3]);
    assign multiple = select.once  ? {rounded[SUM_WIDTH-1], rounded} :
                      select.twice ? {rounded, 1'b0} :
                                     '0;
    assign term     = multiple ^ {(K + 9){select.negate}};
    assign row      = PHASE_WIDTH'({~term[K+8], term[K+7:0]}) << (2 * digit);

    if (digit == 0) begin : g_row
      assign phase_rows[0] = row;
    end else begin : g_row
      assign phase_rows[digit] = row | (PHASE_WIDTH'(g_phase_digit[digit-1].select.negate) << (2 * digit - 2));
    end
  end

  assign phase_rows[7] = PHASE_OFFSET;

  for (genvar level = 0; level < PHASE_LEVELS; level++) begin : g_phase_level
    localparam int IN_ROWS = rows_after(PHASE_ROWS, level);
    localparam int GROUPS  = IN_ROWS / 3;

    logic [IN_ROWS-1:0][PHASE_WIDTH-1:0]        in_rows;
    logic [IN_ROWS-GROUPS-1:0][PHASE_WIDTH-1:0] out_rows;

    if (level == 0) begin : g_source
      assign in_rows = phase_rows;
    end else begin : g_source
      assign in_rows = g_phase_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [PHASE_WIDTH-1:0] a;
      logic [PHASE_WIDTH-1:0] b;
      logic [PHASE_WIDTH-1:0] c;

      assign a = in_rows[3*group];
      assign b = in_rows[3*group+1];
      assign c = in_rows[3*group+2];
      assign out_rows[2*group]   = a ^ b ^ c;
      assign out_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign out_rows[row-GROUPS] = in_rows[row];
    end
  end

  // The 13 bits below the rounding point are added here, and only their
  // carry is kept.
  logic [PHASE_WIDTH-1:0] phase_sum;
  logic [PHASE_WIDTH-1:0] phase_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]            phase_low;  // only the carry out is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_sum   = g_phase_level[PHASE_LEVELS-1].out_rows[0];
  assign phase_carry = g_phase_level[PHASE_LEVELS-1].out_rows[1];
  assign phase_low   = {1'b0, phase_sum[12:0]} + {1'b0, phase_carry[12:0]};

  logic [SUM_WIDTH-1:0] high_sum;
  logic [SUM_WIDTH-1:0] high_carry;
  logic                 low_carry;

  always_ff @(posedge stage_clk[10]) begin
    high_sum   <= phase_sum[PHASE_WIDTH-1:13];
    high_carry <= phase_carry[PHASE_WIDTH-1:13];
    low_carry  <= phase_low[13];
  end

  // --------------------------------------------------------------------------
  // Edge 11: Q
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[11]) begin
    partial_sum <= high_sum + high_carry + SUM_WIDTH'(low_carry);
  end

endmodule
