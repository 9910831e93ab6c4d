module hz_out (
  input  wire       clk,
  input  wire       rst,

  input  wire       hz_valid,
  input  wire [7:0] hz_id,
  input  wire [1:0] hz_verdict,
  input  wire       pm_valid,
  input  wire [7:0] pm_id,
  input  wire [3:0] pm_mask,

  output reg        r_hz_valid,
  output reg  [7:0] r_hz_id,
  output reg  [1:0] r_hz_verdict,
  output reg        r_pm_valid,
  output reg  [7:0] r_pm_id,
  output reg  [3:0] r_pm_mask
);

  // verdict
  always @(posedge clk) begin
    if (rst) begin
      r_hz_valid <= 1'b0;
      r_hz_id <= 8'd0;
      r_hz_verdict <= 2'd0;
    end else begin
      r_hz_valid <= hz_valid;
      if (hz_valid) begin
        r_hz_id <= hz_id;
        r_hz_verdict <= hz_verdict;
      end
    end
  end

  // pass mask
  always @(posedge clk) begin
    if (rst) begin
      r_pm_valid <= 1'b0;
      r_pm_id <= 8'd0;
      r_pm_mask <= 4'd0;
    end else begin
      r_pm_valid <= pm_valid;
      if (pm_valid) begin
        r_pm_id <= pm_id;
        r_pm_mask <= pm_mask;
      end
    end
  end

endmodule
