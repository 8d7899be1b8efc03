// ============================================================================
// dcu_frontend.sv : input register, phase and amplitude split
// ============================================================================

module dcu_frontend (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            pix_in_valid,
  input  logic            pix_in_ready,
  input  logic [63:0]     pix_in_data,

  input  logic            enable,
  input  logic            skip_flagged,
  input  logic            skip_saturated,
  input  logic [3:0][8:0] temp_weight,
  input  logic [11:0]     log_base,
  input  logic [11:0]     log_scale,

  output logic            accept,
  output logic [15:1]     stage_valid,

  output logic [9:0]      group_word,
  output logic [4:0]      group_bit,
  output logic            group_mapped,

  output dcu_pkg::pixel_t pixel,
  output logic [1:0]      window,
  output logic [12:0]     amplitude_fraction
);

  import dcu_pkg::*;

  localparam int PRODUCT_WIDTH  = 24;
  localparam int PRODUCT_ROWS   = 12;
  localparam int PRODUCT_LEVELS = tree_levels(PRODUCT_ROWS);

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------

  assign accept = pix_in_valid & pix_in_ready;

  logic [15:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:0], accept};
    end
  end

  assign stage_valid = valid[15:1];

  logic [3:0] stage_clk;

  for (genvar stage = 0; stage <= 3; stage++) begin : g_gate
    logic gate_enable;

    if (stage == 0) begin : g_enable
      assign gate_enable = accept;
    end else begin : g_enable
      assign gate_enable = valid[stage-1];
    end

    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Edge 0: input register and settings
  // --------------------------------------------------------------------------

  // All four temperature weights are taken here and the sensor's own is
  // picked at edge 1, so that the input pins meet flip-flops only. Bits 63:60
  // of the beat are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]     beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            setting_enable;
  logic [3:0][8:0] setting_weight;
  logic [11:0]     setting_base;
  logic [11:0]     setting_scale;

  always_ff @(posedge stage_clk[0]) begin
    beat           <= pix_in_data;
    setting_enable <= enable;
    setting_weight <= temp_weight;
    setting_base   <= log_base;
    setting_scale  <= log_scale;
  end

  // SKIP_FLAGGED and SKIP_SATURATED are sampled on every edge, ungated, and
  // used at edge 1 only. Stage 1 always follows the acceptance by one cycle,
  // so the pixel sees the value of edge 0, as it does for ENABLE.
  logic skip_sample;
  logic saturated_sample;

  always_ff @(posedge clk) begin
    skip_sample      <= skip_flagged;
    saturated_sample <= skip_saturated;
  end

  logic [15:0] beat_phase;
  logic [15:0] beat_amplitude;
  logic [12:0] beat_tile;
  logic        beat_freq;
  logic [1:0]  beat_sensor;
  logic [11:0] beat_flags;

  assign beat_phase     = beat[15:0];
  assign beat_amplitude = beat[31:16];
  assign beat_tile      = beat[44:32];
  assign beat_freq      = beat[45];
  assign beat_sensor    = beat[47:46];
  assign beat_flags     = beat[59:48];

  // --------------------------------------------------------------------------
  // Edge 1: log2 of the amplitude, group entry
  // --------------------------------------------------------------------------

  // Leading-one detection by a four-step normalizer
  logic [3:0]  exponent;
  logic [15:0] shifted_8;
  logic [15:0] shifted_4;
  logic [15:0] shifted_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] normalized;  // the leading one and the bits below the fraction drop
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] log_amplitude;
  logic [12:0] log_offset;

  assign exponent[3] = |beat_amplitude[15:8];
  assign shifted_8   = exponent[3] ? beat_amplitude : {beat_amplitude[7:0], 8'd0};
  assign exponent[2] = |shifted_8[15:12];
  assign shifted_4   = exponent[2] ? shifted_8 : {shifted_8[11:0], 4'd0};
  assign exponent[1] = |shifted_4[15:14];
  assign shifted_2   = exponent[1] ? shifted_4 : {shifted_4[13:0], 2'd0};
  assign exponent[0] = shifted_2[15];
  assign normalized  = exponent[0] ? shifted_2 : {shifted_2[14:0], 1'b0};

  assign log_amplitude = {exponent, normalized[14:7]};
  assign log_offset    = {1'b0, log_amplitude} - {1'b0, setting_base};

  // Group entry 4800 sensor + tile
  logic [14:0] entry;

  assign entry = 15'(beat_sensor) * 15'd4800 + 15'(beat_tile);

  logic [11:0] log_distance;
  logic [11:0] scale_1;
  pixel_t      pixel_1;

  always_ff @(posedge stage_clk[1]) begin
    log_distance           <= log_offset[12] ? 12'd0 : log_offset[11:0];
    scale_1                <= setting_scale;
    group_word             <= entry[14:5];
    group_bit              <= entry[4:0];
    group_mapped           <= beat_tile < 13'd4800;
    pixel_1.beat.flags     <= beat_flags;
    pixel_1.beat.sensor    <= beat_sensor;
    pixel_1.beat.freq      <= beat_freq;
    pixel_1.beat.amplitude <= beat_amplitude;
    pixel_1.beat.phase     <= beat_phase;
    pixel_1.beat.enable    <= setting_enable & ~(skip_sample & beat_flags[0])
                                             & ~(saturated_sample & beat_flags[1]);
    pixel_1.temp_weight    <= setting_weight[beat_sensor];
  end

  // --------------------------------------------------------------------------
  // Edge 2: distance times scale, carry-save
  // --------------------------------------------------------------------------

  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] product_rows;

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_product_row
    assign product_rows[row] = PRODUCT_WIDTH'(scale_1[row] ? log_distance : 12'd0) << row;
  end

  for (genvar level = 0; level < PRODUCT_LEVELS; level++) begin : g_product_level
    localparam int IN_ROWS = rows_after(PRODUCT_ROWS, level);
    localparam int GROUPS  = IN_ROWS / 3;

    logic [IN_ROWS-1:0][PRODUCT_WIDTH-1:0]        in_rows;
    logic [IN_ROWS-GROUPS-1:0][PRODUCT_WIDTH-1:0] out_rows;

    if (level == 0) begin : g_source
      assign in_rows = product_rows;
    end else begin : g_source
      assign in_rows = g_product_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [PRODUCT_WIDTH-1:0] a;
      logic [PRODUCT_WIDTH-1:0] b;
      logic [PRODUCT_WIDTH-1:0] c;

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

  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  pixel_t                   pixel_2;

  always_ff @(posedge stage_clk[2]) begin
    product_sum   <= g_product_level[PRODUCT_LEVELS-1].out_rows[0];
    product_carry <= g_product_level[PRODUCT_LEVELS-1].out_rows[1];
    pixel_2       <= pixel_1;
  end

  // --------------------------------------------------------------------------
  // Edge 3: window position x, clamped to 32767
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] product;  // bits 2:0 drop in the shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]              position;

  assign product  = product_sum + product_carry;
  assign position = (|product[23:18]) ? 15'h7FFF : product[17:3];

  always_ff @(posedge stage_clk[3]) begin
    window             <= position[14:13];
    amplitude_fraction <= position[12:0];
    pixel              <= pixel_2;
  end

endmodule
