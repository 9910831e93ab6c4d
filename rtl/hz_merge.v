module hz_merge #(
    parameter REFIT_LANES = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [23:0]  cfg_clear_depth,
    input  wire [31:0]  cfg_comp_base,
    input  wire [31:0]  cfg_exp_base,

    // merge queue head and look-ahead
    input  wire         head_valid,
    input  wire [7:0]   head_id,
    input  wire [23:0]  head_tile,
    input  wire [3:0]   head_pos,
    input  wire [3:0]   head_cov,
    input  wire [95:0]  head_depth,
    input  wire [31:0]  head_base,
    input  wire [31:0]  head_dzdx,
    input  wire [31:0]  head_dzdy,
    input  wire [2:0]   head_func,
    input  wire         head_wen,
    input  wire [1:0]   head_verdict,
    input  wire [14:0]  head_seq,
    input  wire         la_valid,
    input  wire [23:0]  la_tile,
    output wire         pop,

    // pass mask
    output reg          pm_valid,
    output reg  [7:0]   pm_id,
    output reg  [3:0]   pm_mask,

    // tightening
    output wire         tight_valid,
    output wire [23:0]  tight_tile,
    output wire [14:0]  tight_seq,
    output wire [1:0]   tight_fmt,
    output wire [15:0]  tight_min,
    output wire [15:0]  tight_max,

    // L2 requests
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

    // commands
    input  wire         close_req,
    output reg          close_done,
    input  wire         flush_req,
    output reg          flush_done,
    input  wire         inv_valid,
    output wire         inv_ready,
    input  wire [23:0]  inv_tile,

    output wire         merge_idle,
    output reg          merge_sweep_done
);

    localparam [1:0] FMT_CLEAR = 2'd0;
    localparam [1:0] FMT_PLANE = 2'd1;
    localparam [1:0] FMT_EXPANDED = 2'd2;

    localparam [4:0] S_SWEEP = 5'd0;
    localparam [4:0] S_RUN = 5'd1;
    localparam [4:0] S_EVICT = 5'd2;
    localparam [4:0] S_FILL = 5'd3;
    localparam [4:0] S_FILL_WAIT = 5'd4;
    localparam [4:0] S_XOUT = 5'd5;
    localparam [4:0] S_XFILL = 5'd6;
    localparam [4:0] S_XFILL_WAIT = 5'd7;
    localparam [4:0] S_REFIT = 5'd8;
    localparam [4:0] S_XLOAD = 5'd9;
    localparam [4:0] S_CLOSE = 5'd10;
    localparam [4:0] S_CLOSE_END = 5'd11;
    localparam [4:0] S_FLUSH_READ = 5'd12;
    localparam [4:0] S_FLUSH_CAPTURE = 5'd13;
    localparam [4:0] S_FLUSH_CHECK = 5'd14;
    localparam [4:0] S_FLUSH_WRITE = 5'd15;
    localparam [4:0] S_INV_READ = 5'd16;
    localparam [4:0] S_INV_CAPTURE = 5'd17;
    localparam [4:0] S_INV_CHECK = 5'd18;
    localparam [4:0] S_XSPILL = 5'd19;

    localparam [1:0] NS_EMPTY = 2'd0;
    localparam [1:0] NS_READ = 2'd1;
    localparam [1:0] NS_FULL = 2'd2;

    // plane sources of the base point unit, one-hot
    localparam [6:0] SOURCE_OPEN = 7'b0000001;
    localparam [6:0] SOURCE_FIT = 7'b0000010;
    localparam [6:0] SOURCE_WRITER = 7'b0000100;
    localparam [6:0] SOURCE_NEXT = 7'b0001000;
    localparam [6:0] SOURCE_D = 7'b0010000;
    localparam [6:0] SOURCE_F = 7'b0100000;
    localparam [6:0] SOURCE_E = 7'b1000000;

    // plane of a quad's base point: the open slot's, the refit's, that of the first
    // write into a CLEAR open slot (in W), the next slot's, or for a CLEAR slot the
    // plane of the first quad ahead on the same tile that writes it, else its own
    function [6:0] plane_source;
        input       on_open;
        input       refit;
        input       first_write;
        input [1:0] open_format;
        input [1:0] next_format;
        input       quad_d;
        input       quad_f;
        input       d_writes;
        input       f_writes;
        input       d_with_f;
        input       d_with_e;
        input       f_with_e;
        reg   [6:0] quad_plane;
        begin
            if (quad_d) begin
                quad_plane = SOURCE_D;
            end else if (quad_f) begin
                quad_plane = (d_writes && d_with_f) ? SOURCE_D : SOURCE_F;
            end else if (d_writes && d_with_e) begin
                quad_plane = SOURCE_D;
            end else if (f_writes && f_with_e) begin
                quad_plane = SOURCE_F;
            end else begin
                quad_plane = SOURCE_E;
            end
            if (on_open) begin
                if (refit) begin
                    plane_source = SOURCE_FIT;
                end else if (first_write) begin
                    plane_source = SOURCE_WRITER;
                end else if (open_format == FMT_CLEAR) begin
                    plane_source = quad_plane;
                end else begin
                    plane_source = SOURCE_OPEN;
                end
            end else if (next_format == FMT_CLEAR) begin
                plane_source = quad_plane;
            end else begin
                plane_source = SOURCE_NEXT;
            end
        end
    endfunction

    function compare_pass;
        input [2:0] func;
        input       less;
        input       equal;
        begin
            case (func)
                3'd0: compare_pass = 1'b0;
                3'd1: compare_pass = less;
                3'd2: compare_pass = equal;
                3'd3: compare_pass = less || equal;
                3'd4: compare_pass = !less && !equal;
                3'd5: compare_pass = !equal;
                3'd6: compare_pass = !less;
                default: compare_pass = 1'b1;
            endcase
        end
    endfunction

    function [5:0] quad_sample;
        input [3:0] pos;
        input [1:0] k;
        begin
            quad_sample = {pos[3:2], k[1], pos[1:0], k[0]};
        end
    endfunction

    function [255:0] header_beat;
        input [15:0] tag;
        input [1:0]  fmt;
        begin
            header_beat = {236'd0, tag, fmt, 1'b0, 1'b1};
        end
    endfunction

    // registers

    reg  [4:0]   state;
    reg  [4:0]   evict_return;
    reg  [4:0]   xout_return;
    reg  [7:0]   sweep_row;
    reg  [2:0]   beat;
    reg  [5:0]   returned;
    reg  [23:0]  evict_tile;
    reg  [7:0]   flush_row;
    reg  [23:0]  inv_target;
    reg          close_pending;
    reg          flush_pending;

    // open slot
    reg          open_live;
    reg  [23:0]  open_tile;
    reg  [511:0] open_slot;
    reg  [3:0]   open_version;
    reg  [2:0]   open_count;
    wire [95:0]  open_corner;
    reg          open_corner_ok;

    // next slot
    reg  [1:0]   next_state;
    reg  [1:0]   next_ahead;
    reg  [23:0]  next_tile;
    reg  [23:0]  next_read_tile;
    reg  [511:0] next_slot;
    reg  [3:0]   next_version;
    reg  [2:0]   next_count;
    wire [95:0]  next_corner;
    reg          next_corner_ok;

    // refit
    reg  [3:0]   refit_version;
    reg  [14:0]  refit_seq;
    reg          settle;

    // quad in E
    reg          e_valid;
    reg  [7:0]   e_id;
    reg  [23:0]  e_tile;
    reg  [3:0]   e_pos;
    reg  [3:0]   e_cov;
    reg  [95:0]  e_depth;
    reg  [95:0]  e_plane;
    reg  [2:0]   e_func;
    reg          e_wen;
    reg  [1:0]   e_verdict;
    reg  [14:0]  e_seq;

    // quad in F: payload and base points of samples 0 and 2
    reg          f_valid;
    reg  [7:0]   f_id;
    reg  [23:0]  f_tile;
    reg  [3:0]   f_pos;
    reg  [3:0]   f_cov;
    reg  [95:0]  f_depth;
    reg  [95:0]  f_plane;
    reg  [2:0]   f_func;
    reg          f_wen;
    reg  [1:0]   f_verdict;
    reg  [14:0]  f_seq;
    wire [95:0]  f_corner;
    reg  [3:0]   f_clear_less;
    reg  [3:0]   f_clear_equal;
    reg          f_point_ok;
    reg  [3:0]   f_point_version;
    wire [36:0]  f_point;
    wire         f_point_carry;
    wire [36:0]  f_point_below;
    wire         f_point_below_carry;
    wire [31:0]  f_dzdx;

    // quad in D: payload, base points and sample differences
    reg          d_valid;
    reg  [7:0]   d_id;
    reg  [23:0]  d_tile;
    reg  [3:0]   d_pos;
    reg  [15:0]  d_place;
    reg  [3:0]   d_cov;
    reg  [95:0]  d_depth;
    reg  [95:0]  d_plane;
    reg  [2:0]   d_func;
    reg          d_wen;
    reg  [1:0]   d_verdict;
    reg  [14:0]  d_seq;
    reg  [95:0]  d_corner;
    reg  [3:0]   d_clear_less;
    reg  [3:0]   d_clear_equal;
    reg          d_clear_write;
    reg          d_point_ok;
    reg  [3:0]   d_point_version;
    wire [36:0]  d_point;
    wire         d_point_carry;
    wire [36:0]  d_point_below;
    wire         d_point_below_carry;
    wire [31:0]  d_dzdx;
    reg          d_diff_ok;
    reg  [3:0]   d_diff_version;
    wire [23:0]  d_diff;

    // merge enables, registered in copies, one for each 64-bit slice of the slot
    (* keep *) reg [7:0] enable_plane;
    (* keep *) reg [7:0] overflow_hold;
    reg          enable_expanded;
    reg          touch_late;
    reg          touch_older;
    reg          touch_oldest;
    reg          change_late;
    reg          change_older;
    reg          refit_delayed;
    reg          refit_resumed;
    reg          refit_start;

    // quad after the merge (W)
    reg          w_plane_merge;
    reg          w_expanded_merge;
    reg          w_culled;
    reg          w_overflow;
    reg  [7:0]   w_id;
    reg  [23:0]  w_tile;
    reg  [14:0]  w_seq;
    reg  [3:0]   w_pos;
    reg  [3:0]   w_pass;
    reg  [3:0]   w_write;
    reg  [3:0]   w_fit;
    reg  [23:0]  w_diff;
    reg  [95:0]  w_depth;
    reg  [95:0]  w_plane;
    reg  [95:0]  w_corner;

    // tightening pipeline
    reg          t1_valid;
    reg  [23:0]  t1_tile;
    reg  [14:0]  t1_seq;
    reg  [1:0]   t1_fmt;
    reg  [4:0]   t1_rmin;
    reg  [4:0]   t1_rmax;
    reg          t1_full;
    reg          t1_empty;
    reg  [95:0]  t1_corner;
    wire         t2_valid;

    // L2 request registers, held until taken
    reg          rd_request;
    wire [31:0]  rd_request_addr;
    reg  [23:0]  rd_request_tile;
    reg  [5:0]   rd_request_tag;
    reg          wr_request;
    wire [31:0]  wr_request_addr;
    reg  [23:0]  wr_request_tile;
    reg  [255:0] wr_request_data;
    wire         rd_take = rd_request && rd_ready;
    wire         wr_take = wr_request && wr_ready;

    // slot fields

    wire         open_valid = open_slot[0];
    wire         open_dirty = open_slot[1];
    wire [1:0]   open_fmt = open_slot[3:2];
    wire [15:0]  open_tag = open_slot[19:4];
    wire [4:0]   open_rmin = open_slot[24:20];
    wire [4:0]   open_rmax = open_slot[29:25];
    wire [95:0]  open_plane = open_slot[127:32];
    wire [63:0]  open_mask = open_slot[191:128];
    wire [319:0] open_residual = open_slot[511:192];
    wire         open_hit = open_live && open_valid && (open_tag == open_tile[23:8]);
    wire         open_miss = open_live && !open_hit;

    wire         next_hit = next_slot[0] && (next_slot[19:4] == next_tile[23:8]);
    wire [1:0]   next_fmt = next_slot[3:2];
    wire         next_full = next_state == NS_FULL;

    // data banks

    wire         bank_enable;
    wire         bank_write;
    wire [7:0]   bank_row;
    wire [511:0] bank_wdata;
    wire [511:0] bank_rdata;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            hz_sram_data u_bank (
                .clk  (clk),
                .ce   (bank_enable),
                .we   (bank_write),
                .addr (bank_row),
                .wdata(bank_wdata[128*b +: 128]),
                .rdata(bank_rdata[128*b +: 128])
            );
        end
    endgenerate

    // expanded buffer

    wire [23:0]   xbuf_tile;
    wire          xbuf_valid;
    wire          xbuf_dirty;
    wire [31:0]   xbuf_comp_addr;
    wire [31:0]   xbuf_exp_addr;
    wire [1535:0] xbuf_data;
    wire          xbuf_head_we;
    wire [23:0]   xbuf_head_tile;
    wire          xbuf_head_valid;
    wire          xbuf_head_dirty;
    wire [3:0]    xbuf_sample_we;
    wire          xbuf_beat_we;
    wire [2:0]    xbuf_beat_index;
    wire          spill_write;
    wire          spill_last;
    wire [4:0]    spill_batch;
    wire [24*REFIT_LANES-1:0] spill_depth;

    // The quad writes reach hz_xbuf from W, a cycle after their merge, so a merge
    // at the same quad position in that cycle reads W's depths instead.
    wire [15:0]   w_place = 16'd1 << w_pos;
    reg           w_same_place;
    wire [3:0]    xbuf_forward = xbuf_sample_we & {4{w_same_place}};

    wire xbuf_ready = xbuf_valid && (xbuf_tile == open_tile);
    wire xbuf_holds_victim = xbuf_valid && xbuf_dirty && (xbuf_tile == evict_tile);
    // registered, as it is only read in S_XLOAD and the cycle before that changes
    // neither tile
    wire xbuf_on_open;
    wire xbuf_other_dirty = xbuf_valid && xbuf_dirty && !xbuf_on_open;

    hz_xbuf #(
        .LANES(REFIT_LANES)
    ) u_xbuf (
        .clk         (clk),
        .rst         (rst),
        .head_we     (xbuf_head_we),
        .head_tile   (xbuf_head_tile),
        .head_valid  (xbuf_head_valid),
        .head_dirty  (xbuf_head_dirty),
        .tile        (xbuf_tile),
        .valid       (xbuf_valid),
        .dirty       (xbuf_dirty),
        .comp_base   (cfg_comp_base),
        .exp_base    (cfg_exp_base),
        .comp_addr   (xbuf_comp_addr),
        .exp_addr    (xbuf_exp_addr),
        .beat_we     (xbuf_beat_we),
        .beat_index  (xbuf_beat_index),
        .beat_data   (ret_data),
        .lane_we     (spill_write),
        .lane_batch  (spill_batch),
        .lane_depth  (spill_depth),
        .sample_we   (xbuf_sample_we),
        .sample_place(w_place),
        .sample_depth(w_depth),
        .data        (xbuf_data)
    );

    // refit

    wire         refit_busy;
    wire [31:0]  fit_base;
    wire [31:0]  fit_dzdx;
    wire [31:0]  fit_dzdy;
    wire [95:0]  fit_corner;
    wire         refit_last;
    wire         refit_load_ok;
    wire         refit_fail_last;
    wire         refit_loaded;
    wire [319:0] refit_residual;
    wire [63:0]  refit_mask;
    wire [4:0]   refit_rmin;
    wire [4:0]   refit_rmax;

    // merge and stall conditions of this cycle, all from registers
    // the lanes start in the cycle after the overflow, or two cycles later when
    // a corner changed in one of the two cycles before the overflowing merge and
    // the fits are behind
    wire refit_stale = touch_older || touch_oldest;
    wire refit_wait = overflow_hold[1] && refit_stale;
    wire refit_pending = overflow_hold[3] || refit_delayed || refit_resumed;
    wire refit_hold_quad = refit_wait || refit_delayed;
    wire stop_merge = overflow_hold[0] || (settle && refit_fail_last);
    wire plane_fire = enable_plane[0] && !stop_merge;
    wire expanded_fire = enable_expanded && !stop_merge;
    wire d_culled = d_verdict == 2'd0;
    wire f_culled = f_verdict == 2'd0;
    wire e_culled = e_verdict == 2'd0;
    // a culled quad leaves D only while no refit or spill holds W's registers
    wire culled_fire = d_valid && d_culled && (state == S_RUN) && !refit_pending && !(settle && refit_fail_last);
    wire d_fire = plane_fire || expanded_fire || culled_fire;

    // first write into a CLEAR slot, seen in W
    wire w_first = w_plane_merge && (open_fmt == FMT_CLEAR) && (|w_write);

    // plane targets of the quads in E, F and D

    // tiles of the quads against the open and next tiles and against the quads
    // ahead, kept in registers that move with the quads
    reg d_same_open;
    reg d_same_next;
    reg f_same_open;
    reg f_same_next;
    reg e_same_open;
    reg e_same_next;
    reg d_same_f;
    reg d_same_e;
    reg f_same_e;

    wire in_refit = refit_busy;
    wire open_usable = open_hit && (((state == S_RUN) && !refit_pending) || in_refit);
    wire [3:0]  open_target_version = in_refit ? refit_version : open_version;
    wire next_full_hit = next_full && next_hit;

    wire d_on_open = open_usable && d_same_open;
    wire d_on_next = next_full_hit && d_same_next;
    wire d_known = d_on_open || d_on_next;
    wire [3:0] d_target_version = d_on_open ? open_target_version : next_version;
    wire d_point_current = d_point_ok && (d_point_version == d_target_version);

    wire f_on_open = open_usable && f_same_open;
    wire f_on_next = next_full_hit && f_same_next;
    wire f_known = f_on_open || f_on_next;
    wire [3:0] f_target_version = f_on_open ? open_target_version : next_version;
    wire f_point_current = f_point_ok && (f_point_version == f_target_version);

    wire e_on_open = open_usable && e_same_open;
    wire e_on_next = next_full_hit && e_same_next;
    wire e_known = e_on_open || e_on_next;

    // merge cycle: reads, compares and writes of the quad in D

    // 16:1 read of one sample of the quad: written bit, depth and residual
    function [29:0] sample_read;
        input [15:0]   place;
        input [63:0]   mask;
        input [319:0]  residual;
        input [1535:0] depth;
        input [1:0]    k;
        reg   [5:0]    index;
        reg   [29:0]   value;
        integer quad;
        begin
            value = 30'd0;
            for (quad = 0; quad < 16; quad = quad + 1) begin
                index = quad_sample(quad[3:0], k);
                value = value | ({30{place[quad]}} & {mask[index], depth[24*index +: 24], residual[5*index +: 5]});
            end
            sample_read = value;
        end
    endfunction

    wire [3:0] plane_pass;
    wire [3:0] expanded_pass;
    wire [3:0] fit;
    genvar k_first;
    generate
        for (k_first = 0; k_first < 4; k_first = k_first + 1) begin : g_sample
            wire [29:0] stored = sample_read(d_place, open_mask, open_residual, xbuf_data, k_first[1:0]);
            wire        stored_written = stored[29];
            wire [23:0] stored_depth = xbuf_forward[k_first] ? w_depth[24*k_first +: 24] : stored[28:5];
            wire [5:0]  stored_residual = {stored[4], stored[4:0]};
            wire [5:0]  difference = d_diff[6*k_first +: 6];
            wire        less = stored_written ? ($signed(difference) < $signed(stored_residual)) : d_clear_less[k_first];
            wire        equal = stored_written ? (difference == stored_residual) : d_clear_equal[k_first];
            wire        expanded_less = d_depth[24*k_first +: 24] < stored_depth;
            wire        expanded_equal = d_depth[24*k_first +: 24] == stored_depth;
            assign plane_pass[k_first] = d_cov[k_first] && compare_pass(d_func, less, equal);
            assign expanded_pass[k_first] = d_cov[k_first] && compare_pass(d_func, expanded_less, expanded_equal);
            assign fit[k_first] = difference[5] == difference[4];
        end
    endgenerate

    wire [3:0] plane_write = plane_pass & {4{d_wen}};
    wire [3:0] plane_write_fit = plane_write & fit;
    wire [3:0] expanded_write = expanded_pass & {4{d_wen}};
    wire       overflow = plane_fire && (|(plane_write & ~fit));
    assign xbuf_sample_we = w_write & {4{w_expanded_merge}};

    // W: residual range, dirty, format and plane from the registered merge

    wire [127:0] merged_header;
    hz_merge_header u_header (
        .open_header     (open_slot[127:0]),
        .w_plane_merge   (w_plane_merge),
        .w_expanded_merge(w_expanded_merge),
        .w_write         (w_write),
        .w_fit           (w_fit),
        .w_residual      ({w_diff[22:18], w_diff[16:12], w_diff[10:6], w_diff[4:0]}),
        .w_plane         (w_plane),
        .merged_header   (merged_header)
    );

    // the slot as it leaves: header of W's merge in its own cycle
    wire         w_active = w_plane_merge || w_expanded_merge;
    wire [511:0] open_image = {open_slot[511:128], merged_header};
    wire         image_dirty = merged_header[1];

    // look-ahead targets

    wire d_candidate = d_valid && !d_culled;
    wire f_candidate = f_valid && !f_culled;
    wire e_candidate = e_valid && !e_culled;
    wire h_candidate = head_valid && (head_verdict != 2'd0);

    // first tile after the open one. Each candidate is compared on its own and
    // the priority picks among the results, so no compare waits on the select.
    wire d_ahead = d_candidate && (!open_live || (d_tile != open_tile));
    wire f_ahead = f_candidate && (!open_live || (f_tile != open_tile));
    wire e_ahead = e_candidate && (!open_live || (e_tile != open_tile));
    wire h_ahead = h_candidate && (!open_live || (head_tile != open_tile));
    wire la_ahead = la_valid && (!open_live || (la_tile != open_tile));
    wire [4:0] ahead_take = {la_ahead && !h_ahead && !e_ahead && !f_ahead && !d_ahead,
                             h_ahead && !e_ahead && !f_ahead && !d_ahead,
                             e_ahead && !f_ahead && !d_ahead,
                             f_ahead && !d_ahead,
                             d_ahead};
    wire        ahead_valid = |ahead_take;
    wire [23:0] ahead_tile = ({24{ahead_take[0]}} & d_tile) | ({24{ahead_take[1]}} & f_tile)
                             | ({24{ahead_take[2]}} & e_tile) | ({24{ahead_take[3]}} & head_tile)
                             | ({24{ahead_take[4] || !ahead_valid}} & la_tile);
    wire ahead_row_open = |(ahead_take & {la_tile[7:0] != open_tile[7:0], head_tile[7:0] != open_tile[7:0],
                                          e_tile[7:0] != open_tile[7:0], f_tile[7:0] != open_tile[7:0],
                                          d_tile[7:0] != open_tile[7:0]});
    wire ahead_off_next = |(ahead_take & {la_tile != next_tile, head_tile != next_tile, e_tile != next_tile,
                                          f_tile != next_tile, d_tile != next_tile});

    // stage advance, from registers
    wire f_move = f_valid && (!d_valid || d_fire);
    wire e_move = e_valid && (!f_valid || f_move);
    assign pop = head_valid && (state != S_SWEEP) && (!e_valid || e_move);

    // the quad in D next cycle
    wire        next_from_f = f_move;
    wire        next_from_d = d_valid && !d_fire;
    wire        next_d_valid = next_from_f || next_from_d;
    wire        next_d_culled = next_from_f ? f_culled : d_culled;
    wire        next_d_wen = next_from_f ? f_wen : d_wen;
    wire [3:0]  next_d_cov = next_from_f ? f_cov : d_cov;

    // the quad in D next cycle against the tiles, from the compares of D and F
    wire next_d_off_open = next_from_f ? (f_tile != open_tile) : (d_tile != open_tile);
    wire next_d_on_next = next_from_f ? (f_tile == next_tile) : (d_tile == next_tile);
    wire next_d_row_open = next_from_f ? (f_tile[7:0] == open_tile[7:0]) : (d_tile[7:0] == open_tile[7:0]);

    // first tile after that quad, for the read ahead of a tile change; F is
    // behind a quad that stays in D, so its tile is compared with D's
    wire f_swap_ahead = next_from_d && f_candidate && (f_tile != d_tile);
    wire e_swap_ahead = e_candidate && (next_from_f ? (e_tile != f_tile) : (e_tile != d_tile));
    wire h_swap_ahead = h_candidate && (next_from_f ? (head_tile != f_tile) : (head_tile != d_tile));
    wire la_swap_ahead = la_valid && (next_from_f ? (la_tile != f_tile) : (la_tile != d_tile));
    wire [3:0] swap_take = {la_swap_ahead && !h_swap_ahead && !e_swap_ahead && !f_swap_ahead,
                            h_swap_ahead && !e_swap_ahead && !f_swap_ahead,
                            e_swap_ahead && !f_swap_ahead,
                            f_swap_ahead};
    wire        swap_ahead_valid = |swap_take;
    wire [23:0] swap_ahead_tile = ({24{swap_take[0]}} & f_tile) | ({24{swap_take[1]}} & e_tile)
                                  | ({24{swap_take[2]}} & head_tile) | ({24{swap_take[3] || !swap_ahead_valid}} & la_tile);

    // sequencer decisions of this cycle

    reg  swap_ready;
    wire swap = swap_ready && !stop_merge;
    wire refit_load = refit_last && refit_load_ok;
    wire quiet = (state == S_RUN) && !refit_pending && !settle;
    wire tile_change = quiet && d_candidate && (!open_live || (d_tile != open_tile)) && !close_pending;
    wire same_index = tile_change && open_live && (d_tile[7:0] == open_tile[7:0]);
    wire xbuf_needed = d_valid && !d_culled && d_on_open && (open_fmt == FMT_EXPANDED) && !xbuf_ready;
    wire idle_quads = !d_valid && !f_valid && !e_valid && !w_active;
    wire next_settled = (next_state == NS_EMPTY) || (next_state == NS_FULL);
    wire inv_take = inv_valid && inv_ready;
    wire run_event = !swap && (same_index || open_miss || xbuf_needed
                               || (close_pending && idle_quads && next_settled)
                               || (flush_pending && idle_quads && next_settled && !open_live)
                               || inv_take);
    wire stays_run = quiet && !run_event;
    // merges go on in the cycle after a refit's load
    wire merge_run = (state == S_RUN) && !refit_pending && !(settle && refit_fail_last) && !run_event;

    // tile change next cycle: the quad in D then is on the next slot
    wire swap_next = merge_run && !swap && next_d_valid && !next_d_culled
                     && (!open_live || next_d_off_open) && !close_pending
                     && next_full && next_d_on_next
                     && !(open_live && next_d_row_open);

    // read ahead for the tile change, a cycle before it; a read of the row that
    // is written back then takes the open slot instead
    localparam [1:0] AHEAD_NONE = 2'd0;
    localparam [1:0] AHEAD_READ = 2'd1;
    localparam [1:0] AHEAD_FORWARD = 2'd2;
    wire ahead_forward = open_live && (|(swap_take & {la_tile[7:0] == open_tile[7:0], head_tile[7:0] == open_tile[7:0],
                                                      e_tile[7:0] == open_tile[7:0], f_tile[7:0] == open_tile[7:0]}));
    wire ahead_blocked = |(swap_take & {la_tile[7:0] == next_tile[7:0], head_tile[7:0] == next_tile[7:0],
                                        e_tile[7:0] == next_tile[7:0], f_tile[7:0] == next_tile[7:0]});
    wire [1:0] swap_ahead_kind = !(swap_next && swap_ahead_valid) || ahead_blocked ? AHEAD_NONE
                                 : (ahead_forward ? AHEAD_FORWARD : AHEAD_READ);
    wire swap_read = swap_ahead_kind == AHEAD_READ;

    wire run_mode = (state == S_RUN) || (state == S_EVICT) || (state == S_FILL) || (state == S_FILL_WAIT)
                    || (state == S_XFILL) || (state == S_XFILL_WAIT) || (state == S_REFIT) || (state == S_XLOAD)
                    || (state == S_XSPILL)
                    || ((state == S_XOUT) && !close_pending);
    wire ahead_allowed = ahead_valid && (!open_live || ahead_row_open);
    wire plain_read = run_mode && !swap && !swap_ready && !close_pending && !flush_pending
                      && (next_state == NS_EMPTY) && ahead_allowed;
    wire next_drop = next_full && !swap && !swap_ready && ahead_off_next;

    // plane units

    // corners of the quad's plane, of the open plane after a fill, and of the next plane
    hz_merge_corner #(
        .OTHER_INPUT(0)
    ) u_quad_corner (
        .clk         (clk),
        .source_plane(e_plane),
        .own_load    (e_move),
        .other_load  (1'b0),
        .other       (96'd0),
        .corner      (f_corner)
    );

    hz_merge_corner #(
        .OTHER_INPUT(0)
    ) u_next_corner (
        .clk         (clk),
        .source_plane(next_slot[127:32]),
        .own_load    (!rst),
        .other_load  (1'b0),
        .other       (96'd0),
        .corner      (next_corner)
    );

    // clear depth compare
    reg  [3:0]  clear_less;
    reg  [3:0]  clear_equal;
    integer k_fourth;
    always @(*) begin
        for (k_fourth = 0; k_fourth < 4; k_fourth = k_fourth + 1) begin
            clear_less[k_fourth] = e_depth[24*k_fourth +: 24] < cfg_clear_depth;
            clear_equal[k_fourth] = e_depth[24*k_fourth +: 24] == cfg_clear_depth;
        end
    end

    // writes of the quads in F and E into a CLEAR slot
    reg  [3:0]  clear_pass;
    reg  [3:0]  e_clear_pass;
    integer k_fifth;
    always @(*) begin
        for (k_fifth = 0; k_fifth < 4; k_fifth = k_fifth + 1) begin
            clear_pass[k_fifth] = f_cov[k_fifth] && compare_pass(f_func, f_clear_less[k_fifth], f_clear_equal[k_fifth]);
            e_clear_pass[k_fifth] = e_cov[k_fifth] && compare_pass(e_func, clear_less[k_fifth], clear_equal[k_fifth]);
        end
    end
    wire f_clear_write = f_wen && (|clear_pass);
    wire e_clear_write = e_wen && (|e_clear_pass);

    // a CLEAR slot takes the plane of its first writer. Whether a quad writes a
    // CLEAR slot follows from its registered clear-depth compares, so the quads
    // behind it make their points against the first writer's plane, ahead of the merge
    wire d_writes_clear = d_valid && !d_culled && d_clear_write;
    wire f_writes_clear = f_valid && !f_culled && f_clear_write;

    // base point unit: the oldest quad whose point is stale and whose plane is known
    wire point_d = d_valid && !d_culled && d_known && !d_point_current;
    wire point_f = !point_d && f_valid && !f_culled && f_known && !f_point_current;
    wire e_wants_point = !point_d && !point_f && e_valid && !e_culled && e_known;
    wire point_e = e_wants_point && e_move;
    wire point_on_open = point_d ? d_on_open : (point_f ? f_on_open : e_on_open);
    wire [3:0] point_version = point_on_open ? open_target_version : next_version;
    wire [6:0] point_source = plane_source(point_on_open, in_refit, w_first, open_fmt, next_fmt, point_d, point_f,
                                           d_writes_clear, f_writes_clear, d_same_f, d_same_e, f_same_e);

    // the choice of quad, plane and position is made a cycle ahead (below); the
    // point is written only when that choice is the one of this cycle
    reg         pick_d;
    reg         pick_f;
    reg         pick_e;
    reg         pick_open;
    wire [6:0]  pick_source_first;
    wire [6:0]  coming_source;
    wire [3:0]  coming_pos;
    wire        coming_own;
    wire point_match = (pick_d == point_d) && (pick_f == point_f) && (pick_e == e_wants_point)
                       && (pick_open == point_on_open)
                       && ((pick_source_first == point_source)
                           || (settle && (pick_source_first == SOURCE_FIT) && (point_source == SOURCE_OPEN)));
    wire point_into_d = point_match && (point_d || (point_f && f_move));
    wire point_to_d = pick_d || (pick_f && f_move);
    wire point_into_f = point_match && (point_e || (point_f && !f_move));

    hz_merge_point u_point (
        .clk                (clk),
        .open_plane         (open_plane),
        .fit_plane          ({fit_dzdy, fit_dzdx, fit_base}),
        .writer_plane       (w_plane),
        .next_plane         (next_slot[127:32]),
        .d_plane            (d_plane),
        .f_plane            (f_plane),
        .e_plane            (e_plane),
        .coming_source      (coming_source),
        .coming_pos         (coming_pos),
        .source_first       (pick_source_first),
        .f_load             (point_into_f),
        .d_load             (point_to_d),
        .d_move             (f_move),
        .f_point            (f_point),
        .f_point_carry      (f_point_carry),
        .f_point_below      (f_point_below),
        .f_point_below_carry(f_point_below_carry),
        .f_dzdx             (f_dzdx),
        .d_point            (d_point),
        .d_point_carry      (d_point_carry),
        .d_point_below      (d_point_below),
        .d_point_below_carry(d_point_below_carry),
        .d_dzdx             (d_dzdx)
    );

    // difference unit: the quad moving into D, else the quad in D, on copies of
    // the choice made a cycle ahead. A difference always belongs to the point and
    // version it is made from, so a choice that proves wrong only costs a cycle
    wire        diff_own;

    // next values of the difference registers of D
    wire        diff_in_place = !f_move && diff_own && d_point_ok;
    wire        next_diff_ok = f_move ? (f_point_ok && !diff_own) : (diff_in_place || d_diff_ok);
    wire [3:0]  next_diff_version = f_move ? f_point_version : (diff_in_place ? d_point_version : d_diff_version);

    hz_merge_difference u_difference (
        .clk                (clk),
        .coming_own         (coming_own),
        .own_first          (diff_own),
        .d_point            (d_point),
        .d_point_carry      (d_point_carry),
        .d_point_below      (d_point_below),
        .d_point_below_carry(d_point_below_carry),
        .d_dzdx             (d_dzdx),
        .d_depth            (d_depth),
        .f_point            (f_point),
        .f_point_carry      (f_point_carry),
        .f_point_below      (f_point_below),
        .f_point_below_carry(f_point_below_carry),
        .f_dzdx             (f_dzdx),
        .f_depth            (f_depth),
        .load               (f_move || diff_in_place),
        .d_diff             (d_diff)
    );

    // choices for the next cycle, from the registers as this cycle leaves them.
    // An overflow's refit and a dropped next slot are not foreseen; the point
    // unit then holds its write and chooses again a cycle later

    // quads and slots next cycle
    wire        coming_f_valid = e_move || (f_valid && !f_move);
    wire        coming_f_culled = e_move ? e_culled : f_culled;
    wire        coming_e_valid = pop || (e_valid && !e_move);
    wire        coming_e_culled = pop ? (head_verdict == 2'd0) : e_culled;
    wire [3:0]  coming_d_pos = f_move ? f_pos : d_pos;
    wire [3:0]  coming_f_pos = e_move ? e_pos : f_pos;
    wire [3:0]  coming_e_pos = pop ? head_pos : e_pos;

    wire run_branch = (state == S_RUN) && !(settle && refit_fail_last) && !refit_hold_quad && !refit_start && !settle;
    wire open_swap = run_branch && swap;
    wire open_to_d = run_branch && !swap && quiet && d_candidate && open_live && !d_same_open && !close_pending
                     && (d_tile[7:0] == open_tile[7:0]);
    wire next_read_done = swap ? (next_ahead == AHEAD_READ) : (next_state == NS_READ);
    wire next_forward_done = swap && (next_ahead == AHEAD_FORWARD);
    wire next_loads = next_read_done || next_forward_done;

    // the later writes of the sequencer take the place of the corners of a new plane
    wire open_corner_other = (w_first && !swap) || settle || open_swap;
    wire [95:0] open_corner_word = open_swap ? next_corner : (settle ? fit_corner : w_corner);
    hz_merge_corner #(
        .OTHER_INPUT(1)
    ) u_open_corner (
        .clk         (clk),
        .source_plane(open_plane),
        .own_load    (!rst && !open_corner_ok),
        .other_load  (!rst && open_corner_other),
        .other       (open_corner_word),
        .corner      (open_corner)
    );

    // tile relations next cycle
    wire head_open = head_tile == open_tile;
    wire head_next = head_tile == next_tile;
    wire head_read = head_tile == next_read_tile;
    wire head_d = head_tile == d_tile;
    wire head_f = head_tile == f_tile;
    wire head_e = head_tile == e_tile;
    wire d_read = d_tile == next_read_tile;
    wire f_read = f_tile == next_read_tile;
    wire e_read = e_tile == next_read_tile;
    wire head_open_coming = open_swap ? head_next : (open_to_d ? head_d : head_open);
    wire e_open_coming = open_swap ? e_same_next : (open_to_d ? d_same_e : e_same_open);
    wire f_open_coming = open_swap ? f_same_next : (open_to_d ? d_same_f : f_same_open);
    wire d_open_coming = open_swap ? d_same_next : (open_to_d || d_same_open);
    wire head_next_coming = next_loads ? head_read : head_next;
    wire e_next_coming = next_loads ? e_read : e_same_next;
    wire f_next_coming = next_loads ? f_read : f_same_next;
    wire d_next_coming = next_loads ? d_read : d_same_next;
    wire coming_d_same_open = f_move ? f_open_coming : d_open_coming;
    wire coming_d_same_next = f_move ? f_next_coming : d_next_coming;
    wire coming_f_same_open = e_move ? e_open_coming : f_open_coming;
    wire coming_f_same_next = e_move ? e_next_coming : f_next_coming;
    wire coming_e_same_open = pop ? head_open_coming : e_open_coming;
    wire coming_e_same_next = pop ? head_next_coming : e_next_coming;
    wire coming_d_same_f = f_move ? (!e_move || f_same_e) : (e_move ? d_same_e : d_same_f);
    wire coming_d_same_e = f_move ? (pop ? head_f : f_same_e) : (pop ? head_d : d_same_e);
    wire coming_f_same_e = e_move ? (!pop || head_e) : (pop ? head_f : f_same_e);

    always @(posedge clk) begin
        d_same_open <= coming_d_same_open;
        d_same_next <= coming_d_same_next;
        f_same_open <= coming_f_same_open;
        f_same_next <= coming_f_same_next;
        e_same_open <= coming_e_same_open;
        e_same_next <= coming_e_same_next;
        d_same_f <= coming_d_same_f;
        d_same_e <= coming_d_same_e;
        f_same_e <= coming_f_same_e;
    end

    // merge enables for the next cycle
    // a write to a corner sample, or to the corners of the plane, in this cycle
    // leaves the refit's fits a cycle behind
    // the fit takes corners 0, 7 and 56: samples 0, 1 and 2 of quads 0, 3 and 12
    wire d_corner_write = (d_place[0] && d_cov[0]) || (d_place[3] && d_cov[1]) || (d_place[12] && d_cov[2]);
    wire corner_touch = (plane_fire && d_wen && (((open_fmt == FMT_CLEAR) && !w_first) || d_corner_write))
                        || swap || refit_load || settle || !open_corner_ok;
    // the fits take the corner writes of the merge a cycle earlier from W, a
    // first write into a CLEAR slot included, since a CLEAR slot has no
    // written corner before it; a new slot image leaves them two cycles behind
    wire corner_change = swap || refit_load || settle || !open_corner_ok;

    wire [3:0]  next_open_version = swap ? next_version : (refit_load ? refit_version : open_version);
    wire [23:0] next_open_tile = swap ? next_tile : open_tile;
    wire        next_open_hit = swap ? next_hit : open_hit;
    wire [1:0]  next_open_fmt = swap ? next_fmt : (refit_load ? FMT_PLANE : open_fmt);
    wire        next_open_xbuf = xbuf_valid && (xbuf_tile == next_open_tile);
    wire        next_run = merge_run || swap || refit_load;
    wire        next_d_on_open_tile = swap ? next_d_on_next : !next_d_off_open;
    wire        next_on_open = next_d_valid && !next_d_culled && next_open_hit && next_d_on_open_tile
                               && (open_live || swap);
    wire next_enable_plane = next_run && next_on_open && (next_open_fmt != FMT_EXPANDED) && next_diff_ok
                             && (next_diff_version == next_open_version);
    wire next_enable_expanded = next_run && next_on_open && (next_open_fmt == FMT_EXPANDED) && next_open_xbuf;

    // refit

    wire spill_start = (state == S_XLOAD) && !xbuf_other_dirty;

    // the lane start a cycle ahead, from the overflow and the corner history
    // that refit_stale reads in the next cycle
    wire refit_start_next = (overflow && !touch_late && !change_older) || refit_delayed;

    // fit corners 0, 7 and 56 are samples 0, 1 and 2 of quads 0, 3 and 12;
    // the quads in F, D and W that cover one, and W's place for the first batch
    reg  [2:0] fit_f_cover;
    reg  [2:0] fit_d_cover;
    reg  [2:0] fit_w_cover;
    reg  [3:0] refit_place;
    always @(posedge clk) begin
        if (e_move) begin
            fit_f_cover <= {e_pos == 4'd12, e_pos == 4'd3, e_pos == 4'd0};
        end
        if (f_move) begin
            fit_d_cover <= fit_f_cover;
        end
        if (d_fire) begin
            fit_w_cover <= fit_d_cover;
            refit_place <= d_place[3:0];
        end
    end

    // corner samples written by the overflowing quad: by the merge in D for a
    // start in the next cycle, by W for a start after a wait
    wire refit_corner_write = |((refit_delayed ? w_write[2:0] : plane_write[2:0])
                                & (refit_delayed ? fit_w_cover : fit_d_cover));

    // quad of the fit: W while an overflow holds it, else F when it moves into
    // D, else D, from registers of the cycle before. A stop of D by an
    // overflow or a failed last batch, an expanded merge or a culled quad
    // that stays makes a fit that no refit reads
    wire       next_f_valid = e_move || (f_valid && !f_move);
    reg        fit_move_open;
    reg        fit_move_ready;
    always @(posedge clk) begin
        if (rst) begin
            fit_move_open <= 1'b0;
            fit_move_ready <= 1'b0;
        end else begin
            fit_move_open <= next_f_valid && (!next_d_valid || next_d_culled);
            fit_move_ready <= next_f_valid;
        end
    end

    // copies for the fit's slices, one always block each so that synthesis
    // keeps them apart; the merge enable of the quad in D has its own register
    // beside enable_plane. After a merge into a CLEAR slot other than W's
    // first write, the slot corners and plane of the next cycle are W's when
    // that merge writes, and unread when it does not
    wire [5:0] fit_hold;
    wire [5:0] refit_first_copy;
    reg        fit_enable;
    (* keep *) always @(posedge clk) begin
        fit_enable <= !rst && next_enable_plane;
    end
    genvar fit_copy;
    generate
        for (fit_copy = 0; fit_copy < 6; fit_copy = fit_copy + 1) begin : g_fit_copy
            reg hold;
            reg first;
            (* keep *) always @(posedge clk) begin
                hold <= !rst && (overflow || refit_wait);
            end
            (* keep *) always @(posedge clk) begin
                first <= !rst && plane_fire && (open_fmt == FMT_CLEAR) && !w_first;
            end
            assign fit_hold[fit_copy] = hold;
            assign refit_first_copy[fit_copy] = first;
        end
    endgenerate

    hz_refit #(
        .LANES(REFIT_LANES)
    ) u_refit (
        .clk                (clk),
        .rst                (rst),
        .open_corner        (open_corner[71:0]),
        .open_plane         (open_plane),
        .corner_residual    ({open_residual[284:280], open_residual[39:35], open_residual[4:0]}),
        .corner_written     ({open_mask[56], open_mask[7], open_mask[0]}),
        .first_write        (refit_first_copy),
        .fit_hold           (fit_hold),
        .fit_enable         (fit_enable),
        .fit_move_open      (fit_move_open),
        .fit_move_ready     (fit_move_ready),
        .f_corner           (f_corner[71:0]),
        .f_depth            (f_depth[71:0]),
        .f_cover            (fit_f_cover),
        .d_corner           (d_corner[71:0]),
        .d_depth            (d_depth[71:0]),
        .d_cover            (fit_d_cover),
        .w_cover            (fit_w_cover),
        .start_next         (refit_start_next),
        .start_corner_write (refit_corner_write),
        .quad_merge         (w_plane_merge),
        .quad_pos           (w_pos),
        .quad_place         (refit_place),
        .quad_write         (w_write),
        .quad_depth         (w_depth),
        .quad_corner        (w_corner[71:0]),
        .quad_plane         (w_plane),
        .slot_residual      (open_residual),
        .slot_mask          (open_mask),
        .clear_depth        (cfg_clear_depth),
        .busy               (refit_busy),
        .fit_base           (fit_base),
        .fit_dzdx           (fit_dzdx),
        .fit_dzdy           (fit_dzdy),
        .fit_corner         (fit_corner),
        .last               (refit_last),
        .load_ok            (refit_load_ok),
        .fail_last          (refit_fail_last),
        .loaded             (refit_loaded),
        .image_residual     (refit_residual),
        .new_mask           (refit_mask),
        .new_rmin           (refit_rmin),
        .new_rmax           (refit_rmax),
        .spill_start        (spill_start),
        .spill_write        (spill_write),
        .spill_last         (spill_last),
        .spill_batch        (spill_batch),
        .spill_depth        (spill_depth)
    );

    // E
    always @(posedge clk) begin
        if (rst) begin
            e_valid <= 1'b0;
        end else if (pop) begin
            e_valid <= 1'b1;
        end else if (e_move) begin
            e_valid <= 1'b0;
        end
        if (pop) begin
            e_id <= head_id;
            e_tile <= head_tile;
            e_pos <= head_pos;
            e_cov <= head_cov;
            e_depth <= head_depth;
            e_plane <= {head_dzdy, head_dzdx, head_base};
            e_func <= head_func;
            e_wen <= head_wen;
            e_verdict <= head_verdict;
            e_seq <= head_seq;
        end
    end

    // F
    always @(posedge clk) begin
        if (rst) begin
            f_valid <= 1'b0;
        end else if (e_move) begin
            f_valid <= 1'b1;
        end else if (f_move) begin
            f_valid <= 1'b0;
        end
        if (e_move) begin
            f_id <= e_id;
            f_tile <= e_tile;
            f_pos <= e_pos;
            f_cov <= e_cov;
            f_depth <= e_depth;
            f_plane <= e_plane;
            f_func <= e_func;
            f_wen <= e_wen;
            f_verdict <= e_verdict;
            f_seq <= e_seq;
            f_clear_less <= clear_less;
            f_clear_equal <= clear_equal;
        end
        if (rst) begin
            f_point_ok <= 1'b0;
        end else if (point_into_f) begin
            f_point_ok <= 1'b1;
        end else if (e_move) begin
            f_point_ok <= 1'b0;
        end
        if (point_into_f) begin
            f_point_version <= point_version;
        end
    end

    // D
    always @(posedge clk) begin
        if (rst) begin
            d_valid <= 1'b0;
        end else if (f_move) begin
            d_valid <= 1'b1;
        end else if (d_fire) begin
            d_valid <= 1'b0;
        end
        if (f_move) begin
            d_id <= f_id;
            d_tile <= f_tile;
            d_pos <= f_pos;
            d_place <= 16'd1 << f_pos;
            d_cov <= f_cov;
            d_depth <= f_depth;
            d_plane <= f_plane;
            d_func <= f_func;
            d_wen <= f_wen;
            d_verdict <= f_verdict;
            d_seq <= f_seq;
            d_corner <= f_corner;
            d_clear_less <= f_clear_less;
            d_clear_equal <= f_clear_equal;
            d_clear_write <= f_clear_write;
        end
        // the point's data follows the choice made a cycle ahead, and a choice that
        // proves wrong leaves the point stale
        if (rst) begin
            d_point_ok <= 1'b0;
        end else if (point_to_d) begin
            d_point_ok <= point_into_d;
        end else if (f_move) begin
            d_point_ok <= f_point_ok;
        end
        if (point_to_d) begin
            d_point_version <= point_version;
        end else if (f_move) begin
            d_point_version <= f_point_version;
        end
        if (rst) begin
            d_diff_ok <= 1'b0;
        end else begin
            d_diff_ok <= next_diff_ok;
        end
        d_diff_version <= next_diff_version;
    end

    // merge enables and holds
    always @(posedge clk) begin
        if (rst) begin
            enable_plane <= 8'd0;
            enable_expanded <= 1'b0;
            overflow_hold <= 8'd0;
            touch_late <= 1'b0;
            touch_older <= 1'b0;
            touch_oldest <= 1'b0;
            change_late <= 1'b0;
            change_older <= 1'b0;
            refit_delayed <= 1'b0;
            refit_resumed <= 1'b0;
            refit_start <= 1'b0;
        end else begin
            enable_plane <= {8{next_enable_plane}};
            enable_expanded <= next_enable_expanded;
            overflow_hold <= {8{overflow}};
            touch_late <= corner_touch;
            touch_older <= touch_late;
            change_late <= corner_change;
            change_older <= change_late;
            touch_oldest <= change_older;
            refit_delayed <= refit_wait;
            refit_resumed <= refit_delayed;
            refit_start <= refit_start_next;
        end
    end

    // W
    always @(posedge clk) begin
        if (rst) begin
            w_plane_merge <= 1'b0;
            w_expanded_merge <= 1'b0;
            w_culled <= 1'b0;
            w_overflow <= 1'b0;
        end else begin
            w_plane_merge <= plane_fire;
            w_expanded_merge <= expanded_fire;
            w_culled <= culled_fire;
            w_overflow <= overflow;
        end
        if (d_fire) begin
            w_id <= d_id;
            w_tile <= d_tile;
            w_seq <= d_seq;
            w_pos <= d_pos;
            w_pass <= culled_fire ? 4'd0 : (expanded_fire ? expanded_pass : plane_pass);
            w_write <= culled_fire ? 4'd0 : (expanded_fire ? expanded_write : plane_write);
            w_fit <= plane_fire ? plane_write_fit : 4'd0;
            w_diff <= d_diff;
            w_depth <= d_depth;
            w_plane <= d_plane;
            w_corner <= d_corner;
        end
    end

    // pass mask
    always @(posedge clk) begin
        if (rst) begin
            pm_valid <= 1'b0;
        end else begin
            pm_valid <= w_active || w_culled;
        end
        if (w_active || w_culled) begin
            pm_id <= w_id;
            pm_mask <= w_pass;
        end
    end

    // tightening

    wire tight_from_merge = w_plane_merge && !w_overflow;
    wire tight_from_refit = settle && !refit_fail_last;

    always @(posedge clk) begin
        if (rst) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= tight_from_merge || tight_from_refit;
        end
        if (tight_from_refit) begin
            t1_tile <= open_tile;
            t1_seq <= refit_seq;
            t1_fmt <= FMT_PLANE;
            t1_rmin <= refit_rmin;
            t1_rmax <= refit_rmax;
            t1_full <= &refit_mask;
            t1_empty <= ~|refit_mask;
            t1_corner <= fit_corner;
        end else if (tight_from_merge) begin
            t1_tile <= w_tile;
            t1_seq <= w_seq;
            t1_fmt <= merged_header[3:2];
            t1_rmin <= merged_header[24:20];
            t1_rmax <= merged_header[29:25];
            t1_full <= &open_mask;
            t1_empty <= ~|open_mask;
            t1_corner <= w_first ? w_corner : open_corner;
        end
    end

    hz_merge_tightening u_tightening (
        .clk        (clk),
        .rst        (rst),
        .clear_depth(cfg_clear_depth),
        .t1_valid   (t1_valid),
        .t1_tile    (t1_tile),
        .t1_seq     (t1_seq),
        .t1_fmt     (t1_fmt),
        .t1_rmin    (t1_rmin),
        .t1_rmax    (t1_rmax),
        .t1_full    (t1_full),
        .t1_empty   (t1_empty),
        .t1_corner  (t1_corner),
        .t2_valid   (t2_valid),
        .tight_valid(tight_valid),
        .tight_tile (tight_tile),
        .tight_seq  (tight_seq),
        .tight_fmt  (tight_fmt),
        .tight_min  (tight_min),
        .tight_max  (tight_max)
    );

    // bank port

    hz_merge_bank_port u_bank_port (
        .clk             (clk),
        .rst             (rst),
        .state           (state),
        .swap_ready      (swap_ready),
        .overflow_hold   (overflow_hold[0]),
        .settle          (settle),
        .refit_fail_last (refit_fail_last),
        .overflow_pending(overflow_hold[3]),
        .refit_delayed   (refit_delayed),
        .refit_resumed   (refit_resumed),
        .open_live       (open_live),
        .close_pending   (close_pending),
        .flush_pending   (flush_pending),
        .next_empty      (next_state == NS_EMPTY),
        .next_reading    (next_state == NS_READ),
        .next_full       (next_full),
        .next_ahead      (next_ahead),
        .next_index      (next_tile[7:0]),
        .next_read_index (next_read_tile[7:0]),
        .sweep_row       (sweep_row),
        .flush_row       (flush_row),
        .inv_target      (inv_target),
        .d_candidate     (d_candidate),
        .d_index         (d_tile[7:0]),
        .f_candidate     (f_candidate),
        .f_index         (f_tile[7:0]),
        .e_candidate     (e_candidate),
        .e_index         (e_tile[7:0]),
        .h_candidate     (h_candidate),
        .h_index         (head_tile[7:0]),
        .la_valid        (la_valid),
        .la_index        (la_tile[7:0]),
        .open_slot       (open_slot),
        .merged_header   (merged_header),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_row        (bank_row),
        .bank_wdata      (bank_wdata)
    );

    // L2 requests
    assign rd_valid = rd_request;
    assign rd_addr = rd_request_addr;
    assign rd_tile = rd_request_tile;
    assign rd_tag = rd_request_tag;
    assign wr_valid = wr_request;
    assign wr_addr = wr_request_addr;
    assign wr_tile = wr_request_tile;
    assign wr_data = wr_request_data;

    wire evict_plane = open_fmt == FMT_PLANE;
    wire evict_from_xbuf = (open_fmt == FMT_EXPANDED) && xbuf_holds_victim;
    wire rd_free = !rd_request || rd_take;
    wire wr_free = !wr_request || wr_take;
    wire fill_issue = (state == S_FILL) && rd_free && (beat < 3'd2);
    wire xfill_issue = (state == S_XFILL) && rd_free && (beat < 3'd6);
    wire evict_issue = (state == S_EVICT) && !evict_from_xbuf && wr_free && (beat < (evict_plane ? 3'd2 : 3'd1));
    wire xout_issue = (state == S_XOUT) && wr_free && (beat < 3'd7);

    reg [255:0] write_beat;
    integer j;
    always @(*) begin
        write_beat = open_slot[511:256];
        if (state == S_XOUT) begin
            write_beat = header_beat(xbuf_tile[23:8], FMT_EXPANDED);
            for (j = 0; j < 6; j = j + 1) begin
                if (beat == j[2:0]) begin
                    write_beat = xbuf_data[256*j +: 256];
                end
            end
        end else if (beat == 3'd0) begin
            if (evict_plane) begin
                write_beat = {open_slot[255:2], 1'b0, 1'b1};
            end else begin
                write_beat = header_beat(open_tag, open_fmt);
            end
        end
    end


    // each beat after the first is one address above the beat before it
    always @(posedge clk) begin
        if (rst) begin
            rd_request <= 1'b0;
            wr_request <= 1'b0;
        end else begin
            if (fill_issue || xfill_issue) begin
                rd_request <= 1'b1;
            end else if (rd_take) begin
                rd_request <= 1'b0;
            end
            if (evict_issue || xout_issue) begin
                wr_request <= 1'b1;
            end else if (wr_take) begin
                wr_request <= 1'b0;
            end
        end
        if (fill_issue) begin
            rd_request_tag <= {5'd0, beat[0]};
            rd_request_tile <= open_tile;
        end else if (xfill_issue) begin
            rd_request_tag <= {3'd0, beat} + 6'd2;
            rd_request_tile <= open_tile;
        end
        if (evict_issue) begin
            wr_request_tile <= evict_tile;
            wr_request_data <= write_beat;
        end else if (xout_issue) begin
            wr_request_tile <= xbuf_tile;
            wr_request_data <= write_beat;
        end
    end

    // tile addresses a cycle ahead of the requests: a fill or write-out never
    // starts in the cycle after its tile changes. The victim's address is loaded
    // with evict_tile.
    wire        evict_from_run = run_branch && !swap && !same_index && open_miss;
    wire        evict_load = !rst && (evict_from_run || (state == S_FLUSH_CHECK));
    hz_merge_address u_address (
        .clk                 (clk),
        .comp_base           (cfg_comp_base),
        .exp_base            (cfg_exp_base),
        .open_tile           (open_tile),
        .state               (state),
        .open_tag            (open_tag),
        .flush_row           (flush_row),
        .evict_load          (evict_load),
        .rd_load             (fill_issue || xfill_issue),
        .rd_first            (fill_issue ? !beat[0] : (beat == 3'd0)),
        .rd_expanded         (xfill_issue),
        .wr_load             (evict_issue || xout_issue),
        .wr_victim           (evict_issue && !beat[0]),
        .wr_buffer_expanded  (xout_issue && (beat == 3'd0)),
        .wr_buffer_compressed(xout_issue && (beat == 3'd6)),
        .buffer_comp_addr    (xbuf_comp_addr),
        .buffer_exp_addr     (xbuf_exp_addr),
        .rd_request_addr     (rd_request_addr),
        .wr_request_addr     (wr_request_addr)
    );

    wire fill_return = ret_valid && ((state == S_FILL) || (state == S_FILL_WAIT)) && (ret_tag[5:1] == 5'd0);
    wire xfill_return = ret_valid && ((state == S_XFILL) || (state == S_XFILL_WAIT))
                        && (ret_tag >= 6'd2) && (ret_tag <= 6'd7);
    wire [2:0] xfill_index = ret_tag[2:0] - 3'd2;
    assign xbuf_beat_we = xfill_return;
    assign xbuf_beat_index = xfill_index;
    wire [5:0] returned_next = returned
                               | ((fill_return && !ret_tag[0]) ? 6'b000001 : 6'd0)
                               | ((fill_return && ret_tag[0]) ? 6'b000010 : 6'd0)
                               | (xfill_return ? (6'b000001 << xfill_index) : 6'd0);

    // the last write beat taken
    wire evict_done = (state == S_EVICT) && wr_take && (beat == (evict_plane ? 3'd2 : 3'd1));
    wire xout_done = (state == S_XOUT) && wr_take && (beat == 3'd7);

    // expanded buffer control

    hz_merge_xbuf_head u_xbuf_head (
        .clk         (clk),
        .state       (state),
        .beat        (beat),
        .open_tile   (open_tile),
        .ret_valid   (ret_valid),
        .ret_tag     (ret_tag),
        .returned    (returned),
        .wr_request  (wr_request),
        .wr_ready    (wr_ready),
        .spill_last  (spill_last),
        .xbuf_tile   (xbuf_tile),
        .xbuf_valid  (xbuf_valid),
        .xbuf_dirty  (xbuf_dirty),
        .inv_target  (inv_target),
        .xbuf_on_open(xbuf_on_open),
        .head_we     (xbuf_head_we),
        .head_tile   (xbuf_head_tile),
        .head_valid  (xbuf_head_valid),
        .head_dirty  (xbuf_head_dirty)
    );

    always @(posedge clk) begin
        w_same_place <= f_pos == d_pos;
    end

    // open slot, next slot and sequencer

    wire [3:0] new_open_version = {open_count, 1'b1};
    wire       fill_done = (state == S_FILL_WAIT) && (returned_next[1:0] == 2'b11);
    wire [1:0] fill_fmt = (returned[0] ? open_slot[3:2] : ret_data[3:2]);

    assign inv_ready = (state == S_RUN) && !open_live && idle_quads && next_settled && !swap_ready
                       && !close_pending && !flush_pending && !settle;

    integer sample;
    always @(posedge clk) begin
        if (rst) begin
            state <= S_SWEEP;
            sweep_row <= 8'd0;
            merge_sweep_done <= 1'b0;
            open_live <= 1'b0;
            open_count <= 3'd0;
            next_count <= 3'd0;
            next_state <= NS_EMPTY;
            next_ahead <= AHEAD_NONE;
            next_corner_ok <= 1'b0;
            close_pending <= 1'b0;
            flush_pending <= 1'b0;
            close_done <= 1'b0;
            flush_done <= 1'b0;
            open_corner_ok <= 1'b0;
            beat <= 3'd0;
            returned <= 6'd0;
            swap_ready <= 1'b0;
            settle <= 1'b0;
        end else begin
            close_done <= 1'b0;
            flush_done <= 1'b0;
            if (close_req) begin
                close_pending <= 1'b1;
            end
            if (flush_req) begin
                flush_pending <= 1'b1;
            end
            swap_ready <= swap_next;
            next_ahead <= swap_ahead_kind;
            settle <= refit_load;
            if (swap_read) begin
                next_read_tile <= swap_ahead_tile;
            end

            // corners of the open plane after a fill or a refit, and of the next plane
            if (!open_corner_ok) begin
                open_corner_ok <= 1'b1;
            end
            next_corner_ok <= next_full;

            // next slot
            if (swap) begin
                if (next_ahead == AHEAD_READ) begin
                    next_state <= NS_FULL;
                    next_tile <= next_read_tile;
                    next_slot <= bank_rdata;
                    next_version <= {next_count, 1'b0};
                    next_count <= next_count + 3'd1;
                    next_corner_ok <= 1'b0;
                end else if (next_ahead == AHEAD_FORWARD) begin
                    next_state <= NS_FULL;
                    next_tile <= next_read_tile;
                    next_slot <= open_image;
                    next_version <= {next_count, 1'b0};
                    next_count <= next_count + 3'd1;
                    next_corner_ok <= 1'b0;
                end else begin
                    next_state <= NS_EMPTY;
                end
            end else if (next_state == NS_READ) begin
                next_state <= NS_FULL;
                next_tile <= next_read_tile;
                next_slot <= bank_rdata;
                next_version <= {next_count, 1'b0};
                next_count <= next_count + 3'd1;
                next_corner_ok <= 1'b0;
            end else if (plain_read) begin
                next_state <= NS_READ;
                next_read_tile <= ahead_tile;
            end else if (next_drop) begin
                next_state <= NS_EMPTY;
            end
            if (swap_next && (swap_ahead_kind == AHEAD_FORWARD)) begin
                next_read_tile <= swap_ahead_tile;
            end

            // W: header of the merge one cycle after it
            if (w_active && !swap) begin
                open_slot[127:0] <= merged_header;
            end

            // refit range, a cycle after the load
            if (settle) begin
                open_slot[24:20] <= refit_rmin;
                open_slot[29:25] <= refit_rmax;
            end

            case (state)
                S_SWEEP: begin
                    sweep_row <= sweep_row + 8'd1;
                    if (sweep_row == 8'd255) begin
                        state <= S_RUN;
                        merge_sweep_done <= 1'b1;
                    end
                end

                S_RUN: begin
                    if (settle && refit_fail_last) begin
                        state <= S_XLOAD;
                    end else if (refit_hold_quad) begin
                        state <= S_RUN;
                    end else if (refit_start) begin
                        state <= S_REFIT;
                        refit_version <= new_open_version;
                        open_count <= open_count + 3'd1;
                        refit_seq <= w_seq;
                    end else if (settle) begin
                        state <= S_RUN;
                    end else if (swap) begin
                        open_live <= 1'b1;
                        open_tile <= next_tile;
                        open_slot <= next_slot;
                        open_version <= next_version;
                        open_corner_ok <= next_corner_ok;
                    end else if (same_index) begin
                        open_tile <= d_tile;
                    end else if (open_miss) begin
                        evict_tile <= {open_tag, open_tile[7:0]};
                        evict_return <= S_FILL;
                        beat <= 3'd0;
                        returned <= 6'd0;
                        if (open_valid && open_dirty) begin
                            state <= S_EVICT;
                        end else begin
                            state <= S_FILL;
                        end
                    end else if (xbuf_needed) begin
                        beat <= 3'd0;
                        returned <= 6'd0;
                        if (xbuf_valid && xbuf_dirty) begin
                            xout_return <= S_XFILL;
                            state <= S_XOUT;
                        end else begin
                            state <= S_XFILL;
                        end
                    end else if (close_pending && idle_quads && next_settled) begin
                        state <= S_CLOSE;
                    end else if (flush_pending && idle_quads && next_settled && !open_live) begin
                        flush_row <= 8'd0;
                        state <= S_FLUSH_READ;
                    end else if (inv_take) begin
                        inv_target <= inv_tile;
                        if (next_state == NS_FULL) begin
                            next_state <= NS_EMPTY;
                        end
                        state <= S_INV_READ;
                    end
                end

                S_EVICT: begin
                    if (evict_from_xbuf) begin
                        xout_return <= evict_return;
                        state <= S_XOUT;
                    end else begin
                        if (evict_issue) begin
                            beat <= beat + 3'd1;
                        end
                        if (evict_done) begin
                            beat <= 3'd0;
                            state <= evict_return;
                        end
                    end
                end

                S_FILL: begin
                    if (fill_issue) begin
                        beat <= beat + 3'd1;
                    end
                    if (rd_take && (beat == 3'd2)) begin
                        state <= S_FILL_WAIT;
                    end
                end

                S_FILL_WAIT: begin
                    if (fill_done) begin
                        state <= S_RUN;
                        open_version <= new_open_version;
                        open_count <= open_count + 3'd1;
                        open_corner_ok <= 1'b0;
                    end
                end

                S_XOUT: begin
                    if (xout_issue) begin
                        beat <= beat + 3'd1;
                    end
                    if (xout_done) begin
                        beat <= 3'd0;
                        state <= xout_return;
                    end
                end

                S_XFILL: begin
                    if (xfill_issue) begin
                        beat <= beat + 3'd1;
                    end
                    if (rd_take && (beat == 3'd6)) begin
                        state <= S_XFILL_WAIT;
                    end
                end

                S_XFILL_WAIT: begin
                    if (returned_next == 6'b111111) begin
                        state <= S_RUN;
                    end
                end

                S_REFIT: begin
                    if (refit_last) begin
                        if (refit_load_ok) begin
                            // the last lanes' residuals come straight from the lanes
                            state <= S_RUN;
                            open_slot <= {refit_residual, refit_mask, fit_dzdy, fit_dzdx, fit_base, 2'b00,
                                          open_rmax, open_rmin, open_tag, FMT_PLANE, 1'b1, 1'b1};
                            open_version <= refit_version;
                            open_corner_ok <= 1'b1;
                        end else begin
                            state <= S_XLOAD;
                        end
                    end
                end

                S_XLOAD: begin
                    beat <= 3'd0;
                    if (xbuf_other_dirty) begin
                        xout_return <= S_XLOAD;
                        state <= S_XOUT;
                    end else begin
                        state <= S_XSPILL;
                    end
                end

                S_XSPILL: begin
                    if (spill_last) begin
                        open_slot <= {492'd0, open_tag, FMT_EXPANDED, 1'b1, 1'b1};
                        open_version <= new_open_version;
                        open_count <= open_count + 3'd1;
                        state <= S_RUN;
                    end
                end

                S_CLOSE: begin
                    open_live <= 1'b0;
                    next_state <= NS_EMPTY;
                    beat <= 3'd0;
                    if (xbuf_valid && xbuf_dirty) begin
                        xout_return <= S_CLOSE_END;
                        state <= S_XOUT;
                    end else begin
                        state <= S_CLOSE_END;
                    end
                end

                S_CLOSE_END: begin
                    close_done <= 1'b1;
                    close_pending <= 1'b0;
                    state <= S_RUN;
                end

                S_FLUSH_READ: begin
                    state <= S_FLUSH_CAPTURE;
                end

                S_FLUSH_CAPTURE: begin
                    open_slot <= bank_rdata;
                    state <= S_FLUSH_CHECK;
                end

                S_FLUSH_CHECK: begin
                    evict_tile <= {open_tag, flush_row};
                    evict_return <= S_FLUSH_WRITE;
                    beat <= 3'd0;
                    if (open_valid && open_dirty) begin
                        state <= S_EVICT;
                    end else if (flush_row == 8'd255) begin
                        flush_done <= 1'b1;
                        flush_pending <= 1'b0;
                        state <= S_RUN;
                    end else begin
                        flush_row <= flush_row + 8'd1;
                        state <= S_FLUSH_READ;
                    end
                end

                S_FLUSH_WRITE: begin
                    if (flush_row == 8'd255) begin
                        flush_done <= 1'b1;
                        flush_pending <= 1'b0;
                        state <= S_RUN;
                    end else begin
                        flush_row <= flush_row + 8'd1;
                        state <= S_FLUSH_READ;
                    end
                end

                S_INV_READ: begin
                    state <= S_INV_CAPTURE;
                end

                S_INV_CAPTURE: begin
                    open_slot <= bank_rdata;
                    state <= S_INV_CHECK;
                end

                S_INV_CHECK: begin
                    state <= S_RUN;
                end

                default: begin
                    state <= S_RUN;
                end
            endcase

            // merge writes of the quad in D, one slice of the slot to each enable copy
            for (sample = 0; sample < 64; sample = sample + 1) begin
                if (enable_plane[sample / 8] && !overflow_hold[sample / 8] && !(settle && refit_fail_last)
                    && d_place[{sample[5:4], sample[2:1]}] && plane_write_fit[{sample[3], sample[0]}]) begin
                    open_slot[192 + 5*sample +: 5] <= d_diff[6*{sample[3], sample[0]} +: 5];
                    open_slot[128 + sample] <= 1'b1;
                end
            end

            // fill beats land in the open slot
            if (fill_return) begin
                if (ret_tag[0]) begin
                    open_slot[511:256] <= ret_data;
                end else begin
                    open_slot[255:0] <= ret_data;
                end
            end
            if (fill_done) begin
                open_slot[0] <= 1'b1;
                open_slot[1] <= 1'b0;
                open_slot[19:4] <= open_tile[23:8];
                if (fill_fmt != FMT_PLANE) begin
                    open_slot[511:20] <= 492'd0;
                end
            end
            if (((state == S_FILL) || (state == S_FILL_WAIT)) || ((state == S_XFILL) || (state == S_XFILL_WAIT))) begin
                returned <= returned_next;
            end
        end
    end

    assign merge_idle = idle_quads && (state == S_RUN) && !refit_busy && !open_miss && next_settled && !close_pending
                        && !flush_pending && !swap_ready && !settle && !refit_start && !t1_valid && !t2_valid
                        && !tight_valid && !rd_request && !wr_request;


    // plane unit choices for the next cycle (continued): the open and next slots
    // as the sequencer leaves them, and the choices made from them

    // a refit is taken to run on through the cycle after its last batch: a load
    // leaves the open plane equal to the refit's and the version unchanged, and a
    // failed load leaves the open slot unusable
    wire coming_in_refit = refit_start || refit_busy;
    wire refit_begins = (state == S_RUN) && !(settle && refit_fail_last) && !refit_hold_quad && refit_start;
    wire spill_ends = (state == S_XSPILL) && spill_last;
    wire [3:0] coming_refit_version = refit_begins ? new_open_version : refit_version;
    wire [3:0] coming_open_version = open_swap ? next_version
                                     : ((fill_done || spill_ends) ? new_open_version : open_version);
    wire [3:0] coming_target_version = coming_in_refit ? coming_refit_version : coming_open_version;
    wire [3:0] coming_next_version = next_loads ? {next_count, 1'b0} : next_version;

    // the sequencer's other ways out of RUN leave the open slot unusable, and a
    // choice made against it is then held
    reg coming_run;
    always @(*) begin
        case (state)
            S_SWEEP: coming_run = sweep_row == 8'd255;
            S_RUN: coming_run = !(settle && refit_fail_last);
            S_FILL_WAIT: coming_run = fill_done;
            S_XFILL_WAIT: coming_run = returned_next == 6'b111111;
            S_XSPILL: coming_run = spill_last;
            S_FLUSH_CHECK: coming_run = !(open_valid && open_dirty) && (flush_row == 8'd255);
            S_FLUSH_WRITE: coming_run = flush_row == 8'd255;
            S_CLOSE_END, S_INV_CHECK: coming_run = 1'b1;
            S_EVICT, S_FILL, S_XOUT, S_XFILL, S_XLOAD, S_CLOSE, S_FLUSH_READ, S_FLUSH_CAPTURE, S_INV_READ,
            S_INV_CAPTURE, S_REFIT: coming_run = 1'b0;
            default: coming_run = 1'b1;
        endcase
    end

    reg coming_open_hit;
    always @(*) begin
        coming_open_hit = open_hit;
        if (open_swap) begin
            coming_open_hit = next_hit;
        end else if (open_to_d) begin
            coming_open_hit = open_valid && (open_tag == d_tile[23:8]);
        end else if (fill_done) begin
            coming_open_hit = open_live;
        end else if (state == S_CLOSE) begin
            coming_open_hit = 1'b0;
        end else if (spill_ends) begin
            coming_open_hit = open_live && (open_tag == open_tile[23:8]);
        end
    end
    wire coming_open_usable = coming_open_hit && ((coming_run && !refit_wait && !refit_delayed) || coming_in_refit);

    wire coming_next_full = swap ? (next_ahead != AHEAD_NONE) : (next_full || (next_state == NS_READ));
    wire coming_next_hit = next_read_done ? (bank_rdata[0] && (bank_rdata[19:4] == next_read_tile[23:8]))
                           : (next_forward_done ? (open_slot[0] && (open_tag == next_read_tile[23:8])) : next_hit);
    wire coming_next_full_hit = coming_next_full && coming_next_hit;

    reg  [1:0] coming_open_fmt;
    always @(*) begin
        coming_open_fmt = (w_active && !swap) ? merged_header[3:2] : open_fmt;
        if (open_swap) begin
            coming_open_fmt = next_fmt;
        end
        if (spill_ends) begin
            coming_open_fmt = FMT_EXPANDED;
        end
        if ((state == S_FLUSH_CAPTURE) || (state == S_INV_CAPTURE)) begin
            coming_open_fmt = bank_rdata[3:2];
        end
        if (fill_return && !ret_tag[0]) begin
            coming_open_fmt = ret_data[3:2];
        end
    end
    wire [1:0] coming_next_fmt = next_read_done ? bank_rdata[3:2] : (next_forward_done ? merged_header[3:2] : next_fmt);
    // a first write into a CLEAR slot follows from the clear-depth compares of
    // the quad in D, since the slot holds no written sample before it
    wire coming_first_write = plane_fire && d_clear_write && (open_fmt == FMT_CLEAR) && (coming_open_fmt == FMT_CLEAR);
    wire coming_d_writes_clear = next_d_valid && !next_d_culled && (f_move ? f_clear_write : d_clear_write);
    wire coming_f_writes_clear = coming_f_valid && !coming_f_culled && (e_move ? e_clear_write : f_clear_write);

    // points next cycle, with the write that this cycle's choice makes; the
    // version compares are made ahead of the moves
    wire       pick_into_f = (pick_f && !f_move) || (pick_e && e_move);
    wire [3:0] pick_version = pick_open ? open_target_version : next_version;
    wire       coming_d_point_ok = point_to_d || (f_move ? f_point_ok : d_point_ok);
    wire       coming_f_point_ok = pick_into_f || (!e_move && f_point_ok);
    wire pick_target_same = pick_version == coming_target_version;
    wire pick_next_same = pick_version == coming_next_version;
    wire f_target_same = f_point_version == coming_target_version;
    wire f_next_same = f_point_version == coming_next_version;
    wire d_target_same = d_point_version == coming_target_version;
    wire d_next_same = d_point_version == coming_next_version;
    wire diff_target_same = d_diff_version == coming_target_version;
    wire diff_next_same = d_diff_version == coming_next_version;
    wire coming_d_target_same = point_to_d ? pick_target_same : (f_move ? f_target_same : d_target_same);
    wire coming_d_next_same = point_to_d ? pick_next_same : (f_move ? f_next_same : d_next_same);
    wire coming_f_target_same = pick_into_f ? pick_target_same : f_target_same;
    wire coming_f_next_same = pick_into_f ? pick_next_same : f_next_same;
    wire coming_diff_target_same = f_move ? f_target_same : (diff_in_place ? d_target_same : diff_target_same);
    wire coming_diff_next_same = f_move ? f_next_same : (diff_in_place ? d_next_same : diff_next_same);

    // the choices
    wire coming_d_on_open = coming_open_usable && coming_d_same_open;
    wire coming_d_on_next = coming_next_full_hit && coming_d_same_next;
    wire coming_f_on_open = coming_open_usable && coming_f_same_open;
    wire coming_f_on_next = coming_next_full_hit && coming_f_same_next;
    wire coming_e_on_open = coming_open_usable && coming_e_same_open;
    wire coming_e_on_next = coming_next_full_hit && coming_e_same_next;
    wire coming_d_current = coming_d_point_ok && (coming_d_on_open ? coming_d_target_same : coming_d_next_same);
    wire coming_f_current = coming_f_point_ok && (coming_f_on_open ? coming_f_target_same : coming_f_next_same);
    wire coming_d_wants = next_d_valid && !next_d_culled && (coming_d_on_open || coming_d_on_next) && !coming_d_current;
    wire coming_f_wants = coming_f_valid && !coming_f_culled && (coming_f_on_open || coming_f_on_next)
                          && !coming_f_current;
    wire coming_e_wants = coming_e_valid && !coming_e_culled && (coming_e_on_open || coming_e_on_next);
    wire coming_point_d = coming_d_wants;
    wire coming_point_f = !coming_d_wants && coming_f_wants;
    wire coming_point_e = !coming_d_wants && !coming_f_wants && coming_e_wants;
    wire [6:0] d_source_coming = plane_source(coming_d_on_open, coming_in_refit, coming_first_write, coming_open_fmt,
                                              coming_next_fmt, 1'b1, 1'b0, coming_d_writes_clear, coming_f_writes_clear,
                                              coming_d_same_f, coming_d_same_e, coming_f_same_e);
    wire [6:0] f_source_coming = plane_source(coming_f_on_open, coming_in_refit, coming_first_write, coming_open_fmt,
                                              coming_next_fmt, 1'b0, 1'b1, coming_d_writes_clear, coming_f_writes_clear,
                                              coming_d_same_f, coming_d_same_e, coming_f_same_e);
    wire [6:0] e_source_coming = plane_source(coming_e_on_open, coming_in_refit, coming_first_write, coming_open_fmt,
                                              coming_next_fmt, 1'b0, 1'b0, coming_d_writes_clear, coming_f_writes_clear,
                                              coming_d_same_f, coming_d_same_e, coming_f_same_e);
    assign coming_source = coming_d_wants ? d_source_coming : (coming_f_wants ? f_source_coming : e_source_coming);
    wire coming_on_open = coming_d_wants ? coming_d_on_open : (coming_f_wants ? coming_f_on_open : coming_e_on_open);
    assign coming_pos = coming_d_wants ? coming_d_pos : (coming_f_wants ? coming_f_pos : coming_e_pos);
    wire coming_diff_current = next_diff_ok && (coming_d_on_open || coming_d_on_next)
                               && (coming_d_on_open ? coming_diff_target_same : coming_diff_next_same);
    assign coming_own = next_d_valid && !next_d_culled && coming_d_current && !coming_diff_current;

    always @(posedge clk) begin
        if (rst) begin
            pick_d <= 1'b0;
            pick_f <= 1'b0;
            pick_e <= 1'b0;
        end else begin
            pick_d <= coming_point_d;
            pick_f <= coming_point_f;
            pick_e <= coming_point_e;
        end
        pick_open <= coming_on_open;
    end

endmodule
