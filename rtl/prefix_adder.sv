// Parallel-prefix adder

module prefix_adder #(
    parameter int WIDTH = 26
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    function automatic int level_count(input int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(WIDTH);

    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] generate_level;
    logic [WIDTH-1:0] propagate_level;
    logic [WIDTH-1:0] generate_next;
    logic [WIDTH-1:0] propagate_next;
    logic [WIDTH-1:0] carry;

    // Combine group generate and propagate in Kogge-Stone order
    always_comb begin
        half_sum = a ^ b;
        generate_level = a & b;
        propagate_level = half_sum;
        for (int level = 0; level < LEVELS; level++) begin
            generate_next = generate_level;
            propagate_next = propagate_level;
            for (int position = 1 << level; position < WIDTH; position++) begin
                generate_next[position] = generate_level[position] | (propagate_level[position] & generate_level[position - (1 << level)]);
                propagate_next[position] = propagate_level[position] & propagate_level[position - (1 << level)];
            end
            generate_level = generate_next;
            propagate_level = propagate_next;
        end
    end

    // Form the sum from the carries into each bit
    assign carry = {generate_level[WIDTH-2:0], 1'b0};
    assign sum = half_sum ^ carry;

endmodule
