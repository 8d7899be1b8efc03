// ============================================================================
// dcu_table_writer.sv : table word writes in empty pixel slots
// ============================================================================

module dcu_table_writer #(
  parameter int KNOT_WIDTH = 12
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        accept,
  output logic        force_slot,

  input  logic        table_request,
  input  logic        table_knot,
  input  logic [10:0] table_index,
  input  logic [63:0] table_data,
  output logic        table_done,

  output logic [2:0]  group_write,
  output logic [7:0]  knot_write,
  output logic [7:0]  write_row,
  output logic [63:0] write_data
);

  localparam int K = KNOT_WIDTH;

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  // Knot word L = {z, set, k, w} goes to macro 4z + (k mod 4), row {set, k[2], w}.
  // Group word w goes to macro w / 256, row w mod 256.
  logic [10:0] target_next;
  logic [7:0]  row_next;
  logic [63:0] data_next;

  always_comb begin
    if (table_knot) begin
      target_next = 11'b000_0000_1000 << {table_index[10], table_index[3:2]};
      row_next    = {table_index[9:5], table_index[4], table_index[1:0]};
      data_next   = {{(64 - 4 * K){1'b0}}, table_data[4*K-1:0]};
    end else begin
      target_next = 11'b000_0000_0001 << table_index[9:8];
      row_next    = table_index[7:0];
      data_next   = table_data;
    end
  end

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------

  logic        holding;
  logic        claimed;
  logic [2:0]  slot;
  logic [10:0] target;
  logic [10:0] target_now;
  logic        capture;
  logic        pending;
  logic        claim;
  logic        group_written;
  logic        knot_written;
  logic        writing;

  assign capture    = table_request & ~holding & ~table_done;
  assign pending    = capture | (holding & ~claimed);
  assign claim      = pending & ~accept;
  assign target_now = capture ? target_next : target;
  assign writing    = group_written | knot_written;

  // A word that found no empty slot while pixels stream forces the next
  // input cycle empty. The limit of one forced cycle in eight needs no
  // counter, because every word takes two AXI writes, each accepted only
  // after the response to the one before, which puts 16 core cycles or more
  // between two words.
  assign force_slot = pending & accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      holding       <= 1'b0;
      claimed       <= 1'b0;
      slot          <= '0;
      group_write   <= '0;
      knot_write    <= '0;
      group_written <= 1'b0;
      knot_written  <= 1'b0;
      table_done    <= 1'b0;
    end else begin
      // The write enable leaves two edges before the slot reaches the read
      // edge of the macro, edge 0 for a group macro and edge 3 for a knot,
      // and is registered again beside the macro, where it joins the read
      // in the enable of the macro's clock gate.
      slot          <= {slot[1:0], claim};
      group_write   <= claim ? target_now[2:0] : 3'd0;
      knot_write    <= slot[2] ? target[10:3] : 8'd0;
      group_written <= |group_write;
      knot_written  <= |knot_write;

      if (capture) begin
        holding <= 1'b1;
      end else if (writing) begin
        holding <= 1'b0;
      end

      if (claim) begin
        claimed <= 1'b1;
      end else if (writing) begin
        claimed <= 1'b0;
      end

      if (writing) begin
        table_done <= 1'b1;
      end else if (~table_request) begin
        table_done <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word registers, ungated, driving the macros in the slot
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture) begin
      target     <= target_next;
      write_row  <= row_next;
      write_data <= data_next;
    end
  end

endmodule
