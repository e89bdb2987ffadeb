// Tile testbench

`timescale 1ns / 1ps

module tsa_tb;
  import tsa_ref_model::*;

  `include "tsa_decay_cases.svh"
  `include "tsa_ordering_cases.svh"

  localparam int RING_LATENCY = 11;
  localparam int NODE_TOP = 4;
  localparam int NODE_ALL = 7;
  localparam int REG_TAU = 8'h10;
  localparam int REG_RETIRE = 8'h11;
  localparam int REG_REWRITE = 8'h12;
  localparam int REG_BIST_CTRL = 8'h18;
  localparam int REG_BIST_STATUS = 8'h19;
  localparam int REG_DROP_COUNT = 8'h1A;
  localparam int REG_ID = 8'h1B;
  localparam int REG_TILE = 8'h1C;
  localparam int REG_SELECT = 8'h1D;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [31:0] evt_data = '0;
  logic frm_valid;
  logic frm_ready = 1'b0;
  logic [127:0] frm_data;
  logic frm_last;
  logic [7:0] ring_din = '0;
  logic [7:0] ring_dout;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  tsa_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .frm_valid  (frm_valid),
    .frm_ready  (frm_ready),
    .frm_data   (frm_data),
    .frm_last   (frm_last),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  int frm_mode = 0;
  bit scan_running = 0;
  bit scan_noise = 0;
  bit ring_trace = 0;
  bit scan_ring_on = 0;
  bit bist_rise_reads = 0;
  // The specification admits the first ring packet at the third ring_clk edge after ring_rst_n rises
  int first_packet_delay = 2;
  real core_period_ns = 0.909;
  real ring_period_ns = 10.0;
  real limit_us = 300.0;

  tsa_reference model;
  int errors = 0;
  int lanes = 4;

  // Random numbers
  bit [63:0] rng = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  function automatic int urand(int n);
    return (n <= 1) ? 0 : int'(rand32() % n);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%0t] MISMATCH %s", $realtime, text);
    $error("%s", text);
  endfunction

  // Clocks
  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #0.3;
    forever begin
      #(high_ps / 1000.0);
      core_clk = 1'b1;
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Tests that sweep the phase between the clocks change ring_period_ns between rounds
  initial begin : ring_clock
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #3.7;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  initial begin : scan_clock
    #1.1;
    forever begin
      #2.5;
      if (scan_running) scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
    end
  end

  // Core-side state seen by the monitors
  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_checks = 0;
  bit core_reset_active = 1;
  bit awaiting_ready = 0;
  int beat_index = 0;
  longint beats_total = 0;
  longint frames_checked = 0;
  longint last_marker_cycle = 0;
  real last_marker_time = 0.0;
  longint last_frame_end = 0;
  longint marker_count = 0;
  longint words_accepted = 0;
  bit prev_frm_valid = 0;
  bit prev_frm_ready = 0;
  logic [127:0] prev_frm_data;
  logic prev_frm_last;
  bit ready_low_seen = 0;
  int held_words = -1;
  longint frame_marks [$];

  // Nonzero bytes of the frame in progress and of the last whole frame
  int frame_nonzero = 0;
  int last_frame_nonzero = 0;
  logic [7:0] frame_first_nonzero = 8'd0;
  logic [7:0] last_frame_first = 8'd0;

  // Bytes of the frame in progress, at (y * 128 + x) * 2 + polarity
  logic [7:0] frame_byte [16384];

  // Power window of the workload, with the events accepted and the cycles of evt_ready low inside it
  real power_from = -1.0;
  real power_to = -1.0;
  longint power_cycles = 0;
  longint power_events = 0;
  longint power_ready_low = 0;
  longint power_deferred = 0;

  // Event driver queue: bit 32 marks a word, otherwise the entry is an idle cycle
  bit [32:0] evt_queue [$];
  bit presented = 0;
  bit feed_on = 0;
  bit [15:0] feed_tref = 0;
  int feed_newer = 3;
  bit feed_workload = 0;
  bit feed_sweep_known = 0;

  always @(posedge core_clk) begin : core_monitor
    bit accepted;
    bit in_window;
    longint deferred_before;
    cycle++;
    accepted = evt_valid === 1'b1 && evt_ready === 1'b1;

    // reset timing
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_checks && core_low_edges >= 4) begin
      if (evt_ready !== 1'b0) fail($sformatf("evt_ready is %b %0d cycles into a core reset", evt_ready, core_low_edges));
      if (frm_valid !== 1'b0) fail($sformatf("frm_valid is %b %0d cycles into a core reset", frm_valid, core_low_edges));
    end
    if (awaiting_ready && core_rst_n === 1'b1) begin
      if (evt_ready === 1'b1) begin
        awaiting_ready = 0;
      end else if (core_high_edges > 9) begin
        fail("evt_ready did not rise within 8 cycles of the core reset");
        awaiting_ready = 0;
      end
    end
    if (core_checks && !core_reset_active) begin
      if ($isunknown({evt_ready, frm_valid, frm_last}))
        fail("unknown value on evt_ready, frm_valid or frm_last");
    end

    if (!core_reset_active) begin
      model.clock(cycle, frm_ready, evt_ready === 1'b1, accepted);
      if (evt_ready === 1'b0) ready_low_seen = 1;
    end

    // count the power window's cycles
    in_window = power_from >= 0.0 && $realtime >= power_from && $realtime <= power_to;
    if (in_window) begin
      power_cycles++;
      if (accepted && evt_data[31:30] == 2'd0) power_events++;
      if (evt_ready !== 1'b1) power_ready_low++;
    end

    // frame beats
    if (core_checks && !core_reset_active) begin
      if (prev_frm_valid && !prev_frm_ready) begin
        if (frm_valid !== 1'b1 || frm_data !== prev_frm_data || frm_last !== prev_frm_last)
          fail("frame beat changed or was withdrawn while frm_ready was low");
      end
      if (frm_valid === 1'b1 && frm_ready) begin
        string report;
        int bad;
        bad = model.check_beat(beat_index, frm_data, report);
        if (bad != 0) fail(report);
        for (int b = 0; b < 16; b++) begin
          frame_byte[16 * beat_index + b] = frm_data[8 * b +: 8];
          if (frm_data[8 * b +: 8] !== 8'd0) begin
            if (frame_nonzero == 0) frame_first_nonzero = frm_data[8 * b +: 8];
            frame_nonzero++;
          end
        end
        if (frm_last !== (beat_index == 1023)) fail($sformatf("frm_last is %b on beat %0d", frm_last, beat_index));
        beats_total++;
        if (beat_index == 1023) begin
          beat_index = 0;
          frames_checked++;
          last_frame_nonzero = frame_nonzero;
          last_frame_first = frame_first_nonzero;
          frame_nonzero = 0;
          last_frame_end = cycle;
          if (frame_marks.size() > 0) begin
            longint mark;
            mark = frame_marks.pop_front();
            if (mark >= 0 && cycle - mark > 4096 / lanes + 512 + 32)
              fail($sformatf("frame took %0d cycles from its marker", cycle - mark));
          end
          if (held_words > 2) fail($sformatf("%0d words accepted behind a held marker", held_words));
          held_words = -1;
        end else begin
          beat_index++;
        end
      end
    end
    prev_frm_valid = frm_valid === 1'b1;
    prev_frm_ready = frm_ready;
    prev_frm_data = frm_data;
    prev_frm_last = frm_last;

    // accepted words
    if (accepted && !core_reset_active) begin
      words_accepted++;
      if (held_words >= 0) held_words++;
      if (evt_data[31:30] == 2'd1) begin
        if (model.frames_pending() && held_words < 0) held_words = 0;
        frame_marks.push_back((frm_mode == 0 && !model.frames_pending() && model.hold_count == 0) ? cycle : -1);
        last_marker_cycle = cycle;
        last_marker_time = $realtime;
        marker_count++;
      end
      deferred_before = model.deferred_count();
      model.word_in(cycle, evt_data);
      if (in_window && model.deferred_count() != deferred_before) power_deferred++;
    end
    if (presented && evt_queue.size() > 0) begin
      if (!evt_queue[0][32] || accepted) void'(evt_queue.pop_front());
    end
  end

  always @(negedge core_clk) begin : event_driver
    if (feed_on && evt_queue.size() < 2) evt_queue.push_back({1'b1, feed_workload ? workload_event() : random_event(feed_tref, feed_newer)});
    presented = evt_queue.size() > 0;
    evt_valid = presented && evt_queue[0][32];
    evt_data = presented ? evt_queue[0][31:0] : 32'h0;
    if (!evt_valid) evt_data = {rand32()};
  end

  always @(negedge core_clk) begin : frame_ready_driver
    case (frm_mode)
      0: frm_ready = 1'b1;
      1: frm_ready = urand(4) != 0;
      2: begin
        if (frm_ready && urand(400) == 0) frm_ready = 1'b0;
        else if (!frm_ready && urand(60) == 0) frm_ready = 1'b1;
      end
      default: frm_ready = urand(8) != 0 || (urand(2) == 0 && frm_ready);
    endcase
    if (scan_noise) scan_in = {rand32(), 8'(rand32())};
  end

  // Ring packets
  typedef struct packed {
    bit [7:0] header;
    bit [7:0] address;
    bit [15:0] data;
    bit [15:0] expected;
    bit [15:0] mask;
    bit check;
    bit [31:0] id;
  } packet_t;

  bit [40:0] ring_bytes [$];
  packet_t ring_expect [$];
  longint ring_sent [int];
  bit [15:0] ring_result [int];
  bit ring_done [int];
  int ring_next_id = 0;
  longint rcycle = 0;
  int ring_low_edges = 0;
  bit ring_checks = 0;
  bit ring_reset_active = 1;
  int ring_state = 0;
  bit [7:0] ring_got [4];
  int ring_check_latency = 0;
  longint ring_packets = 0;
  real ring_edge_time = 0.0;

  always @(negedge ring_clk) begin : ring_driver
    if (!scan_ring_on) begin
      if (ring_bytes.size() > 0) begin
        bit [40:0] entry;
        entry = ring_bytes.pop_front();
        ring_din = entry[7:0];
        if (entry[40]) ring_sent[int'(entry[39:8])] = rcycle + 1;
      end else begin
        ring_din = 8'h00;
      end
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    rcycle++;
    ring_edge_time = $realtime;
    if (ring_trace && (ring_din != 0 || ring_dout != 0)) $display("[%0t] ring %0d din %h dout %h", $realtime, rcycle, ring_din, ring_dout);
    if (ring_rst_n === 1'b0) ring_low_edges++;
    else ring_low_edges = 0;
    if (ring_checks && ring_low_edges >= 4 && ring_dout !== 8'h00)
      fail($sformatf("ring_dout is %h during a ring reset", ring_dout));
    if (ring_checks && !ring_reset_active) begin
      if ($isunknown(ring_dout)) fail("unknown value on ring_dout");
      case (ring_state)
        0: if (ring_dout[7]) begin
          ring_got[0] = ring_dout;
          ring_state = 1;
          if (ring_expect.size() > 0) begin
            longint latency;
            latency = rcycle - ring_sent[int'(ring_expect[0].id)];
            if (ring_check_latency != 0 && latency != ring_check_latency)
              fail($sformatf("ring packet returned after %0d cycles", latency));
          end
        end
        1, 2: begin
          ring_got[ring_state] = ring_dout;
          ring_state++;
        end
        default: begin
          ring_got[3] = ring_dout;
          ring_state = 0;
          ring_packet_back();
        end
      endcase
    end else begin
      ring_state = 0;
    end
  end

  function automatic void ring_packet_back();
    packet_t e;
    bit [15:0] data;
    data = {ring_got[2], ring_got[3]};
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring packet %h %h %h %h returned but none was sent", ring_got[0], ring_got[1], ring_got[2], ring_got[3]));
      return;
    end
    e = ring_expect.pop_front();
    ring_packets++;
    if (ring_got[0] != e.header || ring_got[1] != e.address)
      fail($sformatf("ring packet header %h address %h returned, %h %h sent", ring_got[0], ring_got[1], e.header, e.address));
    else if (e.check && (data & e.mask) != (e.expected & e.mask))
      fail($sformatf("ring node %0d register %h reads %h, expected %h (mask %h)",
                     e.header[6:4], e.address, data, e.expected, e.mask));
    ring_result[int'(e.id)] = data;
    ring_done[int'(e.id)] = 1;
  endfunction

  function automatic int ring_post(int node, bit write, int address, bit [15:0] data, bit check, bit [15:0] expected, bit [15:0] mask, int gap);
    packet_t e;
    int id;
    id = ring_next_id++;
    e.header = {1'b1, 3'(node), write, 3'b000};
    e.address = 8'(address);
    e.data = data;
    e.expected = write ? data : expected;
    e.mask = write ? 16'hffff : mask;
    e.check = check || write;
    e.id = id;
    ring_expect.push_back(e);
    ring_done[id] = 0;
    ring_bytes.push_back({1'b1, 32'(id), e.header});
    ring_bytes.push_back({1'b0, 32'd0, e.address});
    ring_bytes.push_back({1'b0, 32'd0, data[15:8]});
    ring_bytes.push_back({1'b0, 32'd0, data[7:0]});
    repeat (gap) ring_bytes.push_back('0);
    return id;
  endfunction

  task automatic ring_wait(int id);
    int guard;
    guard = 0;
    while (!ring_done[id]) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("ring packet %0d sent in ring cycle %0d never returned", id, ring_sent.exists(id) ? ring_sent[id] : -1));
        return;
      end
    end
  endtask

  task automatic ring_read(int node, int address, output bit [15:0] data);
    int id;
    id = ring_post(node, 0, address, 16'h0, 0, 16'h0, 16'h0, urand(2));
    ring_wait(id);
    data = ring_result[id];
  endtask

  task automatic ring_check(int node, int address, bit [15:0] expected, bit [15:0] mask = 16'hffff);
    int id;
    id = ring_post(node, 0, address, 16'(rand32()), 1, expected, mask, urand(2));
    ring_wait(id);
  endtask

  // Ring bytes in test mode, where every group's registers take scan_clk
  bit [7:0] scan_bytes [$];

  always @(negedge scan_clk) begin : scan_ring_driver
    if (scan_ring_on) ring_din = (scan_bytes.size() > 0) ? scan_bytes.pop_front() : 8'h00;
    if (scan_ring_on) scan_in = {rand32(), 8'(rand32())};
  end

  // Change test_mode and scan_en in the second half of a scan_clk period without a pulse, and give no pulse in the next
  task automatic scan_controls(bit mode, bit enable);
    real phase;
    scan_running = 0;
    #12.0;
    phase = $realtime - 1.1;
    phase = phase - 5.0 * $floor(phase / 5.0);
    #(4.0 - phase + ((phase > 4.0) ? 5.0 : 0.0));
    test_mode = mode;
    scan_en = enable;
    #5.0;
  endtask

  // Shift mode with ring traffic. In shift every register, the ring's included, moves on its group's
  // staggered scan_clk, either along the ring or along a scan chain, so ring_dout must keep changing
  // while scan_clk runs and must hold while it is stopped. A group that gets no clock stops the ring.
  // scan_in takes random bits, and the first window is longer than any chain, so that in a netlist
  // the chains bring fresh bits to the ring's output registers whatever their place in a chain.
  task automatic test_mode_ring();
    bit [7:0] held;
    int changes;
    ring_settle();
    ring_checks = 0;
    // frame and port checks stay off until both resets, since the chains leave every register with scan data
    core_checks = 0;
    $assertoff;
    scan_ring_on = 1;
    scan_controls(1, 1);
    scan_running = 1;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 60; i++) scan_bytes.push_back(8'(rand32()));
      changes = 0;
      held = ring_dout;
      repeat (600 + 20 * k) begin
        @(posedge scan_clk);
        #1.0;
        if ($isunknown(ring_dout)) fail("unknown value on ring_dout in shift mode");
        if (ring_dout !== held) changes++;
        held = ring_dout;
      end
      if (changes < 10) fail($sformatf("ring_dout changed only %0d times in %0d shift cycles", changes, 600 + 20 * k));

      // stop scan_clk with bytes in flight
      scan_running = 0;
      @(negedge scan_clk);
      held = ring_dout;
      repeat (200) begin
        #0.5;
        if (ring_dout !== held) fail($sformatf("ring_dout moved from %h to %h while scan_clk was stopped", held, ring_dout));
      end
      scan_running = 1;
    end
    $display("[%0t] test mode: ring_dout follows the shift clock and holds while it stops", $realtime);

    // back to functional use, which needs both resets
    scan_controls(0, 0);
    scan_ring_on = 0;
    scan_bytes.delete();
    scan_running = 1;
    ring_reset_active = 1;
    ring_checks = 1;
    both_resets();
    $asserton;
    core_checks = 1;
    wait_ready();
    ring_settle();
    for (int node = 0; node < 4; node++) ring_check(node, REG_ID, {METAL_REVISION, 4'(lanes), 6'h0, 2'(node)}, 16'hff03);
    primed_frames(200);
  endtask

  // Settings as the ring holds them, and the core domain changes they cause
  settings_t shadow [4];
  bit changed [4];

  function automatic bit [15:0] setting_value(settings_t s, int address);
    if (address < 16) return {s.base[address], s.slope[address]};
    if (address == REG_TAU) return s.tau;
    if (address == REG_RETIRE) return s.retire_age;
    return s.rewrite_age;
  endfunction

  function automatic settings_t setting_written(settings_t s, int address, bit [15:0] data);
    if (address < 16) begin
      s.base[address] = data[15:8];
      s.slope[address] = data[7:0];
    end else if (address == REG_TAU) begin
      s.tau = data;
    end else if (address == REG_RETIRE) begin
      s.retire_age = data;
    end else if (address == REG_REWRITE) begin
      s.rewrite_age = data;
    end
    return s;
  endfunction

  task automatic ring_write(int node, int address, bit [15:0] data, bit wait_back = 0);
    int id;
    if (address <= REG_REWRITE && (node < 4 || node == NODE_ALL)) begin
      for (int p = 0; p < 4; p++) begin
        if (node == p || node == NODE_ALL) begin
          shadow[p] = setting_written(shadow[p], address, data);
          model.change_begin(p, shadow[p]);
          changed[p] = 1;
        end
      end
    end
    id = ring_post(node, 1, address, data, 1, data, 16'hffff, urand(2));
    if (wait_back) ring_wait(id);
  endtask

  task automatic ring_settle();
    int guard;
    longint seen;
    guard = 0;
    seen = ring_packets;
    while (ring_expect.size() > 0 || ring_bytes.size() > 0) begin
      @(negedge ring_clk);
      guard = (ring_packets == seen) ? guard + 1 : 0;
      seen = ring_packets;
      if (guard > 200) begin
        if (ring_expect.size() > 0)
          fail($sformatf("ring packet %h %h sent in ring cycle %0d never returned", ring_expect[0].header, ring_expect[0].address,
                         ring_sent.exists(int'(ring_expect[0].id)) ? ring_sent[int'(ring_expect[0].id)] : -1));
        else
          fail("ring bytes never sent");
        break;
      end
    end
    repeat (3) @(posedge ring_clk);
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) begin
      if (changed[p]) model.change_end(p);
      changed[p] = 0;
    end
  endtask

  // Packets of release 1.1, with the bytes that return predicted by the reference model of one tile
  tsa_ring_tile tile_model;

  function automatic bit [7:0] header_of(int node, bit write, bit [2:0] low_bits = 3'b000);
    return {1'b1, 3'(node), write, low_bits};
  endfunction

  // Post a packet that may return with another header or other data bytes than it was sent with
  function automatic int ring_post_changed(bit [7:0] header, int address, bit [15:0] data, bit [7:0] header_back,
                                           bit [15:0] expected, bit [15:0] mask, int gap);
    packet_t e;
    int id;
    id = ring_next_id++;
    e.header = header_back;
    e.address = 8'(address);
    e.data = data;
    e.expected = expected;
    e.mask = mask;
    e.check = 1;
    e.id = id;
    ring_expect.push_back(e);
    ring_done[id] = 0;
    ring_bytes.push_back({1'b1, 32'(id), header});
    ring_bytes.push_back({1'b0, 32'd0, e.address});
    ring_bytes.push_back({1'b0, 32'd0, data[15:8]});
    ring_bytes.push_back({1'b0, 32'd0, data[7:0]});
    repeat (gap) ring_bytes.push_back('0);
    return id;
  endfunction

  // Post a packet through the tile model, and hand the settings that the tile takes to the frame model
  function automatic int tile_post(bit [7:0] header, int address, bit [15:0] data, int gap);
    ring_byte_t sent;
    ring_byte_t back [4];
    bit [7:0] bytes [4];
    int open_before;
    bytes = '{header, 8'(address), data[15:8], data[7:0]};
    open_before = tile_model.ambiguous;
    for (int i = 0; i < 4; i++) begin
      sent.value = bytes[i];
      sent.care = 8'hff;
      sent.packet = 32'(ring_next_id);
      sent.position = 2'(i);
      back[i] = tile_model.process(sent);
    end
    if (tile_model.ambiguous != open_before || back[0].care != 8'hff || back[1].value != bytes[1])
      fail($sformatf("the tile model cannot predict packet %h %h %h: %s", header, bytes[1], data, tile_model.ambiguous_text));
    for (int p = 0; p < 4; p++) begin
      if (tile_model.settings[p] != shadow[p]) begin
        shadow[p] = tile_model.settings[p];
        model.change_begin(p, shadow[p]);
        changed[p] = 1;
      end
    end
    return ring_post_changed(header, address, data, back[0].value, {back[2].value, back[3].value}, {back[2].care, back[3].care}, gap);
  endfunction

  // Send a packet to the tile and hold what returns to the test's own expectation as well.
  // A header_back of -1 expects the header to return as sent.
  task automatic tile_check(bit [7:0] header, int address, bit [15:0] data, bit [15:0] expected, bit [15:0] mask = 16'hffff,
                            int header_back = -1);
    int id;
    bit [7:0] header_expected;
    header_expected = (header_back < 0) ? header : 8'(header_back);
    id = tile_post(header, address, data, urand(2));
    if (ring_expect[$].header != header_expected || (ring_expect[$].expected & mask) != (expected & mask))
      fail($sformatf("packet %h %h %h: the tile model predicts header %h data %h, the test %h %h", header, 8'(address), data,
                     ring_expect[$].header, ring_expect[$].expected, header_expected, expected));
    ring_wait(id);
    if ((ring_result[id] & mask) != (expected & mask))
      fail($sformatf("packet %h %h %h returned data %h, expected %h (mask %h)", header, 8'(address), data, ring_result[id], expected, mask));
  endtask

  // Read a partition's TAU and node 4's TILE, answered by a selected tile and returned as sent by another
  task automatic select_probe(int node, bit answered, bit [15:0] tile_value);
    bit [15:0] data;
    data = 16'(rand32()) | 16'h4000;
    tile_check(header_of(node, 0), REG_TAU, data, answered ? setting_value(shadow[node], REG_TAU) : data);
    data = 16'(rand32()) | 16'h4000;
    tile_check(header_of(NODE_TOP, 0), REG_TILE, data, answered ? tile_value : data);
  endtask

  // Event words
  function automatic bit [31:0] event_word(int x, int y, int polarity, bit [15:0] ts);
    return {2'd0, 7'(x), 6'(y), 1'(polarity), ts};
  endfunction

  function automatic bit [31:0] marker_word(bit [15:0] tref);
    return {2'd1, 14'(rand32()), tref};
  endfunction

  function automatic bit [15:0] random_ts(bit [15:0] tref, int newer_percent);
    int r;
    r = urand(100);
    if (r < newer_percent) return tref + 16'(1 + urand(4096));
    r = urand(100);
    if (r < 70) return tref - 16'(urand(6000));
    if (r < 90) return tref - 16'(urand(20000));
    return tref - 16'(urand(61440));
  endfunction

  function automatic bit [31:0] random_event(bit [15:0] tref, int newer_percent);
    return event_word(urand(128), urand(64), urand(2), random_ts(tref, newer_percent));
  endfunction

  function automatic bit [31:0] partition_event(int p, int w, int lane, bit [15:0] ts);
    int x;
    int y;
    x = (p % 2) * 64 + (w % 32) * 2 + lane / 2;
    y = (p / 2) * 32 + w / 32;
    return event_word(x, y, lane % 2, ts);
  endfunction

  // Workload events, none of which may be deferred. A newer one goes only to a word that the running sweep read
  // at least 32 cycles ago, counted from the marker's acceptance. Older ones stay under 40,000 ticks, so that no
  // lane reaches the retire age within the next three markers.
  function automatic bit [31:0] workload_event();
    longint read_words;
    int r;
    int age;
    if (feed_sweep_known && urand(100) < feed_newer) begin
      read_words = ((cycle - last_marker_cycle - 4 - 32) * lanes) / 4;
      if (read_words > 1024) read_words = 1024;
      if (read_words > 0) return partition_event(urand(4), urand(int'(read_words)), urand(4), feed_tref + 16'(1 + urand(4096)));
    end
    r = urand(100);
    if (r < 70) age = urand(6000);
    else if (r < 90) age = urand(20000);
    else age = urand(40000);
    return event_word(urand(128), urand(64), urand(2), feed_tref - 16'(age));
  endfunction

  task automatic send(bit [31:0] word);
    evt_queue.push_back({1'b1, word});
  endtask

  task automatic idle(int n);
    repeat (n) evt_queue.push_back(33'h0);
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic drain_words();
    int guard;
    guard = 0;
    while (evt_queue.size() > 0) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("event words never accepted");
        return;
      end
    end
  endtask

  task automatic wait_frames();
    int guard;
    guard = 0;
    while (model.frames_pending()) begin
      @(negedge core_clk);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("frame not finished, beat %0d of frame %0d", beat_index, frames_checked));
        return;
      end
    end
  endtask

  bit [15:0] tref_now = 16'd1000;

  task automatic marker(bit [15:0] tref);
    tref_now = tref;
    send(marker_word(tref));
  endtask

  task automatic frame(bit [15:0] tref);
    marker(tref);
    drain_words();
    wait_frames();
    $display("[%0t] frame %0d done (Tref %0d, %0d beats so far)", $realtime, frames_checked, tref, beats_total);
  endtask

  task automatic random_events(int n, bit [15:0] tref, int newer_percent, int idle_percent);
    for (int i = 0; i < n; i++) begin
      if (urand(100) < idle_percent) idle(1 + urand(3));
      send(random_event(tref, newer_percent));
    end
  endtask

  // Resets, held for their length in time from a point away from any edge
  real core_reset_time = 0.0;

  task automatic core_reset(int length);
    real offset;
    @(negedge core_clk);
    offset = 0.05 + urand(350) / 1000.0;
    #(offset);
    core_reset_active = 1;
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    model.core_reset();
    frame_marks.delete();
    beat_index = 0;
    frame_nonzero = 0;
    held_words = -1;
    #(length * core_period_ns + urand(200) / 1000.0);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    awaiting_ready = 1;
  endtask

  // The first packet after the reset is presented so that its header is sampled in the first cycle after it ends
  task automatic ring_reset(int length);
    real offset;
    @(negedge ring_clk);
    offset = 0.2 + urand(4000) / 1000.0;
    #(offset);
    ring_reset_active = 1;
    ring_rst_n = 1'b0;
    ring_bytes.delete();
    ring_expect.delete();
    for (int p = 0; p < 4; p++) begin
      shadow[p] = default_settings();
      model.change_begin(p, shadow[p]);
      changed[p] = 1;
    end
    #(length * 10.0 - offset - 0.1);
    repeat (first_packet_delay) ring_bytes.push_back('0);
    void'(ring_post(urand(4), 0, REG_TAU, 16'h0, 1, 16'd1024, 16'hffff, 0));
    #(offset + 0.1);
    ring_rst_n = 1'b1;
    ring_reset_active = 0;
    $display("[%0t] ring reset ends before ring cycle %0d", $realtime, rcycle + 1);
  endtask

  // Start the core reset inside the ring reset, so the two overlap
  task automatic both_resets();
    fork
      ring_reset(4);
      begin
        while (ring_rst_n !== 1'b0) @(negedge core_clk);
        cycles(urand(30));
        core_reset(4);
      end
    join
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (evt_ready !== 1'b1) begin
      @(negedge core_clk);
      guard++;
      if (guard > 5000) begin
        fail("evt_ready never rose");
        return;
      end
    end
  endtask

  // Start of every run
  task automatic startup();
    bit [15:0] id;
    // Silence the design's assertions until reset has reached every register, because a random start state may break them
    $assertoff;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    $asserton;
    @(negedge ring_clk);
    #1.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_active = 0;
    ring_reset_active = 0;
    awaiting_ready = 1;
    core_checks = 1;
    ring_checks = 1;
    wait_ready();
    repeat (8) @(negedge ring_clk);
    ring_read(0, REG_ID, id);
    lanes = int'(id[11:8]);
    if (lanes < 2 || lanes > 8) begin
      fail($sformatf("ID register gives %0d lanes", lanes));
      lanes = 4;
    end
    model.lanes = lanes;
    for (int node = 0; node < 4; node++) ring_check(node, REG_ID, {METAL_REVISION, 4'(lanes), 6'h0, 2'(node)}, 16'hff03);
    $display("[%0t] %s: reset done, %0d lanes", $realtime, test_name, lanes);
  endtask

  task automatic check_drop_counts();
    for (int p = 0; p < 4; p++) ring_check(p, REG_DROP_COUNT, model.drop_register(p));
    ring_check(NODE_TOP, REG_DROP_COUNT, model.reserved_register());
  endtask

  // Ring cycle after a packet's header enters ring_din in which each node samples its read data, by node.
  // The top's input register and node 4 take the header first, and each partition holds a pin register and
  // its node, in the order sw, nw, ne, se.
  localparam int SAMPLE_CYCLE [5] = '{7, 9, 5, 11, 3};

  // A count or store-valid bit that changes inside the core domain is seen by the ring in 3 ring_clk cycles
  localparam real RING_SETTLE_NS = 30.0;

  // Bounds on when a change acts in the core domain: a core reset within 8 core_clk cycles of core_rst_n
  // falling, a write (BIST_CTRL too) within 8 core_clk and 3 ring_clk cycles of its byte 3 reaching the node,
  // and a marker within 8 core_clk cycles of its acceptance when nothing is queued ahead of it
  localparam int CLEAR_CORE_CYCLES = 8;
  localparam int WRITE_RING_CYCLES = 3;
  localparam int MARKER_CORE_CYCLES = 8;

  int reads_before = 0;
  int reads_open = 0;
  int reads_after = 0;

  // Report the reads held to the rule since the last report
  function automatic string read_classes();
    string text;
    text = $sformatf("%0d reads before, %0d while it acts, %0d after", reads_before, reads_open, reads_after);
    reads_before = 0;
    reads_open = 0;
    reads_after = 0;
    return text;
  endfunction

  function automatic real sample_time(int node, int id);
    return ring_edge_time + 10.0 * real'(ring_sent[id] + SAMPLE_CYCLE[node] - rcycle);
  endfunction

  // Hold a read to the rule for a change inside the core domain between change_from and change_to: the old
  // value when sampled before it, the new one when sampled 3 ring_clk cycles or more after it, any value between
  function automatic void check_change_read(int node, int id, real change_from, real change_to, bit [15:0] value_before,
                                            bit [15:0] value_after, string what);
    real sampled;
    sampled = sample_time(node, id);
    if (sampled < change_from) begin
      reads_before++;
      if (ring_result[id] != value_before)
        fail($sformatf("node %0d DROP_COUNT sampled %0.1f ns before %s reads %h, expected %h", node, change_from - sampled,
                       what, ring_result[id], value_before));
    end else if (sampled >= change_to + RING_SETTLE_NS) begin
      reads_after++;
      if (ring_result[id] != value_after)
        fail($sformatf("node %0d DROP_COUNT sampled %0.1f ns after %s reads %h, expected %h", node, sampled - change_to,
                       what, ring_result[id], value_after));
    end else begin
      reads_open++;
    end
  endfunction

  // BIST through the ring, then wait for done with no failing macro
  real bist_requested;
  longint bist_request_sent;

  task automatic bist_run(int node, bit wait_done = 1);
    int id;
    model.hold(1);
    id = ring_post(node, 1, REG_BIST_CTRL, 16'h0001, 1, 16'h0001, 16'hffff, urand(2));
    ring_wait(id);
    bist_requested = $realtime;
    bist_request_sent = ring_sent[id];
    if (wait_done) bist_finish(node, 1, 1);
  endtask

  // March C- reads each of the 128 words of a register file five times through its one read port, so a
  // partition's run lasts at least 640 core_clk cycles. The request acts no earlier than its header enters the
  // ring, and a status read samples its node at most RING_LATENCY + 3 ring cycles after its own header.
  localparam int BIST_MIN_CYCLES = 5 * 128;

  function automatic bit bist_too_short(int id);
    return (ring_sent[id] + RING_LATENCY + 3 - bist_request_sent) * 10.0 < BIST_MIN_CYCLES * core_period_ns;
  endfunction

  // A timed run must end 2000 cycles after its request crosses into the core domain, give or take two polls
  task automatic bist_finish(int node, bit lose = 1, bit timed = 0);
    bit [15:0] status;
    int polls;
    bit running_seen;
    int first;
    int last;
    longint span;
    first = (node == NODE_ALL) ? 0 : node;
    last = (node == NODE_ALL) ? 3 : node;
    for (int n = first; n <= last; n++) begin
      polls = 0;
      running_seen = 0;
      status = 16'h0;
      while (!status[15]) begin
        int id;
        id = ring_post(n, 0, REG_BIST_STATUS, 16'h0, 0, 16'h0, 16'h0, urand(2));
        ring_wait(id);
        status = ring_result[id];
        span = ring_sent[id] + RING_LATENCY + 3 - bist_request_sent;
        if (status[14]) running_seen = 1;
        if (timed && n < 4 && status[15] && bist_too_short(id))
          fail($sformatf("BIST of node %0d done within %0d ring cycles of its request, shorter than March C-", n, span));
        if (timed && !status[15] && $realtime - bist_requested > 2008 * core_period_ns + 30.0 + 2 * 170.0) begin
          fail($sformatf("BIST of node %0d still not done %0.1f ns after its request", n, $realtime - bist_requested));
          timed = 0;
        end
        polls++;
        if (polls > 60) begin
          fail($sformatf("BIST of node %0d not done, status %h", n, status));
          break;
        end
      end
      if (status[14]) fail($sformatf("BIST of node %0d done and running, status %h", n, status));
      if (n == NODE_TOP ? status[1:0] != 0 : status[7:0] != 0)
        fail($sformatf("BIST of node %0d reports failing macros, status %h", n, status));
      $display("[%0t] BIST node %0d done after %0d polls (running seen %0d, %0d ring cycles from the request)", $realtime, n, polls,
               running_seen, timed ? span : -1);
      if (n < 4 && lose) model.store_lost(n);
    end
    model.hold(0);
  endtask

  // Workload: a full sweep with one event offered every cycle
  task automatic test_workload();
    real busy_from;
    real busy_to;
    real sweep_from;
    real sweep_to;
    longint worst;
    longint took;
    bit [15:0] tref;
    startup();
    frm_mode = 0;
    tref = 16'(rand32());
    frame(tref);
    worst = 0;
    feed_newer = 3;
    feed_workload = 1;
    busy_from = $realtime;
    for (int f = 0; f < 3; f++) begin
      feed_tref = tref;
      feed_sweep_known = 0;
      feed_on = 1;
      tref = tref + 16'd3000;
      marker(tref);
      drain_words_marker();
      feed_tref = tref;
      feed_sweep_known = 1;
      if (f == 1) begin
        sweep_from = $realtime + 4 * core_period_ns;
        sweep_to = sweep_from + (4096 / lanes) * core_period_ns;
        power_from = real'(longint'(sweep_from));
        power_to = real'(longint'(sweep_to));
      end
      wait_frames();
      took = last_frame_end - last_marker_cycle;
      $display("[%0t] workload frame %0d took %0d cycles", $realtime, f, took);
      if (took > worst) worst = took;
    end
    busy_to = $realtime;
    feed_on = 0;
    feed_workload = 0;
    drain_words();
    frame(tref + 16'd3000);

    // one event accepted and none deferred in every cycle of the power window
    $display("[%0t] power window: %0d events in %0d cycles, evt_ready low in %0d, %0d events deferred",
             $realtime, power_events, power_cycles, power_ready_low, power_deferred);
    if (power_cycles < 4096 / lanes - 1 || power_events != power_cycles || power_deferred != 0)
      fail($sformatf("power window of %0d cycles has %0d events, %0d deferred", power_cycles, power_events, power_deferred));

    $display("FIGURE frame_cycles %0d", worst);
    $display("FIGURE lanes %0d", lanes);

    // window of full activity for power
    $display("FIGURE busy_from_ns %0d", longint'(busy_from));
    $display("FIGURE busy_to_ns %0d", longint'(busy_to));

    // sweep cycles of the second frame, which set the macros' power shares
    $display("FIGURE sweep_start_ns %0d", longint'(sweep_from));
    $display("FIGURE sweep_end_ns %0d", longint'(sweep_to));
    $display("FIGURE sweep_event_rate %0.3f", (power_cycles > 0) ? real'(power_events) / real'(power_cycles) : 0.0);
  endtask

  // Wait for the last marker in the queue to be accepted
  task automatic drain_words_marker();
    longint count;
    int guard;
    count = marker_count;
    guard = 0;
    while (marker_count == count) begin
      @(negedge core_clk);
      guard++;
      if (guard > 100000) begin
        fail("marker never accepted");
        return;
      end
    end
  endtask

  // Directed ordering cases
  bit [32:0] plan [$];

  task automatic plan_clear(int length);
    plan.delete();
    repeat (length) plan.push_back(33'h0);
  endtask

  task automatic plan_put(int offset, bit [31:0] word);
    int i;
    i = (offset < 0) ? 0 : offset;
    while (i < plan.size() && plan[i][32]) i++;
    if (i >= plan.size()) plan.push_back({1'b1, word});
    else plan[i] = {1'b1, word};
  endtask

  task automatic plan_send(bit [15:0] tref);
    marker(tref);
    foreach (plan[i]) evt_queue.push_back(plan[i]);
    drain_words();
  endtask

  // Cycle offset after the marker at which an event is classified in the cycle its word is read, plus delta
  function automatic int offset_for(int w, int delta);
    return (4 * w) / lanes - delta;
  endfunction

  task automatic test_ordering();
    bit [15:0] t [8];
    int span;
    startup();
    frm_mode = 0;
    t[0] = 16'(rand32());
    // the fourth step brings every idle lane to the retire age
    for (int f = 1; f < 8; f++) t[f] = t[f - 1] + ((f == 3) ? 16'd8192 : 16'd12288);
    span = 4096 / lanes + 64;

    // prime, every lane then holds t0 - 16384
    frame(t[0]);

    // events 3 cycles behind to 12 cycles ahead of their word's read
    model.window = 0;
    model.queue_base = 0;
    plan_clear(span);
    for (int i = 0; i < span - 40; i++) begin
      int d;
      int w;
      int p;
      d = AHEAD_OFFSET[i % AHEAD_OFFSETS];
      w = ((i + d) * lanes) / 4 + ((lanes > 4) ? i % (lanes / 4) : 0);
      if (w < 0) w = 0;
      if (w > 1023) w = 1023;
      p = i % 4;
      plan_put(i, partition_event(p, w, urand(4), (urand(8) == 0) ? t[1] + 16'(1 + urand(2000)) : t[1] - 16'(urand(3000))));
    end
    plan_send(t[1]);
    wait_frames();
    $display("[%0t] events around the sweep checked", $realtime);

    // every macro of every partition, just ahead of its read
    store_read_edges(t[1] + 16'd4000);
    $display("[%0t] writes just ahead of each macro's read checked", $realtime);

    // second event of a pixel whose first was deferred, and old events for words with deferred entries
    plan_clear(span);
    for (int j = 0; j < 48; j++) begin
      int p;
      int w;
      int lane;
      int read_at;
      p = j % 4;
      w = 40 + j * 20;
      lane = urand(4);
      read_at = offset_for(w, 0);
      plan_put(read_at - 30, partition_event(p, w, lane, t[2] + 16'd3500));
      plan_put(read_at + SECOND_OFFSET[j % SECOND_OFFSETS], partition_event(p, w, lane, (j % 2 == 0) ? t[2] + 16'd2000 : t[2] - 16'd1500));
    end
    for (int j = 0; j < 12; j++) begin
      int p;
      int w;
      int read_at;
      p = j % 4;
      w = 50 + j * 80;
      read_at = offset_for(w, 0);
      plan_put(read_at - 60, partition_event(p, w, 0, t[2] + 16'd3000));
      plan_put(read_at - 50, partition_event(p, w, 1, t[2] + 16'd2000));
      plan_put(read_at - 30, partition_event(p, w, 1, t[2] - 16'd2500));
      plan_put(read_at - 20, partition_event(p, w, 2, t[2] - 16'd200));
      plan_put(read_at - 10, partition_event(p, w, 3, t[2] + 16'd1000));
      plan_put(read_at - 5, partition_event(p, w, 3, t[2] - 16'd3000));
    end
    plan_send(t[2]);
    wait_frames();
    $display("[%0t] deferred pairs checked", $realtime);

    // every idle lane is retired in this sweep; events hit the retiring macro and word
    plan_clear(span);
    for (int i = 0; i < span - 40; i++) begin
      int now_word;
      int w;
      int p;
      now_word = (i * lanes) / 4;
      p = i % 4;
      if (i % 5 == 4) begin
        w = now_word - 1 - urand(3);
        if (w >= 0) plan_put(i, partition_event(p, w, urand(4), t[3] - 16'(urand(3000))));
      end else begin
        w = now_word + 1 - ((i / 3) % RETIRE_LAGS) - 8 * (2 + urand(4));
        if (w >= 0) plan_put(i, partition_event(p, w, urand(4), t[3] - 16'(urand(3000))));
      end
    end
    plan_send(t[3]);
    wait_frames();
    $display("[%0t] retire sweep done", $realtime);

    // loose windows from here on
    model.window = 8;
    model.queue_base = 8;
    random_events(300, t[3], 0, 30);
    frame(t[4]);

    // timestamps newer than the next marker, written between frames
    for (int j = 0; j < 64; j++) send(event_word(urand(128), urand(64), urand(2), t[5] + 16'(1 + urand(4000))));
    drain_words();
    frame(t[5]);
    frame(t[6]);
    frame(t[7]);

    // entries for one word freed and refilled while older entries for it wait
    deferral_churn(3, t[7] + 16'd3000, span);
    frame(t[7] + 16'd7000);
    $display("[%0t] deferral order checked", $realtime);

    // every deferral entry cancelled, with each word and its complement, then entries with a second event behind them
    for (int r = 0; r < 4; r++) deferral_entries(0, t[7] + 16'(7000 + 4000 * (r + 1)), r % 2, (r < 2) ? -1 : 3 * r - 5);
    frame(t[7] + 16'd27000);
    $display("[%0t] deferral entries checked", $realtime);

    // the ordering model's case: the oldest event the conditions of use allow, written behind the sweep,
    // then the longest marker step, so that its age reaches 61,439 but not the newer band
    plan_clear(span);
    plan_put(60, partition_event(0, 0, 0, t[7] + 16'd30000 - 16'd49151));
    plan_send(t[7] + 16'd30000);
    wait_frames();
    frame(t[7] + 16'd30000 + 16'd12288);
    frame(t[7] + 16'd30000 + 16'd24576);
    $display("[%0t] oldest event behind the sweep checked", $realtime);
  endtask

  // One event for every macro of every partition classified 1, 2 and 3 cycles before its word's read. These are
  // the writes that the read takes from the write register, from the write edge and from the array, and each
  // must appear in the frame.
  task automatic store_read_edges(bit [15:0] tref);
    int w;
    int slot;
    plan_clear(4096 / lanes + 64);
    w = 8;
    for (int k = 1; k <= 3; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int m = 0; m < 8; m++) begin
          w = w + (m - w % 8 + 8) % 8;
          slot = offset_for(w, k);
          while (plan[slot][32]) begin
            w = w + 8;
            slot = offset_for(w, k);
          end
          if (w > 1023) fail($sformatf("no word left for macro %0d of partition %0d", m, p));
          plan_put(slot, partition_event(p, w, urand(4), tref - 16'(1 + urand(3000))));
          w++;
        end
      end
    end
    plan_send(tref);
    wait_frames();
  endtask

  // Fill the 16 entries of a partition's deferral buffer with newer events for 16 words, one entry each in
  // arrival order. Then cancel all of them, or cancel entries 0 to 7 and defer a second event for the pixel
  // of each of entries 8 to 15, which takes a lower entry than the one it must follow.
  task automatic deferral_entries(int p, bit [15:0] tref, bit invert, int rotation);
    int words [ENTRY_WORDS];
    plan_clear(64);
    for (int k = 0; k < ENTRY_WORDS; k++) begin
      words[k] = invert ? ENTRY_WORD[k] ^ 1023 : ENTRY_WORD[k];
      plan_put(k, partition_event(p, words[k], k % 4, tref + 16'(3000 + k)));
    end
    for (int k = 0; k < ENTRY_WORDS; k++) begin
      if (rotation < 0 || k < 8) plan_put(16 + k, partition_event(p, words[k], k % 4, tref - 16'(3000 + 97 * k)));
    end
    if (rotation >= 0) begin
      for (int k = 0; k < 8; k++) begin
        int j;
        j = 8 + (k + rotation) % 8;
        plan_put(24 + k, partition_event(p, words[j], j % 4, tref + 16'(3500 + k)));
      end
    end
    plan_send(tref);
    wait_frames();
  endtask

  // Defer two events for one lane of a word, the second after a short-lived entry has left, then one for another lane
  task automatic deferral_churn(int p, bit [15:0] tref, int span);
    plan_clear(span);
    for (int b = 2; b < span - 100; b += 10) begin
      int near;
      int far;
      int lane;
      bit [15:0] first;
      bit [15:0] second;
      near = (b * lanes) / 4 + 6 + urand(10);
      far = (b * lanes) / 4 + 60 + urand(30);
      lane = urand(4);
      first = tref + 16'(1 + urand(1900));
      second = tref + 16'(2000 + urand(1900));
      if (urand(2) == 0) {first, second} = {second, first};
      plan_put(b, partition_event(p, near, urand(4), tref + 16'(1 + urand(3900))));
      plan_put(b + 1, partition_event(p, far, lane, first));
      plan_put(b + 12 + urand(6), partition_event(p, far, lane, second));
      plan_put(b + 20 + urand(6), partition_event(p, far, lane ^ 1, tref + 16'(1 + urand(3900))));
    end
    plan_send(tref);
    wait_frames();
  endtask

  // Decay arithmetic over the settings cases
  task automatic test_decay();
    bit [15:0] tref;
    startup();
    frm_mode = 0;
    tref = 16'(rand32());
    frame(tref);
    for (int c = 0; c < DECAY_CASES; c++) begin
      // settings, per partition in case 3 and broadcast otherwise
      if (c == 3) begin
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 16; i++) ring_write(p, i, {CASE_BASE[c][i], CASE_SLOPE[c][i]});
          ring_write(p, REG_TAU, 16'(CASE_TAU[c] + 700 * p));
        end
      end else begin
        for (int i = 0; i < 16; i++) ring_write(NODE_ALL, i, {CASE_BASE[c][i], CASE_SLOPE[c][i]});
        ring_write(NODE_ALL, REG_TAU, 16'(CASE_TAU[c]));
      end
      ring_write(NODE_ALL, REG_REWRITE, 16'(CASE_REWRITE[c]));
      ring_write(NODE_ALL, REG_RETIRE, 16'(CASE_RETIRE[c]));
      ring_settle();
      for (int p = 0; p < 4; p++) begin
        ring_check(p, REG_TAU, shadow[p].tau);
        ring_check(p, REG_RETIRE, shadow[p].retire_age);
        ring_check(p, 7, setting_value(shadow[p], 7));
      end
      $display("[%0t] decay case %0d: tau %0d, retire %0d, rewrite %0d", $realtime, c, CASE_TAU[c], CASE_RETIRE[c], CASE_REWRITE[c]);

      for (int f = 0; f < CASE_FRAMES[c]; f++) begin
        bit [15:0] next;
        next = tref + 16'(CASE_STEP[c]);
        // probe ages relative to the next marker, and ages near the retire and rewrite ages
        for (int i = 0; i < 500; i++) begin
          int age;
          case (urand(6))
            0: age = PROBE_AGE[urand(PROBE_AGES)];
            1: age = CASE_RETIRE[c] - CASE_STEP[c] - 8 + urand(16);
            2: age = CASE_REWRITE[c] - 8 + urand(16);
            3: age = CASE_RETIRE[c] - 8 + urand(16);
            4: age = urand(65536);
            default: age = urand(20000);
          endcase
          send(event_word(urand(128), urand(64), urand(2), next - 16'(age)));
        end

        // ages one below, at and one above the retire age on every lane of both read slots, on words no later frame of the case writes
        for (int p = 0; p < 4; p++) begin
          for (int w = 12 * f; w < 12 * f + 12; w++) begin
            for (int lane = 0; lane < 4; lane++) send(partition_event(p, w, lane, next - 16'(CASE_RETIRE[c] + (w / 2) % 3 - 1)));
          end
        end
        drain_words();
        tref = next;
        frame(tref);
      end
    end
  endtask

  // Resets in traffic, at their minimum length, and across a settings transfer
  task automatic primed_frames(int events);
    tref_now = tref_now + 16'd2000;
    frame(tref_now);
    random_events(events, tref_now, 0, 20);
    drain_words();
    tref_now = tref_now + 16'd2000;
    frame(tref_now);
  endtask

  task automatic test_resets();
    bit [15:0] value;
    int dropped;
    startup();
    frm_mode = 0;
    tref_now = 16'(rand32());
    frame(tref_now);
    ring_write(NODE_ALL, REG_TAU, 16'd900);
    ring_settle();

    // core reset alone, mid-frame with events flowing
    feed_tref = tref_now + 16'd1000;
    feed_newer = 5;
    marker(tref_now + 16'd1000);
    feed_on = 1;
    cycles(300 + urand(600));
    core_reset(4);
    cycles(20);
    feed_on = 0;
    drain_words();
    idle(30);
    drain_words();
    $display("[%0t] core reset in traffic done, %0d events dropped in partition 0", $realtime, model.drop_count[0]);
    check_drop_counts();
    ring_check(0, REG_TAU, 16'd900);
    primed_frames(400);

    // ring reset alone, mid-frame, with packets in flight
    dropped = model.drop_count[0];
    feed_tref = tref_now + 16'd1000;
    marker(tref_now + 16'd1000);
    tref_now = tref_now + 16'd1000;
    feed_on = 1;
    cycles(200 + urand(500));
    void'(ring_post(1, 0, 8'h05, 16'h0, 0, 16'h0, 16'h0, 0));
    void'(ring_post(2, 1, REG_TAU, 16'd1500, 0, 16'h0, 16'h0, 0));
    repeat (3 + urand(6)) @(negedge ring_clk);
    ring_reset(4);
    feed_on = 0;
    drain_words();
    wait_frames();
    ring_settle();
    check_drop_counts();
    if (model.drop_count[0] != dropped) fail("partition drop count moved without a core reset");
    primed_frames(300);

    // both resets at their minimum length from a random state, first word a marker
    ring_write(NODE_ALL, REG_TAU, 16'd1200);
    ring_settle();
    feed_tref = tref_now;
    feed_on = 1;
    cycles(100 + urand(1000));
    void'(ring_post(NODE_ALL, 1, REG_REWRITE, 16'd20000, 0, 16'h0, 16'h0, 0));
    cycles(urand(40));
    feed_on = 0;
    drain_words();
    cycles(urand(30));
    fork
      both_resets();
      begin
        cycles(5);
        marker(tref_now + 16'd500);
      end
    join
    drain_words();
    wait_frames();
    ring_settle();
    check_drop_counts();
    ring_check(0, REG_BIST_STATUS, 16'h0, 16'hc0ff);
    ring_check(2, REG_TAU, 16'd1024);
    ring_check(2, REG_REWRITE, 16'd16384);
    primed_frames(300);

    // core resets while a drop count is read across the clock domains
    for (int k = 0; k < 14; k++) begin
      int id;
      bit [15:0] value_before;
      for (int i = 0; i < 5 + k; i++) send(partition_event(3, urand(1024), urand(4), tref_now));
      idle(10);
      drain_words();
      core_reset(4);
      wait_ready();
      for (int i = 0; i < 5 + k; i++) send(partition_event(3, urand(1024), urand(4), tref_now));
      idle(10);
      drain_words();
      value_before = model.drop_register(3);
      id = ring_post(3, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0);
      while (!ring_sent.exists(id)) @(negedge ring_clk);
      repeat (k) @(negedge ring_clk);
      core_reset(4);
      ring_wait(id);
      check_change_read(3, id, core_reset_time, core_reset_time + CLEAR_CORE_CYCLES * core_period_ns, value_before, 16'h0000,
                        "a core reset");
      wait_ready();
      check_drop_counts();
    end
    $display("[%0t] drop counts read across core resets: %s", $realtime, read_classes());
    primed_frames(200);

    // resets in each ring cycle of a settings transfer
    for (int k = 0; k < 15; k++) begin
      int id;
      int kind;
      bit [15:0] tau;
      kind = k % 3;
      tau = 16'(800 + 37 * k);
      id = ring_post(NODE_ALL, 1, REG_TAU, tau, 1, tau, 16'hffff, 0);
      for (int p = 0; p < 4; p++) begin
        shadow[p].tau = tau;
        model.change_begin(p, shadow[p]);
        changed[p] = 1;
      end
      while (!ring_sent.exists(id)) @(negedge ring_clk);
      repeat (3 + k) @(negedge ring_clk);
      case (kind)
        0: core_reset(4);
        1: ring_reset(4);
        default: both_resets();
      endcase
      ring_settle();
      ring_check(urand(4), REG_TAU, shadow[0].tau);
      $display("[%0t] %s reset %0d ring cycles after the header of a TAU write, TAU now %0d",
               $realtime, (kind == 0) ? "core" : (kind == 1) ? "ring" : "core and ring", 3 + k, shadow[0].tau);
      if (kind != 1) begin
        primed_frames(300);
      end else begin
        random_events(300, tref_now, 0, 20);
        drain_words();
        tref_now = tref_now + 16'd2000;
        frame(tref_now);
      end
    end
  endtask

  // Priming after a core reset and after BIST
  task automatic test_prime();
    startup();
    frm_mode = 0;
    tref_now = 16'(rand32());

    // events before the first marker are dropped and counted
    for (int i = 0; i < 300; i++) send(partition_event(0, urand(1024), urand(4), tref_now - 16'(urand(5000))));
    random_events(200, tref_now, 10, 10);
    drain_words();
    idle(20);
    drain_words();
    check_drop_counts();

    // priming sweep with events, then their frame
    marker(tref_now);
    random_events(1500, tref_now, 10, 5);
    drain_words();
    wait_frames();
    tref_now = tref_now + 16'd4000;
    frame(tref_now);
    check_drop_counts();

    // core reset outside a frame
    core_reset(4 + urand(4));
    wait_ready();
    check_drop_counts();
    random_events(100, tref_now, 0, 10);
    drain_words();
    idle(20);
    drain_words();
    check_drop_counts();
    primed_frames(600);

    // BIST of every partition, then a marker
    bist_run(NODE_ALL);
    random_events(150, tref_now, 0, 10);
    drain_words();
    idle(20);
    drain_words();
    check_drop_counts();
    primed_frames(600);

    // BIST of one partition only, with a rewrite age that shows in the frames
    ring_write(NODE_ALL, REG_REWRITE, 16'd4000);
    ring_settle();
    bist_run(2);
    primed_frames(600);
    check_drop_counts();
  endtask

  // BIST on each macro group, and requested while a frame runs
  task automatic test_bist();
    bit [15:0] status;
    startup();
    frm_mode = 0;
    tref_now = 16'(rand32());
    frame(tref_now);
    ring_check(NODE_TOP, REG_BIST_STATUS, 16'h0, 16'hc003);
    for (int node = 0; node <= NODE_TOP; node++) ring_check(node, REG_BIST_STATUS, 16'h0, 16'hc0ff & ((node == NODE_TOP) ? 16'hc003 : 16'hffff));
    for (int node = 0; node <= NODE_TOP; node++) begin
      bist_run(node);
      ring_check(node, REG_BIST_STATUS, 16'h8000, (node == NODE_TOP) ? 16'hc003 : 16'hc0ff);
    end
    primed_frames(500);

    // events during a partition's run are dropped once it ends
    model.hold(1);
    ring_write(0, REG_BIST_CTRL, 16'h0001, 1);
    status = 16'h0;
    while (!status[14] && !status[15]) ring_read(0, REG_BIST_STATUS, status);
    model.store_lost(0);
    random_events(200, tref_now, 0, 10);
    for (int i = 0; i < 40; i++) send(partition_event(0, urand(1024), urand(4), tref_now - 16'(urand(3000))));
    drain_words();
    bist_finish(0, 0);
    idle(20);
    drain_words();
    check_drop_counts();
    primed_frames(500);

    // requests while a frame is sent
    random_events(400, tref_now, 0, 10);
    drain_words();
    tref_now = tref_now + 16'd3000;
    marker(tref_now);
    drain_words();
    cycles(200 + urand(600));
    model.hold(1);
    ring_write(NODE_ALL, REG_BIST_CTRL, 16'h0001, 1);
    ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0001, 1);
    for (int p = 0; p < 4; p++) model.store_lost(p);
    model.hold(0);
    tref_now = tref_now + 16'd3000;
    marker(tref_now);
    drain_words();
    wait_frames();
    $display("[%0t] frames around BIST requests checked", $realtime);
    bist_finish(NODE_ALL, 0);
    model.hold(1);
    bist_finish(NODE_TOP);
    primed_frames(400);

    // done survives until a core reset
    ring_check(1, REG_BIST_STATUS, 16'h8000, 16'hc0ff);
    core_reset(4);
    wait_ready();
    for (int node = 0; node <= NODE_TOP; node++) ring_check(node, REG_BIST_STATUS, 16'h0, (node == NODE_TOP) ? 16'hc003 : 16'hc0ff);
    primed_frames(300);

    // a core reset stops runs in progress
    model.hold(1);
    ring_write(NODE_ALL, REG_BIST_CTRL, 16'h0001, 1);
    ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0001, 1);
    cycles(300 + urand(800));
    core_reset(4);
    model.hold(0);
    wait_ready();
    for (int node = 0; node <= NODE_TOP; node++) ring_check(node, REG_BIST_STATUS, 16'h0, (node == NODE_TOP) ? 16'hc003 : 16'hc0ff);
    primed_frames(300);
  endtask

  // frm_ready stalls, a full deferral buffer, held markers and reserved words
  task automatic test_stalls();
    startup();
    frm_mode = (seed % 2 == 0) ? 2 : 1;
    tref_now = 16'(rand32());
    frame(tref_now);

    for (int f = 0; f < 3; f++) begin
      random_events(600, tref_now, 5, 10);
      for (int i = 0; i < 150; i++) send({2'(2 + urand(2)), 30'(rand32())});
      tref_now = tref_now + 16'd2500;
      marker(tref_now);
      random_events(900, tref_now, 5, 10);
      drain_words();
      wait_frames();
    end

    // more deferred events for one partition than its buffer holds
    tref_now = tref_now + 16'd2500;
    marker(tref_now);
    for (int i = 0; i < 24; i++) send(partition_event(1, 1000 + i, urand(4), tref_now + 16'(1 + urand(1000))));
    random_events(200, tref_now, 0, 0);
    ready_low_seen = 0;
    drain_words();
    if (!ready_low_seen) fail("evt_ready stayed high with 24 events deferred in one partition");
    wait_frames();

    // a marker offered before the previous frame ends
    tref_now = tref_now + 16'd2500;
    marker(tref_now);
    drain_words();
    cycles(400);
    tref_now = tref_now + 16'd2500;
    marker(tref_now);
    random_events(100, tref_now, 0, 0);
    drain_words();
    wait_frames();
    random_events(300, tref_now, 0, 10);
    drain_words();
    tref_now = tref_now + 16'd2500;
    frame(tref_now);
    idle(10);
    drain_words();
    check_drop_counts();
  endtask

  // Register access through the ring
  task automatic test_ring();
    bit [15:0] value;
    int unused [9] = '{8'h13, 8'h14, 8'h17, 8'h1C, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    int top_unused [7] = '{8'h00, 8'h0F, 8'h10, 8'h12, 8'h1B, 8'h40, 8'hFF};
    startup();
    frm_mode = 0;
    ring_check_latency = RING_LATENCY;

    // reset values
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a <= REG_REWRITE; a++) ring_check(p, a, setting_value(shadow[p], a));
      ring_check(p, REG_BIST_STATUS, 16'h0, 16'hc0ff);
      ring_check(p, REG_DROP_COUNT, 16'h0, 16'h00ff);
    end
    ring_check(NODE_TOP, REG_BIST_STATUS, 16'h0, 16'hc003);
    ring_check(NODE_TOP, REG_DROP_COUNT, 16'h0, 16'h00ff);

    // unused addresses read 0 and ignore writes
    foreach (unused[i]) begin
      int p;
      p = urand(4);
      ring_write(p, unused[i], 16'(rand32()));
      ring_check(p, unused[i], 16'h0);
    end
    foreach (top_unused[i]) begin
      ring_write(NODE_TOP, top_unused[i], 16'(rand32()));
      ring_check(NODE_TOP, top_unused[i], 16'h0);
    end

    // own values per partition, packets back to back
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 16; a++) ring_write(p, a, 16'(rand32()));
      ring_write(p, REG_TAU, 16'(200 + urand(3000)));
      ring_write(p, REG_REWRITE, 16'(10000 + urand(20000)));
      ring_write(p, REG_RETIRE, 16'(40000 + urand(20000)));
    end
    for (int p = 0; p < 4; p++) for (int a = 0; a <= REG_REWRITE; a++) void'(ring_post(p, 0, a, 16'(rand32()), 1, setting_value(shadow[p], a), 16'hffff, 0));
    ring_settle();

    // broadcast writes, and reads sent to every partition return unchanged
    ring_write(NODE_ALL, 3, 16'hA55A);
    ring_write(NODE_ALL, REG_TAU, 16'd1800);
    for (int p = 0; p < 4; p++) begin
      ring_check(p, 3, 16'hA55A);
      ring_check(p, REG_TAU, 16'd1800);
      ring_check(p, 2, setting_value(shadow[p], 2));
    end
    for (int i = 0; i < 4; i++) begin
      bit [15:0] data;
      data = 16'(rand32());
      void'(ring_post(NODE_ALL, 0, urand(32), data, 1, data, 16'hffff, 0));
    end
    ring_settle();

    // the settings reach the core domain
    tref_now = 16'(rand32());
    frame(tref_now);
    random_events(1200, tref_now, 0, 5);
    drain_words();
    tref_now = tref_now + 16'd3000;
    frame(tref_now);

    // a ring reset returns the defaults, and the first packet after it is handled
    ring_reset(4 + urand(3));
    ring_settle();
    for (int p = 0; p < 4; p++) for (int a = 0; a <= REG_REWRITE; a++) ring_check(p, a, setting_value(default_settings(), a));
    random_events(800, tref_now, 0, 5);
    drain_words();
    tref_now = tref_now + 16'd3000;
    frame(tref_now);
    // writing 0 to BIST_CTRL starts nothing
    ring_write(1, REG_BIST_CTRL, 16'h0000, 1);
    ring_write(NODE_TOP, REG_BIST_CTRL, 16'hfffe, 1);
    cycles(2500);
    ring_check(1, REG_BIST_STATUS, 16'h0, 16'hc0ff);
    ring_check(NODE_TOP, REG_BIST_STATUS, 16'h0, 16'hc003);
    $display("[%0t] %0d ring packets checked", $realtime, ring_packets);
    test_mode_ring();
  endtask

  // Mixed traffic with random settings, stalls and early markers
  task automatic test_random();
    startup();
    frm_mode = 3;
    scan_noise = 1;
    tref_now = 16'(rand32());
    frame(tref_now);
    for (int f = 0; f < 5; f++) begin
      if (urand(2) == 0) begin
        int node;
        node = (urand(3) == 0) ? NODE_ALL : urand(4);
        ring_write(node, REG_TAU, 16'(600 + urand(3000)));
        ring_write(node, urand(16), 16'(rand32()));
        ring_settle();
      end
      random_events(200 + urand(800), tref_now, 10, 20);
      for (int i = 0; i < urand(20); i++) send({2'(2 + urand(2)), 30'(rand32())});
      tref_now = tref_now + 16'(urand(8000));
      marker(tref_now);
      random_events(500 + urand(1000), tref_now, 8, 10);

      // a setting written while the sweep runs may apply from any pixel on
      if (urand(3) == 0) begin
        cycles(urand(400));
        ring_write(urand(4), REG_TAU, 16'(600 + urand(3000)));
        ring_settle();
      end
      if (urand(2) == 0) begin
        tref_now = tref_now + 16'(1 + urand(8000));
        marker(tref_now);
        random_events(300, tref_now, 8, 10);
      end
      drain_words();
      wait_frames();
    end
    tref_now = tref_now + 16'd1000;
    frame(tref_now);
    idle(10);
    drain_words();
    check_drop_counts();
  endtask

  // BIST_STATUS read back to back until done, then a few more reads; done must come with the failing macros
  task automatic bist_poll(int node, bit [7:0] failing, int extra, output bit [15:0] status);
    int ids [$];
    int after;
    int polls;
    bit [7:0] mask;
    mask = (node == NODE_TOP) ? 8'h03 : 8'hff;
    after = -1;
    polls = 0;
    status = 16'h0;
    while (after != 0 || ids.size() > 0) begin
      while (after != 0 && ids.size() < 4) ids.push_back(ring_post(node, 0, REG_BIST_STATUS, 16'h0, 0, 16'h0, 16'h0, 0));
      ring_wait(ids[0]);
      status = ring_result[ids.pop_front()];
      polls++;
      if (status[15] && status[14]) fail($sformatf("BIST of node %0d done and running, status %h", node, status));
      if (status[15] && (status[7:0] & mask) != failing)
        fail($sformatf("BIST of node %0d done with failing macros %h, expected %h", node, status[7:0] & mask, failing));
      if (after > 0) after--;
      if (after < 0 && status[15]) after = extra;
      if (polls > 400) begin
        fail($sformatf("BIST of node %0d not done after %0d polls, status %h", node, polls, status));
        after = 0;
      end
    end
  endtask

  // Request a run and read its result, after the longest run or by reads back to back
  task automatic bist_request_read(int node, bit [7:0] failing, int phase);
    bit [15:0] status;
    bit [15:0] mask;
    mask = (node == NODE_TOP) ? 16'hc003 : 16'hc0ff;
    ring_write(node, REG_BIST_CTRL, 16'h0001, 1);
    if (bist_rise_reads) begin
      repeat (phase) ring_bytes.push_back('0);
      bist_poll(node, failing, 2, status);
    end else begin
      bist_longest_run();
    end
    ring_check(node, REG_BIST_STATUS, {8'h80, failing}, mask);
  endtask

  // Wait out the request crossing, the longest run and the status crossing
  task automatic bist_longest_run();
    cycles(2010);
    repeat (6) @(negedge ring_clk);
  endtask

  // BIST with one stuck bit in every macro, in the build whose macro models inject it
  task automatic test_bistfail();
    bit [15:0] status;
    startup();
    frm_mode = 0;

    // one partition, then every partition
    for (int k = 0; k < 4; k++) bist_request_read(0, 8'hff, k);
    ring_write(NODE_ALL, REG_BIST_CTRL, 16'h0001, 1);
    bist_longest_run();
    for (int n = 0; n < 4; n++) ring_check(n, REG_BIST_STATUS, 16'h80ff, 16'hc0ff);
    $display("[%0t] every partition reports its eight macros", $realtime);

    // core resets while done is read back to back, at each phase of the reads
    for (int k = 0; k < 8; k++) begin
      fork
        bist_poll(0, 8'hff, 10, status);
        begin
          repeat (6 + k) @(negedge ring_clk);
          core_reset(4);
        end
      join
      wait_ready();
      for (int n = 0; n <= NODE_TOP; n++) ring_check(n, REG_BIST_STATUS, 16'h0, (n == NODE_TOP) ? 16'hc003 : 16'hc0ff);
      bist_request_read(0, 8'hff, k);
    end
    $display("[%0t] BIST_STATUS read across core resets", $realtime);

    // the frame buffers, also after a core reset in the middle of a run
    bist_request_read(NODE_TOP, 8'h03, 0);
    for (int k = 0; k < 3; k++) begin
      ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0001, 1);
      cycles(200 + urand(1500));
      core_reset(4);
      wait_ready();
      ring_check(NODE_TOP, REG_BIST_STATUS, 16'h0, 16'hc003);
      bist_request_read(NODE_TOP, 8'h03, k);
    end
    $display("[%0t] the top reports both frame buffers, also after core resets in a run", $realtime);
    check_drop_counts();
  endtask

  // Tile selection of release 1.1 on one tile: numbering, selection, and the packets that a tile not selected passes
  task automatic test_select();
    bit [15:0] data;
    bit [7:0] tile;
    bit [7:0] other;
    int id;
    int ids [$];
    bit [7:0] numbers [6] = '{8'h5A, 8'hFF, 8'h7F, 8'h00, 8'h0F, 8'hA5};
    int nodes [5] = '{0, 1, 2, 3, NODE_ALL};
    int top_reads [6] = '{REG_BIST_CTRL, REG_BIST_STATUS, REG_DROP_COUNT, REG_TILE, REG_SELECT, 8'h40};
    startup();
    frm_mode = 0;
    ring_check_latency = RING_LATENCY;
    tile_model = new(lanes);

    // reset values
    tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), 16'h0000);
    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), 16'h8000);

    // number the tile, which leaves with n + 1 in byte 3
    foreach (numbers[i]) begin
      data = {8'(rand32()), numbers[i]};
      tile_check(header_of(NODE_TOP, 1), REG_TILE, data, {data[15:8], numbers[i] + 8'd1});
      tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), {8'h80, numbers[i]});
    end
    tile = numbers[5];
    other = 8'h3C;
    $display("[%0t] select: tile numbered %h", $realtime, tile);

    // select the tile by its number, then name every number one bit away, then all
    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h7F, tile}, {8'h7F, tile});
    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), {8'h00, tile});
    select_probe(0, 1, {8'h80, tile});
    for (int k = 0; k < 8; k++) begin
      data = {8'h00, tile ^ 8'(1 << k)};
      tile_check(header_of(NODE_TOP, 1), REG_SELECT, data, data);
      select_probe(k % 4, 0, {8'h80, tile});
    end
    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h80, other}, {8'h80, other});
    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), {8'h80, other});
    select_probe(3, 1, {8'h80, tile});
    $display("[%0t] select: SELECT names this tile, each tile one bit away, and all", $realtime);

    // name another tile: packets for the partitions and node 7 pass unchanged
    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, other}, {8'h00, other});
    foreach (nodes[i]) begin
      data = 16'(rand32()) | 16'h4000;
      tile_check(header_of(nodes[i], 0), urand(REG_REWRITE + 1), data, data);
      data = 16'(1500 + i);
      tile_check(header_of(nodes[i], 1), REG_TAU, data, data);
      tile_check(header_of(nodes[i], 1), 3, 16'hA55A, 16'hA55A);
      tile_check(header_of(nodes[i], 1), REG_BIST_CTRL, 16'h0001, 16'h0001);
    end

    // node 4 passes a read of every register and a BIST request
    foreach (top_reads[i]) begin
      data = 16'(rand32()) | 16'h4000;
      tile_check(header_of(NODE_TOP, 0), top_reads[i], data, data);
    end
    tile_check(header_of(NODE_TOP, 1), REG_BIST_CTRL, 16'h0001, 16'h0001);

    // headers with bits 2:0 set, and headers for nodes 5 and 6, with data bytes that look like headers
    tile_check(8'h9F, REG_TAU, 16'd2000, 16'd2000, 16'hffff, 8'h98);
    data = 16'(rand32()) | 16'h4000;
    tile_check(8'h97, REG_TAU, data, data, 16'hffff, 8'h90);
    tile_check(8'hDF, 8'hDF, 16'hDFDF, 16'hDFDF, 16'hffff, 8'hD8);
    tile_check(8'hD5, 8'hD5, 16'hD59F, 16'hD59F, 16'hffff, 8'hD0);
    tile_check(8'hEF, 8'h9F, 16'h9FDF, 16'h9FDF, 16'hffff, 8'hEF);
    tile_check(8'hE3, REG_TILE, 16'h8FF7, 16'h8FF7, 16'hffff, 8'hE3);

    // byte 3 changes only in a write to TILE of node 4
    tile_check(header_of(1, 1), REG_TILE, 16'h12FF, 16'h12FF);
    tile_check(header_of(5, 1), REG_TILE, 16'h34FF, 16'h34FF);
    tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'h56FF, 16'h56FF);
    $display("[%0t] select: a tile not selected passes every packet but TILE and SELECT writes", $realtime);

    // TILE and SELECT writes are taken and act on the next packet, sent without an idle byte
    ids.delete();
    ids.push_back(tile_post(header_of(NODE_TOP, 1), REG_TILE, {8'h5C, other}, 0));
    ids.push_back(tile_post(header_of(0, 0), REG_TAU, 16'hC3C3, 0));
    ids.push_back(tile_post(header_of(NODE_TOP, 0), REG_SELECT, 16'hC3C3, 0));
    ids.push_back(tile_post(header_of(NODE_TOP, 1), REG_TILE, {8'h5D, tile}, 0));
    ids.push_back(tile_post(header_of(3, 0), REG_TAU, 16'hC3C3, 0));
    ids.push_back(tile_post(header_of(NODE_TOP, 0), REG_SELECT, 16'hC3C3, 0));
    ids.push_back(tile_post(header_of(NODE_TOP, 1), REG_SELECT, 16'h8000, 0));
    ids.push_back(tile_post(header_of(2, 0), REG_TAU, 16'hC3C3, 0));
    ring_settle();
    if (ring_result[ids[0]] != {8'h5C, other + 8'd1} || ring_result[ids[1]] != 16'd1024 || ring_result[ids[2]] != {8'h00, other} ||
        ring_result[ids[3]] != {8'h5D, tile + 8'd1} || ring_result[ids[4]] != 16'hC3C3 || ring_result[ids[5]] != 16'hC3C3 ||
        ring_result[ids[7]] != 16'd1024)
      fail("TILE or SELECT write did not act on the packet right behind it");

    // selected again: nothing that passed reached a register or started a BIST run
    bist_longest_run();
    for (int p = 0; p < 4; p++) begin
      tile_check(header_of(p, 0), REG_TAU, 16'(rand32()), 16'd1024);
      tile_check(header_of(p, 0), 3, 16'(rand32()), setting_value(default_settings(), 3));
      tile_check(header_of(p, 0), REG_BIST_STATUS, 16'(rand32()), 16'h0000, 16'hc0ff);
    end
    tile_check(header_of(NODE_TOP, 0), REG_BIST_STATUS, 16'(rand32()), 16'h0000, 16'hc003);
    $display("[%0t] select: settings and BIST untouched by the packets passed", $realtime);

    // selected by number: bits 2:0 of a header are ignored and kept, node 5's are cleared
    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, tile}, {8'h00, tile});
    tile_check(8'h9F, REG_TAU, 16'd2000, 16'd2000, 16'hffff, 8'h9F);
    tile_check(header_of(1, 0), REG_TAU, 16'(rand32()), 16'd2000);
    tile_check(8'h93, REG_TAU, 16'(rand32()), 16'd2000, 16'hffff, 8'h93);
    tile_check(8'hDF, REG_TAU, 16'hDF00, 16'hDF00, 16'hffff, 8'hD8);
    tile_check(8'hF5, REG_TAU, 16'h1234, 16'h1234, 16'hffff, 8'hF5);
    tile_check(8'hC3, REG_TILE, 16'(rand32()), {8'h80, tile}, 16'hffff, 8'hC3);
    tile_check(header_of(NODE_TOP, 0), REG_DROP_COUNT, 16'(rand32()), 16'h0000, 16'h00ff);
    tile_check(header_of(NODE_TOP, 0), 8'h40, 16'(rand32()), 16'h0000);

    // a BIST run of the frame buffers requested while selected by number
    tile_check(header_of(NODE_TOP, 1), REG_BIST_CTRL, 16'h0001, 16'h0001);
    bist_longest_run();
    tile_model.bist_settle();
    tile_check(header_of(NODE_TOP, 0), REG_BIST_STATUS, 16'(rand32()), 16'h8000, 16'hc003);
    $display("[%0t] select: BIST of node 4 done in the tile selected by number", $realtime);

    // a ring reset returns TILE and SELECT to their reset values before the first packet it admits
    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, other}, {8'h00, other});
    ring_settle();
    ring_reset(4 + urand(3));
    tile_model.registers_reset();
    ring_settle();
    tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), 16'h0000);
    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), 16'h8000);
    tile_check(header_of(1, 0), REG_TAU, 16'(rand32()), 16'd1024);

    // ring resets in each cycle of a packet that the tile changes or passes
    for (int k = 0; k < 12; k++) begin
      tile_check(header_of(NODE_TOP, 1), REG_TILE, {8'h00, tile}, {8'h00, tile + 8'd1});
      tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, other}, {8'h00, other});
      case (k % 4)
        0: id = tile_post(header_of(k % 3, 0), REG_TAU, 16'hDFDF, 0);
        1: id = tile_post(header_of(NODE_TOP, 1), REG_TILE, 16'hDFDF, 0);
        2: id = tile_post(8'hDF, 8'hDF, 16'hDFDF, 0);
        default: id = tile_post(header_of(NODE_TOP, 0), REG_SELECT, 16'hDFDF, 0);
      endcase
      while (!ring_sent.exists(id)) @(negedge ring_clk);
      repeat (k) @(negedge ring_clk);
      ring_reset(4);
      tile_model.registers_reset();
      ring_settle();
      tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), 16'h8000);
      tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), 16'h0000);
    end
    $display("[%0t] select: TILE and SELECT reset by ring resets, also in each cycle of a packet", $realtime);
  endtask

  // Release 1.3 drop counts: counts that stop at 255, the clear at a BIST start, the store-valid bit in
  // DROP_COUNT bit 15, and reads across each change
  task automatic test_drops();
    int q;
    bit [15:0] status;
    startup();
    frm_mode = 0;
    tref_now = 16'(rand32());

    // more than 300 drops in every partition and 300 reserved words before the first marker
    drop_burst(320, 330);
    check_drop_counts();
    drop_burst(40, 40);
    check_drop_counts();
    $display("[%0t] drops: every count stops at 255 and stays there", $realtime);

    // bit 15 read around the priming marker
    marker_reads(tref_now);
    wait_frames();
    check_drop_counts();
    $display("[%0t] drops: bit 15 rises with the priming marker, %s", $realtime, read_classes());
    primed_frames(300);
    check_drop_counts();

    // a BIST run of one partition clears its count and bit 15, and drops during and after it count from 0
    q = urand(4);
    model.hold(1);
    ring_write(q, REG_BIST_CTRL, 16'h0001, 1);
    status = 16'h0;
    while (!status[14] && !status[15]) ring_read(q, REG_BIST_STATUS, status);
    model.store_lost(q);
    ring_check(q, REG_DROP_COUNT, 16'h0000);
    bist_held_events(q, 25);
    bist_finish(q, 0);
    idle(20);
    drain_words();
    check_drop_counts();
    for (int i = 0; i < 12; i++) send(partition_event(q, urand(1024), urand(4), tref_now - 16'(urand(3000))));
    idle(20);
    drain_words();
    check_drop_counts();
    $display("[%0t] drops: partition %0d counts %0d drops from its BIST run on, the others stay at 255", $realtime, q,
             model.drop_count[q]);
    primed_frames(200);
    check_drop_counts();

    // reads across a BIST start, one ahead of the request and a run of them behind it
    for (int k = 0; k < 3; k++) bist_start_reads((q + 1 + k) % 4, urand(3));
    primed_frames(200);
    check_drop_counts();
    $display("[%0t] drops: DROP_COUNT read across BIST starts, %s", $realtime, read_classes());

    // BIST of every partition requested early in a sweep: each run, and the clear of its count, waits for the sweep
    bist_in_sweep();
    primed_frames(200);
    check_drop_counts();
    $display("[%0t] drops: BIST requested in a sweep starts after it, %s", $realtime, read_classes());

    // a core reset in the middle of a sweep with events flowing
    feed_tref = tref_now + 16'd1000;
    feed_newer = 5;
    marker(tref_now + 16'd1000);
    tref_now = tref_now + 16'd1000;
    feed_on = 1;
    cycles(200 + urand(300));
    core_reset(4);
    cycles(40);
    feed_on = 0;
    drain_words();
    idle(20);
    drain_words();
    check_drop_counts();
    $display("[%0t] drops: bit 15 clear after a core reset in mid-sweep, %0d drops since", $realtime, model.drop_count[0]);

    // every node read back to back across core resets, from counts of 254, 255 and more
    for (int k = 0; k < 3; k++) core_reset_reads(k);
    $display("[%0t] drops: DROP_COUNT read across core resets, %s", $realtime, read_classes());
    primed_frames(200);
    check_drop_counts();
  endtask

  // Drop events in every partition and reserved words, while every node's DROP_COUNT is read in turn.
  // Each count only rises until it stops at 255.
  task automatic drop_burst(int events, int reserved);
    int last [5];
    bit done;
    int reads;
    for (int n = 0; n <= NODE_TOP; n++) last[n] = (n == NODE_TOP) ? model.reserved_count : model.drop_count[n];
    for (int i = 0; i < events || i < reserved; i++) begin
      if (i < events) for (int p = 0; p < 4; p++) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(5000))));
      if (i < reserved) send({2'(2 + urand(2)), 30'(rand32())});
    end
    done = 0;
    reads = 0;
    fork
      begin
        drain_words();
        idle(20);
        drain_words();
        done = 1;
      end
      while (!done) begin
        for (int n = 0; n <= NODE_TOP; n++) begin
          bit [15:0] value;
          ring_read(n, REG_DROP_COUNT, value);
          reads++;
          if (value[15:8] != 8'h00 || int'(value[7:0]) < last[n])
            fail($sformatf("node %0d DROP_COUNT reads %h after %0d", n, value, last[n]));
          last[n] = int'(value[7:0]);
        end
      end
    join
    $display("[%0t] drops: %0d events per partition and %0d reserved words dropped, %0d reads while they arrived", $realtime,
             events, reserved, reads);
  endtask

  // Read every partition's DROP_COUNT back to back and offer the priming marker while the reads pass
  task automatic marker_reads(bit [15:0] tref);
    int ids [$];
    int trigger;
    bit [15:0] value_before [4];
    bit [15:0] value_after [4];
    for (int p = 0; p < 4; p++) value_before[p] = model.drop_register(p);
    for (int i = 0; i < 16; i++) ids.push_back(ring_post(i % 4, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0));
    trigger = ids[2 + urand(4)];
    while (!ring_sent.exists(trigger)) @(negedge core_clk);
    cycles(urand(20));
    marker(tref);
    drain_words_marker();
    for (int p = 0; p < 4; p++) value_after[p] = model.drop_register(p);
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      check_change_read(i % 4, ids[i], last_marker_time, last_marker_time + MARKER_CORE_CYCLES * core_period_ns,
                        value_before[i % 4], value_after[i % 4], "the priming marker");
    end
  endtask

  // Send events for partition p while its BIST run holds its queue. None is counted before the run ends,
  // and the event port stalls once the queue is full.
  task automatic bist_held_events(int p, int events);
    bit [15:0] value;
    bit [15:0] status;
    ready_low_seen = 0;
    for (int i = 0; i < events; i++) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(3000))));
    random_events(60, tref_now, 0, 10);
    cycles(60);
    ring_read(p, REG_DROP_COUNT, value);
    ring_read(p, REG_BIST_STATUS, status);
    if (!status[14] || status[15]) fail($sformatf("BIST of node %0d ended before DROP_COUNT was read, status %h", p, status));
    else if (value != 16'h0000) fail($sformatf("node %0d DROP_COUNT reads %h while its BIST run holds its events", p, value));
    drain_words();
    if (!ready_low_seen) fail($sformatf("evt_ready stayed high while the BIST run of node %0d held its events", p));
  endtask

  // Request a BIST run of partition p between a read of its DROP_COUNT and a run of reads behind the request
  task automatic bist_start_reads(int p, int gap);
    int ids [$];
    int request;
    real change_from;
    real change_to;
    bit [15:0] value_before;
    value_before = model.drop_register(p);
    model.hold(1);
    ids.push_back(ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, gap));
    request = ring_post(p, 1, REG_BIST_CTRL, 16'h0001, 1, 16'h0001, 16'hffff, gap);
    for (int i = 0; i < 6; i++) ids.push_back(ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, urand(2)));
    ring_wait(request);
    change_from = sample_time(p, request) + 10.0;
    change_to = change_from + 10.0 * WRITE_RING_CYCLES + CLEAR_CORE_CYCLES * core_period_ns;
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      check_change_read(p, ids[i], change_from, change_to, value_before, 16'h0000, "a BIST start");
    end

    // the last reads show that the run has started
    model.store_lost(p);
    bist_held_events(p, 20);
    bist_finish(p, 0);
  endtask

  // Request BIST of every partition right after a marker and read each DROP_COUNT behind the request. Until
  // the sweep ends no run starts, so every read that samples before then returns the count and bit 15 as before.
  task automatic bist_in_sweep();
    int ids [4];
    bit [15:0] value_before [4];
    real sweep_end;
    for (int p = 0; p < 4; p++) value_before[p] = model.drop_register(p);
    tref_now = tref_now + 16'd2000;
    marker(tref_now);
    drain_words_marker();
    sweep_end = last_marker_time + (4096 / lanes) * core_period_ns;
    model.hold(1);
    void'(ring_post(NODE_ALL, 1, REG_BIST_CTRL, 16'h0001, 1, 16'h0001, 16'hffff, 0));
    for (int p = 0; p < 4; p++) ids[p] = ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0);

    // no event reaches the partitions until their runs end, so the model may finish each sweep now
    for (int p = 0; p < 4; p++) model.store_lost(p);
    for (int p = 0; p < 4; p++) begin
      ring_wait(ids[p]);
      if (sample_time(p, ids[p]) >= sweep_end) fail($sformatf("node %0d DROP_COUNT sampled after the sweep's end", p));
      check_change_read(p, ids[p], sweep_end, sweep_end + WRITE_RING_CYCLES * 10.0 + CLEAR_CORE_CYCLES * core_period_ns,
                        value_before[p], 16'h0000, "the end of the sweep");
    end
    wait_frames();
    bist_finish(NODE_ALL, 0);
    check_drop_counts();
  endtask

  // Fill the counts to 254, 255 and beyond, then read every node back to back across a core reset
  task automatic core_reset_reads(int round);
    int ids [$];
    int nodes [$];
    int trigger;
    int counts [4] = '{254, 255, 300, 254 - 60 * round};
    bit [15:0] value_before [5];
    core_reset(4);
    wait_ready();
    for (int i = 0; i < 300; i++) begin
      for (int p = 0; p < 4; p++) if (i < counts[p]) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(5000))));
      if (i < 254 + round) send({2'(2 + urand(2)), 30'(rand32())});
    end
    idle(20);
    drain_words();
    for (int p = 0; p < 4; p++) value_before[p] = model.drop_register(p);
    value_before[NODE_TOP] = model.reserved_register();
    for (int i = 0; i < 15; i++) begin
      nodes.push_back(i % 5);
      ids.push_back(ring_post(i % 5, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, urand(2)));
    end
    trigger = ids[3 + urand(6)];
    while (!ring_sent.exists(trigger)) @(negedge ring_clk);
    repeat (urand(4)) @(negedge ring_clk);
    core_reset(4);
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      check_change_read(nodes[i], ids[i], core_reset_time, core_reset_time + CLEAR_CORE_CYCLES * core_period_ns,
                        value_before[nodes[i]], 16'h0000, "a core reset");
    end
    wait_ready();
    check_drop_counts();
  endtask

  // Lanes without events across rises and falls of REWRITE_AGE
  task automatic zero_frame_check(string label);
    if (last_frame_nonzero != 0)
      fail($sformatf("%s: %0d of 16384 bytes nonzero, the first %0d", label, last_frame_nonzero, last_frame_first));
    else
      $display("[%0t] %s: all 16384 bytes 0", $realtime, label);
  endtask

  task automatic rewrite_settings(int tau, int retire, int rewrite, bit steep_table);
    settings_t defaults;
    defaults = default_settings();
    for (int i = 0; i < 16; i++) begin
      if (steep_table) ring_write(NODE_ALL, i, {8'(255 - 16 * i), 8'd16});
      else ring_write(NODE_ALL, i, {defaults.base[i], defaults.slope[i]});
    end
    ring_write(NODE_ALL, REG_TAU, 16'(tau));
    ring_write(NODE_ALL, REG_RETIRE, 16'(retire));
    ring_write(NODE_ALL, REG_REWRITE, 16'(rewrite));
    ring_settle();
    $display("[%0t] settings: tau %0d, retire %0d, rewrite %0d, %s table", $realtime, tau, retire, rewrite,
             steep_table ? "steep" : "default");
  endtask

  // Prime with a table that reads 0 from age 256 on, then retire every lane at age 356
  task automatic rewrite_prime(bit [15:0] t, string label);
    rewrite_settings(65535, 257, 256, 1);
    frame(t);
    zero_frame_check({label, ", priming frame"});
    frame(t + 16'd100);
    zero_frame_check({label, ", frame of the retire"});
  endtask

  // Events at ages around the previous and the new REWRITE_AGE of the next marker
  task automatic rewrite_events(bit [15:0] next, int previous, int current);
    for (int i = 0; i < 400; i++) begin
      int age;
      case (urand(4))
        0: age = previous - 20 + urand(40);
        1: age = current - 20 + urand(40);
        2: age = urand(previous);
        default: age = urand(current + 2000);
      endcase
      send(event_word(urand(128), urand(64), urand(2), next - 16'(age)));
    end
    for (int p = 0; p < 4; p++) begin
      for (int lane = 0; lane < 4; lane++) begin
        send(partition_event(p, 100 + lane, lane, next - 16'(previous - 1)));
        send(partition_event(p, 200 + lane, lane, next - 16'(previous)));
      end
    end
    drain_words();
  endtask

  // Events newer than the retire marker, each on its own pixel and polarity, read under the new settings
  // in the two frames after REWRITE_AGE rose, each byte against its decay value at its age
  task automatic rewrite_fresh_events(bit [15:0] t, settings_t after, string label);
    bit [31:0] words [$];
    bit taken [16384];
    int n;
    foreach (taken[i]) taken[i] = 0;
    while (words.size() < 600) begin
      int x;
      int y;
      int polarity;
      x = urand(128);
      y = urand(64);
      polarity = urand(2);
      if (!taken[(y * 128 + x) * 2 + polarity]) begin
        taken[(y * 128 + x) * 2 + polarity] = 1;
        words.push_back(event_word(x, y, polarity, t + 16'(101 + urand(599))));
      end
    end
    foreach (words[i]) send(words[i]);
    drain_words();
    for (int f = 0; f < 2; f++) begin
      bit [15:0] tref;
      int bad;
      int aged;
      string first;
      tref = t + 16'(700 + 100 * f);
      frame(tref);
      bad = 0;
      aged = 0;
      first = "";
      foreach (words[i]) begin
        bit [15:0] age;
        int index;
        int expected;
        age = tref - words[i][15:0];
        index = (int'(words[i][29:23]) + 128 * int'(words[i][22:17])) * 2 + int'(words[i][16]);
        expected = decay(after, age);
        if (age >= 16'd256) aged++;
        if (frame_byte[index] !== 8'(expected)) begin
          if (bad == 0)
            first = $sformatf(", the first at x %0d, y %0d, polarity %0d, age %0d: %0d, expected %0d", words[i][29:23],
                              words[i][22:17], words[i][16], age, frame_byte[index], expected);
          bad++;
        end
      end
      if (bad != 0) fail($sformatf("%s, frame %0d after the rise: %0d of 600 events read wrong%s", label, f + 1, bad, first));
      else $display("[%0t] %s, frame %0d after the rise: 600 events read their decay values, %0d of them at age 256 or more",
                    $realtime, label, f + 1, aged);
    end
  endtask

  // Cases A to E prime with a table that reads 0 from age 256 on and retire every lane at age 356, then
  // raise REWRITE_AGE. A, B and C check that primed and retired lanes read 0. D and E check that events that
  // were never expired read their values. Each task has one call site, so the cases run in one loop.
  task automatic test_rewrite();
    bit [15:0] t;
    settings_t after;
    string label;
    startup();
    frm_mode = 0;
    for (int c = 0; c < 5; c++) begin
      label = $sformatf("case %c", 8'd65 + 8'(c));
      if (c > 0) begin
        both_resets();
        wait_ready();
        ring_settle();
      end
      t = 16'(rand32());
      rewrite_prime(t, label);
      after = default_settings();
      if (c == 1 || c == 4) begin
        // B and E: a ring reset alone returns REWRITE_AGE to 16384
        ring_reset(c == 1 ? 4 + urand(3) : 4);
        ring_settle();
        ring_check(urand(4), REG_REWRITE, 16'd16384);
      end else begin
        // A and D: REWRITE_AGE rises to 32768 by a settings write between frames. C: it rises by less than
        // 2048, so that the retired lanes' age of 356 lies below it and must still be raised, and the default
        // table reads nonzero there at k = 16384.
        after.tau = (c == 2) ? 16'd16384 : 16'd512;
        after.retire_age = (c == 2) ? 16'd2000 : 16'd40000;
        after.rewrite_age = (c == 2) ? 16'd1024 : 16'd32768;
        rewrite_settings(after.tau, after.retire_age, after.rewrite_age, 0);
      end
      if (c < 3) begin
        frame(t + 16'd200);
        zero_frame_check($sformatf("%s, first frame after REWRITE_AGE rose to %0d", label, after.rewrite_age));
        frame(t + 16'd300);
        zero_frame_check({label, ", second frame"});
      end else begin
        rewrite_fresh_events(t, after, label);
      end

      if (c == 1) begin
        // REWRITE_AGE falls from 16384 to 4000, with a table that reads 0 from age 3328 on
        t = t + 16'd300;
        rewrite_settings(4096, 49152, 4000, 0);
        t = t + 16'd100;
        frame(t);
        zero_frame_check("REWRITE_AGE fell to 4000");
        rewrite_events(t + 16'd3000, 4000, 4000);
        t = t + 16'd3000;
        frame(t);
        t = t + 16'd5000;
        frame(t);

        // REWRITE_AGE rises from 4000 to 16384, with events whose ages straddle 4000 at the next marker
        rewrite_settings(1024, 49152, 16384, 0);
        rewrite_events(t + 16'd2000, 4000, 16384);
        t = t + 16'd2000;
        frame(t);
        $display("[%0t] frame of the straddling events: %0d of 16384 bytes nonzero", $realtime, last_frame_nonzero);
        t = t + 16'd100;
        frame(t);
        t = t + 16'd12000;
        frame(t);
        t = t + 16'd12000;
        frame(t);
        zero_frame_check("frame without events after the straddling events expired");
      end
    end
  endtask

  // Read BIST_STATUS of one node back to back, one read every 4 ring_clk cycles, from its request to its done.
  // With second_delay at 0 or more, request again that many core_clk cycles after the first read of running.
  // Reads give 0x0000 until the run starts, then running until the last requested run has ended, then done.
  task automatic bist_phase_round(int node, int second_delay, string what);
    int ids [$];
    int after;
    int polls;
    int running_reads;
    int state;
    bit [15:0] mask;
    bit [15:0] status;
    mask = (node == NODE_TOP) ? 16'hc003 : 16'hc0ff;
    model.hold(1);
    ring_write(node, REG_BIST_CTRL, 16'h0001, 1);

    // start the reads at a random ring_clk cycle, so that they meet each end of a run at every offset
    repeat (urand(4)) ring_bytes.push_back('0);
    after = -1;
    polls = 0;
    running_reads = 0;
    state = 0;
    while (after != 0 || ids.size() > 0) begin
      while (after != 0 && ids.size() < 4) ids.push_back(ring_post(node, 0, REG_BIST_STATUS, 16'h0, 0, 16'h0, 16'h0, 0));
      ring_wait(ids[0]);
      status = ring_result[ids.pop_front()] & mask;
      polls++;

      // hold each read to the state seen so far
      if (status[15] && status[14]) begin
        fail($sformatf("%s: node %0d BIST_STATUS reads %h, done and running", what, node, status));
      end else if (status[15]) begin
        if (status != 16'h8000) fail($sformatf("%s: node %0d BIST_STATUS reads %h, done with failing macros", what, node, status));
        if (state == 0) fail($sformatf("%s: node %0d BIST_STATUS reads done %h before its run was seen", what, node, status));
        state = 2;
      end else if (status[14]) begin
        if (status != 16'h4000) fail($sformatf("%s: node %0d BIST_STATUS reads %h while running", what, node, status));
        if (state == 2) fail($sformatf("%s: node %0d BIST_STATUS reads running after done, between requested runs", what, node));
        if (state == 0 && second_delay >= 0) begin
          fork
            begin
              cycles(second_delay);
              void'(ring_post(node, 1, REG_BIST_CTRL, 16'h0001, 1, 16'h0001, 16'hffff, 0));
            end
          join_none
        end
        state = 1;
        running_reads++;
      end else begin
        if (status != 16'h0000) fail($sformatf("%s: node %0d BIST_STATUS reads %h, failing macros without done", what, node, status));
        if (state == 1) fail($sformatf("%s: node %0d BIST_STATUS reads 0000 between running and done", what, node));
        if (state == 2) fail($sformatf("%s: node %0d BIST_STATUS reads 0000 after done", what, node));
      end

      // read 3 more once done is seen, and start again should running come back
      if (state == 2 && after < 0) after = 3;
      else if (state == 1) after = -1;
      else if (after > 0) after--;
      if (polls > 1200) begin
        fail($sformatf("%s: node %0d BIST not done after %0d reads, status %h", what, node, polls, status));
        after = 0;
      end
    end
    if (node < 4) model.store_lost(node);
    model.hold(0);
    $display("[%0t] %s: node %0d, ring_clk %0.4f ns, second request %0d cycles after running, %0d reads, %0d of them running",
             $realtime, what, node, ring_period_ns, second_delay, polls, running_reads);
  endtask

  // Change the ring_clk period between rounds, between 9.95 and 10.05 ns, so that every phase of the clocks is met
  task automatic ring_period_next();
    @(posedge ring_clk);
    ring_period_ns = 9.95 + 0.0001 * real'(urand(1001));
  endtask

  // BIST_STATUS read back to back: one request at partitions, a second request at partitions and at the top
  task automatic test_bistphase();
    string part;
    int rounds;
    part = "abc";
    rounds = 24;
    void'($value$plusargs("bist_case=%s", part));
    void'($value$plusargs("rounds=%d", rounds));
    startup();
    frm_mode = 0;
    tref_now = 16'(rand32());
    frame(tref_now);
    for (int i = 0; i < part.len(); i++) begin
      for (int r = 0; r < rounds; r++) begin
        int node;
        int second_delay;
        ring_period_next();
        case (part[i])
          "a": begin node = r % 4; second_delay = -1; end
          "b": begin node = r % 4; second_delay = urand(301); end
          "c": begin node = NODE_TOP; second_delay = urand(301); end
          default: begin
            fail($sformatf("unknown BIST case %s", part.substr(i, i)));
            break;
          end
        endcase
        bist_phase_round(node, second_delay, {"bistphase ", part.substr(i, i)});
      end
      $display("[%0t] bistphase: case %s, %0d rounds done", $realtime, part.substr(i, i), rounds);
    end
    ring_period_next();
    ring_period_ns = 10.0;
    primed_frames(200);
  endtask

  // After a core reset send N events of one partition and a marker as the next word, so that the marker is taken
  // in the cycle after the last drop. The first DROP_COUNT read with bit 15 set must give N.
  task automatic test_dropmark();
    int rounds;
    rounds = 12;
    void'($value$plusargs("rounds=%d", rounds));
    startup();
    frm_mode = 0;
    tref_now = 16'(rand32());
    for (int r = 0; r < rounds; r++) begin
      int p;
      int events;
      int ids [$];
      int polls;
      bit [15:0] value;
      bit found;
      ring_period_next();
      p = urand(4);
      events = 1 + urand(60);
      core_reset(4);
      wait_ready();
      for (int i = 0; i < events; i++) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(5000))));
      tref_now = tref_now + 16'd2000;
      marker(tref_now);

      // poll until bit 15 is set
      polls = 0;
      found = 0;
      while (!found || ids.size() > 0) begin
        while (!found && ids.size() < 4) ids.push_back(ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0));
        ring_wait(ids[0]);
        value = ring_result[ids.pop_front()];
        polls++;
        if (found) continue;
        if (value[14:8] != 7'd0 || int'(value[7:0]) > events)
          fail($sformatf("dropmark: node %0d DROP_COUNT reads %h with %0d events dropped", p, value, events));
        if (value[15]) begin
          found = 1;
          if (value != {1'b1, 7'd0, 8'(events)})
            fail($sformatf("dropmark: node %0d first DROP_COUNT with bit 15 reads %h, expected %h", p, value,
                           {1'b1, 7'd0, 8'(events)}));
        end
        if (polls > 400) begin
          fail($sformatf("dropmark: node %0d DROP_COUNT bit 15 never set, reads %h", p, value));
          found = 1;
        end
      end
      drain_words();
      wait_frames();
      check_drop_counts();
      $display("[%0t] dropmark: round %0d, node %0d, %0d events, ring_clk %0.4f ns, bit 15 after %0d reads", $realtime, r, p,
               events, ring_period_ns, polls);
    end
    ring_period_next();
    ring_period_ns = 10.0;
    primed_frames(200);
  endtask

  // Watchdog
  initial begin : watchdog
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Let the last frame and packets finish, and check that nothing is left over
  task automatic finish_checks();
    drain_words();
    wait_frames();
    ring_settle();
    if (beat_index != 0) fail($sformatf("frame cut short at beat %0d", beat_index));
    cycles(50);
    if (frm_valid === 1'b1) fail("frame beat sent with no marker");
  endtask

  // End one test and start the next from a new model, with the settings at their defaults
  task automatic restart_for(string next_test);
    finish_checks();
    $display("[%0t] %s: ends with %0d errors, %s follows", $realtime, test_name, errors, next_test);
    model = new();
    for (int p = 0; p < 4; p++) begin
      shadow[p] = default_settings();
      changed[p] = 0;
    end
    test_name = next_test;
  endtask

  // Run selection
  string tests [$];

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    scan_running = $test$plusargs("scan_clk");
    ring_trace = $test$plusargs("ring_trace");
    bist_rise_reads = $test$plusargs("bist_rise_reads");
    void'($value$plusargs("first_packet_delay=%d", first_packet_delay));
    rng = rng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(rand32());
    model = new();
    for (int p = 0; p < 4; p++) begin
      shadow[p] = default_settings();
      changed[p] = 0;
    end
    $display("tsa_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

    // The design's bench holds at most 12 runs, so prime, bist and drops each go on with a second test of their own
    // subject after a fresh start. Each test has one call site, because the simulator copies a task into every caller.
    tests = {test_name};
    case (test_name)
      "prime": tests.push_back("rewrite");
      "bist": tests.push_back("bistphase");
      "drops": tests.push_back("dropmark");
      default: ;
    endcase
    foreach (tests[i]) begin
      if (i > 0) restart_for(tests[i]);
      case (tests[i])
        "workload": test_workload();
        "ordering": test_ordering();
        "decay": test_decay();
        "resets": test_resets();
        "prime": test_prime();
        "bist": test_bist();
        "stalls": test_stalls();
        "ring": test_ring();
        "random": test_random();
        "bistfail": test_bistfail();
        "select": test_select();
        "drops": test_drops();
        "rewrite": test_rewrite();
        "bistphase": test_bistphase();
        "dropmark": test_dropmark();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    finish_checks();

    $display("tsa_tb: %0d frames, %0d beats, %0d words, %0d ring packets, %0d events (%0d either side of a read), %0d of %0d bytes loose, %0d value sets widened",
             frames_checked, beats_total, words_accepted, ring_packets, model.events_seen, model.events_ambiguous,
             model.slots_loose, model.slots_checked, model.wild_sets);
    $display("tsa_tb: %0d errors at %0t", errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
