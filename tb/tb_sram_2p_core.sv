// Two-port SRAM core with read and write collisions

// The kit's wrappers instantiate a core of this name. Unlike the kit's ideal core, a read latched on
// the same edge as a write of the same word from the other port returns an inverted, wrong word, and
// two writes of one word on one edge leave it inverted, as the macro leaves both undefined.
module SRAM_2P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 20,
  parameter P_ADDR_WIDTH = 9,
  parameter P_ADDR_COUNT = 2 ** P_ADDR_WIDTH,
  parameter P_FORCE_ERROR = 0,
  parameter [P_ADDR_WIDTH:0] P_ERROR_ADDR = 50,
  parameter [P_DATA_WIDTH-1:0] P_ERROR_PATTERN = 0
) (
  input                     A_CLK,
  input                     A_DLY,
  input                     A_MEN,
  input  [P_ADDR_WIDTH-1:0] A_ADDR,
  input  [P_DATA_WIDTH-1:0] A_DIN,
  input  [P_DATA_WIDTH-1:0] A_BM,
  input                     A_WEN,
  input                     A_REN,
  output [P_DATA_WIDTH-1:0] A_DOUT,
  input                     A_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] A_BIST_BM,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input                     A_BIST_CLK,
  input                     B_CLK,
  input                     B_DLY,
  input                     B_MEN,
  input  [P_ADDR_WIDTH-1:0] B_ADDR,
  input  [P_DATA_WIDTH-1:0] B_DIN,
  input  [P_DATA_WIDTH-1:0] B_BM,
  input                     B_WEN,
  input                     B_REN,
  output [P_DATA_WIDTH-1:0] B_DOUT,
  input                     B_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] B_BIST_BM,
  input                     B_BIST_MEN,
  input                     B_BIST_WEN,
  input                     B_BIST_REN,
  input                     B_BIST_CLK
);

  reg [P_DATA_WIDTH-1:0] memory [0:P_ADDR_COUNT-1];
  reg [P_DATA_WIDTH-1:0] read_a;
  reg [P_DATA_WIDTH-1:0] read_b;

  // last access of each port
  realtime edge_a;
  realtime edge_b;
  reg [P_ADDR_WIDTH-1:0] address_a;
  reg [P_ADDR_WIDTH-1:0] address_b;
  reg write_a;
  reg write_b;
  reg reading_a;
  reg reading_b;

  wire clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write_enable_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read_enable_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [P_ADDR_WIDTH-1:0] addr_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;

  wire clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire write_enable_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire read_enable_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [P_ADDR_WIDTH-1:0] addr_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [P_DATA_WIDTH-1:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;

  initial begin
    edge_a = -1.0;
    edge_b = -1.0;
    write_a = 1'b0;
    write_b = 1'b0;
    reading_a = 1'b0;
    reading_b = 1'b0;
  end

  // The port that runs second on a shared edge sees the other port's access and spoils the word that
  // either of them latches.
  always @(posedge clock_a) begin
    edge_a = $realtime;
    address_a = addr_a;
    write_a = enable_a && write_enable_a;
    reading_a = enable_a && read_enable_a && !write_enable_a;
    if (enable_a && write_enable_a) begin
      memory[addr_a] <= (memory[addr_a] & ~mask_a) | (data_a & mask_a);
      if (read_enable_a) read_a <= (memory[addr_a] & ~mask_a) | (data_a & mask_a);
    end else if (enable_a && read_enable_a) begin
      read_a <= memory[addr_a];
    end
    if (edge_b == edge_a && address_b == address_a) begin
      if (write_a && write_b) memory[address_a] <= ~memory[address_a];
      else if (write_b && reading_a) read_a <= ~memory[address_a];
      else if (write_a && reading_b) read_b <= ~memory[address_a];
    end
  end

  always @(posedge clock_b) begin
    edge_b = $realtime;
    address_b = addr_b;
    write_b = enable_b && write_enable_b;
    reading_b = enable_b && read_enable_b && !write_enable_b;
    if (enable_b && write_enable_b) begin
      memory[addr_b] <= (memory[addr_b] & ~mask_b) | (data_b & mask_b);
      if (read_enable_b) read_b <= (memory[addr_b] & ~mask_b) | (data_b & mask_b);
    end else if (enable_b && read_enable_b) begin
      read_b <= memory[addr_b];
    end
    if (edge_a == edge_b && address_a == address_b) begin
      if (write_a && write_b) memory[address_b] <= ~memory[address_b];
      else if (write_a && reading_b) read_b <= ~memory[address_b];
      else if (write_b && reading_a) read_a <= ~memory[address_b];
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

endmodule
