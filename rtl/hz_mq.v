module hz_mq (
  input  wire        clk,
  input  wire        rst,

  input  wire        enq_valid,
  input  wire [7:0]  enq_id,
  input  wire [23:0] enq_tile,
  input  wire [3:0]  enq_pos,
  input  wire [3:0]  enq_cov,
  input  wire [95:0] enq_depth,
  input  wire [31:0] enq_base,
  input  wire [31:0] enq_dzdx,
  input  wire [31:0] enq_dzdy,
  input  wire [2:0]  enq_func,
  input  wire        enq_wen,
  input  wire [1:0]  enq_verdict,
  input  wire [14:0] enq_seq,

  output wire        head_valid,
  output wire [7:0]  head_id,
  output wire [23:0] head_tile,
  output wire [3:0]  head_pos,
  output wire [3:0]  head_cov,
  output wire [95:0] head_depth,
  output wire [31:0] head_base,
  output wire [31:0] head_dzdx,
  output wire [31:0] head_dzdy,
  output wire [2:0]  head_func,
  output wire        head_wen,
  output wire [1:0]  head_verdict,
  output wire [14:0] head_seq,

  input  wire        pop,

  output reg         la_valid,
  output reg  [23:0] la_tile,
  output wire        mq_empty
);

  localparam RING = 7;
  localparam W = 8 + 24 + 4 + 4 + 96 + 32 + 32 + 32 + 3 + 1 + 2 + 15;
  localparam TILE_LSB = 8;
  localparam VERDICT_LSB = W - 17;

  // the head is a register of its own so that the merge reads it without a mux;
  // the other seven entries form a ring
  reg [W-1:0] head_word;
  reg         head_full;
  reg [W-1:0] ring [0:RING-1];
  reg [2:0]   read_index;
  reg [2:0]   write_index;
  reg [2:0]   ring_count;

  wire [W-1:0] enq_word = {enq_seq, enq_verdict, enq_wen, enq_func, enq_dzdy, enq_dzdx,
                           enq_base, enq_depth, enq_cov, enq_pos, enq_tile, enq_id};

  wire do_pop = pop & head_full;
  wire head_free = ~head_full | do_pop;
  wire ring_empty = (ring_count == 3'd0);
  wire head_from_ring = head_free & ~ring_empty;
  wire head_from_enq = head_free & ring_empty & enq_valid;
  wire ring_write = enq_valid & ~head_from_enq;

  wire [2:0] read_next = (read_index == RING - 1) ? 3'd0 : read_index + 3'd1;
  wire [2:0] write_next = (write_index == RING - 1) ? 3'd0 : write_index + 3'd1;

  // counts and pointers
  always @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      read_index <= 3'd0;
      write_index <= 3'd0;
      ring_count <= 3'd0;
    end else begin
      head_full <= ~head_free | head_from_ring | head_from_enq;
      if (head_from_ring) begin
        read_index <= read_next;
      end
      if (ring_write) begin
        write_index <= write_next;
      end
      ring_count <= ring_count + {2'd0, ring_write} - {2'd0, head_from_ring};
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(enq_valid && head_full && !do_pop && ring_count == RING));
    end
  end

  // head register
  always @(posedge clk) begin
    if (head_from_ring) begin
      head_word <= ring[read_index];
    end else if (head_from_enq) begin
      head_word <= enq_word;
    end
  end

  // ring entries
  always @(posedge clk) begin
    if (ring_write) begin
      ring[write_index] <= enq_word;
    end
  end

  assign head_valid = head_full;
  assign {head_seq, head_verdict, head_wen, head_func, head_dzdy, head_dzdx,
          head_base, head_depth, head_cov, head_pos, head_tile, head_id} = head_word;
  assign mq_empty = ~head_full;

  // look-ahead: first ring entry in queue order with another tile and no cull
  reg [RING-1:0] differs;
  reg [RING-1:0] live;
  reg [2:0]      slot;
  reg [2:0]      age;
  integer k_first;
  integer k_second;
  integer k_third;

  always @(*) begin
    for (k_first = 0; k_first < RING; k_first = k_first + 1) begin
      differs[k_first] = (ring[k_first][TILE_LSB+23:TILE_LSB] != head_word[TILE_LSB+23:TILE_LSB])
                && (ring[k_first][VERDICT_LSB+1:VERDICT_LSB] != 2'd0);
    end
  end

  // an entry is live when its age behind the read index is below the count
  always @(*) begin
    for (k_second = 0; k_second < RING; k_second = k_second + 1) begin
      if (k_second[2:0] >= read_index) begin
        age = k_second[2:0] - read_index;
      end else begin
        age = k_second[2:0] + 3'd7 - read_index;
      end
      live[k_second] = (age < ring_count);
    end
  end

  always @(*) begin
    la_valid = 1'b0;
    la_tile = 24'd0;
    slot = read_index;
    for (k_third = 0; k_third < RING; k_third = k_third + 1) begin
      if (!la_valid && live[slot] && differs[slot]) begin
        la_valid = 1'b1;
        la_tile = ring[slot][TILE_LSB+23:TILE_LSB];
      end
      slot = (slot == RING - 1) ? 3'd0 : slot + 3'd1;
    end
  end

endmodule
