module hz_refit_ahead #(
    parameter LANES = 8
) (
    input  wire                clk,

    // fit as its corner 0 and carry-save slopes
    input  wire [23:0]         base,
    input  wire [62:0]         pair_x,
    input  wire [62:0]         pair_y,

    output reg  [95:8]         ahead,
    output wire [37*LANES-1:0] first_value
);

    localparam [36:0] PLANE_OFFSET = 37'h0080000080;

    // a slope is S + C + carry - FIT_STEP_BIAS, which is (dx*9362 + 128) >>> 8
    localparam [36:0] FIT_STEP_BIAS = 37'd613547995;
    localparam [31:0] FIT_STEP_NEGATED = 32'hdb6e0025;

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

    function [63:0] csa32;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg   [31:0] s;
        reg   [30:0] m;
        begin
            s = a ^ b ^ c;
            m = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
            csa32 = {m, 1'b0, s};
        end
    endfunction

    // carry-save words of a fit's plane value plus offset at (x, y), the fit
    // held as its corner 0 and its slopes {carry, C, S}; x times the carry of
    // dzdx takes the empty low byte of the base, the carry of dzdy goes in
    // at the adder
    function [73:0] pair_rows;
        input [23:0] d0;
        input [62:0] fit_x;
        input [61:0] fit_y;
        input [2:0]  x;
        input        y;
        reg          carry_x;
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
            carry_x = fit_x[62];
            sx = {6'd0, fit_x[30:0]};
            cx = {6'd0, fit_x[61:31]};
            sy = {6'd0, fit_y[30:0]};
            cy = {6'd0, fit_y[61:31]};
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
            pair_rows = q[73:0];
        end
    endfunction

    // slopes, low 32 bits; the adders are modules of their own so that the
    // mapper keeps them log-depth
    wire [63:0] slope_rows_x = csa32({1'b0, pair_x[30:0]}, {1'b0, pair_x[61:31]}, FIT_STEP_NEGATED);
    wire [63:0] slope_rows_y = csa32({1'b0, pair_y[30:0]}, {1'b0, pair_y[61:31]}, FIT_STEP_NEGATED);
    wire [31:0] slope_x;
    wire [31:0] slope_y;

    hz_refit_prefix_adder #(
        .WIDTH(32)
    ) u_slope_x (
        .a     (slope_rows_x[31:0]),
        .b     (slope_rows_x[63:32]),
        .carry (pair_x[62]),
        .sum   (slope_x)
    );

    hz_refit_prefix_adder #(
        .WIDTH(32)
    ) u_slope_y (
        .a     (slope_rows_y[31:0]),
        .b     (slope_rows_y[63:32]),
        .carry (pair_y[62]),
        .sum   (slope_y)
    );

    // the fit again in the merge cycle, the base without its low byte of zeros
    always @(posedge clk) begin
        ahead <= {slope_y, slope_x, ~base[23], base[22:0]};
    end

    // and its first batch beside it, for the new plane's lanes
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            localparam integer X0 = g % 8;
            localparam integer Y0 = g / 8;
            localparam [2:0] LANE_X = X0[2:0];
            localparam LANE_Y = (Y0 == 1);
            wire [73:0] rows = pair_rows(base, pair_x, pair_y[61:0], LANE_X, LANE_Y);
            wire        carry = LANE_Y && pair_y[62];
            wire [36:0] sum;
            reg  [36:0] value;
            if (LANE_X == 3'd0 && !LANE_Y) begin : g_corner
                assign sum = prefix_add37(rows[36:0], rows[73:37], carry);
            end else begin : g_inner
                // low byte here, where lanes share bits, the rest in an adder
                // module of its own
                wire [8:0] low = {1'b0, rows[7:0]} + {1'b0, rows[44:37]} + {8'd0, carry};
                assign sum[7:0] = low[7:0];
                hz_refit_prefix_adder #(
                    .WIDTH(29)
                ) u_add (
                    .a     (rows[36:8]),
                    .b     (rows[73:45]),
                    .carry (low[8]),
                    .sum   (sum[36:8])
                );
            end
            always @(posedge clk) begin
                value <= sum;
            end
            assign first_value[37*g +: 37] = value;
        end
    endgenerate

endmodule
