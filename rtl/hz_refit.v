module hz_refit #(
    parameter LANES = 8
) (
    input  wire          clk,
    input  wire          rst,

    // cycle of the overflow: corners before the quad's writes
    input  wire          start,
    input  wire [71:0]   old_corner,
    input  wire [14:0]   old_corner_residual,
    input  wire [2:0]    old_corner_written,
    input  wire [71:0]   quad_corner,
    input  wire [3:0]    quad_pos,
    input  wire [3:0]    quad_write,
    input  wire [95:0]   quad_depth,

    // slot after the merge, stable while the lanes run
    input  wire [31:0]   slot_base,
    input  wire [31:0]   slot_dzdx,
    input  wire [31:0]   slot_dzdy,
    input  wire [319:0]  slot_residual,
    input  wire [63:0]   slot_mask,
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

    // lanes handle samples LANES*batch + lane; LANES is 4, 8 or 16
    localparam ROUNDS = 64 / LANES;
    localparam [4:0] LAST_BATCH = ROUNDS[4:0] - 5'd1;
    localparam CORNER_BATCH_7 = 7 / LANES;
    localparam CORNER_BATCH_56 = 56 / LANES;
    localparam [4:0] BATCH_C7 = CORNER_BATCH_7[4:0];
    localparam [4:0] BATCH_C56 = CORNER_BATCH_56[4:0];
    localparam [36:0] OLD_OFFSET = 37'h0080000080;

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

    // small multiples of a slope
    function [36:0] times;
        input [31:0] slope;
        input [2:0]  factor;
        reg   [36:0] wide;
        begin
            wide = {{5{slope[31]}}, slope};
            times = (factor[0] ? wide : 37'd0)
                    + (factor[1] ? {wide[35:0], 1'b0} : 37'd0)
                    + (factor[2] ? {wide[34:0], 2'b0} : 37'd0);
        end
    endfunction

    // plane from corner depths 0, 7 and 56
    function [95:0] corner_fit;
        input [23:0] d0;
        input [23:0] d7;
        input [23:0] d56;
        reg   [39:0] dx;
        reg   [39:0] dy;
        reg   [31:0] px;
        reg   [31:0] py;
        begin
            dx = {16'd0, d7} - {16'd0, d0};
            dy = {16'd0, d56} - {16'd0, d0};
            px = 32'(((dx << 13) + (dx << 10) + (dx << 7) + (dx << 4) + (dx << 1) + 40'd128) >> 8);
            py = 32'(((dy << 13) + (dy << 10) + (dy << 7) + (dy << 4) + (dy << 1) + 40'd128) >> 8);
            corner_fit = {py, px, ~d0[23], d0[22:0], 8'd0};
        end
    endfunction

    // corner depths after the quad
    wire [23:0] old_d0 = old_corner[23:0] + {{19{old_corner_residual[4]}}, old_corner_residual[4:0]};
    wire [23:0] old_d7 = old_corner[47:24] + {{19{old_corner_residual[9]}}, old_corner_residual[9:5]};
    wire [23:0] old_d56 = old_corner[71:48] + {{19{old_corner_residual[14]}}, old_corner_residual[14:10]};
    wire [23:0] keep_d0 = old_corner_written[0] ? old_d0 : quad_corner[23:0];
    wire [23:0] keep_d7 = old_corner_written[1] ? old_d7 : quad_corner[47:24];
    wire [23:0] keep_d56 = old_corner_written[2] ? old_d56 : quad_corner[71:48];
    wire        cover_c0 = quad_pos == 4'd0;
    wire        cover_c7 = quad_pos == 4'd3;
    wire        cover_c56 = quad_pos == 4'd12;
    wire [23:0] write_d0 = cover_c0 ? quad_depth[23:0] : keep_d0;
    wire [23:0] write_d7 = cover_c7 ? quad_depth[47:24] : keep_d7;
    wire [23:0] write_d56 = cover_c56 ? quad_depth[71:48] : keep_d56;

    // both fits are made before the pass bits settle
    wire [95:0] fit_keep = corner_fit(keep_d0, keep_d7, keep_d56);
    wire [95:0] fit_write = corner_fit(write_d0, write_d7, write_d56);
    wire        corner_written = (cover_c0 && quad_write[0]) || (cover_c7 && quad_write[1])
                                 || (cover_c56 && quad_write[2]);
    wire [95:0] fit_next = corner_written ? fit_write : fit_keep;

    reg  [4:0]    batch;
    reg  [3:0]    patch_pos;
    reg  [3:0]    patch_write;
    reg  [95:0]   patch_depth;
    reg  [63:0]   mask_after;
    reg  [319:0]  residual;
    reg  [4:0]    rmin;
    reg  [4:0]    rmax;
    reg           fail;
    reg  [36:0]   row_old;
    reg  [36:0]   row_new;
    reg  [71:0]   corner_low;

    wire          running = busy || spill_busy;
    wire          first = batch == 5'd0;

    // row values of the batch: old plane plus offset, new plane plus 128
    wire [36:0] base_wide = {{5{slot_base[31]}}, slot_base};
    wire [36:0] old_row = first ? base_wide + OLD_OFFSET : row_old;
    wire [36:0] new_row = first ? {5'd0, ~fit_base[31], fit_base[30:8], 8'h80} : row_new;

    // row step to the next batch
    wire [36:0] old_step_y = times(slot_dzdy, LANES == 16 ? 3'd2 : 3'd1);
    wire [36:0] new_step_y = times(fit_dzdy, LANES == 16 ? 3'd2 : 3'd1);
    wire [36:0] old_step;
    wire [36:0] new_step;
    generate
        if (LANES == 4) begin : g_step_half
            wire [36:0] old_step_x = times(slot_dzdx, 3'd4);
            wire [36:0] new_step_x = times(fit_dzdx, 3'd4);
            assign old_step = batch[0] ? old_step_y - old_step_x : old_step_x;
            assign new_step = batch[0] ? new_step_y - new_step_x : new_step_x;
        end else begin : g_step_row
            assign old_step = old_step_y;
            assign new_step = new_step_y;
        end
    endgenerate

    // lanes
    reg  [LANES-1:0]   lane_written;
    reg  [LANES-1:0]   lane_fits;
    reg  [4:0]         lane_residual [0:LANES-1];
    reg  [23:0]        lane_old_depth [0:LANES-1];
    reg  [23:0]        lane_new_plane [0:LANES-1];
    reg  [36:0]        lane_old_w;
    reg  [36:0]        lane_new_w;
    reg  [23:0]        old_plane;
    reg  [23:0]        known_depth;
    reg  [4:0]         known_residual;
    reg  [25:0]        difference;
    reg  [5:0]         index;
    reg                patched;
    reg  [23:0]        patched_depth;
    integer lane;
    integer s;
    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            index = batch[3:0] * LANES[5:0] + lane[5:0];
            lane_old_w = old_row + times(slot_dzdx, lane[2:0]) + times(slot_dzdy, {2'd0, lane[3]});
            lane_new_w = new_row + times(fit_dzdx, lane[2:0]) + times(fit_dzdy, {2'd0, lane[3]});
            old_plane = round_clamp(lane_old_w);
            lane_new_plane[lane] = round_clamp(lane_new_w);
            patched = 1'b0;
            patched_depth = 24'd0;
            for (s = 0; s < 4; s = s + 1) begin
                if (patch_write[s] && ({patch_pos[3:2], s[1], patch_pos[1:0], s[0]} == index)) begin
                    patched = 1'b1;
                    patched_depth = patch_depth[24*s +: 24];
                end
            end
            known_depth = patched ? patched_depth : old_plane;
            known_residual = patched ? 5'd0 : slot_residual[5*index +: 5];
            difference = {2'b00, known_depth} + {{21{known_residual[4]}}, known_residual}
                          - {2'b00, lane_new_plane[lane]};
            lane_written[lane] = slot_mask[index] || patched;
            lane_fits[lane] = ($signed(difference) >= -26'sd16) && ($signed(difference) <= 26'sd15);
            lane_residual[lane] = difference[4:0];
            lane_old_depth[lane] = lane_written[lane]
                                   ? known_depth + {{19{known_residual[4]}}, known_residual}
                                   : clear_depth;
        end
    end

    // residual image, range and fit check
    reg [319:0] residual_next;
    reg [4:0]   rmin_next;
    reg [4:0]   rmax_next;
    reg         fail_next;
    reg [4:0]   lane_min [0:LANES-1];
    reg [4:0]   lane_max [0:LANES-1];
    reg [5:0]   new_index;
    integer step;
    integer pair;
    always @(*) begin
        residual_next = residual;
        fail_next = fail;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            new_index = batch[3:0] * LANES[5:0] + lane[5:0];
            lane_min[lane] = 5'd15;
            lane_max[lane] = 5'd16;
            if (lane_written[lane]) begin
                residual_next[5*new_index +: 5] = lane_residual[lane];
                lane_min[lane] = lane_residual[lane];
                lane_max[lane] = lane_residual[lane];
                if (!lane_fits[lane]) begin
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
    assign spill_last = spill_busy && (batch == LAST_BATCH);
    assign spill_batch = batch;

    // corners of the new plane: 0, 7 and 56 taken on the way, 63 in the last batch
    assign fit_corner = {lane_new_plane[(63 % LANES)], corner_low};

    genvar spill_lane;
    generate
        for (spill_lane = 0; spill_lane < LANES; spill_lane = spill_lane + 1) begin : g_spill
            assign spill_depth[24*spill_lane +: 24] = lane_old_depth[spill_lane];
        end
    endgenerate

    // control
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            spill_busy <= 1'b0;
            batch <= 5'd0;
        end else if (start) begin
            busy <= 1'b1;
            batch <= 5'd0;
        end else if (spill_start) begin
            spill_busy <= 1'b1;
            batch <= 5'd0;
        end else if (last) begin
            busy <= 1'b0;
            batch <= 5'd0;
        end else if (spill_last) begin
            spill_busy <= 1'b0;
            batch <= 5'd0;
        end else if (running) begin
            batch <= batch + 5'd1;
        end
    end

    // row accumulators
    always @(posedge clk) begin
        if (running) begin
            row_old <= old_row + old_step;
            row_new <= new_row + new_step;
        end
    end

    // start state
    reg [63:0] write_mask;
    integer k;
    always @(*) begin
        write_mask = 64'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (quad_write[k]) begin
                write_mask[{quad_pos[3:2], k[1], quad_pos[1:0], k[0]}] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            fit_base <= fit_next[31:0];
            fit_dzdx <= fit_next[63:32];
            fit_dzdy <= fit_next[95:64];
            patch_pos <= quad_pos;
            patch_write <= quad_write;
            patch_depth <= quad_depth;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            mask_after <= write_mask;
        end else if (busy && first) begin
            mask_after <= mask_after | slot_mask;
        end
    end

    // corner capture
    always @(posedge clk) begin
        if (busy && (batch == 5'd0)) begin
            corner_low[23:0] <= lane_new_plane[0];
        end
        if (busy && (batch == BATCH_C7)) begin
            corner_low[47:24] <= lane_new_plane[(7 % LANES)];
        end
        if (busy && (batch == BATCH_C56)) begin
            corner_low[71:48] <= lane_new_plane[(56 % LANES)];
        end
    end

    // accumulated result
    always @(posedge clk) begin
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
