// Testbench epochs, marks and stream building
package tb_epoch_pkg;
  import tee_model_pkg::*;
  import tb_stream_pkg::*;

  typedef enum int {
    MARK_CORE_RESET,
    MARK_ARESET,
    MARK_RX0_RESET,
    MARK_RX1_RESET,
    MARK_FLUSH
  } mark_kind_t;

  class tb_mark;
    mark_kind_t kind;
    real at_ns;
    real length_ns;
    int open_before;

    function new();
      kind = MARK_FLUSH;
      at_ns = 0.0;
      length_ns = 0.0;
      open_before = 0;
    endfunction
  endclass

  // one stretch of traffic that starts after the block has gone idle
  class tb_epoch;
    string name;
    tee_hit hits[$];
    tb_mark marks[$];
    longint window;
    int bin_th[3];
    int merge_hold;
    real max_skew_ns;
    real base_ns;
    real last_release_ns;
    int open_at_end;
    int received_at_launch;
    real pins[$];

    function new(string epoch_name);
      name = epoch_name;
      window = -1;
      bin_th[0] = -1;
      bin_th[1] = -1;
      bin_th[2] = -1;
      merge_hold = -1;
      max_skew_ns = 150.0;
      last_release_ns = 0.0;
      base_ns = 0.0;
      open_at_end = 0;
      received_at_launch = 0;
    endfunction

    function tee_hit add(int column, int row, int tot, longint key, int lane, real release_ns, int label);
      tee_hit h;
      h = new();
      h.column = column;
      h.row = row;
      h.tot = tot;
      h.key = key;
      h.toa = key[31:0];
      h.lane = lane;
      h.release_ns = release_ns;
      h.label = label;
      hits.push_back(h);
      if (release_ns > last_release_ns) last_release_ns = release_ns;
      return h;
    endfunction

    function tb_mark mark(mark_kind_t kind, real at_ns, real length_ns);
      tb_mark m;
      m = new();
      m.kind = kind;
      m.at_ns = at_ns;
      m.length_ns = length_ns;
      marks.push_back(m);
      return m;
    endfunction

    // merged order: key, then lane, then order of insertion
    function void sort_hits();
      tee_hit sorted[$];
      int order[$];
      int scratch[$];
      foreach (hits[i]) order.push_back(i);
      scratch = order;
      merge_sort(order, scratch, 0, order.size());
      foreach (order[i]) sorted.push_back(hits[order[i]]);
      hits = sorted;
    endfunction

    function bit precedes(int a, int b);
      if (hits[a].key != hits[b].key) return hits[a].key < hits[b].key;
      if (hits[a].lane != hits[b].lane) return hits[a].lane < hits[b].lane;
      return a < b;
    endfunction

    function void merge_sort(ref int order[$], ref int scratch[$], input int low, input int high);
      int middle;
      int i;
      int j;
      int k;
      if (high - low < 2) return;
      middle = (low + high) / 2;
      merge_sort(order, scratch, low, middle);
      merge_sort(order, scratch, middle, high);
      i = low;
      j = middle;
      k = low;
      while (i < middle || j < high) begin
        if (j >= high || (i < middle && !precedes(order[j], order[i]))) begin
          scratch[k] = order[i];
          i++;
        end else begin
          scratch[k] = order[j];
          j++;
        end
        k++;
      end
      for (int m = low; m < high; m++) order[m] = scratch[m];
    endfunction

    // mark hits near resets as uncertain, and hits inside a lane reset as forbidden
    function void classify(real before_ns, real after_ns);
      real start_ns;
      real end_ns;
      bit lane_hit[2];
      foreach (marks[m]) begin
        if (marks[m].kind == MARK_ARESET || marks[m].kind == MARK_FLUSH) continue;
        lane_hit[0] = marks[m].kind != MARK_RX1_RESET;
        lane_hit[1] = marks[m].kind != MARK_RX0_RESET;
        start_ns = marks[m].at_ns;
        end_ns = marks[m].at_ns + marks[m].length_ns;
        foreach (hits[i]) begin
          if (!lane_hit[hits[i].lane]) continue;
          if (hits[i].release_ns > start_ns - before_ns && hits[i].release_ns < end_ns + after_ns) hits[i].uncertain = 1'b1;
          if (hits[i].release_ns > start_ns + 15.0 && hits[i].release_ns < end_ns - 40.0) hits[i].forbidden = 1'b1;
        end
      end
    endfunction
  endclass

  // bounded-skew traffic: a lane that runs dry gets the next group of tracks
  class tb_rate_source;
    tb_random rng;
    real toa_ns;
    int min_pixels;
    int max_pixels;
    int edge_percent;
    int region;
    int repeat_percent;
    int only_lane;
    bit flat_deposit;
    int label;
    longint last_key;
    longint first_key;
    tee_hit queue[2][$];
    int tracks_made;

    function new(tb_random generator, longint start_key);
      rng = generator;
      toa_ns = 0.25;
      min_pixels = 4;
      max_pixels = 20;
      edge_percent = 3;
      region = 512;
      repeat_percent = 10;
      only_lane = -1;
      flat_deposit = 1'b0;
      label = 1000;
      last_key = start_key;
      first_key = start_key;
      tracks_made = 0;
    endfunction

    function void refill(real now_ns);
      tb_track group[$];
      longint bases[$];
      tee_hit made[$];
      longint now_key;
      int count;
      int column;
      int row;
      int lane;
      int pixels;
      int direction;
      now_key = first_key + longint'(now_ns / toa_ns);
      if (now_key <= last_key) now_key = last_key + 1;
      count = rng.range(1, 3);
      for (int k = 0; k < count; k++) begin
        column = rng.range(0, region - 1);
        row = rng.range(0, region - 1);
        if (rng.chance(edge_percent)) column = rng.chance(50) ? 0 : 511;
        if (rng.chance(edge_percent)) row = rng.chance(50) ? 0 : 511;
        pixels = rng.range(min_pixels, max_pixels);
        direction = rng.below(8);
        group.push_back(random_walk(rng, pixels, column, row, direction, label++, repeat_percent, flat_deposit));
        bases.push_back(now_key + rng.range(0, 30));
        tracks_made++;
      end
      interleave(group, bases, now_key, last_key, made);
      foreach (made[i]) begin
        if (only_lane >= 0) lane = only_lane;
        else if (queue[0].size() < queue[1].size()) lane = 0;
        else if (queue[1].size() < queue[0].size()) lane = 1;
        else lane = rng.below(2);
        made[i].lane = lane;
        queue[lane].push_back(made[i]);
      end
    endfunction

    // fill the epoch's lane slots; duty in percent over each phase
    function void fill(tb_epoch ep, real start_ns, real phase_ns[$], int duty[$]);
      real slot_ns;
      real t;
      real phase_end;
      int credit[2];
      tee_hit h;
      t = start_ns;
      credit[0] = 0;
      credit[1] = 0;
      foreach (phase_ns[p]) begin
        phase_end = t + phase_ns[p];
        while (t < phase_end) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (only_lane >= 0 && lane != only_lane) continue;
            credit[lane] = credit[lane] + duty[p];
            if (credit[lane] >= 100) begin
              credit[lane] = credit[lane] - 100;
              if (queue[lane].size() == 0) refill(t);
              if (queue[lane].size() == 0) refill(t);
              if (queue[lane].size() > 0) begin
                h = queue[lane].pop_front();
                h.release_ns = t + 0.5 + 2.5 * lane;
                ep.hits.push_back(h);
                if (h.release_ns > ep.last_release_ns) ep.last_release_ns = h.release_ns;
              end
            end
          end
          t = t + 10.0;
        end
      end
      // send what is left at the last phase's pace
      for (int lane = 0; lane < 2; lane++) begin
        slot_ns = t;
        while (queue[lane].size() > 0) begin
          h = queue[lane].pop_front();
          h.release_ns = slot_ns + 0.5 + 2.5 * lane;
          slot_ns = slot_ns + 10.0;
          ep.hits.push_back(h);
          if (h.release_ns > ep.last_release_ns) ep.last_release_ns = h.release_ns;
        end
      end
    endfunction
  endclass

endpackage
