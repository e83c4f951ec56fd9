// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;
    localparam int PATTERN_BITS = 256 + 256 + 560;

    logic clk_dsp = 0;
    logic clk_afe = 0;
    logic pclk = 0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    bodkin_xpic dut (
        .clk_afe       (clk_afe),
        .rst_afe_n     (1'b1),
        .afe_data      ('0),
        .clk_dsp       (clk_dsp),
        .rst_dsp_n     (1'b1),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .pclk          (pclk),
        .presetn       (1'b1),
        .apb_paddr     ('0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_pwdata    ('0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .txf_in_data   ('0),
        .txf_in_valid  (1'b0),
        .txf_out_data  (),
        .txf_out_valid (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .test_mode     (1'b1),
        .scan_out      (scan_out)
    );

    // Run the three clocks at the shift period with unrelated phases
    initial begin
        #(PERIOD / 2);
        forever #(PERIOD / 2) clk_dsp = ~clk_dsp;
    end
    initial begin
        #(PERIOD / 2 + 7.0);
        forever #(PERIOD / 2) clk_afe = ~clk_afe;
    end
    initial begin
        #(PERIOD / 2 + 13.0);
        forever #(PERIOD / 2) pclk = ~pclk;
    end

    // Build the pattern: 0011, 0101, then a one walking through growing gaps
    logic pattern [PATTERN_BITS];
    initial begin
        int bit_index;
        bit_index = 0;
        for (int repeat_index = 0; repeat_index < 64; repeat_index++) begin
            pattern[bit_index++] = 0;
            pattern[bit_index++] = 0;
            pattern[bit_index++] = 1;
            pattern[bit_index++] = 1;
        end
        for (int repeat_index = 0; repeat_index < 64; repeat_index++) begin
            pattern[bit_index++] = 0;
            pattern[bit_index++] = 1;
            pattern[bit_index++] = 0;
            pattern[bit_index++] = 1;
        end
        for (int gap = 1; gap <= 32; gap++) begin
            pattern[bit_index++] = 1;
            for (int zero = 0; zero < gap; zero++) pattern[bit_index++] = 0;
        end
        if (bit_index != PATTERN_BITS) $fatal(1, "pattern has %0d bits, expected %0d", bit_index, PATTERN_BITS);
    end

    // Read chain lengths, clocks and polarity
    int length [CHAINS];
    int clock_of [CHAINS];
    int inverted [CHAINS];
    int errors [CHAINS];
    int checked [CHAINS];
    int first_error [CHAINS];
    int finished = 0;
    initial begin
        logic [63:0] clock_name;
        int value;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            checked[chain] = 0;
            first_error[chain] = -1;
            inverted[chain] = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)
                    || !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
                $display("scan_shift_tb: ERROR no length or clock for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            value = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
            inverted[chain] = value;
            if (clock_name == "clk_dsp") clock_of[chain] = 0;
            else if (clock_name == "clk_afe") clock_of[chain] = 1;
            else if (clock_name == "pclk") clock_of[chain] = 2;
            else begin
                $display("scan_shift_tb: ERROR unknown clock %0s for chain %0d", clock_name, chain);
                $finish;
            end
            if (inverted[chain])
                $display("scan_shift_tb: chain %0d, %0d flops on %0s, inverted", chain, length[chain], clock_name);
            else
                $display("scan_shift_tb: chain %0d, %0d flops on %0s", chain, length[chain], clock_name);
        end
    end

    // Shift each chain on its own clock: sample at the falling edge, then drive the next bit
    for (genvar chain = 0; chain < CHAINS; chain++) begin : shifter
        wire clock = clock_of[chain] == 0 ? clk_dsp : clock_of[chain] == 1 ? clk_afe : pclk;
        initial begin
            int offset;
            int bit_index;
            logic expected;
            #1;
            offset = (chain * 131) % PATTERN_BITS;
            for (int cycle = 0; cycle < length[chain] + PATTERN_BITS; cycle++) begin
                @(negedge clock);
                if (cycle >= length[chain]) begin
                    bit_index = cycle - length[chain];
                    expected = pattern[(bit_index + offset) % PATTERN_BITS] ^ (inverted[chain] != 0);
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5)
                            $display("scan_shift_tb: chain %0d bit %0d: scan_out %b, expected %b", chain,
                                bit_index, scan_out[chain], expected);
                        if (first_error[chain] < 0) first_error[chain] = bit_index;
                        errors[chain]++;
                    end
                end
                if (cycle < PATTERN_BITS) scan_in[chain] = pattern[(cycle + offset) % PATTERN_BITS];
                else scan_in[chain] = 1'bx;
            end
            finished++;
        end
    end

    // Report every chain once all have finished
    initial begin
        int failed;
        wait (finished == CHAINS);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain])
                $display("scan_shift_tb: chain %0d, %0d flops, %0d bits checked, %0d mismatches, first at bit %0d",
                    chain, length[chain], checked[chain], errors[chain], first_error[chain]);
            else
                $display("scan_shift_tb: chain %0d, %0d flops, %0d bits checked, no mismatch", chain,
                    length[chain], checked[chain]);
            if (errors[chain] || checked[chain] != PATTERN_BITS) failed++;
        end
        if (failed) $display("scan_shift_tb: FAIL, %0d chains", failed);
        else $display("scan_shift_tb: PASS");
        $finish;
    end

endmodule
