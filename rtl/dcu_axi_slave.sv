// ============================================================================
// dcu_axi_slave.sv : AXI4-Lite registers and table word gathering
// ============================================================================

module dcu_axi_slave #(
  parameter int KNOT_WIDTH = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_hold,

  // Bits 1:0 of both addresses are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  output logic [1:0]       axi_bresp,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_rvalid,
  input  logic             axi_rready,

  output logic             enable,
  output logic             skip_flagged,
  output logic             skip_saturated,
  output logic [3:0][8:0]  temp_weight,
  output logic [11:0]      log_base,
  output logic [11:0]      log_scale,

  output logic             table_request,
  output logic             table_knot,
  output logic [10:0]      table_index,
  output logic [63:0]      table_data,
  input  logic             table_done,
  input  logic             core_reset
);

  import dcu_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Register word offsets
  localparam logic [9:0] ID_OFFSET      = 10'h000;
  localparam logic [9:0] CONTROL_OFFSET = 10'h001;
  localparam logic [9:0] STATUS_OFFSET  = 10'h002;
  localparam logic [9:0] WEIGHT0_OFFSET = 10'h004;
  localparam logic [9:0] WEIGHT1_OFFSET = 10'h005;
  localparam logic [9:0] WEIGHT2_OFFSET = 10'h006;
  localparam logic [9:0] WEIGHT3_OFFSET = 10'h007;
  localparam logic [9:0] BASE_OFFSET    = 10'h008;
  localparam logic [9:0] SCALE_OFFSET   = 10'h009;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    REGION_REGISTER,
    REGION_GROUP,
    REGION_GROUP_UNUSED,
    REGION_KNOT,
    REGION_NONE
  } region_t;

  // Word address, byte address bits 15:3
  function automatic region_t decode(input logic [15:3] address);
    if (address[15:12] == 4'h0) begin
      return REGION_REGISTER;
    end else if (address[15:13] == 3'b010) begin
      return (address[12:3] < 10'd600) ? REGION_GROUP : REGION_GROUP_UNUSED;
    end else if (address[15:14] == 2'b10) begin
      return REGION_KNOT;
    end else begin
      return REGION_NONE;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Address and data are taken together, once both are valid.
  logic write_ready;
  logic write_take;
  logic write_valid;

  assign axi_awready = write_ready & ~port_hold;
  assign axi_wready  = write_ready & ~port_hold;
  assign axi_bvalid  = write_valid & ~port_hold;
  assign write_take  = axi_awvalid & axi_wvalid & axi_awready;

  region_t     write_region;
  logic [9:0]  write_offset;
  logic        write_high;
  logic        strobe_full;
  logic [11:0] strobe_mask;

  assign write_region = decode(axi_awaddr[15:3]);
  assign write_offset = axi_awaddr[11:2];
  assign write_high   = axi_awaddr[2];
  assign strobe_full  = axi_wstrb == 4'hF;
  assign strobe_mask  = {{4{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};

  // Gathered low half
  logic        low_valid;
  logic [15:3] low_address;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        word_match;

  assign word_match    = low_valid & (low_address == axi_awaddr[15:3]);
  assign table_knot    = low_address[15];
  assign table_index   = low_address[13:3];
  assign table_data    = {high_data, low_data};

  // Outcome of a write
  logic [1:0] write_response;
  logic       write_commit;
  logic       low_store;
  logic       low_clear;
  logic       control_write;
  logic       weight_write;
  logic       base_write;
  logic       scale_write;

  always_comb begin
    write_response = OKAY;
    write_commit   = 1'b0;
    low_store      = 1'b0;
    low_clear      = 1'b0;
    control_write  = 1'b0;
    weight_write   = 1'b0;
    base_write     = 1'b0;
    scale_write    = 1'b0;
    case (write_region)
      REGION_REGISTER: begin
        case (write_offset)
          CONTROL_OFFSET: control_write = 1'b1;
          WEIGHT0_OFFSET: weight_write  = 1'b1;
          WEIGHT1_OFFSET: weight_write  = 1'b1;
          WEIGHT2_OFFSET: weight_write  = 1'b1;
          WEIGHT3_OFFSET: weight_write  = 1'b1;
          BASE_OFFSET:    base_write    = 1'b1;
          SCALE_OFFSET:   scale_write   = 1'b1;
          ID_OFFSET:      write_response = SLVERR;
          STATUS_OFFSET:  write_response = SLVERR;
          default:        write_response = DECERR;
        endcase
      end

      REGION_GROUP, REGION_KNOT: begin
        if (~strobe_full) begin
          write_response = SLVERR;
          low_clear      = 1'b1;
        end else if (~write_high) begin
          low_store = 1'b1;
        end else if (word_match & ~core_reset) begin
          write_commit = 1'b1;
          low_clear    = 1'b1;
        end else begin
          write_response = SLVERR;
          low_clear      = 1'b1;
        end
      end

      REGION_GROUP_UNUSED: begin
        write_response = DECERR;
        low_clear      = 1'b1;
      end

      default: begin
        write_response = DECERR;
      end
    endcase
  end

  // Register values merged with the strobes
  logic        enable_merged;
  logic        skip_merged;
  logic        saturated_merged;
  logic [11:0] base_merged;
  logic [11:0] scale_merged;
  logic [1:0]  weight_index;
  logic [8:0]  weight_merged;

  assign enable_merged = (enable & ~strobe_mask[0]) | (axi_wdata[0] & strobe_mask[0]);
  assign skip_merged   = (skip_flagged & ~strobe_mask[0]) | (axi_wdata[1] & strobe_mask[0]);
  assign saturated_merged = (skip_saturated & ~strobe_mask[0]) | (axi_wdata[2] & strobe_mask[0]);
  assign base_merged   = (log_base & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
  assign scale_merged  = (log_scale & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
  assign weight_index  = write_offset[1:0];
  assign weight_merged = (temp_weight[weight_index] & ~strobe_mask[8:0]) | (axi_wdata[8:0] & strobe_mask[8:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready   <= 1'b0;
      write_valid   <= 1'b0;
      axi_bresp     <= OKAY;
      low_valid     <= 1'b0;
      table_request <= 1'b0;
      enable        <= 1'b0;
      skip_flagged  <= 1'b0;
      skip_saturated <= 1'b0;
      temp_weight   <= '0;
      log_base      <= '0;
      log_scale     <= 12'h040;
    end else begin
      write_ready <= ~axi_awready & axi_awvalid & axi_wvalid & ~write_valid & ~table_request;

      // Response, at once or when the core has written or dropped the word
      if (write_take & ~write_commit) begin
        write_valid <= 1'b1;
        axi_bresp   <= write_response;
      end else if (table_request & core_reset) begin
        write_valid <= 1'b1;
        axi_bresp   <= SLVERR;
      end else if (table_request & table_done) begin
        write_valid <= 1'b1;
        axi_bresp   <= OKAY;
      end else if (axi_bvalid & axi_bready) begin
        write_valid <= 1'b0;
      end

      if (write_take & write_commit) begin
        table_request <= 1'b1;
      end else if (core_reset | table_done) begin
        table_request <= 1'b0;
      end

      if (write_take & low_store) begin
        low_valid <= 1'b1;
      end else if (write_take & low_clear) begin
        low_valid <= 1'b0;
      end

      if (write_take & control_write) begin
        enable         <= enable_merged;
        skip_flagged   <= skip_merged;
        skip_saturated <= saturated_merged;
      end

      if (write_take & weight_write) begin
        temp_weight[weight_index] <= (weight_merged > 9'd256) ? 9'd256 : weight_merged;
      end

      if (write_take & base_write) begin
        log_base <= base_merged;
      end

      if (write_take & scale_write) begin
        log_scale <= scale_merged;
      end
    end
  end

  // Table word data, without reset
  always_ff @(posedge clk) begin
    if (write_take & low_store) begin
      low_address <= axi_awaddr[15:3];
      low_data    <= axi_wdata;
    end
    if (write_take & write_commit) begin
      high_data <= axi_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic read_ready;
  logic read_take;
  logic read_valid;

  assign axi_arready = read_ready & ~port_hold;
  assign axi_rvalid  = read_valid & ~port_hold;
  assign read_take   = axi_arvalid & axi_arready;

  region_t     read_region;
  logic [9:0]  read_offset;
  logic [31:0] register_value;
  logic        register_found;

  assign read_region = decode(axi_araddr[15:3]);
  assign read_offset = axi_araddr[11:2];

  // The revision code of ID comes from tie cells that a metal-only change
  // can rewire.
  logic [7:0] revision;

  dcu_revision_ties #(
    .REVISION (BLOCK_ID[7:0])
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    register_found = 1'b1;
    register_value = '0;
    case (read_offset)
      ID_OFFSET:          register_value = {BLOCK_ID[31:8], revision};
      CONTROL_OFFSET:     register_value = {29'd0, skip_saturated, skip_flagged, enable};
      STATUS_OFFSET:      register_value = {11'd0, 5'(KNOT_WIDTH), 14'd0, core_reset, table_request};
      WEIGHT0_OFFSET:     register_value = {23'd0, temp_weight[0]};
      WEIGHT1_OFFSET:     register_value = {23'd0, temp_weight[1]};
      WEIGHT2_OFFSET:     register_value = {23'd0, temp_weight[2]};
      WEIGHT3_OFFSET:     register_value = {23'd0, temp_weight[3]};
      BASE_OFFSET:        register_value = {20'd0, log_base};
      SCALE_OFFSET:       register_value = {20'd0, log_scale};
      default:            register_found = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      axi_rresp  <= OKAY;
    end else begin
      read_ready <= ~axi_arready & axi_arvalid & ~read_valid;

      if (axi_rvalid & axi_rready) begin
        read_valid <= 1'b0;
      end

      if (read_take) begin
        read_valid <= 1'b1;
        case (read_region)
          REGION_REGISTER: axi_rresp <= register_found ? OKAY : DECERR;
          REGION_GROUP:    axi_rresp <= SLVERR;
          REGION_KNOT:     axi_rresp <= SLVERR;
          default:         axi_rresp <= DECERR;
        endcase
      end
    end
  end

  // A read that does not answer OKAY returns zero data.
  always_ff @(posedge clk) begin
    if (read_take) begin
      axi_rdata <= ((read_region == REGION_REGISTER) & register_found) ? register_value : 32'd0;
    end
  end

endmodule
