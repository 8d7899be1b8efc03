// ============================================================================
// dcu_blend.sv : plane sums, temperature blend and phase correction
// ============================================================================

module dcu_blend #(
  parameter int KNOT_WIDTH = 12
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [14:3]                     stage_valid,

  input  dcu_pkg::pixel_t                 pixel,
  input  logic [1:0][3:0][KNOT_WIDTH+7:0] partial_sum,

  output logic [47:0]                     result
);

  import dcu_pkg::*;

  localparam int K = KNOT_WIDTH;

  localparam int SUM_WIDTH    = K + 10;
  localparam int BLEND_WIDTH  = K + 19;
  localparam int BLEND_ROWS   = 11;
  localparam int BLEND_LEVELS = tree_levels(BLEND_ROWS);
  localparam int ERROR_WIDTH  = K + 4;

  // Sign extensions of the ten rows, replaced by inverted top bits, and the
  // rounding half
  function automatic logic [63:0] blend_offset(input int knot_width);
    logic [63:0] offset;
    offset = 64'd16384;
    for (int product = 0; product < 2; product++)
      for (int digit = 0; digit < 5; digit++)
        offset = offset - (64'd1 << (knot_width + 10 + 2 * digit));
    return offset;
  endfunction

  localparam logic [BLEND_WIDTH-1:0] BLEND_OFFSET = BLEND_WIDTH'(blend_offset(K));

  // --------------------------------------------------------------------------
  // Stage clocks, edges 4 to 15
  // --------------------------------------------------------------------------

  logic [15:4] stage_clk;

  for (genvar stage = 4; stage <= 15; stage++) begin : g_gate
    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Fields that travel with the pixel
  // --------------------------------------------------------------------------

  pixel_t [12:3]  pixel_delay;
  beat_t  [15:12] beat_delay;

  assign pixel_delay[3] = pixel;

  for (genvar stage = 4; stage <= 12; stage++) begin : g_pixel_delay
    pixel_t value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= pixel_delay[stage-1];
    end

    assign pixel_delay[stage] = value;
  end

  // The temperature weight leaves at edge 13 for the blend.
  assign beat_delay[12] = pixel_delay[12].beat;

  for (genvar stage = 13; stage <= 15; stage++) begin : g_beat_delay
    beat_t value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= beat_delay[stage-1];
    end

    assign beat_delay[stage] = value;
  end

  // --------------------------------------------------------------------------
  // Edge 12: Q of each bank, taken into the east strip
  // --------------------------------------------------------------------------

  // The banks lie across the middle band, up to 100 um from the blend. Their
  // sums are registered here as they arrive, so that the four-way sum of
  // edge 13 starts from local flops.
  logic [1:0][3:0][K+7:0] partial_sum_12;

  always_ff @(posedge stage_clk[12]) begin
    partial_sum_12 <= partial_sum;
  end

  // --------------------------------------------------------------------------
  // Edge 13: S of each plane
  // --------------------------------------------------------------------------

  logic [1:0][SUM_WIDTH-1:0] plane_sum;
  logic [1:0][8:0]           plane_weight;

  for (genvar z = 0; z < 2; z++) begin : g_plane_sum
    logic [3:0][SUM_WIDTH-1:0] term;

    for (genvar b = 0; b < 4; b++) begin : g_term
      assign term[b] = SUM_WIDTH'($signed(partial_sum_12[z][b]));
    end

    always_ff @(posedge stage_clk[13]) begin
      plane_sum[z] <= term[0] + term[1] + term[2] + term[3];
    end
  end

  // E = S0 (256 - tw) + S1 tw, the same integer as 256 S0 + (S1 - S0) tw
  always_ff @(posedge stage_clk[13]) begin
    plane_weight[0] <= 9'd256 - pixel_delay[12].temp_weight;
    plane_weight[1] <= pixel_delay[12].temp_weight;
  end

  // --------------------------------------------------------------------------
  // Edge 14: blend products in carry-save form
  // --------------------------------------------------------------------------

  logic [BLEND_ROWS-1:0][BLEND_WIDTH-1:0] blend_rows;

  for (genvar z = 0; z < 2; z++) begin : g_blend_product
    logic [10:0] multiplier;

    assign multiplier = {1'b0, plane_weight[z], 1'b0};

    for (genvar digit = 0; digit < 5; digit++) begin : g_digit
      booth_t                 select;
      logic [K+10:0]          multiple;
      logic [K+10:0]          term;
      logic [BLEND_WIDTH-1:0] row;

      assign select   = booth_select(multiplier[2*digit +: 3]);
      assign multiple = select.once  ? {plane_sum[z][SUM_WIDTH-1], plane_sum[z]} :
                        select.twice ? {plane_sum[z], 1'b0} :
                                       '0;
      assign term     = multiple ^ {(K + 11){select.negate}};
      assign row      = BLEND_WIDTH'({~term[K+10], term[K+9:0]}) << (2 * digit);

      if (digit == 0) begin : g_row
        assign blend_rows[5*z] = row;
      end else begin : g_row
        assign blend_rows[5*z+digit] = row | (BLEND_WIDTH'(g_digit[digit-1].select.negate) << (2 * digit - 2));
      end
    end
  end

  assign blend_rows[10] = BLEND_OFFSET;

  for (genvar level = 0; level < BLEND_LEVELS; level++) begin : g_blend_level
    localparam int IN_ROWS = rows_after(BLEND_ROWS, level);
    localparam int GROUPS  = IN_ROWS / 3;

    logic [IN_ROWS-1:0][BLEND_WIDTH-1:0]        in_rows;
    logic [IN_ROWS-GROUPS-1:0][BLEND_WIDTH-1:0] out_rows;

    if (level == 0) begin : g_source
      assign in_rows = blend_rows;
    end else begin : g_source
      assign in_rows = g_blend_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [BLEND_WIDTH-1:0] a;
      logic [BLEND_WIDTH-1:0] b;
      logic [BLEND_WIDTH-1:0] c;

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

  // The 15 bits below the rounding point are added here, and only their
  // carry is kept.
  logic [BLEND_WIDTH-1:0] blend_sum;
  logic [BLEND_WIDTH-1:0] blend_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]            blend_low;  // only the carry out is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign blend_sum   = g_blend_level[BLEND_LEVELS-1].out_rows[0];
  assign blend_carry = g_blend_level[BLEND_LEVELS-1].out_rows[1];
  assign blend_low   = {1'b0, blend_sum[14:0]} + {1'b0, blend_carry[14:0]};

  logic [ERROR_WIDTH-1:0] high_sum;
  logic [ERROR_WIDTH-1:0] high_carry;
  logic                   low_carry;

  always_ff @(posedge stage_clk[14]) begin
    high_sum   <= blend_sum[BLEND_WIDTH-1:15];
    high_carry <= blend_carry[BLEND_WIDTH-1:15];
    low_carry  <= blend_low[15];
  end

  // --------------------------------------------------------------------------
  // Edge 15: err
  // --------------------------------------------------------------------------

  logic [ERROR_WIDTH-1:0] phase_error;

  always_ff @(posedge stage_clk[15]) begin
    phase_error <= high_sum + high_carry + ERROR_WIDTH'(low_carry);
  end

  // --------------------------------------------------------------------------
  // Edge 16: subtraction with saturation, into the output queue
  // --------------------------------------------------------------------------

  beat_t       beat;
  logic [17:0] corrected;
  logic        below;
  logic        above;
  logic [15:0] phase_out;
  logic        clip;

  assign beat      = beat_delay[15];
  assign corrected = {2'b00, beat.phase} - 18'($signed(phase_error));
  assign below     = corrected[17];
  assign above     = ~corrected[17] & corrected[16];
  assign phase_out = ~beat.enable ? beat.phase :
                     below        ? 16'h0000 :
                     above        ? 16'hFFFF :
                                    corrected[15:0];
  assign clip      = beat.enable & (below | above);

  assign result = {beat.flags, clip, beat.sensor, beat.freq, beat.amplitude, phase_out};

endmodule
