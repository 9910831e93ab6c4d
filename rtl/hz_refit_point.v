module hz_refit_point #(
    parameter LANES = 8
) (
    input  wire                clk,

    // slot plane, W's after a merge into a CLEAR slot
    input  wire [2:0]          plane_write,
    input  wire [95:0]         open_plane,
    input  wire [95:0]         quad_plane,

    output reg  [63:0]         old_slopes,
    output wire [37*LANES-1:0] slot_point
);

    localparam [36:0] PLANE_OFFSET = 37'h0080000080;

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

    // carry-save words of the plane value plus offset at (x, y)
    function [73:0] plane_rows;
        input [95:0] plane;
        input [2:0]  x;
        input        y;
        reg   [36:0] b;
        reg   [36:0] dx;
        reg   [36:0] dy;
        reg   [73:0] r1;
        reg   [73:0] r2;
        reg   [73:0] r3;
        begin
            b = {{5{plane[31]}}, plane[31:0]};
            dx = {{5{plane[63]}}, plane[63:32]};
            dy = {{5{plane[95]}}, plane[95:64]};
            r1 = csa37(b, PLANE_OFFSET, x[0] ? dx : 37'd0);
            r2 = csa37(x[1] ? {dx[35:0], 1'b0} : 37'd0, x[2] ? {dx[34:0], 2'b0} : 37'd0, y ? dy : 37'd0);
            r3 = csa37(r1[36:0], r1[73:37], r2[36:0]);
            plane_rows = csa37(r3[36:0], r3[73:37], r2[73:37]);
        end
    endfunction

    wire [95:0] slot_plane = {plane_write[2] ? quad_plane[95:64] : open_plane[95:64],
                              plane_write[1] ? quad_plane[63:32] : open_plane[63:32],
                              plane_write[0] ? quad_plane[31:0] : open_plane[31:0]};

    // first batch of the old plane, one cycle ahead
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            localparam integer X0 = g % 8;
            localparam integer Y0 = g / 8;
            localparam [2:0] LANE_X = X0[2:0];
            localparam LANE_Y = (Y0 == 1);
            wire [73:0] rows = plane_rows(slot_plane, LANE_X, LANE_Y);
            reg  [36:0] point;
            always @(posedge clk) begin
                point <= prefix_add37(rows[36:0], rows[73:37], 1'b0);
            end
            assign slot_point[37*g +: 37] = point;
        end
    endgenerate

    // slopes of the slot plane a cycle later, beside the first batch made from
    // that plane, for the steps of the old plane's lanes
    always @(posedge clk) begin
        old_slopes <= slot_plane[95:32];
    end

endmodule
