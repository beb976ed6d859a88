// Hit stream generation for the testbench
package tb_stream_pkg;
  import tee_model_pkg::*;

  // xorshift generator, so that every simulator draws the same stream
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] value;
      if (n <= 1) return 0;
      value = next();
      return int'(value[62:31] % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction
  endclass

  localparam int STEP_DC[8] = '{1, 1, 0, -1, -1, -1, 0, 1};
  localparam int STEP_DR[8] = '{0, 1, 1, 1, 0, -1, -1, -1};

  // one electron: pixels in arrival order with their ToT and toa offsets
  class tb_track;
    int columns[$];
    int rows[$];
    int tots[$];
    int offsets[$];
    int label;

    function new();
      label = 0;
    endfunction

    function void add(int column, int row, int tot, int offset);
      columns.push_back(column);
      rows.push_back(row);
      tots.push_back(tot);
      offsets.push_back(offset);
    endfunction

    function int size();
      return columns.size();
    endfunction

    function bit holds(int column, int row);
      foreach (columns[i]) if (columns[i] == column && rows[i] == row) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // connected random walk with a deposit that grows toward the far end
  function automatic tb_track random_walk(tb_random rng, int pixels, int column, int row, int direction, int label,
                                         int repeat_percent = 10, bit flat_deposit = 1'b0);
    tb_track t;
    int offset;
    int turn;
    int next_column;
    int next_row;
    int tries;
    int d;
    int extra;
    t = new();
    t.label = label;
    offset = 0;
    d = direction;
    for (int i = 0; i < pixels; i++) begin
      t.add(column, row, flat_deposit ? rng.range(8, 400) : 8 + 6 * i + rng.range(0, 24), offset);
      offset = offset + rng.range(1, 2);
      tries = 0;
      do begin
        turn = rng.below(10);
        if (turn < 2) d = (d + 1) % 8;
        else if (turn < 4) d = (d + 7) % 8;
        if (tries > 3) d = rng.below(8);
        next_column = column + STEP_DC[d];
        next_row = row + STEP_DR[d];
        tries++;
      end while ((next_column < 0 || next_column > 511 || next_row < 0 || next_row > 511 ||
                  t.holds(next_column, next_row)) && tries < 24);
      if (tries >= 24) break;
      column = next_column;
      row = next_row;
    end

    // heavy far end, and now and then a second hit on a pixel
    if (!flat_deposit) t.tots[t.size() - 1] = t.tots[t.size() - 1] + rng.range(120, 360);
    while (t.size() > 2 && rng.chance(repeat_percent)) begin
      extra = rng.below(t.size());
      t.add(t.columns[extra], t.rows[extra], rng.range(4, 300), offset);
      offset = offset + 1;
    end
    return t;
  endfunction

  // Deposit style 0 is random, 1 grows with the pixel order and 2 gives every hit the same ToT, so that
  // the far end and the walk fall to their tie rules.
  function automatic int blob_tot(tb_random rng, int style, int index);
    case (style)
      1: return 10 + 9 * index + rng.range(0, 6);
      2: return 40;
      default: return rng.range(8, 400);
    endcase
  endfunction

  // branching cluster inside one 8 x 8 tile, so that every hit finds the track on its own tile
  function automatic tb_track tile_blob(tb_random rng, int tile_column, int tile_row, int pixels, int label,
                                        int repeat_percent, int style);
    tb_track t;
    int from;
    int d;
    int column;
    int row;
    int tries;
    int offset;
    int extra;
    t = new();
    t.label = label;
    column = 8 * tile_column + rng.below(8);
    row = 8 * tile_row + rng.below(8);
    offset = 0;
    t.add(column, row, blob_tot(rng, style, 0), offset);
    while (t.size() < pixels) begin
      tries = 0;
      do begin
        from = rng.below(t.size());
        d = rng.below(8);
        column = t.columns[from] + STEP_DC[d];
        row = t.rows[from] + STEP_DR[d];
        tries++;
      end while ((column / 8 != tile_column || row / 8 != tile_row || column < 0 || row < 0 ||
                  t.holds(column, row)) && tries < 200);
      if (tries >= 200) break;
      offset = offset + rng.range(1, 2);
      t.add(column, row, blob_tot(rng, style, t.size()), offset);
    end
    while (t.size() > 1 && rng.chance(repeat_percent)) begin
      extra = rng.below(t.size());
      offset = offset + 1;
      t.add(t.columns[extra], t.rows[extra], style == 2 ? 40 : rng.range(4, 300), offset);
    end
    return t;
  endfunction

  // The pixels of a cluster again, each with a total deposit close to one common value and split over
  // one to five hits, so that a wrong bit in a partial sum reorders the pixels. Some totals reach the
  // 16-bit saturation.
  function automatic tb_track close_totals(tb_random rng, tb_track cluster);
    tb_track t;
    int common;
    int total;
    int parts;
    int left;
    int part;
    int offset;
    t = new();
    t.label = cluster.label;
    common = rng.chance(15) ? rng.range(65300, 65535) : rng.range(1500, 40000);
    offset = 0;
    for (int i = 0; i < cluster.size(); i++) begin
      if (t.holds(cluster.columns[i], cluster.rows[i])) continue;
      total = common + rng.range(-60, 60);
      parts = rng.range((total + 16382) / 16383, 5);
      left = total;
      for (int k = parts; k > 0; k--) begin
        part = k == 1 ? left : rng.range(1, left - k + 1);
        if (part > 16383) part = 16383;
        if (left - part > 16383 * (k - 1)) part = left - 16383 * (k - 1);
        t.add(cluster.columns[i], cluster.rows[i], part, offset);
        offset = offset + rng.range(1, 2);
        left = left - part;
      end
    end
    return t;
  endfunction

  // deal the pixels of a track out in a random order, keeping its toa offsets
  function automatic void shuffle_track(tb_random rng, tb_track t);
    int other;
    int swap;
    for (int i = t.size() - 1; i > 0; i--) begin
      other = rng.below(i + 1);
      swap = t.columns[i];
      t.columns[i] = t.columns[other];
      t.columns[other] = swap;
      swap = t.rows[i];
      t.rows[i] = t.rows[other];
      t.rows[other] = swap;
      swap = t.tots[i];
      t.tots[i] = t.tots[other];
      t.tots[other] = swap;
    end
  endfunction

  // hits of a group of tracks in toa order, keys strictly increasing
  function automatic void interleave(tb_track tracks[$], longint bases[$], longint first_key, inout longint last_key,
                                     ref tee_hit out[$]);
    tee_hit pending[$];
    tee_hit h;
    tee_hit swap;
    int j;
    foreach (tracks[k]) begin
      for (int i = 0; i < tracks[k].size(); i++) begin
        h = new();
        h.column = tracks[k].columns[i];
        h.row = tracks[k].rows[i];
        h.tot = tracks[k].tots[i];
        h.key = bases[k] + tracks[k].offsets[i];
        h.label = tracks[k].label;
        pending.push_back(h);
      end
    end
    // insertion sort keeps each track's own order on equal keys
    for (int i = 1; i < pending.size(); i++) begin
      swap = pending[i];
      j = i - 1;
      while (j >= 0 && pending[j].key > swap.key) begin
        pending[j + 1] = pending[j];
        j--;
      end
      pending[j + 1] = swap;
    end
    foreach (pending[i]) begin
      if (pending[i].key <= last_key) pending[i].key = last_key + 1;
      if (pending[i].key < first_key) pending[i].key = first_key;
      last_key = pending[i].key;
      pending[i].toa = pending[i].key[31:0];
      out.push_back(pending[i]);
    end
  endfunction

endpackage
