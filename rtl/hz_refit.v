module hz_refit #(
    parameter LANES = 8
) (
    input  wire          clk,
    input  wire          rst,

    // slot corners and plane; after a merge into a CLEAR slot they are W's,
    // by registered copies of that condition
    input  wire [71:0]   open_corner,
    input  wire [95:0]   open_plane,
    input  wire [14:0]   corner_residual,
    input  wire [2:0]    corner_written,
    input  wire [5:0]    first_write,

    // quad of the fit: the quad in D next cycle, or W while an overflow holds
    // it. Registers of the cycle before, in copies for the slices of the fit
    input  wire [5:0]    fit_hold,
    input  wire          fit_enable,
    input  wire          fit_move_open,
    input  wire          fit_move_ready,
    input  wire [71:0]   f_corner,
    input  wire [71:0]   f_depth,
    input  wire [2:0]    f_cover,
    input  wire [71:0]   d_corner,
    input  wire [71:0]   d_depth,
    input  wire [2:0]    d_cover,
    input  wire [2:0]    w_cover,

    // start and corner write, decided in the merge cycle for the lanes of the
    // next cycle; W's registers hold the quad until the refit ends
    input  wire          start_next,
    input  wire          start_corner_write,
    input  wire          quad_merge,
    input  wire [3:0]    quad_pos,
    input  wire [3:0]    quad_place,
    input  wire [3:0]    quad_write,
    input  wire [95:0]   quad_depth,
    input  wire [71:0]   quad_corner,
    input  wire [95:0]   quad_plane,

    // slot after the merge, stable while the lanes run
    input  wire [319:0]  slot_residual,
    input  wire [63:0]   slot_mask,
    input  wire [23:0]   clear_depth,

    output reg           busy,
    output reg  [31:0]   fit_base,
    output reg  [31:0]   fit_dzdx,
    output reg  [31:0]   fit_dzdy,
    output reg  [95:0]   fit_corner,

    // lanes end in the last cycle, which loads the slot when every earlier
    // batch fitted; range and the last batch's verdict follow a cycle later
    output reg           last,
    output reg           load_ok,
    output reg           fail_last,
    output reg           loaded,
    output wire [319:0]  image_residual,
    output reg  [63:0]   new_mask,
    output wire [4:0]    new_rmin,
    output wire [4:0]    new_rmax,

    // after a failed fit, every depth again, one batch a cycle, registered
    // on the way to the expanded buffer
    input  wire          spill_start,
    output reg           spill_write,
    output reg           spill_last,
    output reg  [4:0]    spill_batch,
    output reg  [24*LANES-1:0] spill_depth
);

    // lanes handle samples LANES*batch + lane; LANES is 4, 8 or 16
    localparam ROUNDS = 64 / LANES;
    localparam [4:0] LAST_BATCH = ROUNDS[4:0] - 5'd1;
    localparam CORNER_BATCH_7 = 7 / LANES;
    localparam CORNER_BATCH_56 = 56 / LANES;
    localparam CORNER_BATCH_63 = 63 / LANES;
    localparam [4:0] BATCH_C7 = CORNER_BATCH_7[4:0];
    localparam [4:0] BATCH_C56 = CORNER_BATCH_56[4:0];
    localparam [4:0] BATCH_C63 = CORNER_BATCH_63[4:0];
    localparam [36:0] PLANE_OFFSET = 37'h0080000080;

    // a fit sums 9362*b + 9362*(2^24 - 1 - a) + 18, which is never negative and
    // stays below 2^39, so its carry-save words need no sign; the slope is that
    // sum shifted down by 8, less FIT_STEP_BIAS = (9362*(2^24 - 1) - 110) / 256
    localparam [36:0] FIT_STEP_BIAS = 37'd613547995;
    localparam [31:0] FIT_STEP_NEGATED = 32'hdb6e0025;

    // register copies: the running lanes, one for each lane's old plane and
    // one for the shared reads and steps; the start, also one for each lane's
    // new plane; the start with and without the corner write, one for each
    // lane and for the fit fields
    localparam RUN_COPIES = LANES + 1;
    localparam SHARED_RUN = LANES;
    localparam START_COPIES = RUN_COPIES + LANES + 2;
    localparam START_NEW = RUN_COPIES;
    localparam START_CONTROL = RUN_COPIES + LANES;
    localparam START_STEP = RUN_COPIES + LANES + 1;
    localparam WRITE_COPIES = LANES + 3;
    localparam KEEP_COPIES = LANES;

    // parallel-prefix (Kogge-Stone) sum of two 39-bit words and a carry in
    function [38:0] prefix_add39;
        input [38:0] a;
        input [38:0] b;
        input        carry;
        reg   [38:0] g;
        reg   [38:0] p;
        reg   [38:0] h;
        reg   [38:0] t;
        integer level;
        integer bit_index;
        begin
            g = a & b;
            p = a ^ b;
            g[0] = g[0] | (p[0] & carry);
            h = g;
            t = p;
            for (level = 1; level < 39; level = level * 2) begin
                for (bit_index = 38; bit_index >= level; bit_index = bit_index - 1) begin
                    h[bit_index] = h[bit_index] | (t[bit_index] & h[bit_index - level]);
                    t[bit_index] = t[bit_index] & t[bit_index - level];
                end
            end
            prefix_add39 = p ^ {h[37:0], carry};
        end
    endfunction

    // low bits of the widest sum
    function [36:0] prefix_add37;
        input [36:0] a;
        input [36:0] b;
        input        carry;
        reg   [38:0] sum;
        begin
            sum = prefix_add39({2'd0, a}, {2'd0, b}, carry);
            prefix_add37 = sum[36:0];
        end
    endfunction

    function [25:0] prefix_add26;
        input [25:0] a;
        input [25:0] b;
        input        carry;
        reg   [38:0] sum;
        begin
            sum = prefix_add39({13'd0, a}, {13'd0, b}, carry);
            prefix_add26 = sum[25:0];
        end
    endfunction

    // carry out of the sum of two 8-bit words
    function carry_out8;
        input [7:0] a;
        input [7:0] b;
        reg   [38:0] sum;
        begin
            sum = prefix_add39({31'd0, a}, {31'd0, b}, 1'b0);
            carry_out8 = sum[8];
        end
    endfunction

    // rounded to even and clamped; w is the plane value plus 128
    function [23:0] round_clamp;
        input [36:0] w;
        reg   [28:0] whole;
        begin
            whole = w[36:8];
            if (whole[28]) begin
                round_clamp = 24'd0;
            end else if (|whole[27:24]) begin
                round_clamp = 24'hffffff;
            end else begin
                round_clamp = {whole[23:1], whole[0] && (w[7:0] != 8'd0)};
            end
        end
    endfunction

    // carry-save rows: sum and carry of three words, the carry out of the top
    // bit dropped (the fit sums never make one, the plane sums wrap)
    function [77:0] csa39;
        input [38:0] a;
        input [38:0] b;
        input [38:0] c;
        reg   [38:0] s;
        reg   [37:0] m;
        begin
            s = a ^ b ^ c;
            m = (a[37:0] & b[37:0]) | (a[37:0] & c[37:0]) | (b[37:0] & c[37:0]);
            csa39 = {m, 1'b0, s};
        end
    endfunction

    function [73:0] csa37;
        input [36:0] a;
        input [36:0] b;
        input [36:0] c;
        reg   [36:0] s;
        reg   [35:0] m;
        begin
            s = a ^ b ^ c;
            m = (a[35:0] & b[35:0]) | (a[35:0] & c[35:0]) | (b[35:0] & c[35:0]);
            csa37 = {m, 1'b0, s};
        end
    endfunction

    // fit of corners a and b as {carry, C, S}: S and C the carry-save words
    // above bit 8 and carry the one out of the words below it;
    // 9362 = 2^13 + 2^10 + 2^7 + 2^4 + 2^1
    function [62:0] fit_pair;
        input [23:0] a;
        input [23:0] b;
        reg   [38:0] pb;
        reg   [38:0] na;
        reg   [77:0] r1;
        reg   [77:0] r2;
        reg   [77:0] r3;
        reg   [77:0] r4;
        reg   [77:0] r5;
        reg   [77:0] r6;
        reg   [77:0] r7;
        reg   [77:0] r8;
        begin
            pb = {15'd0, b};
            na = {15'd0, ~a};
            r1 = csa39((pb << 13) | 39'd18, pb << 10, pb << 7);
            r2 = csa39(pb << 4, pb << 1, na << 13);
            r3 = csa39(na << 10, na << 7, na << 4);
            r4 = csa39(r1[38:0], r1[77:39], r2[38:0]);
            r5 = csa39(r2[77:39], r3[38:0], r3[77:39]);
            r6 = csa39(r4[38:0], r4[77:39], r5[38:0]);
            r7 = csa39(r6[38:0], r6[77:39], r5[77:39]);
            r8 = csa39(r7[38:0], r7[77:39], na << 1);
            fit_pair = {carry_out8(r8[7:0], r8[46:39]), r8[77:47], r8[38:8]};
        end
    endfunction

    // slope of a fit, S + C + carry - FIT_STEP_BIAS, which is (dx*9362 + 128) >>> 8
    function [31:0] pair_slope;
        input [62:0] pair;
        reg   [77:0] r;
        reg   [38:0] v;
        begin
            r = csa39({8'd0, pair[30:0]}, {8'd0, pair[61:31]}, {7'd0, FIT_STEP_NEGATED});
            v = prefix_add39(r[38:0], r[77:39], pair[62]);
            pair_slope = v[31:0];
        end
    endfunction

    // plane value plus offset at (x, y) of a fit held as its corner 0 and its
    // slopes {carry, C, S}; x times the carry of dzdx takes the empty low byte
    // of the base, the carry of dzdy the adder's carry in
    function [36:0] pair_point;
        input [23:0] d0;
        input [62:0] pair_x;
        input [62:0] pair_y;
        input [2:0]  x;
        input        y;
        reg          carry_x;
        reg          carry_y;
        reg   [36:0] sx;
        reg   [36:0] cx;
        reg   [36:0] sy;
        reg   [36:0] cy;
        reg   [369:0] q;
        reg   [73:0] r;
        integer count;
        integer bit_index;
        integer step;
        begin
            carry_x = pair_x[62];
            carry_y = pair_y[62];
            sx = {6'd0, pair_x[30:0]};
            cx = {6'd0, pair_x[61:31]};
            sy = {6'd0, pair_y[30:0]};
            cy = {6'd0, pair_y[61:31]};
            q = 370'd0;
            q[36:0] = {{5{~d0[23]}}, ~d0[23], d0[22:0], 5'd0, x & {3{carry_x}}};
            q[73:37] = PLANE_OFFSET - {34'd0, x} * FIT_STEP_BIAS - {36'd0, y} * FIT_STEP_BIAS;
            count = 2;
            for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                if (x[bit_index]) begin
                    q[37*count +: 37] = sx << bit_index;
                    q[37*(count+1) +: 37] = cx << bit_index;
                    count = count + 2;
                end
            end
            if (y) begin
                q[37*count +: 37] = sy;
                q[37*(count+1) +: 37] = cy;
                count = count + 2;
            end
            // three words into two, oldest first, which keeps the tree balanced
            for (step = 0; step < 8; step = step + 1) begin
                if (count > 2) begin
                    r = csa37(q[36:0], q[73:37], q[110:74]);
                    q = q >> 111;
                    q[37*(count-3) +: 37] = r[36:0];
                    q[37*(count-2) +: 37] = r[73:37];
                    count = count - 1;
                end
            end
            pair_point = prefix_add37(q[36:0], q[73:37], y && carry_y);
        end
    endfunction

    // plane value plus offset at (x, y): one carry-save tree and one adder
    function [36:0] plane_point;
        input [95:0] plane;
        input [2:0]  x;
        input        y;
        reg   [36:0] b;
        reg   [36:0] dx;
        reg   [36:0] dy;
        reg   [73:0] r1;
        reg   [73:0] r2;
        reg   [73:0] r3;
        reg   [73:0] r4;
        begin
            b = {{5{plane[31]}}, plane[31:0]};
            dx = {{5{plane[63]}}, plane[63:32]};
            dy = {{5{plane[95]}}, plane[95:64]};
            r1 = csa37(b, PLANE_OFFSET, x[0] ? dx : 37'd0);
            r2 = csa37(x[1] ? {dx[35:0], 1'b0} : 37'd0, x[2] ? {dx[34:0], 2'b0} : 37'd0, y ? dy : 37'd0);
            r3 = csa37(r1[36:0], r1[73:37], r2[36:0]);
            r4 = csa37(r3[36:0], r3[73:37], r2[73:37]);
            plane_point = prefix_add37(r4[36:0], r4[73:37], 1'b0);
        end
    endfunction

    // sum of two words and a carry in equal to zero, or to all ones, with no
    // carry chain: bit i+1 must see the carry that bit i makes toward that sum
    function sum_is_zero22;
        input [21:0] a;
        input [21:0] b;
        input        carry;
        reg   [21:0] p;
        reg   [21:0] o;
        begin
            p = a ^ b;
            o = a | b;
            sum_is_zero22 = (carry == p[0]) && (o[20:0] == p[21:1]);
        end
    endfunction

    function sum_is_ones22;
        input [21:0] a;
        input [21:0] b;
        input        carry;
        reg   [21:0] p;
        reg   [21:0] g;
        begin
            p = a ^ b;
            g = a & b;
            sum_is_ones22 = (carry != p[0]) && (g[20:0] == ~p[21:1]);
        end
    endfunction

    // control registers and copies

    reg  [4:0]    batch;
    reg           spill_busy;
    reg  [4:0]    batch_next;
    reg           busy_next;
    reg           spill_busy_next;
    wire [START_COPIES-1:0] start_copy;
    wire [RUN_COPIES-1:0]   active_copy;
    wire [WRITE_COPIES-1:0] take_write;
    wire [KEEP_COPIES-1:0]  take_keep;
    wire [LANES-1:0]        patch_upper;
    wire [1:0]              step_odd;

    // one always block for each copy, which synthesis keeps apart
    genvar copy;
    generate
        for (copy = 0; copy < START_COPIES; copy = copy + 1) begin : g_start_copy
            reg held;
            (* keep *) always @(posedge clk) begin
                held <= !rst && start_next;
            end
            assign start_copy[copy] = held;
        end
        for (copy = 0; copy < RUN_COPIES; copy = copy + 1) begin : g_active_copy
            reg held;
            (* keep *) always @(posedge clk) begin
                held <= !rst && (busy_next || spill_busy_next);
            end
            assign active_copy[copy] = held;
        end
        for (copy = 0; copy < WRITE_COPIES; copy = copy + 1) begin : g_write_copy
            reg held;
            (* keep *) always @(posedge clk) begin
                held <= !rst && start_next && start_corner_write;
            end
            assign take_write[copy] = held;
        end
        for (copy = 0; copy < KEEP_COPIES; copy = copy + 1) begin : g_keep_copy
            reg held;
            (* keep *) always @(posedge clk) begin
                held <= !rst && start_next && !start_corner_write;
            end
            assign take_keep[copy] = held;
        end
        for (copy = 0; copy < LANES; copy = copy + 1) begin : g_patch_copy
            reg held;
            (* keep *) always @(posedge clk) begin
                held <= (LANES == 4) ? batch_next[1] : batch_next[0];
            end
            assign patch_upper[copy] = held;
        end
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_step_copy
            reg held;
            (* keep *) always @(posedge clk) begin
                held <= batch_next[0];
            end
            assign step_odd[copy] = held;
        end
    endgenerate

    wire          start = start_copy[START_CONTROL];
    wire          lanes_on = start || busy;
    wire          running = lanes_on || spill_busy;
    reg           first;
    reg           patch_enable;
    wire [RUN_COPIES-1:0] run = start_copy[RUN_COPIES-1:0] | active_copy;
    wire [4:0]    read_batch = run[SHARED_RUN] ? batch + 5'd1 : 5'd0;
    wire          spill_end = spill_busy && (batch == LAST_BATCH);

    // slot corner depths, two cycles ahead of the merge
    wire [23:0] corner_d0 = first_write[0] ? quad_corner[23:0] : open_corner[23:0];
    wire [23:0] corner_d7 = first_write[1] ? quad_corner[47:24] : open_corner[47:24];
    wire [23:0] corner_d56 = first_write[2] ? quad_corner[71:48] : open_corner[71:48];
    wire [25:0] old_d0 = prefix_add26({2'b00, corner_d0}, {{21{corner_residual[4]}}, corner_residual[4:0]}, 1'b0);
    wire [25:0] old_d7 = prefix_add26({2'b00, corner_d7}, {{21{corner_residual[9]}}, corner_residual[9:5]}, 1'b0);
    wire [25:0] old_d56 = prefix_add26({2'b00, corner_d56}, {{21{corner_residual[14]}}, corner_residual[14:10]}, 1'b0);
    reg  [71:0] slot_depth;
    reg  [2:0]  slot_written;
    always @(posedge clk) begin
        slot_depth <= {old_d56[23:0], old_d7[23:0], old_d0[23:0]};
        slot_written <= corner_written;
    end

    // quad of the fit, one-hot by copies: 0 to 2 select corner planes, 3 to
    // 5 corner depths
    wire [5:0]  fit_move = {6{fit_move_open || (fit_move_ready && fit_enable)}};
    wire [5:0]  from_w = fit_hold;
    wire [5:0]  from_f = ~fit_hold & fit_move;
    wire [5:0]  from_d = ~fit_hold & ~fit_move;

    // fits with and without the quad's corner samples, a cycle ahead of the
    // merge. A corner is the slot's when written, taking the merge of a cycle
    // earlier from W, which the registered slot depths do not hold yet, else
    // the quad's plane at the corner; the fit with the corner samples takes
    // the quad's depth where the quad covers the corner
    wire [71:0] keep_corner;
    wire [71:0] write_corner;
    genvar corner;
    generate
        for (corner = 0; corner < 3; corner = corner + 1) begin : g_corner
            localparam PLANE_COPY = corner;
            localparam DEPTH_COPY = corner + 3;
            wire [23:0] w_depth_value = quad_depth[24*corner +: 24];
            wire [23:0] slot_value = slot_depth[24*corner +: 24];
            wire [23:0] w_plane_value = quad_corner[24*corner +: 24];
            wire [23:0] f_plane_value = f_corner[24*corner +: 24];
            wire [23:0] d_plane_value = d_corner[24*corner +: 24];
            wire [23:0] f_depth_value = f_depth[24*corner +: 24];
            wire [23:0] d_depth_value = d_depth[24*corner +: 24];
            wire        recent = quad_merge && quad_write[corner] && w_cover[corner];
            wire        from_slot = !recent && slot_written[corner];
            wire        unknown = !recent && !slot_written[corner];
            wire        covered = (from_w[DEPTH_COPY] && w_cover[corner]) || (from_f[DEPTH_COPY] && f_cover[corner])
                                  || (from_d[DEPTH_COPY] && d_cover[corner]);
            assign keep_corner[24*corner +: 24] = ({24{recent}} & w_depth_value) | ({24{from_slot}} & slot_value)
                                                  | ({24{unknown && from_w[PLANE_COPY]}} & w_plane_value)
                                                  | ({24{unknown && from_f[PLANE_COPY]}} & f_plane_value)
                                                  | ({24{unknown && from_d[PLANE_COPY]}} & d_plane_value);
            assign write_corner[24*corner +: 24] =
                ({24{(covered && from_w[DEPTH_COPY]) || (!covered && recent)}} & w_depth_value)
                | ({24{covered && from_f[DEPTH_COPY]}} & f_depth_value)
                | ({24{covered && from_d[DEPTH_COPY]}} & d_depth_value)
                | ({24{!covered && from_slot}} & slot_value)
                | ({24{!covered && unknown && from_w[PLANE_COPY]}} & w_plane_value)
                | ({24{!covered && unknown && from_f[PLANE_COPY]}} & f_plane_value)
                | ({24{!covered && unknown && from_d[PLANE_COPY]}} & d_plane_value);
        end
    endgenerate
    wire [23:0] keep_d0 = keep_corner[23:0];
    wire [23:0] keep_d7 = keep_corner[47:24];
    wire [23:0] keep_d56 = keep_corner[71:48];
    wire [23:0] write_d0 = write_corner[23:0];
    wire [23:0] write_d7 = write_corner[47:24];
    wire [23:0] write_d56 = write_corner[71:48];

    // the fits leave this cycle as carry-save pairs
    reg  [23:0] keep_base;
    reg  [62:0] keep_pair_x;
    reg  [62:0] keep_pair_y;
    reg  [23:0] write_base;
    reg  [62:0] write_pair_x;
    reg  [62:0] write_pair_y;
    always @(posedge clk) begin
        keep_base <= keep_d0;
        keep_pair_x <= fit_pair(keep_d0, keep_d7);
        keep_pair_y <= fit_pair(keep_d0, keep_d56);
        write_base <= write_d0;
        write_pair_x <= fit_pair(write_d0, write_d7);
        write_pair_y <= fit_pair(write_d0, write_d56);
    end

    // both fits again in the merge cycle, beside their first batch
    reg  [95:0] ahead_keep;
    reg  [95:0] ahead_write;
    always @(posedge clk) begin
        ahead_keep <= {pair_slope(keep_pair_y), pair_slope(keep_pair_x), ~keep_base[23], keep_base[22:0], 8'd0};
        ahead_write <= {pair_slope(write_pair_y), pair_slope(write_pair_x), ~write_base[23], write_base[22:0], 8'd0};
    end

    // fit selected by the registered corner write, for the start cycle
    wire [95:0] fit_next = ({{32{take_write[LANES+2]}}, {32{take_write[LANES+1]}}, {32{take_write[LANES]}}}
                            & ahead_write)
                           | ({{32{!take_write[LANES+2]}}, {32{!take_write[LANES+1]}}, {32{!take_write[LANES]}}}
                              & ahead_keep);

    // slot plane for the first batch of the old plane
    wire [95:0] slot_plane = {first_write[5] ? quad_plane[95:64] : open_plane[95:64],
                              first_write[4] ? quad_plane[63:32] : open_plane[63:32],
                              first_write[3] ? quad_plane[31:0] : open_plane[31:0]};

    // slopes of the slot plane a cycle later, beside the first batch made from
    // that plane, for the steps of the old plane's lanes
    reg  [63:0] old_slopes;
    always @(posedge clk) begin
        old_slopes <= slot_plane[95:32];
    end

    // samples written by the overflowing quad
    wire [3:0]  patch_write = spill_busy && loaded ? 4'd0 : quad_write;
    reg  [63:0] write_mask;
    integer k;
    always @(*) begin
        write_mask = 64'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (patch_write[k]) begin
                write_mask[{quad_pos[3:2], k[1], quad_pos[1:0], k[0]}] = 1'b1;
            end
        end
    end

    // plane steps. The old plane's lanes hold the raw value of the next batch,
    // loaded from the slot plane while idle, so they step from the batch after
    // theirs; the new plane's lanes hold the raw value of their own batch and
    // take the first step from the start cycle's fit. The row step back of the
    // new plane is registered in the start cycle, for the second batch
    wire [36:0] old_step;
    wire [36:0] new_step;
    generate
        if (LANES == 4) begin : g_step_half
            wire [36:0] old_dx4 = {{3{old_slopes[31]}}, old_slopes[31:0], 2'b00};
            wire [36:0] new_dx4 = {{3{fit_dzdx[31]}}, fit_dzdx, 2'b00};
            wire [36:0] next_dx4 = {{3{fit_next[63]}}, fit_next[63:32], 2'b00};
            reg  [36:0] old_back;
            reg  [36:0] new_back;
            always @(posedge clk) begin
                old_back <= prefix_add37({{5{old_slopes[63]}}, old_slopes[63:32]}, ~old_dx4, 1'b1);
                if (start) begin
                    new_back <= prefix_add37({{5{fit_next[95]}}, fit_next[95:64]}, ~next_dx4, 1'b1);
                end
            end
            assign old_step = (run[SHARED_RUN] && !step_odd[0]) ? old_back : old_dx4;
            assign new_step = start_copy[START_STEP] ? next_dx4 : (step_odd[1] ? new_back : new_dx4);
        end else if (LANES == 16) begin : g_step_two
            assign old_step = {{4{old_slopes[63]}}, old_slopes[63:32], 1'b0};
            assign new_step = start_copy[START_STEP] ? {{4{fit_next[95]}}, fit_next[95:64], 1'b0}
                                                    : {{4{fit_dzdy[31]}}, fit_dzdy, 1'b0};
        end else begin : g_step_row
            assign old_step = {{5{old_slopes[63]}}, old_slopes[63:32]};
            assign new_step = start_copy[START_STEP] ? {{5{fit_next[95]}}, fit_next[95:64]}
                                                    : {{5{fit_dzdy[31]}}, fit_dzdy};
        end
    endgenerate

    reg  [LANES-1:0]   fold_written;
    reg  [4:0]         fold_residual [0:LANES-1];
    reg                fold_valid;

    // lanes
    reg  [LANES-1:0]   lane_written;
    reg  [LANES-1:0]   lane_fits;
    reg  [4:0]         lane_residual [0:LANES-1];
    reg  [23:0]        lane_old_depth [0:LANES-1];
    reg  [23:0]        lane_new_plane [0:LANES-1];

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            localparam integer X0 = g % 8;
            localparam integer Y0 = g / 8;
            localparam [2:0] LANE_X = X0[2:0];
            localparam LANE_Y = (Y0 == 1);
            localparam [5:0] LANE_INDEX = g;

            // first batch of both fits and of the slot plane, one cycle ahead
            reg  [36:0] keep_value;
            reg  [36:0] write_value;
            reg  [36:0] slot_point;
            always @(posedge clk) begin
                keep_value <= pair_point(keep_base, keep_pair_x, keep_pair_y, LANE_X, LANE_Y);
                write_value <= pair_point(write_base, write_pair_x, write_pair_y, LANE_X, LANE_Y);
                slot_point <= plane_point(slot_plane, LANE_X, LANE_Y);
            end

            // old plane: rounded value of this batch and raw value of the next
            reg  [36:0] value_old;
            reg  [23:0] round_old;
            wire [36:0] old_value = run[g] ? value_old : slot_point;
            wire [23:0] old_rounded = round_clamp(old_value);
            always @(posedge clk) begin
                round_old <= old_rounded;
                value_old <= prefix_add37(old_value, old_step, 1'b0);
            end

            // new plane: raw value of this batch, the first batch from the fit
            // that the corner write selects
            reg  [36:0] value_new;
            wire [36:0] new_value = ({37{take_write[g]}} & write_value) | ({37{take_keep[g]}} & keep_value)
                                    | ({37{!start_copy[START_NEW+g]}} & value_new);
            always @(posedge clk) begin
                value_new <= prefix_add37(new_value, new_step, 1'b0);
            end

            // slot residual and written bit of this batch, read a batch ahead
            // and for the first batch while idle; the patch bit of the first
            // batch comes from W in its own cycle
            wire [5:0]  read_index = read_batch[3:0] * LANES[5:0] + LANE_INDEX;
            reg  [4:0]  residual_ahead;
            reg         written_ahead;
            reg         patched_ahead;
            always @(posedge clk) begin
                residual_ahead <= slot_residual[5*read_index +: 5];
                written_ahead <= slot_mask[read_index];
                patched_ahead <= write_mask[read_index];
            end
            wire        patch_first = quad_place[LANE_INDEX[2:1]] && quad_write[{LANE_INDEX[3], LANE_INDEX[0]}]
                                      && patch_enable;
            wire        patched = first ? patch_first : patched_ahead;
            wire [1:0]  patch_sample = {(LANES == 16) ? LANE_INDEX[3] : patch_upper[g], LANE_INDEX[0]};
            wire [23:0] patched_depth = quad_depth[24*patch_sample +: 24];

            // known depth: old plane plus residual, or the quad's depth
            wire [23:0] known_depth = patched ? patched_depth : round_old;
            wire [4:0]  known_residual = patched ? 5'd0 : residual_ahead;

            // r' = known + r - new plane. In range, the new plane is the raw
            // value's bits 31:8 less the tie to even, as one carry-save row
            // whose top bits are tested for 0 or -1 with no carry chain; the
            // row is made for both known depths and selected after. A clamped
            // plane (0 or the top depth) is tested on known + r alone
            wire [23:0] whole = new_value[31:8];
            wire        tie_odd = new_value[8] && (new_value[7:0] == 8'd0);
            wire        clamp_low = new_value[36];
            wire        clamp_high = !new_value[36] && (|new_value[35:32]);
            wire [25:0] term_a = {2'b00, round_old};
            wire [25:0] term_b = {{21{residual_ahead[4]}}, residual_ahead};
            wire [25:0] term_c = ~{2'b00, whole};
            wire [25:0] term_quad = {2'b00, patched_depth};
            wire [25:0] row_sum = patched ? (term_quad ^ term_c) : (term_a ^ term_b ^ term_c);
            wire [24:0] row_carry = patched ? (term_quad[24:0] & term_c[24:0])
                                            : ((term_a[24:0] & term_b[24:0]) | (term_a[24:0] & term_c[24:0])
                                               | (term_b[24:0] & term_c[24:0]));
            wire [4:0]  low_sum = {1'b0, row_sum[3:0]} + {1'b0, row_carry[2:0], 1'b0} + {3'd0, tie_odd, !tie_odd};
            wire        carry_four = low_sum[4];
            wire        fits_mid = sum_is_zero22(row_sum[25:4], row_carry[24:3], carry_four)
                                   || sum_is_ones22(row_sum[25:4], row_carry[24:3], carry_four);
            wire [4:0]  residual_mid = {row_sum[4] ^ row_carry[3] ^ carry_four, low_sum[3:0]};
            wire [6:0]  known_low = {2'b00, known_depth[4:0]} + {{2{known_residual[4]}}, known_residual};
            wire        fits_low = (known_depth[23:5] == 19'd0) && ($signed(known_low) < 7'sd16);
            wire        fits_high = (&known_depth[23:5]) && ($signed(known_low) >= 7'sd15);

            wire [23:0] new_rounded = round_clamp(new_value);

            always @(*) begin
                lane_new_plane[g] = new_rounded;
                lane_written[g] = written_ahead || patched;
                if (clamp_low) begin
                    lane_fits[g] = fits_low;
                    lane_residual[g] = known_low[4:0];
                end else if (clamp_high) begin
                    lane_fits[g] = fits_high;
                    lane_residual[g] = known_low[4:0] + 5'd1;
                end else begin
                    lane_fits[g] = fits_mid;
                    lane_residual[g] = residual_mid;
                end
                lane_old_depth[g] = lane_written[g]
                                    ? known_depth + {{19{known_residual[4]}}, known_residual}
                                    : clear_depth;
            end

            always @(posedge clk) begin
                fold_written[g] <= lane_written[g];
                fold_residual[g] <= lane_residual[g];
            end
        end
    endgenerate

    // residual image, written one batch a cycle; unwritten samples get zero
    // each sample has a constant lane and batch, so every write is a fixed slice.
    // the last batch reaches the slot straight from the lanes, so the load
    // happens in the last lane cycle
    reg  [319:0] new_residual;
    genvar sample;
    generate
        for (sample = 0; sample < 64; sample = sample + 1) begin : g_image
            localparam integer SAMPLE_LANE = sample % LANES;
            localparam integer SAMPLE_BATCH = sample / LANES;
            localparam [4:0] SAMPLE_BATCH_INDEX = SAMPLE_BATCH[4:0];
            wire [4:0] lane_value = lane_written[SAMPLE_LANE] ? lane_residual[SAMPLE_LANE] : 5'd0;
            always @(posedge clk) begin
                if (lanes_on && (batch == SAMPLE_BATCH_INDEX)) begin
                    new_residual[5*sample +: 5] <= lane_value;
                end
            end
            if (SAMPLE_BATCH == ROUNDS - 1) begin : g_last
                assign image_residual[5*sample +: 5] = lane_value;
            end else begin : g_held
                assign image_residual[5*sample +: 5] = new_residual[5*sample +: 5];
            end
        end
    endgenerate
    // range, folded one cycle after the lanes, over the lanes and the range
    // so far with every pair compared at once: a value is the minimum when it
    // is below every value before it and not above any after it
    localparam VALUES = LANES + 1;
    reg  [4:0]         rmin;
    reg  [4:0]         rmax;
    reg                fold_first;
    reg  [5*VALUES-1:0] low_value;
    reg  [5*VALUES-1:0] high_value;
    reg  [4:0]         rmin_next;
    reg  [4:0]         rmax_next;
    reg                low_first;
    reg                high_first;
    integer first_value;
    integer second_value;
    always @(*) begin
        for (first_value = 0; first_value < LANES; first_value = first_value + 1) begin
            low_value[5*first_value +: 5] = 5'd15;
            high_value[5*first_value +: 5] = 5'd16;
            if (fold_valid && fold_written[first_value]) begin
                low_value[5*first_value +: 5] = fold_residual[first_value];
                high_value[5*first_value +: 5] = fold_residual[first_value];
            end
        end
        low_value[5*LANES +: 5] = fold_first ? 5'd15 : rmin;
        high_value[5*LANES +: 5] = fold_first ? 5'd16 : rmax;
        rmin_next = 5'd0;
        rmax_next = 5'd0;
        for (first_value = 0; first_value < VALUES; first_value = first_value + 1) begin
            low_first = 1'b1;
            high_first = 1'b1;
            for (second_value = 0; second_value < VALUES; second_value = second_value + 1) begin
                if (second_value < first_value) begin
                    if ($signed(low_value[5*first_value +: 5]) >= $signed(low_value[5*second_value +: 5])) begin
                        low_first = 1'b0;
                    end
                    if ($signed(high_value[5*first_value +: 5]) <= $signed(high_value[5*second_value +: 5])) begin
                        high_first = 1'b0;
                    end
                end else if (second_value > first_value) begin
                    if ($signed(low_value[5*first_value +: 5]) > $signed(low_value[5*second_value +: 5])) begin
                        low_first = 1'b0;
                    end
                    if ($signed(high_value[5*first_value +: 5]) < $signed(high_value[5*second_value +: 5])) begin
                        high_first = 1'b0;
                    end
                end
            end
            if (low_first) begin
                rmin_next = rmin_next | low_value[5*first_value +: 5];
            end
            if (high_first) begin
                rmax_next = rmax_next | high_value[5*first_value +: 5];
            end
        end
    end

    assign new_rmin = rmin_next;
    assign new_rmax = rmax_next;

    // a batch that fits every written sample
    reg batch_fits;
    integer lane_third;
    always @(*) begin
        batch_fits = 1'b1;
        for (lane_third = 0; lane_third < LANES; lane_third = lane_third + 1) begin
            if (lane_written[lane_third] && !lane_fits[lane_third]) begin
                batch_fits = 1'b0;
            end
        end
    end

    // depths of the last batch, for a spill from the loaded slot
    reg  [24*LANES-1:0] last_depth;
    wire spill_held = spill_busy && loaded && (batch == LAST_BATCH);

    genvar spill_lane;
    generate
        for (spill_lane = 0; spill_lane < LANES; spill_lane = spill_lane + 1) begin : g_spill
            always @(posedge clk) begin
                if (last) begin
                    last_depth[24*spill_lane +: 24] <= lane_old_depth[spill_lane];
                end
                if (spill_busy) begin
                    spill_depth[24*spill_lane +: 24] <= spill_held ? last_depth[24*spill_lane +: 24]
                                                                   : lane_old_depth[spill_lane];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            spill_write <= 1'b0;
            spill_last <= 1'b0;
        end else begin
            spill_write <= spill_busy;
            spill_last <= spill_end;
        end
        spill_batch <= batch;
    end

    // control; the batch counter is zero whenever the lanes are idle
    always @(*) begin
        batch_next = batch;
        busy_next = busy;
        spill_busy_next = spill_busy;
        if (start) begin
            busy_next = 1'b1;
            batch_next = 5'd1;
        end else if (spill_start) begin
            spill_busy_next = 1'b1;
            batch_next = 5'd0;
        end else if (last) begin
            busy_next = 1'b0;
            batch_next = 5'd0;
        end else if (spill_end) begin
            spill_busy_next = 1'b0;
            batch_next = 5'd0;
        end else if (running) begin
            batch_next = batch + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            spill_busy <= 1'b0;
            batch <= 5'd0;
            last <= 1'b0;
            fold_valid <= 1'b0;
            fold_first <= 1'b0;
            first <= 1'b0;
            patch_enable <= 1'b1;
            load_ok <= 1'b0;
            fail_last <= 1'b0;
            loaded <= 1'b0;
        end else begin
            busy <= busy_next;
            spill_busy <= spill_busy_next;
            batch <= batch_next;
            last <= busy_next && (batch_next == LAST_BATCH);
            fold_valid <= lanes_on;
            fold_first <= start;
            first <= start_next || spill_start;
            patch_enable <= !(spill_busy_next && (last ? load_ok : loaded));
            fail_last <= last && !batch_fits;
            // read only in the last lane cycle, so left to run while idle
            load_ok <= (start || load_ok) && batch_fits;
            if (last) begin
                loaded <= load_ok;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            fit_base <= fit_next[31:0];
            fit_dzdx <= fit_next[63:32];
            fit_dzdy <= fit_next[95:64];
            new_mask <= write_mask | slot_mask;
        end
    end

    // corners of the new plane, taken on the way
    always @(posedge clk) begin
        if (lanes_on && (batch == 5'd0)) begin
            fit_corner[23:0] <= lane_new_plane[0];
        end
        if (lanes_on && (batch == BATCH_C7)) begin
            fit_corner[47:24] <= lane_new_plane[(7 % LANES)];
        end
        if (lanes_on && (batch == BATCH_C56)) begin
            fit_corner[71:48] <= lane_new_plane[(56 % LANES)];
        end
        if (lanes_on && (batch == BATCH_C63)) begin
            fit_corner[95:72] <= lane_new_plane[(63 % LANES)];
        end
    end

    // range accumulated over the batches
    always @(posedge clk) begin
        if (fold_valid) begin
            rmin <= rmin_next;
            rmax <= rmax_next;
        end
    end

endmodule
