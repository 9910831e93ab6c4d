module hz_rebuild (
  input  wire         clk,
  input  wire         rst,

  input  wire [23:0]  cfg_clear_depth,
  input  wire [31:0]  cfg_comp_base,
  input  wire [31:0]  cfg_exp_base,

  input  wire         start,
  input  wire         kind,
  input  wire [23:0]  first,
  input  wire [24:0]  count,
  output reg          done,

  output reg          rd_valid,
  input  wire         rd_ready,
  output wire [31:0]  rd_addr,
  output wire [23:0]  rd_tile,
  output reg  [5:0]   rd_tag,

  output wire         wr_valid,
  input  wire         wr_ready,
  output wire [31:0]  wr_addr,
  output wire [23:0]  wr_tile,
  output wire [255:0] wr_data,

  input  wire         ret_valid,
  input  wire [5:0]   ret_tag,
  input  wire [255:0] ret_data,

  output wire         rec_valid,
  input  wire         rec_ready,
  output wire [23:0]  rec_tile,
  output wire [1:0]   rec_fmt,
  output wire [15:0]  rec_min,
  output wire [15:0]  rec_max,

  output wire         inv_valid,
  input  wire         inv_ready,
  output wire [23:0]  inv_tile
);

  // nine tiles in flight, six reads each. Tag bits 5:3 hold beat+1 and bits 2:0 the slot
  // for slots 0 to 7, and slot 8 uses tags 56 to 61; tags 0 to 7 stay the merge's.
  localparam SLOTS = 9;

  localparam [1:0] FORMAT_CLEAR = 2'd0;
  localparam [1:0] FORMAT_EXPANDED = 2'd2;

  integer sample;
  integer pair;
  integer stage1_index;
  integer busy_slot;
  integer next_slot;
  integer hit_slot;
  integer held_slot;
  integer data_slot;
  integer half_slot;

  // command state
  reg        active;
  reg        setup;
  reg        rebuilding;
  reg [15:0] clear_bound;
  reg [31:0] comp_base;
  reg [31:0] exp_base;

  // read issue state
  reg [24:0] issue_left;
  reg        issue_more;
  reg [23:0] issue_tile;
  reg [2:0]  issue_beat;
  reg [3:0]  issue_slot;
  reg [31:0] issue_addr;
  reg        issue_tile_last;

  // per-slot state
  reg [SLOTS-1:0] slot_busy;
  reg [SLOTS-1:0] slot_complete;
  reg [1:0]       slot_half_seen [0:SLOTS-1];
  reg [7:0]       slot_half_10 [0:SLOTS-1];
  reg [7:0]       slot_half_42 [0:SLOTS-1];
  reg [2:0]       slot_count [0:SLOTS-1];
  reg [15:0]      slot_min [0:SLOTS-1];
  reg [15:0]      slot_max [0:SLOTS-1];

  // emit state: one tile's header write, record write and invalidation
  reg [24:0] emit_left;
  reg        emit_more;
  reg [23:0] emit_next_tile;
  reg [31:0] emit_next_addr;
  reg        emit_tile_last;
  reg [3:0]  retire_slot;
  reg        emit_wr_pending;
  reg        emit_rec_pending;
  reg        emit_inv_pending;
  reg [23:0] emit_tile;
  reg [31:0] emit_addr;
  reg [1:0]  emit_fmt;
  reg [15:0] emit_min;
  reg [15:0] emit_max;

  // read requests; valid and tag are made a cycle ahead
  assign rd_addr = issue_addr;
  assign rd_tile = issue_tile;

  wire rd_fire = rd_valid & rd_ready;
  wire issue_tile_end = (issue_beat == 3'd5);
  wire issue_start = rd_fire & (issue_beat == 3'd0);
  wire issue_step = rd_fire & issue_tile_end;

  // emit outputs
  assign wr_valid = emit_wr_pending;
  assign wr_addr = emit_addr;
  assign wr_tile = emit_tile;
  assign wr_data = {236'd0, emit_tile[23:8], emit_fmt, 1'b0, 1'b1};

  assign rec_valid = emit_rec_pending;
  assign rec_tile = emit_tile;
  assign rec_fmt = emit_fmt;
  assign rec_min = emit_min;
  assign rec_max = emit_max;

  assign inv_valid = emit_inv_pending;
  assign inv_tile = emit_tile;

  wire wr_fire = wr_valid & wr_ready;
  wire rec_fire = rec_valid & rec_ready;
  wire inv_fire = inv_valid & inv_ready;

  wire emit_free = ~(emit_wr_pending & ~wr_fire) & ~(emit_rec_pending & ~rec_fire) & ~(emit_inv_pending & ~inv_fire);
  wire emit_idle = ~emit_wr_pending & ~emit_rec_pending & ~emit_inv_pending;
  wire emit_source = rebuilding ? slot_complete[retire_slot] : 1'b1;
  wire emit_load = active & ~setup & emit_more & emit_source & emit_free;
  wire retire = emit_load & rebuilding;

  // return decode
  wire       ret_last_slot = (ret_tag[5:3] == 3'b111);
  wire [3:0] ret_slot = ret_last_slot ? 4'd8 : {1'b0, ret_tag[2:0]};
  wire [2:0] ret_beat = ret_last_slot ? ret_tag[2:0] : ret_tag[5:3] - 3'd1;
  wire       ret_hit = ret_last_slot ? (ret_tag[2:0] <= 3'd5) : (ret_tag[5:3] != 3'd0);

  wire ret_take = ret_valid & ret_hit & active & rebuilding & slot_busy[ret_slot];

  // beat layout: beats 0 and 3 start with a sample, beats 1 and 4 with the high byte of a
  // straddling sample, beats 2 and 5 with the top 16 bits of a sample
  wire layout_first = (ret_beat == 3'd0) | (ret_beat == 3'd3);
  wire layout_second = (ret_beat == 3'd1) | (ret_beat == 3'd4);
  wire straddle_pair = (ret_beat >= 3'd3);
  wire [1:0] ret_half_seen = slot_half_seen[ret_slot];
  wire partner_received = ret_half_seen[straddle_pair];
  wire [7:0] stored_half_10 = slot_half_10[ret_slot];
  wire [7:0] stored_half_42 = slot_half_42[ret_slot];
  wire [7:0] stored_byte = straddle_pair ? stored_half_42 : stored_half_10;

  // top 16 bits of every sample that the beat holds whole
  reg [15:0] sample_top [0:10];
  always @(*) begin
    for (sample = 0; sample < 10; sample = sample + 1) begin
      if (layout_first) begin
        sample_top[sample] = ret_data[24*sample+8 +: 16];
      end else if (layout_second) begin
        sample_top[sample] = ret_data[24*sample+16 +: 16];
      end else begin
        sample_top[sample] = ret_data[24*sample+24 +: 16];
      end
    end
    if (layout_first) begin
      sample_top[10] = partner_received ? {stored_byte, ret_data[255:248]} : ret_data[23:8];
    end else if (layout_second) begin
      sample_top[10] = partner_received ? {ret_data[7:0], stored_byte} : ret_data[31:16];
    end else begin
      sample_top[10] = ret_data[15:0];
    end
  end

  // reduction level 1, one compare for both min and max
  reg [15:0] level1_min [0:5];
  reg [15:0] level1_max [0:5];
  always @(*) begin
    for (pair = 0; pair < 5; pair = pair + 1) begin
      if (sample_top[2*pair] < sample_top[2*pair+1]) begin
        level1_min[pair] = sample_top[2*pair];
        level1_max[pair] = sample_top[2*pair+1];
      end else begin
        level1_min[pair] = sample_top[2*pair+1];
        level1_max[pair] = sample_top[2*pair];
      end
    end
    level1_min[5] = sample_top[10];
    level1_max[5] = sample_top[10];
  end

  // stage 1 registers
  reg        stage1_valid;
  reg [3:0]  stage1_slot;
  reg [15:0] stage1_min [0:5];
  reg [15:0] stage1_max [0:5];

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= ret_take;
    end
  end

  always @(posedge clk) begin
    if (ret_take) begin
      stage1_slot <= ret_slot;
      for (stage1_index = 0; stage1_index < 6; stage1_index = stage1_index + 1) begin
        stage1_min[stage1_index] <= level1_min[stage1_index];
        stage1_max[stage1_index] <= level1_max[stage1_index];
      end
    end
  end

  // reduction level 2: each half of the six, three-way in one compare level
  function [15:0] least_of_three(input [15:0] a, input [15:0] b, input [15:0] c);
    begin
      if ((a < b) && (a < c)) begin
        least_of_three = a;
      end else if (b < c) begin
        least_of_three = b;
      end else begin
        least_of_three = c;
      end
    end
  endfunction

  function [15:0] greatest_of_three(input [15:0] a, input [15:0] b, input [15:0] c);
    begin
      if ((a > b) && (a > c)) begin
        greatest_of_three = a;
      end else if (b > c) begin
        greatest_of_three = b;
      end else begin
        greatest_of_three = c;
      end
    end
  endfunction

  // stage 2 registers; the slot goes one-hot for the accumulation, in a copy
  // for the slot read and one for the slot writes. Each copy is a kept
  // register of its own, because synthesis merges equal registers.
  wire [2*SLOTS-1:0] stage2_copies;
  wire [SLOTS-1:0] stage2_read = stage2_copies[SLOTS-1:0];
  wire [SLOTS-1:0] stage2_hit = stage2_copies[2*SLOTS-1:SLOTS];
  reg  [15:0]      stage2_min [0:1];
  reg  [15:0]      stage2_max [0:1];
  reg  [SLOTS-1:0] stage1_hit;

  always @(*) begin
    for (hit_slot = 0; hit_slot < SLOTS; hit_slot = hit_slot + 1) begin
      stage1_hit[hit_slot] = stage1_valid & (stage1_slot == hit_slot[3:0]);
    end
  end

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_stage2_hit
      reg [SLOTS-1:0] hit;

      (* keep *)
      always @(posedge clk) begin
        if (rst) begin
          hit <= {SLOTS{1'b0}};
        end else begin
          hit <= stage1_hit;
        end
      end

      assign stage2_copies[copy*SLOTS +: SLOTS] = hit;
    end
  endgenerate

  always @(posedge clk) begin
    if (stage1_valid) begin
      stage2_min[0] <= least_of_three(stage1_min[0], stage1_min[1], stage1_min[2]);
      stage2_min[1] <= least_of_three(stage1_min[3], stage1_min[4], stage1_min[5]);
      stage2_max[0] <= greatest_of_three(stage1_max[0], stage1_max[1], stage1_max[2]);
      stage2_max[1] <= greatest_of_three(stage1_max[3], stage1_max[4], stage1_max[5]);
    end
  end

  // accumulate into the slot: three-way min and max in one compare level
  reg [15:0] held_min;
  reg [15:0] held_max;
  always @(*) begin
    held_min = 16'd0;
    held_max = 16'd0;
    for (held_slot = 0; held_slot < SLOTS; held_slot = held_slot + 1) begin
      held_min = held_min | ({16{stage2_read[held_slot]}} & slot_min[held_slot]);
      held_max = held_max | ({16{stage2_read[held_slot]}} & slot_max[held_slot]);
    end
  end

  wire min_keep = (held_min < stage2_min[0]) & (held_min < stage2_min[1]);
  wire min_first = stage2_min[0] < stage2_min[1];
  wire [15:0] new_min = min_keep ? held_min : (min_first ? stage2_min[0] : stage2_min[1]);

  wire max_keep = (held_max > stage2_max[0]) & (held_max > stage2_max[1]);
  wire max_first = stage2_max[0] > stage2_max[1];
  wire [15:0] new_max = max_keep ? held_max : (max_first ? stage2_max[0] : stage2_max[1]);

  // command state
  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      setup <= 1'b0;
      rebuilding <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      setup <= start & ~active;
      if (start && !active) begin
        active <= 1'b1;
        rebuilding <= kind;
      end else if (active && !setup && !emit_more && emit_idle) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start && !active) begin
      clear_bound <= cfg_clear_depth[23:8];
      comp_base <= cfg_comp_base;
      exp_base <= cfg_exp_base;
    end
  end

  // the request of the next cycle; the slot of a new tile must be free, or be
  // retired in this cycle
  wire       start_now = start & ~active;
  wire [3:0] issue_slot_next = (issue_slot == SLOTS - 1) ? 4'd0 : issue_slot + 4'd1;
  wire [2:0] beat_after = (start_now | issue_step) ? 3'd0 : (rd_fire ? issue_beat + 3'd1 : issue_beat);
  wire [3:0] slot_after = start_now ? 4'd0 : (issue_step ? issue_slot_next : issue_slot);
  wire       slot_free = ~slot_busy[issue_slot] | (retire & (retire_slot == issue_slot));
  wire       slot_free_next = ~slot_busy[issue_slot_next] | (retire & (retire_slot == issue_slot_next));
  wire       request_next = rd_fire ? (~issue_tile_end | ((issue_left != 25'd1) & slot_free_next))
                                    : (issue_more & ((issue_beat != 3'd0) | slot_free));

  // read issue
  always @(posedge clk) begin
    if (rst) begin
      issue_left <= 25'd0;
      issue_more <= 1'b0;
      issue_beat <= 3'd0;
      issue_slot <= 4'd0;
    end else if (start && !active) begin
      issue_left <= count;
      issue_more <= kind & (count != 25'd0);
      issue_beat <= 3'd0;
      issue_slot <= 4'd0;
    end else if (rd_fire) begin
      if (issue_tile_end) begin
        issue_beat <= 3'd0;
        issue_left <= issue_left - 25'd1;
        issue_more <= (issue_left != 25'd1);
        issue_slot <= issue_slot_next;
      end else begin
        issue_beat <= issue_beat + 3'd1;
      end
    end
  end

  // address sums in two halves, the upper one picked by the lower carry, so
  // that no carry runs the full 32 bits
  function [31:0] address_sum(input [31:0] a, input [31:0] b);
    reg [16:0] low;
    reg [15:0] high;
    reg [15:0] high_carry;
    begin
      low = {1'b0, a[15:0]} + {1'b0, b[15:0]};
      high = a[31:16] + b[31:16];
      high_carry = a[31:16] + b[31:16] + 16'd1;
      address_sum = {low[16] ? high_carry : high, low[15:0]};
    end
  endfunction

  // addresses follow the tile, and restart at the base when the tile number wraps;
  // the first address takes the tile offset in the start cycle and the base in
  // the setup cycle, and a flag marks the last tile number ahead of the wrap
  always @(posedge clk) begin
    if (start && !active) begin
      issue_tile <= first;
      issue_tile_last <= (first == 24'hFFFFFF);
      issue_addr <= {6'd0, first, 2'b00} + {7'd0, first, 1'b0};
    end else if (setup) begin
      issue_addr <= address_sum(issue_addr, exp_base);
    end else if (rd_fire) begin
      if (issue_tile_end) begin
        issue_tile <= issue_tile + 24'd1;
        issue_tile_last <= (issue_tile == 24'hFFFFFE);
      end
      if (issue_tile_end && issue_tile_last) begin
        issue_addr <= exp_base;
      end else begin
        issue_addr <= address_sum(issue_addr, 32'd1);
      end
    end
  end

  // slot busy bits of the next cycle
  reg [SLOTS-1:0] busy_next;

  always @(*) begin
    for (next_slot = 0; next_slot < SLOTS; next_slot = next_slot + 1) begin
      if (issue_start && issue_slot == next_slot[3:0]) begin
        busy_next[next_slot] = 1'b1;
      end else if (retire && retire_slot == next_slot[3:0]) begin
        busy_next[next_slot] = 1'b0;
      end else begin
        busy_next[next_slot] = slot_busy[next_slot];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ~start_now & active & rebuilding & request_next;
    end
  end

  always @(posedge clk) begin
    rd_tag <= slot_after[3] ? {3'b111, beat_after} : {beat_after + 3'd1, slot_after[2:0]};
  end

  // slot state
  always @(posedge clk) begin
    if (rst) begin
      slot_busy <= {SLOTS{1'b0}};
      slot_complete <= {SLOTS{1'b0}};
    end else begin
      slot_busy <= busy_next;
      for (busy_slot = 0; busy_slot < SLOTS; busy_slot = busy_slot + 1) begin
        if (issue_start && issue_slot == busy_slot[3:0]) begin
          slot_complete[busy_slot] <= 1'b0;
        end else if (retire && retire_slot == busy_slot[3:0]) begin
          slot_complete[busy_slot] <= 1'b0;
        end else if (stage2_hit[busy_slot] && slot_count[busy_slot] == 3'd5) begin
          slot_complete[busy_slot] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (data_slot = 0; data_slot < SLOTS; data_slot = data_slot + 1) begin
      if (issue_start && issue_slot == data_slot[3:0]) begin
        slot_half_seen[data_slot] <= 2'd0;
        slot_count[data_slot] <= 3'd0;
        slot_min[data_slot] <= 16'hFFFF;
        slot_max[data_slot] <= 16'h0000;
      end else begin
        if (ret_take && (layout_first || layout_second) && ret_slot == data_slot[3:0]) begin
          slot_half_seen[data_slot][straddle_pair] <= 1'b1;
        end
        if (stage2_hit[data_slot]) begin
          slot_count[data_slot] <= slot_count[data_slot] + 3'd1;
          slot_min[data_slot] <= new_min;
          slot_max[data_slot] <= new_max;
        end
      end
    end
  end

  // straddling samples 10 and 42: the first half to arrive waits for the other
  wire [7:0] arriving_half = layout_first ? ret_data[255:248] : ret_data[7:0];
  wire half_store = ret_take & (layout_first | layout_second) & ~partner_received;

  always @(posedge clk) begin
    for (half_slot = 0; half_slot < SLOTS; half_slot = half_slot + 1) begin
      if (half_store && ret_slot == half_slot[3:0]) begin
        if (straddle_pair) begin
          slot_half_42[half_slot] <= arriving_half;
        end else begin
          slot_half_10[half_slot] <= arriving_half;
        end
      end
    end
  end

  // emit
  always @(posedge clk) begin
    if (rst) begin
      emit_left <= 25'd0;
      emit_more <= 1'b0;
      retire_slot <= 4'd0;
      emit_wr_pending <= 1'b0;
      emit_rec_pending <= 1'b0;
      emit_inv_pending <= 1'b0;
    end else if (start && !active) begin
      emit_left <= count;
      emit_more <= (count != 25'd0);
      retire_slot <= 4'd0;
    end else begin
      if (wr_fire) begin
        emit_wr_pending <= 1'b0;
      end
      if (rec_fire) begin
        emit_rec_pending <= 1'b0;
      end
      if (inv_fire) begin
        emit_inv_pending <= 1'b0;
      end
      if (emit_load) begin
        emit_left <= emit_left - 25'd1;
        emit_more <= (emit_left != 25'd1);
        emit_wr_pending <= 1'b1;
        emit_rec_pending <= 1'b1;
        emit_inv_pending <= 1'b1;
        if (retire_slot == SLOTS - 1) begin
          retire_slot <= 4'd0;
        end else begin
          retire_slot <= retire_slot + 4'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start && !active) begin
      emit_next_tile <= first;
      emit_tile_last <= (first == 24'hFFFFFF);
      emit_next_addr <= {7'd0, first, 1'b0};
    end else if (setup) begin
      emit_next_addr <= address_sum(emit_next_addr, comp_base);
    end else if (emit_load) begin
      emit_tile <= emit_next_tile;
      emit_addr <= emit_next_addr;
      emit_next_tile <= emit_next_tile + 24'd1;
      emit_tile_last <= (emit_next_tile == 24'hFFFFFE);
      if (emit_tile_last) begin
        emit_next_addr <= comp_base;
      end else begin
        emit_next_addr <= address_sum(emit_next_addr, 32'd2);
      end
      if (rebuilding) begin
        emit_fmt <= FORMAT_EXPANDED;
        emit_min <= slot_min[retire_slot];
        emit_max <= slot_max[retire_slot];
      end else begin
        emit_fmt <= FORMAT_CLEAR;
        emit_min <= clear_bound;
        emit_max <= clear_bound;
      end
    end
  end

endmodule
