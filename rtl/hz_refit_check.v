module hz_refit_check #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst,

    // control registers and their copies
    input  wire                start,
    input  wire                busy,
    input  wire                last,
    input  wire                first,
    input  wire                patch_enable,
    input  wire                spill_busy,
    input  wire                loaded,
    input  wire [4:0]          batch,
    input  wire                run_start,
    input  wire                run_active,
    input  wire [LANES-1:0]    take_write,
    input  wire [LANES-1:0]    take_keep,
    input  wire [LANES-1:0]    start_new,
    input  wire [LANES-1:0]    patch_upper,

    // planes of the lanes
    input  wire [37*LANES-1:0] write_value,
    input  wire [37*LANES-1:0] keep_value,
    input  wire [37*LANES-1:0] value_new,
    input  wire [24*LANES-1:0] round_old,

    // overflowing quad in W and the slot after the merge
    input  wire [3:0]          quad_pos,
    input  wire [3:0]          quad_place,
    input  wire [3:0]          quad_write,
    input  wire [95:0]         quad_depth,
    input  wire [319:0]        slot_residual,
    input  wire [63:0]         slot_mask,
    input  wire [23:0]         clear_depth,

    output reg                 load_ok,
    output reg                 fail_last,
    output reg  [LANES-1:0]    fold_written,
    output reg  [5*LANES-1:0]  fold_residual,
    output wire [319:0]        image_residual,
    output reg  [95:0]         fit_corner,
    output reg  [24*LANES-1:0] spill_depth
);

    localparam ROUNDS = 64 / LANES;
    localparam [4:0] LAST_BATCH = ROUNDS[4:0] - 5'd1;
    localparam CORNER_BATCH_7 = 7 / LANES;
    localparam CORNER_BATCH_56 = 56 / LANES;
    localparam CORNER_BATCH_63 = 63 / LANES;
    localparam [4:0] BATCH_C7 = CORNER_BATCH_7[4:0];
    localparam [4:0] BATCH_C56 = CORNER_BATCH_56[4:0];
    localparam [4:0] BATCH_C63 = CORNER_BATCH_63[4:0];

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

    wire        lanes_on = start || busy;
    wire [4:0]  read_batch = (run_start || run_active) ? batch + 5'd1 : 5'd0;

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

    // lanes
    reg  [LANES-1:0]   lane_written;
    reg  [LANES-1:0]   lane_fits;
    reg  [4:0]         lane_residual [0:LANES-1];
    reg  [23:0]        lane_old_depth [0:LANES-1];
    reg  [23:0]        lane_new_plane [0:LANES-1];

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            localparam [5:0] LANE_INDEX = g;
            wire [23:0] lane_round_old = round_old[24*g +: 24];

            // new plane: raw value of this batch, the first batch from the fit
            // that the corner write selects
            wire [36:0] new_value = ({37{take_write[g]}} & write_value[37*g +: 37])
                                    | ({37{take_keep[g]}} & keep_value[37*g +: 37])
                                    | ({37{!start_new[g]}} & value_new[37*g +: 37]);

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
            wire [23:0] known_depth = patched ? patched_depth : lane_round_old;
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
            wire [25:0] term_a = {2'b00, lane_round_old};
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
                fold_residual[5*g +: 5] <= lane_residual[g];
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

    // the last batch's verdict, and whether every batch so far fitted; the
    // latter is read only in the last lane cycle, so left to run while idle
    always @(posedge clk) begin
        if (rst) begin
            load_ok <= 1'b0;
            fail_last <= 1'b0;
        end else begin
            fail_last <= last && !batch_fits;
            load_ok <= (start || load_ok) && batch_fits;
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

endmodule
