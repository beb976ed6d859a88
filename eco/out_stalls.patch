diff -ruN a/rtl/tee_axi.sv b/rtl/tee_axi.sv
--- a/rtl/tee_axi.sv	2026-12-26 00:09:46.017808797 +0000
+++ b/rtl/tee_axi.sv	2026-12-26 00:09:50.146180233 +0000
@@ -46,6 +46,7 @@
   input  logic [15:0] lane1_drops,
   input  logic        hit_taken,
   input  logic        event_written,
+  input  logic [31:0] out_stalls,
 
   output logic        lut_req,
   output logic        lut_write,
@@ -150,6 +151,7 @@
     .lane1_drops   (lane1_drops),
     .hit_taken     (hit_taken),
     .event_written (event_written),
+    .out_stalls    (out_stalls),
     .lut_req       (lut_req),
     .lut_write     (lut_write),
     .lut_code      (lut_code),
diff -ruN a/rtl/tee_axi_regs.sv b/rtl/tee_axi_regs.sv
--- a/rtl/tee_axi_regs.sv	2026-12-26 00:09:46.017967976 +0000
+++ b/rtl/tee_axi_regs.sv	2026-12-26 00:09:50.146321908 +0000
@@ -32,6 +32,7 @@
   input  logic [15:0]  lane1_drops,
   input  logic         hit_taken,
   input  logic         event_written,
+  input  logic [31:0]  out_stalls,
 
   output logic         lut_req,
   output logic         lut_write,
@@ -47,7 +48,7 @@
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = {24'h7EE001, 8'(NUM_ENGINES)};
+  localparam logic [31:0] ID_VALUE = {24'h7EE002, 8'(NUM_ENGINES)};
 
   // Word addresses
   localparam logic [13:0] ADDR_ID = 14'h0000;
@@ -63,6 +64,7 @@
   localparam logic [13:0] ADDR_LANE1_DROPS = 14'h000D;
   localparam logic [13:0] ADDR_HITS = 14'h000E;
   localparam logic [13:0] ADDR_EVENTS = 14'h000F;
+  localparam logic [13:0] ADDR_OUT_STALLS = 14'h0010;
 
   typedef enum logic [2:0] {
     STATE_IDLE,
@@ -114,6 +116,7 @@
       ADDR_LANE1_DROPS: read_value = 32'(lane1_drops);
       ADDR_HITS: read_value = hits;
       ADDR_EVENTS: read_value = events;
+      ADDR_OUT_STALLS: read_value = out_stalls;
       default: mapped = 1'b0;
     endcase
   end
diff -ruN a/rtl/tee_out_fifo.sv b/rtl/tee_out_fifo.sv
--- a/rtl/tee_out_fifo.sv	2026-12-26 00:09:46.018975195 +0000
+++ b/rtl/tee_out_fifo.sv	2026-12-26 00:09:50.145811681 +0000
@@ -12,7 +12,9 @@
 
   output logic        out_valid,
   output logic [63:0] out_data,
-  input  logic        out_ready
+  input  logic        out_ready,
+
+  output logic [31:0] stalls
 );
 
   localparam int DEPTH = 256;
@@ -151,6 +153,17 @@
     end
   end
 
+  // Count the cycles in which the framer holds an event back
+  // The output gate is open in every such cycle, because a held event keeps the FIFO
+  // from reading empty one cycle earlier.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stalls <= '0;
+    end else if (out_valid && !out_ready) begin
+      stalls <= stalls + 1'b1;
+    end
+  end
+
   assign empty = (stored == '0) && !fetch_valid && !hold_valid && !out_valid;
 
   // Check the FIFO
diff -ruN a/rtl/wuppertal_tee.sv b/rtl/wuppertal_tee.sv
--- a/rtl/wuppertal_tee.sv	2026-12-26 00:09:46.019988997 +0000
+++ b/rtl/wuppertal_tee.sv	2026-12-26 00:09:50.146026073 +0000
@@ -154,6 +154,7 @@
   logic        ctl_lut_rsp_valid;
   logic [31:0] ctl_lut_rdata;
   logic        ctl_lut_active;
+  logic [31:0] out_stalls;
 
   tee_axi #(
     .NUM_ENGINES (NUM_ENGINES)
@@ -197,6 +198,7 @@
     .lane1_drops   (lane1_drops),
     .hit_taken     (hit_taken),
     .event_written (event_written),
+    .out_stalls    (out_stalls),
     .lut_req       (ctl_lut_req),
     .lut_write     (ctl_lut_write),
     .lut_code      (ctl_lut_code),
@@ -473,7 +475,8 @@
     .empty     (out_empty),
     .out_valid (ev_valid),
     .out_data  (ev_data),
-    .out_ready (ev_ready)
+    .out_ready (ev_ready),
+    .stalls    (out_stalls)
   );
 
   // ingest gates
