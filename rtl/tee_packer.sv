// Output packer
module tee_packer
  import tee_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_ENGINES-1:0]    ev_valid,
  input  logic [NUM_ENGINES*64-1:0] ev_data,
  output logic [NUM_ENGINES-1:0]    ev_take,

  output logic                      wr_valid,
  output logic [63:0]               wr_data,
  input  logic                      wr_ready,
  output logic                      event_written
);

  logic [NUM_ENGINES-1:0] after_last;
  logic [NUM_ENGINES-1:0] valid_after;
  logic [NUM_ENGINES-1:0] selected;

  // Pick the next output register round robin
  assign valid_after = ev_valid & after_last;

  always_comb begin
    if (|valid_after) begin
      selected = valid_after & (~valid_after + 1'b1);
    end else begin
      selected = ev_valid & (~ev_valid + 1'b1);
    end
  end

  always_comb begin
    wr_data = '0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      wr_data = wr_data | ({64{selected[i]}} & ev_data[i*64 +: 64]);
    end
  end

  assign wr_valid = |ev_valid;
  assign ev_take = selected & {NUM_ENGINES{wr_ready}};
  assign event_written = wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (event_written) begin
      after_last <= ~(selected | (selected - 1'b1));
    end
  end

  // Check the hand-off
  assert property (@(posedge clk) disable iff (!rst_n) (ev_take & (ev_take - 1'b1)) == '0)
    else $error("more than one output register taken");
  assert property (@(posedge clk) disable iff (!rst_n) (ev_take & ~ev_valid) == '0)
    else $error("empty output register taken");

endmodule
