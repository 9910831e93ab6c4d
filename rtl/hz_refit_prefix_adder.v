module hz_refit_prefix_adder #(
    parameter WIDTH = 37
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    // Kogge-Stone carries. The adder is a module of its own so that the
    // mapper sees it alone and keeps the log-depth tree
    reg [WIDTH-1:0] generate_bits;
    reg [WIDTH-1:0] propagate_bits;
    reg [WIDTH-1:0] carry_bits;
    reg [WIDTH-1:0] group_propagate;
    integer level;
    integer bit_index;
    always @(*) begin
        generate_bits = a & b;
        propagate_bits = a ^ b;
        carry_bits = generate_bits;
        carry_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
        group_propagate = propagate_bits;
        for (level = 1; level < WIDTH; level = level * 2) begin
            for (bit_index = WIDTH - 1; bit_index >= level; bit_index = bit_index - 1) begin
                carry_bits[bit_index] = carry_bits[bit_index]
                                        | (group_propagate[bit_index] & carry_bits[bit_index - level]);
                group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - level];
            end
        end
    end

    assign sum = propagate_bits ^ {carry_bits[WIDTH-2:0], carry};

endmodule
