// Regional clock gate
module tee_region_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en_next,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // Reset the enable to 1 so that the region is clocked through and right after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= en_next;
    end
  end

  tee_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
