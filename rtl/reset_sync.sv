// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic released;

    // Assert at once, release after two edges
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_sync (
        .clk  (clk),
        .rst_n(rst_in_n),
        .d    (1'b1),
        .q    (released)
    );

    // Bypass in test mode so that scan controls the reset from the port
    assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
