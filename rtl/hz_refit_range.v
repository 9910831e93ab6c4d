module hz_refit_range #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               fold_valid,
    input  wire               fold_first,
    input  wire [LANES-1:0]   fold_written,
    input  wire [5*LANES-1:0] fold_residual,
    output wire [4:0]         new_rmin,
    output wire [4:0]         new_rmax
);

    // range, folded one cycle after the lanes, over the lanes and the range
    // so far with every pair compared at once: a value is the minimum when it
    // is below every value before it and not above any after it
    localparam VALUES = LANES + 1;
    reg  [4:0]         rmin;
    reg  [4:0]         rmax;
    reg  [5*VALUES-1:0] low_value;
    reg  [5*VALUES-1:0] high_value;
    reg  [4:0]         rmin_next;
    reg  [4:0]         rmax_next;
    reg                low_first;
    reg                high_first;
    integer first_value;
    integer second_value;
    always @(*) begin
        for (first_value = 0; first_value < LANES; first_value = first_value + 1) begin
            low_value[5*first_value +: 5] = 5'd15;
            high_value[5*first_value +: 5] = 5'd16;
            if (fold_valid && fold_written[first_value]) begin
                low_value[5*first_value +: 5] = fold_residual[5*first_value +: 5];
                high_value[5*first_value +: 5] = fold_residual[5*first_value +: 5];
            end
        end
        low_value[5*LANES +: 5] = fold_first ? 5'd15 : rmin;
        high_value[5*LANES +: 5] = fold_first ? 5'd16 : rmax;
        rmin_next = 5'd0;
        rmax_next = 5'd0;
        for (first_value = 0; first_value < VALUES; first_value = first_value + 1) begin
            low_first = 1'b1;
            high_first = 1'b1;
            for (second_value = 0; second_value < VALUES; second_value = second_value + 1) begin
                if (second_value < first_value) begin
                    if ($signed(low_value[5*first_value +: 5]) >= $signed(low_value[5*second_value +: 5])) begin
                        low_first = 1'b0;
                    end
                    if ($signed(high_value[5*first_value +: 5]) <= $signed(high_value[5*second_value +: 5])) begin
                        high_first = 1'b0;
                    end
                end else if (second_value > first_value) begin
                    if ($signed(low_value[5*first_value +: 5]) > $signed(low_value[5*second_value +: 5])) begin
                        low_first = 1'b0;
                    end
                    if ($signed(high_value[5*first_value +: 5]) < $signed(high_value[5*second_value +: 5])) begin
                        high_first = 1'b0;
                    end
                end
            end
            if (low_first) begin
                rmin_next = rmin_next | low_value[5*first_value +: 5];
            end
            if (high_first) begin
                rmax_next = rmax_next | high_value[5*first_value +: 5];
            end
        end
    end

    assign new_rmin = rmin_next;
    assign new_rmax = rmax_next;

    // range accumulated over the batches
    always @(posedge clk) begin
        if (fold_valid) begin
            rmin <= rmin_next;
            rmax <= rmax_next;
        end
    end

endmodule
