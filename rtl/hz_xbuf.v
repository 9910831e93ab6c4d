module hz_xbuf #(
    parameter LANES = 8
) (
    input  wire          clk,
    input  wire          rst,

    // tile, valid and dirty
    input  wire          head_we,
    input  wire [23:0]   head_tile,
    input  wire          head_valid,
    input  wire          head_dirty,
    output reg  [23:0]   tile,
    output reg           valid,
    output reg           dirty,

    // one L2 beat
    input  wire          beat_we,
    input  wire [2:0]    beat_index,
    input  wire [255:0]  beat_data,

    // one refit batch, samples batch*LANES onwards
    input  wire          lane_we,
    input  wire [4:0]    lane_batch,
    input  wire [24*LANES-1:0] lane_depth,

    // the four samples of a quad
    input  wire [3:0]    sample_we,
    input  wire [3:0]    sample_pos,
    input  wire [95:0]   sample_depth,

    output wire [1535:0] data
);

    reg [1535:0] depth;
    reg [1535:0] depth_next;

    integer i;
    integer j;
    reg [1:0] k;

    assign data = depth;

    // every sample has one quad sample, one lane and one beat that can write it
    always @(*) begin
        depth_next = depth;
        if (beat_we) begin
            for (j = 0; j < 6; j = j + 1) begin
                if (beat_index == j[2:0]) begin
                    depth_next[256*j +: 256] = beat_data;
                end
            end
        end
        for (i = 0; i < 64; i = i + 1) begin
            k = {i[3], i[0]};
            if (lane_we && ({27'd0, lane_batch} == i / LANES)) begin
                depth_next[24*i +: 24] = lane_depth[24*(i % LANES) +: 24];
            end
            if (sample_we[k] && (sample_pos == {i[5:4], i[2:1]})) begin
                depth_next[24*i +: 24] = sample_depth[24*k +: 24];
            end
        end
    end

    always @(posedge clk) begin
        depth <= depth_next;
    end

    // state
    always @(posedge clk) begin
        if (rst) begin
            tile <= 24'd0;
            valid <= 1'b0;
            dirty <= 1'b0;
        end else if (head_we) begin
            tile <= head_tile;
            valid <= head_valid;
            dirty <= head_dirty;
        end else if (|sample_we) begin
            dirty <= 1'b1;
        end
    end

endmodule
