// Scan shift and capture test of the tile netlist

`timescale 1ns / 1ps

module tsa_scan_tb;

  `include "tsa_scan_chains.svh"

  localparam real PERIOD = 5.0;
  localparam real SAMPLE = 4.9;
  localparam int GROUPS = 5;
  localparam int FLUSH_EXTRA = 100;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [31:0] evt_data = '0;
  logic frm_valid;
  logic frm_ready = 1'b1;
  logic [127:0] frm_data;
  logic frm_last;
  logic [7:0] ring_din = '0;
  logic [7:0] ring_dout;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] FAIL %s", $realtime, text);
    $error("%s", text);
  endfunction

  // Group clocks at the mode multiplexers (core 0 to 4, ring 5 to 9) and at one flop of each group
  `include "tsa_scan_probes.svh"

  wire [2*GROUPS-1:0] group_clock = {
    dut.\u_test_clocks.g_mode_mux[4].u_ring_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[3].u_ring_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[2].u_ring_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[1].u_ring_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[0].u_ring_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[4].u_core_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[3].u_core_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[2].u_core_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[1].u_core_mux.u_mux .Y,
    dut.\u_test_clocks.g_mode_mux[0].u_core_mux.u_mux .Y
  };

  wire [GROUPS-1:0] flop_clock = {probe_group_4, probe_group_3, probe_group_2, probe_group_1, probe_group_0};

  // Count the rising edges of every group clock in each scan_clk period
  real period_start = 0.0;
  bit period_pulse = 0;
  string period_name = "start";
  int clock_edges [2*GROUPS];
  real clock_edge_at [2*GROUPS];
  int flop_edges [GROUPS];
  real flop_edge_at [GROUPS];

  for (genvar index = 0; index < 2 * GROUPS; index++) begin : g_clock_monitor
    always @(posedge group_clock[index]) begin
      clock_edges[index]++;
      clock_edge_at[index] = $realtime - period_start;
    end
  end

  for (genvar index = 0; index < GROUPS; index++) begin : g_flop_monitor
    always @(posedge flop_clock[index]) begin
      flop_edges[index]++;
      flop_edge_at[index] = $realtime - period_start;
    end
  end

  // Stagger seen at the flops, per group, over the shift and capture periods
  real shift_reference [GROUPS];
  real shift_at_min [GROUPS];
  real shift_at_max [GROUPS];
  real capture_at [GROUPS];
  int shift_periods = 0;
  real stagger_limit_ns = 0.4;
  bit check_stagger = 0;

  function automatic void close_period();
    int expected;
    expected = period_pulse ? 1 : 0;
    for (int index = 0; index < 2 * GROUPS; index++) begin
      if (clock_edges[index] != expected) begin
        fail($sformatf("spurious edge: %s clock of group %0d rose %0d times in the %s period at %0.3f ns (expected %0d)",
                       index < GROUPS ? "core" : "ring", index % GROUPS, clock_edges[index], period_name,
                       clock_edge_at[index], expected));
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (flop_edges[group] != expected)
        fail($sformatf("spurious edge: a flop of group %0d was clocked %0d times in the %s period (expected %0d)",
                       group, flop_edges[group], period_name, expected));
    end
    if (period_pulse && period_name == "shift") begin
      for (int group = 0; group < GROUPS; group++) begin
        if (shift_periods > 0 && flop_edges[group] == 1 && (flop_edge_at[group] < shift_reference[group] - 0.05 ||
                                                            flop_edge_at[group] > shift_reference[group] + 0.05))
          fail($sformatf("spurious edge: a flop of group %0d shifted %0.3f ns into the period, against %0.3f ns before",
                         group, flop_edge_at[group], shift_reference[group]));
        if (shift_periods == 0) shift_reference[group] = flop_edge_at[group];
        if (shift_periods == 0 || flop_edge_at[group] < shift_at_min[group]) shift_at_min[group] = flop_edge_at[group];
        if (shift_periods == 0 || flop_edge_at[group] > shift_at_max[group]) shift_at_max[group] = flop_edge_at[group];
      end
      shift_periods++;
    end
    if (period_pulse && period_name == "capture") begin
      for (int group = 0; group < GROUPS; group++) capture_at[group] = flop_edge_at[group];
    end
    clock_edges = '{default: 0};
    flop_edges = '{default: 0};
  endfunction

  // One scan_clk period: an optional pulse, the next scan_in bits (at the falling edge unless told),
  // an optional scan_en change, and scan_out sampled just before the period ends
  real scan_in_at = PERIOD / 2;
  logic [SCAN_CHAINS-1:0] next_in = '0;
  logic [SCAN_CHAINS-1:0] sampled;

  task automatic period(string name, bit pulse, real change_at = -1.0, bit change_to = 1'b0);
    close_period();
    period_start = $realtime;
    period_pulse = pulse;
    period_name = name;
    fork
      begin
        scan_clk = pulse;
        #(PERIOD / 2);
        scan_clk = 1'b0;
      end
      begin
        #(scan_in_at);
        scan_in = next_in;
      end
      begin
        if (change_at >= 0.0) begin
          #(change_at);
          scan_en = change_to;
        end
      end
      begin
        #(SAMPLE);
        sampled = scan_out;
      end
    join
    #(PERIOD - SAMPLE);
  endtask

  // Per-chain patterns: the bits shifted in and the bits seen at scan_out after each pulse
  bit pattern_in [SCAN_CHAINS][$];
  logic pattern_out [SCAN_CHAINS][$];
  logic captured [SCAN_CHAINS][$];

  task automatic shift(string name, int pulses, bit record_capture = 0);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      pattern_in[chain].delete();
      pattern_out[chain].delete();
      if (record_capture) begin
        captured[chain].delete();
        captured[chain].push_back(sampled[chain]);
      end
    end
    for (int cycle = 0; cycle < pulses; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        next_in[chain] = $urandom_range(1);
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) pattern_in[chain].push_back(scan_in[chain]);
      period(name, 1'b1);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) pattern_out[chain].push_back(sampled[chain]);
    end
  endtask

  // A chain of length L delivers the bit shifted in before pulse k after pulse k + L - 1
  function automatic bit delivers(int chain, int length, bit inverts, int settle = 0);
    for (int cycle = length - 1 + settle; cycle < pattern_out[chain].size(); cycle++) begin
      if (pattern_out[chain][cycle] !== (pattern_in[chain][cycle - length + 1] ^ inverts)) return 0;
    end
    return 1;
  endfunction

  task automatic check_chains(string phase);
    int good;
    good = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (delivers(chain, SCAN_LENGTH[chain], SCAN_INVERTS[chain])) begin
        good++;
        continue;
      end
      begin
        bit found;
        found = 0;
        for (int length = 1; length + 32 <= pattern_out[chain].size() && !found; length++) begin
          for (int inverts = 0; inverts < 2 && !found; inverts++) begin
            if (delivers(chain, length, inverts, 8)) begin
              found = 1;
              fail($sformatf("chain %0d (%s): delivers the pattern after %0d flops %s, expected %0d flops %s",
                             chain, phase, length, inverts ? "inverted" : "true", SCAN_LENGTH[chain],
                             SCAN_INVERTS[chain] ? "inverted" : "true"));
            end
          end
        end
        if (!found) begin
          int unknown;
          int ones;
          unknown = 0;
          ones = 0;
          for (int cycle = 0; cycle < pattern_out[chain].size(); cycle++) begin
            if ($isunknown(pattern_out[chain][cycle])) unknown++;
            else if (pattern_out[chain][cycle]) ones++;
          end
          fail($sformatf("chain %0d (%s): delivers no shifted copy of the pattern (%0d of %0d bits unknown, %0d ones)",
                         chain, phase, unknown, pattern_out[chain].size(), ones));
        end
      end
    end
    $display("[%0t] %s: %0d of %0d chains deliver the pattern with the traced length and parity", $realtime, phase, good,
             SCAN_CHAINS);
  endtask

  // Captured bit m left the flop at position L - m, counted from scan_in, whose group the tracer gives
  task automatic check_capture();
    int unknown;
    int changed [GROUPS];
    int bits [GROUPS];
    int total;
    total = 0;
    changed = '{default: 0};
    bits = '{default: 0};
    unknown = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length;
      int position;
      int group;
      length = SCAN_LENGTH[chain];
      for (int index = 0; index < length - 1; index++) captured[chain].push_back(pattern_out[chain][index]);
      for (int index = 0; index < length; index++) begin
        bit loaded;
        position = length - index;
        group = SCAN_GROUPS[chain][position - 1] - "0";
        loaded = loaded_bit(chain, index);
        bits[group]++;
        total++;
        if ($isunknown(captured[chain][index])) begin
          unknown++;
          if (unknown <= 10)
            fail($sformatf("capture: chain %0d flop %0d of %0d (group %0d) holds an unknown value", chain, position,
                           length, group));
        end else if (captured[chain][index] !== loaded) begin
          changed[group]++;
        end
      end
    end
    if (unknown > 10) fail($sformatf("capture: %0d captured values unknown in all", unknown));
    for (int group = 0; group < GROUPS; group++) begin
      $display("[%0t] capture: group %0d changed %0d of %0d flops", $realtime, group, changed[group], bits[group]);
      if (changed[group] == 0) fail($sformatf("capture: no flop of group %0d took a new value", group));
    end
    $display("[%0t] capture: %0d flops read back, %0d unknown", $realtime, total, unknown);
  endtask

  // Bit that captured index m would show had the capture pulse not acted
  bit loaded_pattern [SCAN_CHAINS][$];

  function automatic bit loaded_bit(int chain, int index);
    int count;
    count = loaded_pattern[chain].size();
    return loaded_pattern[chain][count - SCAN_LENGTH[chain] + index] ^ SCAN_INVERTS[chain];
  endfunction

  // Shift, capture, shift out
  initial begin : run
    string r7;
    int longest;
    int pulses;
    bit full;
    real first_at;
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
    if ($value$plusargs("stagger_ps=%f", stagger_limit_ns)) begin
      stagger_limit_ns = stagger_limit_ns / 1000.0;
      check_stagger = stagger_limit_ns > 0.0;
    end
    if (!$value$plusargs("r7=%s", r7)) r7 = "";
    void'($value$plusargs("scan_in_at=%f", scan_in_at));
    pulses = longest + FLUSH_EXTRA;
    void'($value$plusargs("shift_pulses=%d", pulses));
    full = pulses >= longest + 16;
    $display("[%0t] scan: %0d chains of %0d flops at most, test_mode high, scan_clk period %0.1f ns", $realtime,
             SCAN_CHAINS, longest, PERIOD);
    $display("[%0t] scan: scan_in changes %0.2f ns after the rising edge of scan_clk", $realtime, scan_in_at);
    if (!full) fail($sformatf("scan: %0d pulses a pattern, too few to compare the chains and the capture", pulses));

    // Settle in shift mode without pulses
    repeat (4) period("idle", 1'b0);

    // Flush a random pattern through every chain
    shift("shift", pulses);
    if (full) check_chains("flush");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) loaded_pattern[chain] = pattern_in[chain];

    // Leave shift in the second half of an empty period, and leave the next period empty too
    if (r7 == "early") begin
      $display("[%0t] R7 case: scan_en falls 1.0 ns into the last shift pulse", $realtime);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        loaded_pattern[chain].push_back(scan_in[chain]);
        next_in[chain] = $urandom_range(1);
      end
      period("shift", 1'b1, 1.0, 1'b0);
    end else begin
      period("empty", 1'b0, 0.75 * PERIOD, 1'b0);
    end
    period("empty", 1'b0);

    // Capture once, then return to shift in the allowed window
    period("capture", 1'b1);
    if (r7 == "late") begin
      $display("[%0t] R7 case: scan_en rises 5.0 ns after the capture edge", $realtime);
      period("empty", 1'b0, 0.0, 1'b1);
    end else begin
      period("empty", 1'b0, 0.75 * PERIOD, 1'b1);
    end
    period("empty", 1'b0);

    // Shift the captured values out while a new pattern goes in
    shift("shift", pulses, 1);
    if (full) begin
      check_capture();
      check_chains("unload");
    end
    repeat (2) period("idle", 1'b0);
    close_period();

    // Report the group edges seen at the flops
    first_at = shift_at_min[0];
    for (int group = 0; group < GROUPS; group++) begin
      $display("[%0t] stagger: group %0d shift edge %0.3f to %0.3f ns after scan_clk, capture edge %0.3f ns", $realtime,
               group, shift_at_min[group], shift_at_max[group], capture_at[group]);
    end
    for (int group = 1; group < GROUPS; group++) begin
      real step;
      step = shift_at_min[group] - shift_at_max[group - 1];
      $display("[%0t] stagger: group %0d to %0d at least %0.0f ps", $realtime, group - 1, group, 1000.0 * step);
      if (check_stagger && step < stagger_limit_ns)
        fail($sformatf("stagger: group %0d shifts %0.0f ps after group %0d, less than %0.0f ps", group,
                       1000.0 * step, group - 1, 1000.0 * stagger_limit_ns));
    end
    if (!check_stagger) $display("[%0t] stagger: not checked in this run", $realtime);

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #(40000.0 * PERIOD);
    fail("watchdog: the run did not end");
    $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
