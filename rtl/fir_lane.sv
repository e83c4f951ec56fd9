// FIR multiply-accumulate lane

module fir_lane #(
    parameter int TAPS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Multiply and accumulate
    input  logic [19:0] sample,
    input  logic [TAPS-1:0] multiply_select,
    input  logic        accumulate_first,
    output logic [25:0] result_i,
    output logic [25:0] result_q,

    // Working-copy writes
    input  logic        copy_write,
    input  logic [3:0]  copy_slot,
    input  logic [19:0] copy_value,
    input  logic        clear,
    input  logic [3:0]  clear_slot,

    // Tracker read port
    input  logic [3:0]  probe_slot,
    output logic [19:0] probe_coef
);

    logic [TAPS-1:0]    slot_clear;
    logic [TAPS-1:0]    slot_enable;
    logic [TAPS-1:0]    slot_clk;
    logic [19:0]        coef [TAPS];
    logic [19:0]        weight;
    logic [19:0]        weight_held;
    logic [19:0]        sample_held;

    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;
    logic signed [9:0]  weight_i;
    logic signed [9:0]  weight_q;
    logic signed [19:0] product_ii;
    logic signed [19:0] product_qq;
    logic signed [19:0] product_iq;
    logic signed [19:0] product_qi;
    logic signed [20:0] term_i;
    logic signed [20:0] term_q;
    logic [25:0]        addend_i;
    logic [25:0]        addend_q;
    logic [25:0]        sum_i;
    logic [25:0]        sum_q;

    // Working-copy slots, each on its own gated clock
    // One gate level per slot keeps the clock tree shallow. A clear and a copy
    // can meet in one cycle only on different slots.
    for (genvar slot = 0; slot < TAPS; slot++) begin : g_slot
        assign slot_clear[slot] = clear && clear_slot == 4'(slot);
        assign slot_enable[slot] = slot_clear[slot] || (copy_write && copy_slot == 4'(slot));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_enable[slot]),
            .test_enable (test_mode),
            .gated_clk   (slot_clk[slot])
        );

        always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
            if (!rst_n) begin
                coef[slot] <= '0;
            end else begin
                coef[slot] <= slot_clear[slot] ? 20'd0 : copy_value;
            end
        end
    end

    assign probe_coef = coef[probe_slot];

    // Select the working coefficient of this multiply
    always_comb begin
        weight = '0;
        for (int slot = 0; slot < TAPS; slot++) begin
            weight = weight | (coef[slot] & {20{multiply_select[slot]}});
        end
    end

    // Hold the operands of the multiply
    // The coefficient is still read in the multiply's own cycle, so the schedule's visibility
    // of write-backs is unchanged. The products follow one cycle later.
    always_ff @(posedge clk) begin
        weight_held <= weight;
        sample_held <= sample;
    end

    // Complex product of sample and working coefficient
    assign sample_i = sample_held[9:0];
    assign sample_q = sample_held[19:10];
    assign weight_i = weight_held[9:0];
    assign weight_q = weight_held[19:10];
    assign product_ii = sample_i * weight_i;
    assign product_qq = sample_q * weight_q;
    assign product_iq = sample_i * weight_q;
    assign product_qi = sample_q * weight_i;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_i <= '0;
            term_q <= '0;
        end else begin
            term_i <= 21'(product_ii) - 21'(product_qq);
            term_q <= 21'(product_iq) + 21'(product_qi);
        end
    end

    // Accumulate, starting a new sum with tap 0
    assign addend_i = accumulate_first ? 26'd0 : result_i;
    assign addend_q = accumulate_first ? 26'd0 : result_q;

    prefix_adder #(.WIDTH(26)) u_add_i (
        .a   (addend_i),
        .b   (26'(term_i)),
        .sum (sum_i)
    );

    prefix_adder #(.WIDTH(26)) u_add_q (
        .a   (addend_q),
        .b   (26'(term_q)),
        .sum (sum_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_i <= '0;
            result_q <= '0;
        end else begin
            result_i <= sum_i;
            result_q <= sum_q;
        end
    end

endmodule
