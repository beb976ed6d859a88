// Regional clock gate probe
`timescale 1ns/1ps

module tb_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic en_next,
  input logic enable,
  input logic test_en,
  input logic gclk
);

  int index;
  bit judged;
  bit pulse_due;
  bit busy_before;
  real edge_ns;
  longint pulses_before;
  longint withheld_run;

  initial begin
    index = tb_wuppertal_tee.gate_attach($sformatf("%m"));
    pulses_before = 0;
    withheld_run = 0;
  end

  // count the gated edges
  always @(posedge gclk) begin
    tb_wuppertal_tee.gate_pulses[index]++;
  end

  // take the state that each core edge acts on
  always @(posedge clk) begin
    judged = rst_n === 1'b1;
    pulse_due = enable === 1'b1 || test_en === 1'b1;
    busy_before = en_next === 1'b1;
    edge_ns = $realtime;
  end

  // judge the edge half a cycle later, once every flop has settled
  always @(negedge clk) begin
    longint pulses;
    pulses = tb_wuppertal_tee.gate_pulses[index] - pulses_before;
    pulses_before = tb_wuppertal_tee.gate_pulses[index];
    tb_wuppertal_tee.gate_enable[index] = enable === 1'b1;

    // The enable flop resets to 1, so the gate stays open through a reset
    if (rst_n === 1'b0 && enable !== 1'b1)
      tb_wuppertal_tee.gate_fault(index, $sformatf("enable %b in reset", enable));

    if (judged && rst_n === 1'b1) begin
      if (pulses != longint'(pulse_due))
        tb_wuppertal_tee.gate_fault(index, $sformatf("%0d gated edges where the latch held %b", pulses, pulse_due));
      if (enable !== busy_before)
        tb_wuppertal_tee.gate_fault(index, $sformatf("enable %b after an edge that saw the busy term at %b", enable, busy_before));
    end

    // record closures, counted in withheld edges
    if (pulses == 0) begin
      if (withheld_run == 0) tb_wuppertal_tee.gate_closed_ns[index] = edge_ns;
      withheld_run++;
      tb_wuppertal_tee.gate_withheld[index]++;
    end else if (withheld_run > 0) begin
      tb_wuppertal_tee.gate_closure[index] = withheld_run;
      tb_wuppertal_tee.gate_woken_ns[index] = edge_ns;
      withheld_run = 0;
    end
  end

endmodule

// Every regional gate of the RTL gets a probe. The sign-off bench must not reach inside the
// design, so this file is compiled only into the RTL runs of tb/files.f, and a netlist has no
// such module anyway.
bind tee_region_gate tb_gate_probe u_probe (
  .clk     (clk),
  .rst_n   (rst_n),
  .en_next (en_next),
  .enable  (enable),
  .test_en (test_en),
  .gclk    (gclk)
);
