// Control port slave
module tee_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [1:0]  core_resp,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_addr;

  // Accept each channel into its own holding register
  // core_up is low while either reset is asserted, so no channel is ready then.
  // It follows core_rst_n through an aclk synchronizer, so it changes at aclk edges only.
  assign s_axi_awready = core_up && !aw_held;
  assign s_axi_wready = core_up && !w_held;
  assign s_axi_arready = core_up && !ar_held;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_accept) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_accept) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Start one access at a time, the write first
  // A new request waits until the core side is idle again, so a response that
  // is still on its way from before an aclk reset is never taken for a new one.
  logic link_idle;
  logic write_start;
  logic read_start;
  logic finish;
  logic write_finish;
  logic read_finish;
  logic write_abort;
  logic read_abort;
  logic write_end;
  logic read_end;

  assign link_idle = !request && !core_busy && !core_done && core_up;
  assign write_start = link_idle && aw_held && w_held && !s_axi_bvalid;
  assign read_start = link_idle && ar_held && !s_axi_rvalid && !write_start;
  assign finish = request && (core_done || !core_up);
  assign write_finish = finish && request_write;
  assign read_finish = finish && !request_write;

  // End the accesses held here while the core is seen in reset
  // They would otherwise start after the reset, so they end with SLVERR and the core
  // never sees them. A write with only one of its channels taken waits for the other.
  assign write_abort = !core_up && !request && aw_held && w_held && !s_axi_bvalid;
  assign read_abort = !core_up && !request && ar_held && !s_axi_rvalid;
  assign write_end = write_finish || write_abort;
  assign read_end = read_finish || read_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_accept || (aw_held && !write_end);
      w_held <= w_accept || (w_held && !write_end);
      ar_held <= ar_accept || (ar_held && !read_end);
    end
  end

  // Reset synchronously, because the request is sampled by the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (write_start || read_start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start || read_start) begin
      request_write <= write_start;
    end
  end

  // Hold the request fields in the channel registers
  assign request_addr = request_write ? aw_addr : ar_addr;
  assign request_wdata = w_data;
  assign request_wstrb = w_strb;

  // Return the response
  // An access still in the core or held here when the core reset is seen ends with SLVERR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= '0;
    end else if (write_end) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= (write_finish && core_done) ? core_resp : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= '0;
      s_axi_rdata <= '0;
    end else if (read_end) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= (read_finish && core_done) ? core_resp : RESP_SLVERR;
      s_axi_rdata <= (read_finish && core_done) ? core_rdata : '0;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Check the handshakes
  assert property (@(posedge clk) disable iff (!rst_n) !$past(s_axi_bvalid && !s_axi_bready) || (s_axi_bvalid && s_axi_bresp == $past(s_axi_bresp)))
    else $error("write response changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) !$past(s_axi_rvalid && !s_axi_rready) || (s_axi_rvalid && s_axi_rdata == $past(s_axi_rdata) && s_axi_rresp == $past(s_axi_rresp)))
    else $error("read response changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) !$past(request && !finish) || (request && request_write == $past(request_write) && request_addr == $past(request_addr) && (!request_write || (request_wdata == $past(request_wdata) && request_wstrb == $past(request_wstrb)))))
    else $error("request fields changed while the core holds them");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_end && s_axi_bvalid) && !(read_end && s_axi_rvalid))
    else $error("response finished while the previous one waits");

endmodule
