// ============================================================================
// dcu_weight_gen.sv : cubic B-spline weights of both fractions
// ============================================================================

module dcu_weight_gen (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [6:3]       stage_valid,

  input  logic [12:0]      phase_fraction,
  input  logic [12:0]      amplitude_fraction,
  input  logic [1:0]       segment,

  output logic [12:0]      amplitude_weight_0,
  output logic [12:0]      amplitude_weight_1,
  output logic [12:0]      amplitude_weight_3,

  output logic [3:0][12:0] phase_weight,
  output logic [1:0]       phase_segment
);

  // --------------------------------------------------------------------------
  // Stage clocks, edges 4 to 7
  // --------------------------------------------------------------------------

  logic [7:4] stage_clk;

  for (genvar stage = 4; stage <= 7; stage++) begin : g_gate
    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Edges 4 to 6: W0, W1 and W3 of each fraction
  // --------------------------------------------------------------------------

  // The products here are single-cycle. The amplitude fraction arrives at
  // edge 3 and its weights are due at edge 6, which leaves no room for
  // two-edge multipliers. W2 is formed at edge 7 for the phase only.
  logic [1:0][12:0] fraction;
  logic [1:0][12:0] weight_0;
  logic [1:0][12:0] weight_1;
  logic [1:0][12:0] weight_3;

  assign fraction[0] = phase_fraction;
  assign fraction[1] = amplitude_fraction;

  for (genvar kind = 0; kind < 2; kind++) begin : g_fraction
    logic [12:0] fraction_4;
    logic [13:0] rest_4;
    logic [12:0] square_4;
    logic [13:0] rest_square_4;
    logic [12:0] square_5;
    logic [12:0] cube_5;
    logic [13:0] rest_cube_5;

    // t2 and r2, with r = 8192 - f
    logic [13:0] rest;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] square_full;       // the low 13 bits drop in every product
    logic [27:0] rest_square_full;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rest             = 14'd8192 - 14'(fraction[kind]);
    assign square_full      = 26'(fraction[kind]) * 26'(fraction[kind]);
    assign rest_square_full = 28'(rest) * 28'(rest);

    always_ff @(posedge stage_clk[4]) begin
      fraction_4    <= fraction[kind];
      rest_4        <= rest;
      square_4      <= square_full[25:13];
      rest_square_4 <= rest_square_full[26:13];
    end

    // t3 and r3
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] cube_full;
    logic [27:0] rest_cube_full;
    /* verilator lint_on UNUSEDSIGNAL */

    assign cube_full      = 26'(square_4) * 26'(fraction_4);
    assign rest_cube_full = 28'(rest_square_4) * 28'(rest_4);

    always_ff @(posedge stage_clk[5]) begin
      square_5    <= square_4;
      cube_5      <= cube_full[25:13];
      rest_cube_5 <= rest_cube_full[26:13];
    end

    // W3 = (t3 10923 + 32768) >> 16, W0 from r3 alike, W1 from t2 and t3
    /* verilator lint_off UNUSEDSIGNAL */
    logic [28:0] scaled_cube;       // the rounding drops the low 16 bits
    logic [28:0] scaled_rest_cube;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0] half_cube;

    assign scaled_cube      = 29'(cube_5) * 29'd10923 + 29'd32768;
    assign scaled_rest_cube = 29'(rest_cube_5) * 29'd10923 + 29'd32768;
    assign half_cube        = 13'((14'(cube_5) + 14'd1) >> 1);

    always_ff @(posedge stage_clk[6]) begin
      weight_3[kind] <= scaled_cube[28:16];
      weight_0[kind] <= scaled_rest_cube[28:16];
      weight_1[kind] <= 13'd5461 - square_5 + half_cube;
    end
  end

  assign amplitude_weight_0 = weight_0[1];
  assign amplitude_weight_1 = weight_1[1];
  assign amplitude_weight_3 = weight_3[1];

  // --------------------------------------------------------------------------
  // Edge 7: W2 of the phase, as the remainder of 8192
  // --------------------------------------------------------------------------

  logic [1:0] segment_4;
  logic [1:0] segment_5;
  logic [1:0] segment_6;

  always_ff @(posedge stage_clk[4]) begin
    segment_4 <= segment;
  end

  always_ff @(posedge stage_clk[5]) begin
    segment_5 <= segment_4;
  end

  always_ff @(posedge stage_clk[6]) begin
    segment_6 <= segment_5;
  end

  // 8192 is zero in 13 bits, and W2 stays below 8192.
  always_ff @(posedge stage_clk[7]) begin
    phase_weight[0] <= weight_0[0];
    phase_weight[1] <= weight_1[0];
    phase_weight[2] <= 13'd0 - weight_0[0] - weight_1[0] - weight_3[0];
    phase_weight[3] <= weight_3[0];
    phase_segment   <= segment_6;
  end

endmodule
