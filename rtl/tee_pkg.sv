// wuppertal-tee shared definitions
package tee_pkg;

  // hit word fields
  localparam int HIT_W = 64;
  localparam int COL_MSB = 63;
  localparam int COL_LSB = 55;
  localparam int ROW_MSB = 54;
  localparam int ROW_LSB = 46;
  localparam int TOA_MSB = 45;
  localparam int TOA_LSB = 14;
  localparam int TOT_MSB = 13;
  localparam int TOT_LSB = 0;

  // engine sizes
  localparam int SLOTS = 32;
  localparam int CLAIMS = 8;
  localparam int ENGINE_W = 4;
  localparam int DEPOSIT_W = 16;
  localparam int TOTAL_W = 20;

  // tile map entry
  localparam int ENTRY_W = 16;
  localparam int TILE_TIME_LSB = 5;
  localparam int TILE_TIME_W = 11;

  // event word fields
  localparam int EV_X_LSB = 55;
  localparam int EV_Y_LSB = 46;
  localparam int EV_SUBX_LSB = 42;
  localparam int EV_SUBY_LSB = 38;
  localparam int EV_BIN_LSB = 36;
  localparam int EV_EARLY = 35;
  localparam int EV_OVERFLOW = 34;

  // register reset values
  localparam logic [31:0] WINDOW_RESET = 32'd256;
  localparam logic [7:0] MERGE_HOLD_RESET = 8'd32;
  localparam logic [15:0] FLUSH_CYCLES_RESET = 16'd4096;
  localparam logic [19:0] BIN_TH0_RESET = 20'd64;
  localparam logic [19:0] BIN_TH1_RESET = 20'd256;
  localparam logic [19:0] BIN_TH2_RESET = 20'd1024;

endpackage
