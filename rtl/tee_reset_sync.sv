// Reset synchronizer
module tee_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic meta;
  logic stable;

  // Hold the flops out of reset in scan mode so that they shift
  assign clear_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_sync_n = stable | scan_mode;

endmodule
