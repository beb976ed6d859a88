// wuppertal-tee top
module wuppertal_tee
  import tee_pkg::*;
#(
  parameter int NUM_ENGINES = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        rx0_clk,
  input  logic        rx0_rst_n,
  input  logic        rx0_hit_valid,
  input  logic [63:0] rx0_hit_data,

  input  logic        rx1_clk,
  input  logic        rx1_rst_n,
  input  logic        rx1_hit_valid,
  input  logic [63:0] rx1_hit_data,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [63:0] ev_data,

  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  tee_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  tee_reset_sync u_axi_reset (
    .clk        (aclk),
    .rst_n      (aresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_rst_sync_n)
  );

  // ingest clocks
  logic lane0_clk;
  logic lane1_clk;
  logic merge_clk;
  logic dispatch_clk;
  logic control_clk;
  logic lane0_busy;
  logic lane1_busy;
  logic merge_busy;
  logic dispatch_busy;
  logic control_busy;

  // lane FIFOs
  logic        lane0_head_valid;
  logic [63:0] lane0_head_data;
  logic        lane0_head_old;
  logic        lane0_pop;
  logic        lane0_idle;
  logic [15:0] lane0_drops;
  logic        lane1_head_valid;
  logic [63:0] lane1_head_data;
  logic        lane1_head_old;
  logic        lane1_pop;
  logic        lane1_idle;
  logic [15:0] lane1_drops;

  tee_lane_fifo u_lane0 (
    .rx_clk     (rx0_clk),
    .rx_rst_n   (rx0_rst_n),
    .hit_valid  (rx0_hit_valid),
    .hit_data   (rx0_hit_data),
    .core_clk   (core_clk),
    .core_gclk  (lane0_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .merge_hold (merge_hold),
    .head_valid (lane0_head_valid),
    .head_data  (lane0_head_data),
    .head_old   (lane0_head_old),
    .pop        (lane0_pop),
    .idle       (lane0_idle),
    .busy       (lane0_busy),
    .drops      (lane0_drops)
  );

  tee_lane_fifo u_lane1 (
    .rx_clk     (rx1_clk),
    .rx_rst_n   (rx1_rst_n),
    .hit_valid  (rx1_hit_valid),
    .hit_data   (rx1_hit_data),
    .core_clk   (core_clk),
    .core_gclk  (lane1_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .merge_hold (merge_hold),
    .head_valid (lane1_head_valid),
    .head_data  (lane1_head_data),
    .head_old   (lane1_head_old),
    .pop        (lane1_pop),
    .idle       (lane1_idle),
    .busy       (lane1_busy),
    .drops      (lane1_drops)
  );

  // control registers
  logic [31:0] window;
  logic [7:0]  merge_hold;
  logic [15:0] flush_cycles;
  logic [19:0] bin_th0;
  logic [19:0] bin_th1;
  logic [19:0] bin_th2;
  logic        flush_cmd;
  logic        map_clearing;
  logic [3:0]  open_count;
  logic [3:0]  closing_count;
  logic        hit_taken;
  logic        event_written;
  logic        ctl_lut_req;
  logic        ctl_lut_write;
  logic [9:0]  ctl_lut_code;
  logic        ctl_lut_half;
  logic [31:0] ctl_lut_wdata;
  logic [3:0]  ctl_lut_wstrb;
  logic        ctl_lut_grant;
  logic        ctl_lut_rsp_valid;
  logic [31:0] ctl_lut_rdata;
  logic        ctl_lut_active;
  logic [31:0] out_stalls;

  tee_axi #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_axi (
    .aclk          (aclk),
    .aresetn_sync  (axi_rst_sync_n),
    .core_clk      (control_clk),
    .core_rst_n    (core_rst_sync_n),
    .core_reset_n  (core_rst_n),
    .scan_mode     (scan_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .window        (window),
    .merge_hold    (merge_hold),
    .flush_cycles  (flush_cycles),
    .bin_th0       (bin_th0),
    .bin_th1       (bin_th1),
    .bin_th2       (bin_th2),
    .flush_cmd     (flush_cmd),
    .map_clearing  (map_clearing),
    .open_count    (open_count),
    .closing_count (closing_count),
    .lane0_drops   (lane0_drops),
    .lane1_drops   (lane1_drops),
    .hit_taken     (hit_taken),
    .event_written (event_written),
    .out_stalls    (out_stalls),
    .lut_req       (ctl_lut_req),
    .lut_write     (ctl_lut_write),
    .lut_code      (ctl_lut_code),
    .lut_half      (ctl_lut_half),
    .lut_wdata     (ctl_lut_wdata),
    .lut_wstrb     (ctl_lut_wstrb),
    .lut_grant     (ctl_lut_grant),
    .lut_rsp_valid (ctl_lut_rsp_valid),
    .lut_rdata     (ctl_lut_rdata),
    .lut_active    (ctl_lut_active),
    .busy          (control_busy)
  );

  // merge
  logic        map_ready;
  logic        merged_valid;
  logic [63:0] merged_data;
  logic        merged_ready;

  tee_merge u_merge (
    .clk         (merge_clk),
    .rst_n       (core_rst_sync_n),
    .enable      (map_ready),
    .merge_hold  (merge_hold),
    .lane0_valid (lane0_head_valid),
    .lane0_data  (lane0_head_data),
    .lane0_old   (lane0_head_old),
    .lane0_pop   (lane0_pop),
    .lane1_valid (lane1_head_valid),
    .lane1_data  (lane1_head_data),
    .lane1_old   (lane1_head_old),
    .lane1_pop   (lane1_pop),
    .out_valid   (merged_valid),
    .out_data    (merged_data),
    .out_ready   (merged_ready),
    .hit_taken   (hit_taken),
    .busy        (merge_busy)
  );

  // tile map and dispatcher
  logic                   disp_valid;
  logic [3:0]             disp_engine;
  logic                   disp_first;
  logic [63:0]            disp_data;
  logic [NUM_ENGINES-1:0] close;
  logic [NUM_ENGINES-1:0] close_early;
  logic [NUM_ENGINES-1:0] engine_idle;
  logic [NUM_ENGINES-1:0] engine_clock_en;
  logic [1:0]             map_clock_en;
  logic                   map_clk_01;
  logic                   map_clk_23;
  logic [3:0]             map_rd_en;
  logic [3:0][8:0]        map_rd_addr;
  logic [3:0][31:0]       map_rd_data;
  logic [3:0]             map_wr_en;
  logic [3:0][8:0]        map_wr_addr;
  logic [3:0][31:0]       map_wr_data;
  logic [3:0][31:0]       map_wr_mask;

  tee_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk             (dispatch_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (merged_valid),
    .in_data         (merged_data),
    .in_ready        (merged_ready),
    .window          (window),
    .flush_cycles    (flush_cycles),
    .flush_cmd       (flush_cmd),
    .lanes_idle      (lane0_idle & lane1_idle),
    .map_ready       (map_ready),
    .disp_valid      (disp_valid),
    .disp_engine     (disp_engine),
    .disp_first      (disp_first),
    .disp_data       (disp_data),
    .close           (close),
    .close_early     (close_early),
    .engine_idle     (engine_idle),
    .engine_clock_en (engine_clock_en),
    .map_clock_en    (map_clock_en),
    .open_count      (open_count),
    .closing_count   (closing_count),
    .map_clearing    (map_clearing),
    .busy            (dispatch_busy),
    .map_rd_en       (map_rd_en),
    .map_rd_addr     (map_rd_addr),
    .map_rd_data     (map_rd_data),
    .map_wr_en       (map_wr_en),
    .map_wr_addr     (map_wr_addr),
    .map_wr_data     (map_wr_data),
    .map_wr_mask     (map_wr_mask)
  );

  tee_tile_map u_tile_map (
    .map_clk_01 (map_clk_01),
    .map_clk_23 (map_clk_23),
    .rd_en      (map_rd_en),
    .rd_addr    (map_rd_addr),
    .rd_data    (map_rd_data),
    .wr_en      (map_wr_en),
    .wr_addr    (map_wr_addr),
    .wr_data    (map_wr_data),
    .wr_mask    (map_wr_mask)
  );

  tee_region_gate u_map_gate_01 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (map_clock_en[0]),
    .test_en (scan_en),
    .gclk    (map_clk_01)
  );

  tee_region_gate u_map_gate_23 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (map_clock_en[1]),
    .test_en (scan_en),
    .gclk    (map_clk_23)
  );

  // track engines
  logic [NUM_ENGINES-1:0]    lut_req;
  logic [NUM_ENGINES*10-1:0] lut_code;
  logic [NUM_ENGINES*2-1:0]  lut_bin;
  logic [NUM_ENGINES-1:0]    lut_grant;
  logic [NUM_ENGINES-1:0]    lut_rsp_valid;
  logic [15:0]               lut_rsp_entry;
  logic [NUM_ENGINES-1:0]    lut_active;
  logic [NUM_ENGINES-1:0]    engine_ev_valid;
  logic [NUM_ENGINES*64-1:0] engine_ev_data;
  logic [NUM_ENGINES-1:0]    engine_ev_take;

  // Each engine, the lookup table and the output take the core reset through a
  // synchronizer of their own, so that the release does not have to cross the die
  // in one cycle. Regions can leave reset one cycle apart, which is harmless because
  // nothing reaches them until the tile map has been cleared.
  for (genvar i = 0; i < NUM_ENGINES; i++) begin : gen_engine
    logic engine_clk;
    logic engine_rst_n;

    tee_reset_sync u_reset (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .rst_sync_n (engine_rst_n)
    );

    tee_region_gate u_gate (
      .clk     (core_clk),
      .rst_n   (engine_rst_n),
      .en_next (engine_clock_en[i] | ~engine_idle[i]),
      .test_en (scan_en),
      .gclk    (engine_clk)
    );

    tee_engine #(
      .INDEX (i)
    ) u_engine (
      .clk           (engine_clk),
      .rst_n         (engine_rst_n),
      .disp_valid    (disp_valid),
      .disp_engine   (disp_engine),
      .disp_first    (disp_first),
      .disp_data     (disp_data),
      .close         (close[i]),
      .close_early   (close_early[i]),
      .idle          (engine_idle[i]),
      .bin_th0       (bin_th0),
      .bin_th1       (bin_th1),
      .bin_th2       (bin_th2),
      .lut_req       (lut_req[i]),
      .lut_code      (lut_code[i*10 +: 10]),
      .lut_bin       (lut_bin[i*2 +: 2]),
      .lut_grant     (lut_grant[i]),
      .lut_rsp_valid (lut_rsp_valid[i]),
      .lut_rsp_entry (lut_rsp_entry),
      .lut_active    (lut_active[i]),
      .ev_valid      (engine_ev_valid[i]),
      .ev_data       (engine_ev_data[i*64 +: 64]),
      .ev_take       (engine_ev_take[i])
    );
  end

  // lookup table
  logic lut_clk;
  logic lut_rst_n;

  tee_reset_sync u_lut_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (lut_rst_n)
  );
  logic lut_busy;

  tee_region_gate u_lut_gate (
    .clk     (core_clk),
    .rst_n   (lut_rst_n),
    .en_next ((|lut_active) | ctl_lut_active | lut_busy),
    .test_en (scan_en),
    .gclk    (lut_clk)
  );

  tee_lut #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_lut (
    .clk           (lut_clk),
    .rst_n         (lut_rst_n),
    .req           (lut_req),
    .code          (lut_code),
    .bin           (lut_bin),
    .grant         (lut_grant),
    .rsp_valid     (lut_rsp_valid),
    .rsp_entry     (lut_rsp_entry),
    .ctl_req       (ctl_lut_req),
    .ctl_write     (ctl_lut_write),
    .ctl_code      (ctl_lut_code),
    .ctl_half      (ctl_lut_half),
    .ctl_wdata     (ctl_lut_wdata),
    .ctl_wstrb     (ctl_lut_wstrb),
    .ctl_grant     (ctl_lut_grant),
    .ctl_rsp_valid (ctl_lut_rsp_valid),
    .ctl_rdata     (ctl_lut_rdata),
    .busy          (lut_busy)
  );

  // output packer and FIFO
  logic        out_clk;
  logic        out_rst_n;

  tee_reset_sync u_out_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (out_rst_n)
  );
  logic        out_wr_valid;
  logic [63:0] out_wr_data;
  logic        out_wr_ready;
  logic        out_empty;
  logic        packer_busy;

  tee_region_gate u_out_gate (
    .clk     (core_clk),
    .rst_n   (out_rst_n),
    .en_next ((|lut_active) | (|engine_ev_valid) | packer_busy | ~out_empty),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  tee_packer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_packer (
    .clk           (out_clk),
    .rst_n         (out_rst_n),
    .ev_valid      (engine_ev_valid),
    .ev_data       (engine_ev_data),
    .ev_take       (engine_ev_take),
    .wr_valid      (out_wr_valid),
    .wr_data       (out_wr_data),
    .wr_ready      (out_wr_ready),
    .event_written (event_written),
    .busy          (packer_busy)
  );

  // Reset the event port at an out_clk edge
  // The framer samples ev_valid and ev_data up to its budget before each edge, so they
  // see the core reset through a synchronizer, not the asynchronous clear of the rest.
  logic out_port_up;
  logic out_port_rst_n;

  tee_sync u_out_port_reset (
    .clk   (out_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (out_port_up)
  );

  assign out_port_rst_n = out_port_up | scan_mode;

  tee_out_fifo u_out_fifo (
    .clk        (out_clk),
    .rst_n      (out_rst_n),
    .port_rst_n (out_port_rst_n),
    .wr_valid   (out_wr_valid),
    .wr_data    (out_wr_data),
    .wr_ready   (out_wr_ready),
    .empty      (out_empty),
    .out_valid  (ev_valid),
    .out_data   (ev_data),
    .out_ready  (ev_ready),
    .stalls     (out_stalls)
  );

  // ingest gates
  // The five gates load one busy term into enable flops of their own, so that the
  // units that pass hits and control accesses between them open on the same edge.
  logic ingest_busy;

  assign ingest_busy = lane0_busy | lane1_busy | merge_busy | dispatch_busy | control_busy
                       | ~(&engine_idle) | (|engine_ev_valid) | packer_busy;

  tee_region_gate u_lane0_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (ingest_busy),
    .test_en (scan_en),
    .gclk    (lane0_clk)
  );

  tee_region_gate u_lane1_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (ingest_busy),
    .test_en (scan_en),
    .gclk    (lane1_clk)
  );

  tee_region_gate u_merge_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (ingest_busy),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  tee_region_gate u_dispatch_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (ingest_busy),
    .test_en (scan_en),
    .gclk    (dispatch_clk)
  );

  tee_region_gate u_control_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .en_next (ingest_busy),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
