// Stream output buffer

module axis_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pair_valid,
    input  logic [47:0] pair_data,
    output logic [47:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        overflow_event
);

    localparam int Depth = 4;

    logic [47:0] slots [Depth];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic        full;
    logic        push;
    logic        pop;

    // Drop a new pair when full, even if one leaves in the same cycle
    assign full = count == 3'(Depth);
    assign push = pair_valid && !full;
    assign pop = m_axis_tvalid && m_axis_tready;
    assign overflow_event = pair_valid && full;

    // Advance pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count <= count + 3'(push) - 3'(pop);
        end
    end

    // Store pairs
    always_ff @(posedge clk) begin
        if (push) begin
            slots[tail] <= pair_data;
        end
    end

    assign m_axis_tvalid = count != 3'd0;
    assign m_axis_tdata = slots[head];

endmodule
