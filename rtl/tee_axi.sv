// Control port
module tee_axi
  import tee_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic        aclk,
  input  logic        aresetn_sync,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_mode,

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

  output logic [31:0] window,
  output logic [7:0]  merge_hold,
  output logic [15:0] flush_cycles,
  output logic [TOTAL_W-1:0] bin_th0,
  output logic [TOTAL_W-1:0] bin_th1,
  output logic [TOTAL_W-1:0] bin_th2,
  output logic        flush_cmd,

  input  logic        map_clearing,
  input  logic [3:0]  open_count,
  input  logic [3:0]  closing_count,
  input  logic [15:0] lane0_drops,
  input  logic [15:0] lane1_drops,
  input  logic        hit_taken,
  input  logic        event_written,
  input  logic [31:0] out_stalls,

  output logic        lut_req,
  output logic        lut_write,
  output logic [9:0]  lut_code,
  output logic        lut_half,
  output logic [31:0] lut_wdata,
  output logic [3:0]  lut_wstrb,
  input  logic        lut_grant,
  input  logic        lut_rsp_valid,
  input  logic [31:0] lut_rdata,
  output logic        lut_active,
  output logic        busy
);

  logic        core_up;
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        core_busy;
  logic        core_done;
  logic [1:0]  core_resp;
  logic [31:0] core_rdata;
  logic [5:0]  unused_prot;

  assign unused_prot = {s_axi_awprot, s_axi_arprot};

  // Bring the core reset state into aclk
  // The core reset port goes through a plain two-flop synchronizer here, not a reset
  // synchronizer, so that the channels stop being ready at an aclk edge. A master
  // samples the readies up to its output budget before the edge.
  logic core_seen_up;

  tee_sync u_core_up (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_seen_up)
  );

  assign core_up = (core_seen_up || scan_mode) && aresetn_sync;

  // Requests cross on timed paths, because aclk is core_clk divided by two
  // from the same source, with rising edges aligned.
  tee_axi_slave u_slave (
    .clk           (aclk),
    .rst_n         (aresetn_sync),
    .core_up       (core_up),
    .s_axi_awaddr  (s_axi_awaddr),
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
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_wstrb (request_wstrb),
    .core_busy     (core_busy),
    .core_done     (core_done),
    .core_resp     (core_resp),
    .core_rdata    (core_rdata)
  );

  tee_axi_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_wstrb (request_wstrb),
    .busy          (core_busy),
    .done          (core_done),
    .resp          (core_resp),
    .rdata         (core_rdata),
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
    .lut_req       (lut_req),
    .lut_write     (lut_write),
    .lut_code      (lut_code),
    .lut_half      (lut_half),
    .lut_wdata     (lut_wdata),
    .lut_wstrb     (lut_wstrb),
    .lut_grant     (lut_grant),
    .lut_rsp_valid (lut_rsp_valid),
    .lut_rdata     (lut_rdata),
    .lut_active    (lut_active)
  );

  // activity for the ingest gates
  assign busy = request | core_busy | lut_req | lut_active | flush_cmd;

endmodule
