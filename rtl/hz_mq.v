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
  localparam SLICE = 32;
  localparam SLICES = (W + SLICE - 1) / SLICE;

  // the head is a register of its own so that the merge reads it without a mux;
  // the other seven entries form a ring with one-hot pointers
  reg [W-1:0]    head_word;
  reg            head_full;
  reg [RING-1:0] read_slot;
  reg [RING-1:0] write_slot;
  reg [RING-1:0] live;
  reg [2:0]      ring_count;

  // head source for each 32-bit slice: bit k a ring entry, bit RING the
  // incoming entry (ring empty)
  wire [SLICES*(RING+1)-1:0] head_source;

  wire [W-1:0] enq_word = {enq_seq, enq_verdict, enq_wen, enq_func, enq_dzdy, enq_dzdx,
                           enq_base, enq_depth, enq_cov, enq_pos, enq_tile, enq_id};

  // ring entries, one clock gate each
  // Every incoming entry is written at the write slot, also one that goes
  // straight to the head. That slot is free, and only the pointer and the live
  // bit depend on the head, so pop never reaches the entry enables. Each
  // gate's enable is then two registers through one AND, because enq_valid
  // is the summary unit's stage register.
  wire [W-1:0] entry [0:RING-1];

  genvar slot;
  generate
    for (slot = 0; slot < RING; slot = slot + 1) begin : g_entry
      wire load = enq_valid & write_slot[slot];
      wire gated_clk;
      reg [W-1:0] word;

      hz_icg u_gate (
        .clk       (clk),
        .enable    (load),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        word <= enq_word;
      end

      assign entry[slot] = word;
    end
  endgenerate

  wire ring_empty = (ring_count == 3'd0);
  wire ring_single = (ring_count == 3'd1);
  wire head_free = ~head_full | pop;
  wire head_from_ring = head_free & ~ring_empty;
  wire head_from_enq = head_free & ring_empty & enq_valid;
  wire head_load = head_from_ring | head_from_enq;
  wire ring_write = enq_valid & ~head_from_enq;

  wire [RING-1:0] read_slot_next = head_from_ring ? {read_slot[RING-2:0], read_slot[RING-1]} : read_slot;
  wire [RING-1:0] write_slot_next = ring_write ? {write_slot[RING-2:0], write_slot[RING-1]} : write_slot;
  wire ring_empty_next = ring_empty ? (head_free | ~enq_valid) : (ring_single & head_free & ~enq_valid);

  // counts and pointers
  always @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      read_slot <= {{(RING-1){1'b0}}, 1'b1};
      write_slot <= {{(RING-1){1'b0}}, 1'b1};
      live <= {RING{1'b0}};
      ring_count <= 3'd0;
    end else begin
      head_full <= ~head_free | head_load;
      read_slot <= read_slot_next;
      write_slot <= write_slot_next;
      live <= (live & ~({RING{head_from_ring}} & read_slot)) | ({RING{ring_write}} & write_slot);
      ring_count <= ring_count + {2'd0, ring_write} - {2'd0, head_from_ring};
    end
  end

  // head source copies; each is a kept register of its own, because synthesis
  // merges equal registers
  genvar slice;
  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_head_source
      reg [RING:0] source;

      (* keep *)
      always @(posedge clk) begin
        if (rst) begin
          source <= {1'b1, {RING{1'b0}}};
        end else begin
          source <= {ring_empty_next, {RING{~ring_empty_next}} & read_slot_next};
        end
      end

      assign head_source[slice*(RING+1) +: RING+1] = source;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(enq_valid && head_full && !pop && ring_count == RING));
    end
  end

  // head register
  reg [W-1:0] head_next;
  integer head_bit;
  integer head_slot;
  always @(*) begin
    for (head_bit = 0; head_bit < W; head_bit = head_bit + 1) begin
      head_next[head_bit] = head_source[(head_bit / SLICE) * (RING + 1) + RING] & enq_word[head_bit];
      for (head_slot = 0; head_slot < RING; head_slot = head_slot + 1) begin
        head_next[head_bit] = head_next[head_bit]
                              | (head_source[(head_bit / SLICE) * (RING + 1) + head_slot] & entry[head_slot][head_bit]);
      end
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_word <= head_next;
    end
  end

  assign head_valid = head_full;
  assign {head_seq, head_verdict, head_wen, head_func, head_dzdy, head_dzdx,
          head_base, head_depth, head_cov, head_pos, head_tile, head_id} = head_word;
  assign mq_empty = ~head_full;

  // look-ahead register: the first ring entry in queue order after the head of
  // the next cycle whose tile differs from that head's and whose verdict is
  // not cull. When the head pops, the entry at the read slot becomes the head.
  // An entry that arrives in this cycle joins the look-ahead a cycle later,
  // because its verdict comes late from the summary read.
  wire [23:0] held_tile = head_word[TILE_LSB +: 24];
  wire [23:0] rising_tile = head_next[TILE_LSB +: 24];

  reg [RING-1:0] held_candidate;
  reg [RING-1:0] rising_candidate;
  integer candidate_slot;
  always @(*) begin
    for (candidate_slot = 0; candidate_slot < RING; candidate_slot = candidate_slot + 1) begin
      held_candidate[candidate_slot] = live[candidate_slot]
          && (entry[candidate_slot][VERDICT_LSB +: 2] != 2'd0)
          && (entry[candidate_slot][TILE_LSB +: 24] != held_tile);
      rising_candidate[candidate_slot] = live[candidate_slot] && !read_slot[candidate_slot]
          && (entry[candidate_slot][VERDICT_LSB +: 2] != 2'd0)
          && (entry[candidate_slot][TILE_LSB +: 24] != rising_tile);
    end
  end

  // slot j comes before slot k when the read slot lies in k+1 to j, going round;
  // the read slot itself is never a rising candidate, so one order serves both
  reg [RING-1:0] held_first;
  reg [RING-1:0] rising_first;
  reg            earlier;
  integer first_slot;
  integer other_slot;
  integer start_slot;
  always @(*) begin
    for (first_slot = 0; first_slot < RING; first_slot = first_slot + 1) begin
      held_first[first_slot] = held_candidate[first_slot];
      rising_first[first_slot] = rising_candidate[first_slot];
      for (other_slot = 0; other_slot < RING; other_slot = other_slot + 1) begin
        if (other_slot != first_slot) begin
          earlier = 1'b0;
          for (start_slot = first_slot + 1; start_slot <= other_slot + (other_slot < first_slot ? RING : 0);
               start_slot = start_slot + 1) begin
            earlier = earlier | read_slot[start_slot % RING];
          end
          held_first[first_slot] = held_first[first_slot] & ~(earlier & held_candidate[other_slot]);
          rising_first[first_slot] = rising_first[first_slot] & ~(earlier & rising_candidate[other_slot]);
        end
      end
    end
  end

  wire [RING-1:0] look_pick = head_from_ring ? rising_first : held_first;

  reg [23:0] look_tile;
  integer look_slot;
  always @(*) begin
    look_tile = 24'd0;
    for (look_slot = 0; look_slot < RING; look_slot = look_slot + 1) begin
      look_tile = look_tile | ({24{look_pick[look_slot]}} & entry[look_slot][TILE_LSB +: 24]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      la_valid <= 1'b0;
    end else begin
      la_valid <= |look_pick;
    end
  end

  always @(posedge clk) begin
    la_tile <= look_tile;
  end

endmodule
