// SRAM wrapper, 256 x 32

module sram_256x32 (
    input  logic        clk,
    input  logic        p0_en,
    input  logic        p0_write,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [7:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    logic [31:0] macro_dout0;
    logic [31:0] macro_dout1;
    logic [31:0] p0_capture;
    logic [31:0] p1_capture;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0  (clk),
        .csb0  (!p0_en),
        .web0  (!p0_write),
        .wmask0(4'b1111),
        .addr0 (p0_addr),
        .din0  (p0_wdata),
        .dout0 (macro_dout0),
        .clk1  (clk),
        .csb1  (!p1_en),
        .addr1 (p1_addr),
        .dout1 (macro_dout1)
    );

    // Capture read data at the rising edge after the access
    // The macro holds its data only briefly after that edge, so these
    // registers take the pins directly and sit in the macro's clock group.
    always_ff @(posedge clk) begin
        p0_capture <= macro_dout0;
        p1_capture <= macro_dout1;
    end

    assign p0_rdata = p0_capture;
    assign p1_rdata = p1_capture;

endmodule
