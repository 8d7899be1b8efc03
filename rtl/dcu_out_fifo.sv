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

  logic ready;
  logic head_valid;
  logic pop;

  assign pix_in_ready  = ready & ~port_hold;
  assign pix_out_valid = head_valid & ~port_hold;
  assign pop           = pix_out_valid & pix_out_ready;

  // --------------------------------------------------------------------------
  // Credit: beats accepted and not yet taken
  // --------------------------------------------------------------------------

  // Ready is high only while one more beat fits behind all those in flight,
  // so the pipeline never has to stall. The port inputs only choose between
  // values formed from registers, which keeps each port one gate from its
  // flip-flops.
  logic [COUNT_WIDTH-1:0] credit;
  logic [COUNT_WIDTH-1:0] credit_up;
  logic [COUNT_WIDTH-1:0] credit_down;
  logic                   room;
  logic                   room_after_accept;
  logic                   ready_next;

  assign credit_up         = credit + 1'b1;
  assign credit_down       = credit - 1'b1;
  assign room              = credit < COUNT_WIDTH'(QUEUE_DEPTH);
  assign room_after_accept = credit < COUNT_WIDTH'(QUEUE_DEPTH - 1);

  always_comb begin
    case ({accept, pop})
      2'b10:   ready_next = room_after_accept;
      2'b01:   ready_next = 1'b1;
      default: ready_next = room;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
      ready  <= 1'b0;
    end else begin
      if (accept & ~pop) begin
        credit <= credit_up;
      end else if (pop & ~accept) begin
        credit <= credit_down;
      end
      ready <= ready_next & ~force_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     write_lap;
  logic                     read_lap;
  logic                     store_empty;
  logic                     take;
  logic                     put;
  logic                     head_load;

  // A beat moves from the store to the head (take) or from the pipeline into
  // the store (put). Both are formed for either value of pop first. The lap
  // bits tell an empty store from a full one.
  assign store_empty = (write_pointer == read_pointer) & (write_lap == read_lap);
  assign take        = pop ? ~store_empty : ~head_valid & ~store_empty;
  assign put         = pop ? push & ~store_empty : push & (head_valid | ~store_empty);
  assign head_load   = pop ? push | ~store_empty : ~head_valid & (push | ~store_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      write_lap     <= 1'b0;
      read_lap      <= 1'b0;
    end else begin
      head_valid <= pop ? push | ~store_empty : head_valid | push | ~store_empty;

      if (put) begin
        if (write_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) begin
          write_pointer <= '0;
          write_lap     <= ~write_lap;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end

      if (take) begin
        if (read_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) begin
          read_pointer <= '0;
          read_lap     <= ~read_lap;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate a word
  // --------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0][47:0] store;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (put & (write_pointer == POINTER_WIDTH'(entry))),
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
    .enable    (head_load),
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
