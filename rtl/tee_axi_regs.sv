// Control registers
module tee_axi_regs
  import tee_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         busy,
  output logic         done,
  output logic [1:0]   resp,
  output logic [31:0]  rdata,

  output logic [31:0]  window,
  output logic [7:0]   merge_hold,
  output logic [15:0]  flush_cycles,
  output logic [TOTAL_W-1:0] bin_th0,
  output logic [TOTAL_W-1:0] bin_th1,
  output logic [TOTAL_W-1:0] bin_th2,
  output logic         flush_cmd,

  input  logic         map_clearing,
  input  logic [3:0]   open_count,
  input  logic [3:0]   closing_count,
  input  logic [15:0]  lane0_drops,
  input  logic [15:0]  lane1_drops,
  input  logic         hit_taken,
  input  logic         event_written,
  input  logic [31:0]  out_stalls,

  output logic         lut_req,
  output logic         lut_write,
  output logic [9:0]   lut_code,
  output logic         lut_half,
  output logic [31:0]  lut_wdata,
  output logic [3:0]   lut_wstrb,
  input  logic         lut_grant,
  input  logic         lut_rsp_valid,
  input  logic [31:0]  lut_rdata,
  output logic         lut_active
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = {24'h7EE002, 8'(NUM_ENGINES)};

  // Word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_WINDOW = 14'h0004;
  localparam logic [13:0] ADDR_MERGE_HOLD = 14'h0005;
  localparam logic [13:0] ADDR_FLUSH_CYCLES = 14'h0006;
  localparam logic [13:0] ADDR_BIN_TH0 = 14'h0007;
  localparam logic [13:0] ADDR_BIN_TH1 = 14'h0008;
  localparam logic [13:0] ADDR_BIN_TH2 = 14'h0009;
  localparam logic [13:0] ADDR_LANE0_DROPS = 14'h000C;
  localparam logic [13:0] ADDR_LANE1_DROPS = 14'h000D;
  localparam logic [13:0] ADDR_HITS = 14'h000E;
  localparam logic [13:0] ADDR_EVENTS = 14'h000F;
  localparam logic [13:0] ADDR_OUT_STALLS = 14'h0010;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LUT_SETUP,
    STATE_LUT_REQUEST,
    STATE_LUT_RESPONSE,
    STATE_DONE
  } state_t;

  state_t state;

  logic [13:0] word;
  logic        lut_window;
  logic        start;
  logic        register_write;

  assign word = request_addr[15:2];
  assign lut_window = request_addr[15:13] == 3'b100;
  assign start = (state == STATE_IDLE) && request;
  assign register_write = start && request_write && !lut_window;

  // Merge the write strobes into a register
  function automatic logic [31:0] merged(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
    end
  endfunction

  // Decode the register read
  logic [31:0] hits;
  logic [31:0] events;
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = '0;
      ADDR_STATUS: read_value = {12'd0, closing_count, 4'd0, open_count, 7'd0, map_clearing};
      ADDR_WINDOW: read_value = window;
      ADDR_MERGE_HOLD: read_value = 32'(merge_hold);
      ADDR_FLUSH_CYCLES: read_value = 32'(flush_cycles);
      ADDR_BIN_TH0: read_value = 32'(bin_th0);
      ADDR_BIN_TH1: read_value = 32'(bin_th1);
      ADDR_BIN_TH2: read_value = 32'(bin_th2);
      ADDR_LANE0_DROPS: read_value = 32'(lane0_drops);
      ADDR_LANE1_DROPS: read_value = 32'(lane1_drops);
      ADDR_HITS: read_value = hits;
      ADDR_EVENTS: read_value = events;
      ADDR_OUT_STALLS: read_value = out_stalls;
      default: mapped = 1'b0;
    endcase
  end

  // Write the configuration registers
  logic [31:0] written;
  logic [1:0]  unused_byte_offset;

  assign written = merged(read_value, request_wdata, request_wstrb);
  assign unused_byte_offset = request_addr[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= WINDOW_RESET;
      merge_hold <= MERGE_HOLD_RESET;
      flush_cycles <= FLUSH_CYCLES_RESET;
      bin_th0 <= BIN_TH0_RESET;
      bin_th1 <= BIN_TH1_RESET;
      bin_th2 <= BIN_TH2_RESET;
    end else if (register_write) begin
      if (word == ADDR_WINDOW) begin
        window <= written;
      end
      if (word == ADDR_MERGE_HOLD) begin
        merge_hold <= written[7:0];
      end
      if (word == ADDR_FLUSH_CYCLES) begin
        flush_cycles <= written[15:0];
      end
      if (word == ADDR_BIN_TH0) begin
        bin_th0 <= written[TOTAL_W-1:0];
      end
      if (word == ADDR_BIN_TH1) begin
        bin_th1 <= written[TOTAL_W-1:0];
      end
      if (word == ADDR_BIN_TH2) begin
        bin_th2 <= written[TOTAL_W-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_cmd <= 1'b0;
    end else begin
      flush_cmd <= register_write && (word == ADDR_CONTROL) && request_wstrb[0] && request_wdata[0];
    end
  end

  // Count hits and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
      events <= '0;
    end else begin
      hits <= hits + 32'(hit_taken);
      events <= events + 32'(event_written);
    end
  end

  // Step through the access
  // The state, the lookup request and its clock demand reset synchronously,
  // because they are sampled by aclk and by the lookup macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request && lut_window) begin
            state <= STATE_LUT_SETUP;
          end else if (request) begin
            state <= STATE_DONE;
          end
        end
        STATE_LUT_SETUP: state <= STATE_LUT_REQUEST;
        STATE_LUT_REQUEST: begin
          if (lut_grant) begin
            state <= STATE_LUT_RESPONSE;
          end
        end
        STATE_LUT_RESPONSE: begin
          if (lut_rsp_valid) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (!request) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign busy = state != STATE_IDLE;
  assign done = state == STATE_DONE;

  // Request the lookup table one cycle after its clock demand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lut_req <= 1'b0;
      lut_active <= 1'b0;
    end else begin
      lut_req <= (state == STATE_LUT_SETUP) || (state == STATE_LUT_REQUEST && !lut_grant);
      lut_active <= (start && lut_window) || (lut_active && !(state == STATE_LUT_RESPONSE && lut_rsp_valid));
    end
  end

  // Hold the lookup fields without a reset to avoid a partial clear under a live request
  always_ff @(posedge clk) begin
    if (start && lut_window) begin
      lut_write <= request_write;
      lut_code <= request_addr[12:3];
      lut_half <= request_addr[2];
      lut_wdata <= request_wdata;
      lut_wstrb <= request_wstrb;
    end
  end

  // Load the response
  always_ff @(posedge clk) begin
    if (start && !lut_window) begin
      resp <= mapped ? RESP_OKAY : RESP_DECERR;
      rdata <= (mapped && !request_write) ? read_value : '0;
    end else if (state == STATE_LUT_RESPONSE && lut_rsp_valid) begin
      resp <= RESP_OKAY;
      rdata <= lut_write ? '0 : lut_rdata;
    end
  end

  // Check the lookup handshake
  assert property (@(posedge clk) disable iff (!rst_n) !$past(lut_req && !lut_grant) || (lut_req && lut_code == $past(lut_code) && lut_write == $past(lut_write) && lut_half == $past(lut_half) && lut_wdata == $past(lut_wdata) && lut_wstrb == $past(lut_wstrb)))
    else $error("lookup request changed before its grant");
  assert property (@(posedge clk) disable iff (!rst_n) !lut_req || lut_active)
    else $error("lookup request without its clock demand");

endmodule
