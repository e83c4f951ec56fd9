// Four-state reset check of bodkin_xpic

module fourstate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TAPS = 10;
    localparam real DSP_PERIOD = 13.334;
    localparam real AFE_PERIOD = DSP_PERIOD * TAPS / 2;
    localparam real APB_PERIOD = 40.0;
    localparam int PAIRS = 12;
    localparam int REPORT_LIMIT = 10;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_COEF_H = 12'h200;
    localparam logic [11:0] ADDR_COEF_V = 12'h300;

    // Every input has a known value from time zero
    logic        clk_afe = 1'b0;
    logic        rst_afe_n = 1'b0;
    logic [79:0] afe_data = '0;
    logic        clk_dsp = 1'b0;
    logic        rst_dsp_n = 1'b0;
    logic [47:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [63:0] txf_in_data = '0;
    logic        txf_in_valid = 1'b0;
    logic [63:0] txf_out_data;
    logic        txf_out_valid;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_out;

    bodkin_xpic #(.TAPS(TAPS)) dut (.*);

    // Clocks, clk_afe locked to clk_dsp
    initial forever #(DSP_PERIOD / 2) clk_dsp = !clk_dsp;

    initial begin
        #2.1;
        forever #(AFE_PERIOD / 2) clk_afe = !clk_afe;
    end

    initial begin
        #5.3;
        forever #(APB_PERIOD / 2) pclk = !pclk;
    end

    // Drive samples and framer words
    always @(posedge clk_afe) begin
        afe_data <= #10 {$urandom, $urandom, $urandom};
    end

    always @(posedge clk_dsp) begin
        txf_in_valid <= #1 $urandom % 2;
        txf_in_data <= #1 {$urandom, $urandom};
    end

    // Checks
    bit armed = 1'b0;
    int failures = 0;
    int checks = 0;
    int pairs = 0;
    int tvalid_rises = 0;
    int txf_valid_rises = 0;
    int pready_rises = 0;
    int apb_accesses = 0;

    function automatic void fail(input string message);
        failures++;
        if (failures <= REPORT_LIMIT) begin
            $display("FOURSTATE FAIL at %.3f ns: %s", $realtime, message);
        end
    endfunction

    function automatic void expect_known(input string name, input bit unknown, input string shown);
        checks++;
        if (unknown) begin
            fail($sformatf("%s is %s", name, shown));
        end
    endfunction

    function automatic void check_controls();
        expect_known("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
        expect_known("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
        expect_known("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
        expect_known("txf_out_valid", $isunknown(txf_out_valid), $sformatf("%b", txf_out_valid));
        expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    endfunction

    // Check the control outputs at every change once the resets are released
    always @(m_axis_tvalid or apb_pready or apb_pslverr or txf_out_valid or scan_out) begin
        if (armed) begin
            check_controls();
        end
    end

    // Check each domain at its clock edges, data only where it is valid
    always @(posedge clk_dsp) begin
        if (armed) begin
            check_controls();
            if (m_axis_tvalid === 1'b1) begin
                expect_known("m_axis_tdata", $isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
            end
            if (txf_out_valid === 1'b1) begin
                expect_known("txf_out_data", $isunknown(txf_out_data), $sformatf("%h", txf_out_data));
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
                pairs++;
                if (pairs % 4 == 0) begin
                    $display("fourstate: %0d pairs out at %.3f ns", pairs, $realtime);
                end
            end
        end
    end

    always @(posedge pclk) begin
        if (armed) begin
            check_controls();
            if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
                expect_known("apb_prdata", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
            end
        end
    end

    // Count output activity
    always @(posedge m_axis_tvalid) tvalid_rises++;
    always @(posedge txf_out_valid) txf_valid_rises++;
    always @(posedge apb_pready) pready_rises++;

    // APB master, inputs change 1 ns after pclk
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        int waits;
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        waits = 0;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && waits < 500) begin
            waits++;
            @(posedge pclk);
        end
        if (apb_pready !== 1'b1) begin
            fail($sformatf("no PREADY for 0x%03h within %0d cycles", address, waits));
        end else if (apb_pslverr !== 1'b0) begin
            fail($sformatf("PSLVERR for 0x%03h", address));
        end
        rdata = apb_prdata;
        apb_accesses++;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        apb_access(1'b1, address, data, ignored);
        $display("fourstate: wrote 0x%08h to 0x%03h at %.3f ns", data, address, $realtime);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_access(1'b0, address, '0, data);
        $display("fourstate: read 0x%08h from 0x%03h at %.3f ns", data, address, $realtime);
    endtask

    task automatic end_run();
        $display("fourstate: %0d checks, %0d pairs, %0d APB accesses", checks, pairs, apb_accesses);
        $display("fourstate: rises of m_axis_tvalid %0d, txf_out_valid %0d, apb_pready %0d",
                 tvalid_rises, txf_valid_rises, pready_rises);
        if (checks == 0 || pairs < PAIRS || txf_valid_rises == 0 || pready_rises < apb_accesses) begin
            fail("the outputs did not move as expected");
        end
        if (failures > 0) begin
            $display("fourstate: %0d failures", failures);
            $display("FOURSTATE FAIL");
            $fatal(0, "four-state check failed");
        end
        $display("FOURSTATE PASS");
        $finish(0);
    endtask

    initial begin
        #10us;
        $display("fourstate: time-out at %.3f ns with %0d pairs out", $realtime, pairs);
        failures++;
        end_run();
    end

    // Hold every reset for its minimum length, then run traffic
    initial begin
        logic [31:0] data;

        $display("fourstate: resets asserted, clocks running");
        fork
            #(3 * APB_PERIOD) presetn = 1'b1;
            #(3 * AFE_PERIOD) rst_afe_n = 1'b1;
            #(3 * AFE_PERIOD) rst_dsp_n = 1'b1;
        join
        armed = 1'b1;
        $display("fourstate: resets released at %.3f ns, checks armed", $realtime);
        check_controls();

        // Read ID and set up while the stream is stopped
        apb_read(ADDR_ID, data);
        if (data !== {24'h585049, 8'(TAPS)}) begin
            fail($sformatf("ID reads 0x%08h", data));
        end
        apb_write(ADDR_CTRL, 32'h0000_0C16);
        apb_write(ADDR_COEF_H + 12'h000, 32'h0000_4000);
        apb_write(ADDR_COEF_V + 12'h004, 32'h0000_4000);
        apb_read(ADDR_COEF_H + 12'h000, data);
        if (data !== 32'h0000_4000) begin
            fail($sformatf("COEF_H[0] reads 0x%08h", data));
        end

        // Start the stream and read while frames run
        apb_write(ADDR_CTRL, 32'h0000_0C17);
        wait (pairs >= 2);
        apb_read(ADDR_STATUS, data);
        apb_read(ADDR_COEF_V + 12'h004, data);
        wait (pairs >= PAIRS);
        end_run();
    end

endmodule
