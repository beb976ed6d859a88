// wuppertal-tee reference model
package tee_model_pkg;

  localparam int SENSOR = 512;
  localparam int TILES_PER_SIDE = 64;
  localparam int TILE_COUNT = 4096;
  localparam int SLOTS = 32;
  localparam int CLAIMS = 8;
  localparam int DEPOSIT_MAX = 65535;
  localparam int TOTAL_MAX = 1048575;
  localparam int LUT_ENTRIES = 4096;

  localparam bit [31:0] WINDOW_RESET = 32'd256;
  localparam int BIN_TH0_RESET = 64;
  localparam int BIN_TH1_RESET = 256;
  localparam int BIN_TH2_RESET = 1024;

  // raster order of the eight pixels around the entry end
  localparam int CODE_DC[8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int CODE_DR[8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  typedef enum int {
    CLOSE_WINDOW,
    CLOSE_EARLY,
    CLOSE_FLUSH,
    CLOSE_RESET
  } close_reason_t;

  class tee_hit;
    int column;
    int row;
    int tot;
    bit [31:0] toa;
    longint key;
    int lane;
    int label;
    real release_ns;
    bit uncertain;
    bit forbidden;

    function new();
      column = 0;
      row = 0;
      tot = 0;
      toa = '0;
      key = 0;
      lane = 0;
      label = 0;
      release_ns = 0.0;
      uncertain = 1'b0;
      forbidden = 1'b0;
    endfunction

    function bit [63:0] word();
      bit [8:0] c;
      bit [8:0] r;
      bit [13:0] t;
      c = column[8:0];
      r = row[8:0];
      t = tot[13:0];
      return {c, r, toa, t};
    endfunction
  endclass

  class tee_track;
    int id;
    int label;
    bit [31:0] first_toa;
    bit [31:0] last_toa;
    int columns[$];
    int rows[$];
    int deposits[$];
    int total;
    bit overflow;
    bit early;
    int claimed[$];
    int hits;
    bit tainted;
    bit [31:0] toas[$];
    int min_column;
    int max_column;
    int min_row;
    int max_row;
    bit after_early_close;

    function new();
      after_early_close = 1'b0;
      id = 0;
      label = 0;
      first_toa = '0;
      last_toa = '0;
      total = 0;
      overflow = 1'b0;
      early = 1'b0;
      hits = 0;
      tainted = 1'b0;
      min_column = 0;
      max_column = 0;
      min_row = 0;
      max_row = 0;
    endfunction
  endclass

  class tee_event;
    bit [63:0] data;
    int code;
    int bin;
    int entry_column;
    int entry_row;
    int far_column;
    int far_row;
    close_reason_t reason;
    bit required;
    bit cut;
    bit trigger_uncertain;
    real close_ns;
    int epoch;
    tee_track track;

    function new();
      data = '0;
      code = 0;
      bin = 0;
      reason = CLOSE_WINDOW;
      required = 1'b0;
      cut = 1'b0;
      trigger_uncertain = 1'b0;
      close_ns = 0.0;
      epoch = 0;
    endfunction
  endclass

  class tee_model;
    int num_engines;
    bit [31:0] window;
    int bin_th[3];
    bit [15:0] lut[LUT_ENTRIES];
    bit lut_needed[LUT_ENTRIES];

    tee_track owner[TILE_COUNT];
    bit [10:0] tile_time[TILE_COUNT];
    tee_track open[$];
    tee_event events[$];
    tee_track fragment_sources[$];
    tee_hit forbidden_hits[$];

    int next_id;
    int epoch;
    longint hits_processed;
    longint hits_since_reset;
    longint uncertain_since_reset;
    int ambiguous;
    int early_closes;
    int overflow_tracks;
    int max_open;

    function new(int engines);
      num_engines = engines;
      reset_registers();
      foreach (lut[i]) lut[i] = '0;
      foreach (lut_needed[i]) lut_needed[i] = 1'b0;
      clear_map();
      next_id = 0;
      epoch = 0;
      hits_processed = 0;
      hits_since_reset = 0;
      uncertain_since_reset = 0;
      ambiguous = 0;
      early_closes = 0;
      overflow_tracks = 0;
      max_open = 0;
    endfunction

    function void reset_registers();
      window = WINDOW_RESET;
      bin_th[0] = BIN_TH0_RESET;
      bin_th[1] = BIN_TH1_RESET;
      bin_th[2] = BIN_TH2_RESET;
    endfunction

    function void clear_map();
      foreach (owner[i]) begin
        owner[i] = null;
        tile_time[i] = '0;
      end
    endfunction

    function void set_lut(int code, int bin, bit [15:0] entry);
      lut[code * 4 + bin] = entry;
    endfunction

    static function int tile_of(int column, int row);
      return (row >> 3) * TILES_PER_SIDE + (column >> 3);
    endfunction

    // signed 11-bit comparison of tile times
    static function bit time_later(bit [10:0] a, bit [10:0] b);
      bit [10:0] d;
      d = a - b;
      return (d != 0) && !d[10];
    endfunction

    static function bit toa_older(bit [31:0] a, bit [31:0] b);
      return int'(a - b) < 0;
    endfunction

    // pixel order for ties: smaller row, then smaller column
    static function bit pixel_before(int column_a, int row_a, int column_b, int row_b);
      if (row_a != row_b) return row_a < row_b;
      return column_a < column_b;
    endfunction

    static function int clamp_pixel(int value);
      if (value < 0) return 0;
      if (value > SENSOR - 1) return SENSOR - 1;
      return value;
    endfunction

    function int open_count();
      return open.size();
    endfunction

    // merged-order processing of one hit
    function void push(tee_hit h, real at_ns);
      tee_track target;
      int own;
      int tile_column;
      int tile_row;
      int step_x;
      int step_y;
      int neighbour[3];
      int best;
      int found;

      if (h.forbidden) begin
        forbidden_hits.push_back(h);
        return;
      end
      hits_processed++;
      hits_since_reset++;
      if (h.uncertain) uncertain_since_reset++;

      // expire tracks by window
      for (int i = open.size() - 1; i >= 0; i--) begin
        if (int'(h.toa - open[i].last_toa) > int'(window)) begin
          close_track(i, CLOSE_WINDOW, at_ns, h.uncertain);
        end
      end

      // look up own tile and neighbourhood
      tile_column = h.column >> 3;
      tile_row = h.row >> 3;
      step_x = h.column[2] ? 1 : -1;
      step_y = h.row[2] ? 1 : -1;
      own = tile_of(h.column, h.row);
      neighbour[0] = tile_index(tile_column + step_x, tile_row);
      neighbour[1] = tile_index(tile_column, tile_row + step_y);
      neighbour[2] = tile_index(tile_column + step_x, tile_row + step_y);

      target = owner[own];
      if (target == null) begin
        best = -1;
        for (int k = 0; k < 3; k++) begin
          if (neighbour[k] >= 0 && owner[neighbour[k]] != null) begin
            if (best < 0 || time_later(tile_time[neighbour[k]], tile_time[best])) best = neighbour[k];
          end
        end
        if (best >= 0) target = owner[best];
      end

      // start a new track, closing the oldest early when every engine is open
      if (target == null) begin
        found = -1;
        if (open.size() >= num_engines) begin
          found = 0;
          for (int i = 1; i < open.size(); i++) begin
            if (toa_older(open[i].last_toa, open[found].last_toa)) found = i;
          end
          for (int i = 0; i < open.size(); i++) begin
            if (i != found && open[i].last_toa == open[found].last_toa) ambiguous++;
          end
          close_track(found, CLOSE_EARLY, at_ns, h.uncertain);
        end
        target = new();
        target.after_early_close = found >= 0;
        target.id = next_id++;
        target.label = h.label;
        target.first_toa = h.toa;
        target.total = 0;
        target.min_column = h.column;
        target.max_column = h.column;
        target.min_row = h.row;
        target.max_row = h.row;
        open.push_back(target);
        if (open.size() > max_open) max_open = open.size();
      end

      // write own tile
      if (owner[own] == target) begin
        tile_time[own] = h.toa[15:5];
      end else if (target.claimed.size() < CLAIMS) begin
        owner[own] = target;
        tile_time[own] = h.toa[15:5];
        target.claimed.push_back(own);
      end

      grow(target, h);
    endfunction

    static function int tile_index(int tile_column, int tile_row);
      if (tile_column < 0 || tile_column >= TILES_PER_SIDE) return -1;
      if (tile_row < 0 || tile_row >= TILES_PER_SIDE) return -1;
      return tile_row * TILES_PER_SIDE + tile_column;
    endfunction

    function void grow(tee_track t, tee_hit h);
      int slot;
      t.last_toa = h.toa;
      t.hits++;
      t.toas.push_back(h.toa);
      if (h.uncertain) t.tainted = 1'b1;
      if (h.column < t.min_column) t.min_column = h.column;
      if (h.column > t.max_column) t.max_column = h.column;
      if (h.row < t.min_row) t.min_row = h.row;
      if (h.row > t.max_row) t.max_row = h.row;
      slot = -1;
      foreach (t.columns[i]) begin
        if (t.columns[i] == h.column && t.rows[i] == h.row) slot = i;
      end
      if (slot >= 0) begin
        t.deposits[slot] = t.deposits[slot] + h.tot;
        if (t.deposits[slot] > DEPOSIT_MAX) t.deposits[slot] = DEPOSIT_MAX;
      end else if (t.columns.size() < SLOTS) begin
        t.columns.push_back(h.column);
        t.rows.push_back(h.row);
        t.deposits.push_back(h.tot);
      end else begin
        t.overflow = 1'b1;
        return;
      end
      t.total = t.total + h.tot;
      if (t.total > TOTAL_MAX) t.total = TOTAL_MAX;
    endfunction

    // far end, skeleton walk, code, bin and lookup
    function tee_event evaluate(tee_track t);
      tee_event e;
      int far;
      int current;
      int candidate;
      int distance;
      int best_distance;
      bit visited[$];
      int code;
      int bin;
      int entry;
      int dx;
      int dy;
      int x;
      int y;
      bit [15:0] value;
      bit [8:0] x_field;
      bit [8:0] y_field;
      bit [1:0] bin_field;

      e = new();
      far = 0;
      foreach (t.deposits[i]) begin
        if (t.deposits[i] > t.deposits[far]) far = i;
        else if (t.deposits[i] == t.deposits[far] && pixel_before(t.columns[i], t.rows[i], t.columns[far], t.rows[far])) far = i;
      end

      foreach (t.columns[i]) visited.push_back(1'b0);
      visited[far] = 1'b1;
      current = far;
      forever begin
        candidate = -1;
        best_distance = -1;
        foreach (t.columns[i]) begin
          if (!visited[i] && chebyshev(t.columns[i], t.rows[i], t.columns[current], t.rows[current]) == 1) begin
            distance = manhattan(t.columns[i], t.rows[i], t.columns[far], t.rows[far]);
            if (candidate < 0 || distance > best_distance ||
                (distance == best_distance && pixel_before(t.columns[i], t.rows[i], t.columns[candidate], t.rows[candidate]))) begin
              candidate = i;
              best_distance = distance;
            end
          end
        end
        if (candidate < 0) break;
        visited[candidate] = 1'b1;
        current = candidate;
      end

      code = 0;
      for (int k = 0; k < 8; k++) begin
        foreach (t.columns[i]) begin
          if (t.columns[i] == t.columns[current] + CODE_DC[k] && t.rows[i] == t.rows[current] + CODE_DR[k]) code = code | (1 << k);
        end
      end
      if (t.columns[current] < t.columns[far]) code = code | (1 << 8);
      if (t.rows[current] < t.rows[far]) code = code | (1 << 9);

      bin = 0;
      for (int k = 0; k < 3; k++) begin
        if (t.total >= bin_th[k]) bin++;
      end

      entry = code * 4 + bin;
      lut_needed[entry] = 1'b1;
      value = lut[entry];
      dx = int'($signed(value[15:12]));
      dy = int'($signed(value[11:8]));
      x = clamp_pixel(t.columns[current] + dx);
      y = clamp_pixel(t.rows[current] + dy);
      x_field = x[8:0];
      y_field = y[8:0];
      bin_field = bin[1:0];

      e.data = {x_field, y_field, value[7:4], value[3:0], bin_field, t.early, t.overflow, 2'b00, t.first_toa};
      e.code = code;
      e.bin = bin;
      e.entry_column = t.columns[current];
      e.entry_row = t.rows[current];
      e.far_column = t.columns[far];
      e.far_row = t.rows[far];
      e.track = t;
      return e;
    endfunction

    static function int chebyshev(int column_a, int row_a, int column_b, int row_b);
      int dc;
      int dr;
      dc = column_a > column_b ? column_a - column_b : column_b - column_a;
      dr = row_a > row_b ? row_a - row_b : row_b - row_a;
      return dc > dr ? dc : dr;
    endfunction

    static function int manhattan(int column_a, int row_a, int column_b, int row_b);
      int dc;
      int dr;
      dc = column_a > column_b ? column_a - column_b : column_b - column_a;
      dr = row_a > row_b ? row_a - row_b : row_b - row_a;
      return dc + dr;
    endfunction

    function void close_track(int index, close_reason_t reason, real at_ns, bit trigger_uncertain);
      tee_track t;
      tee_event e;
      t = open[index];
      open.delete(index);
      if (reason == CLOSE_EARLY) begin
        t.early = 1'b1;
        early_closes++;
      end
      if (t.overflow) overflow_tracks++;
      foreach (t.claimed[i]) begin
        if (owner[t.claimed[i]] == t) owner[t.claimed[i]] = null;
      end
      e = evaluate(t);
      e.reason = reason;
      e.close_ns = at_ns;
      e.trigger_uncertain = trigger_uncertain;
      e.epoch = epoch;
      e.cut = (reason == CLOSE_RESET);
      e.required = !t.tainted && !e.cut;
      if (t.tainted || e.cut) fragment_sources.push_back(t);
      events.push_back(e);
    endfunction

    // idle flush or flush command
    function void flush(real at_ns);
      while (open.size() > 0) close_track(0, CLOSE_FLUSH, at_ns, 1'b0);
    endfunction

    // core reset: open tracks are lost, recent events may be lost with the output FIFO
    function void core_reset(real at_ns, real output_margin_ns);
      foreach (events[i]) begin
        if (events[i].epoch == epoch && events[i].required) begin
          if (events[i].trigger_uncertain || events[i].close_ns > at_ns - output_margin_ns) begin
            events[i].required = 1'b0;
            fragment_sources.push_back(events[i].track);
          end
        end
      end
      while (open.size() > 0) close_track(0, CLOSE_RESET, at_ns, 1'b1);
      clear_map();
      reset_registers();
      hits_since_reset = 0;
      uncertain_since_reset = 0;
    endfunction

    function int required_count();
      int n;
      n = 0;
      foreach (events[i]) if (events[i].required) n++;
      return n;
    endfunction
  endclass

  // Output stall score
  // The model above has no cycle timing, and a stall depends on the framer's ready pattern and on
  // the cycle in which the block raises ev_valid. The bench therefore feeds this score with the
  // ev_valid and ev_ready that it sees on every core edge, and never with the block's own counter.
  class tee_stall_score;
    bit [31:0] start;
    longint cycles;
    longint total;
    int run;
    int longest;
    int single_stalls;

    function new();
      start = '0;
      cycles = 0;
      total = 0;
      run = 0;
      longest = 0;
      single_stalls = 0;
    endfunction

    // one core edge
    function void observe(bit valid, bit ready);
      if (valid && !ready) begin
        cycles++;
        total++;
        run++;
        if (run > longest) longest = run;
      end else begin
        if (run == 1) single_stalls++;
        run = 0;
      end
    endfunction

    // the core reset clears the count
    function void clear();
      start = '0;
      cycles = 0;
      run = 0;
    endfunction

    // the count continues from a value set in the block
    function void preset(bit [31:0] value);
      start = value;
      cycles = 0;
    endfunction

    function bit [31:0] expected();
      bit [31:0] low;
      low = cycles[31:0];
      return start + low;
    endfunction

    // a read taken between two expected values, across the wrap too
    static function bit in_window(bit [31:0] value, bit [31:0] first, bit [31:0] last);
      bit [31:0] offset;
      bit [31:0] span;
      offset = value - first;
      span = last - first;
      return offset <= span;
    endfunction
  endclass

endpackage
