// Partition ring registers and settings
module tsa_part_regs (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [1:0]   part_id,
  input  logic [3:0]   lanes,
  input  logic         write_strobe,
  input  logic [7:0]   write_address,
  input  logic [15:0]  write_data,
  input  logic [7:0]   read_address,
  output logic [15:0]  read_data,
  output logic [15:0]  tau,
  output logic [15:0]  retire_age,
  output logic [15:0]  rewrite_age,
  output logic [255:0] table_flat,
  input  logic         drop_pulse,
  input  logic         store_valid,
  output logic         bist_request,
  input  logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [7:0]   bist_fail
);

  // Settings 0 to 15 are TABLE, 16 TAU, 17 RETIRE_AGE, 18 REWRITE_AGE; setting j sits at address j
  localparam int SETTINGS = 19;

  function automatic logic [15:0] setting_default(input int index);
    if (index < 16) begin
      return {tsa_pkg::DEFAULT_BASE[index], tsa_pkg::DEFAULT_SLOPE[index]};
    end else if (index == 16) begin
      return tsa_pkg::DEFAULT_TAU;
    end else if (index == 17) begin
      return tsa_pkg::DEFAULT_RETIRE_AGE;
    end
    return tsa_pkg::DEFAULT_REWRITE_AGE;
  endfunction

  // Decode ring writes
  logic                setting_write;
  logic [SETTINGS-1:0] setting_select;
  logic                bist_write;

  assign setting_write = write_strobe && write_address < 8'(SETTINGS);
  assign bist_write = write_strobe && write_address == tsa_pkg::REG_BIST_CTRL && write_data[0];

  for (genvar j = 0; j < SETTINGS; j++) begin : g_select
    assign setting_select[j] = setting_write && write_address[4:0] == 5'(j);
  end

  // Ring-side setting registers, each on its own gated clock
  logic [15:0] ring_setting [SETTINGS];

  for (genvar j = 0; j < SETTINGS; j++) begin : g_ring_setting
    logic        gated_clk;
    logic [15:0] setting_q;

    tsa_clock_gate u_gate (
      .clk(ring_clk),
      .enable(setting_select[j] || !ring_rst_n),
      .test_enable(test_mode),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!ring_rst_n) begin
        setting_q <= setting_default(j);
      end else begin
        setting_q <= write_data;
      end
    end

    assign ring_setting[j] = setting_q;
  end

  // Toggle once per setting write and once per BIST request
  logic update_toggle_q;
  logic bist_toggle_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      update_toggle_q <= 1'b0;
      bist_toggle_q <= 1'b0;
    end else begin
      if (setting_write) begin
        update_toggle_q <= !update_toggle_q;
      end
      if (bist_write) begin
        bist_toggle_q <= !bist_toggle_q;
      end
    end
  end

  // Bring the ring reset into the core domain for the setting copies
  logic core_ring_rst_n;

  tsa_sync2 u_ring_reset_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(core_ring_rst_n)
  );

  // Detect a setting update in the core domain
  logic update_sync;
  logic update_seen_q;
  logic load;

  tsa_sync2 u_update_sync (
    .clk(core_clk),
    .rst_n(core_ring_rst_n),
    .d(update_toggle_q),
    .q(update_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_ring_rst_n) begin
      update_seen_q <= 1'b0;
    end else begin
      update_seen_q <= update_sync;
    end
  end

  assign load = update_sync != update_seen_q;

  // Core copies of every setting, loaded from the held ring words
  logic        core_gated_clk;
  logic [15:0] core_setting [SETTINGS];

  tsa_clock_gate u_core_gate (
    .clk(core_clk),
    .enable(load || !core_ring_rst_n),
    .test_enable(test_mode),
    .gclk(core_gated_clk)
  );

  for (genvar j = 0; j < SETTINGS; j++) begin : g_core_setting
    logic [15:0] setting_q;

    always_ff @(posedge core_gated_clk) begin
      if (!core_ring_rst_n) begin
        setting_q <= setting_default(j);
      end else begin
        setting_q <= ring_setting[j];
      end
    end

    assign core_setting[j] = setting_q;
  end

  for (genvar i = 0; i < 16; i++) begin : g_table
    assign table_flat[16 * i +: 16] = core_setting[i];
  end

  assign tau = core_setting[16];
  assign retire_age = core_setting[17];
  assign rewrite_age = core_setting[18];

  // BIST request in the core domain, held until the run starts
  logic bist_sync;
  logic bist_seen_q;
  logic bist_request_q;

  tsa_sync2 u_bist_sync (
    .clk(core_clk),
    .rst_n(core_ring_rst_n),
    .d(bist_toggle_q),
    .q(bist_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_ring_rst_n) begin
      bist_seen_q <= 1'b0;
    end else begin
      bist_seen_q <= bist_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_request_q <= 1'b0;
    end else if (bist_sync != bist_seen_q) begin
      bist_request_q <= 1'b1;
    end else if (bist_start) begin
      bist_request_q <= 1'b0;
    end
  end

  assign bist_request = bist_request_q;

  // Count dropped events in Gray code so the ring can sample each bit alone, stopping at 255
  logic [7:0] drop_binary_q;
  logic [7:0] drop_gray_q;
  logic [7:0] drop_next;
  logic       drop_full;

  assign drop_next = drop_binary_q + 8'd1;
  assign drop_full = &drop_binary_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || bist_start) begin
      drop_binary_q <= 8'd0;
      drop_gray_q <= 8'd0;
    end else if (drop_pulse && !drop_full) begin
      drop_binary_q <= drop_next;
      drop_gray_q <= drop_next ^ (drop_next >> 1);
    end
  end

  logic [7:0] drop_gray_sync;
  logic [7:0] drop_count;

  tsa_sync2 #(
    .WIDTH(8)
  ) u_drop_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(drop_gray_q),
    .q(drop_gray_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_drop_binary
    assign drop_count[i] = ^drop_gray_sync[7:i];
  end

  // Bring the store-valid flag into the ring domain for DROP_COUNT bit 15.
  // The marker that sets the flag can follow the last drop by one cycle, and that drop reaches
  // drop_gray_q on the edge that sets the flag, so the flag crosses three core_clk cycles late.
  // Bit 15 then never reaches the ring ahead of the last count.
  logic [2:0] valid_delay_q;
  logic       store_valid_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || bist_start) begin
      valid_delay_q <= 3'd0;
    end else begin
      valid_delay_q <= {valid_delay_q[1:0], store_valid};
    end
  end

  tsa_sync2 u_valid_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(valid_delay_q[2]),
    .q(store_valid_sync)
  );

  // Keep the flag from rising on or within two edges after a count change
  always_ff @(posedge core_clk) begin
    if (core_rst_n && valid_delay_q[2] && !$past(valid_delay_q[2])) begin
      assert (drop_gray_q == $past(drop_gray_q) && $past(drop_gray_q) == $past(drop_gray_q, 2)
              && $past(drop_gray_q, 2) == $past(drop_gray_q, 3));
    end
  end

  // Code the BIST state so that one bit changes per core_clk edge: idle 00, running 01, done 11,
  // and 10 for one cycle when a request clears done. Running also covers a request that waits
  // for the end of the current run, since the engine then keeps done clear.
  localparam logic [1:0] BIST_IDLE = 2'b00;
  localparam logic [1:0] BIST_RUNNING = 2'b01;
  localparam logic [1:0] BIST_DONE = 2'b11;
  localparam logic [1:0] BIST_CLEARED = 2'b10;

  logic [1:0] bist_code_q;
  logic [1:0] bist_code_next;

  always_comb begin
    bist_code_next = bist_code_q;
    case (bist_code_q)
      BIST_IDLE: if (bist_running) bist_code_next = BIST_RUNNING;
      BIST_RUNNING: if (bist_done) bist_code_next = BIST_DONE;
      BIST_DONE: if (!bist_done) bist_code_next = BIST_CLEARED;
      default: bist_code_next = BIST_IDLE;
    endcase
  end

  // Leave done through the cleared code in a core reset too, so that no ring_clk sample sees running
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_code_q <= bist_code_q == BIST_DONE ? BIST_CLEARED : BIST_IDLE;
    end else begin
      bist_code_q <= bist_code_next;
    end
  end

  // Check that the crossing code changes one bit at a time, in and out of reset
  always_ff @(posedge core_clk) begin
    assert ($isunknown($past(bist_code_q)) || $countones(bist_code_q ^ $past(bist_code_q)) <= 1);
  end

  // Bring the BIST code into the ring domain
  logic [1:0] bist_code_sync;
  logic       bist_done_sync;
  logic       bist_done_seen_q;
  logic       bist_pending_q;
  logic [1:0] bist_pending_wait_q;
  logic [7:0] bist_fail_q;
  logic       bist_done_shown;
  logic       bist_running_shown;

  tsa_sync2 #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(bist_code_q),
    .q(bist_code_sync)
  );

  assign bist_done_sync = bist_code_sync == BIST_DONE;

  // Hide the previous result from a request until the engine has cleared done. The request needs
  // up to three ring_clk cycles to clear done and bring the new code back, so done stays hidden
  // that long even when the code read at the request was not done.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bist_pending_q <= 1'b0;
      bist_pending_wait_q <= 2'd0;
    end else if (bist_write) begin
      bist_pending_q <= 1'b1;
      bist_pending_wait_q <= 2'd3;
    end else if (bist_pending_wait_q != 2'd0) begin
      bist_pending_wait_q <= bist_pending_wait_q - 2'd1;
    end else if (!bist_done_sync) begin
      bist_pending_q <= 1'b0;
    end
  end

  // Capture the fail bits, held by the engine, once done is seen here
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bist_done_seen_q <= 1'b0;
      bist_fail_q <= 8'd0;
    end else begin
      bist_done_seen_q <= bist_done_sync;
      if (!bist_done_sync) begin
        bist_fail_q <= 8'd0;
      end else if (!bist_done_seen_q) begin
        bist_fail_q <= bist_fail;
      end
    end
  end

  // Show running in the cycle that captures the fail bits, so that no read falls between the states
  assign bist_done_shown = bist_done_sync && bist_done_seen_q && !bist_pending_q;
  assign bist_running_shown = bist_code_sync == BIST_RUNNING || (bist_done_sync && !bist_done_seen_q && !bist_pending_q);

  // Read multiplexer
  always_comb begin
    read_data = 16'd0;
    if (read_address < 8'(SETTINGS)) begin
      read_data = ring_setting[read_address[4:0]];
    end else if (read_address == tsa_pkg::REG_BIST_STATUS) begin
      read_data = {bist_done_shown, bist_running_shown, 6'd0, bist_pending_q ? 8'd0 : bist_fail_q};
    end else if (read_address == tsa_pkg::REG_DROP_COUNT) begin
      read_data = {store_valid_sync, 7'd0, drop_count};
    end else if (read_address == tsa_pkg::REG_ID) begin
      read_data = {tsa_pkg::METAL_REVISION, lanes, 6'd0, part_id};
    end
  end

endmodule
