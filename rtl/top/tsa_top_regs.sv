// Top ring registers
module tsa_top_regs (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [7:0] ring_din,
  output logic [7:0] ring_head,
  input  logic [7:0] ring_return,
  output logic [7:0] ring_dout,
  input  logic [7:0] drop_gray,
  input  logic       frame_busy,
  output logic       bist_hold,
  output logic       bist_request,
  output logic       bist_start,
  input  logic       bist_running,
  input  logic       bist_done,
  input  logic [1:0] bist_fail
);

  // Register the ring port and tail
  logic [7:0] ring_in_q;
  logic [7:0] ring_tail_q;

  // Tile selection registers and the byte that the tail restores
  localparam logic [7:0] REG_TILE = 8'h1C;
  localparam logic [7:0] REG_SELECT = 8'h1D;
  localparam logic [2:0] RING_NODE_NONE = 3'd5;

  logic [7:0] tail_byte;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_q <= 8'd0;
      ring_tail_q <= 8'd0;
    end else begin
      ring_in_q <= ring_din;
      ring_tail_q <= tail_byte;
    end
  end

  assign ring_dout = ring_tail_q;

  // Decode packets as node 4
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  logic [7:0]  node_out;

  tsa_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node(tsa_pkg::RING_NODE_TOP),
    .accept_broadcast(1'b0),
    .din(ring_in_q),
    .dout(node_out),
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data)
  );

  // Bring the BIST code and the drop count into the ring domain
  localparam logic [1:0] BIST_IDLE = 2'b00;
  localparam logic [1:0] BIST_RUNNING = 2'b01;
  localparam logic [1:0] BIST_DONE = 2'b11;
  localparam logic [1:0] BIST_CLEARED = 2'b10;

  logic [1:0] status_code_q;
  logic [1:0] status_code_ring;
  logic [7:0] drop_ring;
  logic [7:0] drop_count;

  tsa_sync2 #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_code_q),
    .q(status_code_ring)
  );

  tsa_sync2 #(
    .WIDTH(8)
  ) u_drop_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(drop_gray),
    .q(drop_ring)
  );

  for (genvar index = 0; index < 8; index++) begin : g_gray
    assign drop_count[index] = ^drop_ring[7:index];
  end

  // Capture the fail bits, held by the engine while done is set, once done is seen here
  logic       done_ring;
  logic       done_seen_q;
  logic [1:0] fail_ring_q;

  assign done_ring = status_code_ring == BIST_DONE;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      done_seen_q <= 1'b0;
      fail_ring_q <= 2'd0;
    end else begin
      done_seen_q <= done_ring;
      if (!done_ring) begin
        fail_ring_q <= 2'd0;
      end else if (!done_seen_q) begin
        fail_ring_q <= bist_fail;
      end
    end
  end

  // Number the tile and select it
  logic [7:0] tile_q;
  logic       numbered_q;
  logic       select_all_q;
  logic [7:0] select_q;
  logic       selected;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tile_q <= 8'd0;
      numbered_q <= 1'b0;
      select_all_q <= 1'b1;
      select_q <= 8'd0;
    end else if (write_strobe && write_address == REG_TILE) begin
      tile_q <= write_data[7:0];
      numbered_q <= 1'b1;
    end else if (write_strobe && write_address == REG_SELECT) begin
      select_all_q <= write_data[15];
      select_q <= write_data[7:0];
    end
  end

  assign selected = select_all_q || select_q == tile_q;

  // Select read data
  always_comb begin
    case (read_address)
      tsa_pkg::REG_BIST_STATUS: read_data = {done_ring && done_seen_q, status_code_ring == BIST_RUNNING || (done_ring && !done_seen_q), 12'd0, fail_ring_q};
      tsa_pkg::REG_DROP_COUNT: read_data = {8'd0, drop_count};
      REG_TILE: read_data = {numbered_q, 7'd0, tile_q};
      REG_SELECT: read_data = {select_all_q, 7'd0, select_q};
      default: read_data = 16'd0;
    endcase
  end

  // Frame the bytes that leave node 4, from the copy that node 4 was given
  logic [7:0] pass_q;
  logic [1:0] head_position_q;
  logic       head_header;
  logic [2:0] head_node;
  logic       partition_node;

  assign head_header = head_position_q == 2'd0 && pass_q[7];
  assign head_node = pass_q[6:4];
  assign partition_node = head_node <= 3'd3 || head_node == tsa_pkg::RING_NODE_ALL;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pass_q <= 8'd0;
      head_position_q <= 2'd0;
    end else begin
      pass_q <= ring_in_q;
      if (head_header || head_position_q != 2'd0) begin
        head_position_q <= head_position_q + 2'd1;
      end
    end
  end

  // Mark the packets that node 4 must pass unchanged or renumber
  logic top_read_passed_q;
  logic top_write_q;
  logic enumerate_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      top_read_passed_q <= 1'b0;
      top_write_q <= 1'b0;
      enumerate_q <= 1'b0;
    end else if (head_header) begin
      top_read_passed_q <= head_node == tsa_pkg::RING_NODE_TOP && !pass_q[3] && !selected;
      top_write_q <= head_node == tsa_pkg::RING_NODE_TOP && pass_q[3];
      enumerate_q <= 1'b0;
    end else if (head_position_q == 2'd1) begin
      enumerate_q <= top_write_q && pass_q == REG_TILE;
    end
  end

  // Rename headers for the partitions in a tile that is not selected, and every header for node 5,
  // keeping the node in bits 2:0 so that the tail can restore it
  always_comb begin
    ring_head = node_out;
    if (head_header && (head_node == RING_NODE_NONE || (partition_node && !selected))) begin
      ring_head = {1'b1, RING_NODE_NONE, pass_q[3], head_node};
    end else if (top_read_passed_q && head_position_q[1]) begin
      ring_head = pass_q;
    end else if (enumerate_q && head_position_q == 2'd3) begin
      ring_head = pass_q + 8'd1;
    end
  end

  // Frame the returning bytes and restore renamed headers
  logic [1:0] tail_position_q;
  logic       tail_header;

  assign tail_header = tail_position_q == 2'd0 && ring_return[7];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tail_position_q <= 2'd0;
    end else if (tail_header || tail_position_q != 2'd0) begin
      tail_position_q <= tail_position_q + 2'd1;
    end
  end

  always_comb begin
    tail_byte = ring_return;
    if (tail_header && ring_return[6:4] == RING_NODE_NONE) begin
      tail_byte = {1'b1, ring_return[2:0], ring_return[3], 3'd0};
    end
  end

  // Request a BIST run with a four-phase handshake, so a ring reset alone never starts one
  logic request_q;
  logic acknowledge_ring;
  logic request_seen_q;

  tsa_sync2 #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request_seen_q),
    .q(acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
    end else if (acknowledge_ring) begin
      request_q <= 1'b0;
    end else if (write_strobe && selected && write_address == tsa_pkg::REG_BIST_CTRL && write_data[0]) begin
      request_q <= 1'b1;
    end
  end

  // Take the request in the core domain
  logic request_core;
  logic request_pulse_q;
  logic pending_q;
  logic start_q;

  tsa_sync2 #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_q),
    .q(request_core)
  );

  // Start a run between frames, while the router holds markers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen_q <= 1'b0;
      request_pulse_q <= 1'b0;
      pending_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      request_seen_q <= request_core;
      request_pulse_q <= request_core && !request_seen_q;
      start_q <= 1'b0;
      if (request_core && !request_seen_q) begin
        pending_q <= 1'b1;
      end else if (pending_q && !start_q && !frame_busy && !bist_running) begin
        pending_q <= 1'b0;
        start_q <= 1'b1;
      end
    end
  end

  assign bist_request = request_pulse_q;
  assign bist_start = start_q;
  assign bist_hold = pending_q || start_q || bist_running;

  // Code the BIST state so that one bit changes per core_clk edge: idle 00, running 01, done 11,
  // and 10 for one cycle when a request clears done. The engine sets done when a run ends even
  // with a further run pending, so running holds until no request waits.
  logic [1:0] status_code_next;
  logic       further_run;

  assign further_run = pending_q || start_q;

  always_comb begin
    status_code_next = status_code_q;
    case (status_code_q)
      BIST_IDLE: if (bist_running) status_code_next = BIST_RUNNING;
      BIST_RUNNING: if (bist_done && !further_run) status_code_next = BIST_DONE;
      BIST_DONE: if (!bist_done || further_run) status_code_next = BIST_CLEARED;
      default: status_code_next = BIST_IDLE;
    endcase
  end

  // Leave done through the cleared code in a core reset too, so that no ring_clk sample sees running
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_code_q <= status_code_q == BIST_DONE ? BIST_CLEARED : BIST_IDLE;
    end else begin
      status_code_q <= status_code_next;
    end
  end

  // Check that the crossing code changes one bit at a time, in and out of reset
  always_ff @(posedge core_clk) begin
    assert ($isunknown($past(status_code_q)) || $countones(status_code_q ^ $past(status_code_q)) <= 1);
  end

endmodule
