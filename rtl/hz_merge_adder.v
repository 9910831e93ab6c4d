module hz_merge_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    // Kogge-Stone prefix of generate and propagate. The adder is a module of its
    // own so that the mapper keeps the prefix tree rather than a ripple chain.
    reg [WIDTH-1:0] g;
    reg [WIDTH-1:0] p;
    reg [WIDTH-1:0] h;
    reg [WIDTH-1:0] t;
    integer level;
    integer bit_index;
    always @(*) begin
        g = a & b;
        p = a ^ b;
        g[0] = g[0] | (p[0] & carry);
        h = g;
        t = p;
        for (level = 1; level < WIDTH; level = level * 2) begin
            for (bit_index = WIDTH - 1; bit_index >= level; bit_index = bit_index - 1) begin
                h[bit_index] = h[bit_index] | (t[bit_index] & h[bit_index - level]);
                t[bit_index] = t[bit_index] & t[bit_index - level];
            end
        end
    end

    assign sum = p ^ {h[WIDTH-2:0], carry};

endmodule
