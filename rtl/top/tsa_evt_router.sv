// Event router
module tsa_evt_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             evt_valid,
  input  logic [tsa_pkg::EVT_W-1:0] evt_data,
  output logic             evt_ready,
  output logic [3:0]       ev_valid,
  output logic [3:0][tsa_pkg::PEV_W-1:0] ev_data,
  input  logic [3:0]       ev_credit,
  input  logic             bist_hold,
  input  logic             frame_done,
  output logic             frame_busy,
  output logic             frame_start,
  output logic [7:0]       drop_gray
);

  // Buffer two input words
  logic [1:0]  slot_valid_q;
  logic [31:0] slot_data_q [2];
  logic        write_slot_q;
  logic        read_slot_q;
  logic        ready_q;
  logic        accept;
  logic        pop;

  assign accept = evt_valid && ready_q;

  // Load a free slot from the pins every cycle, so evt_valid steers no data enable
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_valid_q[slot] && write_slot_q == slot[0]) begin
        slot_data_q[slot] <= evt_data;
      end
    end
  end

  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  assign occupancy = {1'b0, slot_valid_q[0]} + {1'b0, slot_valid_q[1]};
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        slot_valid_q[write_slot_q] <= 1'b1;
        write_slot_q <= !write_slot_q;
      end
      if (pop) begin
        slot_valid_q[read_slot_q] <= 1'b0;
        read_slot_q <= !read_slot_q;
      end
      ready_q <= occupancy_next != 2'd2;
    end
  end

  assign evt_ready = ready_q;

  // Decode the head word
  logic        head_valid;
  logic [31:0] head_word;
  logic [1:0]  head_type;
  logic [1:0]  head_part;
  logic [29:0] head_fields;

  assign head_valid = slot_valid_q[read_slot_q];
  assign head_word = slot_data_q[read_slot_q];
  assign head_type = head_word[31:30];
  assign head_part = {head_word[22], head_word[29]};
  assign head_fields = {head_word[31:30], head_word[28:23], head_word[21:17], head_word[16:0]};

  // Hold the queue credits
  logic [3:0] credit_q [4];
  logic [3:0] credit_ok;

  for (genvar part = 0; part < 4; part++) begin : g_credit_ok
    assign credit_ok[part] = credit_q[part] != 4'd0;
  end

  // Choose what leaves the head
  logic        held_valid_q;
  logic [29:0] held_fields_q;
  logic        busy_q;
  logic        marker_clear;
  logic        head_free;
  logic        event_send;
  logic        head_marker;
  logic        marker_send;
  logic        marker_hold;
  logic        drop;
  logic [29:0] marker_fields;
  logic [3:0]  send;

  assign marker_clear = !busy_q && !bist_hold && (&credit_ok);
  assign head_free = head_valid && !held_valid_q;
  assign event_send = head_free && head_type == tsa_pkg::TYPE_EVENT && credit_ok[head_part];
  assign head_marker = head_free && head_type == tsa_pkg::TYPE_MARKER;
  assign marker_send = (head_marker || held_valid_q) && marker_clear;
  assign marker_hold = head_marker && !marker_clear;
  assign drop = head_free && head_type[1];
  assign pop = event_send || head_marker || drop;
  assign marker_fields = held_valid_q ? held_fields_q : head_fields;

  for (genvar part = 0; part < 4; part++) begin : g_send
    assign send[part] = marker_send || (event_send && head_part == part[1:0]);
  end

  // Park a marker that cannot go, so two more words fit behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (marker_hold) begin
      held_valid_q <= 1'b1;
    end else if (marker_send) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_hold) begin
      held_fields_q <= head_fields;
    end
  end

  // Load the router registers, one copy for each partition
  logic [3:0]       ev_valid_q;
  logic [29:0]      ev_data_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid_q <= 4'd0;
    end else begin
      ev_valid_q <= send;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_router_data
    always_ff @(posedge clk) begin
      if (send[part]) begin
        ev_data_q[part] <= marker_send ? marker_fields : head_fields;
      end
    end

    assign ev_data[part] = ev_data_q[part];
  end

  assign ev_valid = ev_valid_q;

  // Count credits
  for (genvar part = 0; part < 4; part++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[part] <= 4'(tsa_pkg::EV_CREDITS);
      end else begin
        credit_q[part] <= credit_q[part] - {3'd0, send[part]} + {3'd0, ev_credit[part]};
      end
    end

    credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit_q[part] <= 4'(tsa_pkg::EV_CREDITS));
  end

  // Track the frame from marker to last beat
  logic frame_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= marker_send;
      if (marker_send) begin
        busy_q <= 1'b1;
      end else if (frame_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign frame_busy = busy_q;
  assign frame_start = frame_start_q;

  // Count dropped reserved words in Gray code for the ring side, stopping at 255
  logic [7:0] drop_count_q;
  logic [7:0] drop_count_next;
  logic [7:0] drop_gray_q;

  assign drop_count_next = drop_count_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_q <= 8'd0;
      drop_gray_q <= 8'd0;
    end else if (drop && !(&drop_count_q)) begin
      drop_count_q <= drop_count_next;
      drop_gray_q <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  assign drop_gray = drop_gray_q;

endmodule
