// SRAM macro model for simulation

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [256];

    logic        select0_n;
    logic        write0_n;
    logic [3:0]  mask0;
    logic [7:0]  address0;
    logic [31:0] data0;
    logic        select1_n;
    logic [7:0]  address1;

    // Register port 0 and drop its output 1 ns after the edge, as the kit's model does
    always @(posedge clk0) begin
        select0_n <= csb0;
        write0_n <= web0;
        mask0 <= wmask0;
        address0 <= addr0;
        data0 <= din0;
        dout0 <= #1ns 'x;
    end

    // Register port 1 and invalidate its output after the hold time
    always @(posedge clk1) begin
        select1_n <= csb1;
        address1 <= addr1;
        dout1 <= #1ns 'x;
    end

    // Write port 0 bytes at the falling edge
    always @(negedge clk0) begin
        if (!select0_n && !write0_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (mask0[lane]) begin
                    memory[address0][lane*8 +: 8] <= data0[lane*8 +: 8];
                end
            end
        end
    end

    // Read port 0 3 ns after the falling edge
    always @(negedge clk0) begin
        if (!select0_n && write0_n) begin
            dout0 <= #3ns memory[address0];
        end
    end

    // Read port 1 3 ns after the falling edge
    always @(negedge clk1) begin
        if (!select1_n) begin
            dout1 <= #3ns memory[address1];
        end
    end

endmodule
