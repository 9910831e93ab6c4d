module hz_merge_tightening (
    input  wire         clk,
    input  wire         rst,
    input  wire [23:0]  clear_depth,

    // bounds of the merge or refit in T1
    input  wire         t1_valid,
    input  wire [23:0]  t1_tile,
    input  wire [14:0]  t1_seq,
    input  wire [1:0]   t1_fmt,
    input  wire [4:0]   t1_rmin,
    input  wire [4:0]   t1_rmax,
    input  wire         t1_full,
    input  wire         t1_empty,
    input  wire [95:0]  t1_corner,

    output reg          t2_valid,
    output reg          tight_valid,
    output reg  [23:0]  tight_tile,
    output reg  [14:0]  tight_seq,
    output reg  [1:0]   tight_fmt,
    output reg  [15:0]  tight_min,
    output reg  [15:0]  tight_max
);

    function [23:0] clamp_add;
        input [23:0] depth;
        input [4:0]  residual;
        reg   [25:0] sum;
        begin
            sum = {2'b00, depth} + {{21{residual[4]}}, residual};
            if (sum[25]) begin
                clamp_add = 24'd0;
            end else if (sum[24]) begin
                clamp_add = 24'hffffff;
            end else begin
                clamp_add = sum[23:0];
            end
        end
    endfunction

    reg  [23:0]  t2_tile;
    reg  [14:0]  t2_seq;
    reg  [1:0]   t2_fmt;
    reg  [4:0]   t2_rmin;
    reg  [4:0]   t2_rmax;
    reg          t2_full;
    reg          t2_empty;
    reg  [23:0]  t2_low;
    reg  [23:0]  t2_high;

    // lowest and highest corner from the six compares in parallel
    wire [23:0] corner_0 = t1_corner[23:0];
    wire [23:0] corner_1 = t1_corner[47:24];
    wire [23:0] corner_2 = t1_corner[71:48];
    wire [23:0] corner_3 = t1_corner[95:72];
    wire below_10 = corner_1 < corner_0;
    wire below_20 = corner_2 < corner_0;
    wire below_30 = corner_3 < corner_0;
    wire below_21 = corner_2 < corner_1;
    wire below_31 = corner_3 < corner_1;
    wire below_32 = corner_3 < corner_2;
    wire low_is_0 = !below_10 && !below_20 && !below_30;
    wire low_is_1 = below_10 && !below_21 && !below_31;
    wire low_is_2 = below_20 && below_21 && !below_32;
    wire high_is_0 = (below_10 || corner_1 == corner_0) && (below_20 || corner_2 == corner_0)
                     && (below_30 || corner_3 == corner_0);
    wire high_is_1 = !below_10 && (below_21 || corner_2 == corner_1)
                     && (below_31 || corner_3 == corner_1);
    wire high_is_2 = !below_20 && !below_21 && (below_32 || corner_3 == corner_2);
    wire [23:0] corner_low = low_is_0 ? corner_0 : (low_is_1 ? corner_1 : (low_is_2 ? corner_2 : corner_3));
    wire [23:0] corner_high = high_is_0 ? corner_0 : (high_is_1 ? corner_1 : (high_is_2 ? corner_2 : corner_3));

    reg [23:0] bound_low;
    reg [23:0] bound_high;
    always @(*) begin
        bound_low = clamp_add(t2_low, t2_rmin);
        bound_high = clamp_add(t2_high, t2_rmax);
        if (t2_empty) begin
            bound_low = clear_depth;
            bound_high = clear_depth;
        end else if (!t2_full) begin
            if (clear_depth < bound_low) begin
                bound_low = clear_depth;
            end
            if (clear_depth > bound_high) begin
                bound_high = clear_depth;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            t2_valid <= 1'b0;
            tight_valid <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
            tight_valid <= t2_valid;
        end
        t2_tile <= t1_tile;
        t2_seq <= t1_seq;
        t2_fmt <= t1_fmt;
        t2_rmin <= t1_rmin;
        t2_rmax <= t1_rmax;
        t2_full <= t1_full;
        t2_empty <= t1_empty;
        t2_low <= corner_low;
        t2_high <= corner_high;
        tight_tile <= t2_tile;
        tight_seq <= t2_seq;
        tight_fmt <= t2_fmt;
        tight_min <= bound_low[23:8];
        tight_max <= bound_high[23:8];
    end

endmodule
