// Assertions from the first reset on
`timescale 1ns/1ps

module assertions_after_reset;

  // Hold the design's assertions off until every reset port has been asserted once. Before
  // that the registers hold no reset value, and in four states every assertion fails on X.
  initial begin
    $assertoff(0, tb_wuppertal_tee.dut);
    fork
      wait (tb_wuppertal_tee.core_rst_n === 1'b0);
      wait (tb_wuppertal_tee.aresetn === 1'b0);
      wait (tb_wuppertal_tee.rx0_rst_n === 1'b0);
      wait (tb_wuppertal_tee.rx1_rst_n === 1'b0);
    join
    $asserton(0, tb_wuppertal_tee.dut);
    $display("[%0.3f us] design assertions on, every reset port asserted", $realtime / 1000.0);
  end

endmodule
