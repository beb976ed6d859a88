// Lane merge
module tee_merge
  import tee_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [7:0]       merge_hold,
  input  logic             lane0_valid,
  input  logic [HIT_W-1:0] lane0_data,
  input  logic             lane0_old,
  output logic             lane0_pop,
  input  logic             lane1_valid,
  input  logic [HIT_W-1:0] lane1_data,
  input  logic             lane1_old,
  output logic             lane1_pop,
  output logic             out_valid,
  output logic [HIT_W-1:0] out_data,
  input  logic             out_ready,
  output logic             hit_taken,
  output logic             busy
);

  logic [31:0] toa0;
  logic [31:0] toa1;
  logic [31:0] last_toa0;
  logic [31:0] last_toa1;
  logic        last_valid0;
  logic        last_valid1;
  logic [7:0]  age0;
  logic [7:0]  age1;

  assign toa0 = lane0_data[TOA_MSB:TOA_LSB];
  assign toa1 = lane1_data[TOA_MSB:TOA_LSB];

  // order by signed toa difference
  logic signed [31:0] head_difference;
  logic signed [31:0] lane0_behind;
  logic signed [31:0] lane1_behind;
  logic               lane0_first;
  logic               lane0_ready;
  logic               lane1_ready;
  logic               select1;

  assign head_difference = $signed(toa0 - toa1);
  assign lane0_behind = $signed(toa0 - last_toa1);
  assign lane1_behind = $signed(toa1 - last_toa0);
  assign lane0_first = head_difference <= 0;

  // Release a lone head that no later hit of the other lane can precede
  assign lane0_ready = (last_valid1 & (lane0_behind <= 0)) | (age0 >= merge_hold) | lane0_old;
  assign lane1_ready = (last_valid0 & (lane1_behind < 0)) | (age1 >= merge_hold) | lane1_old;

  always_comb begin
    if (lane0_valid && lane1_valid) begin
      out_valid = enable;
      select1 = ~lane0_first;
    end else if (lane0_valid) begin
      out_valid = enable & lane0_ready;
      select1 = 1'b0;
    end else if (lane1_valid) begin
      out_valid = enable & lane1_ready;
      select1 = 1'b1;
    end else begin
      out_valid = 1'b0;
      select1 = 1'b0;
    end
  end

  assign out_data = select1 ? lane1_data : lane0_data;
  assign lane0_pop = out_valid & out_ready & ~select1;
  assign lane1_pop = out_valid & out_ready & select1;

  // last popped toa of each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid0 <= 1'b0;
      last_valid1 <= 1'b0;
    end else begin
      if (lane0_pop) begin
        last_valid0 <= 1'b1;
      end
      if (lane1_pop) begin
        last_valid1 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane0_pop) begin
      last_toa0 <= toa0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane1_pop) begin
      last_toa1 <= toa1;
    end
  end

  // Count the cycles for which each head has been visible, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age0 <= '0;
      age1 <= '0;
    end else begin
      if (lane0_valid || age0 != '0) begin
        if (!lane0_valid || lane0_pop) begin
          age0 <= '0;
        end else if (age0 != 8'hFF) begin
          age0 <= age0 + 1'b1;
        end
      end
      if (lane1_valid || age1 != '0) begin
        if (!lane1_valid || lane1_pop) begin
          age1 <= '0;
        end else if (age1 != 8'hFF) begin
          age1 <= age1 + 1'b1;
        end
      end
    end
  end

  // hit counter pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_taken <= 1'b0;
    end else begin
      hit_taken <= out_valid & out_ready;
    end
  end

  // Count ages and the hit pulse as activity, since both still change the state
  assign busy = (age0 != '0) | (age1 != '0) | hit_taken;

endmodule
