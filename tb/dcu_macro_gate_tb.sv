// ============================================================================
// dcu_macro_gate_tb.sv : macro reads, table slots and resets at gate enables
// ============================================================================

`timescale 1ns/1ps

module dcu_macro_gate_tb;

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
  logic [15:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [15:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam real SAMPLE_LEAD_NS = 0.02;
  localparam int  LATENCY        = 17;
  localparam int  FAIL_LIMIT     = 10;
  localparam int  WAIT_LIMIT     = 4000;
  localparam int  WINDOW         = 1;
  localparam int  HISTORY        = 8192;
  localparam int  ATTEMPTS       = 4;

  real     period_ns = 0.0;
  string   test_name;
  int      seed;
  longint  edge_index = 0;
  longint  edge_limit = 150000;
  int      fail_count = 0;
  string   first_failure;
  bit      finishing = 1'b0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1)
      first_failure = message;
    if (fail_count <= FAIL_LIMIT)
      $display("FAIL cycle %0d: %s", edge_index, message);
  endfunction

  // Own generator, so that both simulators draw the same stimulus
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] random64();
    logic [31:0] high;
    high = random32();
    return {high, random32()};
  endfunction

  `include "dcu_tb_model.svh"

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Both sides of the open table word, equal when no word is open, under
  // the settings before and after an open AXI reset
  typedef struct {
    longint      accepted;
    logic [63:0] beat;
    int          change;
    int          reset_change;
    logic [47:0] old_side;
    logic [47:0] new_side;
    logic [47:0] reset_old_side;
    logic [47:0] reset_new_side;
  } expectation_t;

  typedef struct {
    bit          read;
    logic [15:0] address;
    logic [31:0] data;
    int          tag;
    int          kind;
    int          index;
    logic [63:0] word;
    bit          high;
  } axi_request_t;

  logic [63:0]  pixel_queue [$];
  int           in_valid_percent;
  expectation_t expect_queue [$];
  expectation_t accepted_log [$];
  bit           checking;
  bit           logging;
  longint       beats_in;
  longint       beats_out;
  longint       last_exit;
  longint       ready_low_edges [$];

  axi_request_t axi_queue [$];
  axi_request_t axi_current;
  bit           axi_busy;
  bit           axi_address_done;
  bit           axi_data_done;
  int           axi_response [int];
  longint       write_edge [int];
  logic [31:0]  axi_read_data [int];
  int           next_tag;
  longint       table_words;

  // Window of a table word, from the edge that accepts its high half to
  // the edge before its response is first seen, and the last beat that
  // showed the old word and the first that showed the new one
  int           window_change;
  bit           window_waiting;
  longint       window_open_edge [int];
  longint       window_fold_edge [int];
  longint       window_last_old [int];
  longint       window_first_new [int];
  bit           accepted_history [HISTORY];

  // Reset pins, as r and q of the interface manual in core edge numbers:
  // the first edge of the domain's clock that samples the pin low, and the
  // first that samples it high again
  longint core_r;
  longint core_q;
  bit     core_pin_low;
  bit     core_reset_seen;
  longint axi_r;
  longint axi_q;
  bit     axi_pin_low;
  bit     axi_reset_seen;
  int     axi_reset_change;

  // No transfer at edges r + 2 to q + 3 of the domain's clock, which are
  // core edges r + 4 to q + 6 for the AXI side
  function automatic bit core_quiet(longint k);
    return core_reset_seen && k >= core_r + 2 && (core_pin_low || k <= core_q + 3);
  endfunction

  function automatic bit axi_quiet(longint k);
    return axi_reset_seen && k >= axi_r + 4 && (axi_pin_low || k <= axi_q + 6);
  endfunction

  // A table word refused or left unanswered by a reset stays open until
  // the read-back from readback_from tells which word its row holds.
  bit     keep_refused;
  longint readback_from;
  int     readback_old;
  int     readback_new;

  bit in_fire;
  bit out_fire;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  logic [1:0]  b_resp_sample;
  logic [1:0]  r_resp_sample;
  logic [31:0] r_data_sample;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Core edge k lies at (k + 1) periods and clk_axi rises at even k. The
  // monitor samples just ahead of each edge, the drivers a quarter period
  // after it.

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
      #(period_ns * 0.25);
      drive_core();
      if (clk_axi)
        drive_axi();
      #(period_ns * 0.25);
      clk_core = 1'b0;
      #(period_ns * 0.45);
      edge_index++;
      if (edge_index > edge_limit && !finishing)
        finish_run("watchdog: the run did not end in time");
    end
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  // Around a table word the stream comes from round_beat, with input gaps
  // and output stalls at planned edges.
  bit  round_streaming;
  bit  gap_edges [longint];
  longint out_low_from;
  longint out_low_until;

  // The drive after edge k sets the inputs sampled at edge k + 1, and
  // pix_in_ready already shows whether that edge can accept.
  task automatic drive_core();
    longint next;
    next = edge_index + 1;
    if (!pix_in_valid || in_fire) begin
      if (gap_edges.exists(next)) begin
        pix_in_valid = 1'b0;
        pix_in_data = random64();
      end else if (round_streaming) begin
        pix_in_valid = 1'b1;
        pix_in_data = round_beat(next, pix_in_ready === 1'b1);
      end else if (pixel_queue.size() > 0 && chance(in_valid_percent)) begin
        pix_in_valid = 1'b1;
        pix_in_data = pixel_queue.pop_front();
      end else begin
        pix_in_valid = 1'b0;
        pix_in_data = random64();
      end
    end
    pix_out_ready = !(next >= out_low_from && next < out_low_until);
  endtask

  // One request at a time, address and data presented together
  task automatic drive_axi();
    if (axi_busy) begin
      if (aw_fire || ar_fire)
        axi_address_done = 1'b1;
      if (w_fire)
        axi_data_done = 1'b1;
      if (b_fire || r_fire) begin
        axi_response[axi_current.tag] = int'(b_fire ? b_resp_sample : r_resp_sample);
        axi_read_data[axi_current.tag] = r_fire ? r_data_sample : 32'd0;
        axi_busy = 1'b0;
      end
    end

    // The master stands outside the AXI reset and keeps its requests, but a
    // response that the reset drops never comes.
    if (axi_busy && axi_address_done && axi_data_done && axi_quiet(edge_index)) begin
      axi_response[axi_current.tag] = -1;
      axi_read_data[axi_current.tag] = 32'd0;
      if (axi_current.high)
        window_waiting = 1'b0;
      axi_busy = 1'b0;
    end

    if (!axi_busy && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1'b1;
      axi_address_done = 1'b0;
      axi_data_done = axi_current.read;
    end
    axi_awvalid = axi_busy && !axi_current.read && !axi_address_done;
    axi_wvalid = axi_busy && !axi_current.read && !axi_data_done;
    axi_awaddr = axi_awvalid ? axi_current.address : 16'(random32());
    axi_wdata = axi_wvalid ? axi_current.data : random32();
    axi_wstrb = 4'hF;
    axi_bready = axi_busy && !axi_current.read && axi_address_done && axi_data_done;
    axi_arvalid = axi_busy && axi_current.read && !axi_address_done;
    axi_araddr = axi_arvalid ? axi_current.address : 16'(random32());
    axi_rready = axi_busy && axi_current.read && axi_address_done;
  endtask

  // --------------------------------------------------------------------------
  // Monitor and scoreboard
  // --------------------------------------------------------------------------

  function automatic string beat_text(logic [47:0] beat);
    return $sformatf("phase %04h amplitude %04h freq %0d sensor %0d clip %0d flags %03h",
                     beat[15:0], beat[31:16], beat[32], beat[34:33], beat[35], beat[47:36]);
  endfunction

  function automatic void monitor_edge(longint k);
    bit axi_edge;
    axi_edge = (k % 2) == 0;
    if (finishing)
      return;

    // Pins
    if (!rst_core_n && !core_pin_low) begin
      core_r = k;
      core_pin_low = 1'b1;
      core_reset_seen = 1'b1;
    end else if (rst_core_n && core_pin_low) begin
      core_q = k;
      core_pin_low = 1'b0;
    end
    if (axi_edge && !rst_axi_n && !axi_pin_low) begin
      axi_r = k;
      axi_pin_low = 1'b1;
      axi_reset_seen = 1'b1;
    end else if (axi_edge && rst_axi_n && axi_pin_low) begin
      axi_q = k;
      axi_pin_low = 1'b0;
    end

    in_fire = pix_in_valid && pix_in_ready === 1'b1;
    out_fire = pix_out_valid === 1'b1 && pix_out_ready;
    aw_fire = axi_edge && axi_awvalid && axi_awready === 1'b1;
    w_fire = axi_edge && axi_wvalid && axi_wready === 1'b1;
    b_fire = axi_edge && axi_bvalid === 1'b1 && axi_bready;
    ar_fire = axi_edge && axi_arvalid && axi_arready === 1'b1;
    r_fire = axi_edge && axi_rvalid === 1'b1 && axi_rready;
    b_resp_sample = axi_bresp;
    r_resp_sample = axi_rresp;
    r_data_sample = axi_rdata;

    if (!checking)
      return;
    if ($isunknown({pix_in_ready, pix_out_valid}))
      fail($sformatf("unknown control output: pix_in_ready %b pix_out_valid %b", pix_in_ready, pix_out_valid));
    if (pix_in_valid && pix_in_ready !== 1'b1)
      ready_low_edges.push_back(k);

    // Ports quiet while their domain is in reset
    if (core_quiet(k)) begin
      if (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0)
        fail($sformatf("core reset (r %0d, q %0d): pix_in_ready %b pix_out_valid %b at edge r + %0d, both must be low from r + 2 to q + 3",
                       core_r, core_pin_low ? -1 : core_q, pix_in_ready, pix_out_valid, k - core_r));
      in_fire = 1'b0;
      out_fire = 1'b0;
    end
    if (axi_edge && axi_quiet(k)) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail($sformatf("AXI reset (r %0d, q %0d): awready %b wready %b arready %b bvalid %b rvalid %b at AXI edge r + %0d, all must be low from r + 2 to q + 3",
                       axi_r, axi_pin_low ? -1 : axi_q, axi_awready, axi_wready, axi_arready,
                       axi_bvalid, axi_rvalid, (k - axi_r) / 2));
      aw_fire = 1'b0;
      w_fire = 1'b0;
      b_fire = 1'b0;
      ar_fire = 1'b0;
      r_fire = 1'b0;
    end

    // A response only for the request that the master has outstanding
    if (axi_edge && axi_bvalid === 1'b1 && !(axi_busy && !axi_current.read && axi_address_done && axi_data_done))
      fail("write response presented with no write outstanding");
    if (axi_edge && axi_rvalid === 1'b1 && !(axi_busy && axi_current.read && axi_address_done))
      fail("read data presented with no read outstanding");

    // Beats still inside when the core enters reset never leave.
    if (core_reset_seen && k == core_r + 2)
      expect_queue.delete();

    // The settings take their reset values with one cut while the AXI side
    // is held, and are in force once it leaves reset.
    if (axi_edge && axi_reset_seen && k == axi_r) begin
      axi_reset_change = change_open(CHANGE_AXI_RESET, 0, '0);
      if (window_last_old.exists(axi_reset_change))
        window_last_old.delete(axi_reset_change);
      if (window_first_new.exists(axi_reset_change))
        window_first_new.delete(axi_reset_change);
    end
    if (axi_reset_change >= 0 && !axi_pin_low && k >= axi_q + 4) begin
      change_fold(axi_reset_change);
      axi_reset_change = -1;
    end

    // A response first seen at edge k was presented at edge k - 1, so a beat
    // accepted at edge k sees the new word.
    if (window_waiting && axi_bvalid === 1'b1) begin
      window_waiting = 1'b0;
      window_fold_edge[window_change] = k - 1;
      if (axi_bresp == 2'(RESP_OKAY))
        change_fold(window_change);
      else if (!keep_refused)
        change_drop(window_change);
    end

    check_output(k);
    if (in_fire)
      accept_beat(k);
    accepted_history[k % HISTORY] = in_fire;

    if (w_fire)
      write_edge[axi_current.tag] = k;

    // A beat accepted at the edge of the high half sees the old word.
    if (w_fire && axi_current.high) begin
      foreach (pending[i])
        if (change_kind[pending[i]] != CHANGE_AXI_RESET)
          fail("testbench: a table word opened while another is open");
      window_change = change_open(axi_current.kind, axi_current.index, axi_current.word);
      window_waiting = 1'b1;
      window_open_edge[window_change] = k;
      window_fold_edge[window_change] = -1;
      if (window_last_old.exists(window_change))
        window_last_old.delete(window_change);
      if (window_first_new.exists(window_change))
        window_first_new.delete(window_change);
    end
  endfunction

  function automatic void accept_beat(longint k);
    expectation_t entry;
    logic [48:0] result;
    int table_mask;
    int reset_mask;
    entry.accepted = k;
    entry.beat = pix_in_data;
    entry.change = -1;
    entry.reset_change = -1;
    table_mask = 0;
    reset_mask = 0;
    foreach (pending[i])
      if (change_kind[pending[i]] == CHANGE_AXI_RESET) begin
        entry.reset_change = pending[i];
        reset_mask = 1 << i;
      end else begin
        entry.change = pending[i];
        table_mask = 1 << i;
      end
    result = predict(pix_in_data, 0);
    if (!result[48])
      fail($sformatf("testbench: beat %016h reads a table row that was never loaded", pix_in_data));
    entry.old_side = result[47:0];
    entry.new_side = result[47:0];
    if (table_mask != 0) begin
      result = predict(pix_in_data, table_mask);
      entry.new_side = result[47:0];
    end
    entry.reset_old_side = entry.old_side;
    entry.reset_new_side = entry.new_side;
    if (reset_mask != 0) begin
      result = predict(pix_in_data, reset_mask);
      entry.reset_old_side = result[47:0];
      entry.reset_new_side = result[47:0];
    end
    if (table_mask != 0 && reset_mask != 0) begin
      result = predict(pix_in_data, table_mask | reset_mask);
      entry.reset_new_side = result[47:0];
    end
    expect_queue.push_back(entry);
    if (logging)
      accepted_log.push_back(entry);
    beats_in++;
  endfunction

  // A beat leaves at edge 17 at the earliest, and at once when it is due
  // and pix_out_ready is high.
  function automatic void check_output(longint k);
    expectation_t entry;
    longint due;
    bit old_match;
    bit new_match;
    if (!out_fire) begin
      if (expect_queue.size() > 0 && pix_out_ready) begin
        due = expect_queue[0].accepted + LATENCY;
        if (last_exit + 1 > due)
          due = last_exit + 1;
        if (k >= due)
          fail($sformatf("beat %016h accepted at %0d not delivered by cycle %0d",
                         expect_queue[0].beat, expect_queue[0].accepted, due));
      end
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat %012h with no beat outstanding", pix_out_data));
      return;
    end
    entry = expect_queue.pop_front();
    beats_out++;
    last_exit = k;
    if (k - entry.accepted < LATENCY)
      fail($sformatf("beat %016h accepted at %0d left after %0d cycles, at least %0d expected",
                     entry.beat, entry.accepted, k - entry.accepted, LATENCY));

    old_match = pix_out_data === entry.old_side || pix_out_data === entry.reset_old_side;
    new_match = pix_out_data === entry.new_side || pix_out_data === entry.reset_new_side;
    if (!old_match && !new_match) begin
      if (entry.old_side === entry.new_side && entry.old_side === entry.reset_old_side)
        fail($sformatf("beat %016h (sensor %0d, tile %0d) accepted at %0d: expected %s, observed %s",
                       entry.beat, entry.beat[47:46], entry.beat[44:32], entry.accepted,
                       beat_text(entry.old_side), beat_text(pix_out_data)));
      else if (entry.change >= 0 && entry.reset_change < 0)
        fail($sformatf("beat %016h (sensor %0d, tile %0d) accepted at %0d while table word %0d (kind %0d) was open: expected %s (old word) or %s (new word), observed %s",
                       entry.beat, entry.beat[47:46], entry.beat[44:32], entry.accepted,
                       change_index[entry.change], change_kind[entry.change], beat_text(entry.old_side),
                       beat_text(entry.new_side), beat_text(pix_out_data)));
      else if (entry.change >= 0)
        fail($sformatf("beat %016h (sensor %0d, tile %0d) accepted at %0d while table word %0d (kind %0d) was open during an AXI reset: expected %s (old word) or %s (new word), under the reset settings %s or %s, observed %s",
                       entry.beat, entry.beat[47:46], entry.beat[44:32], entry.accepted,
                       change_index[entry.change], change_kind[entry.change], beat_text(entry.old_side),
                       beat_text(entry.new_side), beat_text(entry.reset_old_side), beat_text(entry.reset_new_side),
                       beat_text(pix_out_data)));
      else
        fail($sformatf("beat %016h (sensor %0d, tile %0d) accepted at %0d during an AXI reset: expected %s (settings before) or %s (reset settings), observed %s",
                       entry.beat, entry.beat[47:46], entry.beat[44:32], entry.accepted,
                       beat_text(entry.old_side), beat_text(entry.reset_old_side), beat_text(pix_out_data)));
      return;
    end
    if (entry.reset_change >= 0)
      settings_cut(entry);
    if (entry.change < 0 || old_match == new_match)
      return;
    if (readback_from >= 0 && entry.accepted >= readback_from) begin
      if (old_match)
        readback_old++;
      else
        readback_new++;
    end

    // One cut: no beat shows the old word after one has shown the new
    if (old_match) begin
      if (window_first_new.exists(entry.change))
        fail($sformatf("table word %0d (kind %0d): beat accepted at %0d shows the old word after the beat accepted at %0d showed the new one",
                       change_index[entry.change], change_kind[entry.change], entry.accepted,
                       window_first_new[entry.change]));
      window_last_old[entry.change] = entry.accepted;
    end else if (!window_first_new.exists(entry.change)) begin
      window_first_new[entry.change] = entry.accepted;
    end
  endfunction

  // One cut from the settings before an AXI reset to its reset values
  function automatic void settings_cut(expectation_t entry);
    bit prior;
    bit cleared;
    int change;
    change = entry.reset_change;
    prior = pix_out_data === entry.old_side || pix_out_data === entry.new_side;
    cleared = pix_out_data === entry.reset_old_side || pix_out_data === entry.reset_new_side;
    if (prior == cleared)
      return;
    if (prior) begin
      if (window_first_new.exists(change))
        fail($sformatf("AXI reset: beat accepted at %0d shows the settings before it after the beat accepted at %0d showed the reset values",
                       entry.accepted, window_first_new[change]));
      window_last_old[change] = entry.accepted;
    end else if (!window_first_new.exists(change)) begin
      window_first_new[change] = entry.accepted;
    end
  endfunction

  // The cut is an empty slot inside the window: an edge that accepted no
  // beat, after the high half and every beat that showed the old word, and
  // before the response and every beat that showed the new word.
  function automatic bit window_has_cut(int change, output longint low, output longint high);
    low = window_open_edge[change];
    high = window_fold_edge[change];
    if (window_last_old.exists(change) && window_last_old[change] > low)
      low = window_last_old[change];
    if (window_first_new.exists(change) && window_first_new[change] - 1 < high)
      high = window_first_new[change] - 1;
    for (longint e = low + 1; e <= high; e++)
      if (!accepted_history[e % HISTORY])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_window(int change);
    longint low;
    longint high;
    if (window_fold_edge[change] < 0) begin
      fail($sformatf("table word %0d (kind %0d) was never answered", change_index[change], change_kind[change]));
      return;
    end
    if (!window_has_cut(change, low, high))
      fail($sformatf("table word %0d (kind %0d), high half at edge %0d, response at %0d: no empty slot after edge %0d (last beat on the old word) and before edge %0d (first beat on the new word)",
                     change_index[change], change_kind[change], window_open_edge[change],
                     window_fold_edge[change], low, high + 1));
  endfunction

  // --------------------------------------------------------------------------
  // AXI requests and tables
  // --------------------------------------------------------------------------

  task automatic axi_post(bit read, logic [15:0] address, logic [31:0] data, output int tag);
    axi_request_t request;
    tag = next_tag++;
    request = '{read: read, address: address, data: data, tag: tag, kind: 0, index: 0, word: '0, high: 1'b0};
    axi_queue.push_back(request);
  endtask

  task automatic axi_wait(int tag, output int response, output logic [31:0] data);
    longint start;
    start = edge_index;
    while (!axi_response.exists(tag) && edge_index - start < WAIT_LIMIT)
      @(posedge clk_core);
    if (!axi_response.exists(tag)) begin
      fail($sformatf("no AXI response for request %0d in %0d cycles", tag, WAIT_LIMIT));
      response = -1;
      data = 32'd0;
      return;
    end
    response = axi_response[tag];
    data = axi_read_data[tag];
    axi_response.delete(tag);
    axi_read_data.delete(tag);
  endtask

  task automatic write_register(int offset, logic [31:0] value);
    int tag;
    int response;
    logic [31:0] data;
    axi_post(1'b0, 16'(offset), value, tag);
    axi_wait(tag, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("register %03h write answered %0d", offset, response));
    base_settings = register_write(base_settings, offset, value, 4'hF);
  endtask

  task automatic read_register(int offset, output logic [31:0] data);
    int tag;
    int response;
    axi_post(1'b1, 16'(offset), 32'd0, tag);
    axi_wait(tag, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("register %03h read answered %0d", offset, response));
  endtask

  typedef struct {
    int          kind;
    int          index;
    int          low_tag;
    int          high_tag;
  } table_write_t;

  // Low half at +0, high half at +4
  task automatic post_word(int kind, int index, logic [63:0] data, output table_write_t request);
    logic [15:0] address;
    axi_request_t half;
    address = (kind == CHANGE_GROUP ? 16'h4000 : 16'h8000) + 16'(8 * index);
    request.kind = kind;
    request.index = index;
    request.low_tag = next_tag++;
    request.high_tag = next_tag++;
    half = '{read: 1'b0, address: address, data: data[31:0], tag: request.low_tag,
             kind: kind, index: index, word: data, high: 1'b0};
    axi_queue.push_back(half);
    half.address = address + 16'd4;
    half.data = data[63:32];
    half.tag = request.high_tag;
    half.high = 1'b1;
    axi_queue.push_back(half);
  endtask

  // The monitor folds the word into the shadow tables when the high half's
  // response is first seen.
  task automatic finish_word(table_write_t request);
    int response;
    logic [31:0] data;
    axi_wait(request.low_tag, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("low half of table word %0d (kind %0d) answered %0d", request.index, request.kind, response));
    axi_wait(request.high_tag, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("table word %0d (kind %0d) answered %0d", request.index, request.kind, response));
    table_words++;
  endtask

  task automatic write_word(int kind, int index, logic [63:0] data);
    table_write_t request;
    post_word(kind, index, data, request);
    finish_word(request);
  endtask

  // Every group present in each word, so that each sensor has tiles of
  // every set
  function automatic logic [63:0] random_group_word();
    logic [63:0] word;
    bit present [4];
    word = random64();
    present = '{0, 0, 0, 0};
    for (int i = 0; i < 32; i++)
      present[word[2*i +: 2]] = 1'b1;
    for (int group = 0; group < 4; group++)
      if (!present[group])
        word[2 * random_range(0, 31) +: 2] = 2'(group);
    for (int i = 0; i < 32; i++)
      present[word[2*i +: 2]] = 1'b1;
    for (int group = 0; group < 4; group++)
      if (!present[group])
        word[2 * group +: 2] = 2'(group);
    return word;
  endfunction

  // Every entry of a rewritten group word takes another group, so that any
  // beat on the word shows which side of the cut it was accepted on.
  function automatic logic [63:0] changed_group_word(logic [63:0] word);
    for (int i = 0; i < 32; i++)
      word[2*i +: 2] = word[2*i +: 2] ^ 2'(random_range(1, 3));
    return word;
  endfunction

  // Loaded group words by macro: G0 0 to 255, G1 256 to 511, G2 512 to 599.
  // Word w belongs to sensor w / 150.
  int loaded_groups [$];

  // Filled at run time, because a queue that is only initialised is built
  // again in Verilator at every reference.
  function automatic void list_loaded_groups();
    loaded_groups = '{0, 1, 100, 149, 150, 200, 254, 255,
                      256, 257, 299, 300, 301, 400, 449, 450, 500, 510, 511,
                      512, 513, 560, 598, 599};
  endfunction

  task automatic load_tables();
    foreach (loaded_groups[i])
      write_word(CHANGE_GROUP, loaded_groups[i], random_group_word());
    for (int cal_set = 0; cal_set < 32; cal_set++)
      for (int plane = 0; plane < 2; plane++)
        for (int k = 0; k < 8; k++)
          write_word(CHANGE_KNOT, knot_word_of(plane, cal_set, k, WINDOW), random64());
    $display("tables: %0d group words and %0d knot words loaded", loaded_groups.size(), 32 * 2 * 8);
  endtask

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  // A beat in the loaded window, with a random phase and frequency where
  // they are negative. Random values are drawn one statement at a time,
  // because simulators evaluate the arguments of a call in any order.
  function automatic logic [63:0] make_beat(int tile, int sensor, int phase = -1, int freq = -1);
    logic [63:0] beat;
    beat[15:0] = 16'(phase >= 0 ? phase : random_phase());
    beat[31:16] = 16'(window_amplitude());
    beat[44:32] = 13'(tile);
    beat[45] = 1'(freq >= 0 ? freq : random_range(0, 1));
    beat[47:46] = 2'(sensor);
    beat[59:48] = 12'(random32()) & 12'hFFC;
    beat[63:60] = 4'(random32());
    return beat;
  endfunction

  // Amplitude in the loaded window under the reset LOG_BASE and LOG_SCALE
  function automatic int window_amplitude();
    return random_range(1 << (4 * WINDOW), (1 << (4 * WINDOW + 4)) - 1);
  endfunction

  // Fractions at the ends of the segment in part of the beats
  function automatic int random_phase(int segment = -1);
    int fraction;
    if (segment < 0)
      segment = random_range(0, 7);
    case (random_range(0, 7))
      0:       fraction = random_range(0, 3);
      1:       fraction = 8191 - random_range(0, 3);
      default: fraction = random_range(0, 8191);
    endcase
    return 8192 * segment + fraction;
  endfunction

  // Every phase weight well above zero, so that each of the four knots
  // moves the result
  function automatic int middle_phase(int segment);
    return 8192 * segment + random_range(2048, 6144);
  endfunction

  // A segment whose four phase knots include knot k, or leave it out
  function automatic int segment_with_knot(int k);
    return (k + 1 - random_range(0, 3) + 8) % 8;
  endfunction

  function automatic int segment_without_knot(int k);
    return (k + 2 + random_range(0, 3)) % 8;
  endfunction

  function automatic int group_macro_of_word(int word);
    return word < 600 ? word / 256 : -1;
  endfunction

  // A beat on group word w, on a random entry of it. Words 600 to 705 are
  // the tiles 4,800 and above of sensor 3, which read no entry.
  function automatic logic [63:0] beat_on_word(int word, int phase = -1);
    int sensor;
    int entry;
    sensor = word < 600 ? word / 150 : 3;
    entry = 32 * word + random_range(0, 31);
    return make_beat(entry - 4800 * sensor, sensor, phase);
  endfunction

  // A tile past the map of any sensor
  function automatic logic [63:0] beat_off_map();
    int tile;
    int sensor;
    tile = random_range(4800, 8191);
    sensor = random_range(0, 3);
    return make_beat(tile, sensor);
  endfunction

  function automatic int random_loaded_word(int macro, int except = -1);
    int words [$];
    foreach (loaded_groups[i])
      if (group_macro_of_word(loaded_groups[i]) == macro && loaded_groups[i] != except)
        words.push_back(loaded_groups[i]);
    return words[random_range(0, words.size() - 1)];
  endfunction

  // Tile of the sensor whose entry lies in a loaded group word and holds
  // the group, or -1
  function automatic int tile_in_word(int sensor, int word, int group);
    int start;
    int entry;
    start = random_range(0, 31);
    for (int i = 0; i < 32; i++) begin
      entry = 32 * word + (start + i) % 32;
      if (group_known[word] && int'(group_shadow[word][2 * (entry % 32) +: 2]) == group)
        return entry - 4800 * sensor;
    end
    return -1;
  endfunction

  // A beat of the calibration set, on a loaded group word of its sensor,
  // or past the map for group 0
  function automatic logic [63:0] beat_of_set(int cal_set, int phase = -1);
    int sensor;
    int start;
    int word;
    int tile;
    sensor = cal_set >> 3;
    if ((cal_set & 3) == 0 && chance(15))
      return make_beat(random_range(4800, 8191), sensor, phase, (cal_set >> 2) & 1);
    start = random_range(0, loaded_groups.size() - 1);
    for (int i = 0; i < loaded_groups.size(); i++) begin
      word = loaded_groups[(start + i) % loaded_groups.size()];
      if (word / 150 == sensor) begin
        tile = tile_in_word(sensor, word, cal_set & 3);
        if (tile >= 0)
          return make_beat(tile, sensor, phase, (cal_set >> 2) & 1);
      end
    end
    fail($sformatf("testbench: no loaded tile of set %0d", cal_set));
    return '0;
  endfunction

  task automatic wait_stream_empty();
    longint start;
    start = edge_index;
    while ((pixel_queue.size() > 0 || pix_in_valid) && edge_index - start < 4 * WAIT_LIMIT)
      @(posedge clk_core);
  endtask

  task automatic wait_delivered();
    longint start;
    wait_stream_empty();
    start = edge_index;
    while (expect_queue.size() > 0 && edge_index - start < WAIT_LIMIT)
      @(posedge clk_core);
    if (expect_queue.size() > 0)
      fail($sformatf("%0d beats never left the block", expect_queue.size()));
  endtask

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------

  task automatic bring_up();
    logic [31:0] data;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (12) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_axi_n = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    repeat (12) @(posedge clk_core);
    checking = 1'b1;
    read_register(REG_STATUS, data);
    knot_width = int'(data[20:16]);
    if (knot_width < 10 || knot_width > 14)
      fail($sformatf("STATUS.KNOT_WIDTH %0d outside 10 to 14", knot_width));
    read_register(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_TEMP_WEIGHT, 32'd60);
    write_register(REG_TEMP_WEIGHT + 4, 32'd100);
    write_register(REG_TEMP_WEIGHT + 8, 32'd180);
    write_register(REG_TEMP_WEIGHT + 12, 32'd230);
    load_tables();
    ready_low_edges.delete();
  endtask

  // pix_in_ready low with pix_out_ready high and no table word due
  task automatic check_no_stall(string test);
    if (ready_low_edges.size() > 0)
      fail($sformatf("%s: pix_in_ready low at %0d edges with no table word due, first at %0d",
                     test, ready_low_edges.size(), ready_low_edges[0]));
  endtask

  // --------------------------------------------------------------------------
  // Group words on both sides of a macro boundary
  // --------------------------------------------------------------------------
  // Each boundary is crossed at full rate in strict alternation, then with
  // the neighbouring rows of both macros in turn, so that a macro that is
  // not clocked for a read returns another row than the one asked for.

  int boundary_low  [3] = '{255, 511, 599};
  int boundary_high [3] = '{256, 512, 600};

  // Another row of the macro below the boundary, or above it; above 599 a
  // tile past the map of sensor 3 or of another sensor
  function automatic int word_below(int boundary);
    int words [3][3] = '{'{254, 150, 200}, '{510, 450, 400}, '{598, 512, 560}};
    return words[boundary][random_range(0, 2)];
  endfunction

  function automatic logic [63:0] beat_above(int boundary);
    int words [2][3] = '{'{257, 299, 300}, '{513, 560, 598}};
    if (boundary < 2)
      return beat_on_word(words[boundary][random_range(0, 2)]);
    if (chance(50))
      return beat_on_word(random_range(601, 705));
    return beat_off_map();
  endfunction

  // Group word of a beat, 600 to 705 for the tiles past the map of sensor
  // 3, and -1 for those of the other sensors
  function automatic int beat_word(logic [63:0] beat);
    if (beat[44:32] >= 4800 && beat[47:46] != 2'd3)
      return -1;
    return group_word_of(beat);
  endfunction

  function automatic int boundary_switches(int boundary, bit across_gap);
    int count;
    int pair [2];
    count = 0;
    for (int i = 1; i < accepted_log.size(); i++) begin
      if ((accepted_log[i].accepted != accepted_log[i - 1].accepted + 1) != across_gap)
        continue;
      pair[0] = beat_word(accepted_log[i - 1].beat);
      pair[1] = beat_word(accepted_log[i].beat);
      if ((pair[0] == boundary_low[boundary] && pair[1] == boundary_high[boundary]) ||
          (pair[1] == boundary_low[boundary] && pair[0] == boundary_high[boundary]))
        count++;
    end
    return count;
  endfunction

  task automatic test_group_words();
    int full [3];
    int gaps [3];

    bring_up();
    accepted_log.delete();
    logging = 1'b1;
    in_valid_percent = 100;
    foreach (boundary_low[b]) begin
      // Strict alternation
      for (int i = 0; i < 96; i++)
        pixel_queue.push_back(beat_on_word(i % 2 == 0 ? boundary_low[b] : boundary_high[b]));

      // The boundary pair, then another row on each side
      for (int i = 0; i < 48; i++) begin
        pixel_queue.push_back(beat_on_word(boundary_low[b]));
        pixel_queue.push_back(beat_on_word(boundary_high[b]));
        pixel_queue.push_back(beat_on_word(word_below(b)));
        pixel_queue.push_back(beat_above(b));
      end

      // The four rows in random order
      for (int i = 0; i < 160; i++)
        case (random_range(0, 3))
          0: pixel_queue.push_back(beat_on_word(word_below(b)));
          1: pixel_queue.push_back(beat_on_word(boundary_low[b]));
          2: pixel_queue.push_back(beat_on_word(boundary_high[b]));
          default: pixel_queue.push_back(beat_above(b));
        endcase
    end
    wait_delivered();
    check_no_stall("group words at full rate");

    // The same with gaps in the input
    in_valid_percent = 50;
    foreach (boundary_low[b])
      for (int i = 0; i < 120; i++)
        case (i % 4)
          0, 2: pixel_queue.push_back(beat_on_word(chance(70) ? boundary_low[b] : word_below(b)));
          default: pixel_queue.push_back(chance(70) ? beat_on_word(boundary_high[b]) : beat_above(b));
        endcase
    wait_delivered();
    in_valid_percent = 100;
    logging = 1'b0;

    foreach (boundary_low[b]) begin
      full[b] = boundary_switches(b, 1'b0);
      gaps[b] = boundary_switches(b, 1'b1);
      if (full[b] < 150 || gaps[b] < 10)
        fail($sformatf("testbench: words %0d and %0d met on consecutive edges %0d times and across gaps %0d times",
                       boundary_low[b], boundary_high[b], full[b], gaps[b]));
    end
    $display("group words: %0d beats, switches on consecutive edges 255/256 %0d, 511/512 %0d, 599/600 %0d, across gaps %0d, %0d, %0d",
             accepted_log.size(), full[0], full[1], full[2], gaps[0], gaps[1], gaps[2]);
  endtask

  // --------------------------------------------------------------------------
  // G0, G1 and G2 on consecutive edges
  // --------------------------------------------------------------------------

  // A beat on a random loaded row of group macro m, or past the map for 3
  function automatic logic [63:0] beat_in_macro(int macro);
    if (macro == 3)
      return chance(50) ? beat_off_map() : beat_on_word(random_range(600, 705));
    return beat_on_word(random_loaded_word(macro));
  endfunction

  function automatic int beat_group_macro(logic [63:0] beat);
    if (beat[44:32] >= 4800)
      return 3;
    return group_word_of(beat) / 256;
  endfunction

  // Runs of three consecutive edges that read G0, G1 and G2 in some order
  function automatic int macro_triples();
    int count;
    int seen;
    count = 0;
    for (int i = 2; i < accepted_log.size(); i++) begin
      if (accepted_log[i].accepted != accepted_log[i - 2].accepted + 2)
        continue;
      seen = 0;
      for (int j = 0; j < 3; j++)
        seen |= 1 << beat_group_macro(accepted_log[i - j].beat);
      if (seen == 'b0111)
        count++;
    end
    return count;
  endfunction

  task automatic test_group_macros();
    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    int order [3];
    int triples;

    bring_up();
    accepted_log.delete();
    logging = 1'b1;
    in_valid_percent = 100;

    // Each order of the three macros in turn
    foreach (orders[o])
      for (int i = 0; i < 60; i++)
        pixel_queue.push_back(beat_in_macro(orders[o][i % 3]));

    // Two beats on each macro, then the next
    for (int i = 0; i < 40; i++) begin
      order = orders[random_range(0, 5)];
      for (int j = 0; j < 6; j++)
        pixel_queue.push_back(beat_in_macro(order[j / 2]));
    end

    // Any macro or none on each edge
    for (int i = 0; i < 600; i++)
      pixel_queue.push_back(beat_in_macro(random_range(0, 3)));
    wait_delivered();
    check_no_stall("group macros at full rate");

    // The macros in turn across gaps
    in_valid_percent = 50;
    for (int i = 0; i < 300; i++)
      pixel_queue.push_back(beat_in_macro(chance(85) ? i % 3 : 3));
    wait_delivered();
    in_valid_percent = 100;
    logging = 1'b0;

    triples = macro_triples();
    if (triples < 400)
      fail($sformatf("testbench: only %0d runs of three consecutive edges on G0, G1 and G2", triples));
    $display("group macros: %0d beats, %0d runs of three consecutive edges on G0, G1 and G2",
             accepted_log.size(), triples);
  endtask

  // --------------------------------------------------------------------------
  // Table words into one macro among reads of the others
  // --------------------------------------------------------------------------

  // Macros are G0 to G2 as 0 to 2 and Kz.b as 3 + 4z + b.
  typedef struct {
    int kind;
    int index;
    int macro;
    int row;
    int cal_set;
    int knot;
  } target_t;

  function automatic string macro_name(int macro);
    if (macro < 3)
      return $sformatf("G%0d", macro);
    return $sformatf("K%0d.%0d", (macro - 3) / 4, (macro - 3) % 4);
  endfunction

  function automatic target_t group_target(int word);
    target_t target;
    target.kind = CHANGE_GROUP;
    target.index = word;
    target.macro = word / 256;
    target.row = word % 256;
    target.cal_set = -1;
    target.knot = -1;
    return target;
  endfunction

  function automatic target_t knot_target(int plane, int cal_set, int k);
    target_t target;
    target.kind = CHANGE_KNOT;
    target.index = knot_word_of(plane, cal_set, k, WINDOW);
    target.macro = 3 + 4 * plane + k % 4;
    target.row = 8 * cal_set + 4 * (k / 4) + WINDOW;
    target.cal_set = cal_set;
    target.knot = k;
    return target;
  endfunction

  // Row that a beat reads in a macro under the shadow tables, or -1
  function automatic int beat_row(logic [63:0] beat, int macro);
    int cal_set;
    int bank;
    int word;
    if (macro < 3) begin
      if (beat[44:32] >= 4800)
        return -1;
      word = group_word_of(beat);
      return word / 256 == macro ? word % 256 : -1;
    end
    cal_set = calibration_set(beat, 0);
    bank = (macro - 3) % 4;
    return 8 * cal_set + 4 * (bank_knot(bank, int'(beat[15:13])) / 4) + WINDOW;
  endfunction

  // What a beat beside the slot reads: the written row, another row of the
  // written macro, or another group macro (for a knot macro, another set)
  localparam int READS_ROW   = 0;
  localparam int READS_MACRO = 1;
  localparam int READS_OTHER = 2;

  function automatic string reads_text(int reads);
    case (reads)
      READS_ROW:   return "the written row";
      READS_MACRO: return "another row of the written macro";
      default:     return "other macros";
    endcase
  endfunction

  function automatic int beat_reads(logic [63:0] beat, target_t target);
    int row;
    row = beat_row(beat, target.macro);
    if (row == target.row)
      return READS_ROW;
    if (target.kind == CHANGE_GROUP)
      return row >= 0 ? READS_MACRO : READS_OTHER;
    return calibration_set(beat, 0) == target.cal_set ? READS_MACRO : READS_OTHER;
  endfunction

  function automatic logic [63:0] beat_reading(target_t target, int reads);
    int macro;
    int cal_set;
    if (target.kind == CHANGE_GROUP) begin
      case (reads)
        READS_ROW:   return beat_on_word(target.index);
        READS_MACRO: return beat_on_word(random_loaded_word(target.macro, target.index));
        default: begin
          macro = (target.macro + random_range(1, 2)) % 3;
          return chance(20) ? beat_off_map() : beat_on_word(random_loaded_word(macro));
        end
      endcase
    end
    case (reads)
      READS_ROW:   return beat_of_set(target.cal_set, middle_phase(segment_with_knot(target.knot)));
      READS_MACRO: return beat_of_set(target.cal_set, random_phase(segment_without_knot(target.knot)));
      default: begin
        cal_set = (target.cal_set + random_range(1, 31)) % 32;
        return beat_of_set(cal_set);
      end
    endcase
  endfunction

  // Round state, read by the driver
  localparam int MODE_NEIGHBOURS = 0;
  localparam int MODE_MIX        = 1;

  target_t round_target;
  int      round_mode;
  int      round_reads;
  longint  slot_expected;
  longint  slot_latency [2];
  target_t written [$];

  // Beside the slot the beats read as the round asks, elsewhere the other
  // macros. A beat presented while pix_in_ready is low is accepted just
  // after the slot.
  function automatic logic [63:0] round_beat(longint edge_number, bit ready);
    int draw;
    if (round_mode == MODE_MIX) begin
      draw = random_range(0, 99);

      // Near the slot nine beats in ten read the written row
      if (edge_number >= slot_expected - 4 && edge_number <= slot_expected + 4)
        draw = draw / 2;
      return beat_reading(round_target, draw < 45 ? READS_ROW : draw < 70 ? READS_MACRO : READS_OTHER);
    end
    if (!ready || edge_number == slot_expected - 1)
      return beat_reading(round_target, round_reads);
    return beat_reading(round_target, READS_OTHER);
  endfunction

  function automatic logic [63:0] new_word(target_t target);
    if (target.kind == CHANGE_GROUP)
      return changed_group_word(group_shadow[target.index]);
    return random64();
  endfunction

  // Posts wait for an even edge, so that the AXI side sees every word at
  // the same phase.
  task automatic wait_even_edge();
    @(posedge clk_core);
    if (edge_index % 2 != 0)
      @(posedge clk_core);
  endtask

  function automatic int log_at(longint edge_number);
    foreach (accepted_log[i])
      if (accepted_log[i].accepted == edge_number)
        return i;
    return -1;
  endfunction

  // Forced slots of the word, as edges with a beat held and pix_in_ready low
  function automatic int slots_between(longint first, longint last, output longint slot);
    int count;
    count = 0;
    slot = -1;
    foreach (ready_low_edges[i])
      if (ready_low_edges[i] >= first && ready_low_edges[i] <= last) begin
        if (count == 0)
          slot = ready_low_edges[i];
        count++;
      end
    return count;
  endfunction

  // Reads of the written row and of the rows beside the slot, after the word
  task automatic push_after(target_t target, logic [63:0] beside [$]);
    if (target.kind == CHANGE_GROUP) begin
      for (int i = 0; i < 32; i++)
        pixel_queue.push_back(make_beat(32 * target.index + i - 4800 * (target.index / 150), target.index / 150));
    end else begin
      for (int i = 0; i < 12; i++)
        pixel_queue.push_back(beat_reading(target, READS_ROW));
    end
    foreach (beside[i]) begin
      pixel_queue.push_back(beside[i]);
      pixel_queue.push_back(beat_reading(target, READS_ROW));
    end
  endtask

  // One word into the target in a stream without gaps. Returns whether the
  // slot fell where the round planned it, with the beats on both sides
  // reading as asked and, on the written row, told apart by the word.
  task automatic neighbour_round(target_t target, int reads, output bit arranged);
    table_write_t request;
    longint post_edge;
    longint slot;
    int slots;
    int ahead;
    int behind;
    int change;
    logic [63:0] beside [$];

    accepted_log.delete();
    ready_low_edges.delete();
    logging = 1'b1;
    round_target = target;
    round_mode = MODE_NEIGHBOURS;
    round_reads = reads;
    slot_expected = -1;
    round_streaming = 1'b1;
    repeat (random_range(8, 16)) @(posedge clk_core);
    wait_even_edge();
    post_edge = edge_index;
    slot_expected = post_edge + slot_latency[target.kind == CHANGE_KNOT];
    post_word(target.kind, target.index, new_word(target), request);
    finish_word(request);
    change = window_change;
    repeat (random_range(3, 6)) @(posedge clk_core);
    round_streaming = 1'b0;
    wait_stream_empty();

    // One slot for one word while the stream has no gap
    arranged = 1'b0;
    slots = slots_between(post_edge, window_fold_edge[change] + 1, slot);
    if (slots != 1 || ready_low_edges.size() != slots)
      fail($sformatf("table word %0d into %s: %0d cycles with pix_in_ready low in a stream without gaps, one slot expected",
                     target.index, macro_name(target.macro), ready_low_edges.size()));
    if (slot >= 0) begin
      ahead = log_at(slot - 1);
      behind = log_at(slot + 1);
      if (ahead >= 0 && behind >= 0) begin
        beside.push_back(accepted_log[ahead].beat);
        beside.push_back(accepted_log[behind].beat);
        arranged = slot == slot_expected &&
                   beat_reads(accepted_log[ahead].beat, target) == reads &&
                   beat_reads(accepted_log[behind].beat, target) == reads &&
                   (reads != READS_ROW || (accepted_log[ahead].old_side !== accepted_log[ahead].new_side &&
                                           accepted_log[behind].old_side !== accepted_log[behind].new_side));
      end
      slot_latency[target.kind == CHANGE_KNOT] = slot - post_edge;
    end
    push_after(target, beside);
    wait_delivered();
    logging = 1'b0;
    check_window(change);
  endtask

  // The slot's delay after the post, for a group and a knot word, in a
  // stream without gaps
  task automatic measure_slots();
    bit arranged;
    neighbour_round(group_target(random_loaded_word(random_range(0, 2))), READS_OTHER, arranged);
    neighbour_round(knot_target(random_range(0, 1), random_range(0, 31), random_range(0, 7)), READS_OTHER, arranged);
    $display("slots: %0d core cycles from the post of a group word to its forced slot, %0d for a knot word",
             slot_latency[0], slot_latency[1]);
  endtask

  task automatic write_with_neighbours(target_t target, int reads);
    bit arranged;
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      neighbour_round(target, reads, arranged);
      if (arranged)
        break;
    end
    if (!arranged)
      fail($sformatf("testbench: in %0d rounds into %s the slot never had beats on both sides reading %s",
                     ATTEMPTS, macro_name(target.macro), reads_text(reads)));
    written.push_back(target);
  endtask

  // A word into each macro: once among beats of the other macros with the
  // written row read on both sides of the slot, once with another row of
  // the written macro there, and once with no read of it nearby.
  task automatic test_table_writes();
    int reads_order [3] = '{READS_ROW, READS_MACRO, READS_OTHER};
    int group_words [3] = '{255, 300, 599};
    int cal_set;
    int k;

    bring_up();
    measure_slots();
    foreach (reads_order[r]) begin
      for (int macro = 0; macro < 3; macro++)
        write_with_neighbours(group_target(r == 0 ? group_words[macro] : random_loaded_word(macro)),
                              reads_order[r]);
      for (int plane = 0; plane < 2; plane++)
        for (int bank = 0; bank < 4; bank++) begin
          cal_set = random_range(0, 31);
          k = bank + 4 * random_range(0, 1);
          write_with_neighbours(knot_target(plane, cal_set, k), reads_order[r]);
        end
    end

    // Every written row again
    foreach (written[i])
      for (int j = 0; j < 4; j++)
        pixel_queue.push_back(beat_reading(written[i], READS_ROW));
    wait_delivered();
    $display("table writes: %0d words written, each of the 11 macros with the written row, another row and other macros beside its slot",
             written.size());
  endtask

  // --------------------------------------------------------------------------
  // Stalls and gaps around the slot
  // --------------------------------------------------------------------------
  // Offsets count from the edge at which the slot falls in a stream
  // without gaps. A gap is an edge with pix_in_valid low, a stall a run of
  // edges with pix_out_ready low, long enough from 8 edges on for
  // pix_in_ready to fall.

  localparam int DISTURB_GAP   = 0;
  localparam int DISTURB_STALL = 1;
  localparam int DISTURB_BOTH  = 2;

  int rounds_by_place [3][3];
  int rounds_with_cut;

  task automatic slot_round(target_t target, int disturbance, int offset, int length);
    table_write_t request;
    longint post_edge;
    longint slot;
    int change;
    logic [63:0] beside [$];

    accepted_log.delete();
    ready_low_edges.delete();
    logging = 1'b1;
    round_target = target;
    round_mode = MODE_MIX;
    round_streaming = 1'b1;
    wait_even_edge();
    post_edge = edge_index + 24;
    slot = post_edge + slot_latency[target.kind == CHANGE_KNOT];
    slot_expected = slot;
    if (disturbance != DISTURB_STALL)
      for (int i = 0; i < (disturbance == DISTURB_GAP ? length : 1); i++)
        gap_edges[slot + offset + i] = 1'b1;
    if (disturbance == DISTURB_STALL) begin
      out_low_from = slot + offset;
      out_low_until = slot + offset + length;
    end else if (disturbance == DISTURB_BOTH) begin
      out_low_from = slot + offset - length;
      out_low_until = slot + offset + 1;
    end
    while (edge_index < post_edge)
      @(posedge clk_core);
    post_word(target.kind, target.index, new_word(target), request);
    finish_word(request);
    change = window_change;
    while (edge_index < out_low_until + 4 || edge_index < slot + offset + length + 4)
      @(posedge clk_core);
    round_streaming = 1'b0;
    wait_stream_empty();
    gap_edges.delete();
    out_low_from = -1;
    out_low_until = -1;

    push_after(target, beside);
    wait_delivered();
    logging = 1'b0;
    check_window(change);
    if (window_last_old.exists(change) && window_first_new.exists(change))
      rounds_with_cut++;
    rounds_by_place[disturbance][offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
    written.push_back(target);
  endtask

  task automatic test_write_slots();
    // Offset and length of each disturbance: before, at and after the slot
    int gap_plan [5][2]   = '{'{-2, 1}, '{-1, 2}, '{0, 1}, '{1, 1}, '{2, 2}};
    int stall_plan [6][2] = '{'{-12, 30}, '{-4, 10}, '{-1, 3}, '{0, 1}, '{0, 20}, '{2, 12}};
    int both_plan [4][2]  = '{'{-2, 12}, '{0, 16}, '{0, 2}, '{1, 24}};
    target_t target;
    int plan;

    bring_up();
    measure_slots();
    foreach (rounds_by_place[d, p])
      rounds_by_place[d][p] = 0;
    rounds_with_cut = 0;
    for (int macro = 0; macro < 11; macro++) begin
      if (macro < 3)
        target = group_target(random_loaded_word(macro));
      else
        target = knot_target((macro - 3) / 4, random_range(0, 31), (macro - 3) % 4 + 4 * random_range(0, 1));
      for (int i = 0; i < 2; i++) begin
        plan = (2 * macro + i) % 5;
        slot_round(target, DISTURB_GAP, gap_plan[plan][0], gap_plan[plan][1]);
      end
      for (int i = 0; i < 2; i++) begin
        plan = (2 * macro + i) % 6;
        slot_round(target, DISTURB_STALL, stall_plan[plan][0], stall_plan[plan][1]);
      end
      plan = macro % 4;
      slot_round(target, DISTURB_BOTH, both_plan[plan][0], both_plan[plan][1]);
    end

    foreach (written[i])
      for (int j = 0; j < 2; j++)
        pixel_queue.push_back(beat_reading(written[i], READS_ROW));
    wait_delivered();

    foreach (rounds_by_place[d, p])
      if (rounds_by_place[d][p] == 0)
        fail($sformatf("testbench: no round of disturbance %0d at place %0d of the slot", d, p));
    if (rounds_with_cut < 11)
      fail($sformatf("testbench: the cut was seen between two beats on the written row in only %0d rounds", rounds_with_cut));
    $display("write slots: %0d words, gaps before/at/after the slot %0d/%0d/%0d, output stalls %0d/%0d/%0d, both %0d/%0d/%0d, cut seen on the written row in %0d",
             written.size(), rounds_by_place[0][0], rounds_by_place[0][1], rounds_by_place[0][2],
             rounds_by_place[1][0], rounds_by_place[1][1], rounds_by_place[1][2],
             rounds_by_place[2][0], rounds_by_place[2][1], rounds_by_place[2][2], rounds_with_cut);
  endtask

  // --------------------------------------------------------------------------
  // Resets across a table word
  // --------------------------------------------------------------------------
  // A core reset, an AXI reset or both meet one table word, with r moved
  // one core edge a case from the edge that accepts the low half to well
  // after the response. Every pulse lasts the minimum of four clk_axi
  // cycles. The master stands outside the AXI reset, so a half that the
  // slave has not accepted is still presented after it.

  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_AXI  = 2;
  localparam int RESET_BOTH = 3;

  localparam int FATE_OLD = 1;
  localparam int FATE_NEW = 2;

  // Response codes as a mask, with bit 4 for a response never sent
  localparam int CODE_OKAY   = 1 << RESP_OKAY;
  localparam int CODE_SLVERR = 1 << RESP_SLVERR;
  localparam int CODE_NONE   = 1 << 4;

  typedef struct {
    int     reset;
    int     offset;
    longint post_edge;
    longint low_edge;
    longint high_edge;
    longint slot_edge;
    longint response_edge;
    int     low_response;
    int     high_response;
    int     fate;
    longint core_r;
    longint core_q;
    longint axi_r;
    longint axi_q;
  } reset_case_t;

  // Edges of an undisturbed word after its post, for a group and a knot word
  longint reference_low [2];
  longint reference_slot [2];
  longint reference_response [2];

  int     case_number;
  int     fixed_cases;
  string  case_text;
  int     outcome_count [4][5];

  function automatic string reset_text(int reset);
    case (reset)
      RESET_CORE: return "core reset";
      RESET_AXI:  return "AXI reset";
      RESET_BOTH: return "both resets";
      default:    return "no reset";
    endcase
  endfunction

  function automatic string codes_text(int codes);
    string text;
    text = "";
    if (codes & CODE_OKAY)
      text = {text, " OKAY"};
    if (codes & CODE_SLVERR)
      text = {text, " SLVERR"};
    if (codes & CODE_NONE)
      text = {text, " none"};
    return text;
  endfunction

  function automatic int response_code(int response);
    return response < 0 ? CODE_NONE : 1 << response;
  endfunction

  // The pin falls a fraction of a cycle after the given edge, so that the
  // next edge samples it low, and rises eight core cycles later.
  task automatic reset_pulse(longint after_edge, int reset, real fraction);
    while (edge_index < after_edge)
      @(posedge clk_core);
    #(period_ns * fraction);
    if (reset != RESET_AXI)
      rst_core_n = 1'b0;
    if (reset != RESET_CORE)
      rst_axi_n = 1'b0;
    #(period_ns * 8);
    if (reset != RESET_AXI)
      rst_core_n = 1'b1;
    if (reset != RESET_CORE)
      rst_axi_n = 1'b1;
  endtask

  task automatic post_half(target_t target, logic [63:0] word, bit high, output int tag);
    axi_request_t half;
    tag = next_tag++;
    half = '{read: 1'b0, address: (target.kind == CHANGE_GROUP ? 16'h4000 : 16'h8000) + 16'(8 * target.index),
             data: word[31:0], tag: tag, kind: target.kind, index: target.index, word: word, high: 1'b0};
    if (high) begin
      half.address += 16'd4;
      half.data = word[63:32];
      half.high = 1'b1;
    end
    axi_queue.push_back(half);
  endtask

  // A beat of the calibration set on a loaded group word other than the
  // one given, or past the map for group 0
  function automatic logic [63:0] beat_of_set_except(int cal_set, int phase, int except);
    int sensor;
    int word;
    int tile;
    int start;
    sensor = cal_set >> 3;
    start = random_range(0, loaded_groups.size() - 1);
    for (int i = 0; i < loaded_groups.size(); i++) begin
      word = loaded_groups[(start + i) % loaded_groups.size()];
      if (word / 150 == sensor && word != except) begin
        tile = tile_in_word(sensor, word, cal_set & 3);
        if (tile >= 0)
          return make_beat(tile, sensor, phase, (cal_set >> 2) & 1);
      end
    end
    if ((cal_set & 3) == 0)
      return make_beat(random_range(4800, 8191), sensor, phase, (cal_set >> 2) & 1);
    fail($sformatf("testbench: no loaded tile of set %0d", cal_set));
    return '0;
  endfunction

  // Set 0 in amplitude window 0, past the map of sensor 0 at frequency 0.
  // Rows 0 and 4 of every knot macro hold it, the rows that a write with
  // a cleared address would reach.
  function automatic logic [63:0] beat_window_zero(int phase);
    logic [63:0] beat;
    beat = make_beat(random_range(4800, 8191), 0, phase, 0);
    beat[31:16] = 16'(random_range(1, 15));
    return beat;
  endfunction

  // Every loaded row through pixels: the written group word entry by
  // entry, a quarter of the entries of every other group word, taken in
  // turn from case to case, and each loaded knot row in two beats. A macro
  // has no write mask, so a stray write replaces a whole row.
  task automatic push_readback(target_t target);
    int word;
    int sensor;
    int except;
    except = target.kind == CHANGE_GROUP ? target.index : -1;
    foreach (loaded_groups[i]) begin
      word = loaded_groups[i];
      sensor = word / 150;
      for (int j = 0; j < 32; j++)
        if (word == except || j % 4 == case_number % 4)
          pixel_queue.push_back(make_beat(32 * word + j - 4800 * sensor, sensor));
    end
    for (int cal_set = 0; cal_set < 32; cal_set++)
      for (int i = 0; i < 4; i++)
        pixel_queue.push_back(beat_of_set_except(cal_set, middle_phase(i < 2 ? 1 : 5), except));
    for (int i = 0; i < 4; i++)
      pixel_queue.push_back(beat_window_zero(middle_phase(i < 2 ? 1 : 5)));
    if (target.kind == CHANGE_KNOT)
      for (int i = 0; i < 12; i++)
        pixel_queue.push_back(beat_reading(target, READS_ROW));
  endtask

  task automatic restore_registers();
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_TEMP_WEIGHT, 32'd60);
    write_register(REG_TEMP_WEIGHT + 4, 32'd100);
    write_register(REG_TEMP_WEIGHT + 8, 32'd180);
    write_register(REG_TEMP_WEIGHT + 12, 32'd230);
  endtask

  // Until the pulse of this case has come and both domains have been out
  // of reset for the given number of edges
  task automatic wait_reset_over(longint since, int reset, int edges);
    longint start;
    start = edge_index;
    while (edge_index - start < WAIT_LIMIT &&
           (((reset == RESET_CORE || reset == RESET_BOTH) && core_r < since) ||
            ((reset == RESET_AXI || reset == RESET_BOTH) && axi_r < since)))
      @(posedge clk_core);
    while (edge_index - start < WAIT_LIMIT &&
           (rst_core_n !== 1'b1 || rst_axi_n !== 1'b1 || core_pin_low || axi_pin_low ||
            edge_index < core_q + edges || edge_index < axi_q + edges || edge_index < start + 8))
      @(posedge clk_core);
    if (edge_index - start >= WAIT_LIMIT)
      fail($sformatf("testbench: %s, the reset pulse never came", case_text));
  endtask

  // One word into the target in a stream without gaps, the reset's r at
  // the given offset from the edge that accepts the low half. With
  // hold_high the high half is posted only once the reset is over.
  task automatic reset_round(target_t target, int reset, int offset, bit hold_high, output reset_case_t result);
    int low_tag;
    int high_tag;
    int change;
    int knot;
    longint fall_edge;
    logic [31:0] data;
    logic [63:0] word;
    real fraction;

    knot = target.kind == CHANGE_KNOT;
    case_text = $sformatf("%s, word %0d into %s, r at low half + %0d", reset_text(reset), target.index,
                          macro_name(target.macro), offset);
    if (hold_high)
      case_text = {case_text, ", high half after the reset"};
    result.reset = reset;
    result.offset = offset;
    ready_low_edges.delete();
    round_target = target;
    round_mode = MODE_MIX;
    round_streaming = 1'b1;
    keep_refused = 1'b1;
    readback_from = -1;
    readback_old = 0;
    readback_new = 0;
    repeat (random_range(6, 12)) @(posedge clk_core);
    wait_even_edge();
    result.post_edge = edge_index;
    slot_expected = result.post_edge + reference_slot[knot];
    fraction = 0.05 + 0.85 * real'(random_range(0, 1000)) / 1000.0;
    fall_edge = result.post_edge + reference_low[knot] + offset - 1;
    if (reset != RESET_NONE)
      fork
        reset_pulse(fall_edge, reset, fraction);
      join_none

    word = new_word(target);
    post_half(target, word, 1'b0, low_tag);
    if (!hold_high)
      post_half(target, word, 1'b1, high_tag);
    axi_wait(low_tag, result.low_response, data);
    if (hold_high) begin
      wait_reset_over(result.post_edge, reset, 12);
      wait_even_edge();
      post_half(target, word, 1'b1, high_tag);
    end
    axi_wait(high_tag, result.high_response, data);
    change = window_change;
    wait_reset_over(result.post_edge, reset, 24);
    round_streaming = 1'b0;
    wait_stream_empty();
    wait_delivered();

    result.low_edge = write_edge.exists(low_tag) ? write_edge[low_tag] : -1;
    result.high_edge = write_edge.exists(high_tag) ? write_edge[high_tag] : -1;
    result.response_edge = window_fold_edge.exists(change) ? window_fold_edge[change] : -1;
    // The slot, once the high half is in: the first edge with a beat held
    // and pix_in_ready low, taken up to the core's r only, because the
    // port hold of a core reset looks the same
    result.slot_edge = -1;
    foreach (ready_low_edges[i])
      if (result.slot_edge < 0 && ready_low_edges[i] > result.high_edge &&
          (reset == RESET_NONE || reset == RESET_AXI || result.high_edge > core_q ||
           ready_low_edges[i] <= core_r))
        result.slot_edge = ready_low_edges[i];
    result.core_r = core_r;
    result.core_q = core_q;
    result.axi_r = axi_r;
    result.axi_q = axi_q;
    write_edge.delete(low_tag);
    write_edge.delete(high_tag);

    // Registers kept by a core reset alone, cleared by an AXI reset
    read_register(REG_CONTROL, data);
    if (data !== (reset == RESET_AXI || reset == RESET_BOTH ? 32'd0 : 32'd1))
      fail($sformatf("%s: CONTROL reads %08h after the reset", case_text, data));
    if (reset == RESET_AXI || reset == RESET_BOTH)
      restore_registers();

    // Read-back with the word still open unless it was answered OKAY
    readback_from = edge_index;
    push_readback(target);
    wait_delivered();
    keep_refused = 1'b0;
    if (change_is_pending(change)) begin
      if (readback_old == 0 && readback_new == 0)
        fail($sformatf("testbench: %s, no beat of the read-back told the old and new words apart", case_text));
      if (readback_old > 0 && readback_new > 0)
        fail($sformatf("%s: the written row read %0d times as the old word and %0d times as the new one after the reset",
                       case_text, readback_old, readback_new));
      result.fate = readback_new > 0 ? FATE_NEW : FATE_OLD;
      if (result.fate == FATE_NEW)
        change_fold(change);
      else
        change_drop(change);
    end else begin
      result.fate = FATE_NEW;
    end
    check_reset_case(target, result);
    case_number++;
  endtask

  // Outcome that the interface manual allows for the case, as response
  // codes of the high half and the word that its row may hold. A core
  // reset takes effect at r + 3, and the macro may still be written at
  // r + 4. The macro takes the word when the slot reaches its read stage,
  // edge 2 for a group macro and edge 5 for a knot macro, and a slot not
  // seen by r comes at r + 1 at the earliest.
  task automatic check_reset_case(target_t target, reset_case_t c);
    bit core;
    bit axi;
    int stage;
    longint first_write;
    int codes;
    int fates;
    string rule;

    core = c.reset == RESET_CORE || c.reset == RESET_BOTH;
    axi = c.reset == RESET_AXI || c.reset == RESET_BOTH;
    if (c.low_edge < 0 || c.high_edge < 0) begin
      fail($sformatf("testbench: %s, a half of the word was never accepted", case_text));
      return;
    end
    if (core && c.core_r != c.low_edge + c.offset)
      fail($sformatf("testbench: %s, core r fell at low half + %0d", case_text, c.core_r - c.low_edge));
    if (axi && (c.axi_r < c.low_edge + c.offset || c.axi_r > c.low_edge + c.offset + 1))
      fail($sformatf("testbench: %s, AXI r fell at low half + %0d", case_text, c.axi_r - c.low_edge));

    stage = target.kind == CHANGE_GROUP ? 2 : 5;
    if (c.slot_edge >= 0)
      first_write = c.slot_edge + stage;
    else
      first_write = (c.high_edge > c.core_r ? c.high_edge : c.core_r) + 1 + stage;

    if (c.reset == RESET_NONE) begin
      codes = CODE_OKAY;
      fates = FATE_NEW;
      rule = "no reset";
    end else if (axi && c.low_edge <= c.axi_r + 2 && c.high_edge >= c.axi_q + 8) begin
      codes = CODE_SLVERR;
      fates = FATE_OLD;
      rule = "the AXI reset dropped the low half, so the high half stands alone (sections 5.2, 6.3)";
    end else if (core && c.high_edge > c.core_q + 2) begin
      if (!axi && c.high_edge >= c.core_q + 6) begin
        codes = CODE_OKAY;
        fates = FATE_NEW;
        rule = "high half after the core reset, low half kept (section 6.2)";
      end else begin
        codes = CODE_OKAY | CODE_SLVERR;
        fates = FATE_OLD | FATE_NEW;
        rule = "high half as the core leaves reset (section 6.2)";
      end
    end else if (core && c.high_edge > c.core_r + 1) begin
      codes = CODE_SLVERR | (axi ? CODE_NONE : 0);
      fates = FATE_OLD;
      rule = "high half while the core enters or is in reset (section 6.2)";
    end else if (core && c.response_edge >= 0 && c.response_edge <= c.core_r + 2) begin
      codes = CODE_OKAY;
      fates = FATE_NEW;
      rule = "answered before the core entered reset (section 6.2)";
    end else if (core && first_write > c.core_r + 4) begin
      codes = CODE_SLVERR | (axi ? CODE_NONE : 0);
      fates = FATE_OLD;
      rule = "the slot reaches the macro after the core reset took effect (plan 5.3, section 6.2)";
    end else if (core && c.slot_edge >= 0 && first_write <= c.core_r + 2) begin
      codes = CODE_OKAY | CODE_SLVERR | (axi ? CODE_NONE : 0);
      fates = FATE_NEW;
      rule = "the slot reaches the macro before the core reset takes effect (plan 5.3, section 6.2)";
    end else if (core) begin
      codes = CODE_OKAY | CODE_SLVERR | (axi ? CODE_NONE : 0);
      fates = FATE_OLD | FATE_NEW;
      rule = "the slot reaches the macro as the core reset takes effect (section 6.2)";
    end else if (c.high_edge <= c.axi_r + 2) begin
      codes = CODE_OKAY | CODE_NONE;
      fates = FATE_NEW;
      rule = "committed before the AXI reset, so still written (section 6.3)";
    end else begin
      codes = CODE_OKAY;
      fates = FATE_NEW;
      rule = "both halves after the AXI reset";
    end

    if (!(response_code(c.high_response) & codes))
      fail($sformatf("%s: high half at low half + %0d answered%s, expected%s: %s", case_text,
                     c.high_edge - c.low_edge, codes_text(response_code(c.high_response)), codes_text(codes), rule));
    if (!(c.fate & fates))
      fail($sformatf("%s: the written row holds the %s word, expected the %s word: %s", case_text,
                     c.fate == FATE_NEW ? "new" : "old", fates == FATE_NEW ? "new" : "old", rule));
    if (c.high_response == RESP_OKAY && c.fate != FATE_NEW)
      fail($sformatf("%s: answered OKAY with the old word in its row (section 4.3)", case_text));
    if (c.high_response == RESP_OKAY && c.slot_edge >= 0 && c.response_edge < first_write)
      fail($sformatf("%s: OKAY presented at edge %0d, before the slot of edge %0d reached the macro at %0d (section 5.2, plan 5.3)",
                     case_text, c.response_edge, c.slot_edge, first_write));
    if (c.low_response != RESP_OKAY && !(axi && c.low_response < 0 && c.low_edge <= c.axi_r + 2))
      fail($sformatf("%s: low half answered%s, expected OKAY (section 5.2)", case_text,
                     codes_text(response_code(c.low_response))));

    if (c.reset != RESET_NONE && fates != (FATE_OLD | FATE_NEW))
      fixed_cases++;
    case (c.high_response)
      RESP_OKAY:   outcome_count[c.reset][0]++;
      RESP_SLVERR: outcome_count[c.reset][c.fate == FATE_NEW ? 2 : 1]++;
      -1:          outcome_count[c.reset][c.fate == FATE_NEW ? 4 : 3]++;
      default:     ;
    endcase
  endtask

  task automatic test_write_resets();
    int resets [3] = '{RESET_CORE, RESET_AXI, RESET_BOTH};
    reset_case_t result;
    target_t target;
    int span [2];
    int cases;
    int bank;

    bring_up();
    for (int plane = 0; plane < 2; plane++)
      for (int k = 0; k < 8; k++)
        write_word(CHANGE_KNOT, knot_word_of(plane, 0, k, 0), random64());
    foreach (outcome_count[r, o])
      outcome_count[r][o] = 0;
    case_number = 0;
    fixed_cases = 0;

    // Edges of a word without a reset
    for (int knot = 0; knot < 2; knot++) begin
      target = knot ? knot_target(random_range(0, 1), random_range(0, 31), random_range(0, 7))
                    : group_target(random_loaded_word(random_range(0, 2)));
      reset_round(target, RESET_NONE, 0, 1'b0, result);
      if (result.slot_edge < 0)
        fail($sformatf("testbench: %s, no forced slot", case_text));
      reference_low[knot] = result.low_edge - result.post_edge;
      reference_slot[knot] = result.slot_edge - result.post_edge;
      reference_response[knot] = result.response_edge - result.post_edge;
      span[knot] = int'(reference_response[knot] - reference_low[knot]) + 8;
    end
    $display("write resets: low half, slot and response at post + %0d, %0d and %0d for a group word, %0d, %0d and %0d for a knot word",
             reference_low[0], reference_slot[0], reference_response[0],
             reference_low[1], reference_slot[1], reference_response[1]);

    // G0, G1, G2 and a knot macro of each plane, a bank that moves with the reset
    cases = 0;
    foreach (resets[r])
      for (int macro = 0; macro < 5; macro++) begin
        bank = (r + 2 * (macro - 3)) % 4;
        for (int offset = 0; offset <= span[macro >= 3] + 1; offset++) begin
          if (macro < 3)
            target = group_target(random_loaded_word(macro));
          else
            target = knot_target(macro - 3, random_range(0, 31), bank + 4 * random_range(0, 1));

          // Last, the reset between the two halves
          if (offset > span[macro >= 3])
            reset_round(target, resets[r], 2, 1'b1, result);
          else
            reset_round(target, resets[r], offset, 1'b0, result);
          cases++;
        end
      end

    foreach (resets[r])
      $display("write resets, %s: OKAY/new %0d, SLVERR/old %0d, SLVERR/new %0d, none/old %0d, none/new %0d",
               reset_text(resets[r]), outcome_count[resets[r]][0], outcome_count[resets[r]][1],
               outcome_count[resets[r]][2], outcome_count[resets[r]][3], outcome_count[resets[r]][4]);
    $display("write resets: %0d cases, r from the low half to %0d (group) and %0d (knot) edges after it, the word fixed by the manual in %0d, each case read back over every loaded row",
             cases, span[0], span[1], fixed_cases);
  endtask

  // --------------------------------------------------------------------------
  // Start and end
  // --------------------------------------------------------------------------

  task automatic finish_run(string reason);
    finishing = 1'b1;
    if (reason != "")
      fail(reason);
    $display("beats in %0d, out %0d, table words %0d", beats_in, beats_out, table_words);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d failures)", first_failure, fail_count);
      $error("%s", first_failure);
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "group_words";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h6A09_E667_F3BC_C908 ^ (64'(seed) << 24) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state << 5) ^ (random_state >> 59) ^ 64'(test_name[i]);
    if (random_state == 0)
      random_state = 1;
    init_state();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    if (test_name == "write_resets")
      edge_limit = 600000;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "group_words":  test_group_words();
      "group_macros": test_group_macros();
      "table_writes": test_table_writes();
      "write_slots":  test_write_slots();
      "write_resets": test_write_resets();
      default:        fail({"unknown test ", test_name});
    endcase
    wait_delivered();
    repeat (4) @(posedge clk_core);
    finish_run("");
  end

  task automatic init_state();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_out_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    foreach (group_shadow[i]) begin
      group_shadow[i] = '0;
      group_known[i] = 1'b0;
    end
    foreach (knot_shadow[i]) begin
      knot_shadow[i] = '0;
      knot_known[i] = 1'b0;
    end
    foreach (accepted_history[i])
      accepted_history[i] = 1'b0;
    pending.delete();
    list_loaded_groups();
    change_next = 0;
    base_settings = SETTINGS_RESET;
    knot_width = 0;
    in_valid_percent = 100;
    checking = 1'b0;
    logging = 1'b0;
    beats_in = 0;
    beats_out = 0;
    last_exit = -1000;
    axi_busy = 1'b0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    next_tag = 1;
    table_words = 0;
    window_change = -1;
    window_waiting = 1'b0;
    round_streaming = 1'b0;
    out_low_from = -1;
    out_low_until = -1;
    slot_latency = '{0, 0};
    slot_expected = -1;
    core_r = -1000;
    core_q = -1000;
    core_pin_low = 1'b0;
    core_reset_seen = 1'b0;
    axi_r = -1000;
    axi_q = -1000;
    axi_pin_low = 1'b0;
    axi_reset_seen = 1'b0;
    axi_reset_change = -1;
    keep_refused = 1'b0;
    readback_from = -1;
    readback_old = 0;
    readback_new = 0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;
  endtask

endmodule
