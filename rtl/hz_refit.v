module hz_refit #(
    parameter LANES = 8
) (
    input  wire          clk,
    input  wire          rst,

    // cycle of the overflow, with the slot before the merge
    input  wire          start,
    input  wire [31:0]   old_base,
    input  wire [31:0]   old_dzdx,
    input  wire [31:0]   old_dzdy,
    input  wire [319:0]  old_residual,
    input  wire [63:0]   old_mask,
    input  wire [71:0]   old_corner,
    input  wire [71:0]   quad_corner,
    input  wire [3:0]    quad_pos,
    input  wire [3:0]    quad_write,
    input  wire [95:0]   quad_depth,
    input  wire [23:0]   clear_depth,

    output reg           busy,
    output reg  [31:0]   fit_base,
    output reg  [31:0]   fit_dzdx,
    output reg  [31:0]   fit_dzdy,
    output wire [95:0]   fit_corner,

    // result in the last cycle
    output wire          last,
    output wire          fit_ok,
    output wire [319:0]  new_residual,
    output wire [63:0]   new_mask,
    output wire [4:0]    new_rmin,
    output wire [4:0]    new_rmax,

    // after a failed fit, every depth again, one batch a cycle
    input  wire          spill_start,
    output reg           spill_busy,
    output wire          spill_last,
    output wire [4:0]    spill_batch,
    output wire [24*LANES-1:0] spill_depth
);

    localparam ROUNDS = (64 + LANES - 1) / LANES;
    localparam [4:0] LAST_BATCH = ROUNDS[4:0] - 5'd1;

    function [23:0] plane_depth;
        input [31:0] base;
        input [31:0] dzdx;
        input [31:0] dzdy;
        input [2:0]  x;
        input [2:0]  y;
        reg   [37:0] step_x;
        reg   [37:0] step_y;
        reg   [37:0] v;
        reg   [29:0] whole;
        reg          up;
        reg   [30:0] rounded;
        begin
            step_x = {{6{dzdx[31]}}, dzdx};
            step_y = {{6{dzdy[31]}}, dzdy};
            v = 38'h0080000000 + {{6{base[31]}}, base}
                + (x[0] ? step_x : 38'd0) + (x[1] ? {step_x[36:0], 1'b0} : 38'd0) + (x[2] ? {step_x[35:0], 2'b0} : 38'd0)
                + (y[0] ? step_y : 38'd0) + (y[1] ? {step_y[36:0], 1'b0} : 38'd0) + (y[2] ? {step_y[35:0], 2'b0} : 38'd0);
            whole = v[37:8];
            up = (v[7:0] > 8'd128) || ((v[7:0] == 8'd128) && whole[0]);
            rounded = {whole[29], whole} + {30'd0, up};
            if (rounded[30]) begin
                plane_depth = 24'd0;
            end else if (|rounded[29:24]) begin
                plane_depth = 24'hffffff;
            end else begin
                plane_depth = rounded[23:0];
            end
        end
    endfunction

    // fitted plane from corner depths 0, 7 and 56
    function [95:0] corner_fit;
        input [23:0] d0;
        input [23:0] d7;
        input [23:0] d56;
        reg   [31:0] base;
        reg   [39:0] dx;
        reg   [39:0] dy;
        reg   [31:0] px;
        reg   [31:0] py;
        begin
            base = ({8'd0, d0} - 32'h00800000) << 8;
            dx = {16'd0, d7} - {16'd0, d0};
            dy = {16'd0, d56} - {16'd0, d0};
            px = 32'(((dx << 13) + (dx << 10) + (dx << 7) + (dx << 4) + (dx << 1) + 40'd128) >> 8);
            py = 32'(((dy << 13) + (dy << 10) + (dy << 7) + (dy << 4) + (dy << 1) + 40'd128) >> 8);
            corner_fit = {py, px, base};
        end
    endfunction

    // tile sample of quad sample k
    function [5:0] quad_sample;
        input [3:0] pos;
        input [1:0] k;
        begin
            quad_sample = {pos[3:2], k[1], pos[1:0], k[0]};
        end
    endfunction

    reg  [4:0]    batch;
    reg  [3:0]    patch_pos;
    reg  [3:0]    patch_write;
    reg  [95:0]   patch_depth;
    reg  [63:0]   mask_after;
    reg  [23:0]   lane_depth [0:LANES-1];
    reg  [LANES-1:0] lane_written;
    reg  [319:0]  residual;
    reg  [4:0]    spill_count;
    reg  [4:0]    rmin;
    reg  [4:0]    rmax;
    reg           fail;

    // corner depths after the quad
    wire [23:0] old_c0 = old_corner[23:0] + {{19{old_residual[4]}}, old_residual[4:0]};
    wire [23:0] old_c7 = old_corner[47:24] + {{19{old_residual[39]}}, old_residual[39:35]};
    wire [23:0] old_c56 = old_corner[71:48] + {{19{old_residual[284]}}, old_residual[284:280]};
    wire [23:0] keep_d0 = old_mask[0] ? old_c0 : quad_corner[23:0];
    wire [23:0] keep_d7 = old_mask[7] ? old_c7 : quad_corner[47:24];
    wire [23:0] keep_d56 = old_mask[56] ? old_c56 : quad_corner[71:48];
    wire        cover_c0 = quad_pos == 4'd0;
    wire        cover_c7 = quad_pos == 4'd3;
    wire        cover_c56 = quad_pos == 4'd12;
    wire [23:0] write_d0 = cover_c0 ? quad_depth[23:0] : keep_d0;
    wire [23:0] write_d7 = cover_c7 ? quad_depth[47:24] : keep_d7;
    wire [23:0] write_d56 = cover_c56 ? quad_depth[71:48] : keep_d56;

    // both fits are made before the pass bits settle
    wire [95:0] fit_keep = corner_fit(keep_d0, keep_d7, keep_d56);
    wire [95:0] fit_write = corner_fit(write_d0, write_d7, write_d56);
    wire        corner_written = (cover_c0 && quad_write[0]) || (cover_c7 && quad_write[1]) || (cover_c56 && quad_write[2]);
    wire [95:0] fit_next = corner_written ? fit_write : fit_keep;

    assign fit_corner = {plane_depth(fit_base, fit_dzdx, fit_dzdy, 3'd7, 3'd7),
                         plane_depth(fit_base, fit_dzdx, fit_dzdy, 3'd0, 3'd7),
                         plane_depth(fit_base, fit_dzdx, fit_dzdy, 3'd7, 3'd0),
                         fit_base[31:8] + 24'h800000};

    // quad writes as a tile mask
    reg [63:0] write_mask;
    integer k;
    always @(*) begin
        write_mask = 64'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (quad_write[k]) begin
                write_mask[quad_sample(quad_pos, k[1:0])] = 1'b1;
            end
        end
    end

    // old depths of the next batch
    wire        held = busy || spill_busy;
    wire [4:0]  old_batch = spill_busy ? spill_count : (busy ? batch + 5'd1 : 5'd0);
    wire [3:0]  use_pos = held ? patch_pos : quad_pos;
    wire [3:0]  use_write = held ? patch_write : quad_write;
    wire [95:0] use_depth = held ? patch_depth : quad_depth;
    wire        old_load = start || (busy && ({27'd0, batch} + 32'd1 < ROUNDS));

    reg [23:0]      old_depth [0:LANES-1];
    reg [LANES-1:0] old_written;
    reg [LANES-1:0] old_inside;
    integer lane;
    integer s;
    reg [9:0]  index_wide;
    reg [5:0]  index;
    reg        patched;
    reg [23:0] patched_depth;
    reg [4:0]  old_r;
    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            index_wide = {5'd0, old_batch} * LANES[9:0] + lane[9:0];
            index = index_wide[5:0];
            old_inside[lane] = index_wide < 10'd64;
            patched = 1'b0;
            patched_depth = 24'd0;
            for (s = 0; s < 4; s = s + 1) begin
                if (use_write[s] && (quad_sample(use_pos, s[1:0]) == index)) begin
                    patched = 1'b1;
                    patched_depth = use_depth[24*s +: 24];
                end
            end
            old_r = old_residual[5*index +: 5];
            old_written[lane] = old_mask[index] || patched;
            if (patched) begin
                old_depth[lane] = patched_depth;
            end else if (old_mask[index]) begin
                old_depth[lane] = plane_depth(old_base, old_dzdx, old_dzdy, index[2:0], index[5:3])
                                  + {{19{old_r[4]}}, old_r};
            end else begin
                old_depth[lane] = clear_depth;
            end
        end
    end

    // re-encode against the fitted plane
    reg [319:0] residual_next;
    reg [4:0]   rmin_next;
    reg [4:0]   rmax_next;
    reg         fail_next;
    reg [5:0]   new_index;
    reg [25:0]  difference;
    reg         fits;
    reg [4:0]   lane_min [0:LANES-1];
    reg [4:0]   lane_max [0:LANES-1];
    integer step;
    integer pair;
    always @(*) begin
        residual_next = residual;
        fail_next = fail;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            new_index = batch[4:0] * LANES[5:0] + lane[5:0];
            difference = {2'b00, lane_depth[lane]}
                         - {2'b00, plane_depth(fit_base, fit_dzdx, fit_dzdy, new_index[2:0], new_index[5:3])};
            fits = ($signed(difference) >= -26'sd16) && ($signed(difference) <= 26'sd15);
            lane_min[lane] = 5'd15;
            lane_max[lane] = 5'd16;
            if (busy && lane_written[lane]) begin
                residual_next[5*new_index +: 5] = difference[4:0];
                lane_min[lane] = difference[4:0];
                lane_max[lane] = difference[4:0];
                if (!fits) begin
                    fail_next = 1'b1;
                end
            end
        end

        // lane minimum and maximum as a tree
        for (step = 1; step < LANES; step = step * 2) begin
            for (pair = 0; pair + step < LANES; pair = pair + 2 * step) begin
                if ($signed(lane_min[pair + step]) < $signed(lane_min[pair])) begin
                    lane_min[pair] = lane_min[pair + step];
                end
                if ($signed(lane_max[pair + step]) > $signed(lane_max[pair])) begin
                    lane_max[pair] = lane_max[pair + step];
                end
            end
        end
        rmin_next = ($signed(lane_min[0]) < $signed(rmin)) ? lane_min[0] : rmin;
        rmax_next = ($signed(lane_max[0]) > $signed(rmax)) ? lane_max[0] : rmax;
    end

    assign last = busy && (batch == LAST_BATCH);
    assign fit_ok = !fail_next;
    assign new_residual = residual_next;
    assign new_mask = mask_after;
    assign new_rmin = rmin_next;
    assign new_rmax = rmax_next;
    assign spill_last = spill_busy && (spill_count == LAST_BATCH);
    assign spill_batch = spill_count;

    genvar spill_lane;
    generate
        for (spill_lane = 0; spill_lane < LANES; spill_lane = spill_lane + 1) begin : g_spill
            assign spill_depth[24*spill_lane +: 24] = old_depth[spill_lane];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            spill_busy <= 1'b0;
            spill_count <= 5'd0;
        end else if (spill_start) begin
            spill_busy <= 1'b1;
            spill_count <= 5'd0;
        end else if (spill_last) begin
            spill_busy <= 1'b0;
        end else if (spill_busy) begin
            spill_count <= spill_count + 5'd1;
        end
    end

    // control
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            batch <= 5'd0;
        end else if (start) begin
            busy <= 1'b1;
            batch <= 5'd0;
        end else if (last) begin
            busy <= 1'b0;
        end else if (busy) begin
            batch <= batch + 5'd1;
        end
    end

    // start state
    always @(posedge clk) begin
        if (start) begin
            fit_base <= fit_next[31:0];
            fit_dzdx <= fit_next[63:32];
            fit_dzdy <= fit_next[95:64];
            patch_pos <= quad_pos;
            patch_write <= quad_write;
            patch_depth <= quad_depth;
            mask_after <= old_mask | write_mask;
        end
    end

    // lane registers and accumulators
    integer load_lane;
    always @(posedge clk) begin
        if (old_load) begin
            for (load_lane = 0; load_lane < LANES; load_lane = load_lane + 1) begin
                lane_depth[load_lane] <= old_depth[load_lane];
                lane_written[load_lane] <= old_written[load_lane] && old_inside[load_lane];
            end
        end
        if (start) begin
            residual <= 320'd0;
            rmin <= 5'd15;
            rmax <= 5'd16;
            fail <= 1'b0;
        end else if (busy) begin
            residual <= residual_next;
            rmin <= rmin_next;
            rmax <= rmax_next;
            fail <= fail_next;
        end
    end

endmodule
