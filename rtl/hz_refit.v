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
    output wire [31:0]   fit_base,
    output wire [31:0]   fit_dzdx,
    output wire [31:0]   fit_dzdy,
    output wire [95:0]   fit_corner,

    // lanes end in the last cycle, which loads the slot when every earlier
    // batch fitted; range and the last batch's verdict follow a cycle later
    output reg           last,
    output wire          load_ok,
    output wire          fail_last,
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
    output wire [24*LANES-1:0] spill_depth
);

    // lanes handle samples LANES*batch + lane; LANES is 4, 8 or 16
    localparam ROUNDS = 64 / LANES;
    localparam [4:0] LAST_BATCH = ROUNDS[4:0] - 5'd1;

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

    // parallel-prefix (Kogge-Stone) sum of two 24-bit words and a carry in
    function [23:0] prefix_add24;
        input [23:0] a;
        input [23:0] b;
        input        carry;
        reg   [23:0] g;
        reg   [23:0] p;
        reg   [23:0] h;
        reg   [23:0] t;
        integer level;
        integer bit_index;
        begin
            g = a & b;
            p = a ^ b;
            g[0] = g[0] | (p[0] & carry);
            h = g;
            t = p;
            for (level = 1; level < 24; level = level * 2) begin
                for (bit_index = 23; bit_index >= level; bit_index = bit_index - 1) begin
                    h[bit_index] = h[bit_index] | (t[bit_index] & h[bit_index - level]);
                    t[bit_index] = t[bit_index] & t[bit_index - level];
                end
            end
            prefix_add24 = p ^ {h[22:0], carry};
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
    reg           fold_valid;
    reg           fold_first;
    wire          spill_end = spill_busy && (batch == LAST_BATCH);

    // in the cycle after a load the slot holds the new plane's residuals while
    // the slot corners still hold the old plane's, so the new plane's corners
    // are taken from the fit
    reg plane_settle;
    (* keep *) always @(posedge clk) begin
        plane_settle <= !rst && last && load_ok;
    end
    wire [71:0] slot_corner = plane_settle ? fit_corner[71:0] : open_corner;

    // slot corner depths, two cycles ahead of the merge
    wire [23:0] corner_d0 = first_write[0] ? quad_corner[23:0] : slot_corner[23:0];
    wire [23:0] corner_d7 = first_write[1] ? quad_corner[47:24] : slot_corner[47:24];
    wire [23:0] corner_d56 = first_write[2] ? quad_corner[71:48] : slot_corner[71:48];
    wire [23:0] old_d0 = prefix_add24(corner_d0, {{19{corner_residual[4]}}, corner_residual[4:0]}, 1'b0);
    wire [23:0] old_d7 = prefix_add24(corner_d7, {{19{corner_residual[9]}}, corner_residual[9:5]}, 1'b0);
    wire [23:0] old_d56 = prefix_add24(corner_d56, {{19{corner_residual[14]}}, corner_residual[14:10]}, 1'b0);
    reg  [71:0] slot_depth;
    reg  [2:0]  slot_written;
    always @(posedge clk) begin
        slot_depth <= {old_d56, old_d7, old_d0};
        slot_written <= corner_written;
    end

    // fits with and without the quad's corner samples, a cycle ahead of the
    // merge, then again in the merge cycle beside their first batch
    wire [23:0] keep_base;
    wire [62:0] keep_pair_x;
    wire [62:0] keep_pair_y;
    wire [23:0] write_base;
    wire [62:0] write_pair_x;
    wire [62:0] write_pair_y;
    wire [95:8] ahead_keep;
    wire [95:8] ahead_write;
    wire [37*LANES-1:0] keep_value;
    wire [37*LANES-1:0] write_value;

    hz_refit_fit u_fit (
        .clk            (clk),
        .fit_hold       (fit_hold),
        .fit_enable     (fit_enable),
        .fit_move_open  (fit_move_open),
        .fit_move_ready (fit_move_ready),
        .f_corner       (f_corner),
        .f_depth        (f_depth),
        .f_cover        (f_cover),
        .d_corner       (d_corner),
        .d_depth        (d_depth),
        .d_cover        (d_cover),
        .w_cover        (w_cover),
        .quad_merge     (quad_merge),
        .quad_write     (quad_write[2:0]),
        .quad_depth     (quad_depth[71:0]),
        .quad_corner    (quad_corner),
        .slot_depth     (slot_depth),
        .slot_written   (slot_written),
        .keep_base      (keep_base),
        .keep_pair_x    (keep_pair_x),
        .keep_pair_y    (keep_pair_y),
        .write_base     (write_base),
        .write_pair_x   (write_pair_x),
        .write_pair_y   (write_pair_y)
    );

    hz_refit_ahead #(
        .LANES(LANES)
    ) u_keep_ahead (
        .clk         (clk),
        .base        (keep_base),
        .pair_x      (keep_pair_x),
        .pair_y      (keep_pair_y),
        .ahead       (ahead_keep),
        .first_value (keep_value)
    );

    hz_refit_ahead #(
        .LANES(LANES)
    ) u_write_ahead (
        .clk         (clk),
        .base        (write_base),
        .pair_x      (write_pair_x),
        .pair_y      (write_pair_y),
        .ahead       (ahead_write),
        .first_value (write_value)
    );

    // slot plane at the lanes' first samples, one cycle ahead, and its slopes
    wire [37*LANES-1:0] slot_point;
    wire [63:0]         old_slopes;
    hz_refit_point #(
        .LANES(LANES)
    ) u_point (
        .clk         (clk),
        .plane_write (first_write[5:3]),
        .open_plane  (open_plane),
        .quad_plane  (quad_plane),
        .old_slopes  (old_slopes),
        .slot_point  (slot_point)
    );

    // old and new planes stepped batch by batch, and the fit fields for the
    // start cycle
    wire [37*LANES-1:0] value_new;
    wire [24*LANES-1:0] round_old;
    hz_refit_lanes #(
        .LANES(LANES)
    ) u_lanes (
        .clk         (clk),
        .start       (start),
        .start_step  (start_copy[START_STEP]),
        .run_start   (start_copy[SHARED_RUN]),
        .run_active  (active_copy[SHARED_RUN]),
        .step_odd    (step_odd),
        .take_write  (take_write[LANES+2:LANES]),
        .ahead_write (ahead_write),
        .ahead_keep  (ahead_keep),
        .old_slopes  (old_slopes),
        .lane_start  (start_copy[LANES-1:0]),
        .lane_active (active_copy[LANES-1:0]),
        .slot_point  (slot_point),
        .lane_write  (take_write[LANES-1:0]),
        .lane_keep   (take_keep),
        .lane_new    (start_copy[START_NEW+LANES-1:START_NEW]),
        .write_value (write_value),
        .keep_value  (keep_value),
        .fit_base    (fit_base),
        .fit_dzdx    (fit_dzdx),
        .fit_dzdy    (fit_dzdy),
        .old_rounded (round_old),
        .new_raw     (value_new)
    );

    // fit check of every lane, residual image, verdicts and spill depths
    wire [LANES-1:0]   fold_written;
    wire [5*LANES-1:0] fold_residual;
    hz_refit_check #(
        .LANES(LANES)
    ) u_check (
        .clk            (clk),
        .rst            (rst),
        .start          (start),
        .busy           (busy),
        .last           (last),
        .first          (first),
        .patch_enable   (patch_enable),
        .spill_busy     (spill_busy),
        .loaded         (loaded),
        .batch          (batch),
        .run_start      (start_copy[SHARED_RUN]),
        .run_active     (active_copy[SHARED_RUN]),
        .take_write     (take_write[LANES-1:0]),
        .take_keep      (take_keep),
        .start_new      (start_copy[START_NEW+LANES-1:START_NEW]),
        .patch_upper    (patch_upper),
        .write_value    (write_value),
        .keep_value     (keep_value),
        .value_new      (value_new),
        .round_old      (round_old),
        .quad_pos       (quad_pos),
        .quad_place     (quad_place),
        .quad_write     (quad_write),
        .quad_depth     (quad_depth),
        .slot_residual  (slot_residual),
        .slot_mask      (slot_mask),
        .clear_depth    (clear_depth),
        .load_ok        (load_ok),
        .fail_last      (fail_last),
        .fold_written   (fold_written),
        .fold_residual  (fold_residual),
        .image_residual (image_residual),
        .fit_corner     (fit_corner),
        .spill_depth    (spill_depth)
    );

    hz_refit_range #(
        .LANES(LANES)
    ) u_range (
        .clk           (clk),
        .fold_valid    (fold_valid),
        .fold_first    (fold_first),
        .fold_written  (fold_written),
        .fold_residual (fold_residual),
        .new_rmin      (new_rmin),
        .new_rmax      (new_rmax)
    );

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

    always @(posedge clk) begin
        if (start) begin
            new_mask <= write_mask | slot_mask;
        end
    end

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
            if (last) begin
                loaded <= load_ok;
            end
        end
    end

endmodule
