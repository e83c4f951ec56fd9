// Sample FIFO, 8 x 20 bits, two clocks

module sample_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [19:0] wr_data,
    output logic        wr_room,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    input  logic        rd_pop2,
    output logic [19:0] rd_data0,
    output logic [19:0] rd_data1,
    output logic        rd_has2
);

    logic [19:0] entries [8];

    // Write side pointers
    logic [3:0] wr_bin;
    logic [3:0] wr_bin_next;
    logic [3:0] wr_gray;
    logic [2:0] rd_gray_wr;
    logic [3:0] rd_bin_wr;
    logic [3:0] wr_used;

    // Read side pointers, in pairs
    logic [2:0] rd_pairs;
    logic [2:0] rd_pairs_next;
    logic [2:0] rd_gray;
    logic [3:0] wr_gray_rd;
    logic [3:0] wr_bin_rd;
    logic [3:0] rd_used;

    // Store samples
    always_ff @(posedge wr_clk) begin
        if (wr_en) begin
            entries[wr_bin[2:0]] <= wr_data;
        end
    end

    // Advance the write pointer
    assign wr_bin_next = wr_bin + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (wr_en) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Synchronize the read pointer into the write clock
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_rd_sync
        sync_2ff u_sync (
            .clk  (wr_clk),
            .rst_n(wr_rst_n),
            .d    (rd_gray[bit_index]),
            .q    (rd_gray_wr[bit_index])
        );
    end

    // Convert to a sample count, which is always even on the read side
    assign rd_bin_wr[3] = rd_gray_wr[2];
    assign rd_bin_wr[2] = rd_gray_wr[2] ^ rd_gray_wr[1];
    assign rd_bin_wr[1] = rd_gray_wr[2] ^ rd_gray_wr[1] ^ rd_gray_wr[0];
    assign rd_bin_wr[0] = 1'b0;

    assign wr_used = wr_bin - rd_bin_wr;
    assign wr_room = wr_used <= 4'd6;

    // Advance the read pointer by one pair
    // The read side moves two samples at a time, so it counts pairs to keep a
    // single bit change per step in its Gray code. A reset of the write side
    // alone empties the read side synchronously, through rd_clear.
    assign rd_pairs_next = rd_pairs + 3'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_pairs <= '0;
            rd_gray <= '0;
        end else if (rd_clear) begin
            rd_pairs <= '0;
            rd_gray <= '0;
        end else if (rd_pop2) begin
            rd_pairs <= rd_pairs_next;
            rd_gray <= rd_pairs_next ^ (rd_pairs_next >> 1);
        end
    end

    // Synchronize the write pointer into the read clock
    // Three stages, so that the jump of a write-side reset arrives no earlier
    // than rd_clear, which comes through two.
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wr_sync
        sync_2ff #(.STAGES(3)) u_sync (
            .clk  (rd_clk),
            .rst_n(rd_rst_n),
            .d    (wr_gray[bit_index]),
            .q    (wr_gray_rd[bit_index])
        );
    end

    assign wr_bin_rd[3] = wr_gray_rd[3];
    assign wr_bin_rd[2] = wr_gray_rd[3] ^ wr_gray_rd[2];
    assign wr_bin_rd[1] = wr_gray_rd[3] ^ wr_gray_rd[2] ^ wr_gray_rd[1];
    assign wr_bin_rd[0] = wr_gray_rd[3] ^ wr_gray_rd[2] ^ wr_gray_rd[1] ^ wr_gray_rd[0];

    assign rd_used = wr_bin_rd - {rd_pairs, 1'b0};
    assign rd_has2 = !rd_clear && (rd_used >= 4'd2);

    // Read the oldest pair
    assign rd_data0 = entries[{rd_pairs[1:0], 1'b0}];
    assign rd_data1 = entries[{rd_pairs[1:0], 1'b1}];

    // Check the users
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge wr_clk) begin
        if (wr_rst_n && wr_en) begin
            assert (wr_used != 4'd8);
        end
    end

    always @(posedge rd_clk) begin
        if (rd_rst_n && rd_pop2) begin
            assert (rd_has2);
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
