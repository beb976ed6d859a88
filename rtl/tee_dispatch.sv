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

  // signed window test
  function automatic logic expired(input logic [31:0] toa, input logic [31:0] last,
                                   input logic [31:0] limit);
    logic [31:0] diff;
    diff = toa - last;
    return $signed({diff[31], diff}) > $signed({1'b0, limit});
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
  hit_info_t        skid;
  logic             s1_valid;
  hit_info_t        s1;
  logic             s2_valid;
  hit_info_t        s2;
  logic [1:0]       s2_at;
  logic             s3_valid;
  hit_info_t        s3;
  logic [1:0]       s3_from;
  logic             s3_waited;
  logic [N-1:0]     s3_expired_old;
  logic             s3_expired_new;
  logic [N-1:0]     s3_updated;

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

  logic [11:0]      claim_tile [N][CLAIMS];
  logic [CLAIMS-1:0] claim_pending [N];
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
  assign in_ready = !clearing && !skid_valid;
  assign take = in_valid && in_ready;
  assign map_ready = !clearing;
  assign map_clearing = clearing;

  // ---------------------------------------------------------------------
  // S3 words with forwarding
  // ---------------------------------------------------------------------

  logic [3:0][31:0] capture_s3;
  logic [3:0][31:0] capture_s2;
  logic [3:0][31:0] base_word;
  logic [3:0][31:0] view;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      capture_s3[b] = apply_write(apply_write(map_rd_data[b], s3.addr[b], write_prev[b]), s3.addr[b], write_last[b]);
      capture_s2[b] = apply_write(apply_write(map_rd_data[b], s2.addr[b], write_prev[b]), s2.addr[b], write_last[b]);
      case (s3_from)
        FROM_CAPTURE: base_word[b] = capture_s3[b];
        FROM_SKID: base_word[b] = skid_word[b];
        default: base_word[b] = hold_word[b];
      endcase
      view[b] = apply_write(base_word[b], s3.addr[b], write_now[b]);
    end
  end

  // ---------------------------------------------------------------------
  // S3 liveness and owner choice
  // ---------------------------------------------------------------------

  logic [N-1:0]      expire_now;
  logic [N-1:0]      closing_now;
  logic [15:0]       live_engine;
  logic [3:0][15:0]  entry;
  logic [3:0]        entry_live;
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
  logic              first_hit;
  logic [15:0]       claim_room;
  logic              hit_write;
  logic              new_claim;
  logic [15:0]       new_entry;
  logic [31:0]       hit_word;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      expire_now[i] = s3_valid && (s3_updated[i] ? s3_expired_new : s3_expired_old[i]);
      closing_now[i] = engine_open[i] && (expire_now[i] || flush_pending || idle_fire);
    end
  end

  always_comb begin
    live_engine = '0;
    for (int i = 0; i < N; i++) begin
      live_engine[i] = engine_open[i] && !closing_now[i];
    end
  end

  // select the four entries by role (own, horizontal, vertical, diagonal)
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0]  bank;
      bank = s3.own_bank ^ 2'(r);
      entry[r] = s3.half[bank] ? view[bank][31:16] : view[bank][15:0];
      entry_live[r] = entry[r][15] && live_engine[entry[r][14:11]];
      if (r > 0) begin
        entry_live[r] = entry_live[r] && s3.exists[r-1];
      end
    end
  end

  // latest neighbour wins, ties to horizontal, then vertical
  always_comb begin
    later_hv = !(11'(entry[1][10:0] - entry[2][10:0]) >= 11'h400);
    later_hd = !(11'(entry[1][10:0] - entry[3][10:0]) >= 11'h400);
    later_vd = !(11'(entry[2][10:0] - entry[3][10:0]) >= 11'h400);
    pick_h = entry_live[1] && (!entry_live[2] || later_hv) && (!entry_live[3] || later_hd);
    pick_v = !pick_h && entry_live[2] && (!entry_live[3] || later_vd);
    pick_d = !pick_h && !pick_v && entry_live[3];
    own_live = entry_live[0];
    any_live = |entry_live;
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
          oldest[i] = oldest[i] && older[i][j];
        end else if (j > i) begin
          oldest[i] = oldest[i] && !older[j][i];
        end
      end
    end
    if (oldest == '0) begin
      oldest[0] = 1'b1;
    end
  end

  // owner and wait decision
  always_comb begin
    claim_room = '0;
    for (int i = 0; i < N; i++) begin
      claim_room[i] = claim_count[i] < CLAIM_CNT_W'(CLAIMS);
    end
    if (own_live) begin
      chosen = entry[0][14:11];
    end else if (pick_h) begin
      chosen = entry[1][14:11];
    end else if (pick_v) begin
      chosen = entry[2][14:11];
    end else if (pick_d) begin
      chosen = entry[3][14:11];
    end else begin
      chosen = first_free_index;
    end
    first_hit = !any_live;
    need_wait = s3_valid && first_hit && !any_free;
    early_now = (need_wait && all_open) ? oldest : '0;
  end

  always_comb begin
    s3_go = s3_valid && advance;
    hit_write = s3_go && (own_live || first_hit || claim_room[chosen]);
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
  logic [3:0] read_blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_blocked[b] = write_now[b].valid && (write_now[b].half_en != 2'b11) && s1_valid
                        && (write_now[b].addr == s1.addr[b]);
    end
    collision = |read_blocked;
    advance = !collision && !need_wait;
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
  logic [3:0][SLOT_COUNT-1:0] bank_pick;
  logic [3:0][11:0] clear_tile;
  logic [3:0] clear_ready;
  logic [3:0] clear_issue;
  logic [3:0] clear_guard;
  logic [1:0] pair_due;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < CLAIMS; k++) begin
        slot_due[i * CLAIMS + k] = engine_closing[i] && claim_pending[i][k];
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

  // Only the S3 hit that has waited lets a clear meet a possible S1 read,
  // because the S1 hit then waits one more edge and reads again.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0] word;
      bank_pick[b] = '0;
      clear_tile[b] = '0;
      for (int j = SLOT_COUNT - 1; j >= 0; j--) begin
        if (bank_due[b][j]) begin
          bank_pick[b] = '0;
          bank_pick[b][j] = 1'b1;
          clear_tile[b] = claim_tile[j / CLAIMS][j % CLAIMS];
        end
      end
      word = {clear_tile[b][11:7], clear_tile[b][5:2]};
      clear_guard[b] = !s3_waited && ((s1_valid && s1.addr[b] == word)
                                      || (skid_valid && skid.addr[b] == word)
                                      || (take && in_info.addr[b] == word));
      clear_ready[b] = |bank_due[b] && !clear_guard[b];
      clear_issue[b] = clear_ready[b] && !(hit_write && s3.own_bank == 2'(b));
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
        write_next[b].addr = {clear_tile[b][11:7], clear_tile[b][5:2]};
        write_next[b].half_en = clear_tile[b][1] ? 2'b10 : 2'b01;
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
      s1 <= skid_valid ? skid : in_info;
    end
    if (!advance && take) begin
      skid <= in_info;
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

  // expiry against the track times, forwarded from the S3 update
  logic [N-1:0] s2_expired_old;
  logic         s2_expired_new;
  logic [N-1:0] update_engine;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      s2_expired_old[i] = expired(s2.hit[TOA_MSB:TOA_LSB], last_toa[i], window);
      update_engine[i] = s3_go && chosen == ENGINE_W'(i);
    end
    s2_expired_new = expired(s2.hit[TOA_MSB:TOA_LSB], s3.hit[TOA_MSB:TOA_LSB], window);
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_expired_old <= s2_expired_old;
      s3_expired_new <= s2_expired_new;
      s3_updated <= update_engine;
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
      engine_free_next[i] = engine_closing[i] && claim_pending[i] == '0 && close_age[i] == 2'd3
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
      end else if (update_engine[i] && first_hit) begin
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
  logic [31:0] s3_toa;
  logic [31:0] toa_diff [N];

  assign s3_toa = s3.hit[TOA_MSB:TOA_LSB];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      toa_diff[i] = s3_toa - last_toa[i];
    end
  end

  logic [N-1:0] older_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      older_next[i] = older[i];
    end
    for (int u = 0; u < N; u++) begin
      if (update_engine[u]) begin
        for (int i = 0; i < N; i++) begin
          if (i != u) begin
            older_next[u][i] = toa_diff[i][31];
            older_next[i][u] = toa_diff[i] != '0 && (!toa_diff[i][31] || toa_diff[i] == 32'h8000_0000);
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

  // Load the order on an S3 hit only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        older[i] <= '0;
      end
    end else if (s3_valid) begin
      for (int i = 0; i < N; i++) begin
        older[i] <= older_next[i];
      end
    end
  end

  // ---------------------------------------------------------------------
  // claim lists
  // ---------------------------------------------------------------------

  logic [N-1:0][CLAIMS-1:0] tile_match;
  logic [N-1:0] cancel_engine;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < CLAIMS; k++) begin
        tile_match[i][k] = claim_tile[i][k] == s3.own_tile;
      end
      cancel_engine[i] = new_claim && entry[0][15] && entry[0][14:11] == ENGINE_W'(i);
    end
  end

  logic [CLAIMS-1:0] claim_pending_next [N];
  logic [CLAIM_CNT_W-1:0] claim_count_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      claim_pending_next[i] = claim_pending[i];
      claim_count_next[i] = claim_count[i];
      for (int k = 0; k < CLAIMS; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (clear_issue[b] && bank_pick[b][i * CLAIMS + k]) begin
            claim_pending_next[i][k] = 1'b0;
          end
        end
        if (cancel_engine[i] && tile_match[i][k]) begin
          claim_pending_next[i][k] = 1'b0;
        end
      end
      if (new_claim && update_engine[i]) begin
        if (first_hit) begin
          claim_count_next[i] = CLAIM_CNT_W'(1);
          claim_pending_next[i][0] = 1'b1;
        end else begin
          claim_count_next[i] = claim_count[i] + CLAIM_CNT_W'(1);
          claim_pending_next[i][CLAIM_IDX_W'(claim_count[i])] = 1'b1;
        end
      end
    end
  end

  // Load the claims only with a hit at S3 or an engine closing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        claim_pending[i] <= '0;
        claim_count[i] <= '0;
      end
    end else if (s3_valid || engine_closing != '0) begin
      for (int i = 0; i < N; i++) begin
        claim_pending[i] <= claim_pending_next[i];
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
      pending_of_free[i] = free_engine[i] && claim_pending[i] != '0;
    end
    for (int i = 0; i < N; i++) begin
      free_wide[i] = free_engine[i];
      owned_wide[i] = tile_match[i] & claim_pending[i];
    end
  end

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
