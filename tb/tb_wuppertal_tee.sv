// wuppertal-tee top-level testbench
`timescale 1ns/1ps

module tb_wuppertal_tee;
  import tee_model_pkg::*;
  import tb_stream_pkg::*;
  import tb_epoch_pkg::*;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_WINDOW = 16'h0010;
  localparam bit [15:0] REG_MERGE_HOLD = 16'h0014;
  localparam bit [15:0] REG_FLUSH_CYCLES = 16'h0018;
  localparam bit [15:0] REG_BIN_TH0 = 16'h001C;
  localparam bit [15:0] REG_BIN_TH1 = 16'h0020;
  localparam bit [15:0] REG_BIN_TH2 = 16'h0024;
  localparam bit [15:0] REG_LANE0_DROPS = 16'h0030;
  localparam bit [15:0] REG_LANE1_DROPS = 16'h0034;
  localparam bit [15:0] REG_HITS = 16'h0038;
  localparam bit [15:0] REG_EVENTS = 16'h003C;
  localparam bit [15:0] REG_OUT_STALLS = 16'h0040;
  localparam bit [15:0] LUT_BASE = 16'h8000;

  // ID above the engine count, with the register map revision in bits 15:8
  localparam bit [23:0] ID_PREFIX = 24'h7EE002;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_ABORTED = -1;

  // lane clocks: odd phases and a small drift between them
  localparam real RX_PHASE[2] = '{1.234, 4.567};
  localparam real RX_PERIOD[2] = '{10.000, 9.997};

  // reset minimum lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int ARESET_CYCLES = 8;
  localparam int RX_RESET_CYCLES = 8;

  // check margins around a reset, in ns
  localparam real UNCERTAIN_BEFORE_NS = 1000.0;
  localparam real UNCERTAIN_AFTER_NS = 300.0;
  localparam real OUTPUT_MARGIN_NS = 1000.0;
  localparam int CLAIMS_PER_TRACK = 8;
  localparam int LOOKUP_ROUNDS = 32;

  string test_name;
  int seed;
  real period_ns;
  real limit_ns;

  logic core_clk;
  logic core_rst_n;
  logic aclk;
  logic aresetn;
  logic rx0_clk;
  logic rx0_rst_n;
  logic rx0_hit_valid;
  logic [63:0] rx0_hit_data;
  logic rx1_clk;
  logic rx1_rst_n;
  logic rx1_hit_valid;
  logic [63:0] rx1_hit_data;
  logic ev_valid;
  logic ev_ready;
  logic [63:0] ev_data;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  wuppertal_tee dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .rx0_clk(rx0_clk),
    .rx0_rst_n(rx0_rst_n),
    .rx0_hit_valid(rx0_hit_valid),
    .rx0_hit_data(rx0_hit_data),
    .rx1_clk(rx1_clk),
    .rx1_rst_n(rx1_rst_n),
    .rx1_hit_valid(rx1_hit_valid),
    .rx1_hit_data(rx1_hit_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Run state

  tb_random rng;
  tb_random noise;
  tee_model model;
  tb_epoch epochs[$];
  int num_engines;
  int errors;
  int window_value;
  int flush_cycles_value;
  int merge_hold_value;
  bit lut_loaded[2048];
  bit [31:0] lut_word[2048];
  longint cycle;
  bit drops_allowed;
  bit hits_exact;
  real last_core_reset_end_ns;
  int received_at_core_reset;
  bit random_start;
  int core_resets;
  bit control_running;

  typedef struct {
    longint edge_index;
    bit [63:0] data;
  } lane_slot_t;

  lane_slot_t lane_queue[2][$];
  longint lane_edge[2];
  longint lane_last[2];
  longint lane_sent[2];

  bit [63:0] received[$];
  real received_ns[$];

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  ready_mode_t ready_mode;
  int ready_percent;

  bit axi_busy;

  // output stalls, and the counter value that the wrap run sets in the block
  tee_stall_score stalls;
  bit wrap_request;
  bit wrap_done;
  bit [31:0] wrap_preset;

  // regional gates, as their probes report them
  localparam int GATE_SLOTS = 32;
  localparam string INGEST_GATES[5] = '{"u_lane0_gate", "u_lane1_gate", "u_merge_gate", "u_dispatch_gate", "u_control_gate"};

  string gate_name[$];
  int gate_index[string];
  bit gate_enable[GATE_SLOTS];
  longint gate_pulses[GATE_SLOTS];
  longint gate_withheld[GATE_SLOTS];
  int gate_closure[GATE_SLOTS];
  real gate_closed_ns[GATE_SLOTS];
  real gate_woken_ns[GATE_SLOTS];
  int gate_faults;


  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
  endtask

  task automatic note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fatal(string message);
    $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // the probe's path less the bench and probe levels, such as u_lane0_gate
  function automatic int gate_attach(string path);
    string name;
    int first;
    first = 0;
    for (int i = path.len() - 5; i >= 0 && first == 0; i--) if (path.substr(i, i + 3) == "dut.") first = i + 4;
    name = path.substr(first, path.len() - 9);
    gate_index[name] = gate_name.size();
    gate_name.push_back(name);
    return gate_name.size() - 1;
  endfunction

  task automatic gate_fault(int index, string message);
    gate_faults++;
    if (gate_faults <= 10) fail($sformatf("gate %s: %s", gate_name[index], message));
  endtask

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime) #(at_ns - $realtime);
  endtask

  task automatic wait_ns(real delay_ns);
    #(delay_ns);
  endtask

  // ---------------------------------------------------------------------
  // Clocks

  // The time of each rising edge is kept before the edge is driven, so that a port check that runs
  // in the edge's time step always compares with this edge.
  real core_rise_ns;
  real aclk_rise_ns;

  initial begin
    longint half;
    core_clk = 1'b0;
    aclk = 1'b0;
    core_rise_ns = 0.0;
    aclk_rise_ns = 0.0;
    half = 0;
    wait (period_ns > 0.0);
    forever begin
      half++;
      #(real'(half) * period_ns / 2.0 - $realtime);
      if (!core_clk) begin
        core_rise_ns = $realtime;
        if (!aclk) aclk_rise_ns = $realtime;
      end
      core_clk = ~core_clk;
      if (core_clk) aclk = ~aclk;
    end
  end

  initial begin
    longint n;
    rx0_clk = 1'b0;
    n = 0;
    forever begin
      #(RX_PHASE[0] + real'(n) * RX_PERIOD[0] - $realtime);
      rx0_clk = 1'b1;
      #(RX_PHASE[0] + (real'(n) + 0.5) * RX_PERIOD[0] - $realtime);
      rx0_clk = 1'b0;
      n++;
    end
  end

  initial begin
    longint n;
    rx1_clk = 1'b0;
    n = 0;
    forever begin
      #(RX_PHASE[1] + real'(n) * RX_PERIOD[1] - $realtime);
      rx1_clk = 1'b1;
      #(RX_PHASE[1] + (real'(n) + 0.5) * RX_PERIOD[1] - $realtime);
      rx1_clk = 1'b0;
      n++;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic real edge_time(int lane, longint n);
    return RX_PHASE[lane] + real'(n) * RX_PERIOD[lane];
  endfunction

  function automatic longint first_edge(int lane, real at_ns);
    longint n;
    n = longint'($ceil((at_ns - RX_PHASE[lane]) / RX_PERIOD[lane]));
    if (n < 0) n = 0;
    while (edge_time(lane, n) < at_ns) n++;
    return n;
  endfunction

  // ---------------------------------------------------------------------
  // Lane drivers

  // A lane drives 1 ns after a rising edge, inside the receivers' input delay, for the next rising edge
  // to take, and edge_index counts those rising edges.
  function automatic bit [63:0] idle_word();
    return {noise.word(), noise.word()};
  endfunction

  initial begin
    rx0_hit_valid = 1'b0;
    rx0_hit_data = '0;
    lane_edge[0] = 0;
    forever begin
      @(posedge rx0_clk);
      #(1.0);
      lane_edge[0]++;
      if (lane_queue[0].size() > 0 && lane_queue[0][0].edge_index < lane_edge[0]) fail("lane 0 schedule slipped");
      if (lane_queue[0].size() > 0 && lane_queue[0][0].edge_index == lane_edge[0]) begin
        rx0_hit_valid = 1'b1;
        rx0_hit_data = lane_queue[0][0].data;
        void'(lane_queue[0].pop_front());
        lane_sent[0]++;
      end else begin
        rx0_hit_valid = 1'b0;
        rx0_hit_data = (noise != null) ? idle_word() : '0;
      end
    end
  end

  initial begin
    rx1_hit_valid = 1'b0;
    rx1_hit_data = '0;
    lane_edge[1] = 0;
    forever begin
      @(posedge rx1_clk);
      #(1.0);
      lane_edge[1]++;
      if (lane_queue[1].size() > 0 && lane_queue[1][0].edge_index < lane_edge[1]) fail($sformatf("lane 1 schedule slipped: %0d %0d", lane_queue[1][0].edge_index, lane_edge[1]));
      if (lane_queue[1].size() > 0 && lane_queue[1][0].edge_index == lane_edge[1]) begin
        rx1_hit_valid = 1'b1;
        rx1_hit_data = lane_queue[1][0].data;
        void'(lane_queue[1].pop_front());
        lane_sent[1]++;
      end else begin
        rx1_hit_valid = 1'b0;
        rx1_hit_data = (noise != null) ? idle_word() : '0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Event sink and output checks

  logic held_valid;
  logic [63:0] held_data;
  int core_low_edges;
  int aclk_core_low_edges;
  int aclk_areset_low_edges;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_HIGH: ev_ready <= 1'b1;
      READY_LOW: ev_ready <= 1'b0;
      default: ev_ready <= (noise != null) ? noise.chance(ready_percent) : 1'b1;
    endcase
  end

  // The port flops follow core_rst_n through a synchronizer and clear on the third rising edge after
  // it falls, so an event offered before that must hold until it is taken or cleared.
  always @(posedge core_clk) begin
    bit port_live;
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    port_live = core_rst_n ? core_low_edges == 0 : core_low_edges < 3;
    if (core_rst_n && core_low_edges == 0 && !random_start) begin
      if (ev_valid && ev_ready) begin
        received.push_back(ev_data);
        received_ns.push_back($realtime);
      end
    end
    if (port_live && !random_start && held_valid && !(ev_valid === 1'b1 && ev_data === held_data)) begin
      if (core_rst_n) fail("ev_valid or ev_data changed before the transfer");
      else fail($sformatf("ev_valid or ev_data changed before the transfer, %0d rising edges into a core reset", core_low_edges + 1));
    end
    if (!core_rst_n && core_low_edges > 2 && ev_valid !== 1'b0) fail("ev_valid not low in core reset");
    held_valid <= port_live && ev_valid === 1'b1 && !ev_ready;
    held_data <= ev_data;
  end

  // Check that the ports change only in the time step of a rising edge of their clock
  // The framer samples ev_valid and ev_data up to its 3.1 ns budget before the edge, and the control
  // master samples the readies up to 7.8 ns before it, so a change between edges, such as a clear
  // straight from core_rst_n, reaches them a cycle early. Only aresetn may drop the control outputs
  // at once.
  int event_port_moves;
  int control_port_moves;

  always @(ev_valid or ev_data) begin
    if ($realtime > 0.0 && !random_start && $realtime != core_rise_ns) begin
      event_port_moves++;
      if (event_port_moves <= 5)
        fail($sformatf("ev_valid or ev_data changed %0.3f ns after a rising core_clk edge (ev_valid %b, core_rst_n %b)", $realtime - core_rise_ns, ev_valid, core_rst_n));
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if ($realtime > 0.0 && !random_start && aresetn === 1'b1 && $realtime != aclk_rise_ns) begin
      control_port_moves++;
      if (control_port_moves <= 5)
        fail($sformatf("AXI ready or response valid changed %0.3f ns after a rising aclk edge (aw %b w %b ar %b, core_rst_n %b)",
                       $realtime - aclk_rise_ns, s_axi_awready, s_axi_wready, s_axi_arready, core_rst_n));
    end
  end

  // Record each handshake on the edge that the slave takes it
  real aw_taken_ns;
  real w_taken_ns;
  real ar_taken_ns;

  always @(posedge aclk) begin
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) aw_taken_ns = $realtime;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) w_taken_ns = $realtime;
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) ar_taken_ns = $realtime;
  end

  // Count the stalls that the port shows
  // The counter is cleared while core_rst_n is low and ev_valid stays low for the two cycles that
  // the output's reset synchronizer adds, so a count by core_rst_n alone matches it.
  always @(posedge core_clk) begin
    if (!core_rst_n) stalls.clear();
    else if (!random_start) stalls.observe(ev_valid === 1'b1, ev_ready === 1'b1);
  end

  // Check that no control channel is ready in reset
  // aresetn clears the readies at once, and they must be low from the first aclk edge after the one
  // that sees it low. core_rst_n reaches them through a two-flop synchronizer, so they must be low
  // after the second edge that sees it low. A reset that falls on an edge is never judged.
  always @(posedge aclk) begin
    aclk_core_low_edges <= core_rst_n ? 0 : aclk_core_low_edges + 1;
    aclk_areset_low_edges <= aresetn ? 0 : aclk_areset_low_edges + 1;
    if (!random_start) begin
      if ((aclk_areset_low_edges > 0 && !aresetn) || (aclk_core_low_edges > 1 && !core_rst_n)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("AXI channel ready in reset (aw %b w %b ar %b, core reset seen on %0d aclk edges, aresetn on %0d)", s_axi_awready, s_axi_wready, s_axi_arready, aclk_core_low_edges, aclk_areset_low_edges));
      end
      if (aclk_areset_low_edges > 0 && !aresetn && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) fail("AXI response valid in aresetn");
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master, one access at a time

  task automatic axi_lock();
    while (axi_busy) @(posedge aclk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // The bench drives the slave on falling aclk edges, so that it never races the slave's own update on
  // the rising edge. It samples the slave's outputs just after the falling edge, as they stand from
  // the rising edge before, and judges the handshake of the next rising edge from that sample. A
  // master across the die sees them no later, because its 7.8 ns output budget takes half the cycle.
  event aclk_sample;

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(negedge aclk);
      #(0.01);
      -> aclk_sample;
    end
  end

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe, output int response, input bit at_release = 1'b0);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    int waited;
    axi_lock();
    // at_release presents the access on the first edge after aresetn rises
    if (at_release && !aresetn) wait (aresetn === 1'b1);
    else axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = RESP_ABORTED;
    forever begin
      @(aclk_sample);
      if (!aresetn) break;
      address_now = !address_done && s_axi_awready === 1'b1;
      data_now = !data_done && s_axi_wready === 1'b1;
      response_now = address_done && data_done && s_axi_bvalid === 1'b1;
      if (response_now) response = int'(s_axi_bresp);
      @(negedge aclk);
      if (!aresetn) begin
        response = RESP_ABORTED;
        break;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_now) break;
      waited++;
      if (waited > 2000) fatal($sformatf("AXI write to 0x%04h got no response in 2000 aclk cycles (address %s, data %s)", address, address_done ? "taken" : "not taken", data_done ? "taken" : "not taken"));
    end
    axi_drop();
    axi_unlock();
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output int response, input bit at_release = 1'b0);
    bit address_done;
    bit address_now;
    bit response_now;
    int waited;
    axi_lock();
    if (at_release && !aresetn) wait (aresetn === 1'b1);
    else axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    waited = 0;
    response = RESP_ABORTED;
    data = '0;
    forever begin
      @(aclk_sample);
      if (!aresetn) break;
      address_now = !address_done && s_axi_arready === 1'b1;
      response_now = address_done && s_axi_rvalid === 1'b1;
      if (response_now) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
      end
      @(negedge aclk);
      if (!aresetn) begin
        response = RESP_ABORTED;
        break;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (response_now) break;
      waited++;
      if (waited > 2000) fatal($sformatf("AXI read of 0x%04h got no response in 2000 aclk cycles", address));
    end
    axi_drop();
    axi_unlock();
  endtask

  task automatic axi_align();
    @(negedge aclk);
    while (!aresetn) @(negedge aclk);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    int response;
    axi_write(address, data, 4'hF, response);
    if (response != RESP_OKAY) fail($sformatf("write of 0x%08h to 0x%04h gave response %0d", data, address, response));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("read of 0x%04h gave response %0d", address, response));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data & mask, expected & mask));
  endtask

  // ---------------------------------------------------------------------
  // Lookup table contents

  function automatic bit [15:0] random_entry();
    bit [31:0] value;
    value = rng.word();
    return value[15:0];
  endfunction

  function automatic void fill_lut_random();
    for (int code = 0; code < 1024; code++) begin
      for (int bin = 0; bin < 4; bin++) model.set_lut(code, bin, random_entry());
    end
  endfunction

  function automatic bit [31:0] lut_pair(int word);
    int code;
    int bin;
    code = word >> 1;
    bin = (word & 1) * 2;
    return {model.lut[code * 4 + bin + 1], model.lut[code * 4 + bin]};
  endfunction

  task automatic load_lut_word(int word);
    write_register(LUT_BASE + 16'(word * 4), lut_pair(word));
    lut_loaded[word] = 1'b1;
    lut_word[word] = lut_pair(word);
  endtask

  // load the words that the model's events need, or the whole table
  task automatic load_lut(bit whole);
    int count;
    count = 0;
    for (int word = 0; word < 2048; word++) begin
      if (whole || model.lut_needed[word * 2] || model.lut_needed[word * 2 + 1]) begin
        if (!lut_loaded[word] || lut_word[word] != lut_pair(word)) begin
          load_lut_word(word);
          count++;
        end
      end
    end
    note($sformatf("lookup table: %0d words loaded", count));
  endtask

  task automatic check_lut(int first, int last, string what);
    bit [31:0] data;
    int bad;
    bad = 0;
    for (int word = first; word <= last; word++) begin
      if (!lut_loaded[word]) continue;
      read_register(LUT_BASE + 16'(word * 4), data);
      if (data !== lut_word[word]) begin
        bad++;
        if (bad <= 5) fail($sformatf("%s: table word %0d reads 0x%08h, expected 0x%08h", what, word, data, lut_word[word]));
      end
    end
    if (last > first || bad > 0) note($sformatf("%s: table words %0d to %0d read back, %0d wrong", what, first, last, bad));
  endtask

  // ---------------------------------------------------------------------
  // Reset and set-up

  task automatic pulse_core_reset(real length_ns);
    core_resets++;
    core_rst_n = 1'b0;
    received_at_core_reset = received.size();
    #(length_ns);
    core_rst_n = 1'b1;
    core_resets++;
    last_core_reset_end_ns = $realtime;
    window_value = 256;
    flush_cycles_value = 4096;
    merge_hold_value = 32;
  endtask

  task automatic pulse_areset(real length_ns);
    aresetn = 1'b0;
    #(length_ns);
    aresetn = 1'b1;
  endtask

  task automatic pulse_rx_reset(int lane, real length_ns);
    if (lane == 0) rx0_rst_n = 1'b0;
    else rx1_rst_n = 1'b0;
    #(length_ns);
    if (lane == 0) rx0_rst_n = 1'b1;
    else rx1_rst_n = 1'b1;
  endtask

  task automatic wait_map_clear();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 400) fatal("tile map clear did not finish");
    end while (status[0]);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    rx0_rst_n = 1'b0;
    rx1_rst_n = 1'b0;
    #(40.0 * period_ns);
    rx0_rst_n = 1'b1;
    #3.3;
    rx1_rst_n = 1'b1;
    #5.1;
    aresetn = 1'b1;
    #2.7;
    core_rst_n = 1'b1;
    last_core_reset_end_ns = $realtime;
    window_value = 256;
    flush_cycles_value = 4096;
    merge_hold_value = 32;
  endtask

  task automatic identify();
    bit [31:0] id;
    read_register(REG_ID, id);
    if (id[31:8] !== ID_PREFIX) fail($sformatf("ID reads 0x%08h, register map revision 0x%02h, expected 0x%02h", id, id[15:8], ID_PREFIX[7:0]));
    num_engines = id[7:0];
    if (num_engines < 4 || num_engines > 10) fatal($sformatf("ID gives %0d engines, outside 4 to 10", num_engines));
    note($sformatf("ID 0x%08h: %0d engines", id, num_engines));
    model = new(num_engines);
    wait_map_clear();
  endtask

  task automatic set_window(int value);
    write_register(REG_WINDOW, value);
    window_value = value;
  endtask

  task automatic set_flush_cycles(int value);
    write_register(REG_FLUSH_CYCLES, value);
    flush_cycles_value = value;
  endtask

  // ---------------------------------------------------------------------
  // Model

  // every epoch in order, so that the table can be loaded before traffic
  function automatic void run_model();
    int m;
    foreach (epochs[e]) begin
      tb_epoch ep;
      ep = epochs[e];
      ep.sort_hits();
      ep.classify(UNCERTAIN_BEFORE_NS, UNCERTAIN_AFTER_NS);
      if (e > 0) model.flush(0.0);
      model.epoch = e;
      if (ep.window >= 0) model.window = ep.window[31:0];
      for (int k = 0; k < 3; k++) if (ep.bin_th[k] >= 0) model.bin_th[k] = ep.bin_th[k];
      m = 0;
      foreach (ep.hits[i]) begin
        while (m < ep.marks.size() && ep.marks[m].at_ns <= ep.hits[i].release_ns) begin
          model_mark(ep.marks[m]);
          m++;
        end
        model.push(ep.hits[i], ep.hits[i].release_ns);
      end
      while (m < ep.marks.size()) begin
        model_mark(ep.marks[m]);
        m++;
      end
      ep.open_at_end = model.open_count();
    end
    model.flush(0.0);
  endfunction

  function automatic void model_mark(tb_mark mark);
    mark.open_before = model.open_count();
    if (mark.kind == MARK_CORE_RESET) model.core_reset(mark.at_ns, OUTPUT_MARGIN_NS);
    if (mark.kind == MARK_FLUSH) model.flush(mark.at_ns);
  endfunction

  // ---------------------------------------------------------------------
  // Epoch execution

  function automatic real lane_skew(tb_epoch ep);
    real worst;
    int j;
    int other;
    longint keys[2][$];
    real pins[2][$];
    worst = 0.0;
    foreach (ep.hits[i]) begin
      if (ep.hits[i].forbidden) continue;
      keys[ep.hits[i].lane].push_back(ep.hits[i].key);
      pins[ep.hits[i].lane].push_back(ep.pins[i]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      other = 1 - lane;
      j = 0;
      for (int i = 0; i < keys[lane].size(); i++) begin
        while (j < keys[other].size() && keys[other][j] < keys[lane][i]) j++;
        if (j < keys[other].size() && pins[lane][i] - pins[other][j] > worst) worst = pins[lane][i] - pins[other][j];
      end
    end
    return worst;
  endfunction

  bit [31:0] last_toa_sent;
  bit have_sent;

  task automatic launch_epoch(tb_epoch ep);
    real base;
    longint n;
    real skew;
    if (ep.window >= 0) set_window(int'(ep.window));
    if (ep.merge_hold >= 0) begin
      write_register(REG_MERGE_HOLD, ep.merge_hold);
      merge_hold_value = ep.merge_hold;
    end
    if (ep.bin_th[0] >= 0) write_register(REG_BIN_TH0, ep.bin_th[0]);
    if (ep.bin_th[1] >= 0) write_register(REG_BIN_TH1, ep.bin_th[1]);
    if (ep.bin_th[2] >= 0) write_register(REG_BIN_TH2, ep.bin_th[2]);
    base = $realtime + 400.0;
    ep.base_ns = base;
    ep.received_at_launch = received.size();
    ep.pins.delete();
    // lanes take their hits in merged order, which is also each lane's own order
    foreach (ep.hits[i]) begin
      lane_slot_t slot;
      n = first_edge(ep.hits[i].lane, base + ep.hits[i].release_ns);
      if (n <= lane_last[ep.hits[i].lane]) n = lane_last[ep.hits[i].lane] + 1;
      lane_last[ep.hits[i].lane] = n;
      ep.pins.push_back(edge_time(ep.hits[i].lane, n));
      slot.edge_index = n;
      slot.data = ep.hits[i].word();
      lane_queue[ep.hits[i].lane].push_back(slot);
    end
    // Keep each lane's toa going forward from one epoch to the next, because the merge lets a lone head
    // go at once when it is behind the other lane's last popped hit.
    if (ep.hits.size() > 0) begin
      bit [31:0] step;
      step = ep.hits[0].toa - last_toa_sent;
      if (have_sent && step[31]) fatal($sformatf("epoch %s starts at toa 0x%08h, behind the last hit sent (0x%08h)", ep.name, ep.hits[0].toa, last_toa_sent));
      last_toa_sent = ep.hits[ep.hits.size() - 1].toa;
      have_sent = 1'b1;
    end
    skew = lane_skew(ep);
    note($sformatf("epoch %s: %0d hits over %0.1f us, lane skew %0.1f ns", ep.name, ep.hits.size(),
                   (ep.last_release_ns) / 1000.0, skew));
    if (skew > ep.max_skew_ns) fatal($sformatf("epoch %s breaks the lane skew (%0.1f ns)", ep.name, skew));
    foreach (ep.marks[m]) spawn_mark(ep.marks[m], base);
  endtask

  task automatic spawn_mark(tb_mark mark, real base);
    fork
      begin
        wait_until(base + mark.at_ns);
        case (mark.kind)
          MARK_CORE_RESET: pulse_core_reset(mark.length_ns);
          MARK_ARESET: pulse_areset(mark.length_ns);
          MARK_RX0_RESET: pulse_rx_reset(0, mark.length_ns);
          MARK_RX1_RESET: pulse_rx_reset(1, mark.length_ns);
          MARK_FLUSH: write_register(REG_CONTROL, 32'h1);
        endcase
      end
    join_none
  endtask

  task automatic wait_lanes_sent();
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0) #(200.0);
  endtask

  // wait until no hit moves, then for the idle flush
  task automatic settle();
    bit [31:0] previous;
    bit [31:0] after;
    int polls;
    wait_lanes_sent();
    read_register(REG_HITS, after);
    polls = 0;
    do begin
      previous = after;
      #(1500.0);
      read_register(REG_HITS, after);
      polls++;
      if (polls > 2000) fatal("hits kept moving");
    end while (after != previous);
    #(real'(flush_cycles_value + 300) * period_ns);
  endtask

  // ---------------------------------------------------------------------
  // Comparison against the model

  function automatic string describe(bit [63:0] data);
    return $sformatf("x %0d y %0d sub %0d,%0d bin %0d early %0d overflow %0d rsv %0d toa 0x%08h", data[63:55], data[54:46],
                     data[45:42], data[41:38], data[37:36], data[35], data[34], data[33:32], data[31:0]);
  endfunction

  function automatic bit fragment_of(bit [63:0] data);
    int x;
    int y;
    x = data[63:55];
    y = data[54:46];
    if (data[33:32] != 2'b00) return 1'b0;
    foreach (model.fragment_sources[i]) begin
      tee_track t;
      t = model.fragment_sources[i];
      if (x < t.min_column - 8 || x > t.max_column + 8 || y < t.min_row - 8 || y > t.max_row + 8) continue;
      foreach (t.toas[k]) if (t.toas[k] == data[31:0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit forbidden_source(bit [63:0] data);
    foreach (model.forbidden_hits[i]) begin
      if (model.forbidden_hits[i].toa == data[31:0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic compare_events();
    int required[bit [63:0]];
    int optional[bit [63:0]];
    int matched;
    int optional_matched;
    int fragments;
    int missing;
    int unexpected;
    bit [63:0] key;
    foreach (model.events[i]) begin
      key = model.events[i].data;
      if (model.events[i].required) begin
        if (required.exists(key)) required[key]++;
        else required[key] = 1;
      end else begin
        if (optional.exists(key)) optional[key]++;
        else optional[key] = 1;
      end
    end
    matched = 0;
    optional_matched = 0;
    fragments = 0;
    unexpected = 0;
    foreach (received[i]) begin
      key = received[i];
      if ($isunknown(key)) begin
        fail($sformatf("event %0d has unknown bits: %h", i, key));
        unexpected++;
      end else if (required.exists(key) && required[key] > 0) begin
        required[key]--;
        matched++;
      end else if (optional.exists(key) && optional[key] > 0) begin
        optional[key]--;
        optional_matched++;
      end else if (fragment_of(key)) begin
        fragments++;
      end else begin
        unexpected++;
        if (forbidden_source(key)) fail($sformatf("event from a hit sent while its lane was in reset: %s", describe(key)));
        else fail($sformatf("unexpected event at %0.1f ns: %s", received_ns[i], describe(key)));
      end
    end
    missing = 0;
    foreach (model.events[i]) begin
      key = model.events[i].data;
      if (model.events[i].required && required[key] > 0) begin
        string origin;
        origin = "";
        if (model.events[i].track.after_early_close) origin = ", opened by the hit of an early close";
        required[key]--;
        missing++;
        fail($sformatf("missing event: %s (track %0d, %0d hits, %0d pixels, E %0d,%0d F %0d,%0d code 0x%03h, epoch %0d%s)",
                       describe(key), model.events[i].track.label, model.events[i].track.hits,
                       model.events[i].track.columns.size(), model.events[i].entry_column, model.events[i].entry_row,
                       model.events[i].far_column, model.events[i].far_row, model.events[i].code, model.events[i].epoch, origin));
      end
    end
    note($sformatf("events: %0d received, %0d of %0d required matched, %0d optional, %0d fragments, %0d unexpected, %0d missing",
                   received.size(), matched, model.required_count(), optional_matched, fragments, unexpected, missing));
    note($sformatf("model: %0d hits, %0d tracks, %0d early closes, %0d overflowed, at most %0d open", model.hits_processed,
                   model.events.size(), model.early_closes, model.overflow_tracks, model.max_open));
    if (model.ambiguous > 0) fail($sformatf("stream has %0d early-close ties that the model cannot order", model.ambiguous));
  endtask

  // Read OUT_STALLS between two scores of the port, so that a read while the counter counts is
  // judged against every value that it can take while the read is on its way through the core.
  task automatic read_stalls(output bit [31:0] value, output bit [31:0] first, output bit [31:0] last);
    first = stalls.expected();
    read_register(REG_OUT_STALLS, value);
    last = stalls.expected();
  endtask

  task automatic check_stalls(string what, output bit [31:0] value, input bit counting = 1'b0);
    bit [31:0] first;
    bit [31:0] last;
    read_stalls(value, first, last);
    if (counting && first == last) fail($sformatf("%s: the port showed no stall during the read", what));
    if (!tee_stall_score::in_window(value, first, last)) begin
      if (first == last) fail($sformatf("%s: OUT_STALLS reads %0d, expected %0d", what, value, first));
      else fail($sformatf("%s: OUT_STALLS reads %0d, expected %0d to %0d", what, value, first, last));
    end
  endtask

  task automatic final_checks();
    bit [31:0] value;
    bit [31:0] drops0;
    bit [31:0] drops1;
    longint expected_hits;
    read_register(REG_LANE0_DROPS, drops0);
    read_register(REG_LANE1_DROPS, drops1);
    if (!drops_allowed && (drops0[15:0] != 0 || drops1[15:0] != 0)) fail($sformatf("lanes dropped %0d and %0d hits", drops0[15:0], drops1[15:0]));
    if (hits_exact) begin
      expected_hits = model.hits_since_reset;
      read_register(REG_HITS, value);
      if (model.uncertain_since_reset == 0 && value != expected_hits[31:0]) fail($sformatf("HITS reads %0d, %0d hits were sent", value, expected_hits));
    end
    read_register(REG_EVENTS, value);
    if (value != received.size() - received_at_core_reset) fail($sformatf("EVENTS reads %0d, %0d events were received", value, received.size() - received_at_core_reset));
    read_register(REG_STATUS, value);
    if (value[11:8] != 0 || value[19:16] != 0 || value[0] != 0) fail($sformatf("STATUS reads 0x%08h at the end", value));
    check_stalls("at the end", value);
    note($sformatf("OUT_STALLS %0d at the end: %0d stall cycles seen at the port in all, the longest %0d, %0d single", value,
                   stalls.total, stalls.longest, stalls.single_stalls));
  endtask

  // wait for the last events, then check the counters and the events against the model
  task automatic check_outcome();
    int waited;
    settle();
    waited = 0;
    while (received.size() < model.required_count() && waited < 100) begin
      #(500.0);
      waited++;
    end
    #(2000.0);
    final_checks();
    compare_events();
  endtask

  // Start the next part of a run from a core reset, with the events, epochs and port score of the
  // part before it cleared. The merge forgets its last toa in the reset, so the next epoch may start
  // at any toa.
  task automatic restart_core(string what);
    ready_mode = READY_HIGH;
    ready_percent = 100;
    @(posedge core_clk);
    #(0.37);
    pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
    received.delete();
    received_ns.delete();
    received_at_core_reset = 0;
    epochs.delete();
    have_sent = 1'b0;
    stalls = new();
    note($sformatf("%s: core reset, the bench starts afresh", what));
  endtask

  task automatic finish_run();
    check_outcome();
    if (event_port_moves > 0 || control_port_moves > 0)
      note($sformatf("port outputs changed between clock edges %0d times on the event port and %0d times on the control port", event_port_moves, control_port_moves));
    if (gate_name.size() > 0) note($sformatf("%0d regional gates probed on every edge, %0d faults", gate_name.size(), gate_faults));
    else if ($test$plusargs("gates")) fail("+gates given, but no regional gate was probed");
    note($sformatf("run %s done at %0.1f us, %0d core cycles", test_name, $realtime / 1000.0, cycle));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Stream helpers

  int label_count;

  function automatic int new_label();
    label_count++;
    return label_count;
  endfunction

  // hits of one track released every spacing_ns, lane by policy (0, 1, or 2 for alternating)
  function automatic real add_track(tb_epoch ep, tb_track t, longint base_key, int lane_policy, real start_ns, real spacing_ns);
    int lane;
    for (int i = 0; i < t.size(); i++) begin
      lane = lane_policy == 2 ? (i % 2) : lane_policy;
      void'(ep.add(t.columns[i], t.rows[i], t.tots[i], base_key + t.offsets[i], lane, start_ns + real'(i) * spacing_ns, t.label));
    end
    return start_ns + real'(t.size()) * spacing_ns;
  endfunction

  function automatic tb_track line_track(int column, int row, int step_column, int step_row, int pixels, int tot);
    tb_track t;
    t = new();
    t.label = new_label();
    for (int i = 0; i < pixels; i++) t.add(column + i * step_column, row + i * step_row, tot + 7 * i, i);
    return t;
  endfunction

  function automatic tb_track one_pixel(int column, int row, int tot);
    tb_track t;
    t = new();
    t.label = new_label();
    t.add(column, row, tot, 0);
    return t;
  endfunction

  // a free spot on a coarse grid, so that tracks of one stretch never share a neighbourhood
  function automatic void grid_spot(int index, output int column, output int row);
    int spot;
    spot = (index * 37) % 196;
    column = 20 + (spot % 14) * 34 + rng.range(0, 6);
    row = 20 + (spot / 14) * 34 + rng.range(0, 6);
  endfunction

  // repeated hits on one far pixel keep the lane FIFOs backed up without using engines
  function automatic void add_filler(tb_epoch ep, int column, int row, ref longint key, input int count, ref real at_ns, input int label);
    for (int i = 0; i < count; i++) begin
      key++;
      void'(ep.add(column, row, 1, key, i % 2, at_ns, label));
      if (i % 2 == 1) at_ns = at_ns + 10.0;
    end
  endfunction

  // every engine open on far tracks, then a probe that must start its own track
  function automatic void add_probe(tb_epoch ep, int probe_column, int probe_row, ref longint key, ref real at_ns, input int far_row);
    tb_track t;
    for (int k = 0; k < num_engines; k++) begin
      t = line_track(40 + 40 * (k % 10), far_row + 20 * (k / 10), 1, 0, 2, 30 + k);
      at_ns = add_track(ep, t, key, k % 2, at_ns, 20.0);
      key = key + 3;
    end
    t = line_track(probe_column, probe_row, 0, 0, 1, 500);
    at_ns = add_track(ep, t, key, 0, at_ns, 20.0);
    key = key + 400;
    at_ns = at_ns + 40.0;
  endfunction

  // ---------------------------------------------------------------------
  // Progress

  initial begin
    forever begin
      #(25000.0);
      note($sformatf("progress: %0d and %0d hits sent, %0d events received", lane_sent[0], lane_sent[1], received.size()));
    end
  end

  // ---------------------------------------------------------------------
  // Regional gates and wake-up

  localparam int IDLE_FLUSH_CYCLES = 64;
  localparam int ACCESS_KINDS = 4;
  localparam string ACCESS_NAME[ACCESS_KINDS] = '{"register write", "register read", "table write", "table read"};

  int access_open[ACCESS_KINDS];
  int access_serial;
  int scratch_word;
  bit [31:0] scratch_register;

  function automatic bit gates_probed();
    return gate_name.size() > 0;
  endfunction

  function automatic bit ingest_gate(int index);
    foreach (INGEST_GATES[i]) if (gate_name[index] == INGEST_GATES[i]) return 1'b1;
    return 1'b0;
  endfunction

  // The probes come with tb/tb_gate_probe.sv, which the RTL runs of tb/files.f compile and the
  // sign-off bench leaves out, because it must not reach inside the design. Without them the gate
  // checks are left out, unless +gates asks for them.
  task automatic check_gate_probes();
    if (!gates_probed()) begin
      if ($test$plusargs("gates")) fatal("+gates given, but no regional gate is probed");
      note("no regional gate probed: gate checks left out, ports checked");
      return;
    end
    // one gate for each engine, two for the tile map, one each for the table and the output, five ingest gates
    if (gate_name.size() != num_engines + 9) fail($sformatf("%0d regional gates probed, expected %0d", gate_name.size(), num_engines + 9));
    foreach (INGEST_GATES[i]) if (!gate_index.exists(INGEST_GATES[i])) fail($sformatf("no probe on %s", INGEST_GATES[i]));
    note($sformatf("%0d regional gates probed", gate_name.size()));
  endtask

  // Rising core_clk edges lie at (m + 0.5) periods, and aclk falls on those with odd m. The clock
  // process rounds each edge to the time unit, so an edge counts as after a time only beyond 0.01 ns.
  function automatic real core_edge(longint m);
    return (real'(m) + 0.5) * period_ns;
  endfunction

  function automatic longint core_edge_after(real at_ns);
    longint m;
    m = longint'($floor(at_ns / period_ns));
    if (m < 0) m = 0;
    while (m > 0 && core_edge(m - 1) > at_ns + 0.01) m--;
    while (core_edge(m) <= at_ns + 0.01) m++;
    return m;
  endfunction

  function automatic longint edge_of(real at_ns);
    return core_edge_after(at_ns - period_ns / 2.0);
  endfunction

  function automatic real aclk_fall_after(real at_ns);
    longint m;
    m = core_edge_after(at_ns);
    if (m % 2 == 0) m++;
    return core_edge(m);
  endfunction

  // A hit taken on rx edge n is written on edge n + 1, and its write pointer leaves the two-flop
  // synchronizer on the second core edge after that.
  function automatic longint pointer_edge(int lane, longint rx_edge);
    return core_edge_after(edge_time(lane, rx_edge + 1)) + 1;
  endfunction

  // keep the write at least 0.1 ns from every core edge, so that the synchronizer has no race
  function automatic bit clear_of_core(int lane, longint rx_edge);
    real write_ns;
    longint m;
    write_ns = edge_time(lane, rx_edge + 1);
    m = core_edge_after(write_ns);
    return core_edge(m) - write_ns > 0.1 && (m == 0 || write_ns - core_edge(m - 1) > 0.1);
  endfunction

  // the first usable rx edge at or after a time whose pointer edge has the given parity (-1 for any)
  function automatic longint rx_edge_from(int lane, real at_ns, int parity);
    longint n;
    n = first_edge(lane, at_ns);
    if (n <= lane_last[lane]) n = lane_last[lane] + 1;
    while (!clear_of_core(lane, n) || (parity >= 0 && pointer_edge(lane, n) % 2 != parity)) n++;
    return n;
  endfunction

  // Put each hit of an epoch on the rx edge given for it, in the epoch's merged order, and launch it.
  // The epoch sets no register, so launch_epoch takes its base in this time step.
  task automatic launch_on_edges(tb_epoch ep, longint rx_edges[$]);
    real base;
    base = $realtime + 400.0;
    foreach (ep.hits[i]) begin
      if (edge_time(ep.hits[i].lane, rx_edges[i]) - 0.5 < base) fatal($sformatf("epoch %s: rx edge %0d is too early", ep.name, rx_edges[i]));
      ep.hits[i].release_ns = edge_time(ep.hits[i].lane, rx_edges[i]) - 0.5 - base;
    end
    launch_epoch(ep);
  endtask

  task automatic wait_events(int count, real limit_ns, string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (received.size() < count && $realtime < deadline) @(posedge core_clk);
    if (received.size() < count) fail($sformatf("%s: %0d of %0d events after %0.1f us", what, received.size(), count, limit_ns / 1000.0));
  endtask

  // Wait until every ingest gate, or every gate, withholds an edge, and check that the closure
  // began at most bound_cycles after from_ns. Returns the first withheld edge.
  task automatic wait_gates_closed(bit all, real from_ns, int bound_cycles, string what, output real closed_ns);
    longint withheld[GATE_SLOTS];
    real deadline;
    bit closed;
    closed_ns = $realtime;
    if (!gates_probed()) return;
    deadline = from_ns + real'(bound_cycles + 4) * period_ns;

    // each probe judges one edge between two rising edges
    @(posedge core_clk);
    foreach (gate_name[i]) withheld[i] = gate_withheld[i];
    do begin
      @(posedge core_clk);
      closed = 1'b1;
      foreach (gate_name[i]) begin
        if ((all || ingest_gate(i)) && gate_withheld[i] == withheld[i]) closed = 1'b0;
      end
      if (!closed && $realtime >= deadline) begin
        foreach (gate_name[i]) begin
          if ((all || ingest_gate(i)) && gate_withheld[i] == withheld[i]) fail($sformatf("%s: gate %s still open %0d cycles later", what, gate_name[i], bound_cycles + 4));
        end
        return;
      end
      foreach (gate_name[i]) withheld[i] = gate_withheld[i];
    end while (!closed);
    closed_ns = 0.0;
    foreach (gate_name[i]) if ((all || ingest_gate(i)) && gate_closed_ns[i] > closed_ns) closed_ns = gate_closed_ns[i];
    if (closed_ns > from_ns + (real'(bound_cycles) + 0.5) * period_ns)
      fail($sformatf("%s: the gates closed %0.0f cycles later, at most %0d allowed", what, (closed_ns - from_ns) / period_ns, bound_cycles));
  endtask

  // every gate withholds every edge for a number of cycles
  task automatic expect_gates_quiet(int cycles, string what);
    longint pulses[GATE_SLOTS];
    if (!gates_probed()) begin
      #(real'(cycles) * period_ns);
      return;
    end
    foreach (gate_name[i]) pulses[i] = gate_pulses[i];
    #(real'(cycles) * period_ns);
    foreach (gate_name[i]) begin
      if (gate_pulses[i] != pulses[i]) fail($sformatf("%s: gate %s passed %0d edges in %0d idle cycles", what, gate_name[i], gate_pulses[i] - pulses[i], cycles));
    end
  endtask

  // One access of a kind, presented on the second falling aclk edge from here, in aclk cycles from
  // there to its response. Register accesses use BIN_TH2, which no track here reaches, and table
  // accesses a word that no event uses.
  task automatic timed_access(int kind, output int cycles);
    bit [31:0] value;
    bit [31:0] data;
    int response;
    real start;
    access_serial++;
    @(negedge aclk);
    start = $realtime + 2.0 * period_ns;
    case (kind)
      0: begin
        data = 32'(2048 + (37 * access_serial) % 65536);
        axi_write(REG_BIN_TH2, data, 4'hF, response);
        if (response == RESP_OKAY) scratch_register = data;
      end
      1: begin
        axi_read(REG_BIN_TH2, value, response);
        if (value !== scratch_register) fail($sformatf("BIN_TH2 reads 0x%08h, expected 0x%08h", value, scratch_register));
      end
      2: begin
        data = {16'(access_serial), 16'hA5C3 ^ 16'(access_serial)};
        axi_write(LUT_BASE + 16'(scratch_word * 4), data, 4'hF, response);
        if (response == RESP_OKAY) begin
          lut_word[scratch_word] = data;
          lut_loaded[scratch_word] = 1'b1;
        end
      end
      default: begin
        axi_read(LUT_BASE + 16'(scratch_word * 4), value, response);
        if (value !== lut_word[scratch_word]) fail($sformatf("table word %0d reads 0x%08h, expected 0x%08h", scratch_word, value, lut_word[scratch_word]));
      end
    endcase
    if (response != RESP_OKAY) fail($sformatf("%s: response %0d", ACCESS_NAME[kind], response));
    cycles = int'(($realtime - start) / (2.0 * period_ns));
  endtask

  // a word of the table that no event of the run reads
  function automatic int free_table_word();
    for (int word = 2047; word >= 0; word--) begin
      if (!model.lut_needed[word * 2] && !model.lut_needed[word * 2 + 1]) return word;
    end
    return 0;
  endfunction

  // Take each access kind's time with the ingest gates held open by an open track, then check that an
  // access that wakes closed gates takes at most one aclk cycle more.
  task automatic measure_access_times(tb_epoch held_open);
    int cycles;
    longint withheld;
    bit [31:0] status;
    set_flush_cycles(60000);
    launch_epoch(held_open);
    wait_until(held_open.base_ns + held_open.last_release_ns + 1000.0);
    read_register(REG_STATUS, status);
    if (status[11:8] != 1) fail($sformatf("STATUS 0x%08h with the reference track open: expected 1 open engine", status));
    withheld = 0;
    foreach (gate_name[i]) if (ingest_gate(i)) withheld += gate_withheld[i];
    for (int kind = 0; kind < ACCESS_KINDS; kind++) timed_access(kind, access_open[kind]);
    foreach (gate_name[i]) if (ingest_gate(i)) withheld -= gate_withheld[i];
    if (withheld != 0) fail("the ingest gates closed while a track was open");
    set_flush_cycles(IDLE_FLUSH_CYCLES);
    wait_events(held_open.received_at_launch + 1, 20000.0, "reference track");

    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      real closed_ns;
      wait_gates_closed(1'b0, $realtime, 40, $sformatf("before a %s", ACCESS_NAME[kind]), closed_ns);
      #(4.0 * period_ns);
      timed_access(kind, cycles);
      if (cycles < access_open[kind] || cycles > access_open[kind] + 1)
        fail($sformatf("%s in an idle block took %0d aclk cycles, %0d with the gates open", ACCESS_NAME[kind], cycles, access_open[kind]));
      note($sformatf("%s: %0d aclk cycles with the gates open, %0d with them closed", ACCESS_NAME[kind], access_open[kind], cycles));
    end
  endtask

  // Each trial closes the ingest gates after a one-hit track, on a core edge of either phase, and
  // presents an access from four core cycles before the closing edge to three after it. The first
  // trial finds the closing edge, which follows the hit's pointer edge by a fixed count. Every access
  // kind must wake the gates after closures of odd and of even length, and after one of at most two
  // edges, so in the first aclk cycle of idle.
  task automatic accesses_after_closures(tb_epoch trials[$], string what);
    int woken[ACCESS_KINDS][2];
    int first_cycle[ACCESS_KINDS];
    int kind;
    int offset;
    int cycles;
    int closure;
    int lane;
    longint rx_edges[$];
    longint pointer;
    longint close_after;
    real closed_ns;
    real start;
    foreach (woken[i]) begin
      woken[i][0] = 0;
      woken[i][1] = 0;
      first_cycle[i] = 0;
    end
    close_after = -1;
    foreach (trials[k]) begin
      kind = (k / 8) % ACCESS_KINDS;
      offset = (k % 8) / 2 - 2;
      lane = trials[k].hits[0].lane;
      rx_edges.delete();
      rx_edges.push_back(rx_edge_from(lane, $realtime + 500.0, k % 2));
      pointer = pointer_edge(lane, rx_edges[0]);
      launch_on_edges(trials[k], rx_edges);

      if (close_after < 0 && gates_probed()) begin
        wait_events(trials[k].received_at_launch + 1, 20000.0, what);
        wait_gates_closed(1'b0, received_ns[received.size() - 1], 2, what, closed_ns);
        close_after = edge_of(closed_ns) - pointer;
        note($sformatf("%s: the ingest gates close on the %0dth core edge after the hit's pointer", what, close_after));
        #(4.0 * period_ns + 1.0);
      end else if (close_after >= 0) begin
        wait_until(core_edge(pointer + close_after + 2 * offset - 3) + period_ns / 4.0);
      end
      start = aclk_fall_after($realtime);
      timed_access(kind, cycles);
      if (cycles < access_open[kind] || cycles > access_open[kind] + 1)
        fail($sformatf("%s: %s took %0d aclk cycles, %0d with the gates open", what, ACCESS_NAME[kind], cycles, access_open[kind]));

      // a wake after the access was presented belongs to it
      if (gates_probed() && gate_woken_ns[gate_index["u_control_gate"]] > start) begin
        closure = gate_closure[gate_index["u_control_gate"]];
        woken[kind][closure % 2]++;
        if (closure <= 2) first_cycle[kind]++;
      end
      timed_access(kind ^ 1, cycles);
      if (cycles < access_open[kind ^ 1] || cycles > access_open[kind ^ 1] + 1)
        fail($sformatf("%s: %s took %0d aclk cycles, %0d with the gates open", what, ACCESS_NAME[kind ^ 1], cycles, access_open[kind ^ 1]));
      wait_events(trials[k].received_at_launch + 1, 20000.0, what);
    end

    if (!gates_probed()) return;
    for (int k = 0; k < ACCESS_KINDS; k++) begin
      note($sformatf("%s: %s woke the gates after %0d odd and %0d even closures, %0d in the first aclk cycle of idle", what,
                     ACCESS_NAME[k], woken[k][1], woken[k][0], first_cycle[k]));
      if (woken[k][0] == 0 || woken[k][1] == 0 || first_cycle[k] == 0)
        fail($sformatf("%s: the trials missed a closure before a %s", what, ACCESS_NAME[k]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Full-rate workload

  // Both lanes send a hit in every rx cycle for 12 us, then at 40% while the lane FIFOs drain. The FIFOs
  // hold the 12 us excess without a drop for any ingest above 115 M hits/s, so the merge sets the pace over
  // the whole window and every event is still checked exactly.
  task automatic test_workload();
    tb_epoch ep;
    tb_rate_source source;
    real phases[$];
    int duty[$];
    bit [31:0] hits_start;
    bit [31:0] hits_end;
    longint cycle_start;
    longint cycle_end;
    real start_ns;
    real end_ns;
    real rate;
    identify();
    set_flush_cycles(1024);
    ep = new("workload");
    source = new(rng, 64'h7FFF_0000);
    phases = '{12000.0, 14000.0};
    duty = '{100, 40};
    source.fill(ep, 0.0, phases, duty);
    epochs.push_back(ep);
    fill_lut_random();
    run_model();
    load_lut(1'b0);
    note($sformatf("workload: %0d tracks, %0d hits, %0.1f M hits/s offered in the first 12 us", source.tracks_made,
                   ep.hits.size(), 200.0));
    launch_epoch(ep);

    // measure over the window in which both lane FIFOs hold a backlog
    wait_until(ep.base_ns + 1500.0);
    read_register(REG_HITS, hits_start);
    cycle_start = cycle;
    start_ns = $realtime;
    wait_until(ep.base_ns + 24000.0);
    read_register(REG_HITS, hits_end);
    cycle_end = cycle;
    end_ns = $realtime;
    rate = real'(hits_end - hits_start) / real'(cycle_end - cycle_start) * 1000.0 / 7.843;
    note($sformatf("workload window %0.1f to %0.1f us: %0d hits in %0d cycles", start_ns / 1000.0, end_ns / 1000.0,
                   hits_end - hits_start, cycle_end - cycle_start));
    $display("FIGURE ingest_mhits_per_s %0.2f", rate);
    $display("FIGURE workload_window_start_ns %0.0f", start_ns);
    $display("FIGURE workload_window_end_ns %0.0f", end_ns);
  endtask

  // ---------------------------------------------------------------------
  // Sustained rate with bursts

  task automatic test_sustained();
    tb_epoch ep;
    tb_epoch alone;
    tb_rate_source source;
    real phases[$];
    int duty[$];
    real offered;
    identify();
    set_flush_cycles(1024);
    ep = new("sustained");
    source = new(rng, 64'h7FFE_F000);
    phases = '{5000.0, 20000.0, 5000.0, 20000.0};
    duty = '{100, 44, 100, 44};
    source.fill(ep, 0.0, phases, duty);
    epochs.push_back(ep);

    // Each lane alone at its full rate while the other is idle, so that a lone head never waits
    // MERGE_HOLD cycles for every hit. The toa runs ahead of every earlier hit, so that only the
    // lane's own age marks release its heads.
    alone = new("one lane at a time");
    for (int lane = 0; lane < 2; lane++) begin
      source = new(rng, 64'h9000_0000 + 64'h0010_0000 * lane);
      source.only_lane = 1 - lane;
      phases = '{8000.0};
      duty = '{100};
      source.fill(alone, 12000.0 * real'(lane), phases, duty);
    end
    epochs.push_back(alone);

    fill_lut_random();
    run_model();
    load_lut(1'b0);
    offered = real'(ep.hits.size()) / 50000.0 * 1000.0;
    note($sformatf("sustained: %0.1f M hits/s offered, 200 M hits/s bursts of 5 us", offered));
    launch_epoch(ep);
    settle();
    launch_epoch(alone);
  endtask

  // ---------------------------------------------------------------------
  // Engines: early close, idle flush, closes in one cycle

  // Every round gives each engine one cluster in a tile of its own, in a shuffled hit order with
  // random, growing, equal or nearly equal pixel deposits, so that the grow step, the far end and the
  // walk of every engine see every slot. The rounds step through every value of the top six toa bits.
  function automatic void add_cluster_rounds(tb_epoch ep, int rounds, ref longint key, ref real at);
    tb_track group[$];
    longint bases[$];
    tee_hit made[$];
    tb_track t;
    int tile_column;
    int tile_row;
    int pixels;
    int style;
    for (int round = 0; round < rounds; round++) begin
      group.delete();
      bases.delete();
      made.delete();
      for (int k = 0; k < num_engines; k++) begin
        tile_column = 2 + 6 * k + round % 3;
        tile_row = (5 * round + 11 * k) % 64;
        if (round % 4 == 3) begin
          tile_row = (k + round / 4) % 2 == 0 ? 0 : 63;
          if (k == 0) tile_column = 0;
          if (k == num_engines - 1) tile_column = 63;
        end
        pixels = rng.chance(25) ? rng.range(30, 40) : rng.range(1, 29);
        style = rng.below(4);
        if (style == 3) begin
          t = tile_blob(rng, tile_column, tile_row, rng.range(2, 8), new_label(), 0, 0);
          t = close_totals(rng, t);
        end else begin
          t = tile_blob(rng, tile_column, tile_row, pixels, new_label(), 40, style);
        end
        if (rng.chance(70)) shuffle_track(rng, t);
        group.push_back(t);
        bases.push_back(key + rng.range(0, 20));
      end
      interleave(group, bases, key, key, made);
      foreach (made[i]) begin
        made[i].lane = i % 2;
        made[i].release_ns = at;
        ep.hits.push_back(made[i]);
        at = at + 5.0;
      end
      ep.last_release_ns = at;
      key = key + 64'h0400_0000;
      at = at + 800.0;
    end
  endfunction

  // every engine open, then rounds in which each open track but one gets a hit and a new track closes
  // that one early
  function automatic void add_oldest(tb_epoch ep, longint start_key);
    int slot_column[$];
    int slot_row[$];
    int target;
    int slot;
    longint key;
    real at;
    key = start_key;
    at = 0.0;
    for (int k = 0; k < num_engines; k++) begin
      slot_column.push_back(24 + 48 * (k % 10));
      slot_row.push_back(100 + 48 * (k / 10));
      key++;
      void'(ep.add(slot_column[k], slot_row[k], 40 + k, key, k % 2, at, new_label()));
      at = at + 10.0;
    end
    for (int round = 0; round < num_engines + 3; round++) begin
      target = (round * 3 + round / num_engines) % num_engines;
      for (int j = 1; j < num_engines; j++) begin
        slot = (target + j) % num_engines;
        slot_column[slot] = slot_column[slot] + 1;
        key++;
        void'(ep.add(slot_column[slot], slot_row[slot], 30 + 5 * j, key, slot % 2, at, label_count));
        at = at + 10.0;
      end
      slot_column[target] = 24 + 48 * (target % 10);
      slot_row[target] = 260 + 16 * round + 48 * (target / 10);
      key++;
      void'(ep.add(slot_column[target], slot_row[target], 90, key, round % 2, at, new_label()));
      at = at + 10.0;
    end
  endfunction

  task automatic test_engines();
    tb_epoch clusters;
    tb_epoch counted;
    tb_epoch burst;
    tb_epoch single[2];
    tb_epoch full_engines;
    tb_epoch oldest[3];
    tb_epoch every_slot;
    int heavy;
    tb_track group[$];
    longint bases[$];
    tee_hit made[$];
    int pixels;
    int direction;
    tb_epoch together;
    tb_epoch backed_up;
    tb_track t;
    int filler;
    longint key;
    real at;
    int column;
    int row;
    real close_pin[2];
    tee_hit close_hit[2];
    bit [31:0] status;
    real last_pin;
    real delay_cycles;
    int bound;
    int count;

    identify();
    set_flush_cycles(1024);

    // one more open track every 2 us, each far from the others
    counted = new("open engines counted");
    key = 64'h0010_0000;
    for (int k = 0; k < num_engines; k++) begin
      grid_spot(3 * k + 1, column, row);
      void'(counted.add(column, row, 60 + k, key, k % 2, 2000.0 * real'(k), new_label()));
      key = key + 10;
    end
    epochs.push_back(counted);

    clusters = new("clusters in every engine");
    clusters.bin_th = '{300, 3000, 120000};
    key = 64'h1_0000_1000;
    at = 0.0;
    add_cluster_rounds(clusters, 64, key, at);

    // twice NUM_ENGINES tracks inside one window: the (NUM_ENGINES + 1)th closes the oldest early
    burst = new("early close");
    key = 64'h0003_8000;
    at = 0.0;
    for (int k = 0; k < 2 * num_engines; k++) begin
      grid_spot(k, column, row);
      t = line_track(column, row, 1, 1, 3, 40 + k);
      at = add_track(burst, t, key, k % 2, at, 15.0);
      key = key + 10;
    end
    epochs.push_back(burst);

    // one track on each lane in turn, then silence
    for (int lane = 0; lane < 2; lane++) begin
      single[lane] = new($sformatf("idle flush on lane %0d", lane));
      t = line_track(300, 300 + 20 * lane, 1, 0, 5, 60);
      void'(add_track(single[lane], t, 64'h0004_0000 + 64'h1000 * lane, lane, 0.0, 20.0));
      epochs.push_back(single[lane]);
    end

    // The largest deposit (1500) moves through every slot of every engine. Two repeated hits bring
    // other pixels to 1501 and 1499 from a base that grows every round, so that a stale slot or a
    // wrong sum moves the far end.
    every_slot = new("largest deposit in every slot");
    key = 64'h0006_0000;
    at = 0.0;
    for (int round = 0; round < 32; round++) begin
      group.delete();
      bases.delete();
      made.delete();
      for (int k = 0; k < num_engines; k++) begin
        heavy = (round + 3 * k) % 32;
        t = new();
        t.label = new_label();
        for (int i = 0; i < 32; i++) begin
          t.add(16 + 56 * (k % 9) + i % 8, 20 + 90 * (k / 9) + 14 * (round % 6) + i / 8, i == heavy ? 1500 : 20 + 13 * round, i);
        end
        t.add(t.columns[(heavy + 7) % 32], t.rows[(heavy + 7) % 32], 1501 - (20 + 13 * round), 32);
        t.add(t.columns[(heavy + 19) % 32], t.rows[(heavy + 19) % 32], 1499 - (20 + 13 * round), 33);
        group.push_back(t);
        bases.push_back(key);
      end
      interleave(group, bases, key, key, made);
      foreach (made[i]) begin
        made[i].lane = i % 2;
        made[i].release_ns = at;
        every_slot.hits.push_back(made[i]);
        at = at + 10.0;
      end
      every_slot.last_release_ns = at;
      key = key + 600;
      at = at + 300.0;
    end
    epochs.push_back(every_slot);

    // hits land on every open track but one, and the next new track closes that one early, at toa
    // below 2^31, above it and across the wrap
    oldest[0] = new("oldest track");
    add_oldest(oldest[0], 64'h5000_0000);
    oldest[1] = new("oldest track above 2^31");
    add_oldest(oldest[1], 64'hC000_0000);
    oldest[2] = new("oldest track across the wrap");
    add_oldest(oldest[2], 64'hFFFF_FFC0);
    for (int k = 0; k < 3; k++) epochs.push_back(oldest[k]);

    // long random walks in every engine together, four rounds, with the largest deposit anywhere on the track
    full_engines = new("long tracks in every engine");
    key = 64'h0005_0000;
    at = 0.0;
    for (int round = 0; round < 4; round++) begin
      group.delete();
      bases.delete();
      made.delete();
      for (int k = 0; k < num_engines; k++) begin
        column = 40 + 110 * (k % 4) + 10 * round;
        row = 40 + 150 * (k / 4) + 10 * round;
        pixels = rng.range(33, 44);
        direction = rng.below(8);
        group.push_back(random_walk(rng, pixels, column, row, direction, new_label(), 70, round % 2 == 0));
        bases.push_back(key);
      end
      interleave(group, bases, key, key, made);
      foreach (made[i]) begin
        made[i].lane = i % 2;
        made[i].release_ns = at;
        full_engines.hits.push_back(made[i]);
        at = at + 10.0;
      end
      full_engines.last_release_ns = at;
      key = key + 600;
      at = at + 500.0;
    end
    epochs.push_back(full_engines);

    // every engine holds a 1- or 2-pixel track, and one far hit closes them all
    together = new("closes together");
    key = 64'h0008_0000;
    at = 0.0;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < num_engines - round; k++) begin
        grid_spot(k + 20 * round, column, row);
        t = line_track(column, row, 1, 0, ((k + round) % 2) + 1, 90);
        at = add_track(together, t, key, k % 2, at, 15.0);
        key = key + 4;
      end
      key = key + 400;
      t = one_pixel(500 - 30 * round, 10, 200);
      at = add_track(together, t, key, 0, at + 50.0, 15.0);
      close_hit[round] = together.hits[together.hits.size() - 1];
      key = key + 4;
      at = at + 3000.0;
    end
    epochs.push_back(together);

    // early closes while the lane FIFOs are backed up, so that hits queue behind the waiting one
    backed_up = new("early close in a backlog");
    key = 64'h0003_0000;
    at = 0.0;
    for (int k = 0; k < num_engines - 1; k++) begin
      t = line_track(20 + 48 * (k % 10), 60 + 40 * (k / 10), 1, 1, 12, 30 + k);
      at = add_track(backed_up, t, key, k % 2, at, 10.0);
      key = key + 13;
    end
    filler = new_label();
    add_filler(backed_up, 470, 470, key, 120, at, filler);
    for (int k = 0; k < 8; k++) begin
      t = line_track(100 + 45 * k, 300, 1, 0, 3, 60 + 10 * k);
      for (int i = 0; i < t.size(); i++) begin
        key++;
        void'(backed_up.add(t.columns[i], t.rows[i], t.tots[i], key, i % 2, at, t.label));
        at = at + 5.0;
      end
      add_filler(backed_up, 470, 470, key, 10, at, filler);
    end
    // new tracks back to back, each closing the oldest early
    for (int k = 0; k < 12; k++) begin
      t = line_track(60 + 36 * k, 400 + 8 * (k % 3), 1, 0, 1 + k % 3, 70 + 10 * k);
      for (int i = 0; i < t.size(); i++) begin
        key++;
        void'(backed_up.add(t.columns[i], t.rows[i], t.tots[i], key, (k + i) % 2, at, t.label));
        at = at + 5.0;
      end
    end
    add_filler(backed_up, 470, 470, key, 20, at, filler);
    epochs.push_back(backed_up);

    // the clusters come last, because they change the energy thresholds
    epochs.push_back(clusters);

    fill_lut_random();
    run_model();
    load_lut(1'b0);

    launch_epoch(backed_up);
    settle();

    launch_epoch(burst);
    wait_until(burst.base_ns + burst.last_release_ns + 2500.0);
    read_register(REG_STATUS, status);
    if (status[11:8] != burst.open_at_end || status[19:16] != 0)
      fail($sformatf("STATUS 0x%08h after the burst: expected %0d open engines and none closing", status, burst.open_at_end));
    else note($sformatf("STATUS shows %0d open engines after the burst", status[11:8]));
    settle();

    // the idle flush comes FLUSH_CYCLES after the last hit, not before
    for (int lane = 0; lane < 2; lane++) begin
      launch_epoch(single[lane]);
      settle();
      last_pin = single[lane].pins[single[lane].pins.size() - 1];
      count = received.size() - single[lane].received_at_launch;
      if (count != 1) fail($sformatf("idle flush on lane %0d: %0d events for one track", lane, count));
      else begin
        delay_cycles = (received_ns[single[lane].received_at_launch] - last_pin) / period_ns;
        note($sformatf("idle flush on lane %0d: event %0.0f cycles after the last hit", lane, delay_cycles));
        if (delay_cycles < real'(flush_cycles_value) || delay_cycles > real'(flush_cycles_value + merge_hold_value + 200))
          fail($sformatf("idle flush on lane %0d after %0.0f cycles, FLUSH_CYCLES is %0d", lane, delay_cycles, flush_cycles_value));
      end
    end

    // every engine holds a long track at once, past 32 pixels, so that every slot of every engine fills
    launch_epoch(full_engines);
    settle();

    launch_epoch(every_slot);
    settle();

    // each engine finishes within 2n + 12 cycles, so all events leave soon after the closing hit
    launch_epoch(together);
    settle();
    bound = merge_hold_value + 16 + num_engines + 40;
    for (int round = 0; round < 2; round++) begin
      foreach (together.hits[i]) if (together.hits[i] == close_hit[round]) close_pin[round] = together.pins[i];
      count = 0;
      for (int i = together.received_at_launch; i < received.size(); i++) begin
        if (received_ns[i] > close_pin[round] && received_ns[i] < close_pin[round] + real'(bound) * period_ns) count++;
      end
      if (count < num_engines - round)
        fail($sformatf("closes together, round %0d: %0d of %0d events within %0d cycles of the closing hit", round, count, num_engines - round, bound));
      else note($sformatf("closes together, round %0d: %0d events within %0d cycles", round, count, bound));
    end

    // STATUS follows the number of open engines through every value
    launch_epoch(counted);
    for (int k = 0; k < num_engines; k++) begin
      wait_until(counted.base_ns + 2000.0 * real'(k) + 1200.0);
      read_register(REG_STATUS, status);
      if (status[11:8] != k + 1 || status[19:16] != 0)
        fail($sformatf("STATUS 0x%08h with %0d tracks open: expected %0d open engines and none closing", status, k + 1, k + 1));
    end
    note($sformatf("STATUS counted 1 to %0d open engines", num_engines));
    settle();

    for (int k = 0; k < 3; k++) begin
      launch_epoch(oldest[k]);
      settle();
    end

    launch_epoch(clusters);
  endtask

  // ---------------------------------------------------------------------
  // Tile map: revisits, neighbourhoods, closing owners, overflow, core reset

  function automatic void add_revisit(tb_epoch ep, int tracks, ref longint key, ref real at);
    tb_track t;
    int column;
    int row;
    longint owner_key;
    real spacing;
    // keep the offered rate of 1-pixel tracks well inside what the engines can close
    spacing = period_ns * real'(num_engines + 12) / (0.7 * real'(num_engines));
    t = line_track(100, 100, 1, 0, 3, 70);
    owner_key = key;
    at = add_track(ep, t, key, 0, at, 20.0);
    key = key + 300;
    for (int k = 0; k < tracks; k++) begin
      grid_spot(k % 150 + 30, column, row);
      column = (column + 200) % 480 + 16;
      if (column >= 84 && column <= 124 && row >= 84 && row <= 124) column = column + 60;
      t = one_pixel(column, row, 20 + k % 50);
      at = add_track(ep, t, key, k % 2, at, spacing);
      key = key + 300;
    end
    // align the probe to the owner's tile time, so that a stale time would also match
    key = key + ((owner_key - key) & 64'hFFFF);
    add_probe(ep, 101, 101, key, at, 400);
    key = key + 300;
    add_probe(ep, 104, 100, key, at, 440);
    key = key + 300;
  endfunction

  function automatic void add_neighbourhoods(tb_epoch ep, ref longint key, ref real at);
    tb_track t;
    int x;
    int y;
    longint base;

    // a track reaching into the next tile joins through the neighbour entry
    t = new();
    t.label = new_label();
    t.add(87, 84, 30, 0);
    t.add(86, 85, 30, 1);
    t.add(85, 86, 60, 2);
    at = add_track(ep, t, key, 0, at, 20.0);
    t = new();
    t.label = new_label();
    t.add(88, 84, 200, 0);
    t.add(89, 84, 30, 1);
    t.add(90, 84, 30, 2);
    at = add_track(ep, t, key + 10, 1, at, 20.0);
    key = key + 300;

    // the own tile's owner wins over a later neighbour
    t = new();
    t.label = new_label();
    t.add(153, 161, 30, 0);
    t.add(154, 161, 40, 1);
    at = add_track(ep, t, key, 0, at, 20.0);
    t = new();
    t.label = new_label();
    t.add(165, 161, 30, 0);
    t.add(166, 161, 50, 1);
    at = add_track(ep, t, key + 40, 1, at, 20.0);
    t = one_pixel(159, 162, 900);
    at = add_track(ep, t, key + 80, 0, at, 20.0);
    key = key + 400;

    // two live neighbours: later time wins, then horizontal, vertical, diagonal
    for (int variant = 0; variant < 6; variant++) begin
      x = 240 - 64 * (variant % 3);
      y = 240 + 64 * (variant / 3) - 128;
      base = (key + 64) & ~64'd31;
      case (variant)
        0: begin
          t = line_track(x + 10, y + 2, 1, 0, 2, 40);
          at = add_track(ep, t, base + 1, 0, at, 20.0);
          t = line_track(x + 2, y + 10, 0, 1, 2, 40);
          at = add_track(ep, t, base + 33, 1, at, 20.0);
        end
        1: begin
          t = line_track(x + 2, y + 10, 0, 1, 2, 40);
          at = add_track(ep, t, base + 1, 1, at, 20.0);
          t = line_track(x + 10, y + 2, 1, 0, 2, 40);
          at = add_track(ep, t, base + 33, 0, at, 20.0);
        end
        2: begin
          t = line_track(x + 2, y + 10, 0, 1, 2, 40);
          at = add_track(ep, t, base + 1, 1, at, 20.0);
          t = line_track(x + 10, y + 2, 1, 0, 2, 40);
          at = add_track(ep, t, base + 5, 0, at, 20.0);
        end
        3: begin
          t = line_track(x + 13, y + 13, 1, 0, 2, 40);
          at = add_track(ep, t, base + 1, 0, at, 20.0);
          t = line_track(x + 2, y + 10, 0, 1, 2, 40);
          at = add_track(ep, t, base + 5, 1, at, 20.0);
        end
        4: begin
          t = line_track(x + 2, y + 10, 0, 1, 2, 40);
          at = add_track(ep, t, base + 1, 1, at, 20.0);
          t = line_track(x + 13, y + 13, 1, 0, 2, 40);
          at = add_track(ep, t, base + 33, 0, at, 20.0);
        end
        default: begin
          t = line_track(x + 10, y + 2, 1, 0, 2, 40);
          at = add_track(ep, t, base + 1, 0, at, 20.0);
          t = line_track(x + 13, y + 13, 1, 0, 2, 40);
          at = add_track(ep, t, base + 5, 1, at, 20.0);
        end
      endcase
      t = one_pixel(x + 6, y + 6, 800);
      at = add_track(ep, t, base + 60, variant % 2, at, 20.0);
      key = base + 400;
    end

    // two tracks whose neighbourhoods share a free tile stay apart, until a hit lands in that tile
    t = line_track(327, 324, 0, 1, 3, 30);
    at = add_track(ep, t, key, 0, at, 20.0);
    t = line_track(336, 324, 0, 1, 3, 35);
    at = add_track(ep, t, key + 1, 1, at, 20.0);
    t = one_pixel(332, 325, 600);
    at = add_track(ep, t, key + 20, 0, at, 20.0);
    t = one_pixel(331, 326, 700);
    at = add_track(ep, t, key + 21, 1, at, 20.0);
    key = key + 400;
  endfunction

  // Two live neighbours whose times differ by a few units, with tile times near a carry of the
  // time field, so that the latest-entry compare is tested on every group of its bits.
  localparam int NEAR_CARRY[8] = '{12'h0FC, 12'h0FD, 12'h3FB, 12'h7FC, 12'h7FE, 12'h1F9, 12'h0F0, 12'h2A3};

  function automatic void add_latest_neighbours(tb_epoch ep, int variants, ref longint key, ref real at);
    tb_track t;
    int x;
    int y;
    int roles[2];
    int units[2];
    int first;
    longint base;
    for (int v = 0; v < variants; v++) begin
      x = 40 + 56 * (v % 8);
      y = 376 + 40 * ((v / 8) % 3);
      case (v % 3)
        0: roles = '{0, 1};
        1: roles = '{0, 2};
        default: roles = '{1, 2};
      endcase
      units[0] = rng.range(0, 5);
      units[1] = (v % 4 == 3) ? units[0] : rng.range(units[0] + 1, 6);
      if ((v / 3) % 2 == 1) begin
        first = units[0];
        units[0] = units[1];
        units[1] = first;
      end
      key = (key + 64'h1_0000) & ~64'hFFFF;
      base = key + 64'(32 * (v < 8 ? NEAR_CARRY[v] : rng.range(0, 2047)));

      // send the earlier track first, each on its own lane
      first = units[0] <= units[1] ? 0 : 1;
      for (int n = 0; n < 2; n++) begin
        int role;
        int which;
        which = n == 0 ? first : 1 - first;
        role = roles[which];
        case (role)
          0: t = line_track(x + 10, y + 2, 1, 0, 2, 40);
          1: t = line_track(x + 2, y + 10, 0, 1, 2, 40);
          default: t = line_track(x + 13, y + 13, 1, 0, 2, 40);
        endcase
        at = add_track(ep, t, base + 64'(32 * units[which] + 1 + 2 * n), n, at, 20.0);
      end
      t = one_pixel(x + 6, y + 6, 800);
      at = add_track(ep, t, base + 32 * 7 + 20, v % 2, at, 20.0);
      key = base + 32 * 7 + 400;
    end
  endfunction

  // Every engine's track claims all its tiles along a row, one hit a tile, and one hit goes on
  // past the last claim. New tracks then land on those tiles once the engines have been reused.
  function automatic void add_full_claims(tb_epoch ep, ref longint key, ref real at);
    tb_track t;
    int x;
    int y;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < num_engines; k++) begin
        x = 8 * ((k + round) % 2) + 3;
        y = 16 * k + 8 * round + 2 + 4 * (k % 2);
        t = new();
        t.label = new_label();
        for (int p = 0; p <= CLAIMS_PER_TRACK; p++) t.add(x + 8 * p + (p == 0 ? 4 : 0), y, 30 + 5 * p, p);
        at = add_track(ep, t, key, k % 2, at, 10.0);
        key = key + 12;
      end
      key = key + 400;
      at = at + 300.0;
      for (int k = 0; k < num_engines; k++) begin
        x = 8 * ((k + round) % 2) + 3;
        y = 16 * k + 8 * round + 2 + 4 * (k % 2);
        for (int p = 1; p <= CLAIMS_PER_TRACK; p += (p == 7 ? 1 : 3)) begin
          t = line_track(x + 8 * p + 1, y + 1, 0, 1, 2, 90 + p);
          at = add_track(ep, t, key, (k + p) % 2, at, 10.0);
          key = key + 2;
        end
      end
      key = key + 400;
      at = at + 300.0;
    end
  endfunction

  // back-to-back hits of a new electron on a tile whose owner closes at the first of them
  function automatic void add_closing_owner(tb_epoch ep, ref longint key, ref real at);
    tb_track t;
    int x;
    int y;
    longint owner_last;
    for (int spacing = 1; spacing <= 3; spacing++) begin
      x = 200 + 80 * spacing;
      y = 300;
      t = line_track(x, y, 1, 0, 2, 40);
      at = add_track(ep, t, key, 0, at, 10.0);
      owner_last = key + 1;
      key = key + 2;
      add_filler(ep, 450, 40 + 30 * spacing, key, 240, at, new_label());
      key = owner_last + 256;
      for (int b = 0; b < 3; b++) begin
        key++;
        void'(ep.add(x + 2 + b, y + 1, 50 + 100 * b, key, b % 2, at, label_count));
        at = at + 5.0;
        if (b < 2) add_filler(ep, 450, 40 + 30 * spacing, key, spacing - 1, at, label_count);
      end
      key = key + 400;
      at = at + 500.0;
    end
  endfunction

  // a clear of one tile against the hit write of the other tile in its word
  function automatic void add_clear_race(tb_epoch ep, int distance, int place, ref longint key, ref real at);
    tb_track t;
    int x;
    int y;
    int filler_label;
    // U is tile (4k + 2, r), T is tile (4k, r), one bank word
    x = 32 * (place % 14) + 16;
    y = 16 * (place / 14) * 2 + 96;
    t = line_track(x + 3, y + 3, 1, 0, 2, 40);
    at = add_track(ep, t, key, 0, at, 10.0);
    key = key + 2;
    filler_label = new_label();
    add_filler(ep, 480, 480, key, 160, at, filler_label);
    key = key + 260;
    if (distance == 0) begin
      t = one_pixel(x - 13, y + 3, 90);
      at = add_track(ep, t, key, 0, at, 5.0);
    end else begin
      t = one_pixel(470, 20 + 10 * place, 90);
      at = add_track(ep, t, key, 0, at, 5.0);
      add_filler(ep, 480, 480, key, distance - 1, at, filler_label);
      key++;
      t = one_pixel(x - 13, y + 3, 90);
      at = add_track(ep, t, key, 1, at, 5.0);
    end
    key = key + 400;
    at = at + 300.0;
    add_probe(ep, x + 5, y + 2, key, at, 420);
    key = key + 300;
  endfunction

  // a track of 40 pixels spills into tiles that only its dropped hits claimed
  function automatic void add_overflow(tb_epoch ep, ref longint key, ref real at);
    tb_track t;
    t = line_track(100, 200, 1, 0, 40, 20);
    at = add_track(ep, t, key, 2, at, 10.0);
    key = key + 400;
    t = line_track(300, 260, 1, 1, 90, 15);
    at = add_track(ep, t, key, 2, at, 10.0);
    key = key + 400;
    at = at + 500.0;
    add_probe(ep, 138, 201, key, at, 420);
    add_probe(ep, 132, 203, key, at, 440);
    add_probe(ep, 380, 340, key, at, 460);
    add_probe(ep, 340, 301, key, at, 480);
  endfunction

  // Six of a track's eight claims fall in one bank, the heavy bank, which shift moves through all four
  // banks. Every other engine holds a 1-pixel track with a later hit, so the new hit at the end closes
  // the heavy track early and waits for its clears.
  localparam int HEAVY_TILE_COLUMN[8] = '{2, 1, 3, 1, 3, 4, 5, 5};
  localparam int HEAVY_TILE_ROW[8] = '{2, 1, 1, 3, 3, 2, 1, 3};
  localparam int HEAVY_PIXEL_COLUMN[8] = '{4, 5, 1, 5, 1, 1, 1, 1};
  localparam int HEAVY_PIXEL_ROW[8] = '{4, 5, 5, 1, 1, 5, 5, 1};

  function automatic void add_heavy_bank(tb_epoch ep, int engine, int shift, longint key);
    real at;
    int origin_column;
    int origin_row;
    int label;
    int others[$];
    at = 500.0;
    origin_column = 6 + shift % 2;
    origin_row = 6 + shift / 2;
    for (int k = 0; k < num_engines; k++) begin
      if (k == engine) begin
        label = new_label();
        for (int p = 0; p < CLAIMS_PER_TRACK; p++) begin
          void'(ep.add(8 * (origin_column + HEAVY_TILE_COLUMN[p]) + HEAVY_PIXEL_COLUMN[p],
                       8 * (origin_row + HEAVY_TILE_ROW[p]) + HEAVY_PIXEL_ROW[p], p == 0 ? 400 : 30 + 10 * p, key, 0, at, label));
          key++;
          at = at + 10.0;
        end
      end else begin
        others.push_back(new_label());
        void'(ep.add(200 + 40 * (k % 6), 300 + 40 * (k / 6), 50 + k, key, 0, at, others[others.size() - 1]));
        key++;
        at = at + 10.0;
      end
    end
    for (int k = 0; k < num_engines - 1; k++) begin
      int slot;
      slot = k < engine ? k : k + 1;
      void'(ep.add(200 + 40 * (slot % 6), 300 + 40 * (slot / 6), 20, key, 0, at, others[k]));
      key++;
      at = at + 10.0;
    end
    void'(ep.add(470, 470, 90, key, 0, at, new_label()));
  endfunction

  function automatic string cycle_list(int cycles[$]);
    string text;
    text = "";
    foreach (cycles[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", cycles[i])};
    return text;
  endfunction

  // Run each heavy-bank epoch from a core reset, so that its hits wait in lane 0 during the map
  // clear and every later step is counted in core cycles from the release. The event cycles must not
  // depend on the heavy bank.
  task automatic run_heavy_banks(tb_epoch heavy[$]);
    int offsets[4][$];
    int shift;
    int engine;
    int first;
    int count;
    real release_edge;
    for (int n = 0; n < heavy.size(); n++) begin
      engine = n / 4;
      shift = n % 4;
      @(posedge core_clk);
      #(period_ns / 4.0);
      launch_epoch(heavy[n]);
      wait_until(heavy[n].base_ns + heavy[n].marks[0].length_ns + 20.0);
      set_flush_cycles(64);
      settle();
      release_edge = period_ns * ($ceil((last_core_reset_end_ns / period_ns) - 0.5) + 0.5);
      offsets[shift].delete();
      for (int i = heavy[n].received_at_launch; i < received.size(); i++)
        if (received_ns[i] > release_edge) offsets[shift].push_back(int'((received_ns[i] - release_edge) / period_ns));
      if (offsets[shift].size() != num_engines + 1)
        fail($sformatf("engine %0d, shift %0d: %0d events after the release, expected %0d", engine, shift, offsets[shift].size(), num_engines + 1));
      if (shift < 3) continue;
      count = offsets[0].size();
      first = count > 0 ? offsets[0][0] : -1;
      for (int b = 1; b < 4; b++) begin
        bit same;
        same = offsets[b].size() == count;
        if (same) foreach (offsets[b][i]) same = same && offsets[b][i] == offsets[0][i];
        if (!same)
          fail($sformatf("engine %0d: events at cycles %s with shift 0, at %s with shift %0d", engine, cycle_list(offsets[0]), cycle_list(offsets[b]), b));
      end
      note($sformatf("engine %0d: %0d events from cycle %0d after the release, the same for every heavy bank", engine, count, first));
    end
  endtask

  task automatic test_tiles();
    tb_epoch short_revisit;
    tb_epoch long_revisit;
    tb_epoch neighbourhoods;
    tb_epoch latest;
    tb_epoch claims;
    tb_epoch closing;
    tb_epoch races;
    tb_epoch waiting;
    tb_epoch overflow;
    tb_epoch after_reset;
    tb_epoch heavy[$];
    int plain;
    tb_track t;
    longint key;
    real at;
    int column;
    int row;

    identify();
    set_flush_cycles(512);

    short_revisit = new("revisit after 8 tracks per engine");
    key = 64'h0000_4000;
    at = 0.0;
    add_revisit(short_revisit, 8 * num_engines, key, at);
    epochs.push_back(short_revisit);

    long_revisit = new("revisit after 2048 tracks per engine");
    key = 64'h0010_0000;
    at = 0.0;
    add_revisit(long_revisit, 2048 * num_engines, key, at);
    epochs.push_back(long_revisit);

    neighbourhoods = new("neighbourhoods");
    key = 64'h0100_0000;
    at = 0.0;
    add_neighbourhoods(neighbourhoods, key, at);
    epochs.push_back(neighbourhoods);

    latest = new("latest of two live neighbours");
    key = 64'h0180_0000;
    at = 0.0;
    add_latest_neighbours(latest, 24, key, at);
    epochs.push_back(latest);

    claims = new("tracks with every claim used");
    key = 64'h01C0_0000;
    at = 0.0;
    add_full_claims(claims, key, at);
    epochs.push_back(claims);

    closing = new("new track on a closing owner's tile");
    key = 64'h0200_0000;
    at = 0.0;
    add_closing_owner(closing, key, at);
    epochs.push_back(closing);

    races = new("clear against a word write");
    key = 64'h0300_0000;
    at = 0.0;
    for (int d = 0; d <= 6; d++) add_clear_race(races, d, d, key, at);
    epochs.push_back(races);

    overflow = new("overflow spill");
    key = 64'h0400_0000;
    at = 0.0;
    add_overflow(overflow, key, at);
    epochs.push_back(overflow);

    // A hit waits for the engine of a track that expires at it. That track's clear of tile U lands in
    // the wait, and the hit's whole-word write to T must carry it: a probe on U then starts its own track.
    waiting = new("clear during a wait");
    key = 64'h0480_0000;
    at = 0.0;
    for (int place = 0; place < 4; place++) begin
      // U is tile (4k + 2, r) and T is tile (4k, r)
      t = line_track(32 * (3 * place + 1) + 16 + 3, 8 * 40 + 3, 1, 0, 2, 40);
      at = add_track(waiting, t, key, 0, at, 10.0);
      key = key + 200;
      for (int k = 0; k < num_engines - 1; k++) begin
        t = line_track(30 + 50 * (k % 9), 440 + 20 * (k / 9), 1, 0, 1, 30 + k);
        at = add_track(waiting, t, key, k % 2, at, 10.0);
        key = key + 2;
      end
      key = key - 2 * (num_engines - 1) - 200 + 258;
      t = one_pixel(32 * (3 * place + 1) + 3, 8 * 40 + 3, 120);
      at = add_track(waiting, t, key, 1, at, 10.0);
      key = key + 600;
      at = at + 400.0;
      add_probe(waiting, 32 * (3 * place + 1) + 16 + 5, 8 * 40 + 2, key, at, 400);
      key = key + 600;
    end
    epochs.push_back(waiting);

    // open tracks at a core reset leave entries that the map clear must remove
    after_reset = new("traffic after a core reset");
    key = 64'h0500_0000;
    at = 0.0;
    for (int k = 0; k < num_engines - 1; k++) begin
      grid_spot(k, column, row);
      t = line_track(column, row, 1, 0, 3, 50);
      at = add_track(after_reset, t, key, k % 2, at, 20.0);
      key = key + 5;
    end
    after_reset.mark(MARK_CORE_RESET, at + 2000.0, real'(CORE_RESET_CYCLES) * period_ns);
    at = at + 2000.0 + real'(CORE_RESET_CYCLES) * period_ns + 400.0;
    key = key + 1000;
    for (int k = 0; k < num_engines - 1; k++) begin
      t = line_track(30 + 50 * k, 470, 1, 0, 2, 60);
      at = add_track(after_reset, t, key, k % 2, at, 10.0);
      key = key + 3;
    end
    for (int k = 0; k < num_engines - 1; k++) begin
      grid_spot(k, column, row);
      t = one_pixel(column + 1, row + 1, 400);
      at = add_track(after_reset, t, key, k % 2, at, 10.0);
      key = key + 3;
    end
    epochs.push_back(after_reset);

    // a track's clears in each bank in turn, with the track in each engine
    plain = epochs.size();
    key = 64'h0600_0000;
    for (int engine = 0; engine < num_engines; engine++) begin
      for (int shift = 0; shift < 4; shift++) begin
        tb_epoch ep;
        ep = new($sformatf("heavy bank, engine %0d, shift %0d", engine, shift));
        ep.mark(MARK_CORE_RESET, 0.0, real'(CORE_RESET_CYCLES) * period_ns);
        add_heavy_bank(ep, engine, shift, key);
        key = key + 64'h1000;
        epochs.push_back(ep);
        heavy.push_back(ep);
      end
    end

    fill_lut_random();
    run_model();
    load_lut(1'b0);
    for (int e = 0; e < plain; e++) begin
      launch_epoch(epochs[e]);
      if (e == plain - 1) begin
        wait_until(epochs[e].base_ns + epochs[e].marks[0].at_ns + epochs[e].marks[0].length_ns + 10.0);
        set_flush_cycles(512);
      end
      settle();
    end
    run_heavy_banks(heavy);
  endtask

  // ---------------------------------------------------------------------
  // Merge: an idle lane, equal toa, toa wrap

  // Lone heads in turn: lane, toa offset and whether the head leaves before MERGE_HOLD. The first
  // head sets the lane 0 toa that the second is measured against.
  localparam int LONE_LANE[14] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 1, 0};
  localparam longint LONE_OFFSET[14] = '{0, 0, 0, 0, 1, 0, 1025, 1024, 64'h10_0000, 64'h0F_FFFF, 64'h10_0000,
                                         64'h4010_0000, 64'h10_0005, 64'h4010_0000};
  localparam bit LONE_EARLY[14] = '{0, 0, 1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 1, 0};

  task automatic test_merge();
    tb_epoch lone_heads;
    tee_hit release_hits[$];
    longint base;
    tb_epoch idle;
    tb_epoch held;
    tb_epoch step;
    tb_epoch wrap;
    tb_track t;
    longint key;
    real at;
    real skews[5];
    longint gap;
    int busy;
    int quiet;
    int column;
    int row;
    int x;
    int y;
    int label;

    identify();
    set_flush_cycles(512);
    skews = '{0.0, 20.0, 60.0, 100.0, 130.0};

    // a hit one count older reaches the idle lane's pins up to 130 ns after the younger one
    idle = new("idle lane");
    key = 64'h0000_8000;
    at = 0.0;
    for (int side = 0; side < 2; side++) begin
      busy = side;
      quiet = 1 - side;
      for (int s = 0; s < 7; s++) begin
        for (int b = 0; b < 4; b++) begin
          grid_spot(b + 10 * s + 80 * side, column, row);
          t = line_track(column, row, 1, 0, 3, 40);
          at = add_track(idle, t, key, busy, at, 100.0);
          key = key + 300;
        end
        x = 100 + 50 * s;
        y = 450 - 40 * side;
        label = new_label();
        case (s)
          5: begin
            // equal toa on both lanes: lane 0 goes first
            void'(idle.add(x, y, 80, key, busy, at, label));
            void'(idle.add(x + 1, y, 90, key, quiet, at + 60.0, label));
          end
          6: begin
            void'(idle.add(x, y, 80, key + 200, busy, at, label));
            void'(idle.add(x + 1, y, 90, key, quiet, at + 130.0, label));
          end
          default: begin
            void'(idle.add(x, y, 80, key + 1, busy, at, label));
            void'(idle.add(x + 1, y, 90, key, quiet, at + skews[s], label));
          end
        endcase
        void'(idle.add(x + 2, y, 100, key + 201, busy, at + skews[s % 5] + 170.0, label));
        key = key + 600;
        at = at + 1600.0;
      end

      // The younger head is later than the idle lane's last hit by gaps of every size, and it must still
      // wait for the older hit that arrives behind it: popped first, it would close the open track X
      // that the older hit joins.
      for (int g = 0; g < 6; g++) begin
        gap = g == 0 ? 300 : g == 1 ? 1500 : g == 2 ? 5000 : g == 3 ? 70000 : g == 4 ? 1048583 : 134217728;
        x = 60 + 70 * g;
        y = 200 + 100 * side;
        label = new_label();
        void'(idle.add(x, y, 60, key, busy, at, label));
        void'(idle.add(400 - 50 * g, 40 + 200 * side, 90, key + 5 + gap, busy, at + 200.0, new_label()));
        void'(idle.add(x + 1, y, 70, key + 5, quiet, at + 300.0, label));
        key = key + gap + 600;
        at = at + 1600.0;
      end
    end

    // window edge: a gap of exactly WINDOW joins, one more count closes
    t = line_track(60, 60, 1, 0, 1, 50);
    at = add_track(idle, t, key, 0, at, 20.0);
    t = line_track(61, 60, 1, 0, 1, 60);
    at = add_track(idle, t, key + 256, 1, at, 20.0);
    key = key + 256 + 1000;
    t = line_track(60, 90, 1, 0, 1, 50);
    at = add_track(idle, t, key, 1, at, 20.0);
    t = line_track(61, 90, 1, 0, 1, 60);
    at = add_track(idle, t, key + 257, 0, at, 20.0);
    epochs.push_back(idle);

    // a longer MERGE_HOLD covers a larger lane skew
    held = new("long merge hold");
    held.merge_hold = 80;
    held.max_skew_ns = 80.0 * period_ns - 150.0;
    key = key + 1000;
    at = 0.0;
    for (int side = 0; side < 2; side++) begin
      busy = side;
      quiet = 1 - side;
      for (int s = 0; s < 3; s++) begin
        x = 120 + 60 * s;
        y = 300 + 60 * side;
        label = new_label();
        void'(held.add(x, y, 60, key, busy, at, label));
        void'(held.add(400 - 50 * s, 100 + 200 * side, 90, key + 305, busy, at + 100.0, new_label()));
        void'(held.add(x + 1, y, 70, key + 5, quiet, at + 100.0 + 150.0 * real'(s + 1), label));
        key = key + 1000;
        at = at + 2000.0;
      end
    end
    epochs.push_back(held);

    // walk toa toward 2^32 in steps below 2^31, so that every step is forward
    step = new("toa steps");
    step.merge_hold = 32;
    key = 64'h7000_0000;
    at = 0.0;
    for (int k = 0; k < 3; k++) begin
      grid_spot(k, column, row);
      t = line_track(column, row, 1, 1, 4, 40);
      at = add_track(step, t, key, k % 2, at, 20.0);
      key = key + 64'h3800_0000;
    end
    epochs.push_back(step);

    // tracks across the wrap, and the window edge across it
    wrap = new("toa wrap");
    key = 64'h1_0000_0000 - 150;
    at = 0.0;
    t = line_track(200, 200, 1, 0, 20, 30);
    foreach (t.offsets[i]) t.offsets[i] = 15 * i;
    at = add_track(wrap, t, key, 2, at, 20.0);
    t = line_track(300, 240, 0, 1, 20, 35);
    foreach (t.offsets[i]) t.offsets[i] = 15 * i + 7;
    void'(add_track(wrap, t, key, 2, 10.0, 20.0));
    key = 64'h1_0000_0000 - 100 + 64'h1_0000_0000;
    epochs.push_back(wrap);

    // step both lanes on toward the next wrap, so that no lane's toa goes back
    wrap = new("toa steps to the next wrap");
    void'(wrap.add(60, 60, 40, 64'h1_6000_0000, 0, 0.0, new_label()));
    void'(wrap.add(120, 60, 40, 64'h1_6000_0001, 1, 20.0, new_label()));
    void'(wrap.add(60, 120, 40, 64'h1_C000_0000, 0, 600.0, new_label()));
    void'(wrap.add(120, 120, 40, 64'h1_C000_0001, 1, 620.0, new_label()));
    epochs.push_back(wrap);

    wrap = new("window edge across the wrap");
    key = 64'h1_FFFF_FF80;
    at = 0.0;
    t = line_track(400, 400, 1, 0, 2, 50);
    at = add_track(wrap, t, 64'h1_FFFF_FF80, 0, at, 20.0);
    t = line_track(402, 400, 1, 0, 2, 60);
    at = add_track(wrap, t, 64'h1_FFFF_FF81 + 257, 1, at, 20.0);
    t = line_track(420, 400, 1, 0, 2, 50);
    at = add_track(wrap, t, 64'h2_0000_0300, 0, at, 20.0);
    t = line_track(422, 400, 1, 0, 2, 60);
    at = add_track(wrap, t, 64'h2_0000_0301 + 256, 1, at, 20.0);
    epochs.push_back(wrap);

    // Lone heads against the other lane's last popped toa, one every 2.2 us with a long MERGE_HOLD:
    // lane 0 leaves at once when it is not later, lane 1 only when it is strictly earlier, and every
    // other head waits out the hold. Differences run from 0 to 2^30 both ways.
    lone_heads = new("lone head release");
    lone_heads.merge_hold = 120;
    lone_heads.max_skew_ns = 1.0e9;
    base = 64'h3000_0000;
    for (int i = 0; i < 14; i++) begin
      grid_spot(i + 40, column, row);
      release_hits.push_back(lone_heads.add(column, row, 50 + i, base + LONE_OFFSET[i], LONE_LANE[i], 2200.0 * real'(i),
                                            new_label()));
    end
    epochs.push_back(lone_heads);

    fill_lut_random();
    run_model();
    load_lut(1'b0);
    foreach (epochs[e]) begin
      if (epochs[e] == lone_heads) continue;
      launch_epoch(epochs[e]);
      settle();
    end

    launch_epoch(lone_heads);
    foreach (release_hits[i]) begin
      real pin;
      bit [31:0] hits_before;
      bit [31:0] hits_after;
      foreach (lone_heads.hits[j]) if (lone_heads.hits[j] == release_hits[i]) pin = lone_heads.pins[j];
      wait_until(pin - 300.0);
      read_register(REG_HITS, hits_before);
      wait_until(pin + 350.0);
      read_register(REG_HITS, hits_after);
      if (i > 0 && hits_after - hits_before != 32'(LONE_EARLY[i]))
        fail($sformatf("lone head %0d on lane %0d (toa 0x%08h): %0d hits popped within 45 cycles, expected %0d", i,
                       LONE_LANE[i], release_hits[i].toa, hits_after - hits_before, LONE_EARLY[i]));
    end
    note($sformatf("lone heads: %0d releases checked", release_hits.size() - 1));
  endtask

  // ---------------------------------------------------------------------
  // Tile-map forwarding

  task automatic test_forward();
    tb_epoch ep;
    tb_epoch flowing;
    longint key;
    real at;
    int place;
    int filler;
    int tx;
    int ty;
    int ux;
    int label;

    identify();
    set_flush_cycles(512);
    ep = new("forwarding");
    key = 64'h0001_0000;
    at = 0.0;
    place = 0;
    for (int d = 1; d <= 4; d++) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        // T is tile (4k, r) and U is tile (4k + 2, r), the two halves of one bank word
        tx = 32 * (place % 14) + 2;
        ty = 8 * (2 * (place / 14) + 4) + 2;
        ux = tx + 16;
        filler = new_label();
        add_filler(ep, 470, 470, key, 160, at, filler);
        label = new_label();
        case (pattern)
          0: begin
            forward_hit(ep, tx, ty, 60, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 1, ty, 70, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 1, ty + 1, 300, key, at, label);
          end
          1: begin
            forward_hit(ep, tx, ty, 60, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, ux, ty, 65, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 1, ty, 300, key, at, label);
            add_filler(ep, 470, 470, key, 1, at, filler);
            forward_hit(ep, ux + 1, ty, 310, key, at, label);
          end
          2: begin
            forward_hit(ep, ux, ty, 60, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx, ty, 65, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, ux + 1, ty, 300, key, at, label);
            add_filler(ep, 470, 470, key, 1, at, filler);
            forward_hit(ep, tx + 1, ty, 310, key, at, label);
          end
          3: begin
            // into the next tile through the neighbour entry
            forward_hit(ep, tx + 5, ty, 60, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 6, ty, 65, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 7, ty, 300, key, at, label);
          end
          default: begin
            forward_hit(ep, tx, ty, 60, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, ux, ty, 65, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 1, ty + 1, 70, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, ux + 1, ty + 1, 75, key, at, label);
            add_filler(ep, 470, 470, key, d - 1, at, filler);
            forward_hit(ep, tx + 2, ty + 1, 300, key, at, label);
          end
        endcase
        add_filler(ep, 470, 470, key, 20, at, filler);
        key = key + 300;
        at = at + 300.0;
        place++;
      end
    end
    epochs.push_back(ep);

    flowing = new("clears against flowing reads");
    flowing.mark(MARK_CORE_RESET, 0.0, real'(CORE_RESET_CYCLES) * period_ns);
    add_flowing_clears(flowing, 50, 64'h0008_0000);
    epochs.push_back(flowing);

    fill_lut_random();
    run_model();
    load_lut(1'b0);
    launch_epoch(ep);
    settle();
    run_flowing_clears(flowing);
  endtask

  // Pairs of six-hit tracks in the tiles (4k + 1, r) and (4k + 2, r). The second track's first hit
  // closes the first track, and its later hits read the first track's tile as their horizontal
  // neighbour while that tile's clear is due, so every pair offers a clear against a read in flight.
  function automatic void add_flowing_clears(tb_epoch ep, int pairs, longint key);
    real at;
    int lane;
    int row;
    int column;
    int label;
    at = 500.0;
    lane = 0;
    for (int p = 0; p < pairs; p++) begin
      row = 8 * (2 + 4 * ((p / 16) % 16)) + 5;
      for (int track = 0; track < 2; track++) begin
        column = 8 * (4 * (p % 16) + 1 + track) + 1;
        label = new_label();
        for (int i = 0; i < 6; i++) begin
          void'(ep.add(column, row, 30 + 10 * i, key + i, lane, at, label));
          lane = 1 - lane;
          at = at + 5.0;
        end
        key = key + 300;
      end
    end
  endfunction

  // The hits wait in both lanes during the map clear that follows the core reset. The merge then
  // pops one a cycle, and a clear that meets a read must wait instead of the read, so HITS must grow
  // by one every core cycle of the drain.
  task automatic run_flowing_clears(tb_epoch ep);
    bit [31:0] hits_start;
    bit [31:0] hits_end;
    longint cycle_start;
    longint cycle_end;
    int popped;
    int cycles;
    launch_epoch(ep);
    wait_until(ep.base_ns + ep.marks[0].length_ns + 20.0);
    set_flush_cycles(512);
    wait_map_clear();

    // count the pops over 400 cycles of the drain
    read_register(REG_HITS, hits_start);
    cycle_start = cycle;
    wait_ns(400.0 * period_ns);
    read_register(REG_HITS, hits_end);
    cycle_end = cycle;
    popped = hits_end - hits_start;
    cycles = cycle_end - cycle_start;
    note($sformatf("%s: %0d hits popped in %0d cycles, from hit %0d of %0d", ep.name, popped, cycles, hits_start, ep.hits.size()));
    if (hits_end >= ep.hits.size()) fail($sformatf("%s: the backlog ran out inside the window", ep.name));

    // Each read can sample HITS up to two aclk cycles from where it returns, so four cycles are allowed.
    if (popped + 4 < cycles) fail($sformatf("%s: the ingest took %0d hits in %0d cycles, not one a cycle", ep.name, popped, cycles));
  endtask

  function automatic void forward_hit(tb_epoch ep, int column, int row, int tot, ref longint key, ref real at, input int label);
    key++;
    void'(ep.add(column, row, tot, key, int'(key % 2), at, label));
    at = at + 5.0;
  endfunction

  // ---------------------------------------------------------------------
  // Back-pressure: a full output FIFO stalls the ingest past FLUSH_CYCLES

  task automatic test_backpressure();
    tb_epoch full;
    tb_epoch trickle;
    tb_epoch crowded;
    tb_epoch toggling;
    tb_rate_source source;
    tb_track t;
    real phases[$];
    int duty[$];
    int count;
    int column;
    int row;
    longint key;
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] status;
    bit [31:0] stall_count;

    identify();
    set_flush_cycles(256);

    full = new("full output");
    full.window = 40;
    count = 256 + num_engines + 64;
    key = 64'h0000_3000;
    for (int k = 0; k < count; k++) begin
      grid_spot(k, column, row);
      t = new();
      t.label = new_label();
      for (int i = 0; i < 4; i++) t.add(column + i, row + (i / 2), 30 + 20 * i, 10 * i);
      for (int i = 0; i < 4; i++) begin
        void'(full.add(t.columns[i], t.rows[i], t.tots[i], key + 20 * k + t.offsets[i], (k + i) % 2,
                       real'(20 * k + t.offsets[i]) * 3.33, t.label));
      end
    end
    epochs.push_back(full);

    // Every engine holds its event in its output register while other engines finish lookups, because
    // the output FIFO is full and ev_ready lets one event out now and then.
    trickle = new("held events");
    key = 64'h0040_0000;
    for (int k = 0; k < 256 + 2 * num_engines + 180; k++) begin
      void'(trickle.add(8 + 16 * (k % 31), 8 + 16 * ((k / 31) % 31), 20 + k % 300, key, k % 2, 10.0 * real'(k), new_label()));
      key = key + 300;
    end
    epochs.push_back(trickle);

    toggling = new("random ready");
    toggling.window = 256;
    source = new(rng, 64'h0050_0000);
    phases = '{20000.0};
    duty = '{60};
    source.fill(toggling, 0.0, phases, duty);
    epochs.push_back(toggling);

    // Tracks crowd most of the sensor and stay open for a long window, so that every engine is open
    // most of the time: early closes, waits for closing engines, neighbour joins and tile claims all
    // run under load, with a random ev_ready. A new track then waits for a whole close, so the offered
    // rate is kept low enough that the lane FIFOs never drop.
    crowded = new("crowded");
    crowded.window = 40000;
    source = new(rng, 64'h7FFF_8000);
    source.region = 448;
    source.min_pixels = 2;
    source.max_pixels = 18;
    source.repeat_percent = 60;
    source.flat_deposit = 1'b1;
    phases = '{40000.0};
    duty = '{10};
    source.fill(crowded, 0.0, phases, duty);
    epochs.push_back(crowded);

    fill_lut_random();
    run_model();
    load_lut(1'b0);

    ready_mode = READY_LOW;
    launch_epoch(full);
    wait_lanes_sent();
    #(2000.0);
    read_register(REG_HITS, hits_before);
    #(real'(4 * flush_cycles_value) * period_ns);
    read_register(REG_HITS, hits_after);
    read_register(REG_STATUS, status);
    note($sformatf("output full: %0d of %0d hits taken, STATUS 0x%08h, %0d events out", hits_after, full.hits.size(), status, received.size()));
    if (hits_after != hits_before) fail("the ingest kept taking hits with the output full");
    if (hits_after >= full.hits.size()) fail("the ingest never stalled on the full output");
    if (status[11:8] + status[19:16] != num_engines) fail($sformatf("STATUS 0x%08h in the stall: an engine is free", status));
    if (received.size() != 0) fail("events left with ev_ready low");
    check_stalls("output full", stall_count, 1'b1);
    note($sformatf("output full: OUT_STALLS %0d while the framer holds the output", stall_count));
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    settle();

    ready_mode = READY_LOW;
    launch_epoch(trickle);
    wait_lanes_sent();
    #(3000.0);
    read_register(REG_STATUS, status);
    if (status[19:16] != num_engines) fail($sformatf("STATUS 0x%08h with the output full: expected every engine closing", status));
    ready_percent = 4;
    ready_mode = READY_RANDOM;
    #(40000.0);
    ready_percent = 60;
    settle();

    ready_percent = 50;
    launch_epoch(toggling);
    settle();

    ready_percent = 70;
    launch_epoch(crowded);
  endtask

  // ---------------------------------------------------------------------
  // Output stall counter

  // 64 counts below the wrap, so that a stall of the held event carries the counter through 2^32
  localparam bit [31:0] WRAP_PRESET = 32'hFFFF_FFC0;
  localparam int LONG_STALL_CYCLES = 3000;
  localparam int SINGLE_STALLS_WANTED = 50;

  // Hold the next event at the port for exactly a number of cycles, then take it
  // ev_ready is loaded on the core edge, so a change of ready_mode takes effect on the next edge. The
  // first wait ends after the edge that raised ev_valid, and the later ones step past their edge.
  task automatic hold_event(int cycles, string what);
    longint held_from;
    ready_mode = READY_LOW;
    wait (ev_valid === 1'b1);
    held_from = stalls.cycles;
    if (cycles > 1) begin
      repeat (cycles - 1) @(posedge core_clk);
      #(period_ns / 4.0);
    end
    ready_mode = READY_HIGH;
    repeat (2) @(posedge core_clk);
    #(period_ns / 4.0);
    if (stalls.cycles - held_from != cycles) fail($sformatf("%s: the port showed %0d stall cycles, %0d were set up", what, stalls.cycles - held_from, cycles));
  endtask

  // events written to the output FIFO and not yet taken at the port
  task automatic events_in_output(output int count);
    bit [31:0] written;
    read_register(REG_EVENTS, written);
    count = int'(written) - (received.size() - received_at_core_reset);
  endtask

  // Read OUT_STALLS while the held event stalls, at a different phase against aclk each time
  task automatic reads_while_counting(int reads, string what, output int across_wrap);
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] first;
    bit [31:0] last;
    across_wrap = 0;
    for (int k = 0; k < reads; k++) begin
      repeat (k % 3) @(posedge core_clk);
      first = stalls.expected();
      check_stalls($sformatf("%s, read %0d", what, k), value, 1'b1);
      last = stalls.expected();
      if (last < first) across_wrap++;
      if (k > 0 && value == previous) fail($sformatf("%s: OUT_STALLS stayed at %0d between two reads", what, value));
      previous = value;
    end
    note($sformatf("%s: %0d reads while counting, the last %0d", what, reads, value));
  endtask

  function automatic tb_epoch single_tracks(string name, int count, longint key);
    tb_epoch ep;
    int column;
    int row;
    ep = new(name);
    for (int k = 0; k < count; k++) begin
      grid_spot(k, column, row);
      void'(ep.add(column, row, 40 + 3 * k, key + 600 * k, k % 2, 30.0 * real'(k), new_label()));
    end
    return ep;
  endfunction

  task automatic test_stalls();
    tb_epoch quiet;
    tb_epoch single;
    tb_epoch alone;
    tb_epoch crowd;
    tb_epoch toggled;
    tb_epoch held;
    tb_epoch after;
    tb_epoch wrapped;
    tb_rate_source source;
    tb_track t;
    real phases[$];
    int duty[$];
    int column;
    int row;
    int count;
    int in_output;
    int across_wrap;
    longint key;
    longint held_from;
    bit [31:0] value;
    bit [31:0] hits_before;
    bit [31:0] hits_after;

    identify();
    set_flush_cycles(256);
    check_stalls("at the start", value);

    quiet = single_tracks("no stall", 24, 64'h0001_0000);
    single = single_tracks("single stall", 1, 64'h0002_0000);
    alone = new("held alone");
    t = line_track(200, 200, 1, 0, 3, 50);
    void'(add_track(alone, t, 64'h0003_0000, 2, 0.0, 20.0));

    // enough tracks to fill the output FIFO and every engine, as in the back-pressure run
    crowd = new("full output");
    crowd.window = 40;
    count = 256 + num_engines + 64;
    key = 64'h0004_0000;
    for (int k = 0; k < count; k++) begin
      int label;
      grid_spot(k, column, row);
      label = new_label();
      for (int i = 0; i < 4; i++) void'(crowd.add(column + i, row + i / 2, 30 + 20 * i, key + 20 * k + 10 * i, (k + i) % 2, real'(20 * k + 10 * i) * 3.33, label));
    end

    toggled = new("random ready");
    source = new(rng, 64'h0010_0000);
    phases = '{10000.0};
    duty = '{50};
    source.fill(toggled, 0.0, phases, duty);

    epochs.push_back(quiet);
    epochs.push_back(single);
    epochs.push_back(alone);
    epochs.push_back(crowd);
    epochs.push_back(toggled);
    fill_lut_random();
    run_model();
    load_lut(1'b0);

    // no stall with ev_ready high
    ready_mode = READY_HIGH;
    launch_epoch(quiet);
    settle();
    check_stalls("no stall", value);
    if (stalls.total != 0) fail($sformatf("no stall: the port showed %0d stall cycles with ev_ready high", stalls.total));

    // one stall cycle
    launch_epoch(single);
    hold_event(1, "single stall");
    settle();
    check_stalls("single stall", value);
    if (stalls.expected() != 1) fail($sformatf("single stall: the port showed %0d stall cycles in all, expected 1", stalls.expected()));

    // a long stall of an event that is alone in the output
    ready_mode = READY_LOW;
    launch_epoch(alone);
    wait (ev_valid === 1'b1);
    events_in_output(in_output);
    if (in_output != 1) fail($sformatf("held alone: %0d events in the output, expected 1", in_output));
    held_from = stalls.cycles;
    reads_while_counting(6, "held alone", across_wrap);
    repeat (LONG_STALL_CYCLES) @(posedge core_clk);
    #(period_ns / 4.0);
    ready_mode = READY_HIGH;
    settle();
    check_stalls("after the long stall of a lone event", value);
    note($sformatf("held alone: %0d stall cycles, OUT_STALLS %0d", stalls.cycles - held_from, value));

    // stalls with the output FIFO full and the ingest waiting for it
    ready_mode = READY_LOW;
    launch_epoch(crowd);
    wait_lanes_sent();
    #(2000.0);
    read_register(REG_HITS, hits_before);
    #(real'(4 * flush_cycles_value) * period_ns);
    read_register(REG_HITS, hits_after);
    events_in_output(in_output);
    note($sformatf("full output: %0d events in the output, HITS %0d and %0d", in_output, hits_before, hits_after));
    if (in_output < 256) fail($sformatf("full output: only %0d events in the output FIFO", in_output));
    if (hits_after != hits_before) fail("full output: the ingest kept taking hits");
    reads_while_counting(6, "full output", across_wrap);
    ready_percent = 30;
    ready_mode = READY_RANDOM;
    settle();
    check_stalls("after the full output drained", value);

    // many short stalls under a random ready
    ready_percent = 50;
    launch_epoch(toggled);
    settle();
    ready_mode = READY_HIGH;
    check_stalls("random ready", value);
    note($sformatf("stalls before the reset: %0d cycles, the longest %0d, %0d single", stalls.total, stalls.longest, stalls.single_stalls));
    if (stalls.single_stalls < SINGLE_STALLS_WANTED) fail($sformatf("only %0d single stall cycles, at least %0d wanted", stalls.single_stalls, SINGLE_STALLS_WANTED));
    if (stalls.longest < LONG_STALL_CYCLES) fail($sformatf("the longest stall took %0d cycles, at least %0d wanted", stalls.longest, LONG_STALL_CYCLES));
    compare_events();
    received_at_core_reset = received_at_core_reset - received.size();
    received.delete();
    received_ns.delete();
    model.events.delete();

    // A core reset while an event stalls clears the count, and the first access after it reads 0.
    // The events that the reset drops are not judged.
    held = single_tracks("held at reset", 3, 64'h0020_0000);
    epochs.delete();
    epochs.push_back(held);
    run_model();
    load_lut(1'b0);
    ready_mode = READY_LOW;
    launch_epoch(held);
    wait_lanes_sent();
    #(real'(2 * flush_cycles_value) * period_ns);
    events_in_output(in_output);
    if (in_output != 3) fail($sformatf("held at reset: %0d events in the output, expected 3", in_output));
    reads_while_counting(2, "held at reset", across_wrap);
    #(0.37);
    pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
    check_stalls("first access after a core reset", value);
    if (stalls.expected() != 0) fail("first access after a core reset: the port showed a stall after the reset");
    note($sformatf("first access after a core reset: OUT_STALLS %0d", value));
    ready_mode = READY_HIGH;
    received.delete();
    received_ns.delete();
    received_at_core_reset = 0;
    epochs.delete();

    // the count starts again from 0
    identify();
    set_flush_cycles(256);
    after = single_tracks("after the reset", 4, 64'h0030_0000);
    wrapped = single_tracks("through the wrap", 2, 64'h0040_0000);
    epochs.push_back(after);
    epochs.push_back(wrapped);
    fill_lut_random();
    run_model();
    load_lut(1'b0);
    launch_epoch(after);
    hold_event(37, "after the reset");
    settle();
    check_stalls("after the reset", value);
    if (stalls.expected() != 37) fail($sformatf("after the reset: the port showed %0d stall cycles, expected 37", stalls.expected()));

    // The wrap needs the counter near 2^32, which only a run with the preset module reaches.
    if ($test$plusargs("wrap")) begin
      if (ev_valid !== 1'b0) fail("wrap: an event is still at the port");
      wrap_preset = WRAP_PRESET;
      wrap_request = 1'b1;
      for (int k = 0; k < 100 && !wrap_done; k++) #(10.0);
      if (!wrap_done) fatal("+wrap given, but nothing set the counter");
      stalls.preset(WRAP_PRESET);
      check_stalls("wrap preset", value);
      ready_mode = READY_LOW;
      launch_epoch(wrapped);
      wait (ev_valid === 1'b1);
      reads_while_counting(8, "through the wrap", across_wrap);
      if (across_wrap == 0) fail("wrap: no read was on its way while the counter passed 2^32");
      ready_mode = READY_HIGH;
      settle();
      check_stalls("after the wrap", value);
      if (value >= WRAP_PRESET) fail($sformatf("wrap: OUT_STALLS reads 0x%08h, expected past 2^32", value));
      note($sformatf("wrap: OUT_STALLS went from 0x%08h to 0x%08h, %0d reads on their way across 2^32", WRAP_PRESET, value, across_wrap));
    end else begin
      note("wrap not run: it needs +wrap and the preset module");
      launch_epoch(wrapped);
    end
  endtask

  // ---------------------------------------------------------------------
  // Control port

  task automatic check_field(bit [15:0] address, bit [31:0] mask, bit [31:0] reset_value, string name);
    int response;
    write_register(address, 32'hFFFF_FFFF);
    expect_register(address, mask, 32'hFFFF_FFFF, {name, " all ones"});
    write_register(address, 32'h0);
    expect_register(address, 32'h0, 32'hFFFF_FFFF, {name, " zero"});
    write_register(address, 32'h1122_3344);
    axi_write(address, 32'hAABB_CCDD, 4'b0101, response);
    if (response != RESP_OKAY) fail({name, " strobed write response"});
    expect_register(address, 32'h11BB_33DD & mask, 32'hFFFF_FFFF, {name, " strobes 0101"});
    axi_write(address, 32'h5566_7788, 4'b1010, response);
    expect_register(address, 32'h55BB_77DD & mask, 32'hFFFF_FFFF, {name, " strobes 1010"});
    write_register(address, reset_value);
  endtask

  // a write and a read presented on the same edge: the write goes first
  task automatic write_and_read(bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit write_done;
    bit read_done;
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit address_now;
    bit data_now;
    bit read_address_now;
    bit write_now;
    bit read_now;
    axi_lock();
    axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    for (int waited = 0; waited < 2000 && !(write_done && read_done); waited++) begin
      @(aclk_sample);
      address_now = !address_done && s_axi_awready === 1'b1;
      data_now = !data_done && s_axi_wready === 1'b1;
      read_address_now = !read_address_done && s_axi_arready === 1'b1;
      write_now = !write_done && address_done && data_done && s_axi_bvalid === 1'b1;
      read_now = !read_done && read_address_done && s_axi_rvalid === 1'b1;
      if (read_now) read_data = s_axi_rdata;
      @(negedge aclk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (read_address_now) begin
        read_address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (write_now) begin
        write_done = 1'b1;
        s_axi_bready = 1'b0;
      end
      if (read_now) begin
        read_done = 1'b1;
        s_axi_rready = 1'b0;
      end
    end
    if (!(write_done && read_done)) fatal("write and read together did not both finish");
    axi_unlock();
  endtask

  // a write whose address, data and response handshakes start some aclk cycles apart
  task automatic axi_write_staggered(bit [15:0] address, bit [31:0] data, int address_delay, int data_delay,
                                     int response_delay, output int response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    axi_lock();
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    response = RESP_ABORTED;
    address_done = 1'b0;
    data_done = 1'b0;
    for (int cycle_count = 0; cycle_count < 2000; cycle_count++) begin
      if (cycle_count == address_delay) s_axi_awvalid = 1'b1;
      if (cycle_count == data_delay) s_axi_wvalid = 1'b1;
      if (cycle_count == response_delay) s_axi_bready = 1'b1;
      @(aclk_sample);
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      response_now = address_done && data_done && s_axi_bready && s_axi_bvalid === 1'b1;
      if (response_now) response = int'(s_axi_bresp);
      @(negedge aclk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_now) break;
    end
    if (response == RESP_ABORTED) fatal($sformatf("staggered write to 0x%04h did not finish", address));
    axi_drop();
    axi_unlock();
  endtask

  // a read whose data is taken some aclk cycles after it is offered
  task automatic axi_read_late(bit [15:0] address, int ready_delay, output bit [31:0] data, output int response);
    bit address_done;
    bit address_now;
    bit response_now;
    int offered;
    axi_lock();
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    address_done = 1'b0;
    offered = 0;
    response = RESP_ABORTED;
    for (int cycle_count = 0; cycle_count < 2000; cycle_count++) begin
      @(aclk_sample);
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      response_now = s_axi_rready && s_axi_rvalid === 1'b1;
      if (response_now) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
      end
      @(negedge aclk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (response_now) break;
      if (address_done && s_axi_rvalid === 1'b1) begin
        offered++;
        if (offered > ready_delay) s_axi_rready = 1'b1;
      end
    end
    if (response == RESP_ABORTED) fatal($sformatf("late read of 0x%04h did not finish", address));
    axi_drop();
    axi_unlock();
  endtask

  // one table read from a falling aclk edge, in aclk cycles to its response
  task automatic table_read_cycles(int word, output int cycles, output bit [31:0] value);
    int response;
    real start;
    @(negedge aclk);
    start = $realtime;
    axi_read(LUT_BASE + 16'(word * 4), value, response);
    if (response != RESP_OKAY) fail($sformatf("table read of word %0d: response %0d", word, response));
    cycles = int'(($realtime - start) / (2.0 * period_ns));
  endtask

  task automatic test_control();
    tb_epoch busy;
    tb_epoch held_open;
    tb_epoch contended;
    tee_hit far_hits[$];
    int idle_cycles;
    int cycles;
    int allowed;
    int longest;
    tb_epoch flushed;
    tb_epoch access_track;
    tb_epoch closures[$];
    tb_epoch thresholds;
    tb_rate_source source;
    tb_track t;
    tb_track held[$];
    real phases[$];
    int duty[$];
    bit [31:0] value;
    bit [31:0] status;
    bit [15:0] missing[$];
    int response;
    longint key;
    real at;
    int column;
    int row;
    int word;
    real handshake_ns;

    // the map clear runs right after the core reset
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS 0x%08h right after reset: map clear not running", status));
    identify();

    // reset values
    expect_register(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reset");
    expect_register(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS idle");
    expect_register(REG_WINDOW, 256, 32'hFFFF_FFFF, "WINDOW reset");
    expect_register(REG_MERGE_HOLD, 32, 32'hFFFF_FFFF, "MERGE_HOLD reset");
    expect_register(REG_FLUSH_CYCLES, 4096, 32'hFFFF_FFFF, "FLUSH_CYCLES reset");
    expect_register(REG_BIN_TH0, 64, 32'hFFFF_FFFF, "BIN_TH0 reset");
    expect_register(REG_BIN_TH1, 256, 32'hFFFF_FFFF, "BIN_TH1 reset");
    expect_register(REG_BIN_TH2, 1024, 32'hFFFF_FFFF, "BIN_TH2 reset");
    expect_register(REG_LANE0_DROPS, 0, 32'hFFFF_FFFF, "LANE0_DROPS reset");
    expect_register(REG_LANE1_DROPS, 0, 32'hFFFF_FFFF, "LANE1_DROPS reset");
    expect_register(REG_HITS, 0, 32'hFFFF_FFFF, "HITS reset");
    expect_register(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS reset");
    expect_register(REG_OUT_STALLS, 0, 32'hFFFF_FFFF, "OUT_STALLS reset");

    // read and write, with byte strobes
    check_field(REG_WINDOW, 32'hFFFF_FFFF, 256, "WINDOW");
    check_field(REG_MERGE_HOLD, 32'h0000_00FF, 32, "MERGE_HOLD");
    check_field(REG_FLUSH_CYCLES, 32'h0000_FFFF, 4096, "FLUSH_CYCLES");
    check_field(REG_BIN_TH0, 32'h000F_FFFF, 64, "BIN_TH0");
    check_field(REG_BIN_TH1, 32'h000F_FFFF, 256, "BIN_TH1");
    check_field(REG_BIN_TH2, 32'h000F_FFFF, 1024, "BIN_TH2");

    // read-only registers keep their values, CONTROL reads 0
    axi_write(REG_ID, 32'h0, 4'hF, response);
    expect_register(REG_ID, {ID_PREFIX, 8'(num_engines)}, 32'hFFFF_FFFF, "ID after a write");
    for (int i = 0; i < 6; i++) begin
      bit [15:0] address;
      address = i == 0 ? REG_STATUS : i == 1 ? REG_LANE0_DROPS : i == 2 ? REG_LANE1_DROPS : i == 3 ? REG_HITS : i == 4 ? REG_EVENTS : REG_OUT_STALLS;
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      expect_register(address, 0, 32'hFFFF_FFFF, "read-only register after a write");
    end
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reads 0");

    // unlisted addresses
    missing = '{16'h000C, 16'h0028, 16'h002C, 16'h0044, 16'h0048, 16'h0100, 16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC};
    foreach (missing[i]) begin
      axi_read(missing[i], value, response);
      if (response != RESP_DECERR || value != 0) fail($sformatf("read of 0x%04h: response %0d data 0x%08h, expected DECERR and 0", missing[i], response, value));
      axi_write(missing[i], 32'hDEAD_BEEF, 4'hF, response);
      if (response != RESP_DECERR) fail($sformatf("write to 0x%04h: response %0d, expected DECERR", missing[i], response));
    end
    note("register map checked");
    set_flush_cycles(2048);

    write_and_read(REG_WINDOW, 32'h0000_0123, value);
    if (value != 32'h0000_0123) fail($sformatf("write and read together: read 0x%08h, the write goes first", value));

    // address before data, data before address, and slow response takers
    for (int k = 0; k < 8; k++) begin
      axi_write_staggered(REG_WINDOW, 32'(200 + k), k % 4, (k * 3) % 5, k, response);
      if (response != RESP_OKAY) fail($sformatf("staggered write %0d: response %0d", k, response));
      axi_read_late(REG_WINDOW, k, value, response);
      if (response != RESP_OKAY || value != 32'(200 + k)) fail($sformatf("late read %0d: response %0d data %0d", k, response, value));
      axi_write_staggered(LUT_BASE + 16'(8 * k), 32'hA5A5_0000 + 32'(k), (k * 3) % 5, k % 4, 2 * k, response);
      if (response != RESP_OKAY) fail($sformatf("staggered table write %0d: response %0d", k, response));
      axi_read_late(LUT_BASE + 16'(8 * k), 2 * k, value, response);
      if (response != RESP_OKAY || value != 32'hA5A5_0000 + 32'(k)) fail($sformatf("late table read %0d: response %0d data 0x%08h", k, response, value));
      axi_read_late(16'h0044 + 16'(4 * k), k, value, response);
      if (response != RESP_DECERR || value != 0) fail($sformatf("late read of an unlisted address: response %0d data 0x%08h", response, value));
    end
    set_window(256);

    // traffic while the table is read back and rewritten
    busy = new("table traffic");
    source = new(rng, 64'h0001_0000);
    phases = '{30000.0};
    duty = '{40};
    source.fill(busy, 0.0, phases, duty);
    epochs.push_back(busy);

    // one open track, so that the ingest gates stay open while the idle reference is taken
    held_open = new("open track for the idle reference");
    void'(held_open.add(400, 60, 80, 64'h0070_0000, 1, 0.0, new_label()));
    epochs.push_back(held_open);

    // Every engine closes at one far hit and asks for the table at once, while a table read comes in
    // one core cycle later each round. The far hit's partner on lane 1 lets it leave the merge at once.
    contended = new("table reads against lookups");
    key = 64'h0080_0000;
    at = 0.0;
    t = one_pixel(470, 20, 80);
    at = add_track(contended, t, key, 0, at, 10.0);
    for (int round = 0; round < LOOKUP_ROUNDS; round++) begin
      for (int k = 0; k < num_engines - 1; k++) begin
        grid_spot(k + 20 * (round % 2), column, row);
        t = one_pixel(column, row, 40 + 7 * k);
        at = add_track(contended, t, key + 2 + k, k % 2, at, 10.0);
      end
      key = key + 64'h200;
      at = at + 400.0;
      far_hits.push_back(contended.add(470, 20 + 12 * (round % 40), 80, key, 0, at, new_label()));
      void'(contended.add(470, 20 + 12 * (round % 40), 30, key + 1, 1, at, label_count));
      at = at + 1200.0;
    end
    epochs.push_back(contended);

    // register and table accesses after closures of the ingest gates of odd and even length
    key = 64'h00C0_0000;
    access_track = idle_track("open track for the access times", 3, 1, 0, key);
    epochs.push_back(access_track);
    for (int k = 0; k < 8 * ACCESS_KINDS; k++) begin
      key = key + 64'h1000;
      closures.push_back(idle_track($sformatf("closure %0d", k), 40 + k, 1, k % 2, key));
      epochs.push_back(closures[k]);
    end

    // FLUSH closes the open tracks, so that later hits inside their window start new tracks
    flushed = new("flush command");
    key = 64'h0100_0000;
    at = 0.0;
    for (int k = 0; k < 4; k++) begin
      grid_spot(k, column, row);
      t = line_track(column, row, 1, 0, 3, 40);
      held.push_back(t);
      at = add_track(flushed, t, key + 3 * k, k % 2, at, 20.0);
    end
    flushed.mark(MARK_FLUSH, at + 2000.0, 0.0);
    at = at + 4000.0;
    foreach (held[k]) begin
      t = line_track(held[k].columns[2] + 1, held[k].rows[2], 1, 0, 2, 70);
      at = add_track(flushed, t, key + 40 + 3 * k, k % 2, at, 20.0);
    end
    epochs.push_back(flushed);

    // energy bins at their thresholds, and saturated deposits
    thresholds = new("thresholds");
    thresholds.bin_th[0] = 100;
    thresholds.bin_th[1] = 300;
    thresholds.bin_th[2] = 1048575;
    key = 64'h0200_0000;
    at = 0.0;
    for (int i = 0; i < 4; i++) begin
      int tot;
      tot = i == 0 ? 99 : i == 1 ? 100 : i == 2 ? 299 : 300;
      t = one_pixel(100 + 40 * i, 100, tot);
      at = add_track(thresholds, t, key, i % 2, at, 20.0);
      key = key + 300;
    end
    t = new();
    t.label = new_label();
    for (int p = 0; p < 20; p++) for (int r = 0; r < 4; r++) t.add(200 + p, 300, 16383, 4 * p + r);
    at = add_track(thresholds, t, key, 2, at, 10.0);
    key = key + 400;
    t = new();
    t.label = new_label();
    t.add(300, 400, 16000, 0);
    t.add(301, 400, 14000, 1);
    t.add(302, 400, 100, 2);
    t.add(303, 400, 100, 3);
    t.add(304, 400, 16383, 4);
    for (int r = 0; r < 4; r++) t.add(304, 400, 16383, 5 + r);
    t.add(300, 400, 14000, 9);
    t.add(300, 400, 14000, 10);
    at = add_track(thresholds, t, key, 2, at, 10.0);
    epochs.push_back(thresholds);

    fill_lut_random();
    run_model();
    load_lut(1'b1);
    check_lut(0, 1023, "table after the load");

    launch_epoch(busy);
    check_lut(1024, 2047, "table during traffic");
    for (int k = 0; k < 200; k++) begin
      word = rng.below(2048);
      load_lut_word(word);
      check_lut(word, word, "table rewrite in traffic");
    end
    settle();

    // A table read waits at most one grant for each engine, so under any lookups it takes at most
    // NUM_ENGINES core cycles, rounded up to whole aclk cycles, longer than in an idle block. Take the
    // idle reference while an open track holds the ingest gates open, as the lookups below do, because
    // a read that has to wake the gates takes one core cycle more.
    set_flush_cycles(60000);
    launch_epoch(held_open);
    wait_until(held_open.base_ns + held_open.last_release_ns + 1000.0);
    read_register(REG_STATUS, status);
    if (status[11:8] != 1) fail($sformatf("STATUS 0x%08h with the reference track open: expected 1 open engine", status));
    table_read_cycles(5, idle_cycles, value);
    for (int k = 0; k < 3; k++) begin
      table_read_cycles(5, cycles, value);
      if (cycles != idle_cycles) fail($sformatf("idle table reads took %0d and %0d aclk cycles", idle_cycles, cycles));
    end
    set_flush_cycles(2048);
    settle();

    // with every track closed the gates close, and a read that wakes them takes at most one aclk cycle more
    for (int k = 0; k < 3; k++) begin
      table_read_cycles(5, cycles, value);
      if (cycles < idle_cycles || cycles > idle_cycles + 1)
        fail($sformatf("table read in a closed block took %0d aclk cycles, %0d with the gates open", cycles, idle_cycles));
    end
    note($sformatf("idle table reads: %0d aclk cycles with the gates open, %0d with them closed", idle_cycles, cycles));
    allowed = (num_engines + 1) / 2;
    launch_epoch(contended);
    longest = 0;
    foreach (far_hits[round]) begin
      real pin;
      foreach (contended.hits[i]) if (contended.hits[i] == far_hits[round]) pin = contended.pins[i];
      wait_until(pin + 40.0 + period_ns * real'(round));
      word = 2 * (round % 1024) + 1;
      table_read_cycles(word, cycles, value);
      if (value !== lut_word[word]) fail($sformatf("table read %0d against lookups: 0x%08h, expected 0x%08h", round, value, lut_word[word]));
      if (cycles - idle_cycles > allowed)
        fail($sformatf("table read %0d against lookups took %0d aclk cycles, %0d more than idle, at most %0d allowed", round, cycles, cycles - idle_cycles, allowed));
      if (cycles - idle_cycles > longest) longest = cycles - idle_cycles;
    end
    note($sformatf("table reads against lookups: at most %0d aclk cycles over the idle %0d, %0d allowed", longest, idle_cycles, allowed));
    if (longest < allowed - 1) fail($sformatf("table reads against lookups waited at most %0d aclk cycles: the rounds missed the lookups", longest));
    settle();

    check_gate_probes();
    scratch_word = free_table_word();
    scratch_register = 32'd1024;
    measure_access_times(access_track);
    accesses_after_closures(closures, "control");
    write_register(REG_BIN_TH2, 1024);
    set_flush_cycles(2048);

    // Hold off the idle flush, so that only the command can close the tracks in time.
    set_flush_cycles(60000);
    launch_epoch(flushed);
    wait_until(flushed.base_ns + flushed.marks[0].at_ns - 800.0);
    read_register(REG_STATUS, status);
    if (status[11:8] != flushed.marks[0].open_before) fail($sformatf("STATUS 0x%08h before FLUSH: expected %0d open engines", status, flushed.marks[0].open_before));
    wait_until(flushed.base_ns + flushed.marks[0].at_ns + 1500.0);
    if (received.size() - flushed.received_at_launch != flushed.marks[0].open_before)
      fail($sformatf("FLUSH: %0d events within 1.5 us of the write, expected %0d", received.size() - flushed.received_at_launch,
                     flushed.marks[0].open_before));
    else note($sformatf("FLUSH: %0d events within 1.5 us of the write", flushed.marks[0].open_before));
    set_flush_cycles(2048);
    settle();

    launch_epoch(thresholds);
    settle();
    set_flush_cycles(4096);
    write_register(REG_BIN_TH0, 64);
    write_register(REG_BIN_TH1, 256);
    write_register(REG_BIN_TH2, 1024);
    compare_events();
    final_checks();
    received.delete();
    received_ns.delete();
    model.events.delete();
    received_at_core_reset = 0;
    hits_exact = 1'b0;

    // a table write waits for the end of a core reset, and then lands
    set_window(300);
    word = rng.below(2048);
    fork
      begin
        #(0.37);
        pulse_core_reset(60.0 * period_ns);
      end
    join_none
    #(10.0 * period_ns);
    model.set_lut(word >> 1, (word & 1) * 2, 16'h5A3C);
    model.set_lut(word >> 1, (word & 1) * 2 + 1, 16'hC3A5);
    axi_write(LUT_BASE + 16'(word * 4), lut_pair(word), 4'hF, response);
    handshake_ns = $realtime;
    if (response != RESP_OKAY) fail($sformatf("table write across a core reset: response %0d", response));
    if (handshake_ns < last_core_reset_end_ns) fail("table write finished inside the core reset");
    lut_word[word] = lut_pair(word);
    lut_loaded[word] = 1'b1;
    check_lut(word, word, "table write across a core reset");
    expect_register(REG_WINDOW, 256, 32'hFFFF_FFFF, "WINDOW after a core reset");
    expect_register(REG_HITS, 0, 32'hFFFF_FFFF, "HITS after a core reset");

    // an access outstanding when the core reset falls ends with SLVERR, or finished before it
    fork
      begin
        #(3.0 * period_ns + 0.41);
        pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
      end
    join_none
    axi_read(LUT_BASE + 16'(word * 4), value, response);
    if (!(response == RESP_SLVERR || (response == RESP_OKAY && value == lut_word[word])))
      fail($sformatf("read across a core reset: response %0d data 0x%08h", response, value));
    note($sformatf("read across a core reset: response %0d", response));

    // a write right behind it, still inside the core reset, must not be lost
    if (!core_rst_n) begin
      word = (word + 7) % 2048;
      model.set_lut(word >> 1, (word & 1) * 2, 16'h0F1E);
      model.set_lut(word >> 1, (word & 1) * 2 + 1, 16'h2D3C);
      axi_write(LUT_BASE + 16'(word * 4), lut_pair(word), 4'hF, response);
      note($sformatf("table write behind it: response %0d, core reset %s", response, core_rst_n ? "over" : "still low"));
      wait (core_rst_n === 1'b1);
      if (response == RESP_OKAY) begin
        lut_word[word] = lut_pair(word);
        lut_loaded[word] = 1'b1;
        check_lut(word, word, "table write with OKAY inside a core reset");
      end else if (response == RESP_SLVERR) begin
        load_lut_word(word);
      end else fail($sformatf("table write inside a core reset: response %0d", response));
    end
    wait (core_rst_n === 1'b1);

    // a table write that meets the start of a core reset either lands with OKAY or ends with SLVERR
    for (int phase = 0; phase < 50; phase++) begin
      real delay;
      // ten coarse steps over four aclk cycles, then forty fine ones over four core cycles
      delay = phase < 10 ? real'(phase) * 6.3 + 0.7 : real'(phase - 10) * 0.79 + 40.3;
      word = rng.below(2048);
      model.set_lut(word >> 1, (word & 1) * 2, 16'(phase * 4099 + 1));
      model.set_lut(word >> 1, (word & 1) * 2 + 1, 16'(phase * 7919 + 3));
      // the write is presented on the third falling aclk edge, six core cycles after the fork
      @(negedge aclk);
      fork
        begin
          #(delay);
          pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
        end
      join_none
      #(40.0);
      axi_write(LUT_BASE + 16'(word * 4), lut_pair(word), 4'hF, response);
      wait (core_rst_n === 1'b1);
      if (response == RESP_OKAY) begin
        lut_word[word] = lut_pair(word);
        lut_loaded[word] = 1'b1;
        check_lut(word, word, $sformatf("table write with OKAY at a core reset, phase %0d", phase));
      end else if (response == RESP_SLVERR) begin
        load_lut_word(word);
      end else fail($sformatf("table write at a core reset, phase %0d: response %0d", phase, response));
      note($sformatf("table write with the core reset %0.2f ns after it was presented: response %0d", delay - 6.0 * period_ns, response));
    end

    // table accesses in the first aclk cycle after a core reset
    fork
      begin
        #(0.53);
        pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns + 3.1);
      end
    join_none
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    axi_read(LUT_BASE + 16'(word * 4), value, response);
    if (response != RESP_OKAY || value != lut_word[word]) fail($sformatf("table read in the first cycle after a core reset: response %0d data 0x%08h", response, value));
    fork
      begin
        #(0.71);
        pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns + 5.3);
      end
    join_none
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    word = (word + 1) % 2048;
    axi_write(LUT_BASE + 16'(word * 4), 32'h1234_5678, 4'hF, response);
    if (response != RESP_OKAY) fail($sformatf("table write in the first cycle after a core reset: response %0d", response));
    lut_word[word] = 32'h1234_5678;
    lut_loaded[word] = 1'b1;
    check_lut(word, word, "table write in the first cycle after a core reset");
    wait_map_clear();
    set_flush_cycles(256);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // steady low-rate traffic on spots that never share a neighbourhood, toa from time
  function automatic void add_reset_traffic(tb_epoch ep, real until_ns, longint first_key);
    tb_track t;
    int pixels;
    int direction;
    int column;
    int row;
    longint key;
    real at;
    at = 0.0;
    for (int k = 0; at < until_ns; k++) begin
      grid_spot(k, column, row);
      pixels = rng.range(3, 5);
      direction = rng.below(8);
      t = random_walk(rng, pixels, column, row, direction, new_label());
      key = first_key + longint'(at / 0.25);
      for (int i = 0; i < t.size(); i++) begin
        void'(ep.add(t.columns[i], t.rows[i], t.tots[i], key + t.offsets[i], (k + i) % 2, at + 10.0 * real'(i), t.label));
      end
      at = at + 150.0;
    end
  endfunction

  // hits on the reset lanes in the middle of a reset, which must be dropped, and in the first rx cycle after it
  function automatic void add_first_cycle_hits(tb_epoch ep, tb_mark mark, longint first_key, int index);
    real release_ns;
    longint key;
    for (int lane = 0; lane < 2; lane++) begin
      if (mark.kind == MARK_RX0_RESET && lane == 1) continue;
      if (mark.kind == MARK_RX1_RESET && lane == 0) continue;
      release_ns = mark.at_ns + mark.length_ns / 2.0 - 10.0;
      key = first_key + longint'(release_ns / 0.25);
      void'(ep.add(10 + 24 * (index % 20), 488 + 6 * lane, 66, key, lane, release_ns, new_label()));
      release_ns = mark.at_ns + mark.length_ns + 0.5;
      key = first_key + longint'(release_ns / 0.25);
      void'(ep.add(10 + 24 * (index % 20), 500 + 6 * lane, 77, key, lane, release_ns, new_label()));
    end
  endfunction

  // register and table reads beside the traffic, across every kind of reset
  task automatic control_traffic(bit [15:0] table_words[$]);
    bit [31:0] value;
    int response;
    int resets_seen;
    bit reset_at_start;
    int word;
    int turn;
    turn = 0;
    while (control_running) begin
      // The slave still takes an access for two aclk edges after core_rst_n falls, and ends it with
      // SLVERR, so an access that starts inside a core reset may get SLVERR too.
      resets_seen = core_resets;
      reset_at_start = !core_rst_n;
      if (turn % 2 == 0) begin
        axi_read(REG_WINDOW, value, response, 1'b1);
        if (response != RESP_ABORTED && resets_seen == core_resets && core_rst_n) begin
          if (response != RESP_OKAY || value != window_value) fail($sformatf("WINDOW read in traffic: response %0d data %0d, expected %0d", response, value, window_value));
        end
      end else if (turn % 4 == 1) begin
        word = table_words[turn % table_words.size()];
        axi_read(LUT_BASE + 16'(word * 4), value, response, 1'b1);
        if (response != RESP_ABORTED && !(response == RESP_SLVERR && (resets_seen != core_resets || reset_at_start))) begin
          if (response != RESP_OKAY || value != lut_word[word]) fail($sformatf("table word %0d read in traffic: response %0d data 0x%08h", word, response, value));
        end
      end else begin
        // rewrite a word with its own value, so that a write lost in a reset changes nothing
        word = table_words[turn % table_words.size()];
        axi_write(LUT_BASE + 16'(word * 4), lut_word[word], 4'hF, response, 1'b1);
        if (response != RESP_ABORTED && !(response == RESP_SLVERR && (resets_seen != core_resets || reset_at_start)) && response != RESP_OKAY)
          fail($sformatf("table word %0d written in traffic: response %0d", word, response));
      end
      if (resets_seen != core_resets && core_rst_n) begin
        write_register(REG_FLUSH_CYCLES, 512);
        flush_cycles_value = 512;
      end
      turn++;
    end
  endtask

  task automatic check_reset_counts(tb_epoch ep);
    real after_ns;
    longint certain;
    longint uncertain;
    int forbidden[2];
    int doubtful[2];
    bit [31:0] value;
    after_ns = -1.0;
    foreach (ep.marks[m]) begin
      if (ep.marks[m].kind == MARK_CORE_RESET && ep.marks[m].at_ns + ep.marks[m].length_ns > after_ns) after_ns = ep.marks[m].at_ns + ep.marks[m].length_ns;
    end
    certain = 0;
    uncertain = 0;
    forbidden = '{0, 0};
    doubtful = '{0, 0};
    foreach (ep.hits[i]) begin
      if (ep.hits[i].release_ns < after_ns) continue;
      if (ep.hits[i].forbidden) forbidden[ep.hits[i].lane]++;
      else if (ep.hits[i].uncertain) begin
        uncertain++;
        doubtful[ep.hits[i].lane]++;
      end else certain++;
    end
    read_register(REG_HITS, value);
    note($sformatf("HITS %0d after the last core reset: %0d certain, %0d uncertain", value, certain, uncertain));
    if (value < certain || value > certain + uncertain) fail($sformatf("HITS reads %0d, expected %0d to %0d", value, certain, certain + uncertain));
    read_register(REG_LANE0_DROPS, value);
    note($sformatf("LANE0_DROPS %0d: %0d hits sent in lane 0 resets", value, forbidden[0]));
    if (value[15:0] < forbidden[0] || value[15:0] > forbidden[0] + doubtful[0] + 8) fail($sformatf("LANE0_DROPS reads %0d, %0d hits were sent in reset", value, forbidden[0]));
    read_register(REG_LANE1_DROPS, value);
    note($sformatf("LANE1_DROPS %0d: %0d hits sent in lane 1 resets", value, forbidden[1]));
    if (value[15:0] < forbidden[1] || value[15:0] > forbidden[1] + doubtful[1] + 8) fail($sformatf("LANE1_DROPS reads %0d, %0d hits were sent in reset", value, forbidden[1]));
  endtask

  localparam real DROP_RESET_NS = 335000.0;

  task automatic test_resets();
    tb_epoch ep;
    tb_epoch drops;
    bit [15:0] drops_before[2];
    bit [31:0] value;
    int count;
    tb_mark mark;
    real start;
    real length;
    int column;
    int row;
    bit [15:0] table_words[$];
    longint first_key;

    identify();
    drops_allowed = 1'b1;
    hits_exact = 1'b0;
    ep = new("resets");
    ep.window = 200;
    first_key = 64'h0001_0000;
    add_reset_traffic(ep, 96000.0, first_key);

    // each reset alone at its minimum length, its assertion swept over the other clocks' cycles
    for (int j = 0; j < 6; j++) begin
      mark = ep.mark(MARK_CORE_RESET, 5000.0 + 10000.0 * j + 0.13 + 2.71 * j, real'(CORE_RESET_CYCLES) * period_ns);
      add_first_cycle_hits(ep, mark, first_key, j);
    end
    for (int j = 0; j < 6; j++) begin
      void'(ep.mark(MARK_ARESET, 62000.0 + 5000.0 * j + 0.77 + 2.93 * j, real'(2 * ARESET_CYCLES) * period_ns));
      mark = ep.mark(MARK_RX0_RESET, 63500.0 + 5000.0 * j + 0.41 + 1.73 * j, real'(RX_RESET_CYCLES) * RX_PERIOD[0]);
      add_first_cycle_hits(ep, mark, first_key, 6 + j);
      mark = ep.mark(MARK_RX1_RESET, 65000.0 + 5000.0 * j + 2.2 + 1.71 * j, real'(RX_RESET_CYCLES) * RX_PERIOD[1]);
      add_first_cycle_hits(ep, mark, first_key, 12 + j);
    end

    // long lane resets under full-rate hits, over 2,048 drops each, while the other lane carries tracks
    for (int lane = 1; lane >= 0; lane--) begin
      start = lane == 1 ? 100000.37 : 130000.53;
      length = lane == 1 ? 25000.0 : 22000.0;
      void'(ep.mark(lane == 1 ? MARK_RX1_RESET : MARK_RX0_RESET, start, length));
      for (real t = start + 20.0; t < start + length - 60.0; t = t + RX_PERIOD[lane]) begin
        void'(ep.add(500, 500, 3, first_key + longint'(t / 0.25), lane, t, 0));
      end
      for (int k = 0; 100.0 * real'(k) < length; k++) begin
        grid_spot(k, column, row);
        void'(ep.add(column, row, 50, first_key + longint'((start + 100.0 * real'(k)) / 0.25), 1 - lane,
                     start + 100.0 * real'(k), new_label()));
      end
    end
    epochs.push_back(ep);

    fill_lut_random();
    run_model();
    load_lut(1'b1);
    set_flush_cycles(512);
    for (int k = 0; k < 16; k++) table_words.push_back(16'(rng.below(2048)));

    launch_epoch(ep);
    control_running = 1'b1;
    fork
      control_traffic(table_words);
    join_none
    wait_until(ep.base_ns + ep.last_release_ns + 500.0);
    control_running = 1'b0;
    settle();
    check_reset_counts(ep);

    // Hold both lanes in reset under full-rate hits past 2^15 drops each, and read the drop counters
    // every 10 us, so that each counter bit is seen both low and high.
    read_register(REG_LANE0_DROPS, value);
    drops_before[0] = value[15:0];
    read_register(REG_LANE1_DROPS, value);
    drops_before[1] = value[15:0];
    drops = new("long lane resets");
    for (int lane = 0; lane < 2; lane++) begin
      void'(drops.mark(lane == 0 ? MARK_RX0_RESET : MARK_RX1_RESET, 0.37 + 1.1 * real'(lane), DROP_RESET_NS));
      for (real t = 30.0; t < DROP_RESET_NS - 60.0; t = t + RX_PERIOD[lane]) begin
        void'(drops.add(500, 500 - lane, 3, 64'h0200_0000 + longint'(t / 0.25), lane, t, 0));
      end
    end
    drops.sort_hits();
    drops.classify(UNCERTAIN_BEFORE_NS, UNCERTAIN_AFTER_NS);
    foreach (drops.hits[i]) if (!drops.hits[i].forbidden) fatal("long lane resets: a hit outside the reset");
    launch_epoch(drops);
    for (real at = 10000.0; at < DROP_RESET_NS; at = at + 10000.0) begin
      int low[2];
      int high[2];
      wait_until(drops.base_ns + at);
      low = '{0, 0};
      high = '{0, 0};
      foreach (drops.hits[i]) begin
        if (drops.pins[i] < $realtime - 100.0) low[drops.hits[i].lane]++;
        if (drops.pins[i] < $realtime + 500.0) high[drops.hits[i].lane]++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        read_register(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS, value);
        count = int'(value[15:0] - drops_before[lane]);
        if (count < low[lane] || count > high[lane] + 8)
          fail($sformatf("LANE%0d_DROPS gained %0d after %0d to %0d drops", lane, count, low[lane], high[lane]));
      end
    end
    note($sformatf("long lane resets: drop counters followed %0d drops on each lane", drops.hits.size() / 2));
    settle();
  endtask

  // ---------------------------------------------------------------------
  // Port timing at a core reset

  localparam real HANG_FALL_NS[6] = '{0.3, 1.5, 2.7, 3.9, 5.1, 6.5};
  localparam real HANG_JUDGE_NS[3] = '{1.0, 3.0, 5.0};
  localparam int RESPONSE_BOUND_CYCLES = 4000;
  localparam real HELD_FALL_NS[8] = '{0.5, 2.4, 4.3, 6.2, 8.1, 10.0, 12.0, 14.0};
  localparam real HALF_FALL_NS[3] = '{0.5, 7.0, 14.0};
  localparam int HALF_DELAY_CYCLES = 4;
  localparam int PORT_RESETS = 8;
  localparam real DROP_FALL_NS[3] = '{1.3, 5.1, 8.7};
  localparam int LANE_HELD = 515;
  localparam int LANE_EXTRA = 4;

  // One access raised just after rising aclk edge 0 or 1, with core_rst_n falling fall_ns before edge 1.
  // The master judges each handshake from the slave's outputs as they stand judge_ns before its edge,
  // as a master does that meets its output budget, and the bench compares each judgement with what
  // the slave took on that edge. The slave must still take the access on edge 1 or 2.
  task automatic judged_access(bit write, int offer_edge, real fall_ns, real judge_ns, output int response,
                               output bit [31:0] data, output bit taken_first, output bit hung);
    real fall_edge_ns;
    real first_ns;
    real edge_ns;
    bit slave_address;
    bit slave_data;
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    axi_lock();
    @(posedge aclk);
    fall_edge_ns = $realtime + 2.0 * period_ns;
    first_ns = fall_edge_ns + 2.0 * period_ns * real'(offer_edge);
    fork
      begin
        wait_until(fall_edge_ns - fall_ns);
        pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
      end
    join_none
    wait_until(first_ns - 2.0 * period_ns + 0.1);
    if (write) begin
      s_axi_awaddr = REG_WINDOW;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = offer_edge == 0 ? 32'h100 : 32'h55;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = REG_ID;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    address_done = 1'b0;
    data_done = !write;
    response = RESP_ABORTED;
    data = '0;
    taken_first = 1'b0;
    hung = 1'b0;
    edge_ns = first_ns;
    forever begin
      // judge the coming edge
      wait_until(edge_ns - judge_ns);
      address_now = !address_done && (write ? s_axi_awready : s_axi_arready) === 1'b1;
      data_now = !data_done && s_axi_wready === 1'b1;
      response_now = address_done && data_done && (write ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
      if (response_now && write) response = int'(s_axi_bresp);
      if (response_now && !write) begin
        response = int'(s_axi_rresp);
        data = s_axi_rdata;
      end
      wait_until(edge_ns + 0.1);

      // compare with the slave
      slave_address = (write ? aw_taken_ns : ar_taken_ns) > edge_ns - 1.0;
      slave_data = w_taken_ns > edge_ns - 1.0;
      if (!address_done && address_now != slave_address)
        fail($sformatf("%s: the master judged the address %s %0.1f ns before the edge, the slave %s it", write ? "write" : "read",
                       address_now ? "taken" : "not taken", judge_ns, slave_address ? "took" : "did not take"));
      if (!data_done && data_now != slave_data)
        fail($sformatf("write: the master judged the data %s %0.1f ns before the edge, the slave %s it",
                       data_now ? "taken" : "not taken", judge_ns, slave_data ? "took" : "did not take"));
      if (edge_ns == first_ns) taken_first = address_now && (data_now || !write);

      // let go of what the edge took
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_now) break;
      if (edge_ns - first_ns > real'(RESPONSE_BOUND_CYCLES) * period_ns) begin
        hung = 1'b1;
        break;
      end
      edge_ns = edge_ns + 2.0 * period_ns;
    end
    axi_drop();
    axi_unlock();
  endtask

  // Every transfer that the master counts as taken gets a response, SLVERR because the core was in
  // reset from before the edge that took it, and the next access works. A transfer taken on edge 2 is
  // still held in the slave when the readies fall and must never be carried out after the reset.
  // Its write carries 0x55, because 0x100 is the reset value of WINDOW and would hide a late write.
  task automatic hang_cases(int offer_edge);
    int response;
    int cases;
    int hung_cases;
    int first_edge_cases;
    int error_cases;
    bit [31:0] data;
    bit [31:0] value;
    bit taken_first;
    bit hung;
    cases = 0;
    hung_cases = 0;
    first_edge_cases = 0;
    error_cases = 0;
    for (int kind = 0; kind < 2; kind++) begin
      foreach (HANG_FALL_NS[f]) begin
        foreach (HANG_JUDGE_NS[j]) begin
          string what;
          what = $sformatf("%s offered after edge %0d, core_rst_n falling %0.1f ns before edge 1, judged %0.1f ns before its edge",
                           kind == 0 ? "write" : "read", offer_edge, HANG_FALL_NS[f], HANG_JUDGE_NS[j]);
          wait (core_rst_n === 1'b1);
          #(100.0);
          judged_access(kind == 0, offer_edge, HANG_FALL_NS[f], HANG_JUDGE_NS[j], response, data, taken_first, hung);
          cases++;
          if (taken_first) first_edge_cases++;
          if (hung) begin
            hung_cases++;
            fail($sformatf("%s: no response within %0d core cycles", what, RESPONSE_BOUND_CYCLES));
          end else if (!taken_first) begin
            fail($sformatf("%s: the readies were low at the judgement, response %0d", what, response));
          end else if (response != RESP_SLVERR || data != 0) begin
            fail($sformatf("%s: response %0d data 0x%08h, expected SLVERR and 0", what, response, data));
          end else begin
            error_cases++;
          end

          // try the next access
          wait (core_rst_n === 1'b1);
          read_register(REG_ID, value);
          if (value != {ID_PREFIX, 8'(num_engines)}) fail($sformatf("%s: ID reads 0x%08h after the reset", what, value));
          if (kind == 0) expect_register(REG_WINDOW, 256, 32'hFFFF_FFFF, {what, ", WINDOW after the reset"});
        end
      end
    end
    note($sformatf("transfers on edge %0d of a core reset: %0d cases, %0d judged taken on that edge, %0d of them without a response, %0d ended with SLVERR",
                   offer_edge + 1, cases, first_edge_cases, hung_cases, error_cases));
  endtask

  // An access that the slave takes on a rising aclk edge, with core_rst_n falling fall_ns after it.
  // axi_align presents the access on the next falling edge, so the slave takes it on the rising
  // edge after that one.
  task automatic access_at_reset(bit write, bit [15:0] address, real fall_ns, output int response, output bit [31:0] data,
                                 output real edge_ns);
    @(posedge aclk);
    #(1.0);
    edge_ns = $realtime - 1.0 + 2.0 * period_ns;
    fork
      begin
        wait_until(edge_ns + fall_ns);
        pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
      end
    join_none
    data = '0;
    if (write) axi_write(address, 32'h55, 4'hF, response);
    else axi_read(address, data, response);
  endtask

  function automatic bit taken_at(real taken_ns, real edge_ns);
    return taken_ns > edge_ns - 0.5 && taken_ns < edge_ns + 0.5;
  endfunction

  // Accesses that the slave holds when the core reset falls end with SLVERR and are never carried out
  task automatic held_access_cases();
    int response;
    bit [31:0] data;
    bit [31:0] value;
    real edge_ns;
    int k;
    k = 0;
    for (int kind = 0; kind < 2; kind++) begin
      foreach (HELD_FALL_NS[f]) begin
        string what;
        what = $sformatf("%s of WINDOW taken %0.1f ns before core_rst_n fell", kind == 0 ? "write" : "read", HELD_FALL_NS[f]);
        wait (core_rst_n === 1'b1);
        write_register(REG_WINDOW, 32'h400 + 32'(k));
        access_at_reset(kind == 0, REG_WINDOW, HELD_FALL_NS[f], response, data, edge_ns);
        if (kind == 0 && !(taken_at(aw_taken_ns, edge_ns) && taken_at(w_taken_ns, edge_ns))) fail($sformatf("%s: the slave did not take it on that edge", what));
        if (kind == 1 && !taken_at(ar_taken_ns, edge_ns)) fail($sformatf("%s: the slave did not take it on that edge", what));
        wait (core_rst_n === 1'b1);
        read_register(REG_WINDOW, value);
        note($sformatf("%s: response %0d data 0x%08h, WINDOW 0x%08h after the reset", what, response, data, value));
        if (response != RESP_SLVERR || data != 0) fail($sformatf("%s: response %0d data 0x%08h, expected SLVERR and 0", what, response, data));
        if (value != 256) fail($sformatf("%s: WINDOW reads 0x%08h after the reset, expected 256", what, value));
        k++;
      end
    end
  endtask

  // A write with one half taken before the core reset keeps it, and the other half completes it after
  task automatic half_write_cases();
    int response;
    bit [31:0] value;
    real edge_ns;
    int k;
    k = 0;
    for (int order = 0; order < 2; order++) begin
      foreach (HALF_FALL_NS[f]) begin
        string what;
        real first_ns;
        real second_ns;
        what = $sformatf("write with its %s taken %0.1f ns before core_rst_n fell", order == 0 ? "address" : "data", HALF_FALL_NS[f]);
        wait (core_rst_n === 1'b1);
        write_register(REG_WINDOW, 32'h400 + 32'(k));
        @(posedge aclk);
        #(1.0);
        edge_ns = $realtime - 1.0 + 2.0 * period_ns;
        fork
          begin
            wait_until(edge_ns + HALF_FALL_NS[f]);
            pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
          end
        join_none
        if (order == 0) axi_write_staggered(REG_WINDOW, 32'h500 + 32'(k), 0, HALF_DELAY_CYCLES, 0, response);
        else axi_write_staggered(REG_WINDOW, 32'h500 + 32'(k), HALF_DELAY_CYCLES, 0, 0, response);
        first_ns = order == 0 ? aw_taken_ns : w_taken_ns;
        second_ns = order == 0 ? w_taken_ns : aw_taken_ns;
        if (!taken_at(first_ns, edge_ns)) fail($sformatf("%s: the first half was not taken on that edge", what));
        if (second_ns < last_core_reset_end_ns) fail($sformatf("%s: the second half was taken %0.1f ns before the reset ended", what, last_core_reset_end_ns - second_ns));
        read_register(REG_WINDOW, value);
        note($sformatf("%s: response %0d, WINDOW 0x%08h", what, response, value));
        if (response != RESP_OKAY) fail($sformatf("%s: response %0d, expected OKAY", what, response));
        if (value != 32'h500 + 32'(k)) fail($sformatf("%s: WINDOW reads 0x%08h, expected 0x%08h", what, value, 32'h500 + 32'(k)));
        k++;
      end
    end
  endtask

  task automatic test_control_port_resets();
    identify();
    hang_cases(0);
    hang_cases(1);
    held_access_cases();
    half_write_cases();
    wait (core_rst_n === 1'b1);
  endtask

  // Core resets in traffic at phases across the core cycle, each with the framer holding the port
  // shortly before, so that an event waits there when core_rst_n falls
  task automatic test_event_port_resets();
    tb_epoch ep;
    real at[PORT_RESETS];
    int with_event;
    int with_data;
    int moves;
    identify();
    drops_allowed = 1'b1;
    hits_exact = 1'b0;
    ep = new("event port resets");
    add_reset_traffic(ep, real'(PORT_RESETS) * 6000.0 + 2000.0, 64'h0100_0000);

    // The epoch sets no register, so launch_epoch takes its base 400 ns after the rising edge below.
    for (int j = 0; j < PORT_RESETS; j++) begin
      longint edges;
      edges = longint'((3000.0 + 6000.0 * real'(j) + 400.0) / period_ns);
      at[j] = real'(edges) * period_ns - 400.0 + 0.3 + real'(j) * (period_ns - 0.6) / real'(PORT_RESETS - 1);
      void'(ep.mark(MARK_CORE_RESET, at[j], real'(CORE_RESET_CYCLES) * period_ns));
    end
    epochs.push_back(ep);
    fill_lut_random();
    run_model();
    load_lut(1'b0);

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    moves = event_port_moves;
    @(posedge core_clk);
    launch_epoch(ep);
    with_event = 0;
    with_data = 0;
    for (int j = 0; j < PORT_RESETS; j++) begin
      wait_until(ep.base_ns + at[j] - 300.0);
      ready_mode = READY_LOW;
      wait_until(ep.base_ns + at[j] - 0.05);
      if (ev_valid === 1'b1) with_event++;
      if (ev_data !== '0) with_data++;
      note($sformatf("core reset %0d falls %0.2f ns after a rising core_clk edge, ev_valid %b", j, $realtime + 0.05 - core_rise_ns, ev_valid));
      wait_until(ep.base_ns + at[j] + 200.0);
      ready_mode = READY_RANDOM;
    end
    wait_until(ep.base_ns + ep.last_release_ns + 500.0);
    ready_mode = READY_HIGH;
    moves = event_port_moves - moves;
    note($sformatf("event port resets: %0d of %0d fell with an event at the port, %0d with ev_data not zero, %0d port changes between core_clk edges",
                   with_event, PORT_RESETS, with_data, moves));
    if (with_event < PORT_RESETS / 2) fail($sformatf("event port resets: only %0d of %0d fell with an event at the port", with_event, PORT_RESETS));
    if (moves > 0) fail($sformatf("event port resets: ev_valid or ev_data changed %0d times between rising core_clk edges", moves));
    check_outcome();
  endtask

  // Put hits on a lane, one on each rx edge from the next free one, on tiles that no traffic uses
  task automatic send_on_lane(int lane, int count, longint key, output longint first);
    lane_slot_t slot;
    first = first_edge(lane, $realtime + 20.0);
    if (first <= lane_last[lane]) first = lane_last[lane] + 1;
    for (int i = 0; i < count; i++) begin
      slot.edge_index = first + i;
      slot.data = {9'(8 * (i % 64)), 9'(500 + lane), 32'(key + i), 14'(33)};
      lane_queue[lane].push_back(slot);
    end
    lane_last[lane] = first + count - 1;
  endtask

  task automatic read_drops(int lane, output bit [15:0] count);
    bit [31:0] value;
    read_register(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS, value);
    count = value[15:0];
  endtask

  // With the ingest stalled, a hit that finds the lane full in the rx cycle in which the lane's reset
  // falls is dropped and counted
  task automatic test_lane_drop_resets();
    tb_epoch jam;
    tb_track t;
    int column;
    int row;
    longint key;
    longint first;
    bit [15:0] before_fill;
    bit [15:0] full_count;
    bit [15:0] after_reset;
    bit [15:0] gained;
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] status;
    real reset_ns;

    identify();
    set_flush_cycles(256);
    drops_allowed = 1'b1;

    // fill the output FIFO and every engine, as in the back-pressure run
    jam = new("stalled ingest");
    jam.window = 40;
    key = 64'h0200_0000;
    for (int k = 0; k < 256 + num_engines + 64; k++) begin
      grid_spot(k, column, row);
      t = line_track(column, row, 1, 0, 4, 40);
      void'(add_track(jam, t, key + 20 * k, 2, 20.0 * 3.33 * real'(k), 10.0));
    end
    epochs.push_back(jam);
    fill_lut_random();
    run_model();
    load_lut(1'b0);
    ready_mode = READY_LOW;
    launch_epoch(jam);
    wait_lanes_sent();
    #(2000.0);
    read_register(REG_HITS, hits_before);
    #(real'(4 * flush_cycles_value) * period_ns);
    read_register(REG_HITS, hits_after);
    read_register(REG_STATUS, status);
    if (hits_after != hits_before || status[11:8] + status[19:16] != num_engines)
      fail($sformatf("lane drops: the ingest did not stall (HITS %0d and %0d, STATUS 0x%08h)", hits_before, hits_after, status));

    // close the tracks still open, so that every engine holds an event
    write_register(REG_CONTROL, 32'h1);
    #(2000.0);
    read_register(REG_STATUS, status);
    if (status[19:16] != num_engines) fail($sformatf("lane drops: STATUS 0x%08h after FLUSH, expected every engine closing", status));
    key = 64'h0300_0000;

    for (int lane = 0; lane < 2; lane++) begin
      // empty the lane
      pulse_rx_reset(lane, real'(RX_RESET_CYCLES) * RX_PERIOD[lane]);
      #(300.0);
      foreach (DROP_FALL_NS[f]) begin
        string what;
        what = $sformatf("lane %0d reset %0.1f ns after a hit on a full lane", lane, DROP_FALL_NS[f]);

        // fill the lane past its depth
        read_drops(lane, before_fill);
        send_on_lane(lane, LANE_HELD + LANE_EXTRA, key, first);
        key = key + 1000;
        wait_until(edge_time(lane, first + LANE_HELD + LANE_EXTRA) + 200.0);
        read_drops(lane, full_count);
        gained = full_count - before_fill;
        if (gained != LANE_EXTRA) fail($sformatf("%s: %0d of %0d hits dropped, the lane should hold %0d", what, gained, LANE_HELD + LANE_EXTRA, LANE_HELD));

        // send one more hit and reset the lane before the next rx edge
        send_on_lane(lane, 1, key, first);
        key = key + 1000;
        reset_ns = edge_time(lane, first) + DROP_FALL_NS[f];
        wait_until(reset_ns);
        pulse_rx_reset(lane, real'(RX_RESET_CYCLES) * RX_PERIOD[lane]);
        #(300.0);
        read_drops(lane, after_reset);
        gained = after_reset - full_count;
        note($sformatf("%s: LANE%0d_DROPS %0d before the hit, %0d after the lane reopened", what, lane, full_count, after_reset));
        if (gained != 1) fail($sformatf("%s: LANE%0d_DROPS gained %0d, expected 1", what, lane, gained));
      end
    end
    read_register(REG_HITS, hits_after);
    if (hits_after != hits_before) fail($sformatf("lane drops: HITS moved from %0d to %0d while the ingest was stalled", hits_before, hits_after));
  endtask

  // ---------------------------------------------------------------------
  // Resets from a random start, at their minimum lengths

  task automatic test_reset_start();
    tb_epoch ep;
    tb_mark mark;
    longint first_key;
    real core_length;
    real control_length;

    // no reset yet: random hits and a random ready, so that the start state is not the reset state
    random_start = 1'b1;
    power_on_random();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    #(1500.29);

    // every reset together, each at its minimum length
    core_length = real'(CORE_RESET_CYCLES) * period_ns;
    control_length = real'(2 * ARESET_CYCLES) * period_ns;
    random_start = 1'b0;
    fork
      pulse_core_reset(core_length);
      begin
        #(0.37);
        pulse_areset(control_length);
      end
      begin
        #(1.1);
        pulse_rx_reset(0, real'(RX_RESET_CYCLES) * RX_PERIOD[0]);
      end
      begin
        #(2.3);
        pulse_rx_reset(1, real'(RX_RESET_CYCLES) * RX_PERIOD[1]);
      end
    join
    ready_mode = READY_HIGH;
    note("every reset applied together at its minimum length");
    lane_queue[0].delete();
    lane_queue[1].delete();
    lane_last[0] = lane_edge[0];
    lane_last[1] = lane_edge[1];

    identify();
    drops_allowed = 1'b1;
    hits_exact = 1'b0;
    ep = new("single resets");
    first_key = 64'h0001_0000;
    add_reset_traffic(ep, 36000.0, first_key);
    mark = ep.mark(MARK_CORE_RESET, 5000.0 + 0.31, core_length);
    add_first_cycle_hits(ep, mark, first_key, 0);
    void'(ep.mark(MARK_ARESET, 13000.0 + 0.53, control_length));
    mark = ep.mark(MARK_RX0_RESET, 17000.0 + 0.29, real'(RX_RESET_CYCLES) * RX_PERIOD[0]);
    add_first_cycle_hits(ep, mark, first_key, 1);
    mark = ep.mark(MARK_RX1_RESET, 21000.0 + 0.83, real'(RX_RESET_CYCLES) * RX_PERIOD[1]);
    add_first_cycle_hits(ep, mark, first_key, 2);
    mark = ep.mark(MARK_CORE_RESET, 25000.0 + 0.19, core_length);
    add_first_cycle_hits(ep, mark, first_key, 3);
    void'(ep.mark(MARK_ARESET, 25000.0 + 0.61, control_length));
    void'(ep.mark(MARK_RX0_RESET, 25000.0 + 1.37, real'(RX_RESET_CYCLES) * RX_PERIOD[0]));
    void'(ep.mark(MARK_RX1_RESET, 25000.0 + 2.11, real'(RX_RESET_CYCLES) * RX_PERIOD[1]));
    epochs.push_back(ep);

    fill_lut_random();
    run_model();
    load_lut(1'b1);
    launch_epoch(ep);
    fork
      begin
        bit [15:0] table_words[$];
        for (int k = 0; k < 8; k++) table_words.push_back(16'(rng.below(2048)));
        control_running = 1'b1;
        control_traffic(table_words);
      end
    join_none
    wait_until(ep.base_ns + ep.last_release_ns + 500.0);
    control_running = 1'b0;
    settle();
    check_reset_counts(ep);
  endtask

  task automatic power_on_random();
    lane_slot_t slot;
    core_rst_n = 1'b1;
    aresetn = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    wait (lane_edge[0] >= 0 && lane_edge[1] >= 0);
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < 140; n++) begin
        if (rng.chance(60)) begin
          slot.edge_index = lane_edge[lane] + 2 + n;
          slot.data = idle_word();
          lane_queue[lane].push_back(slot);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Sensor edges and corners

  task automatic test_edges();
    tb_epoch ep;
    tb_track t;
    longint key;
    real at;
    int corner_column[4];
    int corner_row[4];
    int step;
    int column;
    int row;
    bit [3:0] dx;
    bit [3:0] dy;
    bit [31:0] value;
    int pixels;
    int direction;

    identify();
    set_flush_cycles(512);
    ep = new("edges");
    key = 64'h0000_5000;
    at = 0.0;
    corner_column = '{0, 511, 0, 511};
    corner_row = '{0, 0, 511, 511};

    // tracks from each corner inward, and single pixels on the corners
    for (int c = 0; c < 4; c++) begin
      t = line_track(corner_column[c], corner_row[c], corner_column[c] == 0 ? 1 : -1, corner_row[c] == 0 ? 1 : -1, 4, 30);
      at = add_track(ep, t, key, c % 2, at, 20.0);
      key = key + 300;
      t = line_track(corner_column[c], corner_row[c], corner_column[c] == 0 ? 1 : -1, 0, 3, 30);
      at = add_track(ep, t, key, (c + 1) % 2, at, 20.0);
      key = key + 300;
      t = one_pixel(corner_column[c], corner_row[c], 200);
      at = add_track(ep, t, key, c % 2, at, 20.0);
      key = key + 300;
    end

    // tracks along each edge
    t = line_track(200, 0, 1, 0, 6, 25);
    at = add_track(ep, t, key, 0, at, 20.0);
    key = key + 300;
    t = line_track(200, 511, 1, 0, 6, 25);
    at = add_track(ep, t, key, 1, at, 20.0);
    key = key + 300;
    t = line_track(0, 300, 0, 1, 6, 25);
    at = add_track(ep, t, key, 0, at, 20.0);
    key = key + 300;
    t = line_track(511, 300, 0, 1, 6, 25);
    at = add_track(ep, t, key, 1, at, 20.0);
    key = key + 300;

    // open tracks on one edge, then tracks on the opposite edge that a wrapped neighbour would join
    for (int bait = 0; bait < 5; bait++) begin
      case (bait)
        0: begin
          t = line_track(508, 100, 1, 0, 4, 30);
          at = add_track(ep, t, key, 0, at, 20.0);
          t = line_track(0, 100, 1, 0, 4, 40);
        end
        1: begin
          t = line_track(0, 200, 1, 0, 4, 30);
          at = add_track(ep, t, key, 1, at, 20.0);
          t = line_track(511, 200, -1, 0, 4, 40);
        end
        2: begin
          t = line_track(300, 508, 0, 1, 4, 30);
          at = add_track(ep, t, key, 0, at, 20.0);
          t = line_track(300, 0, 0, 1, 4, 40);
        end
        3: begin
          t = line_track(400, 0, 0, 1, 4, 30);
          at = add_track(ep, t, key, 1, at, 20.0);
          t = line_track(400, 511, 0, -1, 4, 40);
        end
        default: begin
          t = line_track(508, 508, 1, 1, 4, 30);
          at = add_track(ep, t, key, 0, at, 20.0);
          t = line_track(0, 0, 1, 1, 4, 40);
        end
      endcase
      at = add_track(ep, t, key + 20, 1, at, 20.0);
      key = key + 300;
    end

    // random walks that start on an edge
    for (int k = 0; k < 24; k++) begin
      step = rng.below(4);
      column = step == 0 ? 0 : step == 1 ? 511 : rng.range(0, 511);
      row = step == 2 ? 0 : step == 3 ? 511 : rng.range(0, 511);
      pixels = rng.range(3, 14);
      direction = rng.below(8);
      t = random_walk(rng, pixels, column, row, direction, new_label());
      at = add_track(ep, t, key, 2, at, 10.0);
      key = key + 300;
    end
    epochs.push_back(ep);

    // extreme offsets, so that every entry pixel on an edge is clamped
    for (int code = 0; code < 1024; code++) begin
      for (int bin = 0; bin < 4; bin++) begin
        dx = rng.chance(50) ? 4'h8 : 4'h7;
        dy = rng.chance(50) ? 4'h8 : 4'h7;
        value = rng.word();
        model.set_lut(code, bin, {dx, dy, value[7:0]});
      end
    end
    run_model();
    load_lut(1'b0);
    launch_epoch(ep);
  endtask

  // ---------------------------------------------------------------------
  // Idle: the ingest gates close, wake and lose nothing

  localparam int LONG_IDLE_CYCLES = 2000;
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST = 3;
  localparam int CLEAR_COLUMN[8] = '{61, 62, 63, 63, 64, 64, 65, 66};
  localparam int CLEAR_ROW[8] = '{62, 62, 63, 64, 64, 63, 63, 62};

  // a short line track on one lane, its toa from its release time
  function automatic tb_epoch idle_track(string name, int spot, int pixels, int lane, longint key);
    tb_epoch ep;
    tb_track t;
    int column;
    int row;
    ep = new(name);
    grid_spot(spot, column, row);
    t = line_track(column, row, 1, 0, pixels, 30 + 7 * (spot % 20));
    void'(add_track(ep, t, key, lane, 0.0, 20.0));
    return ep;
  endfunction

  task automatic test_idle();
    tb_epoch reference;
    tb_epoch wake[3];
    tb_epoch lagging[2];
    tb_epoch single[2][2];
    int latency[2];
    tb_epoch sweep[$];
    tb_epoch closures[$];
    tb_epoch clears;
    tb_epoch reclaim;
    tb_epoch commanded;
    tb_epoch held_reset[2];
    tb_epoch scanned;
    tb_epoch after_reset;
    tb_track t;
    longint key;
    longint rx_edges[$];
    longint pointer;
    longint n;
    longint m;
    int column;
    int row;
    int cycles;
    int read_close;
    int bound;
    int spot;
    int response;
    bit [31:0] value;
    bit [31:0] drops_before;
    real closed_ns;
    real start;
    real at;
    real fall_ns;
    real rise_ns;
    longint pulses[GATE_SLOTS];
    longint withheld[GATE_SLOTS];

    identify();
    check_gate_probes();
    drops_allowed = 1'b1;
    scratch_register = 32'd1024;
    key = 64'h0100_0000;
    spot = 0;

    reference = idle_track("open track for the access times", spot++, 1, 0, key);
    epochs.push_back(reference);
    key = key + 64'h1000;

    // first hits after a long idle: lane 0, lane 1, and one hit on each lane at the same core edge
    for (int lane = 0; lane < 2; lane++) begin
      wake[lane] = idle_track($sformatf("first track after a long idle on lane %0d", lane), spot++, 3, lane, key);
      epochs.push_back(wake[lane]);
      key = key + 64'h1000;
    end
    // lane 1's hit is one count older, so the merge must take it first for the event's toa
    wake[2] = new("first hits on both lanes at one core edge");
    grid_spot(spot++, column, row);
    void'(wake[2].add(column, row, 70, key + 1, 0, 0.0, new_label()));
    void'(wake[2].add(column + 1, row, 50, key, 1, 0.0, label_count));
    epochs.push_back(wake[2]);
    key = key + 64'h1000;

    // the older hit reaches its idle lane 140 ns after the younger one on the other lane
    for (int lane = 0; lane < 2; lane++) begin
      lagging[lane] = new($sformatf("older hit late on lane %0d after a long idle", 1 - lane));
      grid_spot(spot++, column, row);
      void'(lagging[lane].add(column, row, 60, key + 5, lane, 0.0, new_label()));
      void'(lagging[lane].add(column + 1, row, 90, key, 1 - lane, 140.0, label_count));
      epochs.push_back(lagging[lane]);
      key = key + 64'h1000;
    end

    // the same one-hit track into closed gates, then while a table read holds them open
    for (int lane = 0; lane < 2; lane++) begin
      for (int held = 0; held < 2; held++) begin
        string state;
        state = "closed";
        if (held == 1) state = "held open";
        single[lane][held] = idle_track($sformatf("one hit on lane %0d with the gates %s", lane, state), 150 + lane, 1, lane, key);
        epochs.push_back(single[lane][held]);
        key = key + 64'h1000;
      end
    end

    // one hit whose pointer reaches the core around the edge on which the gates close
    for (int lane = 0; lane < 2; lane++) begin
      for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
        sweep.push_back(idle_track($sformatf("hit at closing edge %0d on lane %0d", d, lane), spot++, 1, lane, key));
        epochs.push_back(sweep[sweep.size() - 1]);
        key = key + 64'h1000;
      end
    end

    // one hit before each access that follows a closure
    for (int k = 0; k < 8 * ACCESS_KINDS; k++) begin
      closures.push_back(idle_track($sformatf("closure %0d", k), spot++, 1, k % 2, key));
      epochs.push_back(closures[k]);
      key = key + 64'h1000;
    end

    // a track over four tiles, one in each bank, closed by the idle flush, a track on two of the same
    // tiles after the clears, and a track closed by the flush command
    clears = new("tile clears ending in idle");
    t = new();
    t.label = new_label();
    foreach (CLEAR_COLUMN[i]) t.add(CLEAR_COLUMN[i], CLEAR_ROW[i], 40 + 11 * i, i);
    void'(add_track(clears, t, key, 2, 0.0, 15.0));
    epochs.push_back(clears);
    key = key + 64'h1000;
    reclaim = new("track on the cleared tiles");
    t = line_track(62, 66, 1, 0, 4, 45);
    void'(add_track(reclaim, t, key, 1, 0.0, 15.0));
    epochs.push_back(reclaim);
    key = key + 64'h1000;
    commanded = idle_track("track closed by the flush command", spot++, 4, 0, key);
    commanded.mark(MARK_FLUSH, 1500.0, 0.0);
    epochs.push_back(commanded);
    key = key + 64'h1000;

    // One lane held in receive reset for 14 us, while three hits on it are dropped and the other lane
    // carries one track. Toa follows the release time, four counts a ns.
    for (int lane = 0; lane < 2; lane++) begin
      held_reset[lane] = new($sformatf("lane %0d held in receive reset", lane));
      void'(held_reset[lane].mark(lane == 0 ? MARK_RX0_RESET : MARK_RX1_RESET, 500.0, 14000.0));
      for (int i = 0; i < 3; i++) void'(held_reset[lane].add(480, 480, 9, key + longint'((6000.0 + 20.0 * i) * 4.0), lane, 6000.0 + 20.0 * i, 0));
      grid_spot(spot++, column, row);
      t = line_track(column, row, 1, 0, 3, 50);
      void'(add_track(held_reset[lane], t, key + 32000, 1 - lane, 8000.0, 20.0));
      grid_spot(spot++, column, row);
      t = line_track(column, row, 0, 1, 3, 60);
      void'(add_track(held_reset[lane], t, key + 64000, lane, 16000.0, 20.0));
      epochs.push_back(held_reset[lane]);
      key = key + 64'h1_0000;
    end

    scanned = idle_track("track after scan_en", spot++, 5, 1, key);
    epochs.push_back(scanned);
    key = key + 64'h1000;

    // two core resets in an idle block, the second followed by hits during and after its map clear
    after_reset = new("core resets in an idle block");
    void'(after_reset.mark(MARK_CORE_RESET, 0.37, real'(CORE_RESET_CYCLES) * period_ns + 2.1));
    void'(after_reset.mark(MARK_CORE_RESET, 8000.29, real'(CORE_RESET_CYCLES) * period_ns + 0.7));
    for (int k = 0; k < 4; k++) begin
      grid_spot(spot++, column, row);
      t = line_track(column, row, 1, 1, 3, 40 + 10 * k);
      at = k < 2 ? 10000.0 + 300.0 * k : 14000.0 + 300.0 * k;
      void'(add_track(after_reset, t, key + longint'(at * 4.0), k % 2, at, 20.0));
    end
    epochs.push_back(after_reset);

    fill_lut_random();
    run_model();
    load_lut(1'b0);
    scratch_word = free_table_word();
    set_flush_cycles(IDLE_FLUSH_CYCLES);

    // access times with the gates open and closed
    measure_access_times(reference);
    write_register(REG_BIN_TH2, 1024);
    scratch_register = 32'd1024;

    // first hits after a long idle
    for (int c = 0; c < 3; c++) begin
      expect_gates_quiet(LONG_IDLE_CYCLES, "long idle");
      rx_edges.delete();
      if (c < 2) begin
        n = rx_edge_from(c, $realtime + 500.0, -1);
        foreach (wake[c].hits[i]) rx_edges.push_back(n + 2 * i);
        pointer = pointer_edge(c, n);
      end else begin
        n = rx_edge_from(0, $realtime + 500.0, -1);
        m = -1;
        while (m < 0) begin
          for (longint r = first_edge(1, edge_time(0, n) - 12.0); edge_time(1, r) < edge_time(0, n) + 12.0; r++) begin
            if (m < 0 && clear_of_core(1, r) && pointer_edge(1, r) == pointer_edge(0, n)) m = r;
          end
          if (m < 0) n = rx_edge_from(0, edge_time(0, n) + 1.0, -1);
        end
        foreach (wake[c].hits[i]) rx_edges.push_back(wake[c].hits[i].lane == 0 ? n : m);
        pointer = pointer_edge(0, n);
      end
      launch_on_edges(wake[c], rx_edges);

      // An ungated lane would read on the edge after its pointer arrives. The gates load the busy term
      // on that edge, so the lane reads one edge later, and all five open together.
      wait_until(core_edge(pointer + 6));
      if (gates_probed()) begin
        foreach (INGEST_GATES[g]) begin
          int index;
          index = gate_index[INGEST_GATES[g]];
          if (gate_woken_ns[index] < core_edge(pointer + 2) - 0.01 || gate_woken_ns[index] > core_edge(pointer + 2) + 0.01 || gate_closure[index] < LONG_IDLE_CYCLES)
            fail($sformatf("%s: gate %s woke on edge %0d after %0d closed edges, expected edge %0d after the long idle", wake[c].name, INGEST_GATES[g],
                           edge_of(gate_woken_ns[index]) - pointer, gate_closure[index], 2));
        end
      end
      wait_events(wake[c].received_at_launch + 1, 20000.0, wake[c].name);
      wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, wake[c].name, closed_ns);
    end
    note("first hits after a long idle: the ingest gates opened on the second edge after each pointer");

    for (int lane = 0; lane < 2; lane++) begin
      expect_gates_quiet(LONG_IDLE_CYCLES, "long idle");
      launch_epoch(lagging[lane]);
      wait_events(lagging[lane].received_at_launch + 1, 20000.0, lagging[lane].name);
      wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, lagging[lane].name, closed_ns);
    end

    // The wake costs a one-hit track one core cycle, which the ports see. The read is presented six to
    // eight edges before the pointer, so that it holds the gates open over the lane's first read.
    for (int lane = 0; lane < 2; lane++) begin
      for (int held = 0; held < 2; held++) begin
        tb_epoch ep;
        ep = single[lane][held];
        expect_gates_quiet(200, ep.name);
        rx_edges.delete();
        rx_edges.push_back(rx_edge_from(lane, $realtime + 500.0, -1));
        pointer = pointer_edge(lane, rx_edges[0]);
        launch_on_edges(ep, rx_edges);
        if (held == 1) begin
          fork
            begin
              int read_cycles;
              wait_until(core_edge(pointer - 10) + period_ns / 4.0);
              timed_access(3, read_cycles);
            end
          join_none
          wait_until(core_edge(pointer - 1) + period_ns / 4.0);
          foreach (gate_name[i]) withheld[i] = gate_withheld[i];
          wait_until(core_edge(pointer + 3) + period_ns / 4.0);
          foreach (gate_name[i]) if (ingest_gate(i) && gate_withheld[i] != withheld[i]) fail($sformatf("%s: the read did not hold gate %s open", ep.name, gate_name[i]));
        end
        wait_events(ep.received_at_launch + 1, 20000.0, ep.name);
        latency[held] = int'(edge_of(received_ns[received.size() - 1]) - pointer);
        wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, ep.name, closed_ns);
      end
      if (latency[0] != latency[1] + 1)
        fail($sformatf("one hit on lane %0d: event %0d edges after its pointer into closed gates, %0d with them held open", lane, latency[0], latency[1]));
      note($sformatf("one hit on lane %0d: event %0d edges after its pointer into closed gates, %0d with them held open", lane, latency[0], latency[1]));
    end

    // find where the gates close after a register read
    expect_gates_quiet(20, "before the closing sweep");
    start = aclk_fall_after($realtime + 1.0);
    wait_until(start - 1.0);
    timed_access(1, cycles);
    wait_gates_closed(1'b0, start, 40, "after a register read", closed_ns);
    read_close = int'(edge_of(closed_ns) - edge_of(start));
    note($sformatf("the ingest gates close on the %0dth core edge after a register read is presented", read_close));

    // Sweep each lane's pointer over the edges around that closure. The gates then close for exactly
    // as many edges as the pointer came late, and the lane wakes on its pointer's second edge.
    foreach (sweep[k]) begin
      longint closing;
      real access_at;
      int lane;
      int d;
      lane = k / (SWEEP_LAST - SWEEP_FIRST + 1);
      d = SWEEP_FIRST + k % (SWEEP_LAST - SWEEP_FIRST + 1);
      expect_gates_quiet(20, sweep[k].name);
      access_at = aclk_fall_after($realtime + 700.0);
      n = -1;
      for (int tries = 0; tries < 40 && n < 0; tries++) begin
        closing = edge_of(access_at) + read_close;
        pointer = closing - 2 + d;
        for (longint r = first_edge(lane, core_edge(pointer) - 60.0); edge_time(lane, r) < core_edge(pointer); r++) begin
          if (n < 0 && clear_of_core(lane, r) && pointer_edge(lane, r) == pointer) n = r;
        end
        if (n < 0) access_at = access_at + 2.0 * period_ns;
      end
      if (n < 0) fatal($sformatf("%s: no rx edge gives the pointer edge", sweep[k].name));
      rx_edges.delete();
      rx_edges.push_back(n);
      launch_on_edges(sweep[k], rx_edges);
      fork
        begin
          int read_cycles;
          wait_until(access_at - 1.0);
          timed_access(1, read_cycles);
        end
      join_none
      wait_until(core_edge(closing - 3) + period_ns / 4.0);
      foreach (gate_name[i]) withheld[i] = gate_withheld[i];
      wait_until(core_edge(pointer + 6) + period_ns / 4.0);
      if (gates_probed()) begin
        foreach (INGEST_GATES[g]) begin
          int index;
          index = gate_index[INGEST_GATES[g]];
          if (gate_withheld[index] - withheld[index] != longint'(d > 0 ? d : 0))
            fail($sformatf("%s: gate %s withheld %0d edges, expected %0d", sweep[k].name, INGEST_GATES[g], gate_withheld[index] - withheld[index], d > 0 ? d : 0));
          if (d > 0 && (gate_woken_ns[index] < core_edge(pointer + 2) - 0.01 || gate_woken_ns[index] > core_edge(pointer + 2) + 0.01))
            fail($sformatf("%s: gate %s woke on edge %0d of the pointer, expected 2", sweep[k].name, INGEST_GATES[g], edge_of(gate_woken_ns[index]) - pointer));
        end
      end
      while (axi_busy) @(posedge aclk);
      wait_events(sweep[k].received_at_launch + 1, 20000.0, sweep[k].name);
      wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, sweep[k].name, closed_ns);
    end
    note($sformatf("closing sweep: pointers from %0d to %0d edges around the closing edge on both lanes", SWEEP_FIRST, SWEEP_LAST));

    // accesses in the first aclk cycle of idle, after closures of odd and even length
    accesses_after_closures(closures, "idle");
    write_register(REG_BIN_TH2, 1024);
    scratch_register = 32'd1024;

    // the idle flush and the tile clears end with no hits, and the gates close
    launch_epoch(clears);
    wait_events(clears.received_at_launch + 1, 20000.0, clears.name);
    wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, clears.name, closed_ns);
    expect_gates_quiet(200, clears.name);
    launch_epoch(reclaim);
    wait_events(reclaim.received_at_launch + 1, 20000.0, reclaim.name);
    wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, reclaim.name, closed_ns);
    set_flush_cycles(60000);
    launch_epoch(commanded);
    wait_events(commanded.received_at_launch + 1, 20000.0, commanded.name);
    wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, commanded.name, closed_ns);
    expect_gates_quiet(200, commanded.name);
    set_flush_cycles(IDLE_FLUSH_CYCLES);
    note("idle flush, tile clears and flush command: every gate closed two cycles after the last event");

    // one lane held in receive reset while the other idles
    for (int lane = 0; lane < 2; lane++) begin
      tb_epoch ep;
      real reset_ns;
      real dropped_ns;
      ep = held_reset[lane];
      read_register(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS, drops_before);
      launch_epoch(ep);
      reset_ns = ep.base_ns + ep.marks[0].at_ns;

      // The lane's ready falls on the next rx edge and reaches the core in two edges, which close the
      // lane on the third. The gates then open to clear its read side, until its write pointer has
      // been reset through two rx edges and one more and come back through two core edges. They
      // close two edges later.
      bound = int'($ceil(4.0 * RX_PERIOD[lane] / period_ns)) + 7;
      wait_until(reset_ns + real'(bound + 4) * period_ns);
      wait_gates_closed(1'b1, reset_ns, bound, ep.name, closed_ns);
      if (gates_probed() && gate_woken_ns[gate_index[INGEST_GATES[lane]]] < reset_ns)
        fail($sformatf("%s: the gates did not open to clear the lane's read side", ep.name));
      note($sformatf("%s: every gate closed %0.0f cycles after the reset, at most %0d allowed", ep.name, (closed_ns - reset_ns) / period_ns, bound));
      expect_gates_quiet(500, ep.name);
      wait_until(ep.base_ns + 6500.0);
      dropped_ns = ep.pins[2];
      wait_gates_closed(1'b1, core_edge(pointer_edge(lane, longint'((dropped_ns - RX_PHASE[lane]) / RX_PERIOD[lane]))), 4,
                        $sformatf("%s, after three dropped hits", ep.name), closed_ns);
      if (gates_probed() && gate_woken_ns[gate_index[INGEST_GATES[lane]]] < ep.pins[0])
        fail($sformatf("%s: the gates did not open to count the dropped hits", ep.name));
      read_register(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS, value);
      if (value[15:0] - drops_before[15:0] != 16'd3) fail($sformatf("%s: LANE%0d_DROPS gained %0d for 3 dropped hits", ep.name, lane, value[15:0] - drops_before[15:0]));
      wait_events(ep.received_at_launch + 1, 20000.0, ep.name);
      wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, ep.name, closed_ns);
      if ($realtime > ep.base_ns + ep.marks[0].at_ns + ep.marks[0].length_ns - 2000.0) fail($sformatf("%s: the other lane's track took too long", ep.name));
      expect_gates_quiet(200, ep.name);
      wait_events(ep.received_at_launch + 2, 40000.0, ep.name);
      wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, ep.name, closed_ns);
    end
    note("lanes held in receive reset: every gate closed while the other lane idled");

    // scan_en opens every regional gate through its test enable
    if (gates_probed()) begin
      expect_gates_quiet(20, "before scan_en");
      @(negedge core_clk);
      foreach (gate_name[i]) pulses[i] = gate_pulses[i];
      scan_en = 1'b1;
      repeat (40) @(negedge core_clk);
      scan_en = 1'b0;
      foreach (gate_name[i]) begin
        if (gate_pulses[i] - pulses[i] != 40) fail($sformatf("gate %s passed %0d of 40 edges with scan_en high", gate_name[i], gate_pulses[i] - pulses[i]));
      end
      expect_gates_quiet(20, "after scan_en");
      note($sformatf("scan_en: all %0d gates passed every edge", gate_name.size()));
    end
    launch_epoch(scanned);
    wait_events(scanned.received_at_launch + 1, 20000.0, scanned.name);
    wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, scanned.name, closed_ns);

    // a write and a read presented as aresetn rises, with the gates closed
    for (int k = 0; k < 2; k++) begin
      expect_gates_quiet(20, "before aresetn");
      fork
        begin
          #(3.3 + 2.9 * real'(k));
          pulse_areset(real'(2 * ARESET_CYCLES) * period_ns + 1.9);
        end
        begin
          longint pulses[GATE_SLOTS];
          wait (aresetn === 1'b0);
          foreach (gate_name[i]) pulses[i] = gate_pulses[i];
          wait (aresetn === 1'b1);
          foreach (gate_name[i]) if (gate_pulses[i] != pulses[i]) fail($sformatf("gate %s opened in aresetn", gate_name[i]));
        end
      join_none
      wait (aresetn === 1'b0);
      if (k == 0) begin
        axi_write(REG_BIN_TH2, 32'h0001_2345, 4'hF, response, 1'b1);
        if (response != RESP_OKAY) fail($sformatf("write in the first cycle after aresetn: response %0d", response));
      end else begin
        axi_read(REG_BIN_TH2, value, response, 1'b1);
        if (response != RESP_OKAY || value != 32'h0001_2345) fail($sformatf("read in the first cycle after aresetn: response %0d data 0x%08h", response, value));
      end
      wait_gates_closed(1'b1, $realtime, 8, "after an access at aresetn", closed_ns);
    end
    write_register(REG_BIN_TH2, 1024);
    note("aresetn: a write and a read at its release woke the closed gates");

    // a core reset in the closed block opens every gate through the reset and the map clear
    expect_gates_quiet(20, "before a core reset");
    launch_epoch(after_reset);
    wait (core_rst_n === 1'b0);
    fall_ns = $realtime;
    foreach (gate_name[i]) pulses[i] = gate_pulses[i];
    wait (core_rst_n === 1'b1);
    rise_ns = $realtime;
    foreach (gate_name[i]) begin
      withheld[i] = gate_withheld[i];
      if (gate_pulses[i] - pulses[i] != core_edge_after(rise_ns) - core_edge_after(fall_ns))
        fail($sformatf("gate %s passed %0d of %0d edges in a core reset", gate_name[i], gate_pulses[i] - pulses[i],
                       core_edge_after(rise_ns) - core_edge_after(fall_ns)));
    end
    expect_register(REG_FLUSH_CYCLES, 4096, 32'hFFFF_FFFF, "FLUSH_CYCLES read in the first aclk cycle after a core reset");
    if (gates_probed()) begin
      // The release takes two synchronizer edges, the map clear two idle steps and 512 words, and the
      // last word three edges through the forwarding history. The gates close two edges later.
      wait_until(rise_ns + 515.0 * period_ns);
      foreach (gate_name[i]) begin
        if ((ingest_gate(i) || gate_name[i].substr(0, 4) == "u_map") && gate_withheld[i] != withheld[i])
          fail($sformatf("gate %s closed during the map clear", gate_name[i]));
      end
      wait_gates_closed(1'b1, rise_ns, 1 + 2 + 514 + 3 + 2, "after a core reset", closed_ns);
      note($sformatf("core reset: every gate open through it, and closed %0.0f cycles after its release", (closed_ns - rise_ns) / period_ns));
    end

    // a write in the first aclk cycle after the second core reset, and hits during its map clear
    wait_until(after_reset.base_ns + after_reset.marks[1].at_ns + 1.0);
    wait (core_rst_n === 1'b1);
    set_flush_cycles(IDLE_FLUSH_CYCLES);
    expect_register(REG_FLUSH_CYCLES, IDLE_FLUSH_CYCLES, 32'hFFFF_FFFF, "FLUSH_CYCLES after a core reset");
    check_lut(scratch_word, scratch_word, "table word kept through core resets");
    wait_events(after_reset.received_at_launch + 4, 40000.0, after_reset.name);
    wait_gates_closed(1'b1, received_ns[received.size() - 1], 2, after_reset.name, closed_ns);
  endtask

  // ---------------------------------------------------------------------
  // Flush commands in dense traffic

  localparam int FLUSH_EPOCHS = 48;
  localparam int FLUSH_STREAM_HITS = 360;
  localparam int FLUSH_STRANDS = 3;
  localparam int FLUSH_BLOCKS = 3;
  localparam int FLUSH_WINDOW = 10;
  localparam int FLUSH_IDLE_CYCLES = 100;
  localparam int FLUSH_PHASES = 32;
  localparam int FLUSH_CUT_SEARCH = 12;
  localparam real FLUSH_AT_NS = 1400.0;

  tb_track flush_tracks[$];
  int flush_hit_track[$];
  int flush_hit_position[$];

  function automatic int start_along(int step, int pixels);
    if (step > 0) return rng.range(0, 16 - pixels);
    if (step < 0) return rng.range(pixels - 1, 15);
    return rng.range(0, 15);
  endfunction

  // A straight line of 3 to 8 pixels in the centre two tiles of a block, with a deposit that falls
  // along it. The walk of any run of its hits then goes from the first hit to the last, so the event
  // shows where the run starts and ends.
  function automatic tb_track block_line(int block);
    tb_track t;
    int pixels;
    int direction;
    int column;
    int row;
    int tot;
    int fall;
    t = new();
    t.label = new_label();
    pixels = rng.range(3, 8);
    direction = rng.below(8);
    column = 80 + 128 * (block % 3) + start_along(STEP_DC[direction], pixels);
    row = 80 + 128 * (block / 3) + start_along(STEP_DR[direction], pixels);
    tot = rng.range(120, 400);
    fall = rng.range(6, 14);
    for (int i = 0; i < pixels; i++) t.add(column + i * STEP_DC[direction], row + i * STEP_DR[direction], tot - i * fall, i);
    return t;
  endfunction

  // The strands take turns hit by hit, and each strand moves through blocks of its own, so that no
  // two tracks share a neighbourhood and each block's tiles are claimed again by a later track once
  // the track before has expired. The offset of each hit is its place in the stream.
  function automatic void build_flush_stream();
    tb_track plan[FLUSH_STRANDS];
    int current[FLUSH_STRANDS];
    int turns[FLUSH_STRANDS];
    int strand;
    int position;
    tb_track t;
    for (int s = 0; s < FLUSH_STRANDS; s++) turns[s] = 0;
    for (int i = 0; i < FLUSH_STREAM_HITS; i++) begin
      strand = i % FLUSH_STRANDS;
      if (plan[strand] == null || flush_tracks[current[strand]].size() == plan[strand].size()) begin
        plan[strand] = block_line(strand + FLUSH_STRANDS * (turns[strand] % FLUSH_BLOCKS));
        turns[strand]++;
        t = new();
        t.label = plan[strand].label;
        flush_tracks.push_back(t);
        current[strand] = flush_tracks.size() - 1;
      end
      t = flush_tracks[current[strand]];
      position = t.size();
      t.add(plan[strand].columns[position], plan[strand].rows[position], plan[strand].tots[position], i);
      flush_hit_track.push_back(current[strand]);
      flush_hit_position.push_back(position);
    end
  endfunction

  function automatic longint flush_key(int index);
    return 64'h1000_0000 + 64'h0001_0000 * index;
  endfunction

  // Both lanes send a hit on every rx edge, above the ingest rate, and the flush moves by one and a
  // half core periods from one epoch to the next.
  function automatic tb_epoch flush_epoch(int index);
    tb_epoch ep;
    tb_track t;
    int position;
    ep = new($sformatf("flush %0d", index));
    ep.window = FLUSH_WINDOW;
    for (int i = 0; i < FLUSH_STREAM_HITS; i++) begin
      t = flush_tracks[flush_hit_track[i]];
      position = flush_hit_position[i];
      void'(ep.add(t.columns[position], t.rows[position], t.tots[position], flush_key(index) + i, i % 2, 5.0 * real'(i), t.label));
    end
    void'(ep.mark(MARK_FLUSH, FLUSH_AT_NS + 1.5 * real'(index) * period_ns, 0.0));
    return ep;
  endfunction

  // the event of hits first to last of a stream track
  function automatic bit [63:0] segment_event(tb_track t, int first, int last, int index, bit early);
    tee_track track;
    tee_hit h;
    tee_event e;
    track = new();
    track.first_toa = 32'(flush_key(index) + t.offsets[first]);
    track.early = early;
    for (int p = first; p <= last; p++) begin
      h = new();
      h.column = t.columns[p];
      h.row = t.rows[p];
      h.tot = t.tots[p];
      h.toa = 32'(flush_key(index) + t.offsets[p]);
      model.grow(track, h);
    end
    e = model.evaluate(track);
    return e.data;
  endfunction

  // mark the table entries of every run of hits that a cut can leave
  function automatic void flush_lookups();
    foreach (flush_tracks[k]) begin
      for (int first = 0; first < flush_tracks[k].size(); first++) begin
        for (int last = first; last < flush_tracks[k].size(); last++) void'(segment_event(flush_tracks[k], first, last, 0, 1'b0));
      end
    end
  endfunction

  // the model's events for the epoch with the flush just before hit cut
  function automatic tee_model cut_model(tb_epoch ep, int cut);
    tee_model trial;
    trial = new(num_engines);
    trial.lut = model.lut;
    trial.window = FLUSH_WINDOW;
    trial.bin_th = model.bin_th;
    foreach (ep.hits[i]) begin
      if (i == cut) trial.flush(0.0);
      trial.push(ep.hits[i], ep.hits[i].release_ns);
    end
    trial.flush(0.0);
    return trial;
  endfunction

  // differences between the model's events and the received ones, as messages
  function automatic int event_differences(tee_model trial, bit [63:0] got[$], real got_ns[$], ref string lines[$]);
    int expected[bit [63:0]];
    int count;
    count = 0;
    foreach (trial.events[i]) begin
      if (expected.exists(trial.events[i].data)) expected[trial.events[i].data]++;
      else expected[trial.events[i].data] = 1;
    end
    foreach (got[i]) begin
      if (expected.exists(got[i]) && expected[got[i]] > 0) expected[got[i]]--;
      else begin
        count++;
        lines.push_back($sformatf("unexpected event at %0.1f ns: %s", got_ns[i], describe(got[i])));
      end
    end
    foreach (trial.events[i]) begin
      if (expected[trial.events[i].data] > 0) begin
        expected[trial.events[i].data]--;
        count++;
        lines.push_back($sformatf("missing event: %s (track %0d, %0d hits)", describe(trial.events[i].data),
                                  trial.events[i].track.label, trial.events[i].track.hits));
      end
    end
    return count;
  endfunction

  // wait until the epoch's hits are in, every engine is free and every event is out
  task automatic drain_flush_epoch(tb_epoch ep, longint hits_total);
    bit [31:0] hits;
    bit [31:0] status;
    bit [31:0] events;
    real deadline;
    wait_lanes_sent();
    wait_until(ep.base_ns + ep.marks[0].at_ns + 500.0);
    deadline = $realtime + 20000.0;
    do begin
      read_register(REG_HITS, hits);
    end while (hits != hits_total[31:0] && $realtime < deadline);
    if (hits != hits_total[31:0]) fail($sformatf("%s: HITS reads %0d, %0d hits were sent", ep.name, hits, hits_total));
    do begin
      read_register(REG_STATUS, status);
      read_register(REG_EVENTS, events);
    end while ((status[11:8] != 0 || status[19:16] != 0 || events != received.size() - received_at_core_reset) && $realtime < deadline);
    if (status[11:8] != 0 || status[19:16] != 0)
      fail($sformatf("%s: STATUS 0x%08h, the engines did not come free within 20 us", ep.name, status));
    if (events != received.size() - received_at_core_reset)
      fail($sformatf("%s: EVENTS reads %0d, %0d events received", ep.name, events, received.size() - received_at_core_reset));
  endtask

  // Check that the epoch's events hold every hit exactly once, and find the cut of the flush. Every
  // event must be a run of consecutive hits of one stream track, from its first toa up to the hit
  // before the track's next event, and the runs of each track must cover all of it. The model then
  // runs with the flush before each hit that starts a run, and the events must equal one such run.
  task automatic check_flush_epoch(tb_epoch ep, int index, ref int cuts[$]);
    bit [63:0] got[$];
    real got_ns[$];
    int event_at[int];
    int starts[$];
    int later[$];
    bit [31:0] base_toa;
    int first_split;
    int offset;
    int runs;
    int last;
    int split_tracks;
    int best;
    int best_count;
    int count;
    bit [63:0] expected;
    string lines[$];
    string best_lines[$];
    tb_track t;
    tee_model trial;
    tee_model best_trial;

    for (int i = ep.received_at_launch; i < received.size(); i++) begin
      got.push_back(received[i]);
      got_ns.push_back(received_ns[i]);
    end

    // place each event at the hit of its first toa
    base_toa = 32'(flush_key(index));
    first_split = FLUSH_STREAM_HITS;
    foreach (got[i]) begin
      offset = int'(got[i][31:0] - base_toa);
      if ($isunknown(got[i]) || got[i][33:32] != 2'b00 || offset < 0 || offset >= FLUSH_STREAM_HITS) begin
        fail($sformatf("%s: event at %0.1f ns starts at no hit of the epoch: %s", ep.name, got_ns[i], describe(got[i])));
      end else if (event_at.exists(offset)) begin
        fail($sformatf("%s: two events start at hit %0d (toa 0x%08h): %s at %0.1f ns and %s at %0.1f ns", ep.name, offset,
                       got[i][31:0], describe(got[event_at[offset]]), got_ns[event_at[offset]], describe(got[i]), got_ns[i]));
      end else begin
        event_at[offset] = i;
        if (flush_hit_position[offset] > 0 && offset < first_split) first_split = offset;
      end
    end

    // every hit in exactly one event
    split_tracks = 0;
    foreach (flush_tracks[k]) begin
      t = flush_tracks[k];
      if (!event_at.exists(t.offsets[0])) begin
        fail($sformatf("%s: the first hit of track %0d (hit %0d, toa 0x%08h) starts no event", ep.name, t.label, t.offsets[0],
                       base_toa + 32'(t.offsets[0])));
        continue;
      end
      runs = 0;
      for (int p = 0; p < t.size(); p++) begin
        if (!event_at.exists(t.offsets[p])) continue;
        runs++;
        last = p;
        while (last + 1 < t.size() && !event_at.exists(t.offsets[last + 1])) last++;
        expected = segment_event(t, p, last, index, got[event_at[t.offsets[p]]][35]);
        if (got[event_at[t.offsets[p]]] != expected)
          fail($sformatf("%s: track %0d, hits %0d to %0d (toa 0x%08h to 0x%08h): received %s at %0.1f ns, expected %s", ep.name,
                         t.label, t.offsets[p], t.offsets[last], base_toa + 32'(t.offsets[p]), base_toa + 32'(t.offsets[last]),
                         describe(got[event_at[t.offsets[p]]]), got_ns[event_at[t.offsets[p]]], describe(expected)));
      end
      if (runs > 1) split_tracks++;
    end

    // Try the run starts just before the first split first, then the others. A flush that splits
    // no track falls between tracks and leaves the events as they are without it.
    if (first_split == FLUSH_STREAM_HITS) starts.push_back(FLUSH_STREAM_HITS);
    foreach (event_at[start]) begin
      if (start <= first_split && start >= first_split - FLUSH_CUT_SEARCH) starts.push_back(start);
      else later.push_back(start);
    end
    starts.rsort();
    foreach (later[i]) starts.push_back(later[i]);
    best = -1;
    best_count = 1 << 30;
    foreach (starts[i]) begin
      lines.delete();
      trial = cut_model(ep, starts[i]);
      count = event_differences(trial, got, got_ns, lines);
      if (count < best_count) begin
        best = starts[i];
        best_count = count;
        best_lines = lines;
        best_trial = trial;
      end
      if (count == 0) break;
    end
    if (best_count != 0) begin
      fail($sformatf("%s: no flush point gives the received events, the nearest is before hit %0d with %0d differences", ep.name, best, best_count));
      foreach (best_lines[i]) if (i < 8) fail($sformatf("%s: %s", ep.name, best_lines[i]));
    end
    if (best_trial == null) return;

    // keep the events of the found cut for the checks at the end of the run
    foreach (best_trial.events[i]) begin
      best_trial.events[i].epoch = index;
      model.events.push_back(best_trial.events[i]);
    end
    model.hits_processed += best_trial.hits_processed;
    model.hits_since_reset += best_trial.hits_since_reset;
    model.early_closes += best_trial.early_closes;
    model.ambiguous += best_trial.ambiguous;
    if (best_trial.max_open > model.max_open) model.max_open = best_trial.max_open;
    if (best == FLUSH_STREAM_HITS) begin
      note($sformatf("%s: the flush fell between tracks, %0d events", ep.name, got.size()));
      return;
    end
    cuts.push_back(best);
    note($sformatf("%s: flush before hit %0d (track %0d, pixel %0d), %0d tracks split, %0d events", ep.name, best,
                   flush_tracks[flush_hit_track[best]].label, flush_hit_position[best], split_tracks, got.size()));
  endtask

  // The control test ends with a core reset and no hit after it, so HITS and EVENTS count the sweep
  // alone and the checks at the end of the run hold for it.
  task automatic flush_sweep();
    tb_epoch ep;
    int cuts[$];
    int phases[int];
    bit [31:0] hits_before;
    longint hits_total;
    identify();
    hits_exact = 1'b1;
    read_register(REG_HITS, hits_before);
    hits_total = hits_before;
    set_flush_cycles(FLUSH_IDLE_CYCLES);
    build_flush_stream();
    fill_lut_random();
    flush_lookups();
    load_lut(1'b0);
    note($sformatf("flush sweep: %0d epochs of %0d hits on %0d tracks, %0d strands in turn", FLUSH_EPOCHS, FLUSH_STREAM_HITS,
                   flush_tracks.size(), FLUSH_STRANDS));
    for (int index = 0; index < FLUSH_EPOCHS; index++) begin
      ep = flush_epoch(index);
      launch_epoch(ep);
      hits_total += ep.hits.size();
      drain_flush_epoch(ep, hits_total);
      check_flush_epoch(ep, index, cuts);
    end
    foreach (cuts[i]) phases[cuts[i]] = 1;
    cuts.sort();
    if (cuts.size() > 0) note($sformatf("flush sweep: the cuts fell before %0d different hits, from hit %0d to %0d", phases.num(), cuts[0], cuts[cuts.size() - 1]));
    if (phases.num() < FLUSH_PHASES) fail($sformatf("flush sweep: the cuts fell before %0d different hits, at least %0d needed", phases.num(), FLUSH_PHASES));
  endtask

  // ---------------------------------------------------------------------
  // Top sequence

  bit test_started;
  bit test_ended;
  bit control_done;
  bit backpressure_done;
  bit control_resets_done;
  bit event_resets_done;
  bit lane_drops_done;

  initial begin
    test_started = 1'b0;
    test_ended = 1'b0;
    control_done = 1'b0;
    backpressure_done = 1'b0;
    control_resets_done = 1'b0;
    event_resets_done = 1'b0;
    lane_drops_done = 1'b0;
    errors = 0;
    stalls = new();
    wrap_request = 1'b0;
    wrap_done = 1'b0;
    wrap_preset = '0;
    core_resets = 0;
    control_running = 1'b0;
    cycle = 0;
    label_count = 0;
    axi_busy = 1'b0;
    access_serial = 0;
    gate_faults = 0;
    drops_allowed = 1'b0;
    hits_exact = 1'b1;
    random_start = 1'b0;
    received_at_core_reset = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ev_ready = 1'b1;
    held_valid = 1'b0;
    core_low_edges = 0;
    event_port_moves = 0;
    control_port_moves = 0;
    aw_taken_ns = -1.0;
    w_taken_ns = -1.0;
    ar_taken_ns = -1.0;
    aclk_core_low_edges = 0;
    aclk_areset_low_edges = 0;
    lane_sent[0] = 0;
    lane_sent[1] = 0;
    lane_last[0] = -1;
    lane_last[1] = -1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    core_rst_n = 1'b1;
    aresetn = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    foreach (lut_loaded[i]) lut_loaded[i] = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.843;
    rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    noise = new(64'(seed) + 64'd31);
    limit_ns = 3.0e6;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));

    if (test_name != "reset_start") power_on();

    case (test_name)
      "workload", "sustained", "engines", "tiles", "merge", "forward",
      "backpressure", "control", "resets", "reset_start", "edges", "idle", "stalls": ;
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    test_started = 1'b1;
    wait (test_ended);
    finish_run();
  end

  // Run each test in an initial block of its own
  // Each initial block and the tasks that it calls become one C++ function in the sign-off
  // bench, and a single block that called every test took the C++ compiler 15 minutes at -O1.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sustained") begin
      test_sustained();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "engines") begin
      test_engines();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tiles") begin
      test_tiles();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "merge") begin
      test_merge();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "forward") begin
      test_forward();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      backpressure_done = 1'b1;
    end
  end

  // The stall cases follow the back-pressure run, in a block of its own to keep the C++ function small
  initial begin
    wait (backpressure_done);
    check_outcome();
    restart_core("stall cases");
    test_stalls();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_started);
    if (test_name == "stalls") begin
      test_stalls();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "control") begin
      test_control();
      control_done = 1'b1;
    end
  end

  // The flush sweep ends the control run, in a block of its own to keep the C++ function small
  initial begin
    wait (control_done);
    flush_sweep();
    test_ended = 1'b1;
  end

  // The resets run checks the ports at core and lane resets first, then resets in traffic, each part
  // in a block of its own to keep the C++ function small
  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_control_port_resets();
      control_resets_done = 1'b1;
    end
  end

  initial begin
    wait (control_resets_done);
    test_event_port_resets();
    event_resets_done = 1'b1;
  end

  initial begin
    wait (event_resets_done);
    restart_core("lane drops at a lane reset");
    test_lane_drop_resets();
    lane_drops_done = 1'b1;
  end

  initial begin
    wait (lane_drops_done);
    restart_core("resets in traffic");
    test_resets();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_start") begin
      test_reset_start();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edges") begin
      test_edges();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      test_ended = 1'b1;
    end
  end

  // watchdog
  initial begin
    #(1.0);
    wait (limit_ns > 0.0);
    #(limit_ns);
    fatal($sformatf("watchdog: run %s still going at %0.1f us", test_name, $realtime / 1000.0));
  end

endmodule
