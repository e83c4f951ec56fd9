// Sample bus capture

module afe_capture (
    input  logic             clk_afe,
    input  logic             rst_n,
    input  logic [79:0]      afe_data,
    input  logic             core_ready_afe,
    input  logic             fifo_room,
    output logic             fifo_write,
    output logic [3:0][19:0] fifo_wdata,
    output logic             drop_toggle
);

    logic [79:0] sample;
    logic        sample_taken;
    logic        sample_odd;
    logic        pair_dropped;
    logic        pair_start;
    logic        drop_pair;

    // Register the bus at every edge
    always_ff @(posedge clk_afe) begin
        sample <= afe_data;
    end

    // Decide at the first sample of a pair
    assign pair_start = sample_taken && !sample_odd;
    assign drop_pair = pair_start && !fifo_room;

    // Track acceptance and pair phase of the registered sample
    // The ready flag is taken from before the edge, so acceptance starts one
    // edge after the synchronizer output rises and always with an even sample.
    always_ff @(posedge clk_afe or negedge rst_n) begin
        if (!rst_n) begin
            sample_taken <= 1'b0;
            sample_odd <= 1'b0;
            pair_dropped <= 1'b0;
            drop_toggle <= 1'b0;
        end else begin
            if (pair_start) begin
                sample_taken <= 1'b1;
                sample_odd <= 1'b1;
            end else begin
                sample_taken <= core_ready_afe;
                sample_odd <= 1'b0;
            end
            pair_dropped <= drop_pair;
            if (drop_pair) begin
                drop_toggle <= !drop_toggle;
            end
        end
    end

    // Write the registered sample at the next edge
    assign fifo_write = sample_taken && (sample_odd ? !pair_dropped : fifo_room);
    assign fifo_wdata = sample;

endmodule
