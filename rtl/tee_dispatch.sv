// Track dispatcher
module tee_dispatch
  import tee_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [HIT_W-1:0]       in_data,
  output logic                   in_ready,
  input  logic [31:0]            window,
  input  logic [15:0]            flush_cycles,
  input  logic                   flush_cmd,
  input  logic                   lanes_idle,
  output logic                   map_ready,
  output logic                   disp_valid,
  output logic [ENGINE_W-1:0]    disp_engine,
  output logic                   disp_first,
  output logic [HIT_W-1:0]       disp_data,
  output logic [NUM_ENGINES-1:0] close,
  output logic [NUM_ENGINES-1:0] close_early,
  input  logic [NUM_ENGINES-1:0] engine_idle,
  output logic [NUM_ENGINES-1:0] engine_clock_en,
  output logic [1:0]             map_clock_en,
  output logic [3:0]             open_count,
  output logic [3:0]             closing_count,
  output logic                   map_clearing,
  output logic                   busy,
  output logic [3:0]             map_rd_en,
  output logic [3:0][8:0]        map_rd_addr,
  input  logic [3:0][31:0]       map_rd_data,
  output logic [3:0]             map_wr_en,
  output logic [3:0][8:0]        map_wr_addr,
  output logic [3:0][31:0]       map_wr_data,
  output logic [3:0][31:0]       map_wr_mask
);

  localparam int N = NUM_ENGINES;
  localparam int SLOT_COUNT = N * CLAIMS;
  localparam int CLAIM_CNT_W = $clog2(CLAIMS + 1);
  localparam int CLAIM_IDX_W = $clog2(CLAIMS);

  // where the S2 words are held
  localparam logic [1:0] AT_DOUT = 2'd0;
  localparam logic [1:0] AT_CAPTURE = 2'd1;
  localparam logic [1:0] AT_SKID = 2'd2;

  // where the S3 words come from
  localparam logic [1:0] FROM_CAPTURE = 2'd0;
  localparam logic [1:0] FROM_SKID = 2'd1;
  localparam logic [1:0] FROM_HOLD = 2'd2;

  typedef struct packed {
    logic [HIT_W-1:0] hit;
    logic [3:0][8:0]  addr;
    logic [3:0]       half;
    logic [1:0]       own_bank;
    logic [11:0]      own_tile;
    logic [2:0]       exists;
  } hit_info_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  addr;
    logic [31:0] data;
    logic [1:0]  half_en;
  } map_write_t;

  // tile addresses of a hit
  // Bank {r, c} holds the tile of the neighbourhood whose row and column
  // parities are r and c, so each bank is read at exactly one word.
  function automatic hit_info_t hit_info(input logic [HIT_W-1:0] hit);
    hit_info_t  info;
    logic [5:0] tile_col;
    logic [5:0] tile_row;
    logic [5:1] side_col;
    logic [5:1] side_row;
    logic [5:1] bank_col;
    logic [5:1] bank_row;
    tile_col = hit[COL_MSB:COL_LSB+3];
    tile_row = hit[ROW_MSB:ROW_LSB+3];
    side_col = hit[COL_LSB+2] ? tile_col[5:1] + 5'(tile_col[0]) : tile_col[5:1] - 5'(!tile_col[0]);
    side_row = hit[ROW_LSB+2] ? tile_row[5:1] + 5'(tile_row[0]) : tile_row[5:1] - 5'(!tile_row[0]);
    info.hit = hit;
    info.own_bank = {tile_row[0], tile_col[0]};
    info.own_tile = {tile_row, tile_col};
    info.exists[0] = hit[COL_LSB+2] ? (tile_col != 6'd63) : (tile_col != 6'd0);
    info.exists[1] = hit[ROW_LSB+2] ? (tile_row != 6'd63) : (tile_row != 6'd0);
    info.exists[2] = info.exists[0] & info.exists[1];
    for (int b = 0; b < 4; b++) begin
      bank_col = (b[0] == tile_col[0]) ? tile_col[5:1] : side_col;
      bank_row = (b[1] == tile_row[0]) ? tile_row[5:1] : side_row;
      info.addr[b] = {bank_row[5:1], bank_col[5:2]};
      info.half[b] = bank_col[1];
    end
    return info;
  endfunction

  // whether a hit reads a word of a bank, from the word and its neighbours
  // The hit's row and column in the bank differ from its own by at most one,
  // so the compare is taken against the word's neighbours instead.
  function automatic logic reads_word(input logic [HIT_W-1:0] hit, input logic [1:0] bank,
                                      input logic [8:0] word, input logic [4:0] row_below,
                                      input logic [4:0] row_above, input logic [3:0] col_below,
                                      input logic [3:0] col_above);
    logic [5:0] tile_col;
    logic [5:0] tile_row;
    logic       row_match;
    logic       col_match;
    logic       col_inside;
    tile_col = hit[COL_MSB:COL_LSB+3];
    tile_row = hit[ROW_MSB:ROW_LSB+3];
    if (bank[1] == tile_row[0]) begin
      row_match = tile_row[5:1] == word[8:4];
    end else if (hit[ROW_LSB+2]) begin
      row_match = bank[1] ? tile_row[5:1] == word[8:4] : tile_row[5:1] == row_below;
    end else begin
      row_match = bank[1] ? tile_row[5:1] == row_above : tile_row[5:1] == word[8:4];
    end
    col_inside = tile_col[5:2] == word[3:0];
    if (bank[0] == tile_col[0]) begin
      col_match = col_inside;
    end else if (hit[COL_LSB+2]) begin
      col_match = bank[0] ? col_inside : (col_inside && !tile_col[1]) || tile_col[5:1] == {col_below, 1'b1};
    end else begin
      col_match = bank[0] ? (col_inside && tile_col[1]) || tile_col[5:1] == {col_above, 1'b0} : col_inside;
    end
    return row_match && col_match;
  endfunction

  // apply one landed or landing write to a held word
  function automatic logic [31:0] apply_write(input logic [31:0] word, input logic [8:0] addr,
                                              input map_write_t write);
    logic [31:0] mask;
    mask = {{16{write.half_en[1]}}, {16{write.half_en[0]}}};
    if (write.valid && write.addr == addr) begin
      return (word & ~mask) | (write.data & mask);
    end
    return word;
  endfunction

  // unsigned a > b as a tree of 4-bit compares
  // Synthesis maps a wide compare or subtraction as a ripple chain, which takes
  // most of the cycle at 32 bits, so the time arithmetic is written out shallow.
  function automatic logic greater(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] group_gt;
    logic [7:0] group_eq;
    logic [3:0] pair_gt;
    logic [3:0] pair_eq;
    logic [1:0] half_gt;
    logic [1:0] half_eq;
    for (int g = 0; g < 8; g++) begin
      group_gt[g] = a[4*g +: 4] > b[4*g +: 4];
      group_eq[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    for (int j = 0; j < 4; j++) begin
      pair_gt[j] = group_gt[2*j+1] || (group_eq[2*j+1] && group_gt[2*j]);
      pair_eq[j] = group_eq[2*j+1] && group_eq[2*j];
    end
    for (int j = 0; j < 2; j++) begin
      half_gt[j] = pair_gt[2*j+1] || (pair_eq[2*j+1] && pair_gt[2*j]);
      half_eq[j] = pair_eq[2*j+1] && pair_eq[2*j];
    end
    return half_gt[1] || (half_eq[1] && half_gt[0]);
  endfunction

  // a - b as two halves, the upper half for both borrows
  // The halves are registered and joined a stage later, because a 32-bit
  // subtraction takes most of the cycle.
  typedef struct packed {
    logic        borrow;
    logic [15:0] high;
    logic [15:0] high_borrowed;
    logic [15:0] low;
  } split_difference_t;

  function automatic split_difference_t split_difference(input logic [31:0] a, input logic [31:0] b);
    split_difference_t result;
    logic [16:0]       low;
    low = {1'b0, a[15:0]} - {1'b0, b[15:0]};
    result.borrow = low[16];
    result.low = low[15:0];
    result.high = a[31:16] - b[31:16];
    result.high_borrowed = a[31:16] + ~b[31:16];
    return result;
  endfunction

  function automatic logic [31:0] joined(input split_difference_t difference);
    return {difference.borrow ? difference.high_borrowed : difference.high, difference.low};
  endfunction

  // sign bit of a - b without the subtraction
  function automatic logic difference_sign(input logic [31:0] a, input logic [31:0] b);
    return a[31] ^ b[31] ^ greater({1'b0, b[30:0]}, {1'b0, a[30:0]});
  endfunction

  // signed window test on a time difference
  function automatic logic over_window(input logic [31:0] diff, input logic [31:0] limit);
    return !diff[31] && !limit[31] && greater({1'b0, diff[30:0]}, {1'b0, limit[30:0]});
  endfunction

  // a neighbour time at least as late as another, in signed 11-bit steps
  function automatic logic not_earlier(input logic [10:0] a, input logic [10:0] b);
    return !(a[10] ^ b[10] ^ greater({22'd0, b[9:0]}, {22'd0, a[9:0]}));
  endfunction

  // ---------------------------------------------------------------------
  // state
  // ---------------------------------------------------------------------

  logic             clearing;
  logic [9:0]       clear_step;
  logic             flush_pending;
  logic             idle_fire;
  logic [15:0]      idle_cycles;

  logic             skid_valid;
  logic [HIT_W-1:0] skid_hit;
  hit_info_t        skid;
  logic             s1_valid;
  logic [HIT_W-1:0] s1_hit;
  hit_info_t        s1;
  logic             s2_valid;
  hit_info_t        s2;
  logic [1:0]       s2_at;
  logic             s3_valid;
  hit_info_t        s3;
  logic [1:0]       s3_from;
  logic             s3_waited;

  logic [3:0][31:0] skid_word;
  logic [3:0][31:0] hold_word;
  map_write_t [3:0] write_now;
  map_write_t [3:0] write_last;
  map_write_t [3:0] write_prev;

  logic [N-1:0]     engine_open;
  logic [N-1:0]     engine_closing;
  logic [1:0]       close_age [N];
  logic [31:0]      last_toa [N];
  logic [N-1:0]     older [N];
  logic [N-1:0]     order [N];
  logic [N-1:0]     order_update;
  logic [N-1:0]     order_behind;
  logic [N-1:0]     order_ahead;

  logic [11:0]      claim_tile [N][CLAIMS];
  logic [CLAIMS-1:0] claim_pending [N];
  logic [CLAIMS-1:0] pending_view [N];
  logic [N-1:0][CLAIMS-1:0] issued_slot;
  logic [CLAIM_CNT_W-1:0] claim_count [N];

  // ---------------------------------------------------------------------
  // S0 and pipeline control
  // ---------------------------------------------------------------------

  hit_info_t in_info;
  logic      take;
  logic      advance;
  logic      collision;
  logic      s3_go;

  assign in_info = hit_info(in_data);

  // Hold the raw hit in S1 and the skid register and take its addresses
  // there, because the incoming hit arrives late in the cycle.
  assign s1 = hit_info(s1_hit);
  assign skid = hit_info(skid_hit);
  assign in_ready = !clearing && !skid_valid;
  assign take = in_valid && in_ready;
  assign map_ready = !clearing;
  assign map_clearing = clearing;

  // ---------------------------------------------------------------------
  // S3 words with forwarding
  // ---------------------------------------------------------------------

  // The address matches of the S3 words against the write history are
  // registered one stage ahead, so that forwarding at S3 is a mux on flops.
  logic [3:0] match_prev;
  logic [3:0] match_last;
  logic [3:0] match_now;

  // An entry with the liveness and claim room of the engine that it names
  typedef struct packed {
    logic        live;
    logic        room;
    logic [15:0] entry;
  } entry_view_t;

  logic [15:0]      live_engine;
  logic [15:0]      claim_room;
  logic [3:0][31:0] capture_s2;
  logic [3:0][31:0] view;
  entry_view_t [3:0][1:0] half_view;

  // look up an entry's engine in the early state vectors
  function automatic entry_view_t look_up(input logic [15:0] entry, input logic [15:0] live,
                                          input logic [15:0] room);
    entry_view_t result;
    result.entry = entry;
    result.live = entry[15] && live[entry[14:11]];
    result.room = room[entry[14:11]];
    return result;
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      capture_s2[b] = apply_write(apply_write(map_rd_data[b], s2.addr[b], write_prev[b]), s2.addr[b], write_last[b]);
    end
  end

  // Select each half from its newest source. Every source is a register and
  // every select comes from registers, so the selects are one-hot and the
  // engine lookups run beside them instead of after them.
  localparam int SOURCES = 6;

  logic [3:0][1:0][SOURCES-1:0] source_select;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        logic from_now;
        logic from_last;
        logic from_prev;
        from_now = match_now[b] && write_now[b].half_en[h];
        from_last = match_last[b] && write_last[b].half_en[h];
        from_prev = match_prev[b] && write_prev[b].half_en[h];
        source_select[b][h][0] = !from_now && s3_from == FROM_CAPTURE && !from_last && !from_prev;
        source_select[b][h][1] = !from_now && s3_from == FROM_CAPTURE && !from_last && from_prev;
        source_select[b][h][2] = !from_now && s3_from == FROM_CAPTURE && from_last;
        source_select[b][h][3] = !from_now && s3_from == FROM_SKID;
        source_select[b][h][4] = !from_now && s3_from != FROM_CAPTURE && s3_from != FROM_SKID;
        source_select[b][h][5] = from_now;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        entry_view_t source [SOURCES];
        source[0] = look_up(map_rd_data[b][16*h +: 16], live_engine, claim_room);
        source[1] = look_up(write_prev[b].data[16*h +: 16], live_engine, claim_room);
        source[2] = look_up(write_last[b].data[16*h +: 16], live_engine, claim_room);
        source[3] = look_up(skid_word[b][16*h +: 16], live_engine, claim_room);
        source[4] = look_up(hold_word[b][16*h +: 16], live_engine, claim_room);
        source[5] = look_up(write_now[b].data[16*h +: 16], live_engine, claim_room);
        half_view[b][h] = '0;
        for (int k = 0; k < SOURCES; k++) begin
          half_view[b][h] = half_view[b][h] | ({$bits(entry_view_t){source_select[b][h][k]}} & source[k]);
        end
        view[b][16*h +: 16] = half_view[b][h].entry;
      end
    end
  end

  // ---------------------------------------------------------------------
  // S3 liveness and owner choice
  // ---------------------------------------------------------------------

  logic [N-1:0]      expire_now;
  logic [N-1:0]      closing_now;
  logic [3:0][15:0]  entry;
  logic [3:0]        entry_live;
  logic [3:0]        entry_room;
  logic [3:0][N-1:0] entry_engine;
  logic              later_hv;
  logic              later_hd;
  logic              later_vd;
  logic              pick_h;
  logic              pick_v;
  logic              pick_d;
  logic              own_live;
  logic              any_live;
  logic [N-1:0]      free_engine;
  logic [N-1:0]      first_free;
  logic [ENGINE_W-1:0] first_free_index;
  logic              any_free;
  logic              all_open;
  logic              need_wait;
  logic [N-1:0]      oldest;
  logic [N-1:0]      early_now;
  logic [ENGINE_W-1:0] chosen;
  logic [N-1:0]      chosen_engine;
  logic              chosen_room;
  logic              first_hit;
  logic              hit_write;
  logic              new_claim;
  logic [15:0]       new_entry;
  logic [31:0]       hit_word;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      closing_now[i] = engine_open[i] && (expire_now[i] || flush_pending || idle_fire);
    end
  end

  always_comb begin
    live_engine = '0;
    claim_room = '0;
    for (int i = 0; i < N; i++) begin
      live_engine[i] = engine_open[i] && !closing_now[i];
      claim_room[i] = claim_count[i] < CLAIM_CNT_W'(CLAIMS);
    end
  end

  // select the four entries by role (own, horizontal, vertical, diagonal)
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      entry_view_t selected;
      selected = '0;
      for (int b = 0; b < 4; b++) begin
        for (int h = 0; h < 2; h++) begin
          logic take_this;
          take_this = s3.own_bank == 2'(b ^ r) && s3.half[b] == 1'(h);
          selected = selected | ({$bits(entry_view_t){take_this}} & half_view[b][h]);
        end
      end
      entry[r] = selected.entry;
      entry_live[r] = selected.live;
      entry_room[r] = selected.room;
      if (r > 0) begin
        entry_live[r] = entry_live[r] && s3.exists[r-1];
      end
      for (int i = 0; i < N; i++) begin
        entry_engine[r][i] = entry[r][14:11] == ENGINE_W'(i);
      end
    end
  end

  // latest neighbour wins, ties to horizontal, then vertical
  always_comb begin
    later_hv = not_earlier(entry[1][10:0], entry[2][10:0]);
    later_hd = not_earlier(entry[1][10:0], entry[3][10:0]);
    later_vd = not_earlier(entry[2][10:0], entry[3][10:0]);
    pick_h = entry_live[1] && (!entry_live[2] || later_hv) && (!entry_live[3] || later_hd);
    pick_v = !pick_h && entry_live[2] && (!entry_live[3] || later_vd);
    pick_d = !pick_h && !pick_v && entry_live[3];
    own_live = entry_live[0];
  end

  // Take any live entry straight from the banks, because every bank holds
  // exactly one role. This keeps the wait decision, and so the pipeline
  // enables, clear of the role selects.
  always_comb begin
    any_live = 1'b0;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] role;
      logic       present;
      role = s3.own_bank ^ 2'(b);
      present = role == 2'd0 || s3.exists[role - 2'd1];
      any_live = any_live || (half_view[b][s3.half[b]].live && present);
    end
  end

  // lowest free engine
  always_comb begin
    free_engine = ~(engine_open | engine_closing);
    first_free = '0;
    first_free_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_engine[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
        first_free_index = ENGINE_W'(i);
      end
    end
    any_free = |free_engine;
    all_open = &(engine_open & ~closing_now);
  end

  // oldest open track for an early close
  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] && order[i][j];
        end else if (j > i) begin
          oldest[i] = oldest[i] && !order[j][i];
        end
      end
    end
    if (oldest == '0) begin
      oldest[0] = 1'b1;
    end
  end

  // owner and wait decision
  always_comb begin
    logic [4:0] take_role;
    take_role[0] = own_live;
    take_role[1] = !own_live && pick_h;
    take_role[2] = !own_live && pick_v;
    take_role[3] = !own_live && pick_d;
    take_role[4] = !any_live;
    chosen = {ENGINE_W{take_role[4]}} & first_free_index;
    chosen_engine = {N{take_role[4]}} & first_free;
    for (int r = 0; r < 4; r++) begin
      chosen = chosen | ({ENGINE_W{take_role[r]}} & entry[r][14:11]);
      chosen_engine = chosen_engine | ({N{take_role[r]}} & entry_engine[r]);
    end
    chosen_room = (pick_h && entry_room[1]) || (pick_v && entry_room[2]) || (pick_d && entry_room[3]);
    first_hit = !any_live;
    need_wait = s3_valid && first_hit && !any_free;
    early_now = (need_wait && all_open) ? oldest : '0;
  end

  always_comb begin
    s3_go = s3_valid && advance;
    hit_write = s3_go && (own_live || first_hit || chosen_room);
    new_claim = hit_write && !own_live;
    new_entry = {1'b1, chosen, s3.hit[TOA_LSB+TILE_TIME_LSB+TILE_TIME_W-1:TOA_LSB+TILE_TIME_LSB]};
    hit_word = view[s3.own_bank];
    if (s3.half[s3.own_bank]) begin
      hit_word[31:16] = new_entry;
    end else begin
      hit_word[15:0] = new_entry;
    end
  end

  // clear write landing on the S1 read of its word
  // The meeting is found when the clear is issued, against the hit that will
  // be at S1, and registered, so that the pipeline enables start from a flop.
  logic [3:0] read_blocked;
  logic [3:0] blocked_next;

  always_comb begin
    collision = |read_blocked;
    advance = !collision && !need_wait;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_blocked <= '0;
    end else begin
      read_blocked <= blocked_next;
    end
  end

  assign map_rd_en = {4{s1_valid}} & ~read_blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      map_rd_addr[b] = s1.addr[b];
    end
  end

  // ---------------------------------------------------------------------
  // clear choice, one per bank
  // ---------------------------------------------------------------------

  logic [SLOT_COUNT-1:0] slot_due;
  logic [3:0][SLOT_COUNT-1:0] bank_due;
  logic [3:0] clear_ready;
  logic [3:0] clear_issue;
  logic [3:0] clear_guard;
  logic [1:0] pair_due;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < CLAIMS; k++) begin
        slot_due[i * CLAIMS + k] = engine_closing[i] && claim_pending[i][k] && !issued_slot[i][k];
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < N; i++) begin
        for (int k = 0; k < CLAIMS; k++) begin
          bank_due[b][i * CLAIMS + k] = slot_due[i * CLAIMS + k]
                                        && ({claim_tile[i][k][6], claim_tile[i][k][0]} == 2'(b));
        end
      end
    end
    pair_due[0] = |bank_due[0] || |bank_due[1];
    pair_due[1] = |bank_due[2] || |bank_due[3];
  end

  // Pick each bank's next clear a cycle ahead. The slot that is the candidate
  // now is left out, because it may be issued on this edge.
  logic [3:0]                  candidate_valid;
  logic [3:0][ENGINE_W-1:0]    candidate_engine;
  logic [3:0][CLAIM_IDX_W-1:0] candidate_claim;
  logic [3:0][11:0]            candidate_tile;
  logic [3:0][4:0]             candidate_row_below;
  logic [3:0][4:0]             candidate_row_above;
  logic [3:0][3:0]             candidate_col_below;
  logic [3:0][3:0]             candidate_col_above;
  logic [3:0][SLOT_COUNT-1:0]  candidate_slot;
  logic [3:0][SLOT_COUNT-1:0]  pick_due;
  logic [3:0][N-1:0]           engine_due;
  logic [3:0][N-1:0]           engine_first;
  logic [3:0][N-1:0][CLAIMS-1:0] claim_first;
  logic [3:0]                  pick_valid;
  logic [3:0][ENGINE_W-1:0]    pick_engine;
  logic [3:0][CLAIM_IDX_W-1:0] pick_claim;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < N; i++) begin
        for (int k = 0; k < CLAIMS; k++) begin
          candidate_slot[b][i * CLAIMS + k] = candidate_valid[b] && candidate_engine[b] == ENGINE_W'(i)
                                              && candidate_claim[b] == CLAIM_IDX_W'(k);
        end
      end
      pick_due[b] = bank_due[b] & ~candidate_slot[b];
    end
  end

  // lowest engine first, then its lowest claim
  // Each engine's own choice is made beside the choice of the engine, and
  // both are reductions over masks, so that they map as trees.
  logic [3:0][N-1:0][ENGINE_W-1:0]    local_engine;
  logic [3:0][N-1:0][CLAIM_IDX_W-1:0] local_claim;
  logic [3:0][N-1:0][11:0]            local_tile;
  logic [3:0][11:0]                   pick_tile;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < N; i++) begin
        logic [CLAIMS-1:0] due;
        due = pick_due[b][i * CLAIMS +: CLAIMS];
        engine_due[b][i] = |due;
        for (int k = 0; k < CLAIMS; k++) begin
          claim_first[b][i][k] = due[k] && !(|(due & CLAIMS'((1 << k) - 1)));
        end
        local_engine[b][i] = ENGINE_W'(i);
        local_claim[b][i] = '0;
        local_tile[b][i] = '0;
        for (int k = 0; k < CLAIMS; k++) begin
          local_claim[b][i] = local_claim[b][i] | ({CLAIM_IDX_W{claim_first[b][i][k]}} & CLAIM_IDX_W'(k));
          local_tile[b][i] = local_tile[b][i] | ({12{claim_first[b][i][k]}} & claim_tile[i][k]);
        end
      end
      for (int i = 0; i < N; i++) begin
        engine_first[b][i] = engine_due[b][i] && !(|(engine_due[b] & N'((1 << i) - 1)));
      end
      pick_valid[b] = |engine_due[b];
      pick_engine[b] = '0;
      pick_claim[b] = '0;
      pick_tile[b] = '0;
      for (int i = 0; i < N; i++) begin
        pick_engine[b] = pick_engine[b] | ({ENGINE_W{engine_first[b][i]}} & local_engine[b][i]);
        pick_claim[b] = pick_claim[b] | ({CLAIM_IDX_W{engine_first[b][i]}} & local_claim[b][i]);
        pick_tile[b] = pick_tile[b] | ({12{engine_first[b][i]}} & local_tile[b][i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pick_valid[b]) begin
        candidate_engine[b] <= pick_engine[b];
        candidate_claim[b] <= pick_claim[b];
        candidate_tile[b] <= pick_tile[b];
      end
    end
  end

  // Only the S3 hit that has waited lets a clear meet a possible S1 read,
  // because the S1 hit then waits one more edge and reads again.
  logic [3:0][8:0] clear_word;
  logic [3:0]      clear_half;
  logic [3:0]      candidate_live;

  // Read engine 0 past the last engine, where the candidate is never live
  // The clamp acts on the register outputs, so the read itself stays a plain mux.
  logic [3:0][ENGINE_W-1:0] candidate_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      candidate_index[b] = candidate_engine[b] < ENGINE_W'(N) ? candidate_engine[b] : '0;
    end
  end

  // Find the neighbours of the candidate's word behind the register. They are
  // ready long before the incoming hit, so the guard against it needs no
  // address arithmetic. The tile itself is registered with the pick, since a
  // closing engine's claims never change.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      candidate_row_below[b] = candidate_tile[b][11:7] - 5'd1;
      candidate_row_above[b] = candidate_tile[b][11:7] + 5'd1;
      candidate_col_below[b] = candidate_tile[b][5:2] - 4'd1;
      candidate_col_above[b] = candidate_tile[b][5:2] + 4'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic s1_meets;
      logic skid_meets;
      logic incoming_meets;
      candidate_live[b] = candidate_valid[b] && candidate_engine[b] < ENGINE_W'(N)
                          && pending_view[candidate_index[b]][candidate_claim[b]];
      clear_word[b] = {candidate_tile[b][11:7], candidate_tile[b][5:2]};
      clear_half[b] = candidate_tile[b][1];
      s1_meets = s1_valid && s1.addr[b] == clear_word[b];
      skid_meets = skid_valid && skid.addr[b] == clear_word[b];
      incoming_meets = take && reads_word(in_data, 2'(b), clear_word[b], candidate_row_below[b],
                                          candidate_row_above[b], candidate_col_below[b],
                                          candidate_col_above[b]);
      clear_guard[b] = !s3_waited && (s1_meets || skid_meets || incoming_meets);
      clear_ready[b] = candidate_live[b] && !clear_guard[b];
      clear_issue[b] = clear_ready[b] && !(hit_write && s3.own_bank == 2'(b));
      if (advance) begin
        blocked_next[b] = clear_issue[b] && (skid_valid ? skid_meets : incoming_meets);
      end else begin
        blocked_next[b] = clear_issue[b] && s1_meets;
      end
    end
  end

  // ---------------------------------------------------------------------
  // port B writes and history
  // ---------------------------------------------------------------------

  map_write_t [3:0] write_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_next[b] = '0;
      if (clearing) begin
        write_next[b].valid = clear_step >= 10'd2;
        write_next[b].addr = 9'(clear_step - 10'd2);
        write_next[b].half_en = 2'b11;
      end else if (hit_write && s3.own_bank == 2'(b)) begin
        write_next[b].valid = 1'b1;
        write_next[b].addr = s3.addr[b];
        write_next[b].data = hit_word;
        write_next[b].half_en = 2'b11;
      end else if (clear_ready[b]) begin
        write_next[b].valid = 1'b1;
        write_next[b].addr = clear_word[b];
        write_next[b].half_en = clear_half[b] ? 2'b10 : 2'b01;
      end
    end
  end

  // match the next S3 words against each candidate write and select late
  logic       s3_load;
  logic [3:0] match_now_next;

  assign s3_load = advance && s2_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0] next_addr;
      logic       hit_here;
      next_addr = s3_load ? s2.addr[b] : s3.addr[b];
      hit_here = hit_write && s3.own_bank == 2'(b);
      if (clearing) begin
        match_now_next[b] = clear_step >= 10'd2 && 9'(clear_step - 10'd2) == next_addr;
      end else if (hit_here) begin
        match_now_next[b] = s3_load ? s3.addr[b] == s2.addr[b] : 1'b1;
      end else begin
        match_now_next[b] = clear_ready[b] && (s3_load ? clear_word[b] == s2.addr[b]
                                                        : clear_word[b] == s3.addr[b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_now <= '0;
    end else begin
      match_now <= match_now_next;
    end
  end

  // The history moves by one write each edge, so the S2 matches against the
  // last and current writes are the S3 matches against the previous and last.
  always_ff @(posedge clk) begin
    if (s3_load) begin
      for (int b = 0; b < 4; b++) begin
        match_prev[b] <= write_last[b].valid && write_last[b].addr == s2.addr[b];
        match_last[b] <= write_now[b].valid && write_now[b].addr == s2.addr[b];
      end
    end
  end

  // Hold the history while no write can start. Every stage then holds the
  // all-zero word that it would load anyway.
  logic write_active;
  logic now_active;
  logic last_active;

  always_comb begin
    write_active = clearing || s3_valid || engine_closing != '0;
    now_active = clearing;
    last_active = clearing;
    for (int b = 0; b < 4; b++) begin
      write_active = write_active || write_now[b].valid;
      now_active = now_active || write_now[b].valid || write_last[b].valid;
      last_active = last_active || write_last[b].valid || write_prev[b].valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= '0;
      write_last <= '0;
      write_prev <= '0;
    end else begin
      if (write_active) begin
        write_now <= write_next;
      end
      if (now_active) begin
        write_last <= write_now;
      end
      if (last_active) begin
        write_prev <= write_last;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      map_wr_en[b] = write_now[b].valid;
      map_wr_addr[b] = write_now[b].addr;
      map_wr_data[b] = write_now[b].data;
      map_wr_mask[b] = {{16{write_now[b].half_en[1]}}, {16{write_now[b].half_en[0]}}};
    end
  end

  // ---------------------------------------------------------------------
  // map clear after reset
  // ---------------------------------------------------------------------

  // Two idle steps come first so that the bank clock gates are open before
  // the first word is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_step <= '0;
    end else if (clearing) begin
      clear_step <= clear_step + 10'd1;
      if (clear_step == 10'd513) begin
        clearing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // pipeline registers
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_at <= AT_DOUT;
      s3_valid <= 1'b0;
      s3_from <= FROM_CAPTURE;
      s3_waited <= 1'b0;
    end else begin
      if (advance) begin
        s1_valid <= skid_valid || take;
        skid_valid <= 1'b0;
        s2_valid <= s1_valid;
        s2_at <= AT_DOUT;
        s3_valid <= s2_valid;
        s3_from <= (s2_at == AT_DOUT) ? FROM_CAPTURE : FROM_SKID;
      end else begin
        if (take) begin
          skid_valid <= 1'b1;
        end
        s2_at <= (s2_at == AT_DOUT) ? AT_CAPTURE : AT_SKID;
        s3_from <= FROM_HOLD;
      end
      s3_waited <= s3_valid && !advance;
    end
  end

  // load hit words on a move of a valid hit
  always_ff @(posedge clk) begin
    if (advance && (skid_valid || take)) begin
      s1_hit <= skid_valid ? skid_hit : in_data;
    end
    if (!advance && take) begin
      skid_hit <= in_data;
    end
    if (advance && s1_valid) begin
      s2 <= s1;
    end
    if (advance && s2_valid) begin
      s3 <= s2;
    end
  end

  // keep the S2 words once the read output has moved on
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (s2_valid && s2_at == AT_CAPTURE) begin
        skid_word[b] <= apply_write(capture_s2[b], s2.addr[b], write_now[b]);
      end else if (s2_valid && s2_at == AT_SKID) begin
        skid_word[b] <= apply_write(skid_word[b], s2.addr[b], write_now[b]);
      end
      if (s3_valid && !advance) begin
        hold_word[b] <= view[b];
      end
    end
  end

  // Take the time differences at S1 and test them against the window at S2.
  // The S3 hit of the S1 cycle updates its engine before the S1 hit is at S2,
  // so the difference to that hit stands in for the updated engine.
  logic [31:0]  s1_toa;
  split_difference_t s2_diff_old [N];
  split_difference_t s2_diff_s3;
  split_difference_t s2_diff_new;
  logic [N-1:0] s2_after_update;
  logic [N-1:0] s2_expired_old;
  logic         s2_expired_new;
  logic [N-1:0] update_engine;

  assign s1_toa = s1.hit[TOA_MSB:TOA_LSB];

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      for (int i = 0; i < N; i++) begin
        s2_diff_old[i] <= split_difference(s1_toa, last_toa[i]);
      end
      s2_diff_s3 <= split_difference(s1_toa, s3.hit[TOA_MSB:TOA_LSB]);
      s2_diff_new <= split_difference(s1_toa, s2.hit[TOA_MSB:TOA_LSB]);
      s2_after_update <= update_engine;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      s2_expired_old[i] = over_window(joined(s2_after_update[i] ? s2_diff_s3 : s2_diff_old[i]), window);
      update_engine[i] = s3_go && chosen_engine[i];
    end
    s2_expired_new = over_window(joined(s2_diff_new), window);
  end

  // Register the expiry of the hit that will be at S3, so that liveness
  // comes from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expire_now <= '0;
    end else if (advance) begin
      for (int i = 0; i < N; i++) begin
        expire_now[i] <= s2_valid && (update_engine[i] ? s2_expired_new : s2_expired_old[i]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // engine states
  // ---------------------------------------------------------------------

  logic [N-1:0] engine_free_next;
  logic [N-1:0] close_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      close_now[i] = closing_now[i] || early_now[i];
      engine_free_next[i] = engine_closing[i] && pending_view[i] == '0 && close_age[i] == 2'd3
                            && engine_idle[i];
    end
  end

  // Engine states change only with an engine in use or a hit at S3
  logic state_active;

  assign state_active = s3_valid || engine_open != '0 || engine_closing != '0;

  logic [N-1:0] engine_open_next;
  logic [N-1:0] engine_closing_next;
  logic [1:0]   close_age_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      engine_open_next[i] = engine_open[i];
      engine_closing_next[i] = engine_closing[i];
      close_age_next[i] = close_age[i];
      if (close_now[i]) begin
        engine_open_next[i] = 1'b0;
        engine_closing_next[i] = 1'b1;
        close_age_next[i] = '0;
      end else if (engine_free_next[i]) begin
        engine_closing_next[i] = 1'b0;
      end else if (s3_go && first_hit && first_free[i]) begin
        engine_open_next[i] = 1'b1;
      end
      if (engine_closing[i] && close_age[i] != 2'd3) begin
        close_age_next[i] = close_age[i] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_open <= '0;
      engine_closing <= '0;
      for (int i = 0; i < N; i++) begin
        close_age[i] <= '0;
      end
    end else if (state_active) begin
      engine_open <= engine_open_next;
      engine_closing <= engine_closing_next;
      for (int i = 0; i < N; i++) begin
        close_age[i] <= close_age_next[i];
      end
    end
  end

  // track times and their order
  logic [31:0]  s3_toa;
  logic [N-1:0] track_behind;
  logic [N-1:0] track_ahead;

  assign s3_toa = s3.hit[TOA_MSB:TOA_LSB];

  // order the S3 hit against every track
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic sign;
      logic half_range;
      sign = difference_sign(s3_toa, last_toa[i]);
      half_range = s3_toa[30:0] == last_toa[i][30:0] && s3_toa[31] != last_toa[i][31];
      track_behind[i] = sign;
      track_ahead[i] = s3_toa != last_toa[i] && (!sign || half_range);
    end
  end

  // The order takes an update on the edge after it. The early close reads
  // the order through the held update until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_update <= '0;
    end else begin
      order_update <= update_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      order_behind <= track_behind;
      order_ahead <= track_ahead;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      order[i] = older[i];
    end
    for (int u = 0; u < N; u++) begin
      if (order_update[u]) begin
        for (int i = 0; i < N; i++) begin
          if (i != u) begin
            order[u][i] = order_behind[i];
            order[i][u] = order_ahead[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        last_toa[i] <= '0;
      end
    end else begin
      for (int u = 0; u < N; u++) begin
        if (update_engine[u]) begin
          last_toa[u] <= s3_toa;
        end
      end
    end
  end

  // Load the order after an update only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        older[i] <= '0;
      end
    end else if (order_update != '0) begin
      for (int i = 0; i < N; i++) begin
        older[i] <= order[i];
      end
    end
  end

  // ---------------------------------------------------------------------
  // claim lists
  // ---------------------------------------------------------------------

  logic [N-1:0][CLAIMS-1:0] tile_match;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < CLAIMS; k++) begin
        tile_match[i][k] = claim_tile[i][k] == s3.own_tile;
      end
    end
  end

  // Every change of the pending claims lands on the edge after its decision.
  // Until then the claims are read through the held changes, so that the late
  // decisions at S3 load only a few flops.
  logic [3:0]                  issued_valid;
  logic [3:0][ENGINE_W-1:0]    issued_engine;
  logic [3:0][CLAIM_IDX_W-1:0] issued_claim;
  logic [N-1:0]                claim_set;
  logic                        cancel_valid;
  logic [ENGINE_W-1:0]         cancel_engine;
  logic [N-1:0][CLAIMS-1:0]    cancel_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= '0;
      claim_set <= '0;
      cancel_valid <= 1'b0;
    end else begin
      issued_valid <= clear_issue;
      claim_set <= new_claim ? update_engine : '0;
      cancel_valid <= new_claim && entry[0][15];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (candidate_live[b]) begin
        issued_engine[b] <= candidate_engine[b];
        issued_claim[b] <= candidate_claim[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      cancel_engine <= entry[0][14:11];
      cancel_match <= tile_match;
    end
  end

  // apply the held changes, clears first
  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < CLAIMS; k++) begin
        issued_slot[i][k] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          issued_slot[i][k] = issued_slot[i][k] || (issued_valid[b] && issued_engine[b] == ENGINE_W'(i)
                                                    && issued_claim[b] == CLAIM_IDX_W'(k));
        end
        pending_view[i][k] = (claim_pending[i][k] && !issued_slot[i][k]
                              && !(cancel_valid && cancel_engine == ENGINE_W'(i) && cancel_match[i][k]))
                             || (claim_set[i] && claim_count[i] == CLAIM_CNT_W'(k + 1));
      end
    end
  end

  logic [CLAIM_CNT_W-1:0] claim_count_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      claim_count_next[i] = claim_count[i];
      if (new_claim && update_engine[i]) begin
        claim_count_next[i] = first_hit ? CLAIM_CNT_W'(1) : claim_count[i] + CLAIM_CNT_W'(1);
      end
    end
  end

  // Load the claims only while a change is held or due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        claim_pending[i] <= '0;
      end
    end else if (claim_set != '0 || cancel_valid || issued_valid != '0) begin
      for (int i = 0; i < N; i++) begin
        claim_pending[i] <= pending_view[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        claim_count[i] <= '0;
      end
    end else if (s3_valid) begin
      for (int i = 0; i < N; i++) begin
        claim_count[i] <= claim_count_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (new_claim && update_engine[i]) begin
        if (first_hit) begin
          claim_tile[i][0] <= s3.own_tile;
        end else begin
          claim_tile[i][CLAIM_IDX_W'(claim_count[i])] <= s3.own_tile;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // idle flush and flush command
  // ---------------------------------------------------------------------

  logic ingest_idle;

  assign ingest_idle = lanes_idle && !in_valid && !skid_valid && !s1_valid && !s2_valid && !s3_valid;

  // The count holds while no track is open, because a flush would then close
  // nothing and the hit that opens the next track clears the count anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      idle_fire <= 1'b0;
      idle_cycles <= '0;
    end else begin
      flush_pending <= flush_cmd;
      idle_fire <= 1'b0;
      if (!ingest_idle || clearing) begin
        idle_cycles <= '0;
      end else if (engine_open == '0) begin
        idle_cycles <= idle_cycles;
      end else if (17'(idle_cycles) + 17'd1 >= 17'(flush_cycles)) begin
        idle_cycles <= '0;
        idle_fire <= 1'b1;
      end else begin
        idle_cycles <= idle_cycles + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // S4 outputs
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= s3_go;
    end
  end

  // Load the hit fields only with a hit, because the engines read them on disp_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_first <= 1'b0;
      disp_engine <= '0;
    end else if (s3_go) begin
      disp_first <= first_hit;
      disp_engine <= chosen;
    end
  end

  // Hold the close pulses and counts while every engine is free and they read zero
  logic status_active;

  assign status_active = engine_open != '0 || engine_closing != '0 || close != '0 || close_early != '0
                         || open_count != '0 || closing_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= '0;
      close_early <= '0;
      open_count <= '0;
      closing_count <= '0;
    end else if (status_active) begin
      close <= close_now;
      close_early <= early_now;
      open_count <= 4'($countones(engine_open));
      closing_count <= 4'($countones(engine_closing));
    end
  end

  always_ff @(posedge clk) begin
    if (s3_go) begin
      disp_data <= s3.hit;
    end
  end

  // regional clock enables, one cycle ahead
  always_comb begin
    logic hits_in_flight;
    logic writes_in_flight;
    hits_in_flight = in_valid || skid_valid || s1_valid || s2_valid || s3_valid || disp_valid;
    writes_in_flight = |{write_now[0].valid, write_now[1].valid, write_now[2].valid, write_now[3].valid};
    map_clock_en[0] = clearing || hits_in_flight || writes_in_flight || pair_due[0];
    map_clock_en[1] = clearing || hits_in_flight || writes_in_flight || pair_due[1];
    engine_clock_en = engine_open | engine_closing | (s3_valid ? first_free : '0);
  end

  // activity for the ingest gates
  // Every register that would still change in an idle cycle is listed, so that a
  // closed gate withholds only cycles that change nothing.
  always_comb begin
    busy = clearing || skid_valid || s1_valid || s2_valid || s3_valid || s3_waited || disp_valid;
    busy = busy || s2_at != AT_DOUT || s3_from != FROM_CAPTURE;
    busy = busy || read_blocked != '0 || candidate_valid != '0 || match_now != '0 || expire_now != '0;
    busy = busy || order_update != '0 || issued_valid != '0 || claim_set != '0 || cancel_valid;
    busy = busy || status_active || flush_pending || idle_fire;
    for (int b = 0; b < 4; b++) begin
      busy = busy || write_now[b].valid || write_last[b].valid || write_prev[b].valid;
    end
  end

  // ---------------------------------------------------------------------
  // assertions
  // ---------------------------------------------------------------------

  logic [15:0] free_wide;
  logic [15:0][CLAIMS-1:0] owned_wide;
  logic [N-1:0] pending_of_free;

  always_comb begin
    free_wide = '0;
    owned_wide = '0;
    for (int i = 0; i < N; i++) begin
      pending_of_free[i] = free_engine[i] && pending_view[i] != '0;
    end
    for (int i = 0; i < N; i++) begin
      free_wide[i] = free_engine[i];
      owned_wide[i] = tile_match[i] & pending_view[i];
    end
  end

  // registered matches equal the direct address compares
  logic [3:0] direct_prev;
  logic [3:0] direct_last;
  logic [3:0] direct_now;
  logic [3:0] direct_live;
  logic [3:0] direct_room;
  logic [N-1:0] direct_expired;
  logic [N-1:0] direct_difference;
  logic [N-1:0] direct_order;
  logic         direct_later;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      direct_prev[b] = write_prev[b].valid && write_prev[b].addr == s3.addr[b];
      direct_last[b] = write_last[b].valid && write_last[b].addr == s3.addr[b];
      direct_now[b] = write_now[b].valid && write_now[b].addr == s3.addr[b];
    end
    for (int r = 0; r < 4; r++) begin
      direct_live[r] = entry[r][15] && live_engine[entry[r][14:11]] && (r == 0 || s3.exists[r-1]);
      direct_room[r] = claim_room[entry[r][14:11]];
    end
    for (int i = 0; i < N; i++) begin
      logic [31:0] diff;
      diff = s2.hit[TOA_MSB:TOA_LSB] - last_toa[i];
      direct_expired[i] = $signed({diff[31], diff}) > $signed({1'b0, window});
      direct_difference[i] = joined(s2_after_update[i] ? s2_diff_s3 : s2_diff_old[i]) == diff;
      direct_order[i] = track_behind[i] == 1'((s3_toa - last_toa[i]) >> 31);
    end
    direct_later = not_earlier(entry[1][10:0], entry[2][10:0]) == !(11'(entry[1][10:0] - entry[2][10:0]) >= 11'h400)
                   && not_earlier(entry[1][10:0], entry[3][10:0]) == !(11'(entry[1][10:0] - entry[3][10:0]) >= 11'h400)
                   && not_earlier(entry[2][10:0], entry[3][10:0]) == !(11'(entry[2][10:0] - entry[3][10:0]) >= 11'h400);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !s2_valid || direct_difference == '1)
    else $error("time difference from S1 differs from the subtraction");

  assert property (@(posedge clk) disable iff (!rst_n) !s3_valid || (direct_order == '1 && direct_later))
    else $error("time order differs from the sign of the subtraction");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && s3_from == FROM_CAPTURE) || (match_prev == direct_prev && match_last == direct_last))
    else $error("registered history match differs from the address compare");

  assert property (@(posedge clk) disable iff (!rst_n) !s3_valid || match_now == direct_now)
    else $error("registered write match differs from the address compare");

  assert property (@(posedge clk) disable iff (!rst_n)
    !s3_valid || (entry_live == direct_live && entry_room == direct_room))
    else $error("entry lookup differs from the engine state");

  // registered meetings and expiries equal their direct forms
  logic [3:0]   direct_blocked;
  logic [N-1:0] direct_expiry;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [31:0] diff;
      diff = s3_toa - last_toa[i];
      direct_expiry[i] = $signed({diff[31], diff}) > $signed({1'b0, window});
    end
    for (int b = 0; b < 4; b++) begin
      direct_blocked[b] = write_now[b].valid && write_now[b].half_en != 2'b11 && s1_valid
                          && write_now[b].addr == s1.addr[b];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) read_blocked == direct_blocked)
    else $error("registered read block differs from the address compare");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && s3_from == FROM_CAPTURE && $stable(window)) || expire_now == direct_expiry)
    else $error("registered expiry differs from the window test at S3");

  assert property (@(posedge clk) disable iff (!rst_n) !s3_valid || any_live == |entry_live)
    else $error("live entry from the banks differs from the roles");

  assert property (@(posedge clk) disable iff (!rst_n) !s3_go || chosen_engine == N'(1) << chosen)
    else $error("chosen engine decode differs from its index");

  assert property (@(posedge clk) disable iff (!rst_n) !s2_valid || s2_expired_old == direct_expired)
    else $error("window test from S1 differs from the direct test");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(s2_valid && s3_valid) || s2_expired_new == over_window(32'(s2.hit[TOA_MSB:TOA_LSB] - s3_toa), window))
    else $error("window test against the S3 hit differs from the direct test");

  // the guard against the incoming hit equals the address compare
  logic [3:0] direct_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      direct_read[b] = reads_word(in_data, 2'(b), clear_word[b], candidate_row_below[b], candidate_row_above[b],
                                  candidate_col_below[b], candidate_col_above[b]) == (in_info.addr[b] == clear_word[b]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || (direct_read | ~candidate_valid) == 4'hf)
    else $error("guard against the incoming hit differs from the address compare");

  // a live clear candidate belongs to a closing engine
  assert property (@(posedge clk) disable iff (!rst_n)
    (candidate_live & ~{engine_closing[candidate_engine[3]], engine_closing[candidate_engine[2]],
                        engine_closing[candidate_engine[1]], engine_closing[candidate_engine[0]]}) == '0)
    else $error("clear candidate of an engine that is not closing");

  // the registered candidate tile is the claim that it names
  assert property (@(posedge clk) disable iff (!rst_n)
    (candidate_live[0] ? candidate_tile[0] == claim_tile[candidate_index[0]][candidate_claim[0]] : 1'b1)
    && (candidate_live[1] ? candidate_tile[1] == claim_tile[candidate_index[1]][candidate_claim[1]] : 1'b1)
    && (candidate_live[2] ? candidate_tile[2] == claim_tile[candidate_index[2]][candidate_claim[2]] : 1'b1)
    && (candidate_live[3] ? candidate_tile[3] == claim_tile[candidate_index[3]][candidate_claim[3]] : 1'b1))
    else $error("registered clear candidate tile differs from its claim");

  // no claim is written to a closing engine
  assert property (@(posedge clk) disable iff (!rst_n) !(new_claim && (update_engine & engine_closing) != '0))
    else $error("claim written to a closing engine");

  // engine states are exclusive
  assert property (@(posedge clk) disable iff (!rst_n) (engine_open & engine_closing) == '0);

  // no half-word write lands on the read that an S1 hit keeps
  assert property (@(posedge clk) disable iff (!rst_n) !(collision && advance));

  // the S1 hit moves on only with a read latched in every bank
  assert property (@(posedge clk) disable iff (!rst_n) !(s1_valid && advance && map_rd_en != 4'hf));

  // at most one write per bank, the hit write first
  assert property (@(posedge clk) disable iff (!rst_n)
    !(hit_write && clear_issue[s3.own_bank]));

  // a live own entry is a pending claim of its engine
  assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && own_live) || owned_wide[entry[0][14:11]] != '0);

  // a valid entry never names a free engine
  assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && entry[0][15]) || !free_wide[entry[0][14:11]]);

  // a new track goes to a free engine
  assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_go && first_hit) || free_wide[chosen]);

  // free engines hold no pending clears
  assert property (@(posedge clk) disable iff (!rst_n) pending_of_free == '0);

endmodule
