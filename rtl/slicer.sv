// Square-QAM slicer

module slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        decide,
    input  logic [2:0]  qam,
    input  logic [11:0] y_i,
    input  logic [11:0] y_q,
    output logic [11:0] error_i,
    output logic [11:0] error_q
);

    logic [2:0] order;

    // Error e = sat_12(d - y) against the nearest level, with levels at odd multiples of 2^(8 - order)
    function automatic logic [11:0] slice_error(input logic signed [11:0] y, input logic [2:0] size);
        logic signed [12:0] step;
        logic signed [12:0] limit;
        logic signed [12:0] level;
        logic signed [12:0] difference;
        step = 13'sd256 >>> size;
        limit = 13'sd512 - step;
        level = (13'(y) & ~((step <<< 1) - 13'sd1)) + step;
        if (level > limit) begin
            level = limit;
        end
        if (level < -limit) begin
            level = -limit;
        end
        difference = level - 13'(y);
        if (difference > 13'sd2047) begin
            return 12'h7ff;
        end
        if (difference < -13'sd2048) begin
            return 12'h800;
        end
        return difference[11:0];
    endfunction

    // Treat orders above 1024-QAM as 1024-QAM
    assign order = (qam > 3'd4) ? 3'd4 : qam;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i <= '0;
            error_q <= '0;
        end else if (decide) begin
            error_i <= slice_error(y_i, order);
            error_q <= slice_error(y_q, order);
        end
    end

endmodule
