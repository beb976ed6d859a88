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
  output logic                      event_written,
  output logic                      busy
);

  logic [NUM_ENGINES-1:0] after_last;
  logic [NUM_ENGINES-1:0] valid_after;
  logic [NUM_ENGINES-1:0] selected;
  logic [63:0]            selected_data;
  logic                   load;

  // Pick the next output register round robin
  // The lowest request is found by masks rather than by an increment, which
  // would map as a ripple chain.
  logic [NUM_ENGINES-1:0] lowest_after;
  logic [NUM_ENGINES-1:0] lowest_valid;
  logic [NUM_ENGINES-1:0] above_selected;

  assign valid_after = ev_valid & after_last;

  always_comb begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      logic [NUM_ENGINES-1:0] below;
      below = NUM_ENGINES'((1 << i) - 1);
      lowest_after[i] = valid_after[i] && !(|(valid_after & below));
      lowest_valid[i] = ev_valid[i] && !(|(ev_valid & below));
    end
    selected = (|valid_after) ? lowest_after : lowest_valid;
  end

  always_comb begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      above_selected[i] = |(selected & NUM_ENGINES'((1 << i) - 1));
    end
  end

  always_comb begin
    selected_data = '0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      selected_data = selected_data | ({64{selected[i]}} & ev_data[i*64 +: 64]);
    end
  end

  // Take an event whenever the FIFO register is empty or written on this edge
  assign load = !wr_valid || wr_ready;
  assign ev_take = selected & {NUM_ENGINES{load}};
  assign busy = wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (ev_take != '0) begin
      after_last <= above_selected;
    end
  end

  // Register the event in front of the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (load) begin
      wr_valid <= |ev_valid;
    end
  end

  // Count a written event from a flop, a cycle late
  // The edge after a write is always clocked, because the FIFO then holds an
  // event, so the pulse never outlasts its cycle behind the region's gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_written <= 1'b0;
    end else begin
      event_written <= wr_valid && wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load && ev_valid != '0) begin
      wr_data <= selected_data;
    end
  end

  // Check the hand-off
  assert property (@(posedge clk) disable iff (!rst_n) (ev_take & (ev_take - 1'b1)) == '0)
    else $error("more than one output register taken");
  assert property (@(posedge clk) disable iff (!rst_n) (ev_take & ~ev_valid) == '0)
    else $error("empty output register taken");
  assert property (@(posedge clk) disable iff (!rst_n) !$past(wr_valid && !wr_ready) || (wr_valid && wr_data == $past(wr_data)))
    else $error("packed event changed before the FIFO took it");

endmodule
