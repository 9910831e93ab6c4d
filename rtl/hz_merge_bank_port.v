module hz_merge_bank_port (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   state,

    // tile change, from the registers that make swap
    input  wire         swap_ready,
    input  wire         overflow_hold,
    input  wire         settle,
    input  wire         refit_fail_last,

    // refit pending
    input  wire         overflow_pending,
    input  wire         refit_delayed,
    input  wire         refit_resumed,

    input  wire         open_live,
    input  wire         close_pending,
    input  wire         flush_pending,
    input  wire         next_empty,
    input  wire         next_reading,
    input  wire         next_full,
    input  wire [1:0]   next_ahead,
    input  wire [7:0]   next_index,
    input  wire [7:0]   next_read_index,
    input  wire [7:0]   sweep_row,
    input  wire [7:0]   flush_row,
    input  wire [23:0]  inv_target,

    // rows of the quad stream
    input  wire         d_candidate,
    input  wire [7:0]   d_index,
    input  wire         f_candidate,
    input  wire [7:0]   f_index,
    input  wire         e_candidate,
    input  wire [7:0]   e_index,
    input  wire         h_candidate,
    input  wire [7:0]   h_index,
    input  wire         la_valid,
    input  wire [7:0]   la_index,

    // the slot as it leaves
    input  wire [511:0] open_slot,
    input  wire [127:0] merged_header,

    output reg          bank_enable,
    output reg          bank_write,
    output reg  [7:0]   bank_row,
    output reg  [511:0] bank_wdata
);

    localparam [4:0] S_SWEEP = 5'd0;
    localparam [4:0] S_RUN = 5'd1;
    localparam [4:0] S_EVICT = 5'd2;
    localparam [4:0] S_FILL = 5'd3;
    localparam [4:0] S_FILL_WAIT = 5'd4;
    localparam [4:0] S_XOUT = 5'd5;
    localparam [4:0] S_XFILL = 5'd6;
    localparam [4:0] S_XFILL_WAIT = 5'd7;
    localparam [4:0] S_REFIT = 5'd8;
    localparam [4:0] S_XLOAD = 5'd9;
    localparam [4:0] S_CLOSE = 5'd10;
    localparam [4:0] S_FLUSH_READ = 5'd12;
    localparam [4:0] S_FLUSH_WRITE = 5'd15;
    localparam [4:0] S_INV_READ = 5'd16;
    localparam [4:0] S_INV_CHECK = 5'd18;
    localparam [4:0] S_XSPILL = 5'd19;

    localparam [1:0] AHEAD_READ = 2'd1;
    localparam [1:0] AHEAD_FORWARD = 2'd2;

    function row_free;
        input       candidate;
        input [7:0] row;
        input       open_taken;
        input [7:0] open_at;
        input       next_taken;
        input [7:0] next_at;
        begin
            row_free = candidate && !(open_taken && (row == open_at)) && !(next_taken && (row == next_at));
        end
    endfunction

    wire swap = swap_ready && !(overflow_hold || (settle && refit_fail_last));
    wire refit_pending = overflow_pending || refit_delayed || refit_resumed;

    // rows of the open and next slots, loaded where open_tile and next_tile are,
    // so that the compares below do not wait on the wide fanout of those tiles.
    // A tile change to the same row (same_index) keeps the open row.
    reg [7:0] open_row;
    reg [7:0] next_row;
    always @(posedge clk) begin
        if (!rst && swap) begin
            open_row <= next_index;
        end
        if (!rst && (swap ? ((next_ahead == AHEAD_READ) || (next_ahead == AHEAD_FORWARD)) : next_reading)) begin
            next_row <= next_read_index;
        end
    end

    // The bank reads ahead speculatively. In every cycle in which a read ahead may
    // be due and no state holds the port, it reads the row of the oldest quad of
    // the stream (D, F, E, queue head, look-ahead) whose row is neither the open
    // nor the next slot's. That is the row swap_read and plain_read want whenever
    // they are set, so the sequencer takes the data as before, and a read it does
    // not take is harmless.
    wire d_row_free = row_free(d_candidate, d_index, open_live, open_row, next_full, next_row);
    wire f_row_free = row_free(f_candidate, f_index, open_live, open_row, next_full, next_row);
    wire e_row_free = row_free(e_candidate, e_index, open_live, open_row, next_full, next_row);
    wire h_row_free = row_free(h_candidate, h_index, open_live, open_row, next_full, next_row);
    wire la_row_free = row_free(la_valid, la_index, open_live, open_row, next_full, next_row);
    wire read_found = d_row_free || f_row_free || e_row_free || h_row_free || la_row_free;

    wire [4:0] read_take = {la_row_free && !h_row_free && !e_row_free && !f_row_free && !d_row_free,
                            h_row_free && !e_row_free && !f_row_free && !d_row_free,
                            e_row_free && !f_row_free && !d_row_free,
                            f_row_free && !d_row_free,
                            d_row_free};
    wire [7:0] read_row = ({8{read_take[0]}} & d_index) | ({8{read_take[1]}} & f_index)
                          | ({8{read_take[2]}} & e_index) | ({8{read_take[3]}} & h_index)
                          | ({8{read_take[4]}} & la_index);

    // every cycle of swap_read and plain_read and a few more, without their tile compares
    wire run_mode = (state == S_RUN) || (state == S_EVICT) || (state == S_FILL) || (state == S_FILL_WAIT)
                    || (state == S_XFILL) || (state == S_XFILL_WAIT) || (state == S_REFIT) || (state == S_XLOAD)
                    || (state == S_XSPILL)
                    || ((state == S_XOUT) && !close_pending);
    wire swap_read_due = next_full && (state == S_RUN) && !refit_pending && !swap_ready && !close_pending
                         && ((d_candidate && (d_index == next_row)) || (f_candidate && (f_index == next_row)));
    wire plain_read_due = run_mode && next_empty && !swap_ready && !close_pending && !flush_pending;
    wire read_ahead = read_found && (swap_read_due || plain_read_due);

    wire inv_match = open_slot[0] && (open_slot[19:4] == inv_target[23:8]);

    // the states that use the port are exclusive, and the read ahead takes it when
    // none of them does
    wire sweep_write = state == S_SWEEP;
    wire open_write = (swap || (state == S_CLOSE)) && open_live;
    wire flush_write = state == S_FLUSH_WRITE;
    wire flush_access = flush_write || (state == S_FLUSH_READ);
    wire inv_write = (state == S_INV_CHECK) && inv_match;
    wire inv_access = inv_write || (state == S_INV_READ);
    wire port_taken = sweep_write || open_write || flush_access || inv_access;

    always @(*) begin
        bank_enable = port_taken || read_ahead;
        bank_write = sweep_write || open_write || flush_write || inv_write;
        bank_row = ({8{sweep_write}} & sweep_row) | ({8{open_write}} & open_row) | ({8{flush_access}} & flush_row)
                   | ({8{inv_access}} & inv_target[7:0]) | ({8{!port_taken}} & read_row);
        bank_wdata = {open_slot[511:128], merged_header};
        if (sweep_write || inv_write) begin
            bank_wdata = 512'd0;
        end else if (flush_write) begin
            bank_wdata = open_slot;
            bank_wdata[1] = 1'b0;
        end
    end

endmodule
