// Tile map banks
module tee_tile_map (
  input  logic             map_clk_01,
  input  logic             map_clk_23,
  input  logic [3:0]       rd_en,
  input  logic [3:0][8:0]  rd_addr,
  output logic [3:0][31:0] rd_data,
  input  logic [3:0]       wr_en,
  input  logic [3:0][8:0]  wr_addr,
  input  logic [3:0][31:0] wr_data,
  input  logic [3:0][31:0] wr_mask
);

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        bank_clk;
    logic [31:0] read_word;
    logic [31:0] capture;
    logic [31:0] unused_b_dout;

    if (b < 2) begin : gen_clk_01
      assign bank_clk = map_clk_01;
    end else begin : gen_clk_23
      assign bank_clk = map_clk_23;
    end

    // port A reads, port B writes
    tee_sram_2p_512x32 u_sram (
      .a_clk  (bank_clk),
      .a_men  (rd_en[b]),
      .a_wen  (1'b0),
      .a_ren  (rd_en[b]),
      .a_addr (rd_addr[b]),
      .a_din  (32'd0),
      .a_bm   (32'd0),
      .a_dout (read_word),
      .b_clk  (bank_clk),
      .b_men  (wr_en[b]),
      .b_wen  (wr_en[b]),
      .b_ren  (1'b0),
      .b_addr (wr_addr[b]),
      .b_din  (wr_data[b]),
      .b_bm   (wr_mask[b]),
      .b_dout (unused_b_dout)
    );

    // capture read data at the macro pins
    // The capture flops load on every edge of the bank clock, because the
    // read output arrives late in the cycle and must see no logic.
    always_ff @(posedge bank_clk) begin
      capture <= read_word;
    end

    assign rd_data[b] = capture;
  end

endmodule
