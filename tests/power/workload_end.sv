// Workload window end
`timescale 1ns/1ps

module workload_end;
  real end_ns;

  // End the run where the workload's measured window ends
  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("[%0.1f ns] workload window ends", $realtime);
      $finish;
    end
  end
endmodule
