`timescale 1ns/1ps

package hz_model_pkg;

  localparam int FORMAT_CLEAR = 0;
  localparam int FORMAT_PLANE = 1;
  localparam int FORMAT_EXPANDED = 2;

  localparam int VERDICT_CULL = 0;
  localparam int VERDICT_ACCEPT = 1;
  localparam int VERDICT_FULL = 2;

  localparam int FUNC_NEVER = 0;
  localparam int FUNC_LESS = 1;
  localparam int FUNC_EQUAL = 2;
  localparam int FUNC_LEQUAL = 3;
  localparam int FUNC_GREATER = 4;
  localparam int FUNC_NOTEQUAL = 5;
  localparam int FUNC_GEQUAL = 6;
  localparam int FUNC_ALWAYS = 7;

  localparam int DEPTH_MAX = 24'hFFFFFF;

  typedef struct packed {
    bit [7:0] id;
    bit [23:0] tile;
    bit [3:0] pos;
    bit [3:0] cov;
    bit [95:0] depth;
    bit [31:0] base;
    bit [31:0] dzdx;
    bit [31:0] dzdy;
  } quad_t;

  // xorshift64* generator, private to the bench so that stimulus depends on the seed alone
  class rng_t;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] span;
      if (high <= low)
        return low;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next64() % span);
    endfunction

    // true with probability percent/100
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic int signed_of(bit [31:0] value);
    return $signed(value);
  endfunction

  // plane evaluation with ties to even and clamping
  function automatic int plane_eval(bit [31:0] base, bit [31:0] dzdx, bit [31:0] dzdy, int x, int y);
    longint v;
    longint i;
    longint fraction;
    v = 64'sd2147483648 + longint'($signed(base)) + longint'(x) * longint'($signed(dzdx))
        + longint'(y) * longint'($signed(dzdy));
    i = v >>> 8;
    fraction = v & 255;
    if (fraction > 128 || (fraction == 128 && i[0]))
      i = i + 1;
    if (i < 0)
      return 0;
    if (i > DEPTH_MAX)
      return DEPTH_MAX;
    return int'(i);
  endfunction

  function automatic bit compare(int func, int incoming, int stored);
    case (func)
      FUNC_NEVER: return 0;
      FUNC_LESS: return incoming < stored;
      FUNC_EQUAL: return incoming == stored;
      FUNC_LEQUAL: return incoming <= stored;
      FUNC_GREATER: return incoming > stored;
      FUNC_NOTEQUAL: return incoming != stored;
      FUNC_GEQUAL: return incoming >= stored;
      default: return 1;
    endcase
  endfunction

  function automatic int clamp_depth(int value);
    if (value < 0)
      return 0;
    if (value > DEPTH_MAX)
      return DEPTH_MAX;
    return value;
  endfunction

  function automatic int quad_sample_x(bit [3:0] pos, int k);
    return 2 * pos[1:0] + (k & 1);
  endfunction

  function automatic int quad_sample_y(bit [3:0] pos, int k);
    return 2 * pos[3:2] + (k >> 1);
  endfunction

  function automatic int quad_depth(quad_t q, int k);
    return q.depth[24*k +: 24];
  endfunction

  // hierarchical-Z verdict against a record (hit) or a miss
  function automatic int hz_verdict(int func, bit [3:0] cov, int zmin, int zmax, bit hit,
                                    bit [15:0] record_min, bit [15:0] record_max);
    int rmin;
    int rmax;
    bit cull;
    bit accept;
    if (cov == 0)
      return VERDICT_CULL;
    if (!hit) begin
      if (func == FUNC_NEVER)
        return VERDICT_CULL;
      if (func == FUNC_ALWAYS)
        return VERDICT_ACCEPT;
      return VERDICT_FULL;
    end
    rmin = record_min * 256;
    rmax = record_max * 256 + 255;
    cull = 0;
    accept = 0;
    case (func)
      FUNC_NEVER: cull = 1;
      FUNC_LESS: begin
        cull = zmin >= rmax;
        accept = zmax < rmin;
      end
      FUNC_EQUAL: cull = zmax < rmin || zmin > rmax;
      FUNC_LEQUAL: begin
        cull = zmin > rmax;
        accept = zmax <= rmin;
      end
      FUNC_GREATER: begin
        cull = zmax <= rmin;
        accept = zmin > rmax;
      end
      FUNC_NOTEQUAL: accept = zmax < rmin || zmin > rmax;
      FUNC_GEQUAL: begin
        cull = zmax < rmin;
        accept = zmin >= rmax;
      end
      default: accept = 1;
    endcase
    if (cull)
      return VERDICT_CULL;
    if (accept)
      return VERDICT_ACCEPT;
    return VERDICT_FULL;
  endfunction

  function automatic string format_name(int format);
    case (format)
      FORMAT_CLEAR: return "CLEAR";
      FORMAT_PLANE: return "PLANE";
      FORMAT_EXPANDED: return "EXPANDED";
      default: return "INVALID";
    endcase
  endfunction

  function automatic string verdict_name(int verdict);
    case (verdict)
      VERDICT_CULL: return "cull";
      VERDICT_ACCEPT: return "accept";
      VERDICT_FULL: return "full test";
      default: return "invalid";
    endcase
  endfunction

  // depth state of one tile as the specification defines it
  class tile_state;
    bit [23:0] tile;
    int format;
    bit [31:0] base;
    bit [31:0] dzdx;
    bit [31:0] dzdy;
    int rmin;
    int rmax;
    bit [63:0] mask;
    int residual[64];
    int expanded[64];
    int clear_depth;

    function new(bit [23:0] tile_address, int clear_value);
      tile = tile_address;
      clear_depth = clear_value;
      make_clear();
    endfunction

    function void make_clear();
      format = FORMAT_CLEAR;
      base = 0;
      dzdx = 0;
      dzdy = 0;
      rmin = 0;
      rmax = 0;
      mask = 0;
      foreach (residual[i])
        residual[i] = 0;
      foreach (expanded[i])
        expanded[i] = 0;
    endfunction

    function int plane_at(int i);
      return plane_eval(base, dzdx, dzdy, i % 8, i / 8);
    endfunction

    function int depth(int i);
      if (format == FORMAT_EXPANDED)
        return expanded[i];
      if (format == FORMAT_PLANE && mask[i])
        return plane_at(i) + residual[i];
      return clear_depth;
    endfunction

    // slot bounds as top 16 bits
    function void bounds(output bit [15:0] low16, output bit [15:0] high16);
      int corner[4];
      int low;
      int high;
      if (format != FORMAT_PLANE || mask == 0) begin
        low = clear_depth;
        high = clear_depth;
      end else begin
        corner[0] = plane_at(0);
        corner[1] = plane_at(7);
        corner[2] = plane_at(56);
        corner[3] = plane_at(63);
        low = corner[0];
        high = corner[0];
        for (int c = 1; c < 4; c++) begin
          if (corner[c] < low)
            low = corner[c];
          if (corner[c] > high)
            high = corner[c];
        end
        low = clamp_depth(low + rmin);
        high = clamp_depth(high + rmax);
        if (mask != 64'hFFFF_FFFF_FFFF_FFFF) begin
          if (clear_depth < low)
            low = clear_depth;
          if (clear_depth > high)
            high = clear_depth;
        end
      end
      low16 = low[23:8];
      high16 = high[23:8];
    endfunction

    // 512-bit slot image with valid 1 and dirty 0
    function bit [511:0] image();
      bit [511:0] slot;
      slot = 0;
      slot[0] = 1;
      slot[3:2] = format[1:0];
      slot[19:4] = tile[23:8];
      if (format == FORMAT_PLANE) begin
        slot[24:20] = rmin[4:0];
        slot[29:25] = rmax[4:0];
        slot[63:32] = base;
        slot[95:64] = dzdx;
        slot[127:96] = dzdy;
        slot[191:128] = mask;
        for (int i = 0; i < 64; i++)
          if (mask[i])
            slot[192 + 5*i +: 5] = residual[i][4:0];
      end
      return slot;
    endfunction

    // bits of the image that the specification defines
    function bit [511:0] image_care();
      bit [511:0] care;
      care = 0;
      care[255:0] = '1;
      if (format == FORMAT_PLANE) begin
        care[511:256] = '1;
        for (int i = 0; i < 64; i++)
          if (!mask[i])
            care[192 + 5*i +: 5] = 0;
      end else begin
        care[29:20] = 0;
      end
      return care;
    endfunction
  endclass

  // reference model: records, slots in acceptance order, commands
  class hz_model;
    int clear_depth;
    tile_state tiles[int];

    // expected L2 expanded areas, by tile, and tiles whose depths changed since their write-out
    int expanded_area[int][64];
    bit expanded_dirty[int];

    // record array
    bit record_valid[1024];
    bit [23:0] record_tile[1024];
    int record_format[1024];
    bit [15:0] record_min[1024];
    bit [15:0] record_max[1024];
    bit [14:0] record_sequence[1024];
    bit record_exact[1024];
    bit [14:0] sequence_counter;

    // tightening not yet known to be applied
    bit pending_valid;
    bit [23:0] pending_tile;
    bit [14:0] pending_sequence;
    int pending_format;
    bit [15:0] pending_min;
    bit [15:0] pending_max;

    int refits;
    int expansions;
    int first_writes;

    function new();
      clear_depth = DEPTH_MAX;
      reset_core();
    endfunction

    // core reset: records and slots discarded, counter to 0
    function void reset_core();
      int expanded_tiles[$];
      foreach (record_valid[i]) begin
        record_valid[i] = 0;
        record_tile[i] = 0;
        record_format[i] = 0;
        record_min[i] = 0;
        record_max[i] = 0;
        record_sequence[i] = 0;
        record_exact[i] = 1;
      end
      sequence_counter = 0;
      pending_valid = 0;
      // a dirty expanded buffer is lost, so these areas are no longer known
      foreach (tiles[t])
        if (tiles[t].format == FORMAT_EXPANDED)
          expanded_tiles.push_back(t);
      foreach (expanded_tiles[n])
        if (expanded_dirty.exists(expanded_tiles[n]))
          expanded_area.delete(expanded_tiles[n]);
      expanded_dirty.delete();
      tiles.delete();
    endfunction

    function bit known(bit [23:0] tile);
      return tiles.exists(int'(tile));
    endfunction

    function void forget(bit [23:0] tile);
      tiles.delete(int'(tile));
    endfunction

    function bit record_hit(bit [23:0] tile);
      int index;
      index = tile[9:0];
      return record_valid[index] && record_tile[index] == tile;
    endfunction

    // settle the last tightening: applied when settled, else the record becomes uncertain
    function void resolve_pending(bit settled);
      int index;
      if (!pending_valid)
        return;
      pending_valid = 0;
      index = pending_tile[9:0];
      if (!record_valid[index] || record_tile[index] != pending_tile)
        return;
      if (record_sequence[index] != pending_sequence)
        return;
      if (settled) begin
        record_format[index] = pending_format;
        record_min[index] = pending_min;
        record_max[index] = pending_max;
        record_exact[index] = 1;
      end else if (!record_exact[index] || record_min[index] != pending_min
                   || record_max[index] != pending_max) begin
        record_exact[index] = 0;
      end
    endfunction

    // true when a quad leaves the waiting tightening's outcome unchanged: the unit culled it
    // (no merge, no new tightening, no sequence number), and it either has another record
    // index or is an uncovered quad of the same tile (a record hit that changes nothing)
    function bit keeps_pending(quad_t q, int unit_verdict);
      if (!pending_valid || unit_verdict != VERDICT_CULL)
        return 0;
      if (q.tile[9:0] != pending_tile[9:0])
        return 1;
      return q.tile == pending_tile && q.cov == 0;
    endfunction

    // a command writes out the expanded buffer first
    function void command_start();
      resolve_pending(1);
      foreach (expanded_dirty[t])
        if (tiles.exists(t) && tiles[t].format == FORMAT_EXPANDED)
          for (int i = 0; i < 64; i++)
            expanded_area[t][i] = tiles[t].expanded[i];
      expanded_dirty.delete();
    endfunction

    function void clear(bit [23:0] first, int count);
      bit [23:0] tile;
      int index;
      bit [23:0] clear_value;
      command_start();
      clear_value = clear_depth;
      for (int n = 0; n < count; n++) begin
        tile = first + n;
        tiles[int'(tile)] = new(tile, clear_depth);
        index = tile[9:0];
        record_valid[index] = 1;
        record_tile[index] = tile;
        record_format[index] = FORMAT_CLEAR;
        record_min[index] = clear_value[23:8];
        record_max[index] = clear_value[23:8];
        record_sequence[index] = sequence_counter;
        record_exact[index] = 1;
      end
    endfunction

    function void flush();
      command_start();
    endfunction

    // compute writes into L2 expanded areas, outside the unit
    function void preload_expanded(bit [23:0] tile, int depths[64]);
      for (int i = 0; i < 64; i++)
        expanded_area[int'(tile)][i] = depths[i];
    endfunction

    function bit expanded_known(bit [23:0] tile);
      return expanded_area.exists(int'(tile));
    endfunction

    function void rebuild(bit [23:0] first, int count);
      bit [23:0] tile;
      int index;
      int low;
      int high;
      tile_state state;
      command_start();
      for (int n = 0; n < count; n++) begin
        tile = first + n;
        state = new(tile, clear_depth);
        state.format = FORMAT_EXPANDED;
        low = DEPTH_MAX;
        high = 0;
        for (int i = 0; i < 64; i++) begin
          state.expanded[i] = expanded_area[int'(tile)][i];
          if (state.expanded[i] < low)
            low = state.expanded[i];
          if (state.expanded[i] > high)
            high = state.expanded[i];
        end
        tiles[int'(tile)] = state;
        index = tile[9:0];
        record_valid[index] = 1;
        record_tile[index] = tile;
        record_format[index] = FORMAT_EXPANDED;
        record_min[index] = low[23:8];
        record_max[index] = high[23:8];
        record_sequence[index] = sequence_counter;
        record_exact[index] = 1;
      end
    endfunction

    // pass mask of a quad against the current depths, without changing them
    function bit [3:0] pass_mask(quad_t q, int func);
      tile_state state;
      bit [3:0] mask;
      int i;
      state = tiles[int'(q.tile)];
      mask = 0;
      for (int k = 0; k < 4; k++) begin
        i = 8 * quad_sample_y(q.pos, k) + quad_sample_x(q.pos, k);
        if (q.cov[k] && compare(func, quad_depth(q, k), state.depth(i)))
          mask[k] = 1;
      end
      return mask;
    endfunction

    // corner fit and re-encode; depth holds the tile after the quad's writes
    function void refit(tile_state state, quad_t q, int depth[64], bit [63:0] written);
      int corner_index[4];
      int corner_depth[4];
      longint d0;
      longint dx;
      longint dy;
      bit [31:0] new_base;
      bit [31:0] new_dzdx;
      bit [31:0] new_dzdy;
      int r;
      int low;
      int high;
      bit fits;
      int new_residual[64];
      refits++;
      corner_index = '{0, 7, 56, 63};
      for (int c = 0; c < 4; c++) begin
        if (written[corner_index[c]])
          corner_depth[c] = depth[corner_index[c]];
        else
          corner_depth[c] = plane_eval(q.base, q.dzdx, q.dzdy, corner_index[c] % 8, corner_index[c] / 8);
      end
      d0 = corner_depth[0];
      dx = longint'(corner_depth[1]) - d0;
      dy = longint'(corner_depth[2]) - d0;
      new_base = 32'((d0 - 64'sd8388608) <<< 8);
      new_dzdx = 32'((dx * 9362 + 128) >>> 8);
      new_dzdy = 32'((dy * 9362 + 128) >>> 8);
      fits = 1;
      low = 15;
      high = -16;
      for (int i = 0; i < 64; i++) begin
        new_residual[i] = 0;
        if (written[i]) begin
          r = depth[i] - plane_eval(new_base, new_dzdx, new_dzdy, i % 8, i / 8);
          if (r < -16 || r > 15)
            fits = 0;
          new_residual[i] = r;
          if (r < low)
            low = r;
          if (r > high)
            high = r;
        end
      end
      if (fits) begin
        state.format = FORMAT_PLANE;
        state.base = new_base;
        state.dzdx = new_dzdx;
        state.dzdy = new_dzdy;
        state.mask = written;
        state.rmin = low;
        state.rmax = high;
        for (int i = 0; i < 64; i++)
          state.residual[i] = new_residual[i];
      end else begin
        expansions++;
        expanded_dirty[int'(state.tile)] = 1;
        state.make_clear();
        state.format = FORMAT_EXPANDED;
        for (int i = 0; i < 64; i++)
          state.expanded[i] = written[i] ? depth[i] : state.clear_depth;
      end
    endfunction

    // merge of a quad that was not culled; returns the pass mask
    function bit [3:0] merge(quad_t q, int func, bit write_enable);
      tile_state state;
      bit [3:0] mask;
      int depth[64];
      bit [63:0] written;
      int i;
      int r;
      bit overflow;
      int low;
      int high;
      state = tiles[int'(q.tile)];
      mask = pass_mask(q, func);
      if (!write_enable || mask == 0)
        return mask;

      if (state.format == FORMAT_EXPANDED) begin
        expanded_dirty[int'(q.tile)] = 1;
        for (int k = 0; k < 4; k++)
          if (mask[k])
            state.expanded[8 * quad_sample_y(q.pos, k) + quad_sample_x(q.pos, k)] = quad_depth(q, k);
        return mask;
      end

      // first passing write into a clear tile takes the quad's plane
      if (state.format == FORMAT_CLEAR) begin
        first_writes++;
        state.format = FORMAT_PLANE;
        state.base = q.base;
        state.dzdx = q.dzdx;
        state.dzdy = q.dzdy;
        state.mask = 0;
        state.rmin = 15;
        state.rmax = -16;
      end

      for (int n = 0; n < 64; n++)
        depth[n] = state.depth(n);
      written = state.mask;
      overflow = 0;
      low = state.rmin;
      high = state.rmax;
      for (int k = 0; k < 4; k++) begin
        if (mask[k]) begin
          i = 8 * quad_sample_y(q.pos, k) + quad_sample_x(q.pos, k);
          depth[i] = quad_depth(q, k);
          written[i] = 1;
          r = depth[i] - state.plane_at(i);
          if (r < -16 || r > 15)
            overflow = 1;
          else begin
            if (r < low)
              low = r;
            if (r > high)
              high = r;
          end
        end
      end

      if (overflow) begin
        refit(state, q, depth, written);
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (mask[k]) begin
            i = 8 * quad_sample_y(q.pos, k) + quad_sample_x(q.pos, k);
            state.residual[i] = depth[i] - state.plane_at(i);
          end
        end
        state.mask = written;
        state.rmin = low;
        state.rmax = high;
      end
      return mask;
    endfunction

    // one accepted quad in order: resolve, test, record update with the unit's verdict, merge.
    // expected_verdict is -1 when the record is not known exactly.
    function void process(quad_t q, int func, bit write_enable, bit hz_disable, int unit_verdict, bit settled,
                          output int expected_verdict, output bit [3:0] true_mask,
                          output bit [3:0] merged_mask);
      int index;
      bit hit;
      int zmin;
      int zmax;
      int d;
      bit writer;
      bit [14:0] sequence_number;
      bit [15:0] low16;
      bit [15:0] high16;
      tile_state state;

      // a culled quad neither merges nor writes, so a waiting tightening keeps waiting
      // past it, unless the quad reaches the tightening's record index with coverage
      if (settled || !keeps_pending(q, unit_verdict))
        resolve_pending(settled);
      index = q.tile[9:0];
      hit = record_hit(q.tile);
      zmin = DEPTH_MAX;
      zmax = 0;
      for (int k = 0; k < 4; k++) begin
        if (q.cov[k]) begin
          d = quad_depth(q, k);
          if (d < zmin)
            zmin = d;
          if (d > zmax)
            zmax = d;
        end
      end
      // the disable makes every quad a full test; NEVER, ALWAYS and uncovered quads do not
      // depend on the bounds, so only the hit has to be known for them
      if (hz_disable)
        expected_verdict = VERDICT_FULL;
      else if (!hit || record_exact[index] || q.cov == 0 || func == FUNC_NEVER || func == FUNC_ALWAYS)
        expected_verdict = hz_verdict(func, q.cov, zmin, zmax, hit, record_min[index], record_max[index]);
      else
        expected_verdict = -1;

      // record update follows the verdict the unit gave
      writer = unit_verdict != VERDICT_CULL && write_enable;
      if (writer)
        sequence_counter = sequence_counter + 1;
      sequence_number = sequence_counter;
      if (!hit) begin
        record_valid[index] = 1;
        record_tile[index] = q.tile;
        record_format[index] = FORMAT_PLANE;
        record_min[index] = 16'h0000;
        record_max[index] = 16'hFFFF;
        record_sequence[index] = sequence_number;
        record_exact[index] = 1;
      end
      if (writer) begin
        record_sequence[index] = sequence_number;
        if (zmin[23:8] < record_min[index])
          record_min[index] = zmin[23:8];
        if (zmax[23:8] > record_max[index])
          record_max[index] = zmax[23:8];
      end

      true_mask = pass_mask(q, func);
      merged_mask = 0;
      if (unit_verdict == VERDICT_CULL)
        return;
      merged_mask = merge(q, func, write_enable);

      // tightening after a merge of a CLEAR or PLANE tile
      state = tiles[int'(q.tile)];
      if (state.format != FORMAT_EXPANDED) begin
        state.bounds(low16, high16);
        pending_valid = 1;
        pending_tile = q.tile;
        pending_sequence = sequence_number;
        pending_format = state.format;
        pending_min = low16;
        pending_max = high16;
      end
    endfunction

    function int tile_format(bit [23:0] tile);
      return tiles[int'(tile)].format;
    endfunction

    function int tile_depth(bit [23:0] tile, int i);
      return tiles[int'(tile)].depth(i);
    endfunction
  endclass

endpackage
