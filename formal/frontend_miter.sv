// ============================================================================
// frontend_miter.sv : front end against its mutant copy
// ============================================================================

module frontend_miter (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            pix_in_valid,
  input  logic            pix_in_ready,
  input  logic [63:0]     pix_in_data,
  input  logic            enable,
  input  logic            skip_flagged,
  input  logic [3:0][8:0] temp_weight,
  input  logic [11:0]     log_base,
  input  logic [11:0]     log_scale
);

  import dcu_pkg::*;

  // --------------------------------------------------------------------------
  // Both copies on the same inputs
  // --------------------------------------------------------------------------

  logic [1:0]            accept;
  logic [1:0][15:1]      stage_valid;
  logic [1:0][9:0]       group_word;
  logic [1:0][4:0]       group_bit;
  logic [1:0]            group_mapped;
  pixel_t [1:0]          pixel;
  logic [1:0][1:0]       window;
  logic [1:0][12:0]      amplitude_fraction;

  dcu_frontend original (
    .clk, .reset, .scan_en, .pix_in_valid, .pix_in_ready, .pix_in_data,
    .enable, .skip_flagged, .temp_weight, .log_base, .log_scale,
    .accept             (accept[0]),
    .stage_valid        (stage_valid[0]),
    .group_word         (group_word[0]),
    .group_bit          (group_bit[0]),
    .group_mapped       (group_mapped[0]),
    .pixel              (pixel[0]),
    .window             (window[0]),
    .amplitude_fraction (amplitude_fraction[0])
  );

  dcu_frontend_mutant mutant (
    .clk, .reset, .scan_en, .pix_in_valid, .pix_in_ready, .pix_in_data,
    .enable, .skip_flagged, .temp_weight, .log_base, .log_scale,
    .accept             (accept[1]),
    .stage_valid        (stage_valid[1]),
    .group_word         (group_word[1]),
    .group_bit          (group_bit[1]),
    .group_mapped       (group_mapped[1]),
    .pixel              (pixel[1]),
    .window             (window[1]),
    .amplitude_fraction (amplitude_fraction[1])
  );

  // --------------------------------------------------------------------------
  // Same state at the start
  // --------------------------------------------------------------------------

  // The datapath registers have no reset, so both copies start from one
  // arbitrary state, each register equal to its twin.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (original.valid              == mutant.valid);
      assume (original.beat               == mutant.beat);
      assume (original.setting_enable     == mutant.setting_enable);
      assume (original.setting_weight     == mutant.setting_weight);
      assume (original.setting_base       == mutant.setting_base);
      assume (original.setting_scale      == mutant.setting_scale);
      assume (original.skip_sample        == mutant.skip_sample);
      assume (original.log_distance       == mutant.log_distance);
      assume (original.scale_1            == mutant.scale_1);
      assume (original.group_word         == mutant.group_word);
      assume (original.group_bit          == mutant.group_bit);
      assume (original.group_mapped       == mutant.group_mapped);
      assume (original.pixel_1            == mutant.pixel_1);
      assume (original.product_sum        == mutant.product_sum);
      assume (original.product_carry      == mutant.product_carry);
      assume (original.pixel_2            == mutant.pixel_2);
      assume (original.window             == mutant.window);
      assume (original.amplitude_fraction == mutant.amplitude_fraction);
      assume (original.pixel              == mutant.pixel);
      assume (original.g_gate[0].u_gate.u_icg.enable_latch == mutant.g_gate[0].u_gate.u_icg.enable_latch);
      assume (original.g_gate[1].u_gate.u_icg.enable_latch == mutant.g_gate[1].u_gate.u_icg.enable_latch);
      assume (original.g_gate[2].u_gate.u_icg.enable_latch == mutant.g_gate[2].u_gate.u_icg.enable_latch);
      assume (original.g_gate[3].u_gate.u_icg.enable_latch == mutant.g_gate[3].u_gate.u_icg.enable_latch);
    end
  end

  // --------------------------------------------------------------------------
  // Equal outputs at every step
  // --------------------------------------------------------------------------

  always_comb begin
    assert (accept[0]             == accept[1]);
    assert (stage_valid[0]        == stage_valid[1]);
    assert (group_word[0]         == group_word[1]);
    assert (group_bit[0]          == group_bit[1]);
    assert (group_mapped[0]       == group_mapped[1]);
    assert (pixel[0]              == pixel[1]);
    assert (window[0]             == window[1]);
    assert (amplitude_fraction[0] == amplitude_fraction[1]);
  end

endmodule
