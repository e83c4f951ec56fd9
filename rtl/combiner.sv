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

    logic              round_now;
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

    // Sum the four lanes when their results are valid
    always_ff @(posedge clk) begin
        if (lanes_done) begin
            sum_i <= 28'(signed'(lane_i[0])) + 28'(signed'(lane_i[1])) + 28'(signed'(lane_i[2])) + 28'(signed'(lane_i[3]));
            sum_q <= 28'(signed'(lane_q[0])) + 28'(signed'(lane_q[1])) + 28'(signed'(lane_q[2])) + 28'(signed'(lane_q[3]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_now <= 1'b0;
        end else begin
            round_now <= lanes_done;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= '0;
            y_q <= '0;
        end else if (round_now) begin
            y_i <= round_output(sum_i);
            y_q <= round_output(sum_q);
        end
    end

endmodule
