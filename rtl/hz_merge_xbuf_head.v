module hz_merge_xbuf_head (
    input  wire         clk,
    input  wire [4:0]   state,
    input  wire [2:0]   beat,
    input  wire [23:0]  open_tile,

    input  wire         ret_valid,
    input  wire [5:0]   ret_tag,
    input  wire [5:0]   returned,
    input  wire         wr_request,
    input  wire         wr_ready,
    input  wire         spill_last,

    input  wire [23:0]  xbuf_tile,
    input  wire         xbuf_valid,
    input  wire         xbuf_dirty,
    input  wire [23:0]  inv_target,

    output reg          xbuf_on_open,
    output reg          head_we,
    output reg  [23:0]  head_tile,
    output reg          head_valid,
    output reg          head_dirty
);

    localparam [4:0] S_XOUT = 5'd5;
    localparam [4:0] S_XFILL = 5'd6;
    localparam [4:0] S_XFILL_WAIT = 5'd7;
    localparam [4:0] S_XLOAD = 5'd9;
    localparam [4:0] S_INV_CAPTURE = 5'd17;

    // The expanded fill ends with every beat back, or with the return of the one
    // beat it still waits for. Both are registered in the cycle before, which is a
    // fill cycle too, where every return of tags 2 to 7 is the fill's own.
    reg        xfill_all;
    reg        xfill_one_left;
    reg  [2:0] xfill_last_tag;
    wire [2:0] xfill_index = ret_tag[2:0] - 3'd2;
    wire       tag_in_fill = (ret_tag >= 6'd2) && (ret_tag <= 6'd7);
    wire       xfill_return = ret_valid && ((state == S_XFILL) || (state == S_XFILL_WAIT)) && tag_in_fill;
    wire [5:0] xfill_returned = returned | ((ret_valid && tag_in_fill) ? (6'b000001 << xfill_index) : 6'd0);

    // an invalidation drops the buffer in S_INV_CAPTURE, by the compare of S_INV_READ
    reg        xbuf_on_target;

    // registered, as it is only read in S_XLOAD and the cycle before that changes
    // neither tile
    wire xbuf_other_dirty = xbuf_valid && xbuf_dirty && !xbuf_on_open;

    // every head write comes from its own state, so the writes are exclusive
    wire xout_done = (state == S_XOUT) && wr_request && wr_ready && (beat == 3'd7);
    wire spill_start = (state == S_XLOAD) && !xbuf_other_dirty;
    wire xbuf_fill_start = (state == S_XFILL) && (beat == 3'd0);
    wire xbuf_fill_end = (state == S_XFILL_WAIT)
                         && (xfill_all || (xfill_one_left && xfill_return && (ret_tag[2:0] == xfill_last_tag)));
    wire xbuf_take = xbuf_fill_start || xbuf_fill_end || spill_start || spill_last;
    wire xbuf_drop = (state == S_INV_CAPTURE) && xbuf_on_target;

    always @(*) begin
        head_we = xbuf_take || xout_done || xbuf_drop;
        head_tile = xbuf_take ? open_tile : xbuf_tile;
        head_valid = !xbuf_drop && (xbuf_take ? (xbuf_fill_end || spill_last) : xbuf_valid);
        head_dirty = !xbuf_drop && !xout_done && (xbuf_take ? spill_last : xbuf_dirty);
    end

    // registered compares of the buffer control
    always @(posedge clk) begin
        xbuf_on_open <= xbuf_tile == open_tile;
        xbuf_on_target <= xbuf_tile == inv_target;
        xfill_all <= &xfill_returned;
        xfill_one_left <= 1'b1;
        case (xfill_returned)
            6'b111110: xfill_last_tag <= 3'd2;
            6'b111101: xfill_last_tag <= 3'd3;
            6'b111011: xfill_last_tag <= 3'd4;
            6'b110111: xfill_last_tag <= 3'd5;
            6'b101111: xfill_last_tag <= 3'd6;
            6'b011111: xfill_last_tag <= 3'd7;
            default: xfill_one_left <= 1'b0;
        endcase
    end

endmodule
