// Track engine
module tee_engine
  import tee_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                disp_valid,
  input  logic [ENGINE_W-1:0] disp_engine,
  input  logic                disp_first,
  input  logic [HIT_W-1:0]    disp_data,
  input  logic                close,
  input  logic                close_early,
  output logic                idle,

  input  logic [TOTAL_W-1:0]  bin_th0,
  input  logic [TOTAL_W-1:0]  bin_th1,
  input  logic [TOTAL_W-1:0]  bin_th2,

  output logic                lut_req,
  output logic [9:0]          lut_code,
  output logic [1:0]          lut_bin,
  input  logic                lut_grant,
  input  logic                lut_rsp_valid,
  input  logic [15:0]         lut_rsp_entry,
  output logic                lut_active,

  output logic                ev_valid,
  output logic [63:0]         ev_data,
  input  logic                ev_take
);

  localparam int POS_W = COL_MSB - COL_LSB + 1;
  localparam int TOT_W = TOT_MSB - TOT_LSB + 1;
  localparam int TOA_W = TOA_MSB - TOA_LSB + 1;
  localparam logic [POS_W-1:0] POS_LAST = '1;

  // Neighbour k in raster order, as column and row steps (0 is -1, 1 is 0, 2 is +1)
  localparam logic [1:0] COLUMN_STEP [8] = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd2, 2'd0, 2'd1, 2'd2};
  localparam logic [1:0] ROW_STEP [8] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2};

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_WALK,
    STATE_REQUEST,
    STATE_RESPONSE
  } state_t;

  state_t state;
  state_t state_next;

  logic             hit_load;
  logic             hit_valid;
  logic             hit_first;
  logic [POS_W-1:0] hit_column;
  logic [POS_W-1:0] hit_row;
  logic [TOT_W-1:0] hit_tot;
  logic [TOA_W-1:0] first_toa;

  logic [POS_W-1:0]     slot_column [SLOTS];
  logic [POS_W-1:0]     slot_row [SLOTS];
  logic [DEPOSIT_W-1:0] slot_deposit [SLOTS];
  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     slot_visited;

  logic [TOTAL_W-1:0]   total;
  logic                 overflow;
  logic                 early;
  logic [DEPOSIT_W-1:0] max_deposit;
  logic [POS_W-1:0]     far_column;
  logic [POS_W-1:0]     far_row;
  logic [POS_W-1:0]     walk_column;
  logic [POS_W-1:0]     walk_row;

  // Take the hit from the dispatch bus
  assign hit_load = disp_valid && (disp_engine == ENGINE_W'(INDEX));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_first <= 1'b0;
    end else begin
      hit_valid <= hit_load;
      hit_first <= hit_load && disp_first;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_load) begin
      hit_column <= disp_data[COL_MSB:COL_LSB];
      hit_row <= disp_data[ROW_MSB:ROW_LSB];
      hit_tot <= disp_data[TOT_MSB:TOT_LSB];
    end
  end

  always_ff @(posedge clk) begin
    if (hit_load && disp_first) begin
      first_toa <= disp_data[TOA_MSB:TOA_LSB];
    end
  end

  // Compare slots with the probe pixel and its neighbours
  // One set of comparators serves both the grow step and the walk, because the two never overlap.
  logic [POS_W-1:0] probe_column;
  logic [POS_W-1:0] probe_row;
  logic [POS_W-1:0] probe_column_step [3];
  logic [POS_W-1:0] probe_row_step [3];
  logic [2:0]       column_match [SLOTS];
  logic [2:0]       row_match [SLOTS];

  assign probe_column = hit_valid ? hit_column : walk_column;
  assign probe_row = hit_valid ? hit_row : walk_row;

  assign probe_column_step[0] = probe_column - 1'b1;
  assign probe_column_step[1] = probe_column;
  assign probe_column_step[2] = probe_column + 1'b1;
  assign probe_row_step[0] = probe_row - 1'b1;
  assign probe_row_step[1] = probe_row;
  assign probe_row_step[2] = probe_row + 1'b1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 3; j++) begin
        column_match[s][j] = (slot_column[s] == probe_column_step[j]);
        row_match[s][j] = (slot_row[s] == probe_row_step[j]);
      end
    end
  end

  // Grow
  logic [SLOTS-1:0]     same_pixel;
  logic [SLOTS-1:0]     free_slot;
  logic                 known_pixel;
  logic                 slots_full;
  logic                 hit_accept;
  logic                 hit_drop;
  logic [DEPOSIT_W-1:0] old_deposit;
  logic [DEPOSIT_W:0]   deposit_sum;
  logic [DEPOSIT_W-1:0] new_deposit;
  logic [TOTAL_W:0]     total_sum;
  logic                 smaller_pixel;
  logic                 new_max;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      same_pixel[s] = slot_valid[s] && !hit_first && column_match[s][1] && row_match[s][1];
    end
  end

  // Find the first empty slot, which is slot 0 for a new track
  always_comb begin
    free_slot[0] = hit_first || !slot_valid[0];
    for (int s = 1; s < SLOTS; s++) begin
      free_slot[s] = !hit_first && !slot_valid[s] && slot_valid[s-1];
    end
  end

  assign known_pixel = |same_pixel;
  assign slots_full = slot_valid[SLOTS-1] && !hit_first;
  assign hit_accept = hit_valid && (known_pixel || !slots_full);
  assign hit_drop = hit_valid && !known_pixel && slots_full;

  always_comb begin
    old_deposit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      old_deposit = old_deposit | (slot_deposit[s] & {DEPOSIT_W{same_pixel[s]}});
    end
  end

  assign deposit_sum = {1'b0, old_deposit} + (DEPOSIT_W + 1)'(hit_tot);
  assign new_deposit = deposit_sum[DEPOSIT_W] ? '1 : deposit_sum[DEPOSIT_W-1:0];
  assign total_sum = {1'b0, total} + (TOTAL_W + 1)'(hit_tot);

  // Track the maximum deposit, smaller row then smaller column on a tie
  assign smaller_pixel = (hit_row < far_row) || ((hit_row == far_row) && (hit_column < far_column));
  assign new_max = hit_accept && (hit_first || (new_deposit > max_deposit) || ((new_deposit == max_deposit) && smaller_pixel));

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (hit_valid && !known_pixel && free_slot[s]) begin
        slot_column[s] <= hit_column;
        slot_row[s] <= hit_row;
      end
      if (hit_valid && (same_pixel[s] || (!known_pixel && free_slot[s]))) begin
        slot_deposit[s] <= new_deposit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_accept) begin
      total <= hit_first ? TOTAL_W'(hit_tot) : (total_sum[TOTAL_W] ? '1 : total_sum[TOTAL_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (new_max) begin
      max_deposit <= new_deposit;
      far_column <= hit_column;
      far_row <= hit_row;
    end
  end

  // Walk
  logic [SLOTS-1:0] center_pixel;
  logic [7:0]       near;
  logic [7:0]       candidate;
  logic [2:0]       edge_ok_column;
  logic [2:0]       edge_ok_row;
  logic             column_after;
  logic             column_before;
  logic             row_after;
  logic             row_before;
  logic [1:0]       column_gain [3];
  logic [1:0]       row_gain [3];
  logic [2:0]       score [8];
  logic [7:0]       tier [5];
  logic [7:0]       tier_first [5];
  logic [7:0]       step_select;
  logic             step;
  logic [POS_W-1:0] step_column;
  logic [POS_W-1:0] step_row;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      center_pixel[s] = slot_valid[s] && column_match[s][1] && row_match[s][1];
    end
  end

  // Drop neighbours beyond the sensor edge, where the step wraps
  assign edge_ok_column = {probe_column != POS_LAST, 1'b1, probe_column != '0};
  assign edge_ok_row = {probe_row != POS_LAST, 1'b1, probe_row != '0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      near[k] = 1'b0;
      candidate[k] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        near[k] = near[k] | (slot_valid[s] && column_match[s][COLUMN_STEP[k]] && row_match[s][ROW_STEP[k]]);
        candidate[k] = candidate[k] | (slot_valid[s] && !slot_visited[s] && column_match[s][COLUMN_STEP[k]] && row_match[s][ROW_STEP[k]]);
      end
      near[k] = near[k] && edge_ok_column[COLUMN_STEP[k]] && edge_ok_row[ROW_STEP[k]];
      candidate[k] = candidate[k] && edge_ok_column[COLUMN_STEP[k]] && edge_ok_row[ROW_STEP[k]];
    end
  end

  // Rank neighbours by the change of distance from the far end
  // A step changes each Manhattan term by -1, 0 or +1, so the rank needs only the signs of the walk position against F.
  assign column_after = walk_column > far_column;
  assign column_before = walk_column < far_column;
  assign row_after = walk_row > far_row;
  assign row_before = walk_row < far_row;

  assign column_gain[0] = column_after ? 2'd0 : 2'd2;
  assign column_gain[1] = 2'd1;
  assign column_gain[2] = column_before ? 2'd0 : 2'd2;
  assign row_gain[0] = row_after ? 2'd0 : 2'd2;
  assign row_gain[1] = 2'd1;
  assign row_gain[2] = row_before ? 2'd0 : 2'd2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      score[k] = 3'(column_gain[COLUMN_STEP[k]]) + 3'(row_gain[ROW_STEP[k]]);
    end
  end

  // Pick the highest score, then the lowest raster index
  always_comb begin
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < 8; k++) begin
        tier[level][k] = candidate[k] && (score[k] == 3'(level));
      end
      tier_first[level] = tier[level] & (~tier[level] + 8'd1);
    end
  end

  always_comb begin
    if (|tier[4]) begin
      step_select = tier_first[4];
    end else if (|tier[3]) begin
      step_select = tier_first[3];
    end else if (|tier[2]) begin
      step_select = tier_first[2];
    end else if (|tier[1]) begin
      step_select = tier_first[1];
    end else begin
      step_select = tier_first[0];
    end
  end

  assign step = |candidate;

  always_comb begin
    step_column = walk_column;
    step_row = walk_row;
    for (int k = 0; k < 8; k++) begin
      if (step_select[k]) begin
        step_column = probe_column_step[COLUMN_STEP[k]];
        step_row = probe_row_step[ROW_STEP[k]];
      end
    end
  end

  // Update the walk position, which follows F until the walk starts
  always_ff @(posedge clk) begin
    if (new_max) begin
      walk_column <= hit_column;
      walk_row <= hit_row;
    end else if (state == STATE_WALK && step) begin
      walk_column <= step_column;
      walk_row <= step_row;
    end
  end

  // Update slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_visited <= '0;
    end else if (hit_valid && hit_first) begin
      slot_valid <= SLOTS'(1);
      slot_visited <= '0;
    end else if (hit_valid && !known_pixel) begin
      slot_valid <= slot_valid | free_slot;
    end else if (state == STATE_WALK && step) begin
      slot_visited <= slot_visited | center_pixel;
    end
  end

  // Track flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      early <= 1'b0;
    end else begin
      if (hit_valid && hit_first) begin
        overflow <= 1'b0;
      end else if (hit_drop) begin
        overflow <= 1'b1;
      end
      if (close) begin
        early <= close_early;
      end
    end
  end

  // Sequence the track
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (hit_load && disp_first) begin
          state_next = STATE_OPEN;
        end
      end
      STATE_OPEN: begin
        if (close) begin
          state_next = STATE_WALK;
        end
      end
      STATE_WALK: begin
        if (!step) begin
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (lut_grant) begin
          state_next = STATE_RESPONSE;
        end
      end
      STATE_RESPONSE: begin
        if (lut_rsp_valid) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      lut_active <= 1'b0;
    end else begin
      state <= state_next;
      lut_active <= (state_next == STATE_WALK) || (state_next == STATE_REQUEST) || (state_next == STATE_RESPONSE);
    end
  end

  // Form the lookup request at the walk end
  logic [1:0] bin;

  assign bin = 2'(total >= bin_th0) + 2'(total >= bin_th1) + 2'(total >= bin_th2);

  // The request reaches the table macros' pins through the arbiter, so it is
  // cleared synchronously to keep a core reset from changing them mid-cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lut_req <= 1'b0;
    end else if (state == STATE_WALK && !step) begin
      lut_req <= 1'b1;
    end else if (lut_grant) begin
      lut_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_WALK && !step) begin
      lut_code <= {row_before, column_before, near};
      lut_bin <= bin;
    end
  end

  // Form the entry event
  logic signed [POS_W+1:0] entry_column;
  logic signed [POS_W+1:0] entry_row;
  logic [POS_W-1:0]        event_column;
  logic [POS_W-1:0]        event_row;

  assign entry_column = $signed({2'b00, walk_column}) + (POS_W + 2)'($signed(lut_rsp_entry[15:12]));
  assign entry_row = $signed({2'b00, walk_row}) + (POS_W + 2)'($signed(lut_rsp_entry[11:8]));

  // Clamp the entry pixel to the sensor
  always_comb begin
    if (entry_column[POS_W+1]) begin
      event_column = '0;
    end else if (entry_column[POS_W]) begin
      event_column = POS_LAST;
    end else begin
      event_column = entry_column[POS_W-1:0];
    end
    if (entry_row[POS_W+1]) begin
      event_row = '0;
    end else if (entry_row[POS_W]) begin
      event_row = POS_LAST;
    end else begin
      event_row = entry_row[POS_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (state == STATE_RESPONSE && lut_rsp_valid) begin
      ev_valid <= 1'b1;
    end else if (ev_take) begin
      ev_valid <= 1'b0;
    end
  end

  logic [29:0]      event_position;
  logic [TOA_W-1:0] event_toa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_position <= '0;
      event_toa <= '0;
    end else if (state == STATE_RESPONSE && lut_rsp_valid) begin
      event_position <= {event_column, event_row, lut_rsp_entry[7:4], lut_rsp_entry[3:0], lut_bin, early, overflow};
      event_toa <= first_toa;
    end
  end

  assign ev_data = {event_position, 2'b00, event_toa};

  assign idle = (state == STATE_IDLE) && !ev_valid;

  // Check the dispatcher protocol
  // The checks are released by a flop of their own, to avoid sampling the asynchronous reset as data.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking) !(hit_load && disp_first) || idle)
    else $error("track opened on a busy engine");
  assert property (@(posedge clk) disable iff (!checking) !(hit_load && !disp_first) || state == STATE_OPEN)
    else $error("hit dispatched while no track is open");
  assert property (@(posedge clk) disable iff (!checking) !close || (state == STATE_OPEN && !hit_load))
    else $error("close without an open track or together with a hit");
  assert property (@(posedge clk) disable iff (!checking) state == STATE_OPEN || state == STATE_IDLE || (!hit_load && !hit_valid))
    else $error("hit dispatched while closing");
  assert property (@(posedge clk) disable iff (!checking) !lut_grant || lut_req)
    else $error("lookup grant without a request");
  assert property (@(posedge clk) disable iff (!checking) !lut_rsp_valid || (state == STATE_RESPONSE && !ev_valid))
    else $error("lookup response not expected");
  assert property (@(posedge clk) disable iff (!checking) !ev_take || ev_valid)
    else $error("event taken from an empty output register");

  // Count the cycles from the close to the event
  logic [6:0] close_cycles;
  logic [5:0] close_pixels;
  logic [5:0] slot_count;

  always_comb begin
    slot_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_count = slot_count + 6'(slot_valid[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_cycles <= '0;
      close_pixels <= '0;
    end else if (close) begin
      close_cycles <= '0;
    end else if (state != STATE_IDLE && state != STATE_OPEN) begin
      close_cycles <= close_cycles + 7'd1;
      if (close_cycles == '0) begin
        close_pixels <= slot_count;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
      !(state == STATE_RESPONSE && lut_rsp_valid) || (8'(close_cycles) + 8'd1 <= 8'(close_pixels) * 8'd2 + 8'd12))
    else $error("track took more than 2n + 12 cycles from its close to its event");

endmodule