diff -ruN a/model/tee_model_pkg.sv b/model/tee_model_pkg.sv
--- a/model/tee_model_pkg.sv	2026-12-26 00:09:46.021374797 +0000
+++ b/model/tee_model_pkg.sv	2026-12-26 00:31:13.432347475 +0000
@@ -497,4 +497,67 @@
     endfunction
   endclass
 
+  // Output stall score
+  // The model above has no cycle timing, and a stall depends on the framer's ready pattern and on
+  // the cycle in which the block raises ev_valid. The bench therefore feeds this score with the
+  // ev_valid and ev_ready that it sees on every core edge, and never with the block's own counter.
+  class tee_stall_score;
+    bit [31:0] start;
+    longint cycles;
+    longint total;
+    int run;
+    int longest;
+    int single_stalls;
+
+    function new();
+      start = '0;
+      cycles = 0;
+      total = 0;
+      run = 0;
+      longest = 0;
+      single_stalls = 0;
+    endfunction
+
+    // one core edge
+    function void observe(bit valid, bit ready);
+      if (valid && !ready) begin
+        cycles++;
+        total++;
+        run++;
+        if (run > longest) longest = run;
+      end else begin
+        if (run == 1) single_stalls++;
+        run = 0;
+      end
+    endfunction
+
+    // the core reset clears the count
+    function void clear();
+      start = '0;
+      cycles = 0;
+      run = 0;
+    endfunction
+
+    // the count continues from a value set in the block
+    function void preset(bit [31:0] value);
+      start = value;
+      cycles = 0;
+    endfunction
+
+    function bit [31:0] expected();
+      bit [31:0] low;
+      low = cycles[31:0];
+      return start + low;
+    endfunction
+
+    // a read taken between two expected values, across the wrap too
+    static function bit in_window(bit [31:0] value, bit [31:0] first, bit [31:0] last);
+      bit [31:0] offset;
+      bit [31:0] span;
+      offset = value - first;
+      span = last - first;
+      return offset <= span;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/tb_wuppertal_tee.sv b/tb/tb_wuppertal_tee.sv
--- a/tb/tb_wuppertal_tee.sv	2026-12-26 00:09:46.021135357 +0000
+++ b/tb/tb_wuppertal_tee.sv	2026-12-26 00:39:47.620912552 +0000
@@ -20,8 +20,12 @@
   localparam bit [15:0] REG_LANE1_DROPS = 16'h0034;
   localparam bit [15:0] REG_HITS = 16'h0038;
   localparam bit [15:0] REG_EVENTS = 16'h003C;
+  localparam bit [15:0] REG_OUT_STALLS = 16'h0040;
   localparam bit [15:0] LUT_BASE = 16'h8000;
 
+  // ID above the engine count, with the register map revision in bits 15:8
+  localparam bit [23:0] ID_PREFIX = 24'h7EE002;
+
   localparam int RESP_OKAY = 0;
   localparam int RESP_SLVERR = 2;
   localparam int RESP_DECERR = 3;
@@ -175,6 +179,12 @@
 
   bit axi_busy;
 
+  // output stalls, and the counter value that the wrap run sets in the block
+  tee_stall_score stalls;
+  bit wrap_request;
+  bit wrap_done;
+  bit [31:0] wrap_preset;
+
   // regional gates, as their probes report them
   localparam int GATE_SLOTS = 32;
   localparam string INGEST_GATES[5] = '{"u_lane0_gate", "u_lane1_gate", "u_merge_gate", "u_dispatch_gate", "u_control_gate"};
@@ -369,6 +379,14 @@
     held_data <= ev_data;
   end
 
