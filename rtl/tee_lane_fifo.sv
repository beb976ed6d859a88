// Hit lane FIFO
module tee_lane_fifo
  import tee_pkg::*;
(
  input  logic             rx_clk,
  input  logic             rx_rst_n,
  input  logic             hit_valid,
  input  logic [HIT_W-1:0] hit_data,
  input  logic             core_clk,
  input  logic             core_gclk,
  input  logic             core_rst_n,
  input  logic             scan_mode,
  output logic             head_valid,
  output logic [HIT_W-1:0] head_data,
  input  logic             pop,
  output logic             head_old,
  input  logic [7:0]       merge_hold,
  output logic             idle,
  output logic             busy,
  output logic [15:0]      drops
);

  localparam int ADDR_W = 9;
  localparam int PTR_W = ADDR_W + 1;
  localparam int DROP_W = 16;

  // rx side reset
  logic rx_rst_sync_n;

  tee_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_rst_sync_n)
  );

  // core state seen on the rx side
  logic core_alive;
  logic core_open;
  logic core_alive_rx;
  logic core_open_rx;

  // These two synchronizers have no reset. The rx side must keep following the
  // core through its own reset, or it would reset its pointers before the core
  // has stopped reading them.
  tee_sync u_core_alive_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_alive_rx)
  );

  tee_sync u_core_open_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (core_open_rx)
  );

  // rx side handshake
  // rx_ready falls with the rx reset and rises again only once the core has
  // been seen closed, so that both pointers restart from zero together.
  logic rx_ready;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      rx_ready <= 1'b0;
    end else if (!core_open_rx) begin
      rx_ready <= 1'b1;
    end
  end

  // input register
  logic             hit_valid_q;
  logic [HIT_W-1:0] hit_data_q;

  always_ff @(posedge rx_clk) begin
    hit_valid_q <= hit_valid;
  end

  always_ff @(posedge rx_clk) begin
    if (hit_valid) begin
      hit_data_q <= hit_data;
    end
  end

  // write pointer
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_rx;
  logic             full;
  logic             accept;
  logic             drop;

  // The read pointer's synchronizer has no reset either. Cleared by the rx reset, it
  // would show an empty FIFO in the cycle of the fall and let a hit in that should be
  // dropped and counted.
  tee_sync #(.WIDTH(PTR_W)) u_read_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  assign full = write_gray == {~read_gray_rx[PTR_W-1:PTR_W-2], read_gray_rx[PTR_W-3:0]};
  assign accept = hit_valid_q & rx_ready & core_open_rx & ~full;
  assign drop = hit_valid_q & ~accept;
  assign write_bin_next = write_bin + 1'b1;

  // Reset the pointer only after the core has closed the lane, because the
  // core reads it through a synchronizer.
  always_ff @(posedge rx_clk) begin
    if (!core_open_rx) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // drop counter
  logic [DROP_W-1:0] drop_bin;
  logic [DROP_W-1:0] drop_bin_next;
  logic [DROP_W-1:0] drop_gray;

  assign drop_bin_next = drop_bin + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!core_alive_rx) begin
      drop_bin <= '0;
      drop_gray <= '0;
    end else if (drop) begin
      drop_bin <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // storage
  logic             read_issue;
  logic [PTR_W-1:0] read_bin;
  logic [HIT_W-1:0] read_data;

  tee_sram_2p_512x32 u_memory_high (
    .a_clk  (rx_clk),
    .a_men  (accept),
    .a_wen  (accept),
    .a_ren  (1'b0),
    .a_addr (write_bin[ADDR_W-1:0]),
    .a_din  (hit_data_q[63:32]),
    .a_bm   ('1),
    .a_dout (),
    .b_clk  (core_gclk),
    .b_men  (read_issue),
    .b_wen  (1'b0),
    .b_ren  (read_issue),
    .b_addr (read_bin[ADDR_W-1:0]),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout (read_data[63:32])
  );

  tee_sram_2p_512x32 u_memory_low (
    .a_clk  (rx_clk),
    .a_men  (accept),
    .a_wen  (accept),
    .a_ren  (1'b0),
    .a_addr (write_bin[ADDR_W-1:0]),
    .a_din  (hit_data_q[31:0]),
    .a_bm   ('1),
    .a_dout (),
    .b_clk  (core_gclk),
    .b_men  (read_issue),
    .b_wen  (1'b0),
    .b_ren  (read_issue),
    .b_addr (read_bin[ADDR_W-1:0]),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout (read_data[31:0])
  );

  // core side handshake
  logic rx_ready_core;

  tee_sync u_rx_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_ready),
    .q     (rx_ready_core)
  );

  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= rx_ready_core;
    end
  end

  // read pointer
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] write_gray_core;
  logic             fifo_empty;
  logic             in_flight;
  logic             capture_valid;
  logic             buffer0_valid;
  logic             buffer1_valid;
  logic [2:0]       occupancy;

  tee_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Count read words and reads in flight against three prefetch places
  assign occupancy = {2'b00, capture_valid} + {2'b00, buffer0_valid} + {2'b00, buffer1_valid} + {2'b00, in_flight};
  assign fifo_empty = read_gray == write_gray_core;
  assign read_issue = core_open & ~fifo_empty & (occupancy < 3'd3);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge core_gclk) begin
    if (!core_open) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_issue) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // prefetch
  logic             shift;
  logic             append;
  logic             kept0;
  logic             capture_valid_next;
  logic [HIT_W-1:0] capture_data;
  logic [HIT_W-1:0] buffer0_data;
  logic [HIT_W-1:0] buffer1_data;

  // Move the captured word into the buffer when a new word lands behind it
  assign shift = pop & buffer0_valid;
  assign append = in_flight & capture_valid & ~(pop & ~buffer0_valid);
  assign kept0 = shift ? buffer1_valid : buffer0_valid;

  always_comb begin
    capture_valid_next = capture_valid;
    if (in_flight) begin
      capture_valid_next = 1'b1;
    end else if (pop && !buffer0_valid) begin
      capture_valid_next = 1'b0;
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= 1'b0;
      capture_valid <= 1'b0;
      buffer0_valid <= 1'b0;
      buffer1_valid <= 1'b0;
    end else if (!core_open) begin
      in_flight <= 1'b0;
      capture_valid <= 1'b0;
      buffer0_valid <= 1'b0;
      buffer1_valid <= 1'b0;
    end else begin
      in_flight <= read_issue;
      capture_valid <= capture_valid_next;
      buffer0_valid <= kept0 | append;
      buffer1_valid <= (shift ? 1'b0 : buffer1_valid) | (append & kept0);
    end
  end

  // The macro output goes straight into the capture register, because its
  // clock-to-output leaves no room for logic in the cycle.
  always_ff @(posedge core_gclk) begin
    if (in_flight) begin
      capture_data <= read_data;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (shift && buffer1_valid) begin
      buffer0_data <= buffer1_data;
    end else if (append && !kept0) begin
      buffer0_data <= capture_data;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (append && kept0) begin
      buffer1_data <= capture_data;
    end
  end

  // head
  assign head_valid = buffer0_valid | capture_valid;
  assign head_data = buffer0_valid ? buffer0_data : capture_data;
  assign idle = ~head_valid & ~in_flight & (fifo_empty | ~core_open);

  // write pointer snapshots
  logic [PTR_W-1:0] write_bin_core;
  logic [7:0]       snapshot_count;
  logic             snapshot_due;
  logic [PTR_W-1:0] snapshot_new;
  logic [PTR_W-1:0] snapshot_old;

  always_comb begin
    write_bin_core[PTR_W-1] = write_gray_core[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      write_bin_core[i] = write_bin_core[i + 1] ^ write_gray_core[i];
    end
  end

  assign snapshot_due = {1'b0, snapshot_count} + 9'd1 >= {1'b0, merge_hold};

  always_ff @(posedge core_gclk) begin
    if (!core_open) begin
      snapshot_count <= '0;
      snapshot_new <= '0;
      snapshot_old <= '0;
    end else if (snapshot_due) begin
      snapshot_count <= '0;
      snapshot_new <= write_bin_core;
      snapshot_old <= snapshot_new;
    end else begin
      snapshot_count <= snapshot_count + 1'b1;
    end
  end

  // head age
  // The head is the oldest word read, so its position is the read pointer less
  // the words in the prefetch and in flight. A distance of 1 to 515 below the
  // older snapshot means old, because the FIFO and prefetch hold at most 515
  // words, while at most about 410 words can be written in two snapshot
  // periods, which keeps a younger head at a distance of 614 or more.
  localparam logic [PTR_W-1:0] HELD_MAX = PTR_W'((1 << ADDR_W) + 3);

  logic [PTR_W-1:0] head_position;
  logic [PTR_W-1:0] old_distance;

  assign head_position = read_bin - PTR_W'(occupancy);
  assign old_distance = snapshot_old - head_position;
  assign head_old = head_valid & (old_distance != '0) & (old_distance <= HELD_MAX);

  // drop count
  logic [DROP_W-1:0] drop_gray_core;
  logic [DROP_W-1:0] drop_count;

  tee_sync #(.WIDTH(DROP_W)) u_drop_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  always_comb begin
    drop_count[DROP_W-1] = drop_gray_core[DROP_W-1];
    for (int i = DROP_W - 2; i >= 0; i--) begin
      drop_count[i] = drop_count[i + 1] ^ drop_gray_core[i];
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drops <= '0;
    end else if (drops != drop_count) begin
      drops <= drop_count;
    end
  end

  // A closed lane keeps its read side clocked only until its pointers and snapshots are cleared
  logic read_side_cleared;

  assign read_side_cleared = read_gray == '0 && snapshot_count == '0 && snapshot_new == '0 && snapshot_old == '0;
  assign busy = ~fifo_empty | in_flight | capture_valid | buffer0_valid | buffer1_valid
                | (~core_open & ~read_side_cleared) | (drops != drop_count);

endmodule
