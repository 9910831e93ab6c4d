module hz_refit_lanes #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                start,
    input  wire                start_step,
    input  wire                run_start,
    input  wire                run_active,
    input  wire [1:0]          step_odd,

    // fits a cycle ahead and the corner write copies that select one
    input  wire [2:0]          take_write,
    input  wire [95:8]         ahead_write,
    input  wire [95:8]         ahead_keep,

    // slopes of the slot plane
    input  wire [63:0]         old_slopes,

    // first batch of the old plane, and of both fits for the new plane
    input  wire [LANES-1:0]    lane_start,
    input  wire [LANES-1:0]    lane_active,
    input  wire [37*LANES-1:0] slot_point,
    input  wire [LANES-1:0]    lane_write,
    input  wire [LANES-1:0]    lane_keep,
    input  wire [LANES-1:0]    lane_new,
    input  wire [37*LANES-1:0] write_value,
    input  wire [37*LANES-1:0] keep_value,

    output reg  [31:0]         fit_base,
    output reg  [31:0]         fit_dzdx,
    output reg  [31:0]         fit_dzdy,
    output wire [24*LANES-1:0] old_rounded,
    output wire [37*LANES-1:0] new_raw
);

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

    // rounded to even and clamped; w is the plane value plus 128
    function [23:0] round_clamp;
        input [36:0] w;
        reg   [28:0] whole;
        begin
            whole = w[36:8];
            if (whole[28]) begin
                round_clamp = 24'd0;
            end else if (|whole[27:24]) begin
                round_clamp = 24'hffffff;
            end else begin
                round_clamp = {whole[23:1], whole[0] && (w[7:0] != 8'd0)};
            end
        end
    endfunction

    // fit selected by the registered corner write, for the start cycle; the
    // low byte of the base is zero in both fits
    wire [95:8] fit_next = ({{32{take_write[2]}}, {32{take_write[1]}}, {24{take_write[0]}}} & ahead_write)
                           | ({{32{!take_write[2]}}, {32{!take_write[1]}}, {24{!take_write[0]}}} & ahead_keep);

    always @(posedge clk) begin
        if (start) begin
            fit_base <= {fit_next[31:8], 8'd0};
            fit_dzdx <= fit_next[63:32];
            fit_dzdy <= fit_next[95:64];
        end
    end

    // the old plane's lanes step from the batch after theirs, the new plane's
    // take the first step from the start cycle's fit. The row step back of
    // the new plane is registered in the start cycle, for the second batch
    wire        run_shared = run_start || run_active;
    wire [36:0] old_step;
    wire [36:0] new_step;
    generate
        if (LANES == 4) begin : g_step_half
            wire [36:0] old_dx4 = {{3{old_slopes[31]}}, old_slopes[31:0], 2'b00};
            wire [36:0] new_dx4 = {{3{fit_dzdx[31]}}, fit_dzdx, 2'b00};
            wire [36:0] next_dx4 = {{3{fit_next[63]}}, fit_next[63:32], 2'b00};
            reg  [36:0] old_back;
            reg  [36:0] new_back;
            always @(posedge clk) begin
                old_back <= prefix_add37({{5{old_slopes[63]}}, old_slopes[63:32]}, ~old_dx4, 1'b1);
                if (start) begin
                    new_back <= prefix_add37({{5{fit_next[95]}}, fit_next[95:64]}, ~next_dx4, 1'b1);
                end
            end
            assign old_step = (run_shared && !step_odd[0]) ? old_back : old_dx4;
            assign new_step = start_step ? next_dx4 : (step_odd[1] ? new_back : new_dx4);
        end else if (LANES == 16) begin : g_step_two
            assign old_step = {{4{old_slopes[63]}}, old_slopes[63:32], 1'b0};
            assign new_step = start_step ? {{4{fit_next[95]}}, fit_next[95:64], 1'b0}
                                         : {{4{fit_dzdy[31]}}, fit_dzdy, 1'b0};
        end else begin : g_step_row
            assign old_step = {{5{old_slopes[63]}}, old_slopes[63:32]};
            assign new_step = start_step ? {{5{fit_next[95]}}, fit_next[95:64]}
                                         : {{5{fit_dzdy[31]}}, fit_dzdy};
        end
    endgenerate

    // lanes; the old plane holds the rounded value of this batch and the raw
    // value of the next, the new plane the raw value of this batch
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            reg  [36:0] value_old;
            reg  [23:0] round_old;
            reg  [36:0] value_new;
            wire [36:0] old_value = (lane_start[g] || lane_active[g]) ? value_old : slot_point[37*g +: 37];
            wire [36:0] new_value = ({37{lane_write[g]}} & write_value[37*g +: 37])
                                    | ({37{lane_keep[g]}} & keep_value[37*g +: 37])
                                    | ({37{!lane_new[g]}} & value_new);
            always @(posedge clk) begin
                round_old <= round_clamp(old_value);
                value_old <= prefix_add37(old_value, old_step, 1'b0);
                value_new <= prefix_add37(new_value, new_step, 1'b0);
            end
            assign old_rounded[24*g +: 24] = round_old;
            assign new_raw[37*g +: 37] = value_new;
        end
    endgenerate

endmodule
