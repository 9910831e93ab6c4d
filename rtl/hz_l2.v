module hz_l2 (
  input  wire         clk,
  input  wire         rst,

  output reg          l2_rq_valid,
  output reg  [31:0]  l2_rq_addr,
  output reg  [5:0]   l2_rq_tag,
  input  wire         l2_rq_credit,
  input  wire         l2_rd_valid,
  input  wire [5:0]   l2_rd_tag,
  input  wire [255:0] l2_rd_data,

  output reg          l2_wr_valid,
  output reg  [31:0]  l2_wr_addr,
  output reg  [255:0] l2_wr_data,
  input  wire         l2_wr_credit,
  input  wire         l2_wr_ack,

  input  wire         m_rd_valid,
  output wire         m_rd_ready,
  input  wire [31:0]  m_rd_addr,
  input  wire [23:0]  m_rd_tile,
  input  wire [5:0]   m_rd_tag,
  input  wire         m_wr_valid,
  output wire         m_wr_ready,
  input  wire [31:0]  m_wr_addr,
  input  wire [23:0]  m_wr_tile,
  input  wire [255:0] m_wr_data,

  input  wire         b_rd_valid,
  output wire         b_rd_ready,
  input  wire [31:0]  b_rd_addr,
  input  wire [23:0]  b_rd_tile,
  input  wire [5:0]   b_rd_tag,
  input  wire         b_wr_valid,
  output wire         b_wr_ready,
  input  wire [31:0]  b_wr_addr,
  input  wire [23:0]  b_wr_tile,
  input  wire [255:0] b_wr_data,

  output wire         ret_valid,
  output wire [5:0]   ret_tag,
  output wire [255:0] ret_data,

  output wire         wr_idle
);

  // input registers
  reg         rq_credit_in;
  reg         wr_credit_in;
  reg         wr_ack_in;
  reg         rd_valid_in;
  reg [5:0]   rd_tag_in;
  reg [255:0] rd_data_in;

  always @(posedge clk) begin
    if (rst) begin
      rq_credit_in <= 1'b0;
      wr_credit_in <= 1'b0;
      wr_ack_in <= 1'b0;
      rd_valid_in <= 1'b0;
    end else begin
      rq_credit_in <= l2_rq_credit;
      wr_credit_in <= l2_wr_credit;
      wr_ack_in <= l2_wr_ack;
      rd_valid_in <= l2_rd_valid;
    end
  end

  // data and tag are captured every cycle so that no port input drives an enable
  always @(posedge clk) begin
    rd_tag_in <= l2_rd_tag;
    rd_data_in <= l2_rd_data;
  end

  assign ret_valid = rd_valid_in;
  assign ret_tag = rd_tag_in;
  assign ret_data = rd_data_in;

  // credit counters
  reg [7:0] rd_credits;
  reg [7:0] wr_credits;
  reg       rd_credit_held;
  reg       wr_credit_held;

  // outstanding writes, in write order
  reg [23:0] pending_tile [0:15];
  reg [15:0] pending_valid;
  reg [3:0]  pending_head;
  reg [3:0]  pending_tail;
  reg [4:0]  pending_count;

  wire pending_full = pending_count[4];

  // read arbitration and hazard
  wire [23:0] rd_tile_chosen = m_rd_valid ? m_rd_tile : b_rd_tile;

  reg [15:0] tile_hit;
  integer compare_entry;
  integer valid_entry;
  integer tile_entry;
  always @(*) begin
    for (compare_entry = 0; compare_entry < 16; compare_entry = compare_entry + 1) begin
      tile_hit[compare_entry] = pending_valid[compare_entry] & (pending_tile[compare_entry] == rd_tile_chosen);
    end
  end

  // a write offered in this cycle also blocks a read of its tile
  wire offered_m_write = m_wr_valid & (m_wr_tile == rd_tile_chosen);
  wire offered_b_write = b_wr_valid & (b_wr_tile == rd_tile_chosen);
  wire rd_hazard = (|tile_hit) | offered_m_write | offered_b_write;

  assign m_rd_ready = rd_credit_held & ~rd_hazard;
  assign b_rd_ready = rd_credit_held & ~rd_hazard & ~m_rd_valid;

  wire m_rd_grant = m_rd_valid & m_rd_ready;
  wire b_rd_grant = b_rd_valid & b_rd_ready;
  wire rd_grant = m_rd_grant | b_rd_grant;

  // write arbitration
  assign m_wr_ready = wr_credit_held & ~pending_full;
  assign b_wr_ready = wr_credit_held & ~pending_full & ~m_wr_valid;

  wire m_wr_grant = m_wr_valid & m_wr_ready;
  wire b_wr_grant = b_wr_valid & b_wr_ready;
  wire wr_grant = m_wr_grant | b_wr_grant;
  wire [23:0] wr_tile_chosen = m_wr_valid ? m_wr_tile : b_wr_tile;

  // an acknowledge with no write outstanding is ignored
  wire pending_pop = wr_ack_in & (pending_count != 5'd0);

  // credit counting
  reg [7:0] rd_credits_next;
  reg [7:0] wr_credits_next;
  always @(*) begin
    rd_credits_next = rd_credits + {7'd0, rq_credit_in} - {7'd0, rd_grant};
    wr_credits_next = wr_credits + {7'd0, wr_credit_in} - {7'd0, wr_grant};
  end

  always @(posedge clk) begin
    if (rst) begin
      rd_credits <= 8'd0;
      wr_credits <= 8'd0;
      rd_credit_held <= 1'b0;
      wr_credit_held <= 1'b0;
    end else begin
      rd_credits <= rd_credits_next;
      wr_credits <= wr_credits_next;
      rd_credit_held <= (rd_credits_next != 8'd0);
      wr_credit_held <= (wr_credits_next != 8'd0);
    end
  end

  // write-ack tracking
  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 16'd0;
      pending_head <= 4'd0;
      pending_tail <= 4'd0;
      pending_count <= 5'd0;
    end else begin
      if (wr_grant) begin
        pending_tail <= pending_tail + 4'd1;
      end
      if (pending_pop) begin
        pending_head <= pending_head + 4'd1;
      end
      pending_count <= pending_count + {4'd0, wr_grant} - {4'd0, pending_pop};
      for (valid_entry = 0; valid_entry < 16; valid_entry = valid_entry + 1) begin
        if (wr_grant && pending_tail == valid_entry[3:0]) begin
          pending_valid[valid_entry] <= 1'b1;
        end else if (pending_pop && pending_head == valid_entry[3:0]) begin
          pending_valid[valid_entry] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (tile_entry = 0; tile_entry < 16; tile_entry = tile_entry + 1) begin
      if (wr_grant && pending_tail == tile_entry[3:0]) begin
        pending_tile[tile_entry] <= wr_tile_chosen;
      end
    end
  end

  assign wr_idle = (pending_count == 5'd0);

  // output registers
  always @(posedge clk) begin
    if (rst) begin
      l2_rq_valid <= 1'b0;
      l2_wr_valid <= 1'b0;
    end else begin
      l2_rq_valid <= rd_grant;
      l2_wr_valid <= wr_grant;
    end
  end

  always @(posedge clk) begin
    if (rd_grant) begin
      l2_rq_addr <= m_rd_grant ? m_rd_addr : b_rd_addr;
      l2_rq_tag <= m_rd_grant ? m_rd_tag : b_rd_tag;
    end
    if (wr_grant) begin
      l2_wr_addr <= m_wr_grant ? m_wr_addr : b_wr_addr;
      l2_wr_data <= m_wr_grant ? m_wr_data : b_wr_data;
    end
  end

endmodule