+  // Count the stalls that the port shows
+  // The counter is cleared while core_rst_n is low and ev_valid stays low for the two cycles that
+  // the output's reset synchronizer adds, so a count by core_rst_n alone matches it.
+  always @(posedge core_clk) begin
+    if (!core_rst_n) stalls.clear();
+    else if (!random_start) stalls.observe(ev_valid === 1'b1, ev_ready === 1'b1);
+  end
+
   // Check that no control channel is ready in reset, from the first aclk edge after the one on which
   // the reset is first seen low, so that a reset that falls on an edge is never judged.
   always @(posedge aclk) begin
@@ -652,7 +670,7 @@
   task automatic identify();
     bit [31:0] id;
     read_register(REG_ID, id);
-    if (id[31:8] !== 24'h7EE001) fail($sformatf("ID reads 0x%08h", id));
+    if (id[31:8] !== ID_PREFIX) fail($sformatf("ID reads 0x%08h, register map revision 0x%02h, expected 0x%02h", id, id[15:8], ID_PREFIX[7:0]));
     num_engines = id[7:0];
     if (num_engines < 4 || num_engines > 10) fatal($sformatf("ID gives %0d engines, outside 4 to 10", num_engines));
     note($sformatf("ID 0x%08h: %0d engines", id, num_engines));
@@ -911,6 +929,25 @@
     if (model.ambiguous > 0) fail($sformatf("stream has %0d early-close ties that the model cannot order", model.ambiguous));
   endtask
 
+  // Read OUT_STALLS between two scores of the port, so that a read while the counter counts is
+  // judged against every value that it can take while the read is on its way through the core.
+  task automatic read_stalls(output bit [31:0] value, output bit [31:0] first, output bit [31:0] last);
+    first = stalls.expected();
+    read_register(REG_OUT_STALLS, value);
+    last = stalls.expected();
+  endtask
+
+  task automatic check_stalls(string what, output bit [31:0] value, input bit counting = 1'b0);
+    bit [31:0] first;
+    bit [31:0] last;
+    read_stalls(value, first, last);
+    if (counting && first == last) fail($sformatf("%s: the port showed no stall during the read", what));
+    if (!tee_stall_score::in_window(value, first, last)) begin
+      if (first == last) fail($sformatf("%s: OUT_STALLS reads %0d, expected %0d", what, value, first));
+      else fail($sformatf("%s: OUT_STALLS reads %0d, expected %0d to %0d", what, value, first, last));
+    end
+  endtask
+
   task automatic final_checks();
     bit [31:0] value;
     bit [31:0] drops0;
@@ -928,9 +965,13 @@
     if (value != received.size() - received_at_core_reset) fail($sformatf("EVENTS reads %0d, %0d events were received", value, received.size() - received_at_core_reset));
     read_register(REG_STATUS, value);
     if (value[11:8] != 0 || value[19:16] != 0 || value[0] != 0) fail($sformatf("STATUS reads 0x%08h at the end", value));
+    check_stalls("at the end", value);
+    note($sformatf("OUT_STALLS %0d at the end: %0d stall cycles seen at the port in all, the longest %0d, %0d single", value,
+                   stalls.total, stalls.longest, stalls.single_stalls));
   endtask
 
-  task automatic finish_run();
+  // wait for the last events, then check the counters and the events against the model
+  task automatic check_outcome();
     int waited;
     settle();
     waited = 0;
@@ -941,6 +982,28 @@
     #(2000.0);
     final_checks();
     compare_events();
+  endtask
+
+  // Start the next part of a run from a core reset, with the events, epochs and port score of the
+  // part before it cleared. The merge forgets its last toa in the reset, so the next epoch may start
+  // at any toa.
+  task automatic restart_core(string what);
+    ready_mode = READY_HIGH;
+    ready_percent = 100;
+    @(posedge core_clk);
+    #(0.37);
+    pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
+    received.delete();
+    received_ns.delete();
+    received_at_core_reset = 0;
+    epochs.delete();
+    have_sent = 1'b0;
+    stalls = new();
+    note($sformatf("%s: core reset, the bench starts afresh", what));
+  endtask
+
+  task automatic finish_run();
+    check_outcome();
     if (gate_name.size() > 0) note($sformatf("%0d regional gates probed on every edge, %0d faults", gate_name.size(), gate_faults));
     else if ($test$plusargs("gates")) fail("+gates given, but no regional gate was probed");
     note($sformatf("run %s done at %0.1f us, %0d core cycles", test_name, $realtime / 1000.0, cycle));
@@ -2682,6 +2745,7 @@
     bit [31:0] hits_before;
     bit [31:0] hits_after;
     bit [31:0] status;
+    bit [31:0] stall_count;
 
     identify();
     set_flush_cycles(256);
@@ -2754,6 +2818,8 @@
     if (hits_after >= full.hits.size()) fail("the ingest never stalled on the full output");
     if (status[11:8] + status[19:16] != num_engines) fail($sformatf("STATUS 0x%08h in the stall: an engine is free", status));
     if (received.size() != 0) fail("events left with ev_ready low");
+    check_stalls("output full", stall_count, 1'b1);
+    note($sformatf("output full: OUT_STALLS %0d while the framer holds the output", stall_count));
     ready_mode = READY_RANDOM;
     ready_percent = 60;
     settle();
@@ -2779,6 +2845,259 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Output stall counter
+
+  // 64 counts below the wrap, so that a stall of the held event carries the counter through 2^32
+  localparam bit [31:0] WRAP_PRESET = 32'hFFFF_FFC0;
+  localparam int LONG_STALL_CYCLES = 3000;
+  localparam int SINGLE_STALLS_WANTED = 50;
+
+  // Hold the next event at the port for exactly a number of cycles, then take it
+  // ev_ready is loaded on the core edge, so a change of ready_mode takes effect on the next edge. The
+  // first wait ends after the edge that raised ev_valid, and the later ones step past their edge.
+  task automatic hold_event(int cycles, string what);
+    longint held_from;
+    ready_mode = READY_LOW;
+    wait (ev_valid === 1'b1);
+    held_from = stalls.cycles;
+    if (cycles > 1) begin
+      repeat (cycles - 1) @(posedge core_clk);
+      #(period_ns / 4.0);
+    end
+    ready_mode = READY_HIGH;
+    repeat (2) @(posedge core_clk);
+    #(period_ns / 4.0);
+    if (stalls.cycles - held_from != cycles) fail($sformatf("%s: the port showed %0d stall cycles, %0d were set up", what, stalls.cycles - held_from, cycles));
+  endtask
+
+  // events written to the output FIFO and not yet taken at the port
+  task automatic events_in_output(output int count);
+    bit [31:0] written;
+    read_register(REG_EVENTS, written);
+    count = int'(written) - (received.size() - received_at_core_reset);
+  endtask
+
+  // Read OUT_STALLS while the held event stalls, at a different phase against aclk each time
+  task automatic reads_while_counting(int reads, string what, output int across_wrap);
+    bit [31:0] value;
+    bit [31:0] previous;
+    bit [31:0] first;
+    bit [31:0] last;
+    across_wrap = 0;
+    for (int k = 0; k < reads; k++) begin
+      repeat (k % 3) @(posedge core_clk);
+      first = stalls.expected();
+      check_stalls($sformatf("%s, read %0d", what, k), value, 1'b1);
+      last = stalls.expected();
+      if (last < first) across_wrap++;
+      if (k > 0 && value == previous) fail($sformatf("%s: OUT_STALLS stayed at %0d between two reads", what, value));
+      previous = value;
+    end
+    note($sformatf("%s: %0d reads while counting, the last %0d", what, reads, value));
+  endtask
+
+  function automatic tb_epoch single_tracks(string name, int count, longint key);
+    tb_epoch ep;
+    int column;
+    int row;
+    ep = new(name);
+    for (int k = 0; k < count; k++) begin
+      grid_spot(k, column, row);
+      void'(ep.add(column, row, 40 + 3 * k, key + 600 * k, k % 2, 30.0 * real'(k), new_label()));
+    end
+    return ep;
+  endfunction
+
+  task automatic test_stalls();
+    tb_epoch quiet;
+    tb_epoch single;
+    tb_epoch alone;
+    tb_epoch crowd;
+    tb_epoch toggled;
+    tb_epoch held;
+    tb_epoch after;
+    tb_epoch wrapped;
+    tb_rate_source source;
+    tb_track t;
+    real phases[$];
+    int duty[$];
+    int column;
+    int row;
+    int count;
+    int in_output;
+    int across_wrap;
+    longint key;
+    longint held_from;
+    bit [31:0] value;
+    bit [31:0] hits_before;
+    bit [31:0] hits_after;
+
+    identify();
+    set_flush_cycles(256);
+    check_stalls("at the start", value);
+
+    quiet = single_tracks("no stall", 24, 64'h0001_0000);
+    single = single_tracks("single stall", 1, 64'h0002_0000);
+    alone = new("held alone");
+    t = line_track(200, 200, 1, 0, 3, 50);
+    void'(add_track(alone, t, 64'h0003_0000, 2, 0.0, 20.0));
+
+    // enough tracks to fill the output FIFO and every engine, as in the back-pressure run
+    crowd = new("full output");
+    crowd.window = 40;
+    count = 256 + num_engines + 64;
+    key = 64'h0004_0000;
+    for (int k = 0; k < count; k++) begin
+      int label;
+      grid_spot(k, column, row);
+      label = new_label();
+      for (int i = 0; i < 4; i++) void'(crowd.add(column + i, row + i / 2, 30 + 20 * i, key + 20 * k + 10 * i, (k + i) % 2, real'(20 * k + 10 * i) * 3.33, label));
+    end
+
+    toggled = new("random ready");
+    source = new(rng, 64'h0010_0000);
+    phases = '{10000.0};
+    duty = '{50};
+    source.fill(toggled, 0.0, phases, duty);
+
+    epochs.push_back(quiet);
+    epochs.push_back(single);
+    epochs.push_back(alone);
+    epochs.push_back(crowd);
+    epochs.push_back(toggled);
+    fill_lut_random();
+    run_model();
+    load_lut(1'b0);
+
+    // no stall with ev_ready high
+    ready_mode = READY_HIGH;
+    launch_epoch(quiet);
+    settle();
+    check_stalls("no stall", value);
+    if (stalls.total != 0) fail($sformatf("no stall: the port showed %0d stall cycles with ev_ready high", stalls.total));
+
+    // one stall cycle
+    launch_epoch(single);
+    hold_event(1, "single stall");
+    settle();
+    check_stalls("single stall", value);
+    if (stalls.expected() != 1) fail($sformatf("single stall: the port showed %0d stall cycles in all, expected 1", stalls.expected()));
+
+    // a long stall of an event that is alone in the output
+    ready_mode = READY_LOW;
+    launch_epoch(alone);
+    wait (ev_valid === 1'b1);
+    events_in_output(in_output);
+    if (in_output != 1) fail($sformatf("held alone: %0d events in the output, expected 1", in_output));
+    held_from = stalls.cycles;
+    reads_while_counting(6, "held alone", across_wrap);
+    repeat (LONG_STALL_CYCLES) @(posedge core_clk);
+    #(period_ns / 4.0);
+    ready_mode = READY_HIGH;
+    settle();
+    check_stalls("after the long stall of a lone event", value);
+    note($sformatf("held alone: %0d stall cycles, OUT_STALLS %0d", stalls.cycles - held_from, value));
+
+    // stalls with the output FIFO full and the ingest waiting for it
+    ready_mode = READY_LOW;
+    launch_epoch(crowd);
+    wait_lanes_sent();
+    #(2000.0);
+    read_register(REG_HITS, hits_before);
+    #(real'(4 * flush_cycles_value) * period_ns);
+    read_register(REG_HITS, hits_after);
+    events_in_output(in_output);
+    note($sformatf("full output: %0d events in the output, HITS %0d and %0d", in_output, hits_before, hits_after));
+    if (in_output < 256) fail($sformatf("full output: only %0d events in the output FIFO", in_output));
+    if (hits_after != hits_before) fail("full output: the ingest kept taking hits");
+    reads_while_counting(6, "full output", across_wrap);
+    ready_percent = 30;
+    ready_mode = READY_RANDOM;
+    settle();
+    check_stalls("after the full output drained", value);
+
+    // many short stalls under a random ready
+    ready_percent = 50;
+    launch_epoch(toggled);
+    settle();
+    ready_mode = READY_HIGH;
+    check_stalls("random ready", value);
+    note($sformatf("stalls before the reset: %0d cycles, the longest %0d, %0d single", stalls.total, stalls.longest, stalls.single_stalls));
+    if (stalls.single_stalls < SINGLE_STALLS_WANTED) fail($sformatf("only %0d single stall cycles, at least %0d wanted", stalls.single_stalls, SINGLE_STALLS_WANTED));
+    if (stalls.longest < LONG_STALL_CYCLES) fail($sformatf("the longest stall took %0d cycles, at least %0d wanted", stalls.longest, LONG_STALL_CYCLES));
+    compare_events();
+    received_at_core_reset = received_at_core_reset - received.size();
+    received.delete();
+    received_ns.delete();
+    model.events.delete();
+
+    // A core reset while an event stalls clears the count, and the first access after it reads 0.
+    // The events that the reset drops are not judged.
+    held = single_tracks("held at reset", 3, 64'h0020_0000);
+    epochs.delete();
+    epochs.push_back(held);
+    run_model();
+    load_lut(1'b0);
+    ready_mode = READY_LOW;
+    launch_epoch(held);
+    wait_lanes_sent();
+    #(real'(2 * flush_cycles_value) * period_ns);
+    events_in_output(in_output);
+    if (in_output != 3) fail($sformatf("held at reset: %0d events in the output, expected 3", in_output));
+    reads_while_counting(2, "held at reset", across_wrap);
+    #(0.37);
+    pulse_core_reset(real'(CORE_RESET_CYCLES) * period_ns);
+    check_stalls("first access after a core reset", value);
+    if (stalls.expected() != 0) fail("first access after a core reset: the port showed a stall after the reset");
+    note($sformatf("first access after a core reset: OUT_STALLS %0d", value));
+    ready_mode = READY_HIGH;
+    received.delete();
+    received_ns.delete();
+    received_at_core_reset = 0;
+    epochs.delete();
+
+    // the count starts again from 0
+    identify();
+    set_flush_cycles(256);
+    after = single_tracks("after the reset", 4, 64'h0030_0000);
+    wrapped = single_tracks("through the wrap", 2, 64'h0040_0000);
+    epochs.push_back(after);
+    epochs.push_back(wrapped);
+    fill_lut_random();
+    run_model();
+    load_lut(1'b0);
+    launch_epoch(after);
+    hold_event(37, "after the reset");
+    settle();
+    check_stalls("after the reset", value);
+    if (stalls.expected() != 37) fail($sformatf("after the reset: the port showed %0d stall cycles, expected 37", stalls.expected()));
+
+    // The wrap needs the counter near 2^32, which only a run with the preset module reaches.
+    if ($test$plusargs("wrap")) begin
+      if (ev_valid !== 1'b0) fail("wrap: an event is still at the port");
+      wrap_preset = WRAP_PRESET;
+      wrap_request = 1'b1;
+      for (int k = 0; k < 100 && !wrap_done; k++) #(10.0);
+      if (!wrap_done) fatal("+wrap given, but nothing set the counter");
+      stalls.preset(WRAP_PRESET);
+      check_stalls("wrap preset", value);
+      ready_mode = READY_LOW;
+      launch_epoch(wrapped);
+      wait (ev_valid === 1'b1);
+      reads_while_counting(8, "through the wrap", across_wrap);
+      if (across_wrap == 0) fail("wrap: no read was on its way while the counter passed 2^32");
+      ready_mode = READY_HIGH;
+      settle();
+      check_stalls("after the wrap", value);
+      if (value >= WRAP_PRESET) fail($sformatf("wrap: OUT_STALLS reads 0x%08h, expected past 2^32", value));
+      note($sformatf("wrap: OUT_STALLS went from 0x%08h to 0x%08h, %0d reads on their way across 2^32", WRAP_PRESET, value, across_wrap));
+    end else begin
+      note("wrap not run: it needs +wrap and the preset module");
+      launch_epoch(wrapped);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------
   // Control port
 
   task automatic check_field(bit [15:0] address, bit [31:0] mask, bit [31:0] reset_value, string name);
@@ -2995,6 +3314,7 @@
     expect_register(REG_LANE1_DROPS, 0, 32'hFFFF_FFFF, "LANE1_DROPS reset");
     expect_register(REG_HITS, 0, 32'hFFFF_FFFF, "HITS reset");
     expect_register(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS reset");
+    expect_register(REG_OUT_STALLS, 0, 32'hFFFF_FFFF, "OUT_STALLS reset");
 
     // read and write, with byte strobes
     check_field(REG_WINDOW, 32'hFFFF_FFFF, 256, "WINDOW");
@@ -3006,10 +3326,10 @@
 
     // read-only registers keep their values, CONTROL reads 0
     axi_write(REG_ID, 32'h0, 4'hF, response);
-    expect_register(REG_ID, {24'h7EE001, 8'(num_engines)}, 32'hFFFF_FFFF, "ID after a write");
-    for (int i = 0; i < 5; i++) begin
+    expect_register(REG_ID, {ID_PREFIX, 8'(num_engines)}, 32'hFFFF_FFFF, "ID after a write");
+    for (int i = 0; i < 6; i++) begin
       bit [15:0] address;
-      address = i == 0 ? REG_STATUS : i == 1 ? REG_LANE0_DROPS : i == 2 ? REG_LANE1_DROPS : i == 3 ? REG_HITS : REG_EVENTS;
+      address = i == 0 ? REG_STATUS : i == 1 ? REG_LANE0_DROPS : i == 2 ? REG_LANE1_DROPS : i == 3 ? REG_HITS : i == 4 ? REG_EVENTS : REG_OUT_STALLS;
       axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
       expect_register(address, 0, 32'hFFFF_FFFF, "read-only register after a write");
     end
@@ -3017,7 +3337,7 @@
     expect_register(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reads 0");
 
     // unlisted addresses
-    missing = '{16'h000C, 16'h0028, 16'h002C, 16'h0040, 16'h0044, 16'h0100, 16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC};
+    missing = '{16'h000C, 16'h0028, 16'h002C, 16'h0044, 16'h0048, 16'h0100, 16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC};
     foreach (missing[i]) begin
       axi_read(missing[i], value, response);
       if (response != RESP_DECERR || value != 0) fail($sformatf("read of 0x%04h: response %0d data 0x%08h, expected DECERR and 0", missing[i], response, value));
@@ -3040,7 +3360,7 @@
       if (response != RESP_OKAY) fail($sformatf("staggered table write %0d: response %0d", k, response));
       axi_read_late(LUT_BASE + 16'(8 * k), 2 * k, value, response);
       if (response != RESP_OKAY || value != 32'hA5A5_0000 + 32'(k)) fail($sformatf("late table read %0d: response %0d data 0x%08h", k, response, value));
-      axi_read_late(16'h0040 + 16'(4 * k), k, value, response);
+      axi_read_late(16'h0044 + 16'(4 * k), k, value, response);
       if (response != RESP_DECERR || value != 0) fail($sformatf("late read of an unlisted address: response %0d data 0x%08h", response, value));
     end
     set_window(256);
@@ -4585,12 +4905,18 @@
   bit test_started;
   bit test_ended;
   bit control_done;
+  bit backpressure_done;
 
   initial begin
     test_started = 1'b0;
     test_ended = 1'b0;
     control_done = 1'b0;
+    backpressure_done = 1'b0;
     errors = 0;
+    stalls = new();
+    wrap_request = 1'b0;
+    wrap_done = 1'b0;
+    wrap_preset = '0;
     core_resets = 0;
     control_running = 1'b0;
     cycle = 0;
@@ -4645,7 +4971,7 @@
 
     case (test_name)
       "workload", "sustained", "engines", "tiles", "merge", "forward",
-      "backpressure", "control", "resets", "reset_start", "edges", "idle": ;
+      "backpressure", "control", "resets", "reset_start", "edges", "idle", "stalls": ;
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     test_started = 1'b1;
@@ -4708,6 +5034,23 @@
     wait (test_started);
     if (test_name == "backpressure") begin
       test_backpressure();
+      backpressure_done = 1'b1;
+    end
+  end
+
+  // The stall cases follow the back-pressure run, in a block of its own to keep the C++ function small
+  initial begin
+    wait (backpressure_done);
+    check_outcome();
+    restart_core("stall cases");
+    test_stalls();
+    test_ended = 1'b1;
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "stalls") begin
+      test_stalls();
       test_ended = 1'b1;
     end
   end
diff -ruN a/tests/scan/tb_scan_shift.sv b/tests/scan/tb_scan_shift.sv
--- a/tests/scan/tb_scan_shift.sv	2026-12-26 00:09:46.023538656 +0000
+++ b/tests/scan/tb_scan_shift.sv	2026-12-26 01:16:35.280081004 +0000
@@ -43,7 +43,8 @@
     .rx1_hit_valid(1'b0),
     .rx1_hit_data(64'd0),
     .ev_valid(ev_valid),
-    .ev_ready(1'b0),
+    // Ready is high, so the stall counter's gates pass no edge unless the scan enable opens them
+    .ev_ready(1'b1),
     .ev_data(ev_data),
     .s_axi_awaddr(16'd0),
     .s_axi_awprot(3'd0),
diff -ruN a/tests/stalls/stalls_wrap.sh b/tests/stalls/stalls_wrap.sh
--- a/tests/stalls/stalls_wrap.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/stalls/stalls_wrap.sh	2026-12-26 00:24:44.482176222 +0000
@@ -0,0 +1,40 @@
+#!/usr/bin/env bash
+# Stall counter wrap
+set -u
+cd "$(dirname "$0")/../.."
+
+fail() {
+  echo "FAIL stall counter wrap: $*"
+  exit 1
+}
+
+for variable in STALLS_WRAP_SIM OWN_DIR KIT_MODELS; do
+  [ -n "${!variable:-}" ] || fail "$variable is not set"
+done
+simulator=${STALLS_WRAP_SIM%% *}
+command -v "$simulator" > /dev/null || fail "the simulator ($simulator) is not installed"
+
+# Read the bench from the design description
+sources=$(python3 -c "import json; design = json.load(open('design.json')); print(' '.join(design['files'] + design['bench']['files']))") \
+  || fail "design.json gives no bench files"
+for file in $sources tests/stalls/tb_stalls_wrap.sv $KIT_MODELS; do
+  [ -f "$file" ] || fail "$file is missing"
+done
+work="$OWN_DIR/stalls"
+mkdir -p "$work"
+log="$work/wrap.log"
+
+# Run the stall test with the counter set just below 2^32
+# The preset module reaches inside the design, so the sign-off bench runs +test=stalls without it.
+echo "Simulating +test=stalls +wrap on the RTL with the stall counter preset"
+timeout --kill-after=10 120 $STALLS_WRAP_SIM $sources tests/stalls/tb_stalls_wrap.sv $KIT_MODELS +test=stalls +wrap > "$log" 2>&1
+status=$?
+grep -E "counter set|wrap:|ERROR" "$log" | head -4
+
+# Judge the run
+last=$(tail -n 1 "$log")
+if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "ERROR" "$log"; then
+  fail "+test=stalls +wrap ended with status $status, last line \"$last\" (see $log)"
+fi
+grep -q "stall counter set" "$log" || fail "the preset module did not set the counter (see $log)"
+echo "PASS stall counter wrap: OUT_STALLS counted through 2^32"
diff -ruN a/tests/stalls/tb_stalls_wrap.sv b/tests/stalls/tb_stalls_wrap.sv
--- a/tests/stalls/tb_stalls_wrap.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/stalls/tb_stalls_wrap.sv	2026-12-26 00:17:16.384853900 +0000
@@ -0,0 +1,18 @@
+// Stall counter preset for the wrap run
+`timescale 1ns/1ps
+
+module tb_stalls_wrap;
+
+  // Set the counter just below 2^32 when the bench asks for it
+  // A forced variable keeps its value after the release until its own process writes it again,
+  // and the bench asks only while no event is at the port, so the counter holds the preset.
+  initial begin
+    wait (tb_wuppertal_tee.wrap_request === 1'b1);
+    force tb_wuppertal_tee.dut.u_out_fifo.stalls = tb_wuppertal_tee.wrap_preset;
+    #(1.0);
+    release tb_wuppertal_tee.dut.u_out_fifo.stalls;
+    tb_wuppertal_tee.wrap_done = 1'b1;
+    $display("[%0.3f us] stall counter set to 0x%08h", $realtime / 1000.0, tb_wuppertal_tee.wrap_preset);
+  end
+
+endmodule
