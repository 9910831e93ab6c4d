module hz_merge_corner #(
    parameter OTHER_INPUT = 1
) (
    input  wire         clk,

    // corners of the plane on own_load, or a corner word made elsewhere on other_load
    input  wire [95:0]  source_plane,
    input  wire         own_load,
    input  wire         other_load,
    input  wire [95:0]  other,
    output reg  [95:0]  corner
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

    // round_clamp of a + b + carry. Bits 36 to 32 of the sum are zero exactly when
    // each sees the carry that the bit below makes, so the clamp waits on bit 32 only
    function [23:0] round_clamp_sum;
        input [36:0] a;
        input [36:0] b;
        input        carry;
        reg   [36:0] w;
        reg          in_range;
        begin
            w = prefix_add37(a, b, carry);
            in_range = (((a[36:33] ^ b[36:33]) ^ (a[35:32] | b[35:32])) == 4'd0) && !w[32];
            if (in_range) begin
                round_clamp_sum = {w[31:9], w[8] && (w[7:0] != 8'd0)};
            end else if (w[36]) begin
                round_clamp_sum = 24'd0;
            end else begin
                round_clamp_sum = 24'hffffff;
            end
        end
    endfunction

    // corners 0, 7, 56 and 63, each from one carry-save tree and one adder;
    // seven slopes are eight less one
    function [95:0] plane_corners;
        input [95:0] plane;
        reg   [36:0] base;
        reg   [36:0] dx_eight;
        reg   [36:0] dx_less;
        reg   [36:0] dy_eight;
        reg   [36:0] dy_less;
        reg   [73:0] row_x;
        reg   [73:0] row_x_round;
        reg   [73:0] row_y;
        reg   [73:0] row_y_round;
        reg   [73:0] row_y_alone;
        reg   [73:0] row_xy;
        reg   [73:0] row_xy_round;
        begin
            base = {5'd0, ~plane[31], plane[30:0]};
            dx_eight = {{2{plane[63]}}, plane[63:32], 3'd0};
            dx_less = ~{{5{plane[63]}}, plane[63:32]};
            dy_eight = {{2{plane[95]}}, plane[95:64], 3'd0};
            dy_less = ~{{5{plane[95]}}, plane[95:64]};
            row_x = csa37(base, dx_eight, dx_less);
            row_x_round = csa37(row_x[36:0], row_x[73:37], 37'd128);
            row_y = csa37(base, dy_eight, dy_less);
            row_y_round = csa37(row_y[36:0], row_y[73:37], 37'd128);
            row_y_alone = csa37(dy_eight, dy_less, 37'd130);
            row_xy = csa37(row_x[36:0], row_x[73:37], row_y_alone[36:0]);
            row_xy_round = csa37(row_xy[36:0], row_xy[73:37], row_y_alone[73:37]);
            plane_corners = {round_clamp_sum(row_xy_round[36:0], row_xy_round[73:37], 1'b0),
                             round_clamp_sum(row_y_round[36:0], row_y_round[73:37], 1'b1),
                             round_clamp_sum(row_x_round[36:0], row_x_round[73:37], 1'b1),
                             round_clamp(base + 37'd128)};
        end
    endfunction

    always @(posedge clk) begin
        if (OTHER_INPUT && other_load) begin
            corner <= other;
        end else if (own_load) begin
            corner <= plane_corners(source_plane);
        end
    end

endmodule
