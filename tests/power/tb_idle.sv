// Idle power testbench
`timescale 1ns/1ps

module tb_idle;
  localparam real CORE_PERIOD_NS = 7.843;

  logic core_clk;
  logic aclk;
  logic rx0_clk;
  logic rx1_clk;
  logic core_rst_n;
  logic aresetn;
  logic rx0_rst_n;
  logic rx1_rst_n;
  logic ev_valid;
  logic [63:0] ev_data;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic [15:0] scan_out;

  // Keep the lanes clocked with no hits
  wuppertal_tee dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .rx0_clk(rx0_clk),
    .rx0_rst_n(rx0_rst_n),
    .rx0_hit_valid(1'b0),
    .rx0_hit_data(64'd0),
    .rx1_clk(rx1_clk),
    .rx1_rst_n(rx1_rst_n),
    .rx1_hit_valid(1'b0),
    .rx1_hit_data(64'd0),
    .ev_valid(ev_valid),
    .ev_ready(1'b1),
    .ev_data(ev_data),
    .s_axi_awaddr(16'd0),
    .s_axi_awprot(3'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks, as the top-level testbench gives them
  initial begin
    core_clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b1;
      aclk = ~aclk;
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    rx0_clk = 1'b0;
    #1.234;
    forever #5.0 rx0_clk = ~rx0_clk;
  end

  initial begin
    rx1_clk = 1'b0;
    #4.567;
    forever #(9.997 / 2.0) rx1_clk = ~rx1_clk;
  end

  task automatic read_status(output logic [31:0] data);
    @(negedge aclk);
    s_axi_araddr = 16'h0008;
    s_axi_arvalid = 1'b1;
    do @(posedge aclk); while (!s_axi_arready);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(posedge aclk);
    data = s_axi_rdata;
  endtask

  real idle_start_ns;
  real idle_end_ns;

  initial begin
    logic [31:0] status;
    if (!$value$plusargs("idle_start_ns=%f", idle_start_ns)) idle_start_ns = 12000.0;
    if (!$value$plusargs("idle_end_ns=%f", idle_end_ns)) idle_end_ns = 32000.0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;

    // Power on
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    rx0_rst_n = 1'b0;
    rx1_rst_n = 1'b0;
    #(40.0 * CORE_PERIOD_NS);
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    aresetn = 1'b1;
    core_rst_n = 1'b1;
    $display("[%0.1f ns] resets released", $realtime);

    // Wait for the tile map clear
    #(1000.0 * CORE_PERIOD_NS);
    read_status(status);
    $display("[%0.1f ns] STATUS 0x%08h", $realtime, status);
    if (status !== 32'h0) begin
      $error("FAIL idle power run: STATUS reads 0x%08h, the block is not idle", status);
      $finish;
    end
    if ($realtime > idle_start_ns) begin
      $error("FAIL idle power run: set-up ran past the window start");
      $finish;
    end

    // Idle window with no hits and no control traffic
    #(idle_start_ns - $realtime);
    $display("[%0.1f ns] idle window starts", $realtime);
    #(idle_end_ns - idle_start_ns);
    $display("[%0.1f ns] idle window ends, ev_valid %b", $realtime, ev_valid);
    $display("PASS idle power run");
    $finish;
  end
endmodule
