// Output FIFO
module tee_out_fifo
  import tee_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic        empty,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  output logic [31:0] stalls
);

  localparam int DEPTH = 256;

  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic [8:0] stored;
  logic       push;
  logic       issue;

  // Write on port A
  assign wr_ready = !stored[8];
  assign push = wr_valid && wr_ready;

  // Count with both neighbours ready, so that the late read decision only selects
  logic [8:0] stored_up;
  logic [8:0] stored_down;
  logic [8:0] stored_next;

  assign stored_up = stored + 9'd1;
  assign stored_down = stored - 9'd1;

  always_comb begin
    case ({push, issue})
      2'b10: stored_next = stored_up;
      2'b01: stored_next = stored_down;
      default: stored_next = stored;
    endcase
  end

  // Move the read pipeline
  // A read word stays on the macro outputs until the next read, so the fetch
  // stage holds without a register of its own.
  logic fetch_valid;
  logic hold_valid;
  logic fetch_move;
  logic hold_move;

  assign hold_move = hold_valid && (!out_valid || out_ready);
  assign fetch_move = fetch_valid && (!hold_valid || hold_move);
  assign issue = (stored != '0) && (!fetch_valid || fetch_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_addr <= write_addr + 1'b1;
      end
      if (issue) begin
        read_addr <= read_addr + 1'b1;
      end
      stored <= stored_next;
    end
  end

  // Store the event in two macros
  logic [31:0] dout_high;
  logic [31:0] dout_low;
  logic [31:0] unused_high;
  logic [31:0] unused_low;

  tee_sram_2p_256x32 u_sram_high (
    .a_clk  (clk),
    .a_men  (push),
    .a_wen  (push),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (wr_data[63:32]),
    .a_bm   ('1),
    .a_dout (unused_high),
    .b_clk  (clk),
    .b_men  (issue),
    .b_wen  (1'b0),
    .b_ren  (issue),
    .b_addr (read_addr),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout (dout_high)
  );

  tee_sram_2p_256x32 u_sram_low (
    .a_clk  (clk),
    .a_men  (push),
    .a_wen  (push),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (wr_data[31:0]),
    .a_bm   ('1),
    .a_dout (unused_low),
    .b_clk  (clk),
    .b_men  (issue),
    .b_wen  (1'b0),
    .b_ren  (issue),
    .b_addr (read_addr),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout (dout_low)
  );

  // Capture the read word at the macro pins
  logic [63:0] hold_data;

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      hold_data <= {dout_high, dout_low};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      fetch_valid <= issue || (fetch_valid && !fetch_move);
      hold_valid <= fetch_move || (hold_valid && !hold_move);
    end
  end

  // Drive the port from flops
  // The port flops reset synchronously on a reset of their own, which follows the core
  // reset through a synchronizer, because the framer keeps sampling them.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= hold_move || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_data <= '0;
    end else if (hold_move) begin
      out_data <= hold_data;
    end
  end

  // Count the cycles in which the framer holds an event back
  // The output gate is open in every such cycle, because a held event keeps the FIFO
  // from reading empty one cycle earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalls <= '0;
    end else if (out_valid && !out_ready) begin
      stalls <= stalls + 1'b1;
    end
  end

  assign empty = (stored == '0) && !fetch_valid && !hold_valid && !out_valid;

  // Check the FIFO
  assert property (@(posedge clk) disable iff (!rst_n) stored <= 9'(DEPTH))
    else $error("output FIFO overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !issue || stored != '0)
    else $error("output FIFO read while empty");
  assert property (@(posedge clk) disable iff (!rst_n) !$past(out_valid && !out_ready) || (out_valid && out_data == $past(out_data)))
    else $error("event changed before it was taken");

endmodule
