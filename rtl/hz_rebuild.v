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

  output wire         rd_valid,
  input  wire         rd_ready,
  output wire [31:0]  rd_addr,
  output wire [23:0]  rd_tile,
  output wire [5:0]   rd_tag,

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
  integer level2_index;
  integer busy_slot;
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

  // per-slot state
  reg [SLOTS-1:0] slot_busy;
  reg [SLOTS-1:0] slot_complete;
  reg [5:0]       slot_received [0:SLOTS-1];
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
  reg [3:0]  retire_slot;
  reg        emit_wr_pending;
  reg        emit_rec_pending;
  reg        emit_inv_pending;
  reg [23:0] emit_tile;
  reg [31:0] emit_addr;
  reg [1:0]  emit_fmt;
  reg [15:0] emit_min;
  reg [15:0] emit_max;

  // read requests
  wire issue_slot_busy = slot_busy[issue_slot];

  assign rd_valid = active & ~setup & rebuilding & issue_more & ((issue_beat != 3'd0) | ~issue_slot_busy);
  assign rd_addr = issue_addr;
  assign rd_tile = issue_tile;
  assign rd_tag = issue_slot[3] ? {3'b111, issue_beat} : {issue_beat + 3'd1, issue_slot[2:0]};

  wire rd_fire = rd_valid & rd_ready;
  wire issue_tile_end = (issue_beat == 3'd5);
  wire [23:0] issue_tile_next = issue_tile + 24'd1;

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
  wire [23:0] emit_next_tile_next = emit_next_tile + 24'd1;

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
  wire [2:0] partner_beat = layout_first ? ret_beat + 3'd1 : ret_beat - 3'd1;
  wire [5:0] ret_received = slot_received[ret_slot];
  wire partner_received = ret_received[partner_beat];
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

  // reduction levels 2 and 3
  reg [15:0] level2_min [0:2];
  reg [15:0] level2_max [0:2];
  reg [15:0] level3_min [0:1];
  reg [15:0] level3_max [0:1];
  always @(*) begin
    for (level2_index = 0; level2_index < 3; level2_index = level2_index + 1) begin
      if (stage1_min[2*level2_index] < stage1_min[2*level2_index+1]) begin
        level2_min[level2_index] = stage1_min[2*level2_index];
      end else begin
        level2_min[level2_index] = stage1_min[2*level2_index+1];
      end
      if (stage1_max[2*level2_index] > stage1_max[2*level2_index+1]) begin
        level2_max[level2_index] = stage1_max[2*level2_index];
      end else begin
        level2_max[level2_index] = stage1_max[2*level2_index+1];
      end
    end
    if (level2_min[0] < level2_min[1]) begin
      level3_min[0] = level2_min[0];
    end else begin
      level3_min[0] = level2_min[1];
    end
    if (level2_max[0] > level2_max[1]) begin
      level3_max[0] = level2_max[0];
    end else begin
      level3_max[0] = level2_max[1];
    end
    level3_min[1] = level2_min[2];
    level3_max[1] = level2_max[2];
  end

  // stage 2 registers
  reg        stage2_valid;
  reg [3:0]  stage2_slot;
  reg [15:0] stage2_min [0:1];
  reg [15:0] stage2_max [0:1];

  always @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    if (stage1_valid) begin
      stage2_slot <= stage1_slot;
      stage2_min[0] <= level3_min[0];
      stage2_min[1] <= level3_min[1];
      stage2_max[0] <= level3_max[0];
      stage2_max[1] <= level3_max[1];
    end
  end

  // accumulate into the slot: three-way min and max in one compare level
  wire [15:0] held_min = slot_min[stage2_slot];
  wire [15:0] held_max = slot_max[stage2_slot];
  wire [2:0]  held_count = slot_count[stage2_slot];

  wire min_keep = (held_min < stage2_min[0]) & (held_min < stage2_min[1]);
  wire min_first = stage2_min[0] < stage2_min[1];
  wire [15:0] new_min = min_keep ? held_min : (min_first ? stage2_min[0] : stage2_min[1]);

  wire max_keep = (held_max > stage2_max[0]) & (held_max > stage2_max[1]);
  wire max_first = stage2_max[0] > stage2_max[1];
  wire [15:0] new_max = max_keep ? held_max : (max_first ? stage2_max[0] : stage2_max[1]);

  wire tile_complete = stage2_valid & (held_count == 3'd5);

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
        if (issue_slot == SLOTS - 1) begin
          issue_slot <= 4'd0;
        end else begin
          issue_slot <= issue_slot + 4'd1;
        end
      end else begin
        issue_beat <= issue_beat + 3'd1;
      end
    end
  end

  // addresses follow the tile, and restart at the base when the tile number wraps;
  // the first address is formed in the setup cycle from registered values
  always @(posedge clk) begin
    if (start && !active) begin
      issue_tile <= first;
    end else if (setup) begin
      issue_addr <= exp_base + {6'd0, issue_tile, 2'b00} + {7'd0, issue_tile, 1'b0};
    end else if (rd_fire) begin
      if (issue_tile_end) begin
        issue_tile <= issue_tile_next;
      end
      if (issue_tile_end && issue_tile_next == 24'd0) begin
        issue_addr <= exp_base;
      end else begin
        issue_addr <= issue_addr + 32'd1;
      end
    end
  end

  // slot state
  always @(posedge clk) begin
    if (rst) begin
      slot_busy <= {SLOTS{1'b0}};
      slot_complete <= {SLOTS{1'b0}};
    end else begin
      for (busy_slot = 0; busy_slot < SLOTS; busy_slot = busy_slot + 1) begin
        if (rd_fire && issue_beat == 3'd0 && issue_slot == busy_slot[3:0]) begin
          slot_busy[busy_slot] <= 1'b1;
          slot_complete[busy_slot] <= 1'b0;
        end else if (emit_load && rebuilding && retire_slot == busy_slot[3:0]) begin
          slot_busy[busy_slot] <= 1'b0;
          slot_complete[busy_slot] <= 1'b0;
        end else if (tile_complete && stage2_slot == busy_slot[3:0]) begin
          slot_complete[busy_slot] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (data_slot = 0; data_slot < SLOTS; data_slot = data_slot + 1) begin
      if (rd_fire && issue_beat == 3'd0 && issue_slot == data_slot[3:0]) begin
        slot_received[data_slot] <= 6'd0;
        slot_count[data_slot] <= 3'd0;
        slot_min[data_slot] <= 16'hFFFF;
        slot_max[data_slot] <= 16'h0000;
      end else begin
        if (ret_take && ret_slot == data_slot[3:0]) begin
          slot_received[data_slot][ret_beat] <= 1'b1;
        end
        if (stage2_valid && stage2_slot == data_slot[3:0]) begin
          slot_count[data_slot] <= held_count + 3'd1;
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
    end else if (setup) begin
      emit_next_addr <= comp_base + {7'd0, emit_next_tile, 1'b0};
    end else if (emit_load) begin
      emit_tile <= emit_next_tile;
      emit_addr <= emit_next_addr;
      emit_next_tile <= emit_next_tile_next;
      if (emit_next_tile_next == 24'd0) begin
        emit_next_addr <= comp_base;
      end else begin
        emit_next_addr <= emit_next_addr + 32'd2;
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
