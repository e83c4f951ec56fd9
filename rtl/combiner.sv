// Four-lane combiner

module combiner (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            lanes_done,
    input  logic [3:0][25:0] lane_i,
    input  logic [3:0][25:0] lane_q,
    output logic [11:0]     y_i,
    output logic [11:0]     y_q
);

    logic signed [27:0] sum_i;
    logic signed [27:0] sum_q;

    // Round half up at bit 8 and saturate to 12 bits
    function automatic logic [11:0] round_output(input logic signed [27:0] total);
        logic signed [19:0] scaled;
        scaled = 20'((total + 28'sd128) >>> 8);
        if (scaled > 20'sd2047) begin
            return 12'h7ff;
        end
        if (scaled < -20'sd2048) begin
            return 12'h800;
        end
        return scaled[11:0];
    endfunction

    // Sum, round and saturate the four lanes when their results are valid
    assign sum_i = 28'(signed'(lane_i[0])) + 28'(signed'(lane_i[1])) + 28'(signed'(lane_i[2])) + 28'(signed'(lane_i[3]));
    assign sum_q = 28'(signed'(lane_q[0])) + 28'(signed'(lane_q[1])) + 28'(signed'(lane_q[2])) + 28'(signed'(lane_q[3]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= '0;
            y_q <= '0;
        end else if (lanes_done) begin
            y_i <= round_output(sum_i);
            y_q <= round_output(sum_q);
        end
    end

endmodule
