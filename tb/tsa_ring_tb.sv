// Testbench of three tiles on one ring

`timescale 1ns / 1ps

module tsa_ring_tb;
  import tsa_ref_model::*;

  localparam int TILES = 3;
  localparam int CHAIN_CYCLES = TILES * RING_TILE_CYCLES;
  localparam int NODE_TOP = 4;
  localparam int NODE_NONE = 5;
  localparam int NODE_SPARE = 6;
  localparam int NODE_ALL = 7;
  localparam int REG_TABLE5 = 8'h05;
  localparam int REG_TAU = 8'h10;
  localparam int REG_RETIRE = 8'h11;
  localparam int REG_REWRITE = 8'h12;
  localparam int REG_BIST_CTRL = 8'h18;
  localparam int REG_BIST_STATUS = 8'h19;
  localparam int REG_DROP_COUNT = 8'h1A;
  localparam int REG_ID = 8'h1B;
  localparam int REG_TILE = 8'h1C;
  localparam int REG_SELECT = 8'h1D;
  localparam int SELECT_ALL = -1;
  localparam bit [15:0] TAU_DEFAULT = 16'd1024;

  // Ports, with ring[k] on ring_din of tile k and ring[k + 1] on its ring_dout
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [TILES-1:0] alone_rst_n = '1;
  logic [7:0] ring_din = 8'h00;
  wire [7:0] ring [TILES + 1];
  wire [TILES-1:0] tile_rst_n;
  wire [TILES-1:0] evt_ready;
  wire [TILES-1:0] frm_valid;
  wire [TILES-1:0] frm_last;
  wire [127:0] frm_data [TILES];
  wire [39:0] scan_out [TILES];

  assign ring[0] = ring_din;

  for (genvar k = 0; k < TILES; k++) begin : tile
    assign tile_rst_n[k] = ring_rst_n & alone_rst_n[k];

    tsa_tile dut (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .evt_valid  (1'b0),
      .evt_ready  (evt_ready[k]),
      .evt_data   (32'h0),
      .frm_valid  (frm_valid[k]),
      .frm_ready  (1'b1),
      .frm_data   (frm_data[k]),
      .frm_last   (frm_last[k]),
      .ring_clk   (ring_clk),
      .ring_rst_n (tile_rst_n[k]),
      .ring_din   (ring[k]),
      .ring_dout  (ring[k + 1]),
      .scan_clk   (1'b0),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (40'h0),
      .scan_out   (scan_out[k])
    );
  end

  // Run options
  string test_name = "enumerate";
  int seed = 1;
  bit short_run = 0;
  bit ring_trace = 0;
  real core_period_ns = 0.909;
  real limit_us = 150.0;

  tsa_ring_chain model;
  int errors = 0;
  int lanes = 0;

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

  initial begin : ring_clock
    #3.7;
    forever begin
      #5.0;
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
    end
  end

  // Ring driver: one byte per falling edge, sampled at the next rising edge
  ring_byte_t ring_bytes [$];
  ring_byte_t driven = {8'h00, 8'hff, 32'd0, 2'd0};
  logic [7:0] seen [TILES];
  int next_packet = 1;
  longint rcycle = 0;

  always @(negedge ring_clk) begin : ring_driver
    for (int k = 0; k < TILES; k++) seen[k] = ring[k + 1];
    driven = (ring_bytes.size() > 0) ? ring_bytes.pop_front() : ring_idle();
    ring_din = driven.value;
  end

  // Ring monitor: every byte on every ring_dout against the model, and the packets back from the last tile
  typedef struct {
    bit [7:0] bytes [4];
    longint cycle;
    int packet;
  } returned_t;

  longint ring_sent [int];
  bit [15:0] ring_result [int];
  bit ring_done [int];
  returned_t returned [$];
  int frame_state = 0;
  returned_t frame;
  longint bytes_checked = 0;
  longint packets_back = 0;
  int ambiguous_seen = 0;

  always @(posedge ring_clk) begin : ring_monitor
    bit [31:0] low;
    rcycle++;
    low = '0;
    for (int k = 0; k < TILES; k++) low[k] = tile_rst_n[k] !== 1'b1;
    if (driven.packet != 0 && driven.position == 0) ring_sent[int'(driven.packet)] = rcycle;
    model.step(driven, low);
    if (ring_trace && (driven.value != 0 || seen[TILES - 1] != 0))
      $display("[%0t] ring %0d din %h dout %h %h %h", $realtime, rcycle, driven.value, seen[0], seen[1], seen[2]);

    // every byte, and with it the latency of every tile
    for (int k = 0; k < TILES; k++) begin
      ring_byte_t e;
      e = model.out[k];
      if (e.care != 0) bytes_checked++;
      if ($isunknown(seen[k] & e.care) || ((seen[k] ^ e.value) & e.care) != 0)
        fail($sformatf("ring_dout of tile %0d is %h in ring cycle %0d, expected %h (mask %h, byte %0d of packet %0d)",
                       k, seen[k], rcycle, e.value, e.care, e.position, e.packet));
    end
    if (model.ambiguous() != ambiguous_seen) begin
      ambiguous_seen = model.ambiguous();
      fail($sformatf("the model cannot predict ring cycle %0d: %s", rcycle,
                     model.tiles[0].ambiguous_text != "" ? model.tiles[0].ambiguous_text :
                     model.tiles[1].ambiguous_text != "" ? model.tiles[1].ambiguous_text : model.tiles[2].ambiguous_text));
    end
    if (frm_valid !== '0 && core_rst_n === 1'b1 && rcycle > 10) fail($sformatf("frm_valid is %b with no event sent", frm_valid));

    // packets as they leave the last tile
    if (low[TILES - 1]) begin
      frame_state = 0;
    end else if (frame_state == 0) begin
      if (seen[TILES - 1][7] === 1'b1) begin
        frame.bytes[0] = seen[TILES - 1];
        frame.cycle = rcycle;
        frame.packet = (model.out[TILES - 1].position == 0) ? int'(model.out[TILES - 1].packet) : 0;
        frame_state = 1;
      end
    end else begin
      frame.bytes[frame_state] = seen[TILES - 1];
      frame_state = (frame_state + 1) % 4;
      if (frame_state == 0) packet_back();
    end
  end

  function automatic void packet_back();
    int id;
    id = frame.packet;
    packets_back++;
    returned.push_back(frame);
    if (id != 0) begin
      if (frame.cycle - ring_sent[id] != CHAIN_CYCLES)
        fail($sformatf("packet %0d returned %0d ring cycles after it was sent", id, frame.cycle - ring_sent[id]));
      ring_result[id] = {frame.bytes[2], frame.bytes[3]};
      ring_done[id] = 1;
    end
  endfunction

  // Packets
  function automatic int ring_post(int node, bit write, int address, bit [15:0] data, int gap = 0, bit [2:0] low_bits = 3'b000);
    ring_byte_t b;
    bit [7:0] bytes [4];
    int id;
    id = next_packet++;
    bytes[0] = {1'b1, 3'(node), write, low_bits};
    bytes[1] = 8'(address);
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    ring_done[id] = 0;
    for (int i = 0; i < 4; i++) begin
      b.value = bytes[i];
      b.care = 8'hff;
      b.packet = 32'(id);
      b.position = 2'(i);
      ring_bytes.push_back(b);
    end
    idle(gap);
    return id;
  endfunction

  function automatic void idle(int n);
    repeat (n) ring_bytes.push_back(ring_idle());
  endfunction

  task automatic ring_wait(int id);
    int guard;
    guard = 0;
    while (!ring_done[id]) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("packet %0d sent in ring cycle %0d never returned", id, ring_sent.exists(id) ? ring_sent[id] : -1));
        ring_done[id] = 1;
        ring_result[id] = 16'h0;
      end
    end
  endtask

  task automatic ring_read(int node, int address, output bit [15:0] data);
    int id;
    id = ring_post(node, 0, address, 16'(rand32()), urand(2));
    ring_wait(id);
    data = ring_result[id];
  endtask

  task automatic ring_write(int node, int address, bit [15:0] data);
    int id;
    id = ring_post(node, 1, address, data, urand(2));
    ring_wait(id);
  endtask

  // A read whose value the test states itself, on top of the model's check of every byte
  task automatic expect_read(int node, int address, bit [15:0] expected, bit [15:0] mask = 16'hffff);
    bit [15:0] data;
    ring_read(node, address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("node %0d register %h reads %h, expected %h (mask %h)", node, address, data, expected, mask));
  endtask

  // A read that no tile answers comes back as it was sent
  task automatic expect_unanswered(int node, int address);
    int id;
    bit [15:0] data;
    data = 16'(rand32());
    id = ring_post(node, 0, address, data, urand(2));
    ring_wait(id);
    if (ring_result[id] != data) fail($sformatf("read of node %0d register %h sent with %h came back with %h, which no tile should answer",
                                                node, address, data, ring_result[id]));
  endtask

  // Wait until no byte is queued or inside any tile
  task automatic ring_quiet();
    int guard;
    bit busy;
    guard = 0;
    busy = 1;
    while (busy) begin
      @(negedge ring_clk);
      #0.1;
      busy = ring_bytes.size() > 0 || driven.value != 8'h00 || frame_state != 0;
      for (int k = 0; k < TILES; k++) if (!model.tiles[k].quiet(RING_TILE_CYCLES)) busy = 1;
      guard++;
      if (guard > 1000) begin
        fail("ring never went idle");
        busy = 0;
      end
    end
  endtask

  // Tile selection
  int number [TILES];

  task automatic select(int n);
    ring_write(NODE_TOP, REG_SELECT, (n < 0) ? 16'h8000 : 16'(n & 255));
  endtask

  task automatic select_tile(int k);
    select(number[k]);
  endtask

  // Number the tiles from first, and check that the packet returns with first plus the number of tiles
  task automatic enumerate(int first, bit [7:0] high = 8'h00);
    int id;
    id = ring_post(NODE_TOP, 1, REG_TILE, {high, 8'(first)}, urand(2));
    ring_wait(id);
    if (ring_result[id] != {high, 8'(first + TILES)})
      fail($sformatf("enumeration from %0d returned %h, expected %h", first, ring_result[id], {high, 8'(first + TILES)}));
    for (int k = 0; k < TILES; k++) number[k] = (first + k) & 255;
    $display("[%0t] enumerated from %0d, packet back with %0d", $realtime, first, ring_result[id][7:0]);
  endtask

  // Wait out the request crossing, the longest run and the status crossing
  task automatic bist_longest_run();
    repeat (2010) @(negedge core_clk);
    repeat (6) @(negedge ring_clk);
    model.bist_settle();
  endtask

  // Resets

  // Reset of every tile, held for length cycles from a point away from any edge, then the packet given
  // with its header at the third rising edge after ring_rst_n rises and idle bytes before it
  task automatic ring_reset_all(int length, bit [7:0] first [4]);
    real offset;
    @(negedge ring_clk);
    offset = 0.2 + urand(4000) / 1000.0;
    #(offset);
    ring_rst_n = 1'b0;
    ring_bytes.delete();
    #(length * 10.0 - offset - 0.1);
    idle(2);
    send_bytes(first);
    #(offset + 0.1);
    ring_rst_n = 1'b1;
    $display("[%0t] ring reset of every tile ends after ring cycle %0d", $realtime, rcycle);
  endtask

  function automatic int send_bytes(bit [7:0] bytes [4]);
    ring_byte_t b;
    int id;
    id = next_packet++;
    ring_done[id] = 0;
    for (int i = 0; i < 4; i++) begin
      b.value = bytes[i];
      b.care = 8'hff;
      b.packet = 32'(id);
      b.position = 2'(i);
      ring_bytes.push_back(b);
    end
    return id;
  endfunction

  // Reset tile k alone: its ring_rst_n falls after rising edge fall and rises after rising edge rise
  task automatic alone_reset(int k, longint fall, longint rise);
    real offset;
    offset = 0.2 + urand(4000) / 1000.0;
    while (rcycle < fall) @(negedge ring_clk);
    #(offset);
    alone_rst_n[k] = 1'b0;
    while (rcycle < rise) @(negedge ring_clk);
    #(offset);
    alone_rst_n[k] = 1'b1;
    number[k] = 0;
    $display("[%0t] tile %0d reset alone in ring cycles %0d to %0d", $realtime, k, fall + 1, rise);
  endtask

  // Reset tile k alone for length cycles on a quiet ring, with the packet given reaching its ring_din at the
  // third rising edge after its reset ends. Returns the packet's number.
  task automatic alone_reset_then(int k, int length, bit [7:0] first [4], output int id);
    longint start;
    longint fall;
    longint rise;
    longint header;
    ring_quiet();
    start = rcycle;
    fall = start + 2 + RING_TILE_CYCLES * k + urand(3);
    rise = fall + length;
    header = rise + 3 - RING_TILE_CYCLES * k;
    idle(int'(header - start - 2));
    id = send_bytes(first);
    alone_reset(k, fall, rise);
  endtask

  // Start of every run
  task automatic startup();
    bit [15:0] id;
    int guard;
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
    guard = 0;
    while (evt_ready !== '1) begin
      @(negedge core_clk);
      guard++;
      if (guard > 5000) begin
        fail($sformatf("evt_ready is %b after the core reset", evt_ready));
        break;
      end
    end
    repeat (4) @(negedge ring_clk);

    // every tile answers reads at reset, so the last one's ID comes back
    ring_read(0, REG_ID, id);
    lanes = int'(id[11:8]);
    if (lanes < 2 || lanes > 8) begin
      fail($sformatf("ID register gives %0d lanes", lanes));
      lanes = 4;
    end
    foreach (model.tiles[k]) model.tiles[k].lanes = lanes;
    for (int p = 0; p < 4; p++) expect_read(p, REG_ID, {4'h0, 4'(lanes), 6'h0, 2'(p)}, 16'h0f03);
    for (int k = 0; k < TILES; k++) number[k] = 0;
    $display("[%0t] %s: reset done, %0d lanes", $realtime, test_name, lanes);
  endtask

  // Enumeration
  task automatic test_enumerate();
    int id;
    startup();

    // reset values, with every tile selected so that the last one answers
    expect_read(NODE_TOP, REG_TILE, 16'h0000);
    expect_read(NODE_TOP, REG_SELECT, 16'h8000);

    enumerate(0);
    expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(TILES - 1));
    for (int k = 0; k < TILES; k++) begin
      select_tile(k);
      expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(k));
      expect_read(NODE_TOP, REG_SELECT, 16'(k));
    end

    // a number that no tile has leaves reads unanswered
    select(TILES + 4);
    expect_unanswered(NODE_TOP, REG_TILE);
    expect_unanswered(0, REG_TAU);
    expect_unanswered(NODE_TOP, REG_BIST_STATUS);

    // every tile takes a TILE write whatever the selection, and the numbers wrap at 256
    enumerate(254, 8'hA5);
    select(255);
    expect_read(NODE_TOP, REG_TILE, 16'h80FF);
    select(0);
    expect_read(NODE_TOP, REG_TILE, 16'h8000);
    select(254);
    expect_read(NODE_TOP, REG_TILE, 16'h80FE);
    expect_read(NODE_TOP, REG_SELECT, 16'h00FE);
    select(1);
    expect_unanswered(NODE_TOP, REG_TILE);

    // enumerations and reads back to back
    id = ring_post(NODE_TOP, 1, REG_TILE, 16'h0010, 0);
    void'(ring_post(NODE_TOP, 0, REG_TILE, 16'h1234, 0));
    void'(ring_post(NODE_TOP, 1, REG_SELECT, 16'h0011, 0));
    void'(ring_post(NODE_TOP, 0, REG_TILE, 16'h5678, 0));
    void'(ring_post(NODE_TOP, 1, REG_TILE, 16'h0020, 0));
    void'(ring_post(NODE_TOP, 0, REG_TILE, 16'h9abc, 0));
    ring_quiet();
    for (int k = 0; k < TILES; k++) number[k] = 8'h20 + k;
    select(SELECT_ALL);
    expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(8'h20 + TILES - 1));
    enumerate(0);
    for (int k = 0; k < TILES; k++) begin
      select_tile(k);
      expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(k));
    end
  endtask

  // Reads and writes of each tile alone
  task automatic test_alone();
    int node [TILES];
    startup();
    enumerate(0);
    for (int k = 0; k < TILES; k++) begin
      node[k] = urand(4);
      select_tile(k);
      ring_write(node[k], REG_TAU, 16'(2000 + 100 * k));
      ring_write(k, REG_TABLE5, 16'(16'h5A00 + k));
      ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0000);
      expect_read(NODE_TOP, REG_DROP_COUNT, 16'h0000, 16'h00ff);
      expect_read(NODE_TOP, REG_BIST_STATUS, 16'h0000, 16'hc003);
      expect_read(NODE_TOP, 8'h40, 16'h0000);
      expect_read(k, REG_DROP_COUNT, 16'h0000, 16'h00ff);
    end
    $display("[%0t] each tile written alone", $realtime);

    // each tile's values read from every tile
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      for (int k = 0; k < TILES; k++) begin
        expect_read(node[k], REG_TAU, (k == j) ? 16'(2000 + 100 * k) : (node[j] == node[k]) ? 16'(2000 + 100 * j) : TAU_DEFAULT);
        expect_read(k, REG_TABLE5, (k == j) ? 16'(16'h5A00 + k) : {8'd21, 8'd8});
      end
      expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(j));
      for (int p = 0; p < 4; p++) expect_read(p, REG_RETIRE, 16'd49152);
    end
    $display("[%0t] each tile read alone", $realtime);

    // writes of every register in one tile, back to back, then read back in that tile
    select_tile(1);
    for (int a = 0; a <= REG_REWRITE; a++) void'(ring_post(3, 1, a, 16'(rand32()), 0));
    ring_quiet();
    for (int a = 0; a <= REG_REWRITE; a++) void'(ring_post(3, 0, a, 16'(rand32()), 0));
    ring_quiet();
  endtask

  // SELECT all and writes to every partition
  task automatic test_broadcast();
    startup();
    enumerate(0);
    select_tile(1);
    ring_write(NODE_ALL, REG_TAU, 16'd1111);
    select(SELECT_ALL);
    ring_write(NODE_ALL, REG_TABLE5, 16'h1234);
    ring_write(NODE_ALL, REG_REWRITE, 16'd12000);
    expect_unanswered(NODE_ALL, REG_TAU);
    ring_write(2, REG_TAU, 16'd2222);
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      for (int p = 0; p < 4; p++) begin
        expect_read(p, REG_TAU, (p == 2) ? 16'd2222 : (j == 1) ? 16'd1111 : TAU_DEFAULT);
        expect_read(p, REG_TABLE5, 16'h1234);
        expect_read(p, REG_REWRITE, 16'd12000);
      end
    end

    // with every tile selected the last one answers
    select(SELECT_ALL);
    expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(TILES - 1));
    expect_read(1, REG_TAU, TAU_DEFAULT);
  endtask

  // BIST started in one tile, with the status read from each
  task automatic test_bist_one();
    bit [15:0] status;
    int polls;
    real requested;
    startup();
    enumerate(0);
    select_tile(1);
    ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0001);
    requested = $realtime;

    // the selected tile's run, polled until done, after which done stays set with no further run
    status = 16'h0000;
    polls = 0;
    while (!status[15]) begin
      ring_read(NODE_TOP, REG_BIST_STATUS, status);
      polls++;
      if ($realtime - requested > 2008 * core_period_ns + 30.0 + 2 * 400.0) begin
        fail($sformatf("BIST of tile 1 not done %0.1f ns after its request, status %h", $realtime - requested, status));
        break;
      end
    end
    $display("[%0t] BIST of tile 1 done after %0d polls, status %h", $realtime, polls, status);
    model.bist_settle();
    while ($realtime - requested < 2 * 2010 * core_period_ns) expect_read(NODE_TOP, REG_BIST_STATUS, 16'h8000, 16'hc003);

    // a partition of the same tile
    ring_write(2, REG_BIST_CTRL, 16'h0001);
    bist_longest_run();
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      expect_read(NODE_TOP, REG_BIST_STATUS, (j == 1) ? 16'h8000 : 16'h0000, 16'hc003);
      for (int p = 0; p < 4; p++) expect_read(p, REG_BIST_STATUS, (j == 1 && p == 2) ? 16'h8000 : 16'h0000, 16'hc0ff);
    end
    $display("[%0t] only tile 1 reports a run", $realtime);

    // every partition of another tile, and requests that a tile not selected ignores
    select_tile(2);
    ring_write(NODE_ALL, REG_BIST_CTRL, 16'h0001);
    ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0000);
    bist_longest_run();
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      expect_read(NODE_TOP, REG_BIST_STATUS, (j == 1) ? 16'h8000 : 16'h0000, 16'hc003);
      for (int p = 0; p < 4; p++) expect_read(p, REG_BIST_STATUS, (j == 2 || (j == 1 && p == 2)) ? 16'h8000 : 16'h0000, 16'hc0ff);
    end
    select(SELECT_ALL);
    expect_read(NODE_TOP, REG_BIST_STATUS, 16'h0000, 16'hc003);
    $display("[%0t] every partition of tile 2 reports a run", $realtime);
  endtask

  // SELECT all sent while one tile is selected, which every tile must take
  task automatic test_reselect();
    startup();
    enumerate(0);
    select_tile(1);
    ring_write(NODE_ALL, REG_TAU, 16'd3001);
    select(SELECT_ALL);
    expect_read(NODE_TOP, REG_SELECT, 16'h8000);
    ring_write(NODE_ALL, REG_RETIRE, 16'd50000);
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      expect_read(0, REG_TAU, (j == 1) ? 16'd3001 : TAU_DEFAULT);
      expect_read(3, REG_RETIRE, 16'd50000);
    end

    // a BIST request between two SELECT writes, back to back, reaches only the selected tile
    select_tile(2);
    void'(ring_post(NODE_TOP, 1, REG_BIST_CTRL, 16'h0001, 0));
    void'(ring_post(NODE_TOP, 1, REG_SELECT, 16'h8000, 0));
    void'(ring_post(NODE_ALL, 1, REG_TABLE5, 16'h4321, 0));
    void'(ring_post(NODE_TOP, 1, REG_SELECT, 16'(number[0]), 0));
    void'(ring_post(1, 1, REG_TABLE5, 16'h0BAD, 0));
    void'(ring_post(NODE_TOP, 1, REG_SELECT, 16'h8000, 0));
    ring_quiet();
    bist_longest_run();
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      expect_read(NODE_TOP, REG_BIST_STATUS, (j == 2) ? 16'h8000 : 16'h0000, 16'hc003);
      expect_read(0, REG_TABLE5, 16'h4321);
      expect_read(1, REG_TABLE5, (j == 0) ? 16'h0BAD : 16'h4321);
    end
    $display("[%0t] SELECT taken by every tile, selected or not", $realtime);
  endtask

  // Packets for node 5, and data bytes that look like a node-5 header
  task automatic test_node5();
    int id;
    bit [7:0] first [4];
    startup();

    // every tile selected at reset, so each tail sees a node-5 packet
    id = ring_post(NODE_NONE, 1, REG_TAU, 16'h1234, 1);
    ring_wait(id);
    if (ring_result[id] != 16'h1234) fail("node-5 write changed on the ring");
    expect_unanswered(NODE_NONE, REG_TAU);
    expect_unanswered(NODE_SPARE, REG_TAU);
    for (int p = 0; p < 4; p++) expect_read(p, REG_TAU, TAU_DEFAULT);

    // a header byte for node 5 with bits 2:0 set leaves with them clear
    first = '{8'hDF, 8'h10, 8'hAB, 8'hCD};
    id = send_bytes(first);
    idle(2);
    ring_wait(id);
    if (returned[$].bytes[0] != 8'hD8) fail($sformatf("header DF came back as %h", returned[$].bytes[0]));
    for (int p = 0; p < 4; p++) expect_read(p, REG_TAU, TAU_DEFAULT);

    // a partition write whose data bytes look like node-5 headers, through tiles selected and not
    enumerate(0);
    select_tile(1);
    ring_write(0, REG_TAU, 16'hDFD8);
    ring_write(3, REG_TABLE5, 16'hD8DF);
    ring_write(2, REG_TAU, 16'hD0D5);
    void'(ring_post(NODE_NONE, 1, REG_TAU, 16'hD8D8, 0));
    void'(ring_post(0, 0, REG_TAU, 16'hDFDF, 0));
    void'(ring_post(NODE_NONE, 0, REG_TAU, 16'hDFDF, 0));
    ring_quiet();
    for (int j = 0; j < TILES; j++) begin
      select_tile(j);
      expect_read(0, REG_TAU, (j == 1) ? 16'hDFD8 : TAU_DEFAULT);
      expect_read(3, REG_TABLE5, (j == 1) ? 16'hD8DF : {8'd21, 8'd8});
      expect_read(2, REG_TAU, (j == 1) ? 16'hD0D5 : TAU_DEFAULT);
    end
    select(SELECT_ALL);

    // partition headers with bits 2:0 set, in tiles selected and not
    select_tile(0);
    void'(ring_post(1, 1, REG_TAU, 16'd1500, 0, 3'b101));
    void'(ring_post(1, 0, REG_TAU, 16'h0000, 0, 3'b011));
    ring_quiet();
    select(SELECT_ALL);

    // a tile reset alone in mid-packet takes byte 3 (DF) as a header for node 5, and passes it on as D8
    for (int k = 1; k < TILES; k++) begin
      alone_mid_packet(k);
      enumerate(0);
    end
  endtask

  // Reset tile k alone while a write to TABLE[0] of node 0 reaches it: its header arrives in the reset, the
  // next two bytes (00) at the first two edges after it, and byte 3 (DF) at the third edge
  task automatic alone_mid_packet(int k);
    longint start;
    longint fall;
    longint rise;
    longint header;
    int id;
    int count;
    bit [7:0] bytes [4];
    ring_quiet();
    count = returned.size();
    start = rcycle;
    header = start + 16;
    rise = header + RING_TILE_CYCLES * k;
    fall = rise - 5;
    idle(int'(header - start - 2));
    bytes = '{8'h88, 8'h00, 8'h00, 8'hDF};
    id = send_bytes(bytes);
    idle(6);
    alone_reset(k, fall, rise);
    ring_quiet();
    if (returned.size() != count + 1 || returned[$].bytes[0] != 8'hD8 || returned[$].bytes[1] != 8'h00
        || returned[$].bytes[2] != 8'h00 || returned[$].bytes[3] != 8'h00)
      fail($sformatf("tile %0d reset in mid-packet: %0d packets came back, the last %h %h %h %h, expected one, D8 00 00 00",
                     k, returned.size() - count, returned[$].bytes[0], returned[$].bytes[1], returned[$].bytes[2], returned[$].bytes[3]));
    for (int j = k + 1; j < TILES; j++) begin
      select_tile(j);
      for (int p = 0; p < 4; p++) expect_read(p, 8'h00, {8'd255, 8'd100});
    end
    select(SELECT_ALL);
    $display("[%0t] tile %0d reset in mid-packet passed byte DF on as D8", $realtime, k);
  endtask

  // Every tile's state after a ring reset and its first packet, read with every tile selected so that each
  // answers in turn on its own ring_dout. A first packet that numbered the tiles from first_number shows in TILE.
  task automatic after_reset(bit [15:0] tau0, int first_number);
    int ids [6];
    bit numbered;
    ring_quiet();
    numbered = returned[$].bytes[0] == 8'hC8;
    if (numbered && returned[$].bytes[3] != 8'(first_number + TILES))
      fail($sformatf("enumeration in the first cycle after the reset returned %h", returned[$].bytes[3]));
    if (!numbered && returned[$].bytes[0] != 8'h88)
      fail($sformatf("packet in the first cycle after the reset returned with header %h", returned[$].bytes[0]));
    ids[0] = ring_post(NODE_TOP, 0, REG_TILE, 16'h0, 0);
    ids[1] = ring_post(NODE_TOP, 0, REG_SELECT, 16'h0, 0);
    ids[2] = ring_post(0, 0, REG_TAU, 16'h0, 0);
    ids[3] = ring_post(1, 0, REG_TAU, 16'h0, 0);
    ids[4] = ring_post(2, 0, REG_REWRITE, 16'h0, 0);
    ids[5] = ring_post(NODE_TOP, 0, REG_BIST_STATUS, 16'h0, 0);
    ring_quiet();
    if (ring_result[ids[0]] != (numbered ? 16'h8000 | 16'(first_number + TILES - 1) : 16'h0000))
      fail($sformatf("TILE reads %h after the ring reset", ring_result[ids[0]]));
    if (ring_result[ids[1]] != 16'h8000) fail($sformatf("SELECT reads %h after the ring reset", ring_result[ids[1]]));
    if (ring_result[ids[2]] != tau0) fail($sformatf("TAU of node 0 reads %h after the ring reset", ring_result[ids[2]]));
    if (ring_result[ids[3]] != TAU_DEFAULT) fail($sformatf("TAU of node 1 reads %h after the ring reset", ring_result[ids[3]]));
    if (ring_result[ids[4]] != 16'd16384) fail($sformatf("REWRITE_AGE of node 2 reads %h after the ring reset", ring_result[ids[4]]));
    for (int k = 0; k < TILES; k++) number[k] = numbered ? first_number + k : 0;
  endtask

  // Ring resets of every tile in mid-packet and in mid-enumeration, each followed by a packet in the first cycle allowed
  task automatic test_ring_reset();
    int step;
    bit [7:0] first [4];
    startup();
    step = short_run ? 6 : 2;

    // at every other cycle of a write's path through the three tiles, with one tile selected
    for (int offset = 0; offset < CHAIN_CYCLES + 4; offset += step) begin
      void'(ring_post(NODE_TOP, 1, REG_TILE, 16'h0000, 0));
      void'(ring_post(NODE_TOP, 1, REG_SELECT, 16'(offset % TILES), 0));
      void'(ring_post(1, 1, REG_TAU, 16'd777, 0));
      void'(ring_post(NODE_ALL, 1, REG_TAU, 16'd555, 0));
      repeat (16 + offset) @(negedge ring_clk);
      first = '{8'h88, 8'h10, 8'h9C, 8'h40};
      ring_reset_all(4, first);
      after_reset(16'h9C40, 0);
    end
    $display("[%0t] ring resets in mid-packet checked", $realtime);

    // at every other cycle of an enumeration, which is then repeated in the first cycle allowed
    for (int offset = 0; offset < CHAIN_CYCLES + 4; offset += step) begin
      void'(ring_post(NODE_TOP, 1, REG_SELECT, 16'h0001, 0));
      void'(ring_post(NODE_TOP, 1, REG_TILE, 16'h0040, 0));
      repeat (4 + offset) @(negedge ring_clk);
      first = '{8'hC8, 8'h1C, 8'h00, 8'h07};
      ring_reset_all(4 + urand(2), first);
      after_reset(TAU_DEFAULT, 7);
    end
    $display("[%0t] ring resets in mid-enumeration checked", $realtime);

    // both resets together, then BIST in one tile
    enumerate(0);
    select_tile(0);
    fork
      begin
        first = '{8'hC8, 8'h1C, 8'h00, 8'h00};
        ring_reset_all(4, first);
      end
      begin
        while (ring_rst_n !== 1'b0) @(negedge core_clk);
        repeat (urand(20)) @(negedge core_clk);
        core_rst_n = 1'b0;
        model.core_reset();
        repeat (4) @(negedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
    join
    ring_quiet();
    if (returned[$].bytes[3] != 8'(TILES)) fail($sformatf("enumeration right after both resets returned %h", returned[$].bytes[3]));
    for (int k = 0; k < TILES; k++) number[k] = k;
    select_tile(0);
    ring_write(NODE_TOP, REG_BIST_CTRL, 16'h0001);
    bist_longest_run();
    expect_read(NODE_TOP, REG_BIST_STATUS, 16'h8000, 16'hc003);
    select(SELECT_ALL);
    expect_read(NODE_TOP, REG_BIST_STATUS, 16'h0000, 16'hc003);
  endtask

  // A tile reset alone, and the outcome that the host sees
  task automatic test_lone_reset();
    int id;
    bit [7:0] first [4];
    startup();
    for (int k = 0; k < TILES; k++) begin
      first = '{8'hC8, 8'h1C, 8'h00, 8'h00};
      ring_reset_all(4, first);
      after_reset(TAU_DEFAULT, 0);
      select_tile(2);
      ring_write(1, REG_TAU, 16'h2222);
      ring_write(3, REG_TAU, 16'h2323);

      // the reset tile selects itself, so the write in the first cycle allowed reaches it and the selected tile
      first = '{8'h98, 8'h10, 8'h33, 8'h33};
      alone_reset_then(k, 4 + urand(3), first, id);
      ring_wait(id);
      expect_read(NODE_TOP, REG_SELECT, (k == 2) ? 16'h8000 : 16'h0002);
      expect_read(NODE_TOP, REG_TILE, (k == 2) ? 16'h0000 : 16'h8002);
      expect_read(3, REG_TAU, (k == 2) ? TAU_DEFAULT : 16'h2323);

      // with tile 0 selected, a reset tile answers TILE with bit 15 clear, whether it is tile 0 or later
      select(0);
      expect_read(NODE_TOP, REG_TILE, 16'h0000);
      expect_read(NODE_TOP, REG_SELECT, 16'h0000);
      expect_read(1, REG_TAU, 16'h3333);

      // enumeration numbers every tile again
      enumerate(0);
      for (int j = 0; j < TILES; j++) begin
        select_tile(j);
        expect_read(NODE_TOP, REG_TILE, 16'h8000 | 16'(j));
        expect_read(1, REG_TAU, (j == k || j == 2) ? 16'h3333 : TAU_DEFAULT);
        expect_read(3, REG_TAU, (j == 2 && k != 2) ? 16'h2323 : TAU_DEFAULT);
      end
      $display("[%0t] tile %0d reset alone: selected itself, not numbered, renumbered by enumeration", $realtime, k);
    end

    // a reset alone while packets for the selected tile pass through
    first = '{8'hC8, 8'h1C, 8'h00, 8'h00};
    ring_reset_all(4, first);
    after_reset(TAU_DEFAULT, 0);
    select_tile(0);
    first = '{8'hA8, 8'h05, 8'h77, 8'h66};
    alone_reset_then(1, 4, first, id);
    ring_wait(id);
    void'(ring_post(2, 1, REG_TAU, 16'd4444, 0));
    void'(ring_post(2, 0, REG_TAU, 16'h0, 0));
    ring_quiet();
    expect_read(2, REG_TABLE5, 16'h7766);
    select(SELECT_ALL);
    expect_read(2, REG_TAU, TAU_DEFAULT);
    expect_read(2, REG_TABLE5, {8'd21, 8'd8});
    select(0);
    expect_read(2, REG_TAU, 16'd4444);
  endtask

  // Random traffic, with resets of every tile and of one tile alone
  task automatic test_random();
    int operations;
    startup();
    enumerate(urand(256));
    operations = short_run ? 120 : 400;
    for (int i = 0; i < operations; i++) begin
      int r;
      int node;
      int address;
      int gap;
      bit [15:0] data;
      r = urand(100);
      gap = urand(3);
      data = 16'(rand32());
      if (urand(4) == 0) data[15:8] = 8'hD8 | 8'(urand(8));
      if (r < 28) begin
        node = (urand(4) == 0) ? NODE_ALL : urand(4);
        address = (urand(5) == 0) ? urand(256) : urand(REG_REWRITE + 1);
        if (address == REG_BIST_CTRL) data[0] = 1'b0;
        void'(ring_post(node, 1, address, data, gap));
      end else if (r < 52) begin
        node = (urand(5) == 0) ? NODE_ALL : urand(4);
        address = (urand(5) == 0) ? urand(256) : urand(REG_ID + 1);
        void'(ring_post(node, 0, address, data, gap));
      end else if (r < 64) begin
        void'(ring_post(NODE_TOP, 0, (urand(3) == 0) ? urand(256) : REG_BIST_CTRL + urand(6), data, gap));
      end else if (r < 76) begin
        case (urand(3))
          0: data = 16'h8000 | 16'(urand(256));
          1: data = 16'(model.tiles[urand(TILES)].number);
          default: data = 16'(rand32()) & 16'h7fff;
        endcase
        void'(ring_post(NODE_TOP, 1, REG_SELECT, data, gap));
      end else if (r < 81) begin
        void'(ring_post(NODE_TOP, 1, REG_TILE, data, gap));
      end else if (r < 87) begin
        void'(ring_post(NODE_NONE + urand(2), urand(2), urand(256), data, gap, (urand(2) == 0) ? 3'(urand(8)) : 3'b000));
      end else if (r < 92) begin
        void'(ring_post(NODE_TOP, 1, (urand(2) == 0) ? REG_BIST_CTRL : urand(256), data & 16'hfffe, gap));
      end else if (r < 96) begin
        ring_quiet();
      end else if (r < 98) begin
        bit [7:0] first [4];
        repeat (urand(30)) @(negedge ring_clk);
        first = '{8'h80 | 8'(urand(8) << 4) | 8'(urand(2) << 3), 8'(urand(32)), 8'(rand32()), 8'(rand32())};
        if (first[1] == REG_BIST_CTRL) first[1] = REG_TAU;
        ring_reset_all(4 + urand(3), first);
      end else begin
        bit [7:0] first [4];
        int id;
        first = '{8'h80 | 8'(urand(8) << 4) | 8'(urand(2) << 3), 8'(urand(32)), 8'(rand32()), 8'(rand32())};
        if (first[1] == REG_BIST_CTRL) first[1] = REG_TAU;
        alone_reset_then(urand(TILES), 4 + urand(3), first, id);
      end
    end
    ring_quiet();
    $display("[%0t] %0d random operations done", $realtime, operations);
  endtask

  // Watchdog
  initial begin : watchdog
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    short_run = $test$plusargs("short");
    ring_trace = $test$plusargs("ring_trace");
    rng = rng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(rand32());
    model = new(TILES, 0);
    $display("tsa_ring_tb: test %s, seed %0d, %0d tiles, core_clk %0.3f ns", test_name, seed, TILES, core_period_ns);

    case (test_name)
      "enumerate": test_enumerate();
      "alone": test_alone();
      "broadcast": test_broadcast();
      "bist_one": test_bist_one();
      "reselect": test_reselect();
      "node5": test_node5();
      "ring_reset": test_ring_reset();
      "lone_reset": test_lone_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // let the last packets return
    ring_quiet();
    repeat (4) @(negedge ring_clk);
    $display("tsa_ring_tb: %0d packets back, %0d bytes checked on %0d ring outputs, %0d ring cycles", packets_back, bytes_checked, TILES, rcycle);
    $display("tsa_ring_tb: %0d errors at %0t", errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
