// ============================================================================
// dcu.sv : Saumur-DCU depth correction unit, top level
// ============================================================================

module dcu #(
  parameter int KNOT_WIDTH = 14
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [63:0] pix_in_data,

  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [47:0] pix_out_data,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,  // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import dcu_pkg::*;

  localparam int K = KNOT_WIDTH;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic core_hold;
  logic axi_reset;
  logic axi_hold;

  dcu_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset),
    .port_hold (core_hold)
  );

  dcu_reset_sync u_reset_sync_axi (
    .clk       (clk_axi),
    .reset_n   (rst_axi_n),
    .scan_mode (scan_mode),
    .reset     (axi_reset),
    .port_hold (axi_hold)
  );

  // --------------------------------------------------------------------------
  // Registers and table loading
  // --------------------------------------------------------------------------

  logic            setting_enable;
  logic            setting_skip;
  logic            setting_saturated;
  logic [3:0][8:0] setting_weight;
  logic [11:0]     setting_base;
  logic [11:0]     setting_scale;
  logic            table_request;
  logic            table_knot;
  logic [10:0]     table_index;
  logic [63:0]     table_data;
  logic            table_done;

  dcu_axi_slave #(
    .KNOT_WIDTH (K)
  ) u_axi_slave (
    .clk           (clk_axi),
    .reset         (axi_reset),
    .port_hold     (axi_hold),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .enable        (setting_enable),
    .skip_flagged  (setting_skip),
    .skip_saturated (setting_saturated),
    .temp_weight   (setting_weight),
    .log_base      (setting_base),
    .log_scale     (setting_scale),
    .table_request (table_request),
    .table_knot    (table_knot),
    .table_index   (table_index),
    .table_data    (table_data),
    .table_done    (table_done),
    .core_reset    (core_reset)
  );

  logic        input_ready;
  logic        accept;
  logic        force_slot;
  logic [2:0]  group_write;
  logic [7:0]  knot_write;
  logic [7:0]  write_row;
  logic [63:0] write_data;

  dcu_table_writer #(
    .KNOT_WIDTH (K)
  ) u_table_writer (
    .clk           (clk_core),
    .reset         (core_reset),
    .accept        (accept),
    .force_slot    (force_slot),
    .table_request (table_request),
    .table_knot    (table_knot),
    .table_index   (table_index),
    .table_data    (table_data),
    .table_done    (table_done),
    .group_write   (group_write),
    .knot_write    (knot_write),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Front end, edges 0 to 3
  // --------------------------------------------------------------------------

  logic [15:1] stage_valid;
  logic [9:0]  group_word;
  logic [4:0]  group_bit;
  logic        group_mapped;
  pixel_t      pixel;
  logic [1:0]  window;
  logic [12:0] amplitude_fraction;

  dcu_frontend u_frontend (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .pix_in_valid       (pix_in_valid),
    .pix_in_ready       (input_ready),
    .pix_in_data        (pix_in_data),
    .enable             (setting_enable),
    .skip_flagged       (setting_skip),
    .skip_saturated     (setting_saturated),
    .temp_weight        (setting_weight),
    .log_base           (setting_base),
    .log_scale          (setting_scale),
    .accept             (accept),
    .stage_valid        (stage_valid),
    .group_word         (group_word),
    .group_bit          (group_bit),
    .group_mapped       (group_mapped),
    .pixel              (pixel),
    .window             (window),
    .amplitude_fraction (amplitude_fraction)
  );

  logic [1:0] group;

  dcu_group_lookup u_group_lookup (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[2:1]),
    .group_word   (group_word),
    .group_bit    (group_bit),
    .group_mapped (group_mapped),
    .write_enable (group_write),
    .write_row    (write_row),
    .write_data   (write_data),
    .group        (group)
  );

  // --------------------------------------------------------------------------
  // Knot reads and weights, edges 4 to 8
  // --------------------------------------------------------------------------

  logic [1:0][3:0][4*K-1:0] knot_word;

  dcu_knot_store #(
    .KNOT_WIDTH (K)
  ) u_knot_store (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[5:3]),
    .sensor       (pixel.beat.sensor),
    .freq         (pixel.beat.freq),
    .group        (group),
    .segment      (pixel.beat.phase[15:13]),
    .window       (window),
    .write_enable (knot_write),
    .write_row    (write_row),
    .write_data   (write_data),
    .knot_word    (knot_word)
  );

  logic [12:0]      amplitude_weight_0;
  logic [12:0]      amplitude_weight_1;
  logic [12:0]      amplitude_weight_3;
  logic [3:0][12:0] phase_weight;
  logic [1:0]       phase_segment;

  dcu_weight_gen u_weight_gen (
    .clk                (clk_core),
    .scan_en            (scan_en),
    .stage_valid        (stage_valid[6:3]),
    .phase_fraction     (pixel.beat.phase[12:0]),
    .amplitude_fraction (amplitude_fraction),
    .segment            (pixel.beat.phase[14:13]),
    .amplitude_weight_0 (amplitude_weight_0),
    .amplitude_weight_1 (amplitude_weight_1),
    .amplitude_weight_3 (amplitude_weight_3),
    .phase_weight       (phase_weight),
    .phase_segment      (phase_segment)
  );

  logic [3:0][12:0] bank_weight;

  dcu_rotator u_rotator (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .stage_valid_7 (stage_valid[7]),
    .phase_weight  (phase_weight),
    .segment       (phase_segment),
    .bank_weight   (bank_weight)
  );

  // --------------------------------------------------------------------------
  // Bank products, edges 7 to 11, instance 4z + b
  // --------------------------------------------------------------------------

  logic [1:0][3:0][K+7:0] partial_sum;

  for (genvar mac = 0; mac < 8; mac++) begin : g_mac
    dcu_bank_mac #(
      .KNOT_WIDTH (K)
    ) u_bank_mac (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .stage_valid  (stage_valid[10:6]),
      .knot_word    (knot_word[mac/4][mac%4]),
      .weight_a0    (amplitude_weight_0),
      .weight_a1    (amplitude_weight_1),
      .weight_a3    (amplitude_weight_3),
      .phase_weight (bank_weight[mac%4]),
      .partial_sum  (partial_sum[mac/4][mac%4])
    );
  end

  // --------------------------------------------------------------------------
  // Blend and output, edges 12 to 17
  // --------------------------------------------------------------------------

  logic [47:0] result;

  dcu_blend #(
    .KNOT_WIDTH (K)
  ) u_blend (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[14:3]),
    .pixel       (pixel),
    .partial_sum (partial_sum),
    .result      (result)
  );

  dcu_out_fifo u_out_fifo (
    .clk           (clk_core),
    .reset         (core_reset),
    .port_hold     (core_hold),
    .scan_en       (scan_en),
    .push          (stage_valid[15]),
    .push_data     (result),
    .accept        (accept),
    .force_slot    (force_slot),
    .in_ready      (input_ready),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data)
  );

endmodule
