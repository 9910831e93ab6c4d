module hz_refit_fit (
    input  wire        clk,

    // quad of the fit, one-hot by copies: 0 to 2 select corner planes, 3 to
    // 5 corner depths
    input  wire [5:0]  fit_hold,
    input  wire        fit_enable,
    input  wire        fit_move_open,
    input  wire        fit_move_ready,
    input  wire [71:0] f_corner,
    input  wire [71:0] f_depth,
    input  wire [2:0]  f_cover,
    input  wire [71:0] d_corner,
    input  wire [71:0] d_depth,
    input  wire [2:0]  d_cover,
    input  wire [2:0]  w_cover,

    // W and the registered slot corners
    input  wire        quad_merge,
    input  wire [2:0]  quad_write,
    input  wire [71:0] quad_depth,
    input  wire [71:0] quad_corner,
    input  wire [71:0] slot_depth,
    input  wire [2:0]  slot_written,

    // fits without and with the quad's corner samples
    output reg  [23:0] keep_base,
    output reg  [62:0] keep_pair_x,
    output reg  [62:0] keep_pair_y,
    output reg  [23:0] write_base,
    output reg  [62:0] write_pair_x,
    output reg  [62:0] write_pair_y
);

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

    function carry_out8;
        input [7:0] a;
        input [7:0] b;
        integer bit_index;
        begin
            carry_out8 = 1'b0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                carry_out8 = (a[bit_index] & b[bit_index]) | ((a[bit_index] ^ b[bit_index]) & carry_out8);
            end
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

    wire [5:0]  fit_move = {6{fit_move_open || (fit_move_ready && fit_enable)}};
    wire [5:0]  from_w = fit_hold;
    wire [5:0]  from_f = ~fit_hold & fit_move;
    wire [5:0]  from_d = ~fit_hold & ~fit_move;

    // a corner is the slot's when written, taking the merge of a cycle
    // earlier from W, which the registered slot depths do not hold yet, else
    // the quad's plane at the corner; the fit with the corner samples takes
    // the quad's depth where the quad covers the corner. The late selects
    // (the merge in W, the cover) come last
    wire [71:0] keep_corner;
    wire [71:0] write_corner;
    genvar corner;
    generate
        for (corner = 0; corner < 3; corner = corner + 1) begin : g_corner
            localparam PLANE_COPY = corner;
            localparam DEPTH_COPY = corner + 3;
            wire [23:0] w_depth_value = quad_depth[24*corner +: 24];
            wire [23:0] slot_value = slot_depth[24*corner +: 24];
            wire [23:0] plane_value = ({24{from_w[PLANE_COPY]}} & quad_corner[24*corner +: 24])
                                      | ({24{from_f[PLANE_COPY]}} & f_corner[24*corner +: 24])
                                      | ({24{from_d[PLANE_COPY]}} & d_corner[24*corner +: 24]);
            wire [23:0] depth_value = ({24{from_w[DEPTH_COPY]}} & w_depth_value)
                                      | ({24{from_f[DEPTH_COPY]}} & f_depth[24*corner +: 24])
                                      | ({24{from_d[DEPTH_COPY]}} & d_depth[24*corner +: 24]);
            wire [23:0] known_value = slot_written[corner] ? slot_value : plane_value;
            wire        recent = quad_merge && quad_write[corner] && w_cover[corner];
            wire        covered = (from_w[DEPTH_COPY] && w_cover[corner]) || (from_f[DEPTH_COPY] && f_cover[corner])
                                  || (from_d[DEPTH_COPY] && d_cover[corner]);
            assign keep_corner[24*corner +: 24] = recent ? w_depth_value : known_value;
            assign write_corner[24*corner +: 24] = covered ? depth_value : keep_corner[24*corner +: 24];
        end
    endgenerate

    // the fits leave this cycle as carry-save pairs
    always @(posedge clk) begin
        keep_base <= keep_corner[23:0];
        keep_pair_x <= fit_pair(keep_corner[23:0], keep_corner[47:24]);
        keep_pair_y <= fit_pair(keep_corner[23:0], keep_corner[71:48]);
        write_base <= write_corner[23:0];
        write_pair_x <= fit_pair(write_corner[23:0], write_corner[47:24]);
        write_pair_y <= fit_pair(write_corner[23:0], write_corner[71:48]);
    end

endmodule
