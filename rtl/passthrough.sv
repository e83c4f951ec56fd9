// Framer pass-through register

module passthrough (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] txf_in_data,
    input  logic        txf_in_valid,
    output logic [63:0] txf_out_data,
    output logic        txf_out_valid
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txf_out_valid <= 1'b0;
        end else begin
            txf_out_valid <= txf_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        txf_out_data <= txf_in_data;
    end

endmodule
