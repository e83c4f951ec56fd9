// Two resets in one clock

module two_resets (
    input  logic clk,
    input  logic rst_a_n,
    input  logic rst_b_n,
    input  logic start,
    output logic done,
    output logic seen
);

    logic armed;
    logic running;
    logic finished;
    logic armed_a;

    // Arm on start, cleared by rst_b_n
    always_ff @(posedge clk or negedge rst_b_n) begin
        if (!rst_b_n) begin
            armed <= 1'b0;
        end else begin
            armed <= start;
        end
    end

    // Take armed directly although only rst_a_n clears these
    always_ff @(posedge clk or negedge rst_a_n) begin
        if (!rst_a_n) begin
            running <= 1'b0;
            finished <= 1'b0;
        end else begin
            running <= armed;
            finished <= running;
        end
    end

    // Take armed through a synchronizer, the accepted way
    sync_2ff u_sync (
        .clk  (clk),
        .rst_n(rst_a_n),
        .d    (armed),
        .q    (armed_a)
    );

    assign done = finished;
    assign seen = armed_a;

endmodule
