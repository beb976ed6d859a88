// Scan shift testbench
`timescale 1ns/1ps

module tb_scan_shift;
  `include "chains_size.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int TAIL = 64;

  typedef struct {
    int chain;
    int position;
    bit inverted;
    string name;
  } place_t;

  logic shift_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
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

  // Run every clock port on the shift clock
  wuppertal_tee dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .aclk(shift_clk),
    .aresetn(1'b1),
    .rx0_clk(shift_clk),
    .rx0_rst_n(1'b1),
    .rx0_hit_valid(1'b0),
    .rx0_hit_data(64'd0),
    .rx1_clk(shift_clk),
    .rx1_rst_n(1'b1),
    .rx1_hit_valid(1'b0),
    .rx1_hit_data(64'd0),
    .ev_valid(ev_valid),
    // Ready is high, so the stall counter's gates pass no edge unless the scan enable opens them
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
    .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0),
    .s_axi_arprot(3'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Probe every chain flop
  wire probe [FLOPS];
  place_t place [FLOPS];
  `include "chains.svh"

  bit pattern [CHAINS][$];
  int longest;
  int shifts;
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int failures;

  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;
  end

  // Build each chain's pattern
  // The second chain length of bits repeats the first one inverted, so that every flop is
  // seen holding both values.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] > longest) longest = LENGTH[c];
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) pattern[c].push_back($urandom_range(0, 1));
      for (int k = 0; k < LENGTH[c]; k++) pattern[c].push_back(!pattern[c][k]);
      while (pattern[c].size() < 2 * longest + TAIL) pattern[c].push_back($urandom_range(0, 1));
    end
  end

  function automatic bit input_bit(int c, int k);
    return k >= 0 && k < pattern[c].size() ? pattern[c][k] : 1'b0;
  endfunction

  // Check the scan outputs and, after one and two chain lengths, every flop
  task automatic check_state();
    logic expected;
    bit snapshot;
    for (int c = 0; c < CHAINS; c++) begin
      if (shifts >= LENGTH[c]) begin
        expected = input_bit(c, shifts - LENGTH[c]) ^ OUT_INVERTED[c];
        if (scan_out[c] !== expected) begin
          out_errors[c]++;
          if (out_errors[c] <= 3) $display("chain %0d: scan_out is %b after %0d shifts, %b expected", c, scan_out[c], shifts, expected);
        end
      end
    end
    snapshot = 1'b0;
    for (int c = 0; c < CHAINS; c++) snapshot |= shifts == LENGTH[c] || shifts == 2 * LENGTH[c];
    if (!snapshot) return;
    for (int f = 0; f < FLOPS; f++) begin
      int c;
      c = place[f].chain;
      if (shifts != LENGTH[c] && shifts != 2 * LENGTH[c]) continue;
      expected = input_bit(c, shifts - 1 - place[f].position) ^ place[f].inverted;
      if (probe[f] !== expected) begin
        flop_errors[c]++;
        if (flop_errors[c] <= 3) $display("chain %0d position %0d (%s) holds %b after %0d shifts, %b expected", c,
                                          place[f].position, place[f].name, probe[f], shifts, expected);
      end
    end
  endtask

  initial begin
    scan_in = '0;
    shifts = 0;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      out_errors[c] = 0;
      flop_errors[c] = 0;
    end
    $display("Shifting %0d chains of %0d flops", CHAINS, FLOPS);
    #1;
    while (shifts < 2 * longest + TAIL) begin
      @(negedge shift_clk);
      check_state();
      for (int c = 0; c < CHAINS; c++) scan_in[c] = input_bit(c, shifts);
      @(posedge shift_clk);
      shifts++;
      if (shifts % 500 == 0) $display("%0d shifts done", shifts);
    end
    @(negedge shift_clk);
    check_state();

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (out_errors[c] == 0 && flop_errors[c] == 0) begin
        $display("chain %0d: %0d flops, scan_out after %0d shifts, every flop holds its bits", c, LENGTH[c], LENGTH[c]);
      end else begin
        $display("chain %0d: %0d scan_out mismatches, %0d flop mismatches", c, out_errors[c], flop_errors[c]);
        failures++;
      end
    end
    if (failures == 0) $display("PASS scan shift: %0d chains, %0d flops", CHAINS, FLOPS);
    else $error("FAIL scan shift: %0d of %0d chains broken", failures, CHAINS);
    $finish;
  end
endmodule
