// ============================================================================
// dcu_out_fifo.sv : output queue and input credit
// ============================================================================

module dcu_out_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_hold,
  input  logic        scan_en,

  input  logic        push,
  input  logic [47:0] push_data,

  input  logic        accept,
  input  logic        force_slot,
  output logic        in_ready,
  output logic        pix_in_ready,

  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [47:0] pix_out_data
);

  import dcu_pkg::*;

  // The head register is the twentieth entry.
  localparam int STORE_DEPTH   = QUEUE_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Port handshakes
  // --------------------------------------------------------------------------

  // Every register that a pop changes takes one of two next values, formed
  // from registers for pix_out_ready low and high, and the port only picks
  // between them in dcu_port_select. This keeps pix_out_ready one gate from
  // its flip-flops and clock-gate enables.
  logic ready;
  logic head_valid;
  logic can_pop;

  // The two port outputs are formed on kept AND cells, whose arcs are the
  // same in every state of the other input, and leave through kept buffers
  // that drive the pins alone, so that the timing views give the block's
  // own clock-to-output times.
  logic port_open;
  logic out_valid;

  assign port_open = ~port_hold;
  assign can_pop   = head_valid & port_open;

  AND2x2_ASAP7_75t_L u_in_ready_and (
    .A (ready),
    .B (port_open),
    .Y (in_ready)
  );

  BUFx4_ASAP7_75t_L u_in_ready_buffer (
    .A (in_ready),
    .Y (pix_in_ready)
  );

  AND2x2_ASAP7_75t_L u_out_valid_and (
    .A (head_valid),
    .B (port_open),
    .Y (out_valid)
  );

  BUFx4_ASAP7_75t_L u_out_valid_buffer (
    .A (out_valid),
    .Y (pix_out_valid)
  );

  // --------------------------------------------------------------------------
  // Credit: beats accepted and not yet taken
  // --------------------------------------------------------------------------

  // Ready is high only while one more beat fits behind all those in flight,
  // so the pipeline never has to stall.
  logic [COUNT_WIDTH-1:0] credit;
  logic [COUNT_WIDTH-1:0] credit_up;
  logic [COUNT_WIDTH-1:0] credit_down;
  logic [COUNT_WIDTH-1:0] credit_kept;
  logic [COUNT_WIDTH-1:0] credit_popped;
  logic                   room;
  logic                   room_after_accept;
  logic                   ready_kept;
  logic                   ready_popped;
  logic [1:0][COUNT_WIDTH-1:0] credit_choice;
  logic [1:0]                  ready_choice;

  assign credit_up         = credit + 1'b1;
  assign credit_down       = credit - 1'b1;
  assign room              = credit < COUNT_WIDTH'(QUEUE_DEPTH);
  assign room_after_accept = credit < COUNT_WIDTH'(QUEUE_DEPTH - 1);

  // Next values without a pop and with one
  assign credit_kept   = reset ? '0 : accept ? credit_up : credit;
  assign credit_popped = reset ? '0 : accept ? credit : credit_down;
  assign ready_kept    = ~reset & ~force_slot & (accept ? room_after_accept : room);
  assign ready_popped  = ~reset & ~force_slot & (accept ? room : 1'b1);

  assign credit_choice[1] = can_pop ? credit_popped : credit_kept;
  assign credit_choice[0] = credit_kept;
  assign ready_choice[1]  = can_pop ? ready_popped : ready_kept;
  assign ready_choice[0]  = ready_kept;

  logic [COUNT_WIDTH-1:0] credit_next;
  logic                   ready_next;

  dcu_port_select #(
    .WIDTH (COUNT_WIDTH + 1)
  ) u_credit_select (
    .select    (pix_out_ready),
    .when_high ({ready_choice[1], credit_choice[1]}),
    .when_low  ({ready_choice[0], credit_choice[0]}),
    .chosen    ({ready_next, credit_next})
  );

  always_ff @(posedge clk) begin
    credit <= credit_next;
    ready  <= ready_next;
  end

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     write_lap;
  logic                     read_lap;
  logic                     write_lap_next;
  logic                     read_lap_next;
  logic                     store_empty;
  logic [1:0]               take;
  logic [1:0]               put;
  logic [1:0]               head_load;
  logic [1:0]               head_valid_next;

  // A beat moves from the store to the head (take) or from the pipeline into
  // the store (put). Index 1 of each pair is the value for a pop, index 0
  // the value without one. The lap bits tell an empty store from a full one.
  assign store_empty = (write_pointer == read_pointer) & (write_lap == read_lap);

  assign take[1]            = can_pop ? ~store_empty : ~head_valid & ~store_empty;
  assign take[0]            = ~head_valid & ~store_empty;
  assign put[1]             = can_pop ? push & ~store_empty : push & (head_valid | ~store_empty);
  assign put[0]             = push & (head_valid | ~store_empty);
  assign head_load[1]       = can_pop ? push | ~store_empty : ~head_valid & (push | ~store_empty);
  assign head_load[0]       = ~head_valid & (push | ~store_empty);
  assign head_valid_next[1] = can_pop ? push | ~store_empty : head_valid | push | ~store_empty;
  assign head_valid_next[0] = head_valid | push | ~store_empty;

  always_comb begin
    write_pointer_next = write_pointer + 1'b1;
    write_lap_next     = write_lap;
    if (write_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) begin
      write_pointer_next = '0;
      write_lap_next     = ~write_lap;
    end

    read_pointer_next = read_pointer + 1'b1;
    read_lap_next     = read_lap;
    if (read_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) begin
      read_pointer_next = '0;
      read_lap_next     = ~read_lap;
    end
  end

  logic [1:0][POINTER_WIDTH-1:0] write_pointer_choice;
  logic [1:0][POINTER_WIDTH-1:0] read_pointer_choice;
  logic [1:0]                    write_lap_choice;
  logic [1:0]                    read_lap_choice;
  logic [1:0]                    head_valid_choice;

  for (genvar popped = 0; popped < 2; popped++) begin : g_choice
    assign write_pointer_choice[popped] = reset ? '0 : put[popped] ? write_pointer_next : write_pointer;
    assign write_lap_choice[popped]     = ~reset & (put[popped] ? write_lap_next : write_lap);
    assign read_pointer_choice[popped]  = reset ? '0 : take[popped] ? read_pointer_next : read_pointer;
    assign read_lap_choice[popped]      = ~reset & (take[popped] ? read_lap_next : read_lap);
    assign head_valid_choice[popped]    = ~reset & head_valid_next[popped];
  end

  localparam int STATE_WIDTH = 2 * POINTER_WIDTH + 3;

  logic [STATE_WIDTH-1:0] state_next;
  logic [STORE_DEPTH-1:0] entry_enable;
  logic                   head_enable;

  dcu_port_select #(
    .WIDTH (STATE_WIDTH)
  ) u_state_select (
    .select    (pix_out_ready),
    .when_high ({head_valid_choice[1], write_lap_choice[1], read_lap_choice[1],
                 write_pointer_choice[1], read_pointer_choice[1]}),
    .when_low  ({head_valid_choice[0], write_lap_choice[0], read_lap_choice[0],
                 write_pointer_choice[0], read_pointer_choice[0]}),
    .chosen    (state_next)
  );

  always_ff @(posedge clk) begin
    {head_valid, write_lap, read_lap, write_pointer, read_pointer} <= state_next;
  end

  // Clock-gate enables of the store words and the head register
  logic [STORE_DEPTH-1:0] entry_put_popped;
  logic [STORE_DEPTH-1:0] entry_put_kept;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry_enable
    assign entry_put_popped[entry] = (write_pointer == POINTER_WIDTH'(entry)) & put[1];
    assign entry_put_kept[entry]   = (write_pointer == POINTER_WIDTH'(entry)) & put[0];
  end

  dcu_port_select #(
    .WIDTH (STORE_DEPTH + 1)
  ) u_enable_select (
    .select    (pix_out_ready),
    .when_high ({head_load[1], entry_put_popped}),
    .when_low  ({head_load[0], entry_put_kept}),
    .chosen    ({head_enable, entry_enable})
  );

  // --------------------------------------------------------------------------
  // Storage, one clock gate a word
  // --------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0][47:0] store;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [47:0] word;

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign store[entry] = word;
  end

  // --------------------------------------------------------------------------
  // Head register, which drives the port
  // --------------------------------------------------------------------------

  logic head_clk;

  dcu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  logic [47:0] store_head;

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        store_head = store[entry];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    pix_out_data <= store_empty ? push_data : store_head;
  end

endmodule
