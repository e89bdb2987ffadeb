// Reference model of the tile

`timescale 1ns / 1ps

package tsa_ref_model;

  localparam int PARTITIONS = 4;
  localparam int WORDS = 1024;
  localparam int SLOTS = PARTITIONS * WORDS * 4;
  localparam int MAX_VALUES = 4;
  localparam int NEWER_AGE = 61440;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Drop counts stop at 255, and ID bits 15:12 give the metal revision
  localparam int DROP_COUNT_MAX = 255;
  localparam bit [3:0] METAL_REVISION = 4'd1;

  // Value sets kept per slot
  localparam int STORED = 0;
  localparam int PENDING = 1;
  localparam int EXTRA = 2;

  // Slack added to a read window for each frm_ready low period
  localparam int STALL_RESUME = 8;

  // A possibly deferred entry is taken as held this long after its word is read
  localparam int RELEASE_CYCLES = 24;

  typedef struct packed {
    bit [15:0][7:0] base;
    bit [15:0][7:0] slope;
    bit [15:0] tau;
    bit [15:0] retire_age;
    bit [15:0] rewrite_age;
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    int base [17] = '{255, 155, 94, 57, 35, 21, 13, 8, 5, 3, 2, 1, 1, 0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      s.base[i] = 8'(base[i]);
      s.slope[i] = 8'(base[i] - base[i + 1]);
    end
    s.tau = 16'd1024;
    s.retire_age = 16'd49152;
    s.rewrite_age = 16'd16384;
    return s;
  endfunction

  function automatic int decay(settings_t s, bit [15:0] age);
    longint unsigned a;
    longint unsigned p;
    int x;
    int i;
    int f;
    int r;
    a = age;
    if (a >= NEWER_AGE) a = 0;
    p = a * s.tau;
    if (p >= 64'd16777216) return 0;
    x = int'(p >> 12);
    i = (x >> 8) & 15;
    f = x & 255;
    r = int'(s.base[i]) - ((int'(s.slope[i]) * f) >> 8);
    return (r < 0) ? 0 : r;
  endfunction

  // A lane below NEWER_AGE is expired at a sweep when its age is at or above this sweep's REWRITE_AGE, or at or
  // above the previous sweep's REWRITE_AGE plus the step between the two Trefs where that sum is below NEWER_AGE
  function automatic bit expired(bit [15:0] age, bit [15:0] rewrite_now, bit [15:0] rewrite_before, bit [15:0] step);
    int bound;
    bound = int'(rewrite_before) + int'(step);
    return int'(age) < NEWER_AGE && (age >= rewrite_now || (bound < NEWER_AGE && int'(age) >= bound));
  endfunction

  function automatic bit [15:0] retired(bit [15:0] retire_age, bit [15:0] rewrite_now, bit [15:0] rewrite_before,
                                        bit [15:0] step, bit [15:0] tref, bit [15:0] value);
    bit [15:0] age;
    age = tref - value;
    if (age >= retire_age && int'(age) < NEWER_AGE) return tref - rewrite_now;
    if (expired(age, rewrite_now, rewrite_before, step) && age < rewrite_now) return tref - rewrite_now;
    return value;
  endfunction

  function automatic int partition_of(int x, int y);
    return ((y >= 32) ? 2 : 0) + ((x >= 64) ? 1 : 0);
  endfunction

  function automatic int word_of(int x, int y);
    return (y % 32) * 32 + (x % 64) / 2;
  endfunction

  function automatic int slot_of(int x, int y, int polarity);
    return partition_of(x, y) * 4096 + word_of(x, y) * 4 + 2 * (x % 2) + polarity;
  endfunction

  class tsa_frame;
    int number;
    longint marker_cycle;
    bit [15:0] tref;
    bit [255:0] allow [SLOTS];
    bit any [SLOTS];
    bit filled [SLOTS];
  endclass

  class tsa_reference;
    int lanes = 4;
    int window = 8;
    int queue_base = 8;
    int queue_backlog = 40;

    // Settings in the core domain
    settings_t cfg [PARTITIONS];
    settings_t cfg_old [PARTITIONS];
    settings_t sweep_old [PARTITIONS];
    bit changing [PARTITIONS];
    bit mixed [PARTITIONS];

    // REWRITE_AGE that each sweep may have taken at its start, and that of the sweep before
    bit [15:0] rewrite_now [PARTITIONS][$];
    bit [15:0] rewrite_before [PARTITIONS][$];

    // Store, deferred entries and forwarded values, as sets of timestamps
    bit [15:0] value [3][SLOTS][MAX_VALUES];
    int count [3][SLOTS];

    // Sweeps
    bit valid [PARTITIONS];
    bit sweeping [PARTITIONS];
    bit priming [PARTITIONS];
    bit timing_known [PARTITIONS];
    bit [15:0] tref [PARTITIONS];
    bit [15:0] tref_before [PARTITIONS];
    int next_word [PARTITIONS];
    longint start [PARTITIONS];
    longint low_start [PARTITIONS];
    longint episodes_start [PARTITIONS];
    longint read_seen [PARTITIONS][WORDS];
    int deferred [PARTITIONS][$];
    tsa_frame sweep_frame [PARTITIONS];

    tsa_frame frames [$];
    int frames_made;
    int drop_count [PARTITIONS];
    int reserved_count;

    // Flow state seen at the ports
    longint now;
    longint low_cycles;
    longint episodes;
    bit last_frm_ready = 1;
    bit backlog;
    int quiet_cycles;
    int hold_count;

    // Statistics
    longint events_seen;
    longint events_ambiguous;
    longint events_deferred;
    longint slots_checked;
    longint slots_loose;
    longint wild_sets;

    function new();
      now = 0;
      low_cycles = 0;
      episodes = 0;
      backlog = 0;
      quiet_cycles = 0;
      frames_made = 0;
      events_seen = 0;
      events_ambiguous = 0;
      events_deferred = 0;
      slots_checked = 0;
      slots_loose = 0;
      wild_sets = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        changing[p] = 0;
        for (int w = 0; w < WORDS; w++) read_seen[p][w] = 0;
        cfg[p] = default_settings();
        cfg_old[p] = cfg[p];
        sweep_old[p] = cfg[p];
        rewrite_now[p] = '{cfg[p].rewrite_age};
        rewrite_before[p] = '{cfg[p].rewrite_age};
      end
      core_reset();
    endfunction

    // Set primitives
    function void set_clear(int kind, int s);
      count[kind][s] = 0;
    endfunction

    function void set_one(int kind, int s, bit [15:0] v);
      value[kind][s][0] = v;
      count[kind][s] = 1;
    endfunction

    function void set_add(int kind, int s, bit [15:0] v);
      int n;
      n = count[kind][s];
      if (n < 0) return;
      for (int i = 0; i < n; i++) if (value[kind][s][i] == v) return;
      if (n == MAX_VALUES) begin
        count[kind][s] = -1;
        wild_sets++;
        return;
      end
      value[kind][s][n] = v;
      count[kind][s] = n + 1;
    endfunction

    function void add_unique(ref bit [15:0] list [$], input bit [15:0] v);
      foreach (list[i]) if (list[i] == v) return;
      list.push_back(v);
    endfunction

    // Every value that the sweep of partition p can leave for a lane that held v
    function void add_retired(int kind, int s, int p, bit [15:0] v);
      for (int i = 0; i < rewrite_now[p].size(); i++) begin
        for (int j = 0; j < rewrite_before[p].size(); j++) begin
          set_add(kind, s, retired(cfg[p].retire_age, rewrite_now[p][i], rewrite_before[p][j], tref[p] - tref_before[p],
                                   tref[p], v));
          if (mixed[p]) set_add(kind, s, retired(sweep_old[p].retire_age, rewrite_now[p][i], rewrite_before[p][j],
                                                 tref[p] - tref_before[p], tref[p], v));
        end
      end
    endfunction

    function void set_copy(int to_kind, int from_kind, int s);
      count[to_kind][s] = count[from_kind][s];
      for (int i = 0; i < MAX_VALUES; i++) value[to_kind][s][i] = value[from_kind][s][i];
    endfunction

    // Reset and store loss
    function void core_reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        valid[p] = 0;
        sweeping[p] = 0;
        priming[p] = 0;
        mixed[p] = 0;
        timing_known[p] = 0;
        next_word[p] = WORDS;
        deferred[p].delete();
        drop_count[p] = 0;
        sweep_frame[p] = null;
      end
      for (int s = 0; s < SLOTS; s++) begin
        count[STORED][s] = 0;
        count[PENDING][s] = 0;
        count[EXTRA][s] = 0;
      end
      frames.delete();
      reserved_count = 0;
      hold_count = 0;
    endfunction

    // The start of a BIST run also restarts the partition's drop count
    function void store_lost(int p);
      finish_sweep(p);
      valid[p] = 0;
      drop_count[p] = 0;
    endfunction

    // DROP_COUNT as a partition and the top return it once the store and the count have settled
    function bit [15:0] drop_register(int p);
      return {valid[p], 7'd0, 8'(drop_count[p])};
    endfunction

    function bit [15:0] reserved_register();
      return {8'd0, 8'(reserved_count)};
    endfunction

    // Per-cycle port state
    function void clock(longint cycle, bit frm_ready, bit evt_ready, bit accepted);
      now = cycle;
      if (!frm_ready) begin
        low_cycles++;
        if (last_frm_ready) episodes++;
      end
      last_frm_ready = frm_ready;
      if (!evt_ready) begin
        backlog = 1;
        quiet_cycles = 0;
      end else if (!accepted) begin
        quiet_cycles++;
        if (quiet_cycles >= 48 && hold_count == 0) backlog = 0;
      end else begin
        quiet_cycles = 0;
      end
    endfunction

    // BIST runs or held markers that can stop classification
    function void hold(bit on);
      if (on) begin
        hold_count++;
      end else if (hold_count > 0) begin
        hold_count--;
      end
      backlog = 1;
    endfunction

    // Settings changes in flight between the ring and the core domain
    function void change_begin(int p, settings_t next);
      advance(p, now);
      if (!changing[p]) cfg_old[p] = cfg[p];
      changing[p] = 1;
      cfg[p] = next;
      if (sweeping[p] && next_word[p] == 0) add_unique(rewrite_now[p], next.rewrite_age);
      if (sweeping[p] && !mixed[p]) begin
        mixed[p] = 1;
        sweep_old[p] = cfg_old[p];
      end
    endfunction

    function void change_end(int p);
      changing[p] = 0;
      cfg_old[p] = cfg[p];
    endfunction

    // Read windows
    function longint read_low(int p, int w);
      return start[p] + longint'((4 * w) / lanes);
    endfunction

    function longint read_high(int p, int w);
      if (!timing_known[p]) return NEVER;
      return read_low(p, w) + (low_cycles - low_start[p]) + STALL_RESUME * (episodes - episodes_start[p]);
    endfunction

    function int deferred_possible(int p);
      int kept [$];
      foreach (deferred[p][i]) begin
        int w;
        w = deferred[p][i];
        if (w >= next_word[p] || read_seen[p][w] + RELEASE_CYCLES >= now) kept.push_back(w);
      end
      deferred[p] = kept;
      return kept.size();
    endfunction

    function longint latest_classification(longint accepted);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (deferred_possible(p) >= 16) begin
          backlog = 1;
          return NEVER;
        end
      end
      if (hold_count > 0) return NEVER;
      if (backlog) return accepted + 3 + queue_backlog;
      return accepted + 3 + queue_base;
    endfunction

    // Sweep reads
    function void allow_values(tsa_frame f, int p, int s, int kind);
      for (int i = 0; i < count[kind][s]; i++) begin
        bit [15:0] age;
        age = tref[p] - value[kind][s][i];
        for (int a = 0; a < rewrite_now[p].size(); a++) begin
          for (int b = 0; b < rewrite_before[p].size(); b++) begin
            if (expired(age, rewrite_now[p][a], rewrite_before[p][b], tref[p] - tref_before[p])) begin
              f.allow[s][0] = 1;
            end else begin
              f.allow[s][decay(cfg[p], age)] = 1;
              if (mixed[p]) f.allow[s][decay(sweep_old[p], age)] = 1;
            end
          end
        end
      end
    endfunction

    function void read_word(int p);
      int w;
      tsa_frame f;
      w = next_word[p];
      f = sweep_frame[p];
      for (int lane = 0; lane < 4; lane++) begin
        int s;
        s = p * 4096 + w * 4 + lane;

        // frame byte
        if (f != null) begin
          if (priming[p]) begin
            f.allow[s][0] = 1;
          end else if (count[STORED][s] < 0 || count[EXTRA][s] < 0) begin
            f.any[s] = 1;
          end else begin
            allow_values(f, p, s, STORED);
            allow_values(f, p, s, EXTRA);
          end
          f.filled[s] = 1;
        end

        // store after the read
        if (count[PENDING][s] != 0) begin
          set_copy(STORED, PENDING, s);
        end else if (priming[p]) begin
          set_clear(STORED, s);
          for (int i = 0; i < rewrite_now[p].size(); i++) set_add(STORED, s, tref[p] - rewrite_now[p][i]);
        end else if (count[STORED][s] > 0) begin
          bit [15:0] old [MAX_VALUES];
          int n;
          n = count[STORED][s];
          for (int i = 0; i < n; i++) old[i] = value[STORED][s][i];
          count[STORED][s] = 0;
          for (int i = 0; i < n; i++) add_retired(STORED, s, p, old[i]);
        end
        set_clear(PENDING, s);
        set_clear(EXTRA, s);
      end
      read_seen[p][w] = now;
      next_word[p] = w + 1;
      if (next_word[p] == WORDS) begin
        sweeping[p] = 0;
        priming[p] = 0;
        mixed[p] = 0;
      end
    endfunction

    function void advance(int p, longint t);
      while (sweeping[p] && read_high(p, next_word[p]) != NEVER
             && read_high(p, next_word[p]) + window < t)
        read_word(p);
    endfunction

    function void finish_sweep(int p);
      while (sweeping[p]) read_word(p);
    endfunction

    // Accepted words
    function void word_in(longint accepted, bit [31:0] data);
      case (data[31:30])
        2'd0: event_in(accepted, int'(data[29:23]), int'(data[22:17]), data[16], data[15:0]);
        2'd1: marker_in(accepted, data[15:0]);
        default: if (reserved_count < DROP_COUNT_MAX) reserved_count++;
      endcase
    endfunction

    function void event_in(longint accepted, int x, int y, bit polarity, bit [15:0] ts);
      int p;
      int w;
      int s;
      longint early;
      longint late;
      bit newer;
      bit ahead;
      p = partition_of(x, y);
      w = word_of(x, y);
      s = slot_of(x, y, polarity);
      events_seen++;
      early = accepted + 3;
      late = latest_classification(accepted);

      if (!valid[p]) begin
        if (drop_count[p] < DROP_COUNT_MAX) drop_count[p]++;
        return;
      end

      advance(p, early);
      if (!sweeping[p] || w < next_word[p]) begin
        set_one(STORED, s, ts);
        set_clear(PENDING, s);
        return;
      end

      newer = int'(16'(tref[p] - ts)) >= NEWER_AGE;
      ahead = late != NEVER && late + window < read_low(p, w);

      // deferred entries and events that cannot belong to this frame
      if (priming[p] || newer) begin
        events_deferred++;
        set_one(PENDING, s, ts);
        deferred[p].push_back(w);
        return;
      end

      // written before the read, and perhaps still in flight at it
      if (ahead) begin
        set_one(STORED, s, ts);
        set_clear(PENDING, s);
        set_clear(EXTRA, s);
        if (late + 4 >= read_low(p, w)) begin
          set_one(PENDING, s, ts);
          add_retired(PENDING, s, p, ts);
        end
        return;
      end

      // either side of the read
      events_ambiguous++;
      set_add(EXTRA, s, ts);
      set_one(PENDING, s, ts);
      add_retired(PENDING, s, p, ts);
    endfunction

    function void marker_in(longint accepted, bit [15:0] t);
      tsa_frame f;
      bit held;
      f = new();
      f.number = frames_made;
      f.marker_cycle = accepted;
      f.tref = t;
      frames_made++;
      held = frames.size() > 0;
      frames.push_back(f);
      for (int p = 0; p < PARTITIONS; p++) begin
        finish_sweep(p);
        priming[p] = !valid[p];
        valid[p] = 1;
        tref_before[p] = tref[p];
        tref[p] = t;
        sweeping[p] = 1;
        next_word[p] = 0;
        start[p] = accepted + 4;
        timing_known[p] = !held && hold_count == 0;
        low_start[p] = low_cycles;
        episodes_start[p] = episodes;
        mixed[p] = changing[p];
        sweep_old[p] = cfg_old[p];
        rewrite_before[p] = rewrite_now[p];
        rewrite_now[p] = '{cfg[p].rewrite_age};
        if (changing[p]) add_unique(rewrite_now[p], cfg_old[p].rewrite_age);
        sweep_frame[p] = f;
        deferred[p].delete();
      end
      if (held) backlog = 1;
    endfunction

    // Frame beats
    function int check_beat(int index, bit [127:0] data, output string report);
      tsa_frame f;
      int y;
      int errors;
      errors = 0;
      report = "";
      if (frames.size() == 0) begin
        report = $sformatf("beat %0d with no frame expected", index);
        return 1;
      end
      f = frames[0];
      y = index / 16;
      for (int px = 0; px < 8; px++) begin
        int x;
        int p;
        int w;
        x = (index % 16) * 8 + px;
        p = partition_of(x, y);
        w = word_of(x, y);
        if (sweep_frame[p] == f) begin
          while (sweeping[p] && next_word[p] <= w) read_word(p);
        end
        for (int polarity = 0; polarity < 2; polarity++) begin
          int s;
          int got;
          s = slot_of(x, y, polarity);
          got = int'(data[16 * px + 8 * polarity +: 8]);
          slots_checked++;
          if (f.any[s] || $countones(f.allow[s]) > 1) slots_loose++;
          if (!f.filled[s]) begin
            errors++;
            if (report == "") report = $sformatf("frame %0d beat %0d pixel (%0d,%0d) pol %0d: word never read", f.number, index, x, y, polarity);
          end else if (!f.any[s] && !f.allow[s][got]) begin
            errors++;
            if (report == "") report = $sformatf("frame %0d (Tref %0d) beat %0d pixel (%0d,%0d) pol %0d: got %0d, expected %s%s",
                                                 f.number, f.tref, index, x, y, polarity, got, allowed_text(f, s), stored_text(s));
          end
        end
      end
      if (index == 1023) frames.pop_front();
      return errors;
    endfunction

    function string allowed_text(tsa_frame f, int s);
      string text;
      text = "";
      for (int b = 0; b < 256; b++) begin
        if (f.allow[s][b]) text = {text, (text == "") ? "" : "|", $sformatf("%0d", b)};
      end
      return (text == "") ? "nothing" : text;
    endfunction

    function string stored_text(int s);
      string text;
      text = " (store now";
      if (count[STORED][s] < 0) return " (store now any)";
      for (int i = 0; i < count[STORED][s]; i++) text = {text, $sformatf(" %0d", value[STORED][s][i])};
      return {text, ")"};
    endfunction

    function longint deferred_count();
      return events_deferred;
    endfunction

    function bit frames_pending();
      return frames.size() > 0;
    endfunction

  endclass

  // Configuration ring of a chain of tiles
  localparam int RING_TILE_CYCLES = 11;
  localparam bit [7:0] RING_REG_TILE = 8'h1C;
  localparam bit [7:0] RING_REG_SELECT = 8'h1D;

  // BIST state of one node, as its BIST_STATUS shows it
  localparam int BIST_IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;

  // One byte on the ring: its value, the bits that the prediction fixes, and the packet and byte it was sent as
  typedef struct packed {
    bit [7:0] value;
    bit [7:0] care;
    bit [31:0] packet;
    bit [1:0] position;
  } ring_byte_t;

  function automatic ring_byte_t ring_idle();
    ring_byte_t b;
    b.value = 8'h00;
    b.care = 8'hff;
    b.packet = 0;
    b.position = 0;
    return b;
  endfunction

  class tsa_ring_tile;
    int lanes;

    // Selection registers of the top
    bit [7:0] number;
    bit numbered;
    bit select_all;
    bit [7:0] select;

    // Registers of the partitions and BIST of every node
    settings_t settings [PARTITIONS];
    int bist [PARTITIONS + 1];

    // Framing at the tile's input
    int position;
    bit [7:0] header;
    bit [7:0] address;
    bit [7:0] high;
    bit acting;
    bit replacing;
    bit [15:0] reply;
    bit [15:0] reply_care;

    // Bytes inside the tile, the next to leave first
    ring_byte_t line [$];
    int low_edges;
    int high_edges;

    // Bytes whose predicted value is open but decide what the tile does
    int ambiguous;
    string ambiguous_text;

    function new(int lanes_in);
      ring_byte_t unknown;
      lanes = lanes_in;
      ambiguous = 0;
      ambiguous_text = "";
      for (int n = 0; n <= PARTITIONS; n++) bist[n] = BIST_IDLE;
      registers_reset();

      // the state before the first reset is open
      unknown = ring_idle();
      unknown.care = 8'h00;
      line.delete();
      repeat (RING_TILE_CYCLES) line.push_back(unknown);
      low_edges = 0;
      high_edges = 3;
    endfunction

    function void registers_reset();
      number = 8'd0;
      numbered = 0;
      select_all = 1;
      select = 8'd0;
      for (int p = 0; p < PARTITIONS; p++) settings[p] = default_settings();
      position = 0;
      acting = 0;
      replacing = 0;
    endfunction

    function void core_reset();
      for (int n = 0; n <= PARTITIONS; n++) bist[n] = BIST_IDLE;
    endfunction

    function bit selected();
      return select_all || select == number;
    endfunction

    // Runs requested before the longest run and the status crossing have passed are done
    function void bist_settle();
      for (int n = 0; n <= PARTITIONS; n++) if (bist[n] == BIST_RUNNING) bist[n] = BIST_DONE;
    endfunction

    function void bist_status(int n, output bit [15:0] value, output bit [15:0] care);
      bit [15:0] fields;
      fields = (n == PARTITIONS) ? 16'hc003 : 16'hc0ff;
      value = (bist[n] == BIST_DONE) ? 16'h8000 : 16'h0000;
      care = (bist[n] == BIST_RUNNING) ? (fields & 16'h3fff) : fields;
    endfunction

    // Read value of a partition register, with the bits that the interface fixes
    function void partition_read(int p, bit [7:0] a, output bit [15:0] value, output bit [15:0] care);
      value = 16'h0000;
      care = 16'hffff;
      if (a < 8'h10) begin
        value = {settings[p].base[a], settings[p].slope[a]};
      end else if (a == 8'h10) begin
        value = settings[p].tau;
      end else if (a == 8'h11) begin
        value = settings[p].retire_age;
      end else if (a == 8'h12) begin
        value = settings[p].rewrite_age;
      end else if (a == 8'h18) begin
        care = 16'h0000;
      end else if (a == 8'h19) begin
        bist_status(p, value, care);
      end else if (a == 8'h1A) begin
        // no event reaches the chain's tiles, so no store is valid and nothing is dropped
        care = 16'h80ff;
      end else if (a == 8'h1B) begin
        value = {METAL_REVISION, 4'(lanes), 6'h00, 2'(p)};
        care = (lanes > 0) ? 16'hff03 : 16'hf003;
      end
    endfunction

    function void top_read(bit [7:0] a, output bit [15:0] value, output bit [15:0] care);
      value = 16'h0000;
      care = 16'hffff;
      case (a)
        8'h18: care = 16'h0000;
        8'h19: bist_status(PARTITIONS, value, care);
        8'h1A: care = 16'h00ff;
        RING_REG_TILE: value = {numbered, 7'h00, number};
        RING_REG_SELECT: value = {select_all, 7'h00, select};
        default: value = 16'h0000;
      endcase
    endfunction

    function void partition_write(int p, bit [7:0] a, bit [15:0] data);
      if (a < 8'h10) begin
        settings[p].base[a] = data[15:8];
        settings[p].slope[a] = data[7:0];
      end else if (a == 8'h10) begin
        settings[p].tau = data;
      end else if (a == 8'h11) begin
        settings[p].retire_age = data;
      end else if (a == 8'h12) begin
        settings[p].rewrite_age = data;
      end else if (a == 8'h18 && data[0]) begin
        bist[p] = BIST_RUNNING;
      end
    endfunction

    function void flag(ring_byte_t b, string what);
      ambiguous++;
      if (ambiguous_text == "") ambiguous_text = $sformatf("%s from byte %0d of packet %0d", what, b.position, b.packet);
    endfunction

    // One byte through the head, the nodes and the tail
    function ring_byte_t process(ring_byte_t b);
      ring_byte_t out;
      bit [2:0] node;
      out = b;
      case (position)
        0: begin
          if (b.care[7] == 0) flag(b, "open byte taken for a header");
          if (b.value[7]) begin
            if (b.care[6:3] != 4'hf) flag(b, "header with open bits");
            header = b.value;
            node = b.value[6:4];
            // a node-4 write goes to its register whatever the selection, and the register decides
            if (node < 3'd4 || node == 3'd7) acting = selected();
            else if (node == 3'd4) acting = b.value[3] || selected();
            else acting = 0;
            replacing = 0;
            // a header for node 5, or for a partition of a tile that is not selected, leaves with bits 2:0 clear
            if (node == 3'd5 || ((node < 3'd4 || node == 3'd7) && !selected())) out.value[2:0] = 3'b000;
            position = 1;
          end
        end
        1: begin
          if (acting && b.care != 8'hff) flag(b, "open address byte");
          address = b.value;
          node = header[6:4];
          if (!header[3]) begin
            if (node == 3'd4 && acting) begin
              top_read(address, reply, reply_care);
              replacing = 1;
            end else if (node < 3'd4 && acting) begin
              partition_read(int'(node), address, reply, reply_care);
              replacing = 1;
            end
          end
          position = 2;
        end
        2: begin
          high = b.value;
          if (replacing) begin
            out.value = reply[15:8];
            out.care = reply_care[15:8];
          end else if (acting && header[3] && b.care != 8'hff) begin
            flag(b, "open data byte of a write");
          end
          position = 3;
        end
        default: begin
          position = 0;
          node = header[6:4];
          if (replacing) begin
            out.value = reply[7:0];
            out.care = reply_care[7:0];
          end else if (acting && header[3]) begin
            if (b.care != 8'hff) flag(b, "open data byte of a write");
            if (node == 3'd4) begin
              if (address == RING_REG_TILE) begin
                number = b.value;
                numbered = 1;
                out.value = b.value + 8'd1;
              end else if (address == RING_REG_SELECT) begin
                select_all = high[7];
                select = b.value;
              end else if (address == 8'h18 && b.value[0] && selected()) begin
                bist[PARTITIONS] = BIST_RUNNING;
              end
            end else begin
              for (int p = 0; p < PARTITIONS; p++) if (node == 3'd7 || int'(node) == p) partition_write(p, address, {high, b.value});
            end
          end
        end
      endcase
      return out;
    endfunction

    // One rising edge of ring_clk: the byte that leaves, given the byte at ring_din and the level of ring_rst_n
    function ring_byte_t step(ring_byte_t b, bit reset_low);
      ring_byte_t out;
      if (reset_low) begin
        low_edges++;
        high_edges = 0;
        // bytes that leave before the synchronized reset acts are open unless they are idle
        if (low_edges == 1) begin
          for (int i = 0; i < RING_TILE_CYCLES; i++) begin
            if (i >= 3) line[i] = ring_idle();
            else if (line[i].value != 8'h00 || line[i].care != 8'hff) line[i].care = 8'h00;
          end
        end
      end else begin
        low_edges = 0;
        if (high_edges < 3) high_edges++;
      end
      out = line.pop_front();
      if (reset_low || high_edges < 3) begin
        registers_reset();
        line.push_back(ring_idle());
      end else begin
        line.push_back(process(b));
      end
      return out;
    endfunction

    // Whether the next bytes to leave are all idle, so that a reset of this tile alone loses nothing
    function bit quiet(int edges);
      for (int i = 0; i < edges && i < RING_TILE_CYCLES; i++) if (line[i].value != 8'h00 || line[i].care != 8'hff) return 0;
      return 1;
    endfunction

  endclass

  class tsa_ring_chain;
    tsa_ring_tile tiles [];
    ring_byte_t out [];

    function new(int count, int lanes);
      tiles = new[count];
      out = new[count];
      foreach (tiles[k]) begin
        tiles[k] = new(lanes);
        out[k] = ring_idle();
      end
    endfunction

    // One rising edge: out[k] is the byte on ring_dout of tile k before it
    function void step(ring_byte_t din, bit [31:0] reset_low);
      ring_byte_t b;
      b = din;
      foreach (tiles[k]) begin
        out[k] = tiles[k].step(b, reset_low[k]);
        b = out[k];
      end
    endfunction

    function void core_reset();
      foreach (tiles[k]) tiles[k].core_reset();
    endfunction

    function void bist_settle();
      foreach (tiles[k]) tiles[k].bist_settle();
    endfunction

    function int ambiguous();
      int n;
      n = 0;
      foreach (tiles[k]) n += tiles[k].ambiguous;
      return n;
    endfunction

  endclass

endpackage
