// Time-surface accumulator tile
module tsa_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [31:0]  evt_data,
  output logic         frm_valid,
  input  logic         frm_ready,
  output logic [tsa_pkg::BEAT_W-1:0] frm_data,
  output logic         frm_last,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_din,
  output logic [7:0]   ring_dout,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int LANES = tsa_pkg::LANES;

  // Group clocks: G0 nw, G1 sw, G2 top, G3 ne, G4 se
  logic [4:0] group_core_clk;
  logic [4:0] group_ring_clk;
  logic       top_core_clk;
  logic       top_ring_clk;

  tsa_test_clocks u_test_clocks (
    .scan_clk(scan_clk),
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_core_clk(group_core_clk),
    .group_ring_clk(group_ring_clk)
  );

  assign top_core_clk = group_core_clk[2];
  assign top_ring_clk = group_ring_clk[2];

  // Synchronize the resets
  logic core_reset_n;
  logic ring_reset_n;

  tsa_reset_sync u_core_reset (
    .clk(top_core_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  tsa_reset_sync u_ring_reset (
    .clk(top_ring_clk),
    .async_rst_n(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // Wires to the partitions, indexed by part_id: 0 nw, 1 ne, 2 sw, 3 se
  logic [3:0]               ev_valid;
  logic [3:0][29:0]         ev_data;
  logic [3:0]               ev_credit;
  logic [3:0]               px_valid;
  logic [3:0][8*LANES-1:0]  px_data;
  logic [3:0]               px_last;
  logic [3:0]               px_credit;
  logic [3:0][7:0]          part_ring_din;
  logic [3:0][7:0]          part_ring_dout;
  logic [3:0][9:0]          part_scan_out;

  // Route events
  logic       frame_busy;
  logic       frame_start;
  logic       frame_done;
  logic       bist_hold;
  logic [7:0] drop_gray;

  tsa_evt_router u_router (
    .clk(top_core_clk),
    .rst_n(core_reset_n),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .bist_hold(bist_hold),
    .frame_done(frame_done),
    .frame_busy(frame_busy),
    .frame_start(frame_start),
    .drop_gray(drop_gray)
  );

  // Assemble frames
  logic       bist_request;
  logic       bist_start;
  logic       bist_running;
  logic       bist_done;
  logic [1:0] bist_fail;

  tsa_frame_assembly #(
    .LANES(LANES)
  ) u_assembly (
    .clk(top_core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .px_valid(px_valid),
    .px_data(px_data),
    .px_credit(px_credit),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .frm_valid(frm_valid),
    .frm_data(frm_data),
    .frm_last(frm_last),
    .frm_ready(frm_ready),
    .bist_request(bist_request),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Run the ring head, node 4 and tail
  logic [7:0] ring_head;

  tsa_top_regs u_regs (
    .ring_clk(top_ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(top_core_clk),
    .core_rst_n(core_reset_n),
    .ring_din(ring_din),
    .ring_head(ring_head),
    .ring_return(part_ring_dout[3]),
    .ring_dout(ring_dout),
    .drop_gray(drop_gray),
    .frame_busy(frame_busy),
    .bist_hold(bist_hold),
    .bist_request(bist_request),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Ring order: head, sw, nw, ne, se, tail
  assign part_ring_din[2] = ring_head;
  assign part_ring_din[0] = part_ring_dout[2];
  assign part_ring_din[1] = part_ring_dout[0];
  assign part_ring_din[3] = part_ring_dout[1];

  // Instantiate the partitions
  // A partition's scan_in takes the tile's scan_in bits of its ten chains, held low by scan_en outside
  // shift. The layout stitches the top's share of each chain in between and keeps the same gate.
  tsa_partition u_part_nw (
    .core_clk(group_core_clk[0]),
    .ring_clk(group_ring_clk[0]),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd0),
    .ev_valid(ev_valid[0]),
    .ev_data(ev_data[0]),
    .ev_credit(ev_credit[0]),
    .px_valid(px_valid[0]),
    .px_data(px_data[0]),
    .px_last(px_last[0]),
    .px_credit(px_credit[0]),
    .ring_din(part_ring_din[0]),
    .ring_dout(part_ring_dout[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:10] & {10{scan_en}}),
    .scan_out(part_scan_out[0])
  );

  tsa_partition u_part_ne (
    .core_clk(group_core_clk[3]),
    .ring_clk(group_ring_clk[3]),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd1),
    .ev_valid(ev_valid[1]),
    .ev_data(ev_data[1]),
    .ev_credit(ev_credit[1]),
    .px_valid(px_valid[1]),
    .px_data(px_data[1]),
    .px_last(px_last[1]),
    .px_credit(px_credit[1]),
    .ring_din(part_ring_din[1]),
    .ring_dout(part_ring_dout[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[29:20] & {10{scan_en}}),
    .scan_out(part_scan_out[1])
  );

  tsa_partition u_part_sw (
    .core_clk(group_core_clk[1]),
    .ring_clk(group_ring_clk[1]),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd2),
    .ev_valid(ev_valid[2]),
    .ev_data(ev_data[2]),
    .ev_credit(ev_credit[2]),
    .px_valid(px_valid[2]),
    .px_data(px_data[2]),
    .px_last(px_last[2]),
    .px_credit(px_credit[2]),
    .ring_din(part_ring_din[2]),
    .ring_dout(part_ring_dout[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:0] & {10{scan_en}}),
    .scan_out(part_scan_out[2])
  );

  tsa_partition u_part_se (
    .core_clk(group_core_clk[4]),
    .ring_clk(group_ring_clk[4]),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd3),
    .ev_valid(ev_valid[3]),
    .ev_data(ev_data[3]),
    .ev_credit(ev_credit[3]),
    .px_valid(px_valid[3]),
    .px_data(px_data[3]),
    .px_last(px_last[3]),
    .px_credit(px_credit[3]),
    .ring_din(part_ring_din[3]),
    .ring_dout(part_ring_dout[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:30] & {10{scan_en}}),
    .scan_out(part_scan_out[3])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 40'd0;

endmodule
