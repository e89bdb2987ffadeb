// Event ordering unit
module tsa_ordering #(
  parameter int SLOTS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  head_valid,
  input  logic [29:0]           head_data,
  output logic                  head_take,
  input  logic [10:0]           read_count,
  input  logic                  sweep_busy,
  input  logic [SLOTS-1:0]      read_valid,
  input  logic [SLOTS-1:0][9:0] read_word,
  output logic                  sweep_start,
  output logic                  sweep_priming,
  output logic [15:0]           tref,
  output logic                  write_offer,
  output logic                  write_valid,
  output logic [9:0]            write_word,
  output logic [1:0]            write_lane,
  output logic [15:0]           write_ts,
  input  logic                  write_ready,
  input  logic                  write_idle,
  input  logic                  bist_request,
  output logic                  bist_start,
  input  logic                  bist_running,
  output logic                  drop_pulse,
  output logic                  store_valid
);

  // Decode the head
  logic [1:0]  head_type;
  logic [9:0]  head_word;
  logic [1:0]  head_lane;
  logic [15:0] head_ts;

  assign head_type = head_data[29:28];
  assign head_word = {head_data[21:17], head_data[27:23]};
  assign head_lane = {head_data[22], head_data[16]};
  assign head_ts = head_data[15:0];

  // Hold partition state
  logic [15:0] tref_q;
  logic        store_valid_q;
  logic        priming_q;
  logic        bist_hold_q;
  logic        bist_wait_q;

  assign tref = tref_q;

  // Compare with Tref and the sweep. An event is newer when ts - Tref - 1 lies below 4096.
  logic [15:0] ahead;
  logic        newer;
  logic        swept;

  assign ahead = head_ts + ~tref_q;
  assign newer = ahead[15:12] == 4'd0;
  assign swept = {1'b0, head_word} < read_count;

  // Defer events
  logic        head_event;
  logic        match_any;
  logic        alloc;
  logic        cancel;
  logic        release_valid;
  logic        release_take;
  logic [9:0]  release_word;
  logic [1:0]  release_lane;
  logic [15:0] release_ts;
  logic        deferral_full;
  logic        deferral_empty;

  tsa_deferral #(
    .SLOTS(SLOTS)
  ) u_deferral (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .head_word(head_word),
    .head_lane(head_lane),
    .head_event(head_event),
    .match_any(match_any),
    .alloc(alloc),
    .alloc_swept(swept),
    .alloc_ts(head_ts),
    .cancel(cancel),
    .read_valid(read_valid),
    .read_word(read_word),
    .release_valid(release_valid),
    .release_word(release_word),
    .release_lane(release_lane),
    .release_ts(release_ts),
    .release_take(release_take),
    .full(deferral_full),
    .empty(deferral_empty)
  );

  // Classify the head
  logic classify;
  logic is_event;
  logic is_marker;
  logic want_defer;
  logic drop_go;
  logic write_go;
  logic marker_go;
  logic reserved_go;

  assign classify = head_valid && !bist_hold_q;
  assign head_event = classify && is_event && store_valid_q;
  assign is_event = head_type == tsa_pkg::TYPE_EVENT;
  assign is_marker = head_type == tsa_pkg::TYPE_MARKER;
  assign want_defer = (priming_q && !swept) || (newer && (match_any || !swept));

  assign drop_go = classify && is_event && !store_valid_q;
  assign alloc = head_event && want_defer && !deferral_full;
  assign write_go = head_event && !want_defer && write_ready && !release_valid;
  assign marker_go = classify && is_marker && !sweep_busy && deferral_empty;
  assign reserved_go = classify && head_type[1];
  assign head_take = drop_go || alloc || write_go || marker_go || reserved_go;

  // A write that belongs to the frame supersedes deferred entries of its lane
  assign cancel = write_go && !newer;

  // Releases go ahead of head writes so that a lane's entries drain before a later write
  assign release_take = release_valid && write_ready;

  // Request the write
  assign write_offer = release_valid || head_event;
  assign write_valid = release_take || write_go;
  assign write_word = release_valid ? release_word : head_word;
  assign write_lane = release_valid ? release_lane : head_lane;
  assign write_ts = release_valid ? release_ts : head_ts;

  // Start a sweep
  assign sweep_start = marker_go;
  assign sweep_priming = !store_valid_q;

  // BIST start between sweeps with nothing deferred or in flight
  logic bist_free;

  assign bist_free = !sweep_busy && deferral_empty && !bist_wait_q && !bist_running;
  assign bist_start = bist_hold_q && bist_request && bist_free && write_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tref_q <= '0;
      store_valid_q <= 1'b0;
      priming_q <= 1'b0;
      bist_hold_q <= 1'b0;
      bist_wait_q <= 1'b0;
    end else begin
      if (marker_go) begin
        tref_q <= head_ts;
        store_valid_q <= 1'b1;
        priming_q <= !store_valid_q;
      end else if (bist_start) begin
        store_valid_q <= 1'b0;
        priming_q <= 1'b0;
      end
      bist_wait_q <= bist_start || (bist_wait_q && !bist_running);
      bist_hold_q <= bist_start || bist_wait_q || bist_running || (bist_request && bist_free && !marker_go);
    end
  end

  // Count dropped events
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop_go;
    end
  end

  assign drop_pulse = drop_q;
  assign store_valid = store_valid_q;

  // Check ordering invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_go && release_take));
      assert (!(write_valid && !write_ready));
      assert (!(marker_go && !deferral_empty));
      assert (!(bist_start && head_take));
    end
  end

endmodule
