module hz_merge_address (
    input  wire         clk,
    input  wire [31:0]  comp_base,
    input  wire [31:0]  exp_base,

    // tile addresses a cycle ahead of the requests
    input  wire [23:0]  open_tile,
    input  wire [4:0]   state,
    input  wire [15:0]  open_tag,
    input  wire [7:0]   flush_row,
    input  wire         evict_load,

    // read requests: a fill's first beat, or one above the beat before
    input  wire         rd_load,
    input  wire         rd_first,
    input  wire         rd_expanded,

    // write requests: the victim's first beat, the buffer's expanded or
    // compressed first beat, or one above the beat before
    input  wire         wr_load,
    input  wire         wr_victim,
    input  wire         wr_buffer_expanded,
    input  wire         wr_buffer_compressed,
    input  wire [31:0]  buffer_comp_addr,
    input  wire [31:0]  buffer_exp_addr,

    output reg  [31:0]  rd_request_addr,
    output reg  [31:0]  wr_request_addr
);

    localparam [4:0] S_FLUSH_CHECK = 5'd14;

    // compressed area, two beats a tile
    wire [31:0] open_comp_sum;
    hz_merge_adder #(
        .WIDTH(32)
    ) u_open_comp (
        .a    (comp_base),
        .b    ({7'd0, open_tile, 1'b0}),
        .carry(1'b0),
        .sum  (open_comp_sum)
    );

    // expanded area, six beats a tile, as one carry-save row and one adder
    wire [31:0] exp_four = {6'd0, open_tile, 2'd0};
    wire [31:0] exp_two = {7'd0, open_tile, 1'b0};
    wire [31:0] exp_sum = exp_base ^ exp_four ^ exp_two;
    wire [31:0] exp_carry = {(exp_base[30:0] & exp_four[30:0]) | (exp_base[30:0] & exp_two[30:0])
                             | (exp_four[30:0] & exp_two[30:0]), 1'b0};
    wire [31:0] open_exp_sum;
    hz_merge_adder #(
        .WIDTH(32)
    ) u_open_exp (
        .a    (exp_sum),
        .b    (exp_carry),
        .carry(1'b0),
        .sum  (open_exp_sum)
    );

    // the victim of a flush is on the flush row, any other on the open row
    wire [7:0]  evict_row = (state == S_FLUSH_CHECK) ? flush_row : open_tile[7:0];
    wire [31:0] evict_comp_sum;
    hz_merge_adder #(
        .WIDTH(32)
    ) u_evict_comp (
        .a    (comp_base),
        .b    ({7'd0, open_tag, evict_row, 1'b0}),
        .carry(1'b0),
        .sum  (evict_comp_sum)
    );

    reg  [31:0] open_comp_addr;
    reg  [31:0] open_exp_addr;
    reg  [31:0] evict_comp_addr;
    always @(posedge clk) begin
        open_comp_addr <= open_comp_sum;
        open_exp_addr <= open_exp_sum;
        if (evict_load) begin
            evict_comp_addr <= evict_comp_sum;
        end
    end

    always @(posedge clk) begin
        if (rd_load) begin
            if (!rd_first) begin
                rd_request_addr <= rd_request_addr + 32'd1;
            end else if (rd_expanded) begin
                rd_request_addr <= open_exp_addr;
            end else begin
                rd_request_addr <= open_comp_addr;
            end
        end
        if (wr_load) begin
            if (wr_victim) begin
                wr_request_addr <= evict_comp_addr;
            end else if (wr_buffer_compressed) begin
                wr_request_addr <= buffer_comp_addr;
            end else if (wr_buffer_expanded) begin
                wr_request_addr <= buffer_exp_addr;
            end else begin
                wr_request_addr <= wr_request_addr + 32'd1;
            end
        end
    end

endmodule
