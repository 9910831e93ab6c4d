module hz_merge_difference (
    input  wire         clk,

    // the quad in D (own set) or the quad moving into D, chosen a cycle ahead
    input  wire         coming_own,
    output wire         own_first,
    input  wire [36:0]  d_point,
    input  wire         d_point_carry,
    input  wire [36:0]  d_point_below,
    input  wire         d_point_below_carry,
    input  wire [31:0]  d_dzdx,
    input  wire [95:0]  d_depth,
    input  wire [36:0]  f_point,
    input  wire         f_point_carry,
    input  wire [36:0]  f_point_below,
    input  wire         f_point_below_carry,
    input  wire [31:0]  f_dzdx,
    input  wire [95:0]  f_depth,

    input  wire         load,
    output reg  [23:0]  d_diff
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

    // depth minus the rounded and clamped plane, held to -17 (below -16) up to 16 (above 15).
    // The point lacks the 127 below the rounding offset, which the low byte of the depth
    // term adds, and step moves the sample one column right. The sum fits 37 bits, and its
    // bits 36 to 13 are all equal exactly when each sees the carry that the bit below makes
    // toward that sum, so the range test waits on bit 13 only
    function [5:0] sample_difference;
        input [36:0] point;
        input        point_carry;
        input [31:0] dzdx;
        input        step;
        input [23:0] depth;
        reg   [36:0] term_a;
        reg   [36:0] row_a;
        reg   [36:0] row_b;
        reg   [36:0] s;
        reg          zero_high;
        reg          ones_high;
        reg          in_range;
        reg          negative;
        reg   [5:0]  f;
        reg          adjust;
        reg          depth_low;
        reg          depth_high;
        reg   [5:0]  low_value;
        reg   [5:0]  high_value;
        reg   [5:0]  plain;
        reg   [5:0]  plain_up;
        reg          take_low;
        reg          take_high;
        begin
            term_a = {{5{point_carry}}, depth, step ? 8'h80 : 8'h7f};
            if (step) begin
                row_a = term_a ^ ~point ^ ~{{5{dzdx[31]}}, dzdx};
                row_b = {(term_a[35:0] & ~point[35:0]) | (term_a[35:0] & ~{{4{dzdx[31]}}, dzdx}) | (~point[35:0] & ~{{4{dzdx[31]}}, dzdx}), 1'b1};
                s = prefix_add37(row_a, row_b, 1'b0);
            end else begin
                row_a = term_a;
                row_b = ~point;
                s = prefix_add37(row_a, row_b, 1'b1);
            end
            zero_high = ((row_a[36:14] ^ row_b[36:14]) ^ (row_a[35:13] | row_b[35:13])) == 23'd0;
            ones_high = ((row_a[36:14] ^ row_b[36:14]) ^ (row_a[35:13] & row_b[35:13])) == 23'h7fffff;
            in_range = s[13] ? ones_high : zero_high;
            negative = s[36];
            f = s[13:8];
            adjust = (s[7:0] == 8'hff) && (depth[0] ^ f[0]);
            depth_low = depth[23:5] == 19'd0;
            depth_high = depth[23:5] == 19'h7ffff;
            low_value = (depth_low && (depth[4:0] <= 5'd16)) ? {1'b0, depth[4:0]} : 6'b010000;
            high_value = (depth_high && (depth[4:0] >= 5'd14)) ? {1'b1, depth[4:0]} + 6'd1 : 6'b101111;
            plain = ($signed(f) > 6'sd16) ? 6'b010000 : (($signed(f) < -6'sd17) ? 6'b101111 : f);
            plain_up = ($signed(f) > 6'sd15) ? 6'b010000 : (($signed(f) < -6'sd18) ? 6'b101111 : f + 6'd1);
            take_low = in_range ? (depth_low && ($signed(f) > $signed({1'b0, depth[4:0]}))) : !negative;
            take_high = in_range ? (depth_high && ($signed(f) <= $signed({1'b1, depth[4:0]}))) : negative;
            sample_difference = take_low ? low_value : (take_high ? high_value : (adjust ? plain_up : plain));
        end
    endfunction

    // copies of the choice, kept apart so that none drives more than 20 loads
    reg  [11:0] own_copy;
    genvar copy;
    generate
        for (copy = 0; copy < 12; copy = copy + 1) begin : g_own_copy
            (* keep *) always @(posedge clk) own_copy[copy] <= coming_own;
        end
    endgenerate
    assign own_first = own_copy[0];

    // operands, each slice on its own copy of the choice
    reg  [36:0] diff_point;
    reg  [36:0] diff_point_below;
    reg  [31:0] diff_dzdx;
    reg  [95:0] diff_depth;
    integer operand_bit;
    always @(*) begin
        for (operand_bit = 0; operand_bit < 37; operand_bit = operand_bit + 1) begin
            diff_point[operand_bit] = own_copy[operand_bit / 19] ? d_point[operand_bit] : f_point[operand_bit];
            diff_point_below[operand_bit] = own_copy[2 + operand_bit / 19] ? d_point_below[operand_bit]
                                                                           : f_point_below[operand_bit];
        end
        for (operand_bit = 0; operand_bit < 32; operand_bit = operand_bit + 1) begin
            diff_dzdx[operand_bit] = own_copy[4 + operand_bit / 16] ? d_dzdx[operand_bit] : f_dzdx[operand_bit];
        end
        for (operand_bit = 0; operand_bit < 96; operand_bit = operand_bit + 1) begin
            diff_depth[operand_bit] = own_copy[6 + operand_bit / 16] ? d_depth[operand_bit] : f_depth[operand_bit];
        end
    end
    wire diff_point_carry = own_copy[1] ? d_point_carry : f_point_carry;
    wire diff_point_below_carry = own_copy[3] ? d_point_below_carry : f_point_below_carry;

    wire [23:0] diff_value = {sample_difference(diff_point_below, diff_point_below_carry, diff_dzdx, 1'b1, diff_depth[95:72]),
                              sample_difference(diff_point_below, diff_point_below_carry, diff_dzdx, 1'b0, diff_depth[71:48]),
                              sample_difference(diff_point, diff_point_carry, diff_dzdx, 1'b1, diff_depth[47:24]),
                              sample_difference(diff_point, diff_point_carry, diff_dzdx, 1'b0, diff_depth[23:0])};

    always @(posedge clk) begin
        if (load) begin
            d_diff <= diff_value;
        end
    end

endmodule
