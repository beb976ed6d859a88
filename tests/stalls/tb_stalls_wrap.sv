// Stall counter preset for the wrap run
`timescale 1ns/1ps

module tb_stalls_wrap;

  // Set the counter just below 2^32 when the bench asks for it
  // A forced variable keeps its value after the release until its own process writes it again,
  // and the bench asks only while no event is at the port, so the counter holds the preset.
  initial begin
    wait (tb_wuppertal_tee.wrap_request === 1'b1);
    force tb_wuppertal_tee.dut.u_out_fifo.stalls = tb_wuppertal_tee.wrap_preset;
    #(1.0);
    release tb_wuppertal_tee.dut.u_out_fifo.stalls;
    tb_wuppertal_tee.wrap_done = 1'b1;
    $display("[%0.3f us] stall counter set to 0x%08h", $realtime / 1000.0, tb_wuppertal_tee.wrap_preset);
  end

endmodule
