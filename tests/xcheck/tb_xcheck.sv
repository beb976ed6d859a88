// Reset X check testbench
`timescale 1ns/1ps

module tb_xcheck;
  localparam real CORE_PERIOD_NS = 7.843;
  localparam real RX_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int ARESET_CYCLES = 8;
  localparam int RX_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 1200;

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
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [15:0] scan_out;

  // Hold every input idle and low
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
    .ev_ready(1'b0),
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
    .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0),
    .s_axi_arprot(3'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // aclk is core_clk divided by two, with its rising edges on core_clk rising edges. The rx
  // clocks take odd phases and a small drift, as the receivers give them.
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
    forever #(RX_PERIOD_NS / 2.0) rx0_clk = ~rx0_clk;
  end

  initial begin
    rx1_clk = 1'b0;
    #4.567;
    forever #(9.997 / 2.0) rx1_clk = ~rx1_clk;
  end

  // Assert each reset for its minimum length from the start
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
  end

  initial begin
    aresetn = 1'b0;
    repeat (ARESET_CYCLES) @(posedge aclk);
    #1.0 aresetn = 1'b1;
  end

  initial begin
    rx0_rst_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx0_clk);
    #1.0 rx0_rst_n = 1'b1;
  end

  initial begin
    rx1_rst_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx1_clk);
    #1.0 rx1_rst_n = 1'b1;
  end

  // Check the control outputs in every cycle after the last reset ends
  string names [8] = '{"ev_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                       "s_axi_bresp", "s_axi_rresp"};
  int unknown [8];
  real first_ns [8];
  int failures;

  task automatic judge(int index, bit is_unknown);
    if (!is_unknown) return;
    if (unknown[index] == 0) first_ns[index] = $realtime;
    unknown[index]++;
  endtask

  initial begin
    foreach (unknown[i]) unknown[i] = 0;
    wait (core_rst_n && aresetn && rx0_rst_n && rx1_rst_n);
    $display("[%0.1f ns] every reset released, checking %0d core cycles", $realtime, CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      judge(0, $isunknown(ev_valid));
      judge(1, $isunknown(s_axi_awready));
      judge(2, $isunknown(s_axi_wready));
      judge(3, $isunknown(s_axi_bvalid));
      judge(4, $isunknown(s_axi_arready));
      judge(5, $isunknown(s_axi_rvalid));
      judge(6, s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
      judge(7, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
      if ((cycle + 1) % 300 == 0) $display("[%0.1f ns] %0d cycles checked", $realtime, cycle + 1);
    end
    failures = 0;
    foreach (names[i]) begin
      if (unknown[i] == 0) begin
        $display("%s: known in every cycle", names[i]);
      end else begin
        $display("%s: unknown in %0d cycles, first at %0.1f ns", names[i], unknown[i], first_ns[i]);
        failures++;
      end
    end
    $display("ev_valid %b, awready %b, wready %b, bvalid %b, arready %b, rvalid %b at the end", ev_valid, s_axi_awready,
             s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    if (failures == 0) $display("PASS X check: every control output known after reset");
    else $error("FAIL X check: %0d control outputs unknown after reset", failures);
    $finish;
  end
endmodule
