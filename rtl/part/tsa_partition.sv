// Time-surface partition
module tsa_partition #(
  parameter int LANES = tsa_pkg::LANES
) (
  input  logic               core_clk,
  input  logic               ring_clk,
  input  logic               core_rst_n,
  input  logic               ring_rst_n,
  input  logic [1:0]         part_id,
  input  logic               ev_valid,
  input  logic [29:0]        ev_data,
  output logic               ev_credit,
  output logic               px_valid,
  output logic [8*LANES-1:0] px_data,
  output logic               px_last,
  input  logic               px_credit,
  input  logic [7:0]         ring_din,
  output logic [7:0]         ring_dout,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [9:0]         scan_in,
  output logic [9:0]         scan_out
);

  localparam int SLOTS = LANES == 8 ? 2 : 1;

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("LANES must be 2, 4 or 8");
  end

  // Tie off scan outputs until the chains are stitched
  assign scan_out = '0;

  // Register the reset pins
  logic core_reset_n_q;
  logic ring_reset_n_q;

  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n_q <= ring_rst_n;
  end

  // Queue events
  logic        head_valid;
  logic [29:0] head_data;
  logic        head_take;

  tsa_ev_queue u_ev_queue (
    .clk(core_clk),
    .rst_n(core_reset_n_q),
    .test_mode(test_mode),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take)
  );

  // Order events
  logic [10:0]           read_count;
  logic                  sweep_busy;
  logic [SLOTS-1:0]      pins_valid;
  logic [SLOTS-1:0][9:0] pins_word;
  logic                  sweep_start;
  logic                  sweep_priming;
  logic [15:0]           tref;
  logic                  write_offer;
  logic                  write_valid;
  logic [9:0]            write_word;
  logic [1:0]            write_lane;
  logic [15:0]           write_ts;
  logic                  write_ready;
  logic                  write_idle;
  logic                  bist_request;
  logic                  bist_start;
  logic                  bist_running;
  logic                  bist_done;
  logic [7:0]            bist_fail;
  logic                  drop_pulse;
  logic                  store_valid;

  tsa_ordering #(
    .SLOTS(SLOTS)
  ) u_ordering (
    .clk(core_clk),
    .rst_n(core_reset_n_q),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .read_count(read_count),
    .sweep_busy(sweep_busy),
    .read_valid(pins_valid),
    .read_word(pins_word),
    .sweep_start(sweep_start),
    .sweep_priming(sweep_priming),
    .tref(tref),
    .write_offer(write_offer),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_lane(write_lane),
    .write_ts(write_ts),
    .write_ready(write_ready),
    .write_idle(write_idle),
    .bist_request(bist_request),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .drop_pulse(drop_pulse),
    .store_valid(store_valid)
  );

  // Store timestamps
  logic                   fresh_valid;
  logic [9:0]             fresh_word;
  logic [1:0]             fresh_lane;
  logic [SLOTS-1:0]       read_launch;
  logic [SLOTS-1:0][9:0]  read_word;
  logic [SLOTS-1:0][63:0] read_data;
  logic [SLOTS-1:0]       retire_valid;
  logic [SLOTS-1:0][9:0]  retire_word;
  logic [SLOTS-1:0][3:0]  retire_lanes;
  logic [15:0]            retire_ts;
  logic                   bist_select;
  logic                   bist_ren;
  logic [6:0]             bist_raddr;
  logic                   bist_wen;
  logic [6:0]             bist_waddr;
  logic [63:0]            bist_wdata;
  logic [511:0]           bist_rdata;

  tsa_store #(
    .SLOTS(SLOTS)
  ) u_store (
    .clk(core_clk),
    .rst_n(core_reset_n_q),
    .test_mode(test_mode),
    .write_offer(write_offer),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_lane(write_lane),
    .write_ts(write_ts),
    .write_ready(write_ready),
    .write_idle(write_idle),
    .fresh_valid(fresh_valid),
    .fresh_word(fresh_word),
    .fresh_lane(fresh_lane),
    .read_launch(read_launch),
    .read_word(read_word),
    .read_data(read_data),
    .retire_valid(retire_valid),
    .retire_word(retire_word),
    .retire_lanes(retire_lanes),
    .retire_ts(retire_ts),
    .bist_select(bist_select),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  // Sweep and decay
  logic [15:0]        tau;
  logic [15:0]        retire_age;
  logic [15:0]        rewrite_age;
  logic [255:0]       table_flat;
  logic               room_ok;
  logic               launch;
  logic               byte_valid;
  logic [8*LANES-1:0] byte_data;
  logic               byte_last;

  tsa_sweep #(
    .LANES(LANES),
    .SLOTS(SLOTS)
  ) u_sweep (
    .clk(core_clk),
    .rst_n(core_reset_n_q),
    .start(sweep_start),
    .start_priming(sweep_priming),
    .tref(tref),
    .tau(tau),
    .retire_age(retire_age),
    .rewrite_age(rewrite_age),
    .table_flat(table_flat),
    .room_ok(room_ok),
    .launch(launch),
    .read_launch(read_launch),
    .read_word(read_word),
    .read_data(read_data),
    .pins_valid(pins_valid),
    .pins_word(pins_word),
    .fresh_valid(fresh_valid),
    .fresh_word(fresh_word),
    .fresh_lane(fresh_lane),
    .retire_valid(retire_valid),
    .retire_word(retire_word),
    .retire_lanes(retire_lanes),
    .retire_ts(retire_ts),
    .read_count(read_count),
    .busy(sweep_busy),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_last(byte_last)
  );

  // Send decay bytes
  tsa_px_out #(
    .LANES(LANES)
  ) u_px_out (
    .clk(core_clk),
    .rst_n(core_reset_n_q),
    .test_mode(test_mode),
    .launch(launch),
    .room_ok(room_ok),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_last(byte_last),
    .px_credit(px_credit),
    .px_valid(px_valid),
    .px_data(px_data),
    .px_last(px_last)
  );

  // Test the macros
  tsa_bist_regfile u_bist (
    .clk(core_clk),
    .rst_n(core_reset_n_q),
    .request(bist_request),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .bist_select(bist_select),
    .ren(bist_ren),
    .raddr(bist_raddr),
    .wen(bist_wen),
    .waddr(bist_waddr),
    .wdata(bist_wdata),
    .rdata(bist_rdata)
  );

  // Pass the ring
  logic [7:0]  ring_pin_q;
  logic        ring_write_strobe;
  logic [7:0]  ring_write_address;
  logic [15:0] ring_write_data;
  logic [7:0]  ring_read_address;
  logic [15:0] ring_read_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n_q) begin
      ring_pin_q <= '0;
    end else begin
      ring_pin_q <= ring_din;
    end
  end

  tsa_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_reset_n_q),
    .node({1'b0, part_id}),
    .accept_broadcast(1'b1),
    .din(ring_pin_q),
    .dout(ring_dout),
    .write_strobe(ring_write_strobe),
    .write_address(ring_write_address),
    .write_data(ring_write_data),
    .read_address(ring_read_address),
    .read_data(ring_read_data)
  );

  // Hold settings and status
  tsa_part_regs u_part_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n_q),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n_q),
    .test_mode(test_mode),
    .part_id(part_id),
    .lanes(4'(LANES)),
    .write_strobe(ring_write_strobe),
    .write_address(ring_write_address),
    .write_data(ring_write_data),
    .read_address(ring_read_address),
    .read_data(ring_read_data),
    .tau(tau),
    .retire_age(retire_age),
    .rewrite_age(rewrite_age),
    .table_flat(table_flat),
    .bist_request(bist_request),
    .drop_pulse(drop_pulse),
    .store_valid(store_valid),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
