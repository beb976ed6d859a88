// Lookup table
module tee_lut
  import tee_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_ENGINES-1:0]    req,
  input  logic [NUM_ENGINES*10-1:0] code,
  input  logic [NUM_ENGINES*2-1:0]  bin,
  output logic [NUM_ENGINES-1:0]    grant,
  output logic [NUM_ENGINES-1:0]    rsp_valid,
  output logic [ENTRY_W-1:0]        rsp_entry,

  input  logic                      ctl_req,
  input  logic                      ctl_write,
  input  logic [9:0]                ctl_code,
  input  logic                      ctl_half,
  input  logic [31:0]               ctl_wdata,
  input  logic [3:0]                ctl_wstrb,
  output logic                      ctl_grant,
  output logic                      ctl_rsp_valid,
  output logic [31:0]               ctl_rdata,

  output logic                      busy
);

  localparam int REQUESTERS = NUM_ENGINES + 1;
  localparam int CONTROL = NUM_ENGINES;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] request_after;
  logic [REQUESTERS-1:0] selected;
  logic                  granted;

  // Round robin from the requester after the last grant
  // Any value of after_last still gives a one-hot grant, so a mask that is
  // only partly reset on the reset edge cannot steer two requesters at once.
  assign request = {ctl_req, req};
  assign request_after = request & after_last;

  always_comb begin
    if (|request_after) begin
      selected = request_after & (~request_after + 1'b1);
    end else begin
      selected = request & (~request + 1'b1);
    end
  end

  assign granted = |selected;
  assign grant = selected[NUM_ENGINES-1:0];
  assign ctl_grant = selected[CONTROL];

  // Reset synchronously, because the mask steers the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (granted) begin
      after_last <= ~(selected | (selected - 1'b1));
    end
  end

  // Select the granted address
  logic [9:0] selected_code;
  logic [1:0] selected_bin;

  always_comb begin
    selected_code = {10{selected[CONTROL]}} & ctl_code;
    selected_bin = {1'b0, selected[CONTROL] & ctl_half};
    for (int i = 0; i < NUM_ENGINES; i++) begin
      selected_code = selected_code | ({10{selected[i]}} & code[i*10 +: 10]);
      selected_bin = selected_bin | ({2{selected[i]}} & bin[i*2 +: 2]);
    end
  end

  // Drive the macros in the grant cycle
  logic        write;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0]  bank_enable;
  logic [63:0] bank_dout [2];

  assign write = selected[CONTROL] && ctl_write;
  assign write_data = {ctl_wdata, ctl_wdata};
  assign bank_enable[0] = granted && !selected_code[9];
  assign bank_enable[1] = granted && selected_code[9];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{ctl_wstrb[i] && !ctl_half}};
      write_mask[32 + 8*i +: 8] = {8{ctl_wstrb[i] && ctl_half}};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    tee_sram_1p_512x64 u_sram (
      .clk  (clk),
      .men  (bank_enable[b]),
      .wen  (write),
      .ren  (!write),
      .addr (selected_code[8:0]),
      .din  (write_data),
      .bm   (write_mask),
      .dout (bank_dout[b])
    );
  end

  // Track the access in the macro
  logic                  issued_valid;
  logic [REQUESTERS-1:0] issued_requester;
  logic                  issued_bank;
  logic [1:0]            issued_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_requester <= '0;
    end else begin
      issued_valid <= granted;
      issued_requester <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      issued_bank <= selected_code[9];
      issued_slice <= selected_bin;
    end
  end

  // Capture the read word at the macro pins
  // The capture flops load on every edge, so no enable mux comes between the
  // macro outputs and their D pins. The outputs hold until the next read.
  logic [63:0] captured [2];
  logic        read_bank;
  logic [1:0]  read_slice;

  always_ff @(posedge clk) begin
    captured[0] <= bank_dout[0];
    captured[1] <= bank_dout[1];
  end

  always_ff @(posedge clk) begin
    if (issued_valid) begin
      read_bank <= issued_bank;
      read_slice <= issued_slice;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      ctl_rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= issued_requester[NUM_ENGINES-1:0];
      ctl_rsp_valid <= issued_requester[CONTROL];
    end
  end

  // Select the response from the captured word
  logic [63:0] read_word;

  assign read_word = read_bank ? captured[1] : captured[0];
  assign rsp_entry = read_word[16*read_slice +: 16];
  assign ctl_rdata = read_slice[0] ? read_word[63:32] : read_word[31:0];

  assign busy = issued_valid || (|rsp_valid) || ctl_rsp_valid;

  // Check the arbiter
  assert property (@(posedge clk) disable iff (!rst_n) (selected & (selected - 1'b1)) == '0)
    else $error("lookup grant is not one-hot");
  assert property (@(posedge clk) disable iff (!rst_n) (selected & ~request) == '0)
    else $error("lookup grant without a request");
  assert property (@(posedge clk) disable iff (!rst_n) !(|request) || granted)
    else $error("lookup request left without a grant");

endmodule
