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

  output wire         l2_wr_valid,
  output wire [31:0]  l2_wr_addr,
  output wire [255:0] l2_wr_data,
  input  wire         l2_wr_credit,
  input  wire         l2_wr_ack,

  input  wire         m_rd_valid,
  output reg          m_rd_ready,
  input  wire [31:0]  m_rd_addr,
  input  wire [23:0]  m_rd_tile,
  input  wire [5:0]   m_rd_tag,
  input  wire         m_wr_valid,
  output reg          m_wr_ready,
  input  wire [31:0]  m_wr_addr,
  input  wire [23:0]  m_wr_tile,
  input  wire [255:0] m_wr_data,

  input  wire         b_rd_valid,
  output reg          b_rd_ready,
  input  wire [31:0]  b_rd_addr,
  input  wire [23:0]  b_rd_tile,
  input  wire [5:0]   b_rd_tag,
  input  wire         b_wr_valid,
  output reg          b_wr_ready,
  input  wire [31:0]  b_wr_addr,
  input  wire [23:0]  b_wr_tile,
  input  wire [255:0] b_wr_data,

  output wire         ret_valid,
  output wire [5:0]   ret_tag,
  output wire [255:0] ret_data,

  output reg          wr_idle
);

  // the write port is a select of the requesters' held registers, 32 bits to a copy
  localparam WRITE_COPIES = 9;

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

  // credit counters; the held flag says the read count is not zero
  reg [7:0] rd_credits;
  reg [7:0] wr_credits;
  reg       rd_credit_held;

  // outstanding writes, in write order
  reg [23:0] pending_tile [0:15];
  reg [15:0] pending_valid;
  reg [3:0]  pending_head;
  reg [3:0]  pending_tail;
  reg [4:0]  pending_count;

  // read offers
  // A read is taken into the request registers whenever its requester holds
  // the offer, and waits there while it has no credit or meets a write of its
  // tile. No offer is made while a read waits.
  wire [1:0] rd_pick_merge;
  reg        rd_waiting;
  reg [23:0] rd_tile_held;

  wire m_rd_take = m_rd_valid & m_rd_ready;
  wire b_rd_take = b_rd_valid & b_rd_ready;
  wire rd_take = m_rd_take | b_rd_take;

  wire [23:0] rd_tile_offered = rd_pick_merge[0] ? m_rd_tile : b_rd_tile;
  wire [23:0] rd_tile_check = rd_waiting ? rd_tile_held : rd_tile_offered;

  // read hazard: an unacknowledged write, or one offered now, of the same tile
  reg [15:0] tile_hit;
  integer compare_entry;
  always @(*) begin
    for (compare_entry = 0; compare_entry < 16; compare_entry = compare_entry + 1) begin
      tile_hit[compare_entry] = pending_valid[compare_entry] & (pending_tile[compare_entry] == rd_tile_check);
    end
  end

  wire offered_m_write = m_wr_valid & (m_wr_tile == rd_tile_check);
  wire offered_b_write = b_wr_valid & (b_wr_tile == rd_tile_check);
  wire rd_hazard = (|tile_hit) | offered_m_write | offered_b_write;

  wire rd_request = rd_take | rd_waiting;
  wire rd_send = rd_request & rd_credit_held & ~rd_hazard;
  wire rd_waiting_next = rd_request & ~rd_send;

  // the offer goes to a request that is sure to be held next cycle, the merge
  // first, else to the requester just taken
  wire m_rd_stays = m_rd_valid & ~m_rd_ready;
  wire b_rd_stays = b_rd_valid & ~b_rd_ready;
  wire offer_merge = m_rd_stays | (~b_rd_stays & ~b_rd_take);

  always @(posedge clk) begin
    if (rst) begin
      rd_waiting <= 1'b0;
      m_rd_ready <= 1'b0;
      b_rd_ready <= 1'b0;
    end else begin
      rd_waiting <= rd_waiting_next;
      m_rd_ready <= ~rd_waiting_next & offer_merge;
      b_rd_ready <= ~rd_waiting_next & ~offer_merge;
    end
  end

  // select copies, one for the tile and one for address and tag. Each copy is
  // a kept register of its own, because synthesis merges equal registers.
  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_read_pick
      reg merge;

      (* keep *)
      always @(posedge clk) begin
        merge <= offer_merge;
      end

      assign rd_pick_merge[copy] = merge;
    end
  endgenerate

  // the request registers follow the offered requester until a read waits
  always @(posedge clk) begin
    if (!rd_waiting) begin
      l2_rq_addr <= rd_pick_merge[1] ? m_rd_addr : b_rd_addr;
      l2_rq_tag <= rd_pick_merge[1] ? m_rd_tag : b_rd_tag;
      rd_tile_held <= rd_tile_offered;
    end
  end

  // write grants
  // A grant is room for one write in the next cycle, the merge first. The
  // write leaves in its handshake cycle, and the port takes valid, address and
  // data from the granted requester's own registers under the select copies.
  wire [WRITE_COPIES-1:0] wr_pick_merge;

  wire m_wr_take = m_wr_valid & m_wr_ready;
  wire b_wr_take = b_wr_valid & b_wr_ready;
  wire wr_take = m_wr_take | b_wr_take;

  // an acknowledge with no write outstanding is ignored
  wire pending_pop = wr_ack_in & (pending_count != 5'd0);
  wire [4:0] pending_count_next = pending_count + {4'd0, wr_take} - {4'd0, pending_pop};

  // counts after this cycle are not zero; no adder on the way
  wire rd_credit_next = rq_credit_in | (rd_credits > 8'd1) | ((rd_credits == 8'd1) & ~rd_send);
  wire wr_credit_next = wr_credit_in | (wr_credits > 8'd1) | ((wr_credits == 8'd1) & ~wr_take);
  wire wr_room = wr_credit_next & ~pending_count_next[4];
  wire grant_merge = m_wr_valid | ~b_wr_valid;

  always @(posedge clk) begin
    if (rst) begin
      m_wr_ready <= 1'b0;
      b_wr_ready <= 1'b0;
    end else begin
      m_wr_ready <= wr_room & grant_merge;
      b_wr_ready <= wr_room & ~grant_merge;
    end
  end

  generate
    for (copy = 0; copy < WRITE_COPIES; copy = copy + 1) begin : g_write_pick
      reg merge;

      (* keep *)
      always @(posedge clk) begin
        merge <= grant_merge;
      end

      assign wr_pick_merge[copy] = merge;
    end
  endgenerate

  assign l2_wr_valid = wr_take;

  wire [287:0] m_write_word = {m_wr_data, m_wr_addr};
  wire [287:0] b_write_word = {b_wr_data, b_wr_addr};
  reg  [287:0] write_word;
  integer write_bit;
  always @(*) begin
    for (write_bit = 0; write_bit < 288; write_bit = write_bit + 1) begin
      write_word[write_bit] = wr_pick_merge[write_bit / 32] ? m_write_word[write_bit] : b_write_word[write_bit];
    end
  end

  assign l2_wr_addr = write_word[31:0];
  assign l2_wr_data = write_word[287:32];

  wire [23:0] wr_tile_taken = m_wr_ready ? m_wr_tile : b_wr_tile;

  // credit counting
  always @(posedge clk) begin
    if (rst) begin
      rd_credits <= 8'd0;
      wr_credits <= 8'd0;
      rd_credit_held <= 1'b0;
    end else begin
      rd_credits <= rd_credits + {7'd0, rq_credit_in} - {7'd0, rd_send};
      wr_credits <= wr_credits + {7'd0, wr_credit_in} - {7'd0, wr_take};
      rd_credit_held <= rd_credit_next;
    end
  end

  // read requests
  always @(posedge clk) begin
    if (rst) begin
      l2_rq_valid <= 1'b0;
    end else begin
      l2_rq_valid <= rd_send;
    end
  end

  // write-ack tracking
  integer valid_entry;
  integer tile_entry;
  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 16'd0;
      pending_head <= 4'd0;
      pending_tail <= 4'd0;
      pending_count <= 5'd0;
      wr_idle <= 1'b1;
    end else begin
      if (wr_take) begin
        pending_tail <= pending_tail + 4'd1;
      end
      if (pending_pop) begin
        pending_head <= pending_head + 4'd1;
      end
      pending_count <= pending_count_next;
      wr_idle <= (pending_count_next == 5'd0);
      for (valid_entry = 0; valid_entry < 16; valid_entry = valid_entry + 1) begin
        if (wr_take && pending_tail == valid_entry[3:0]) begin
          pending_valid[valid_entry] <= 1'b1;
        end else if (pending_pop && pending_head == valid_entry[3:0]) begin
          pending_valid[valid_entry] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (tile_entry = 0; tile_entry < 16; tile_entry = tile_entry + 1) begin
      if (wr_take && pending_tail == tile_entry[3:0]) begin
        pending_tile[tile_entry] <= wr_tile_taken;
      end
    end
  end

endmodule
