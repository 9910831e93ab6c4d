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

    // L2 addresses of the tile, a cycle after it
    input  wire [31:0]   comp_base,
    input  wire [31:0]   exp_base,
    output reg  [31:0]   comp_addr,
    output reg  [31:0]   exp_addr,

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
    input  wire [15:0]   sample_place,
    input  wire [95:0]   sample_depth,

    output wire [1535:0] data
);

    // beat, lane and quad writes never meet in one cycle, so each bit takes
    // an and-or of the three sources with its own enable
    genvar i;
    genvar n;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_sample
            localparam integer QUAD_SAMPLE = 2 * ((i / 8) % 2) + (i % 2);
            localparam integer QUAD_POS = 4 * (i / 16) + (i % 8) / 2;
            localparam integer BATCH = i / LANES;
            localparam [4:0] LANE_BATCH = BATCH[4:0];

            wire lane_hit = lane_we && (lane_batch == LANE_BATCH);
            wire sample_hit = sample_we[QUAD_SAMPLE] && sample_place[QUAD_POS];
            wire [23:0] beat_hit;
            wire [23:0] beat_bit;
            reg  [23:0] value;

            for (n = 0; n < 24; n = n + 1) begin : g_bit
                localparam integer BEAT = (24 * i + n) / 256;
                localparam [2:0] BEAT_INDEX = BEAT[2:0];
                assign beat_hit[n] = beat_we && (beat_index == BEAT_INDEX);
                assign beat_bit[n] = beat_data[(24 * i + n) % 256];
            end

            wire [23:0] enable = beat_hit | {24{lane_hit || sample_hit}};
            wire [23:0] next_value = (beat_hit & beat_bit)
                                     | ({24{lane_hit}} & lane_depth[24 * (i % LANES) +: 24])
                                     | ({24{sample_hit}} & sample_depth[24 * QUAD_SAMPLE +: 24]);

            integer b;
            always @(posedge clk) begin
                for (b = 0; b < 24; b = b + 1) begin
                    if (enable[b]) begin
                        value[b] <= next_value[b];
                    end
                end
            end

            assign data[24 * i +: 24] = value;
        end
    endgenerate

    // expanded area, six beats a tile, as one carry-save row and one adder
    wire [31:0] exp_four = {6'd0, tile, 2'd0};
    wire [31:0] exp_two = {7'd0, tile, 1'b0};
    wire [31:0] exp_sum = exp_base ^ exp_four ^ exp_two;
    wire [31:0] exp_carry = {(exp_base[30:0] & exp_four[30:0]) | (exp_base[30:0] & exp_two[30:0])
                             | (exp_four[30:0] & exp_two[30:0]), 1'b0};

    always @(posedge clk) begin
        comp_addr <= comp_base + {7'd0, tile, 1'b0};
        exp_addr <= exp_sum + exp_carry;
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
