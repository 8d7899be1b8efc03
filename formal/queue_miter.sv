// ============================================================================
// queue_miter.sv : output queue of 2.0 against that of 1.1
// ============================================================================

module queue_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_hold,
  input  logic        scan_en,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic        accept,
  input  logic        force_slot,
  input  logic        pix_out_ready
);

  import dcu_pkg::*;

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Both queues on the same inputs
  // --------------------------------------------------------------------------

  logic        in_ready;
  logic [1:0]  pix_in_ready;
  logic [1:0]  pix_out_valid;
  logic [47:0] reviewed_data;
  logic [47:0] released_data;

  dcu_out_fifo reviewed (
    .clk, .reset, .port_hold, .scan_en, .push, .push_data, .accept, .force_slot,
    .in_ready      (in_ready),
    .pix_in_ready  (pix_in_ready[0]),
    .pix_out_valid (pix_out_valid[0]),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (reviewed_data)
  );

  dcu_out_fifo_1_1 released (
    .clk, .reset, .port_hold, .scan_en, .push, .push_data, .accept, .force_slot,
    .pix_in_ready  (pix_in_ready[1]),
    .pix_out_valid (pix_out_valid[1]),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (released_data)
  );

  // --------------------------------------------------------------------------
  // Every register equal to its twin
  // --------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0] entry_twins;
  logic                   twins;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    assign entry_twins[entry] = (reviewed.g_entry[entry].word == released.g_entry[entry].word) &&
                                (reviewed.g_entry[entry].u_gate.u_icg.enable_latch ==
                                 released.g_entry[entry].u_gate.u_icg.enable_latch);
  end

  assign twins = (&entry_twins) &&
                 (reviewed.credit        == released.credit) &&
                 (reviewed.ready         == released.ready) &&
                 (reviewed.head_valid    == released.head_valid) &&
                 (reviewed.write_pointer == released.write_pointer) &&
                 (reviewed.read_pointer  == released.read_pointer) &&
                 (reviewed.write_lap     == released.write_lap) &&
                 (reviewed.read_lap      == released.read_lap) &&
                 (reviewed.pix_out_data  == released.pix_out_data) &&
                 (reviewed.u_head_gate.u_icg.enable_latch == released.u_head_gate.u_icg.enable_latch);

  // --------------------------------------------------------------------------
  // One power-up state, then reset in the first cycle
  // --------------------------------------------------------------------------

  // The store words and the head register have no reset, so both queues
  // start from one arbitrary state.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (twins);
    end
  end

  // --------------------------------------------------------------------------
  // Equal ports at every step
  // --------------------------------------------------------------------------

  // The twins are asserted as well, which makes the port property inductive.
  always_comb begin
    assert (pix_in_ready[0]  == pix_in_ready[1]);
    assert (in_ready         == pix_in_ready[1]);
    assert (pix_out_valid[0] == pix_out_valid[1]);
    assert (reviewed_data    == released_data);
    assert (twins);
  end

endmodule
