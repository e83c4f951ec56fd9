// Two-flop synchronizer

module sync_2ff #(
    parameter logic RESET_VALUE = 1'b0,
    parameter int   STAGES = 2
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    // Add a third stage where the output must trail another synchronizer
    if (STAGES == 3) begin : g_third
        logic stage3;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage3 <= RESET_VALUE;
            end else begin
                stage3 <= stage2;
            end
        end

        assign q = stage3;
    end else begin : g_two
        assign q = stage2;
    end

endmodule
