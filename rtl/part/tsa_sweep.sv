// Readout sweep, retire and decay lanes
module tsa_sweep #(
  parameter int LANES = 4,
  parameter int SLOTS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   start_priming,
  input  logic [15:0]            tref,
  input  logic [15:0]            tau,
  input  logic [15:0]            retire_age,
  input  logic [15:0]            rewrite_age,
  input  logic [255:0]           table_flat,
  input  logic                   room_ok,
  output logic                   launch,
  output logic [SLOTS-1:0]       read_launch,
  output logic [SLOTS-1:0][9:0]  read_word,
  input  logic [SLOTS-1:0][63:0] read_data,
  output logic [SLOTS-1:0]       pins_valid,
  output logic [SLOTS-1:0][9:0]  pins_word,
  input  logic                   fresh_valid,
  input  logic [9:0]             fresh_word,
  input  logic [1:0]             fresh_lane,
  output logic [SLOTS-1:0]       retire_valid,
  output logic [SLOTS-1:0][9:0]  retire_word,
  output logic [SLOTS-1:0][3:0]  retire_lanes,
  output logic [15:0]            retire_ts,
  output logic [10:0]            read_count,
  output logic                   busy,
  output logic                   byte_valid,
  output logic [8*LANES-1:0]     byte_data,
  output logic                   byte_last
);

  // Size the steps by the lane count
  localparam logic [9:0] STEP = LANES == 8 ? 10'd2 : 10'd1;
  localparam logic [9:0] LAST_WORD = LANES == 8 ? 10'd1022 : 10'd1023;

  // Advance the sweep pointer
  logic        active_q;
  logic        priming_q;
  logic [9:0]  next_word_q;
  logic        half_q;
  logic [10:0] read_count_q;
  logic [9:0]  word_now;
  logic        half_now;
  logic [10:0] count_now;
  logic        reads_now;
  logic        last_now;

  assign word_now = start ? '0 : next_word_q;
  assign half_now = start ? 1'b0 : half_q;
  assign count_now = start ? '0 : read_count_q;
  assign reads_now = LANES != 2 || !half_now;
  assign last_now = word_now == LAST_WORD && (LANES != 2 || half_now);
  assign launch = (active_q || start) && room_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      priming_q <= 1'b0;
      next_word_q <= '0;
      half_q <= 1'b0;
      read_count_q <= 11'd1024;
    end else begin
      if (start) begin
        priming_q <= start_priming;
      end
      if (start || active_q) begin
        active_q <= !(launch && last_now);
        if (launch) begin
          if (LANES == 2) begin
            half_q <= !half_now;
            next_word_q <= half_now ? word_now + 1'b1 : word_now;
          end else begin
            half_q <= 1'b0;
            next_word_q <= word_now + STEP;
          end
          read_count_q <= reads_now ? count_now + 11'(STEP) : count_now;
        end else begin
          half_q <= half_now;
          next_word_q <= word_now;
          read_count_q <= count_now;
        end
      end
    end
  end

  assign read_count = read_count_q;

  // Take REWRITE_AGE and Tref once per sweep, one cycle after the start. A lane that the previous sweep found
  // expired has, at this sweep, an age at or above the previous REWRITE_AGE plus the step between the two Trefs.
  logic        latch_q;
  logic [15:0] rewrite_now_q;
  logic [15:0] tref_now_q;
  logic [15:0] expired_before_q;
  logic        expired_before_ok_q;
  logic [16:0] expired_before_sum;

  assign expired_before_sum = {1'b0, rewrite_now_q} + {1'b0, tref - tref_now_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latch_q <= 1'b0;
      rewrite_now_q <= tsa_pkg::DEFAULT_REWRITE_AGE;
      tref_now_q <= '0;
      expired_before_q <= '0;
      expired_before_ok_q <= 1'b0;
    end else begin
      latch_q <= start;
      if (latch_q) begin
        rewrite_now_q <= rewrite_age;
        tref_now_q <= tref;
        expired_before_q <= expired_before_sum[15:0];
        expired_before_ok_q <= expired_before_sum < 17'd61440;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_launch[s] = launch && reads_now;
      read_word[s] = word_now | 10'(s);
    end
  end

  // Follow each transfer. Stage 1 is at the read pins, 2 has the macro data, 3 the read data and 4 the ages.
  logic [4:1] token_valid_q;
  logic [4:1] token_read_q;
  logic [4:1] token_half_q;
  logic [4:1] token_last_q;
  logic [9:0] token_word_q [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= '0;
      token_read_q <= '0;
    end else begin
      token_valid_q <= {token_valid_q[3:1], launch};
      token_read_q <= {token_read_q[3:1], launch && reads_now};
    end
  end

  always_ff @(posedge clk) begin
    token_half_q <= {token_half_q[3:1], half_now};
    token_last_q <= {token_last_q[3:1], last_now};
    token_word_q[1] <= word_now;
    for (int n = 2; n <= 4; n++) begin
      token_word_q[n] <= token_word_q[n - 1];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pins_valid[s] = token_read_q[1];
      pins_word[s] = token_word_q[1] | 10'(s);
    end
  end

  // Collect lanes written since the read
  logic [SLOTS-1:0][3:0] fresh_hit [4:2];
  logic [3:0]            fresh_mask;

  assign fresh_mask = 4'b0001 << fresh_lane;

  always_comb begin
    for (int n = 2; n <= 4; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fresh_valid && fresh_word == (token_word_q[n] | 10'(s))) begin
          fresh_hit[n][s] = fresh_mask;
        end else begin
          fresh_hit[n][s] = '0;
        end
      end
    end
  end

  logic [SLOTS-1:0][3:0] written_3_q;
  logic [SLOTS-1:0][3:0] written_4_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (token_read_q[2]) begin
        written_3_q[s] <= fresh_hit[2][s];
      end
      if (token_read_q[3]) begin
        written_4_q[s] <= written_3_q[s] | fresh_hit[3][s];
      end
    end
  end

  // Compute ages
  logic [15:0] age_q [SLOTS][4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (token_read_q[3]) begin
        for (int k = 0; k < 4; k++) begin
          age_q[s][k] <= tref - read_data[s][16*k +: 16];
        end
      end
    end
  end

  // Mark as expired each lane below 61,440 at or above this sweep's REWRITE_AGE, or at or above the previous
  // sweep's REWRITE_AGE plus the step between the two Trefs where that sum is below 61,440
  logic [SLOTS-1:0][3:0] expired;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        expired[s][k] = age_q[s][k][15:12] != 4'hF
                     && (age_q[s][k] >= rewrite_now_q || (expired_before_ok_q && age_q[s][k] >= expired_before_q));
      end
    end
  end

  // Decide retire writes. An expired lane below this sweep's REWRITE_AGE is raised to it, so that it stays expired.
  logic [SLOTS-1:0][3:0] retire_mask;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        retire_mask[s][k] = priming_q
                         || (age_q[s][k] >= retire_age && age_q[s][k][15:12] != 4'hF)
                         || (expired[s][k] && age_q[s][k] < rewrite_now_q);
      end
      retire_mask[s] = retire_mask[s] & ~written_4_q[s] & ~fresh_hit[4][s];
    end
  end

  logic [SLOTS-1:0]      retire_valid_q;
  logic [SLOTS-1:0][9:0] retire_word_q;
  logic [SLOTS-1:0][3:0] retire_lanes_q;
  logic [15:0]           retire_ts_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        retire_valid_q[s] <= token_read_q[4] && retire_mask[s] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (token_read_q[4]) begin
        retire_word_q[s] <= token_word_q[4] | 10'(s);
        retire_lanes_q[s] <= retire_mask[s];
      end
    end
    retire_ts_q <= tref - rewrite_now_q;
  end

  assign retire_valid = retire_valid_q;
  assign retire_word = retire_word_q;
  assign retire_lanes = retire_lanes_q;
  assign retire_ts = retire_ts_q;

  assign busy = active_q || token_valid_q != '0 || retire_valid_q != '0;

  // Feed the decay lanes
  logic [15:0]      lane_age [LANES];
  logic [LANES-1:0] lane_zero;
  logic [LANES-1:0] lane_out_valid;

  // Split each word in two halves at two lanes
  for (genvar k = 0; k < LANES; k++) begin : g_age
    if (LANES == 2) begin : g_half
      assign lane_age[k] = token_half_q[4] ? age_q[0][k + 2] : age_q[0][k];
      assign lane_zero[k] = priming_q || (token_half_q[4] ? expired[0][k + 2] : expired[0][k]);
    end else begin : g_word
      assign lane_age[k] = age_q[k / 4][k % 4];
      assign lane_zero[k] = priming_q || expired[k / 4][k % 4];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tsa_decay_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(token_valid_q[4]),
      .age(lane_age[k]),
      .force_zero(lane_zero[k]),
      .tau(tau),
      .table_flat(table_flat),
      .out_valid(lane_out_valid[k]),
      .out_byte(byte_data[8*k +: 8])
    );
  end

  // Delay the last flag beside the lanes
  logic [tsa_pkg::DECAY_LATENCY-1:0] last_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay_q <= '0;
    end else begin
      last_delay_q <= {last_delay_q[tsa_pkg::DECAY_LATENCY-2:0], token_valid_q[4] && token_last_q[4]};
    end
  end

  assign byte_valid = lane_out_valid[0];
  assign byte_last = last_delay_q[tsa_pkg::DECAY_LATENCY-1];

  // Check sweep invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && active_q));
      assert (!(byte_last && !byte_valid));
      assert (lane_out_valid == '0 || lane_out_valid == '1);
    end
  end

endmodule
