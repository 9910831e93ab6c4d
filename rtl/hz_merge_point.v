module hz_merge_point (
    input  wire         clk,

    // plane sources, and the one-hot choice of source and the position for the next cycle
    input  wire [95:0]  open_plane,
    input  wire [95:0]  fit_plane,
    input  wire [95:0]  writer_plane,
    input  wire [95:0]  next_plane,
    input  wire [95:0]  d_plane,
    input  wire [95:0]  f_plane,
    input  wire [95:0]  e_plane,
    input  wire [6:0]   coming_source,
    input  wire [3:0]   coming_pos,
    output wire [6:0]   source_first,

    // point writes into F and D, and the move of F into D
    input  wire         f_load,
    input  wire         d_load,
    input  wire         d_move,

    output reg  [36:0]  f_point,
    output reg          f_point_carry,
    output reg  [36:0]  f_point_below,
    output reg          f_point_below_carry,
    output reg  [31:0]  f_dzdx,
    output reg  [36:0]  d_point,
    output reg          d_point_carry,
    output reg  [36:0]  d_point_below,
    output reg          d_point_below_carry,
    output reg  [31:0]  d_dzdx
);

    // parallel-prefix (Kogge-Stone) sum of two 37-bit words and a carry in
    function [36:0] prefix_add37;
        input [36:0] a;
        input [36:0] b;
        input        carry;
        reg   [36:0] g;
        reg   [36:0] p;
        reg   [36:0] h;
        reg   [36:0] t;
        integer level;
        integer bit_index;
        begin
            g = a & b;
            p = a ^ b;
            g[0] = g[0] | (p[0] & carry);
            h = g;
            t = p;
            for (level = 1; level < 37; level = level * 2) begin
                for (bit_index = 36; bit_index >= level; bit_index = bit_index - 1) begin
                    h[bit_index] = h[bit_index] | (t[bit_index] & h[bit_index - level]);
                    t[bit_index] = t[bit_index] & t[bit_index - level];
                end
            end
            prefix_add37 = p ^ {h[35:0], carry};
        end
    endfunction

    // carry-save row: sum and carry of three words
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

    // plane plus 2^31 at samples 0 and 2 of the quad, from the slope terms that the
    // position selects; each point is a 32-bit sum, its carry out and the top five
    // bits, and the difference adds the carry, so no carry chain crosses bit 31 here
    function [75:0] base_points;
        input [95:0] plane;
        input [36:0] x_two;
        input [36:0] x_four;
        input [36:0] y_two;
        input [36:0] y_four;
        reg   [36:0] base;
        reg   [36:0] y_one;
        reg   [73:0] row_x;
        reg   [73:0] row_y;
        reg   [73:0] row_top;
        reg   [73:0] row_top_last;
        reg   [73:0] row_below;
        reg   [73:0] row_below_last;
        reg   [36:0] top_low;
        reg   [36:0] below_low;
        begin
            base = {5'd0, ~plane[31], plane[30:0]};
            y_one = {{5{plane[95]}}, plane[95:64]};
            row_x = csa37(base, x_two, x_four);
            row_top = csa37(row_x[36:0], row_x[73:37], y_two);
            row_top_last = csa37(row_top[36:0], row_top[73:37], y_four);
            row_y = csa37(y_two, y_four, y_one);
            row_below = csa37(row_x[36:0], row_x[73:37], row_y[36:0]);
            row_below_last = csa37(row_below[36:0], row_below[73:37], row_y[73:37]);
            top_low = prefix_add37({5'd0, row_top_last[31:0]}, {5'd0, row_top_last[68:37]}, 1'b0);
            below_low = prefix_add37({5'd0, row_below_last[31:0]}, {5'd0, row_below_last[68:37]}, 1'b0);
            base_points = {below_low[32], row_below_last[36:32] + row_below_last[73:69], below_low[31:0],
                           top_low[32], row_top_last[36:32] + row_top_last[73:69], top_low[31:0]};
        end
    endfunction

    // copies of the wide selects, kept apart so that none drives more than 20 loads
    reg  [6:0]  pick_source [0:5];
    reg  [3:0]  pick_pos [0:1];
    genvar copy;
    generate
        for (copy = 0; copy < 6; copy = copy + 1) begin : g_pick_source
            (* keep *) always @(posedge clk) pick_source[copy] <= coming_source;
        end
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_pick_pos
            (* keep *) always @(posedge clk) pick_pos[copy] <= coming_pos;
        end
    endgenerate
    assign source_first = pick_source[0];

    // plane of the chosen source, each 16-bit slice on its own copy of the choice
    wire [671:0] plane_sources = {e_plane, f_plane, d_plane, next_plane, writer_plane, fit_plane, open_plane};
    reg  [95:0] point_plane;
    integer plane_bit;
    integer source;
    always @(*) begin
        for (plane_bit = 0; plane_bit < 96; plane_bit = plane_bit + 1) begin
            point_plane[plane_bit] = 1'b0;
            for (source = 0; source < 7; source = source + 1) begin
                point_plane[plane_bit] = point_plane[plane_bit]
                                         | (pick_source[plane_bit / 16][source] && plane_sources[96*source + plane_bit]);
            end
        end
    end

    // slope terms of the position, each half on its own copy of the position
    wire [35:0] x_slope = {{4{point_plane[63]}}, point_plane[63:32]};
    wire [35:0] y_slope = {{4{point_plane[95]}}, point_plane[95:64]};
    reg  [36:0] x_two;
    reg  [36:0] x_four;
    reg  [36:0] y_two;
    reg  [36:0] y_four;
    integer term_bit;
    always @(*) begin
        x_two = {x_slope[35:0], 1'b0};
        x_four = {x_slope[34:0], 2'b0};
        y_two = {y_slope[35:0], 1'b0};
        y_four = {y_slope[34:0], 2'b0};
        for (term_bit = 0; term_bit < 37; term_bit = term_bit + 1) begin
            x_two[term_bit] = x_two[term_bit] && pick_pos[term_bit / 19][0];
            x_four[term_bit] = x_four[term_bit] && pick_pos[term_bit / 19][1];
            y_two[term_bit] = y_two[term_bit] && pick_pos[term_bit / 19][2];
            y_four[term_bit] = y_four[term_bit] && pick_pos[term_bit / 19][3];
        end
    end
    wire [75:0] point_value = base_points(point_plane, x_two, x_four, y_two, y_four);

    // F
    always @(posedge clk) begin
        if (f_load) begin
            f_point <= point_value[36:0];
            f_point_carry <= point_value[37];
            f_point_below <= point_value[74:38];
            f_point_below_carry <= point_value[75];
            f_dzdx <= point_plane[63:32];
        end
    end

    // D
    always @(posedge clk) begin
        if (d_load) begin
            d_point <= point_value[36:0];
            d_point_carry <= point_value[37];
            d_point_below <= point_value[74:38];
            d_point_below_carry <= point_value[75];
            d_dzdx <= point_plane[63:32];
        end else if (d_move) begin
            d_point <= f_point;
            d_point_carry <= f_point_carry;
            d_point_below <= f_point_below;
            d_point_below_carry <= f_point_below_carry;
            d_dzdx <= f_dzdx;
        end
    end

endmodule
