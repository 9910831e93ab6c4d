module hz_merge_header (
    input  wire [127:0] open_header,
    input  wire         w_plane_merge,
    input  wire         w_expanded_merge,
    input  wire [3:0]   w_write,
    input  wire [3:0]   w_fit,
    input  wire [19:0]  w_residual,
    input  wire [95:0]  w_plane,
    output reg  [127:0] merged_header
);

    localparam [1:0] FMT_CLEAR = 2'd0;
    localparam [1:0] FMT_PLANE = 2'd1;

    // Lowest (high clear) or highest (high set) of the slot's bound and W's fitting
    // residuals. Every value is compared with all others at once instead of in a
    // tree, and equal values may be taken together.
    function [4:0] range_bound;
        input [19:0] residual;
        input [3:0]  fitting;
        input [4:0]  bound;
        input        high;
        reg   [24:0] value;
        reg   [4:0]  present;
        reg   [4:0]  take;
        reg   [4:0]  key_entry;
        reg   [4:0]  key_other;
        integer entry;
        integer other;
        begin
            value = {bound, residual};
            present = {1'b1, fitting};
            for (entry = 0; entry < 5; entry = entry + 1) begin
                take[entry] = present[entry];
                key_entry = {~value[5*entry+4], value[5*entry +: 4]};
                for (other = 0; other < 5; other = other + 1) begin
                    key_other = {~value[5*other+4], value[5*other +: 4]};
                    if ((other != entry) && present[other]) begin
                        take[entry] = take[entry] && (high ? (key_entry >= key_other) : (key_entry <= key_other));
                    end
                end
            end
            range_bound = 5'd0;
            for (entry = 0; entry < 5; entry = entry + 1) begin
                range_bound = range_bound | ({5{take[entry]}} & value[5*entry +: 5]);
            end
        end
    endfunction

    wire [1:0]  open_fmt = open_header[3:2];
    wire [4:0]  merged_rmin = range_bound(w_residual, w_fit, (open_fmt == FMT_CLEAR) ? 5'd15 : open_header[24:20], 1'b0);
    wire [4:0]  merged_rmax = range_bound(w_residual, w_fit, (open_fmt == FMT_CLEAR) ? 5'd16 : open_header[29:25], 1'b1);

    always @(*) begin
        merged_header = open_header;
        if (w_plane_merge && (|w_write)) begin
            merged_header[1] = 1'b1;
            merged_header[24:20] = merged_rmin;
            merged_header[29:25] = merged_rmax;
            if (open_fmt == FMT_CLEAR) begin
                merged_header[3:2] = FMT_PLANE;
                merged_header[127:32] = w_plane;
            end
        end
        if (w_expanded_merge && (|w_write)) begin
            merged_header[1] = 1'b1;
        end
    end

endmodule
