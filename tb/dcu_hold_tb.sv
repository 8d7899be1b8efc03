// ============================================================================
// dcu_hold_tb.sv : output port across a core reset and unknown ready
// ============================================================================

`timescale 1ns/1ps

module dcu_hold_tb;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_axi;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [63:0] pix_in_data;
  logic        pix_out_valid;
  logic        pix_out_ready;
  logic [47:0] pix_out_data;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic [15:0] scan_out;

  dcu dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .axi_awaddr    (16'h0000),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (32'h0000_0000),
    .axi_wstrb     (4'h0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_araddr    (16'h0000),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam real    SAMPLE_LEAD_NS = 0.02;
  localparam int     LATENCY_LIMIT  = 17;
  localparam int     RESET_CYCLES   = 8;
  localparam int     START_CYCLES   = 12;
  localparam int     QUEUED_BEATS   = 12;
  localparam int     LATER_BEATS    = 4;
  localparam int     LAST_OFFSET    = 11;
  localparam int     WAIT_LIMIT     = 200;
  localparam int     UNKNOWN_CYCLES = 8;
  localparam int     STREAM_BEATS   = 24;
  localparam int     FLIGHT_BEATS   = 4;
  localparam int     FAIL_LIMIT     = 10;
  localparam longint EDGE_LIMIT     = 20000;

  real    period_ns = 0.0;
  longint edge_index = 0;
  int     fail_count = 0;
  string  first_failure = "";
  bit     finishing = 1'b0;
  string  case_name = "hold";
  int     case_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1)
      first_failure = message;
    if (fail_count <= FAIL_LIMIT)
      $display("FAIL cycle %0d: %s", edge_index, message);
  endfunction

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // The phase carries the beat's serial number. ENABLE is 0 from reset, so
  // every field leaves unchanged and clip is 0.

  function automatic logic [63:0] make_beat(int serial);
    logic [15:0] tag;
    logic [63:0] beat;
    tag = 16'(serial);
    beat[15:0]  = tag;
    beat[31:16] = ~tag ^ 16'h00A5;
    beat[44:32] = 13'((serial * 37) % 4800);
    beat[45]    = tag[0];
    beat[47:46] = tag[2:1];
    beat[59:48] = tag[11:0] ^ 12'hA5C;
    beat[63:60] = 4'h0;
    return beat;
  endfunction

  function automatic logic [47:0] output_word(logic [63:0] beat);
    return {beat[59:48], 1'b0, beat[47:46], beat[45], beat[31:16], beat[15:0]};
  endfunction

  function automatic string beat_text(logic [47:0] word);
    return $sformatf("%012h (beat %0d)", word, word[15:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Core edge k lies at (k + 1) periods and clk_axi rises at even k. The
  // monitor samples just ahead of each edge, and inputs change a quarter
  // period after it.

  initial begin : clocks
    realtime edge_time;
    clk_core = 1'b0;
    clk_axi = 1'b0;
    while (period_ns <= 0.0)
      #0.001;
    forever begin
      edge_time = (edge_index + 1) * period_ns;
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      monitor_edge(edge_index);
      #(edge_time - $realtime);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns * 0.5);
      clk_core = 1'b0;
      #(period_ns * 0.45);
      edge_index++;
      if (edge_index > EDGE_LIMIT && !finishing)
        finish_run("watchdog: the run did not end in time");
    end
  end

  task automatic next_cycle();
    @(posedge clk_core);
    #(period_ns * 0.25);
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // r and q are the core edges at which rst_core_n is first sampled low and
  // high again. No transfer is allowed at edges r + 2 to q + 3.

  typedef struct {
    int          serial;
    longint      accepted;
    logic [47:0] word;
  } outstanding_t;

  outstanding_t outstanding [$];

  longint core_r = -1000;
  longint core_q = -1000;
  bit     core_pin_low;
  bit     core_reset_seen;
  bit     core_defined;
  bit     in_fire;
  bit     out_fire;
  bit     previous_valid;
  int     next_expected;
  int     beats_in;
  int     beats_out;
  int     beats_dropped;

  // Held beat, from the edge at which the hold took pix_out_valid low
  bit          holding;
  longint      hold_start;
  logic [47:0] held_word;
  int          hold_windows;
  int          hold_longest;
  bit          case_held;
  int          case_out;
  int          case_out_before;
  int          case_dropped;

  // Case xready: a window with pix_out_ready driven unknown, and input
  // cycles offered but not taken while the core is out of reset
  bit          unknown_window;
  int          window_unknowns;
  bit          count_stalls;
  int          stalls;
  longint      ready_rise;

  function automatic bit core_quiet(longint k);
    return core_reset_seen && k >= core_r + 2 && (core_pin_low || k <= core_q + 3);
  endfunction

  function automatic void monitor_edge(longint k);
    bit pin;
    if (finishing)
      return;

    // Pin
    pin = rst_core_n;
    if (!pin && !core_pin_low) begin
      core_r = k;
      core_pin_low = 1'b1;
      core_reset_seen = 1'b1;
    end else if (pin && core_pin_low) begin
      core_q = k;
      core_pin_low = 1'b0;
      ready_rise = -1;
    end
    if (core_reset_seen && k >= core_r + 2)
      core_defined = 1'b1;
    if (!core_defined)
      return;

    in_fire = pix_in_valid === 1'b1 && pix_in_ready === 1'b1;
    out_fire = pix_out_valid === 1'b1 && pix_out_ready === 1'b1;

    // Ports held while the core is in reset
    if (core_quiet(k)) begin
      if (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0)
        fail($sformatf("core reset (r = %0d): pix_in_ready %b pix_out_valid %b, both must be low from r + 2 to q + 3 (interface manual, section 6.1)",
                       core_r, pix_in_ready, pix_out_valid));
      in_fire = 1'b0;
      out_fire = 1'b0;
    end
    if ($isunknown(pix_out_valid) || $isunknown(pix_in_ready)) begin
      if (unknown_window)
        window_unknowns++;
      else
        fail($sformatf("unknown control output: pix_in_ready %b pix_out_valid %b", pix_in_ready, pix_out_valid));
    end
    if (!core_pin_low && ready_rise < 0 && pix_in_ready === 1'b1)
      ready_rise = k;
    if (count_stalls && pix_in_valid === 1'b1 && !in_fire && !core_quiet(k))
      stalls++;

    check_held(k);
    if (out_fire)
      check_order();

    // Entering reset drops every beat not yet delivered.
    if (core_reset_seen && k == core_r + 2) begin
      if (outstanding.size() > 0 && k >= outstanding[0].accepted + LATENCY_LIMIT && !case_held)
        fail($sformatf("beat %0d was due at the hold but not on the port ahead of it (interface manual, section 3.2)",
                       outstanding[0].serial));
      beats_dropped += outstanding.size();
      case_dropped += outstanding.size();
      case_out_before = case_out;
      outstanding.delete();
    end

    if (in_fire) begin
      outstanding.push_back('{serial: int'(pix_in_data[15:0]), accepted: k,
                              word: output_word(pix_in_data)});
      beats_in++;
    end
    previous_valid = pix_out_valid === 1'b1;
  endfunction

  // Beats leave in input order, and only a core reset may drop one.
  function automatic void check_order();
    int serial;
    int position;
    serial = int'(pix_out_data[15:0]);
    beats_out++;
    case_out++;
    if (outstanding.size() == 0) begin
      fail($sformatf("%s left with no beat outstanding (interface manual, section 3.1)",
                     beat_text(pix_out_data)));
      return;
    end
    if (pix_out_data === outstanding[0].word) begin
      void'(outstanding.pop_front());
      next_expected = serial + 1;
      return;
    end
    position = -1;
    foreach (outstanding[i])
      if (position < 0 && pix_out_data === outstanding[i].word)
        position = i;
    if (position > 0) begin
      fail($sformatf("%s left ahead of beat %0d: beats lost or reordered outside a core reset (interface manual, section 3.1)",
                     beat_text(pix_out_data), outstanding[0].serial));
      repeat (position + 1)
        void'(outstanding.pop_front());
      next_expected = serial + 1;
    end else if (serial < next_expected && pix_out_data === output_word(make_beat(serial))) begin
      fail($sformatf("%s left again, expected beat %0d: beat repeated (interface manual, section 3.1)",
                     beat_text(pix_out_data), outstanding[0].serial));
    end else begin
      fail($sformatf("%s left, expected %s (interface manual, section 3.1)",
                     beat_text(pix_out_data), beat_text(outstanding[0].word)));
      void'(outstanding.pop_front());
    end
  endfunction

  // While the hold keeps pix_out_valid low over a queued beat, that beat
  // stays on pix_out_data until pix_out_valid rises again.
  function automatic void check_held(longint k);
    if (holding) begin
      if (pix_out_valid === 1'b1) begin
        holding = 1'b0;
        if (k - hold_start > hold_longest)
          hold_longest = int'(k - hold_start);
        return;
      end
      if (pix_out_data !== held_word) begin
        fail($sformatf("held %s left pix_out_data while pix_out_valid was low (since cycle %0d, r = %0d), now %012h",
                       beat_text(held_word), hold_start, core_r, pix_out_data));
        holding = 1'b0;
      end
      return;
    end

    // A fall with a due beat still queued is the hold, not an empty queue.
    if (previous_valid && pix_out_valid === 1'b0 && outstanding.size() > 0 &&
        k >= outstanding[0].accepted + LATENCY_LIMIT) begin
      if (!core_quiet(k)) begin
        fail($sformatf("pix_out_valid fell with beat %0d due and no core reset (interface manual, section 3.2)",
                       outstanding[0].serial));
        return;
      end
      holding = 1'b1;
      hold_start = k;
      held_word = pix_out_data;
      hold_windows++;
      case_held = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int next_serial;

  task automatic send_beats(int count);
    int sent;
    int waited;
    sent = 0;
    waited = 0;
    pix_in_valid = 1'b1;
    pix_in_data = make_beat(next_serial);
    while (sent < count && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
      if (in_fire) begin
        sent++;
        next_serial++;
        pix_in_data = make_beat(next_serial);
      end
    end
    pix_in_valid = 1'b0;
    if (sent < count)
      fail($sformatf("only %0d of %0d beats accepted in %0d cycles", sent, count, WAIT_LIMIT));
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (pix_in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (pix_in_ready !== 1'b1)
      fail("pix_in_ready not high after the reset");
  endtask

  task automatic wait_delivered();
    int waited;
    waited = 0;
    while (outstanding.size() > 0 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (outstanding.size() > 0)
      fail($sformatf("%0d beats accepted after the reset never left", outstanding.size()));
  endtask

  // Both pins low, for a fresh start of every case
  task automatic fresh_start();
    pix_out_ready = 1'b0;
    pix_in_valid = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (START_CYCLES)
      next_cycle();
    rst_axi_n = 1'b1;
    next_cycle();
    rst_core_n = 1'b1;
    repeat (4)
      next_cycle();
    wait_ready();
  endtask

  // Queue first, then a core reset of minimum length while the queue drains
  task automatic run_case(int offset);
    longint first_hold;
    fresh_start();
    case_held = 1'b0;
    case_out = 0;
    case_out_before = 0;
    case_dropped = 0;

    send_beats(QUEUED_BEATS);
    repeat (LATENCY_LIMIT + 2)
      next_cycle();

    pix_out_ready = 1'b1;
    repeat (offset)
      next_cycle();
    rst_core_n = 1'b0;
    #(period_ns * RESET_CYCLES);
    rst_core_n = 1'b1;
    first_hold = hold_start;

    repeat (4)
      next_cycle();
    wait_ready();
    send_beats(LATER_BEATS);
    wait_delivered();
    repeat (4)
      next_cycle();

    $display("offset %2d: r = %0d, %0d beats out before the reset, %0d dropped, %0d after, %s", offset, core_r,
             case_out_before, case_dropped, case_out - case_out_before,
             case_held ? $sformatf("held from cycle %0d", first_hold) : "queue empty at the hold");
  endtask

  // --------------------------------------------------------------------------
  // Case xready: pix_out_ready unknown over an empty queue
  // --------------------------------------------------------------------------
  // While nothing can be popped, both next values of every queue register
  // agree, so the registers must stay known whatever pix_out_ready is. Each
  // step ends with pix_out_ready at 1 and a stream through the queue, and
  // from then on no unknown control output is allowed. The input is either
  // idle through the unknown window or offers beats during it, since an
  // unknown pix_in_ready then turns into an unknown acceptance.

  task automatic start_step();
    case_out = 0;
    window_unknowns = 0;
    stalls = 0;
    count_stalls = 1'b1;
  endtask

  task automatic end_window();
    pix_out_ready = 1'b1;
    unknown_window = 1'b0;
  endtask

  task automatic end_step(string name, bit after_reset);
    wait_delivered();
    repeat (4)
      next_cycle();
    count_stalls = 1'b0;
    if (case_out != STREAM_BEATS)
      fail($sformatf("%s: %0d of %0d beats left", name, case_out, STREAM_BEATS));
    if (stalls > 0)
      fail($sformatf("%s: %0d cycles with pix_in_valid high and no beat accepted out of reset (interface manual, section 3.2)",
                     name, stalls));
    $display("%s: %0d beats out, %0d cycles offered and not taken, %0d cycles with an unknown control output in the window%s",
             name, case_out, stalls, window_unknowns,
             !after_reset ? "" : ready_rise < 0 ? ", pix_in_ready never high after the release" :
             $sformatf(", pix_in_ready high from q + %0d", ready_rise - core_q));
    case_count++;
  endtask

  // Both pins low for the minimum length with pix_out_ready unknown, and
  // unknown for UNKNOWN_CYCLES more after the release
  task automatic xready_reset(bit offered);
    string name;
    name = offered ? "reset, input offered" : "reset, input idle";
    start_step();
    pix_out_ready = 1'bx;
    unknown_window = 1'b1;
    pix_in_valid = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (RESET_CYCLES)
      next_cycle();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    fork
      if (offered)
        send_beats(STREAM_BEATS);
      begin
        repeat (UNKNOWN_CYCLES)
          next_cycle();
        end_window();
      end
    join
    if (!offered) begin
      wait_ready();
      send_beats(STREAM_BEATS);
    end
    end_step(name, 1'b1);
  endtask

  // One cycle of unknown pix_out_ready after a reset with known inputs,
  // while the queue is empty and pix_out_valid low
  task automatic xready_single(bit offered);
    string name;
    name = offered ? "one cycle, beats in flight" : "one cycle, input idle";
    fresh_start();
    pix_out_ready = 1'b1;
    repeat (4)
      next_cycle();
    start_step();

    fork
      if (offered)
        send_beats(STREAM_BEATS);
      begin
        if (offered)
          repeat (FLIGHT_BEATS)
            next_cycle();
        if (pix_out_valid !== 1'b0)
          fail($sformatf("%s: pix_out_valid %b ahead of the unknown cycle, the queue must be empty", name, pix_out_valid));
        pix_out_ready = 1'bx;
        unknown_window = 1'b1;
        next_cycle();
        end_window();
      end
    join
    if (!offered) begin
      wait_ready();
      send_beats(STREAM_BEATS);
    end
    end_step(name, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Start and end
  // --------------------------------------------------------------------------

  task automatic finish_run(string reason);
    finishing = 1'b1;
    if (reason != "")
      fail(reason);
    $display("beats in %0d, out %0d, dropped by core resets %0d, hold windows %0d, longest %0d cycles, %0d cases in %0.1f ns",
             beats_in, beats_out, beats_dropped, hold_windows, hold_longest, case_count, $realtime);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d failures)", first_failure, fail_count);
      $error("%s", first_failure);
    end
    $finish;
  endtask

  initial begin : main
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_out_ready = 1'b0;
    core_pin_low = 1'b0;
    core_reset_seen = 1'b0;
    core_defined = 1'b0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    previous_valid = 1'b0;
    next_expected = 0;
    next_serial = 0;
    beats_in = 0;
    beats_out = 0;
    beats_dropped = 0;
    holding = 1'b0;
    hold_start = 0;
    held_word = '0;
    hold_windows = 0;
    hold_longest = 0;
    unknown_window = 1'b0;
    window_unknowns = 0;
    count_stalls = 1'b0;
    stalls = 0;
    ready_rise = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    void'($value$plusargs("case=%s", case_name));

    if (case_name == "hold") begin
      $display("test hold, core period %0.3f ns", period_ns);
      for (int offset = 0; offset <= LAST_OFFSET; offset++)
        run_case(offset);
      case_count = LAST_OFFSET + 1;

      // The check must have seen the hold over a queued beat.
      if (hold_windows == 0)
        fail("the hold never took pix_out_valid low over a queued beat, so the held beat was never checked");
    end else if (case_name == "xready") begin
      $display("test hold, case xready, core period %0.3f ns", period_ns);
      xready_reset(1'b0);
      xready_single(1'b0);
      xready_reset(1'b1);
      xready_single(1'b1);
    end else begin
      fail($sformatf("unknown case %s", case_name));
    end
    finish_run("");
  end

endmodule
