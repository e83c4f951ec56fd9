// Bodkin-XPIC top-level testbench

`timescale 1ns/1ps

module bodkin_xpic_tb;

  // Must equal the default of the design's TAPS, which ID bits 7:0 report
  localparam int TAPS = 10;
  localparam int WORDS = 4 * TAPS;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_OUTPUTS = 8192;
  localparam int MAX_SETUP = 512;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_TRACE = 16384;
  localparam int MAX_DELAY = 192;
  localparam real PCLK_PERIOD = 40.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DELAY = 12'h010;
  localparam logic [11:0] ADDR_COEF_H = 12'h200;
  localparam logic [11:0] ADDR_COEF_V = 12'h300;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0C10;
  localparam logic [31:0] ID_VALUE = {24'h585049, 8'(TAPS)};

  localparam int STATUS_FIFO_OVERFLOW = 0;
  localparam int STATUS_STREAM_OVERFLOW = 1;
  localparam int STATUS_DSP_RESET = 8;
  localparam int STATUS_READY = 9;

  // Ports
  logic clk_dsp = 1'b0;
  logic clk_afe = 1'b0;
  logic pclk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_afe_n = 1'b0;
  logic presetn = 1'b0;
  logic [79:0] afe_data = '0;
  logic [47:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [63:0] txf_in_data = '0;
  logic txf_in_valid = 1'b0;
  logic [63:0] txf_out_data;
  logic txf_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bodkin_xpic dut (
    .clk_afe       (clk_afe),
    .rst_afe_n     (rst_afe_n),
    .afe_data      (afe_data),
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .txf_in_data   (txf_in_data),
    .txf_in_valid  (txf_in_valid),
    .txf_out_data  (txf_out_data),
    .txf_out_valid (txf_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  int seeds = 1;
  bit configured = 1'b0;
  real start_time = 0.0;
  real dsp_period = 13.333;
  real dsp_high = 6.666;
  real dsp_low = 6.667;
  real afe_nominal = 13.333 * real'(TAPS) / 2.0;
  real afe_period = 13.333 * real'(TAPS) / 2.0;
  real afe_jitter = 0.3;
  real afe_data_delay = 10.0;
  real pclk_phase = 7.0;
  real watchdog_ns = 2.0e6;

  // Bench-local random numbers, so that reseeding the simulator's generator changes nothing
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 32'd1000001) / 1.0e6;
  endfunction

  // Error reporting
  int error_count = 0;
  string first_error = "";
  longint dsp_cycle = 0;
  longint checked_total = 0;

  task automatic report_error(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL: %s (clk_dsp cycle %0d, %0.3f ns)", message, dsp_cycle, $realtime);
    $error("%s", message);
  endtask

  task automatic finish_run();
    $display("INFO %s: %0d clk_dsp cycles, %0d outputs checked", test_name, dsp_cycle, checked_total);
    $display("FIGURE cycles %0d", dsp_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // Case files
  logic [31:0] info [0:31];
  logic [79:0] samples [0:MAX_SAMPLES-1];
  logic [47:0] expected [0:MAX_OUTPUTS-1];
  logic [43:0] setup [0:MAX_SETUP-1];
  logic [83:0] events [0:MAX_EVENTS-1];
  logic [71:0] trace [0:MAX_TRACE-1];
  int n_samples = 0;
  int n_outputs = 0;
  int n_setup = 0;
  int n_events = 0;
  int n_trace = 0;
  int case_qam = 0;
  logic [31:0] case_ctrl = '0;
  int pause_cycles = 400;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "samples.hex"})
        || !file_exists({folder, "expected.hex"}) || !file_exists({folder, "setup.hex"})) begin
      report_error($sformatf("case %s is missing in tests/cases", name));
      finish_run();
    end
    for (int i = 0; i < 32; i++)
      info[i] = '0;
    $readmemh({folder, "info.hex"}, info);
    n_samples = int'(info[0]);
    n_outputs = int'(info[1]);
    n_setup = int'(info[2]);
    n_events = int'(info[3]);
    n_trace = int'(info[7]);
    if (n_samples > MAX_SAMPLES || n_outputs > MAX_OUTPUTS || n_setup > MAX_SETUP
        || n_events > MAX_EVENTS || n_trace > MAX_TRACE || n_samples < 2 || n_setup < 1) begin
      report_error($sformatf("case %s does not fit the bench (%0d samples, %0d outputs)",
                             name, n_samples, n_outputs));
      finish_run();
    end
    if (int'(info[31]) != TAPS) begin
      report_error($sformatf("case %s is made for TAPS = %0d, the bench for %0d", name, info[31], TAPS));
      finish_run();
    end
    $readmemh({folder, "samples.hex"}, samples, 0, n_samples - 1);
    $readmemh({folder, "expected.hex"}, expected, 0, n_outputs - 1);
    $readmemh({folder, "setup.hex"}, setup, 0, n_setup - 1);
    if (n_events > 0) begin
      if (!file_exists({folder, "events.hex"})) begin
        report_error($sformatf("case %s lists events but has no events.hex", name));
        finish_run();
      end
      $readmemh({folder, "events.hex"}, events, 0, n_events - 1);
    end
    if (n_trace > 0) begin
      if (!file_exists({folder, "trace.hex"})) begin
        report_error($sformatf("case %s lists a trace but has no trace.hex", name));
        finish_run();
      end
      $readmemh({folder, "trace.hex"}, trace, 0, n_trace - 1);
    end
    case_qam = int'(info[4]);
    case_ctrl = info[6];
    if (info[30] != 0)
      pause_cycles = int'(info[30]);
    if (setup[n_setup-1][43:32] != ADDR_CTRL || setup[n_setup-1][31:0] != case_ctrl
        || !case_ctrl[0])
      report_error($sformatf("case %s: the last setup write is not the starting CTRL", name));
    $display("INFO case %s: %0d samples, %0d outputs, %0d setup writes, %0d events, %0d trace entries, CTRL 0x%08x",
             name, n_samples, n_outputs, n_setup, n_events, n_trace, case_ctrl);
  endtask

  // Clocks, which stop at the end of a period when configured falls and start again at its rise
  initial begin : dsp_clock
    forever begin
      wait (configured);
      while (configured) begin
        clk_dsp = 1'b1;
        #(dsp_high);
        clk_dsp = 1'b0;
        #(dsp_low);
      end
    end
  end

  always @(posedge clk_dsp)
    dsp_cycle <= dsp_cycle + 1;

  initial begin : apb_clock
    forever begin
      wait (configured);
      #(pclk_phase);
      while (configured) begin
        pclk = 1'b1;
        #(PCLK_PERIOD / 2.0);
        pclk = 1'b0;
        #(PCLK_PERIOD / 2.0);
      end
    end
  end

  // Sample bus source
  bit afe_run = 1'b0;
  bit afe_from_case = 1'b0;
  int afe_position = 0;
  int afe_junk_left = 0;
  int afe_bus_position = -1;
  int afe_registered_position = -1;
  int afe_stop_at = -1;
  longint afe_edges = 0;
  longint afe_case_words = 0;
  int afe_fast_edges = 0;
  real afe_fast_period = 0.0;
  real afe_restart_delay = -1.0;

  task automatic load_afe_bus();
    if (afe_junk_left > 0 || !afe_from_case) begin
      afe_data = {16'(random32()), random32(), random32()};
      afe_bus_position = -1;
      if (afe_junk_left > 0)
        afe_junk_left--;
    end else begin
      afe_data = samples[afe_position % n_samples];
      afe_bus_position = afe_position;
      afe_position++;
    end
  endtask

  // Jitter moves every rising edge around its nominal time and never accumulates, so the clock stays locked.
  initial begin : afe_clock
    real jitter_now;
    real jitter_next;
    real period;
    real data_delay;
    forever begin
      wait (configured);
      jitter_now = 0.0;
      while (configured) begin
        if (!afe_run) begin
          clk_afe = 1'b0;
          wait (afe_run || !configured);
          if (!configured)
            break;
          if (afe_restart_delay >= 0.0)
            #(afe_restart_delay);
          else
            #(random_real(3.0, afe_nominal));
          jitter_now = 0.0;
        end
        clk_afe = 1'b1;
        afe_edges++;
        afe_registered_position = afe_bus_position;
        if (afe_bus_position >= 0)
          afe_case_words++;
        period = afe_period;
        if (afe_fast_edges > 0) begin
          period = afe_fast_period;
          afe_fast_edges--;
        end

        // Change the bus within the high phase, which the fast stretch can make shorter than the sample delay
        data_delay = afe_data_delay < period / 2.0 - 1.0 ? afe_data_delay : period / 2.0 - 1.0;
        #(data_delay);
        load_afe_bus();
        #(period / 2.0 - data_delay);
        clk_afe = 1'b0;
        if (afe_stop_at >= 0 && afe_registered_position == afe_stop_at) begin
          afe_stop_at = -1;
          afe_run = 1'b0;
        end else begin
          jitter_next = random_real(-afe_jitter, afe_jitter);
          #(period / 2.0 + jitter_next - jitter_now);
          jitter_now = jitter_next;
        end
      end
    end
  end

  // APB master
  int apb_wait_limit = 400;
  int apb_last_waits = 0;
  real apb_done_time = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted,
                              input bit immediate = 1'b0);
    int waits;
    if (!immediate) begin
      @(posedge pclk);
      #2.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    @(posedge pclk);
    #2.0;
    apb_penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    forever begin
      #(PCLK_PERIOD - 3.0);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_done_time = $realtime;
        break;
      end
      if (apb_pready !== 1'b0)
        report_error($sformatf("PREADY unknown in an access to 0x%03x", address));
      waits++;
      if (waits > apb_wait_limit) begin
        report_error($sformatf("PREADY timeout in an access to 0x%03x", address));
        finish_run();
      end
      @(posedge pclk);
      #2.0;
    end
    apb_last_waits = waits;
    @(posedge pclk);
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random32());
  endtask

  function automatic bit coefficient_address(input logic [11:0] address);
    return address[11:9] == 3'b001;
  endfunction

  // Error response of an access by the register map, with the clk_dsp domain out of reset
  function automatic bit expected_slverr(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address == ADDR_ID || word_address == ADDR_CTRL || word_address == ADDR_STATUS)
      return 1'b0;
    if (word_address >= ADDR_DELAY && word_address < ADDR_DELAY + 16)
      return write && data[7:0] > 8'(MAX_DELAY);
    if (coefficient_address(word_address))
      return int'(word_address[7:2]) >= WORDS;
    return 1'b1;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, slverr, aborted);
    if (aborted)
      report_error($sformatf("write of 0x%03x aborted by presetn", address));
    else if (slverr !== expected_slverr(1'b1, address, data))
      report_error($sformatf("write of 0x%08x to 0x%03x: PSLVERR %0b, expected %0b",
                             data, address, slverr, expected_slverr(1'b1, address, data)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, slverr, aborted);
    if (aborted)
      report_error($sformatf("read of 0x%03x aborted by presetn", address));
    else if (slverr !== expected_slverr(1'b0, address, '0))
      report_error($sformatf("read of 0x%03x: PSLVERR %0b, expected %0b",
                             address, slverr, expected_slverr(1'b0, address, '0)));
    else if (slverr && data !== '0)
      report_error($sformatf("read of 0x%03x with PSLVERR returned 0x%08x", address, data));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      report_error($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, value));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input string what);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    apb_transfer(write, address, wdata, data, slverr, aborted);
    if (slverr !== 1'b1 || aborted)
      report_error($sformatf("%s: access to 0x%03x completed without PSLVERR", what, address));
    else if (!write && data !== '0)
      report_error($sformatf("%s: read of 0x%03x with PSLVERR returned 0x%08x", what, address, data));
  endtask

  task automatic apb_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // Stream sink and pass-through check, driven 1 ns after each clk_dsp edge and sampled 1 ns before the next
  int tready_mode = 0;
  int tready_percent = 100;
  int tready_low_max = 2 * TAPS;
  int tready_high_min = 6;
  int tready_phase_left = 0;
  bit tready_phase_high = 1'b1;

  bit compare_on = 1'b0;
  int expected_next = 0;
  int outputs_case = 0;
  longint outputs_total = 0;
  int gap_allowed = 0;
  int gap_size = 0;
  int accepted_since_stall = 0;
  int accepted_before_gap = -1;

  bit measure_on = 1'b0;
  longint last_output_cycle = -1;
  longint previous_gap = -1;
  longint spacing_first_cycle = -1;
  longint spacing_last_cycle = -1;
  longint spacing_count = 0;
  longint spacing_max = 0;
  longint adaptation_max = 0;

  int current_qam = 1;
  real error_energy [0:3];
  int error_blocks [0:3];

  logic [63:0] txf_previous_data = '0;
  logic txf_previous_valid = 1'b0;
  int dsp_reset_age = 0;
  bit hold_pending = 1'b0;
  logic [47:0] hold_data = '0;

  function automatic bit next_tready();
    case (tready_mode)
      0: return 1'b1;
      1: return random_range(1, 100) <= tready_percent;
      2: begin
        if (tready_phase_left == 0) begin
          tready_phase_high = !tready_phase_high;
          tready_phase_left = tready_phase_high ? random_range(tready_high_min, 3 * tready_high_min)
                                                : random_range(1, tready_low_max);
        end
        tready_phase_left--;
        return tready_phase_high;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic int slice_error(input logic [11:0] y_bits, input int qam);
    int y;
    int step;
    int k;
    int decision;
    int level;
    y = int'($signed(y_bits));
    level = qam > 4 ? 4 : qam;
    step = 1 << (8 - level);
    k = 9 - level;
    decision = ((y >>> k) <<< k) + step;
    if (decision > 512 - step)
      decision = 512 - step;
    if (decision < -(512 - step))
      decision = -(512 - step);
    return decision - y;
  endfunction

  task automatic note_output(input logic [47:0] data);
    int index;
    int quarter;
    real energy;
    outputs_case++;
    outputs_total++;
    accepted_since_stall++;

    // Compare in order
    if (compare_on) begin
      if (expected_next >= n_outputs) begin
        report_error($sformatf("output %0d beyond the %0d expected", expected_next, n_outputs));
      end else if (data === expected[expected_next]) begin
        expected_next++;
        checked_total++;
      end else if (gap_allowed > 0) begin
        index = -1;
        for (int j = expected_next + 1; j < n_outputs && j <= expected_next + gap_allowed; j++)
          if (index < 0 && data === expected[j])
            index = j;
        if (index < 0) begin
          report_error($sformatf("output %0d is 0x%012x, expected 0x%012x, and no later pair matches",
                                 expected_next, data, expected[expected_next]));
          expected_next++;
        end else begin
          gap_size = index - expected_next;
          outputs_case += gap_size;
          accepted_before_gap = accepted_since_stall - 1;
          $display("INFO outputs %0d to %0d dropped at the stream buffer", expected_next, index - 1);
          expected_next = index + 1;
          checked_total++;
          gap_allowed = 0;
        end
      end else begin
        report_error($sformatf("output %0d is 0x%012x, expected 0x%012x",
                               expected_next, data, expected[expected_next]));
        expected_next++;
      end
    end

    // Error energy of the slicer by quarter of the case
    if (compare_on && n_outputs >= 8) begin
      quarter = ((expected_next - 1) * 4) / n_outputs;
      if (quarter >= 0 && quarter < 4) begin
        energy = 0.0;
        for (int part = 0; part < 4; part++)
          energy += real'(slice_error(data[12*part +: 12], current_qam) ** 2);
        error_energy[quarter] += energy;
        error_blocks[quarter]++;
      end
    end

    // Spacing and adaptation delay
    if (measure_on && last_output_cycle >= 0) begin
      longint gap;
      gap = dsp_cycle - last_output_cycle;
      if (spacing_first_cycle < 0)
        spacing_first_cycle = last_output_cycle;
      spacing_last_cycle = dsp_cycle;
      spacing_count++;
      if (gap > spacing_max)
        spacing_max = gap;
      if (previous_gap >= 0 && previous_gap + gap + longint'(TAPS) > adaptation_max)
        adaptation_max = previous_gap + gap + longint'(TAPS);
      previous_gap = gap;
    end
    last_output_cycle = measure_on ? dsp_cycle : -1;
  endtask

  initial begin : stream_side
    bit tready_now;
    forever begin
      wait (configured);

      // Skip the first clk_dsp edge, which rises in the step that raises configured and would race this wait
      @(negedge clk_dsp or negedge configured);
      while (configured) begin
        @(posedge clk_dsp or negedge configured);
        if (!configured)
          break;
        #1.0;
        tready_now = next_tready();
        m_axis_tready = tready_now;
        txf_previous_data = txf_in_data;
        txf_previous_valid = txf_in_valid;
        txf_in_data = {random32(), random32()};
        txf_in_valid = 1'(random32());
        #(dsp_period - 2.0);

        // Pass-through, exactly one stage once the reset has passed
        if (!rst_dsp_n) begin
          dsp_reset_age = 0;
          if (txf_out_valid !== 1'b0)
            report_error("txf_out_valid not low while rst_dsp_n is asserted");
        end else begin
          if (dsp_reset_age < 1000)
            dsp_reset_age++;
          if (dsp_reset_age == 1 && txf_out_valid !== 1'b0)
            report_error("txf_out_valid not low in the first cycle after rst_dsp_n");
          else if (dsp_reset_age <= 3 && txf_out_valid !== 1'b0 && txf_out_valid !== txf_previous_valid)
            report_error("txf_out_valid wrong shortly after rst_dsp_n");
          else if (dsp_reset_age > 3 && (txf_out_valid !== txf_previous_valid || txf_out_data !== txf_previous_data))
            report_error($sformatf("pass-through gives %0b/0x%016x, expected %0b/0x%016x",
                                   txf_out_valid, txf_out_data, txf_previous_valid, txf_previous_data));
        end

        // Stream
        if (!rst_dsp_n) begin
          if (m_axis_tvalid !== 1'b0)
            report_error("m_axis_tvalid not low while rst_dsp_n is asserted");
          hold_pending = 1'b0;
        end else if (configured && dsp_reset_age > 0) begin
          if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
            report_error("m_axis_tvalid unknown");
          if (hold_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data))
            report_error($sformatf("pair 0x%012x changed or withdrawn before it was taken", hold_data));
          hold_pending = m_axis_tvalid === 1'b1 && !tready_now;
          hold_data = m_axis_tdata;
          if (m_axis_tvalid === 1'b1 && tready_now)
            note_output(m_axis_tdata);
        end
      end
    end
  end

  // Global watchdog
  initial begin : watchdog
    wait (configured);
    #(watchdog_ns);
    report_error($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Waiting helpers
  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Keep an access that starts now clear of a pclk edge, to avoid a race with the edge
  task automatic clear_of_pclk_edge();
    real since_edge;
    since_edge = $realtime - start_time - pclk_phase;
    since_edge = since_edge - PCLK_PERIOD * $floor(since_edge / PCLK_PERIOD);
    if (since_edge < 1.0 || since_edge > PCLK_PERIOD - 1.0)
      #2.0;
  endtask

  task automatic wait_outputs(input int count, input string what);
    longint limit;
    limit = dsp_cycle + longint'(count) * 4 * TAPS - longint'(outputs_case) * 4 * TAPS + 2000;
    while (outputs_case < count) begin
      @(posedge clk_dsp);
      if (dsp_cycle > limit) begin
        report_error($sformatf("%s: %0d of %0d outputs arrived", what, outputs_case, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_afe_stopped(input string what);
    longint limit;
    limit = dsp_cycle + longint'(afe_stop_at - afe_position) * TAPS + 4000;
    while (afe_run) begin
      @(posedge clk_dsp);
      if (dsp_cycle > limit) begin
        report_error($sformatf("%s: the sample stream did not stop", what));
        finish_run();
      end
    end
    measure_on = 1'b0;
    last_output_cycle = -1;
    previous_gap = -1;
  endtask

  task automatic poll_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    apb_status(status);
    while (status[bit_index] !== value) begin
      tries++;
      if (tries > limit) begin
        report_error($sformatf("%s: STATUS bit %0d stays %0b (STATUS 0x%08x)", what, bit_index, !value, status));
        return;
      end
      pclk_cycles(4);
      apb_status(status);
    end
  endtask

  // Resets
  real afe_reset_min;
  real dsp_reset_min;
  real apb_reset_min;

  task automatic afe_clock_for(input int periods);
    afe_from_case = 1'b0;
    afe_stop_at = -1;
    afe_run = 1'b1;
    #(real'(periods) * afe_nominal);
  endtask

  task automatic stop_afe_clock();
    afe_run = 1'b0;
    wait (clk_afe == 1'b0);
    #(afe_nominal);
  endtask

  // Assert the three resets at random points within a short window and release them in random order
  task automatic all_resets(input bit access_after_apb_release);
    real assert_delay [0:2];
    real hold [0:2];
    afe_from_case = 1'b0;
    afe_stop_at = -1;
    afe_run = 1'b1;
    compare_on = 1'b0;
    for (int i = 0; i < 3; i++) begin
      assert_delay[i] = random_real(0.0, 60.0);
      hold[i] = random_real(0.0, 150.0);
    end
    fork
      begin
        #(assert_delay[0]);
        rst_dsp_n = 1'b0;
        #(dsp_reset_min + hold[0]);
        rst_dsp_n = 1'b1;
      end
      begin
        #(assert_delay[1]);
        rst_afe_n = 1'b0;
        #(afe_reset_min + hold[1]);
        rst_afe_n = 1'b1;
      end
      begin
        #(assert_delay[2]);
        presetn = 1'b0;
        #(apb_reset_min + hold[2]);
        if (access_after_apb_release)
          release_apb_reset_with_access();
        else
          presetn = 1'b1;
      end
    join
    $display("INFO all resets released (%0.3f ns)", $realtime - start_time);
    #(6.0 * afe_nominal);
    stop_afe_clock();
  endtask

  // A write in the first pclk cycle after release must take effect or end with an error response
  task automatic release_apb_reset_with_access();
    logic [31:0] data;
    logic [31:0] value;
    bit slverr;
    bit aborted;
    clear_of_pclk_edge();
    presetn = 1'b1;
    value = CTRL_RESET ^ 32'h0000_0030;
    apb_transfer(1'b1, ADDR_CTRL, value, data, slverr, aborted, 1'b1);
    apb_read(ADDR_CTRL, data);
    if (slverr && data !== CTRL_RESET)
      report_error($sformatf("write in the first cycle after presetn failed but CTRL reads 0x%08x", data));
    else if (!slverr && data !== value)
      report_error($sformatf("write in the first cycle after presetn was lost, CTRL reads 0x%08x", data));
    apb_write(ADDR_CTRL, CTRL_RESET);
  endtask

  // The bench's sizes hold only for the design's own TAPS
  task automatic check_taps();
    logic [31:0] data;
    apb_read(ADDR_ID, data);
    $display("INFO ID 0x%08x: design TAPS %0d, bench TAPS %0d, case TAPS %0d", data, data[7:0], TAPS, info[31]);
    if (int'(data[7:0]) != TAPS || int'(info[31]) != TAPS) begin
      report_error($sformatf("TAPS differs: design %0d, bench %0d, case %0d", data[7:0], TAPS, info[31]));
      finish_run();
    end
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] status;
    apb_check(ADDR_ID, ID_VALUE, what);
    apb_check(ADDR_CTRL, CTRL_RESET, what);
    poll_status(STATUS_DSP_RESET, 1'b0, 50, what);
    apb_status(status);
    if (status !== 32'h0)
      report_error($sformatf("%s: STATUS reads 0x%08x after reset, expected 0", what, status));
    for (int i = 0; i < 4; i++)
      apb_check(ADDR_DELAY + 12'(4 * i), 32'h0, what);
  endtask

  // Case stream control
  task automatic apply_setup(input bit skip_ctrl);
    for (int i = 0; i < n_setup; i++)
      if (!(skip_ctrl && {setup[i][43:34], 2'b00} == ADDR_CTRL))
        apb_write(setup[i][43:32], setup[i][31:0]);
    current_qam = case_qam;
  endtask

  // Restart from a stopped clk_afe after the core became ready: the first two edges are dropped
  task automatic start_stream(input int position);
    afe_from_case = 1'b1;
    afe_position = position;
    afe_junk_left = 2;
    load_afe_bus();
    afe_run = 1'b1;
  endtask

  task automatic begin_case(input bit skip_ctrl);
    compare_on = 1'b1;
    expected_next = 0;
    outputs_case = 0;
    gap_allowed = 0;
    apply_setup(skip_ctrl);
    poll_status(STATUS_READY, 1'b1, 200, "start of the case");
    start_stream(0);
    measure_on = 1'b1;
  endtask

  // Stop after the sample at this position has been taken and every frame has left the block
  task automatic pause_at(input int count, input string what);
    if (afe_run)
      afe_stop_at = count;
    wait_afe_stopped(what);
    wait_outputs(count / 2, what);
    dsp_cycles(16);
  endtask

  task automatic resume_stream();
    afe_run = 1'b1;
    measure_on = 1'b1;
  endtask

  // First even position that the bus has not yet carried
  function automatic int next_even_stop();
    return (afe_position + 2) & ~1;
  endfunction

  function automatic int event_count(input int index);
    return int'(events[index][83:52]);
  endfunction

  function automatic int event_kind(input int index);
    return int'(events[index][51:44]);
  endfunction

  task automatic do_event(input int index);
    logic [7:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    kind = events[index][51:44];
    address = events[index][43:32];
    data = events[index][31:0];
    case (kind)
      8'd1: begin
        apb_write(address, data);
        if ({address[11:2], 2'b00} == ADDR_CTRL) begin
          current_qam = int'(data[6:4]);
          if (!data[0])
            report_error("an event clears CTRL.enable, which the bench does not support");
        end
      end
      8'd2: begin
        apb_read(address, rdata);
        if (rdata !== data)
          report_error($sformatf("event %0d: 0x%03x reads 0x%08x, expected 0x%08x", index, address, rdata, data));
      end
      8'd3: dsp_cycles(pause_cycles);
      8'd4: begin
        if (!afe_run)
          report_error($sformatf("event %0d: write to 0x%03x meant for running frames, but the stream is stopped",
                                 index, address));
        apb_write(address, data);
        $display("INFO event %0d: write of 0x%08x to 0x%03x issued at sample %0d while frames run, %0d wait cycles",
                 index, data, address, event_count(index), apb_last_waits);
      end
      default: report_error($sformatf("event %0d has unknown kind %0d", index, kind));
    endcase
  endtask

  int coef_reads_checked = 0;
  int delay_moves_up = 0;
  int delay_moves_down = 0;
  logic [11:0] delay_seen [0:3];
  bit delay_rebase = 1'b0;
  int delay_offset_base [0:3];

  // Stream the case up to a sample count, with its events on the way; the hook runs while samples flow
  int next_event = 0;
  int hook_kind = 0;

  // Events of kind 4 do not pause the stream. Each is issued once the sample at its count is registered.
  task automatic stream_to(input int count);
    int stop;
    while (1) begin
      stop = count;
      for (int i = next_event; i < n_events; i++) begin
        if (event_kind(i) != 4 && event_count(i) <= count) begin
          stop = event_count(i);
          break;
        end
      end
      afe_stop_at = stop;
      if (!afe_run)
        resume_stream();
      while (afe_run) begin
        if (next_event < n_events && event_kind(next_event) == 4 && afe_registered_position >= event_count(next_event)) begin
          do_event(next_event);
          next_event++;
        end else begin
          run_hook();
        end
      end
      if (next_event < n_events && event_kind(next_event) == 4 && event_count(next_event) < stop)
        report_error($sformatf("event %0d was not issued before the stream stopped at sample %0d", next_event, stop));
      pause_at(stop, $sformatf("pause at sample %0d", stop));
      while (next_event < n_events && event_count(next_event) == stop) begin
        do_event(next_event);
        next_event++;
      end
      delay_rebase = 1'b1;
      if (stop == count)
        break;
      resume_stream();
    end
  endtask

  task automatic run_case(input bit skip_ctrl);
    next_event = 0;
    begin_case(skip_ctrl);
    stream_to(n_samples);
    check_case_end();
  endtask

  task automatic check_case_end();
    if (compare_on && expected_next != n_outputs)
      report_error($sformatf("%0d of %0d expected outputs seen", expected_next, n_outputs));
    dsp_cycles(4 * TAPS);
    if (m_axis_tvalid === 1'b1)
      report_error("an output pair is left after the last frame");
  endtask

  // Final state against the model
  task automatic check_final_state(input logic [31:0] flags);
    logic [31:0] status;
    logic [31:0] data;
    apb_status(status);
    if ((status & 32'h3F) !== (flags & 32'h3F))
      report_error($sformatf("STATUS flags 0x%02x at the end, expected 0x%02x", status & 32'h3F, flags & 32'h3F));
    for (int i = 0; i < 4; i++) begin
      apb_read(ADDR_DELAY + 12'(4 * i), data);
      if (data[11:0] !== info[8 + i][11:0])
        report_error($sformatf("DELAY%0d reads D %0d offset %0d, expected D %0d offset %0d",
                               i, data[7:0], data[11:8], info[8 + i][7:0], info[8 + i][11:8]));
    end
  endtask

  // Background work while samples flow

  task automatic run_hook();
    case (hook_kind)
      1: traced_read_during_frames(1'b0);
      2: watch_delays();
      default: @(posedge clk_dsp);
    endcase
  endtask

  // Allowed values of a read issued after frame first and completed by frame last
  function automatic bit trace_allows(input int engine, input int word, input int first, input int last,
                                      input bit stopped, input logic [31:0] value);
    int latest;
    logic [31:0] latest_value;
    latest = -1;
    latest_value = '0;
    for (int i = 0; i < n_trace; i++) begin
      if (int'(trace[i][47:40]) == engine && int'(trace[i][39:32]) == word) begin
        if (int'(trace[i][71:48]) >= first && int'(trace[i][71:48]) <= last && trace[i][31:0] === value)
          return 1'b1;
        if (int'(trace[i][71:48]) <= last && int'(trace[i][71:48]) > latest) begin
          latest = int'(trace[i][71:48]);
          latest_value = trace[i][31:0];
        end
      end
    end
    return stopped && latest >= 0 && latest_value === value;
  endfunction

  task automatic traced_read_during_frames(input bit after_stop);
    int pick;
    int engine;
    int word;
    int first;
    int last;
    logic [31:0] data;
    bit slverr;
    bit aborted;
    if (n_trace == 0) begin
      @(posedge clk_dsp);
      return;
    end
    if (!after_stop)
      dsp_cycles(random_range(20, 200));
    if (!after_stop && !afe_run)
      return;
    pick = random_range(0, n_trace - 1);
    engine = int'(trace[pick][47:40]);
    word = int'(trace[pick][39:32]);
    first = outputs_case - 1;
    apb_transfer(1'b0, (engine == 0 ? ADDR_COEF_H : ADDR_COEF_V) + 12'(4 * word), '0, data, slverr, aborted);
    last = outputs_case + 2;
    if (slverr || aborted)
      report_error($sformatf("coefficient read of engine %0d word %0d failed", engine, word));
    else if (!trace_allows(engine, word, first, last, after_stop || !afe_run, data))
      report_error($sformatf("coefficient read of engine %0d word %0d between frames %0d and %0d gave 0x%08x",
                             engine, word, first, last, data));
    else
      coef_reads_checked++;
  endtask

  task automatic watch_delays();
    logic [31:0] data;
    int offset_delta;
    dsp_cycles(random_range(50, 150));
    for (int i = 0; i < 4; i++) begin
      apb_read(ADDR_DELAY + 12'(4 * i), data);
      if (!delay_rebase && data[7:0] > delay_seen[i][7:0])
        delay_moves_up++;
      if (!delay_rebase && data[7:0] < delay_seen[i][7:0])
        delay_moves_down++;
      offset_delta = (int'(data[11:8]) - int'(data[7:0]) + 256 * TAPS) % TAPS;
      if (delay_rebase)
        delay_offset_base[i] = offset_delta;
      else if (offset_delta != delay_offset_base[i])
        report_error($sformatf("DELAY%0d: D %0d with offset %0d does not follow the shifts", i, data[7:0], data[11:8]));
      delay_seen[i] = data[11:0];
    end
    delay_rebase = 1'b0;
  endtask

  task automatic start_delay_watch();
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      apb_read(ADDR_DELAY + 12'(4 * i), data);
      delay_seen[i] = data[11:0];
      delay_offset_base[i] = (int'(data[11:8]) - int'(data[7:0]) + 256 * TAPS) % TAPS;
    end
  endtask

  // Runs
  task automatic run_workload();
    hook_kind = 0;
    run_case(1'b0);

    // The ports show when each symbol leaves, not when its error is written back. The frame spacing is
    // measured from the output spacing, and the bit-exact match shows that the updates of frame f + 2 use
    // the error of frame f. The FIR read of the newest sample in cycle 4 and the last write-back in
    // cycle F + 4 come from the frame schedule, so the delay is two spacings plus F.
    if (spacing_count < 16)
      report_error("too few outputs to measure the throughput");
    else begin
      real mean;
      mean = real'(spacing_last_cycle - spacing_first_cycle) / real'(spacing_count);
      if (mean != real'(TAPS))
        $display("FIGURE cycles_per_symbol %0.3f", mean);
      else
        $display("FIGURE cycles_per_symbol %0d", TAPS);
      $display("FIGURE adaptation_delay_cycles %0d", adaptation_max);
      if (mean > real'(TAPS) + 0.01)
        report_error($sformatf("throughput: %0.3f cycles per symbol", mean));
      if (spacing_max > longint'(TAPS + 2))
        report_error($sformatf("throughput: a gap of %0d cycles between outputs", spacing_max));
      if (adaptation_max > 6 * TAPS)
        report_error($sformatf("adaptation delay of %0d cycles", adaptation_max));
    end
    check_final_state(info[12]);
  endtask

  task automatic run_converge();
    hook_kind = 0;
    for (int i = 0; i < 4; i++) begin
      error_energy[i] = 0.0;
      error_blocks[i] = 0;
    end
    run_case(1'b0);
    for (int i = 0; i < 4; i++)
      $display("INFO quarter %0d: mean slicer error energy %0.1f", i,
               error_blocks[i] > 0 ? error_energy[i] / real'(error_blocks[i]) : 0.0);
    if (error_blocks[0] == 0 || error_blocks[3] == 0
        || error_energy[3] / real'(error_blocks[3]) >= error_energy[0] / real'(error_blocks[0]))
      report_error("the slicer error did not fall over the case");
    check_final_state(info[12]);
  endtask

  task automatic run_tracker();
    int up_shifts;
    int down_shifts;
    compare_on = 1'b1;
    next_event = 0;
    begin_case(1'b0);
    wait_outputs(4, "start of the tracker case");
    start_delay_watch();
    hook_kind = 2;
    stream_to(n_samples);
    hook_kind = 0;
    check_case_end();
    up_shifts = 0;
    down_shifts = 0;
    for (int i = 0; i < int'(info[13]) && i < 16; i++)
      if (info[14 + i][23])
        up_shifts++;
      else
        down_shifts++;
    $display("INFO tracker: %0d shifts in the case (%0d up, %0d down), %0d up and %0d down seen over APB",
             info[13], up_shifts, down_shifts, delay_moves_up, delay_moves_down);
    if (up_shifts == 0 || down_shifts == 0)
      report_error("the tracker case does not shift both ways");
    if (delay_moves_up == 0 || delay_moves_down == 0)
      report_error("DELAY reads did not show shifts both ways");
    check_final_state(info[12]);
  endtask

  // Register map, error responses and direct coefficient access with no samples
  task automatic check_registers();
    logic [31:0] data;
    apb_expect_error(1'b0, 12'h00C, '0, "unmapped read");
    apb_expect_error(1'b1, 12'h020, 32'hFFFF_FFFF, "unmapped write");
    apb_expect_error(1'b0, 12'h1FC, '0, "unmapped read");
    apb_expect_error(1'b0, 12'h400, '0, "unmapped read");
    apb_expect_error(1'b1, 12'hFFC, 32'h1, "unmapped write");
    apb_expect_error(1'b0, ADDR_COEF_H + 12'(4 * WORDS), '0, "coefficient word 4F");
    apb_expect_error(1'b1, ADDR_COEF_V + 12'h0FC, 32'h1234_5678, "coefficient word 63");
    apb_expect_error(1'b1, ADDR_DELAY + 12'h4, 32'd193, "DELAY of 193");
    apb_expect_error(1'b1, ADDR_DELAY + 12'hC, 32'd255, "DELAY of 255");
    apb_check(ADDR_DELAY + 12'h4, 32'h0, "DELAY after a refused write");
    apb_check(ADDR_CTRL, CTRL_RESET, "CTRL after error responses");

    // Ignore address bits 1:0
    apb_write(ADDR_CTRL + 12'h2, 32'h0000_0A20);
    apb_check(ADDR_CTRL + 12'h1, 32'h0000_0A20, "CTRL through a misaligned address");
    apb_write(ADDR_CTRL, CTRL_RESET);

    // Clear nothing
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h0, "STATUS after writing ones with no flag set");

    // Cleared accumulators and direct access
    apb_check(ADDR_COEF_H, 32'h0, "cleared accumulator");
    apb_check(ADDR_COEF_V + 12'(4 * (WORDS - 1)), 32'h0, "cleared accumulator");
    apb_write(ADDR_COEF_H + 12'(4 * 7), 32'h8001_7FFF);
    apb_write(ADDR_COEF_V + 12'(4 * 30), 32'h1234_FEDC);
    apb_check(ADDR_COEF_H + 12'(4 * 7), 32'h8001_7FFF, "direct write and read");
    apb_check(ADDR_COEF_V + 12'(4 * 30), 32'h1234_FEDC, "direct write and read");
    apb_write(ADDR_COEF_H + 12'(4 * 7), 32'h0);
    apb_write(ADDR_COEF_V + 12'(4 * 30), 32'h0);
    apb_read(ADDR_COEF_V + 12'(4 * 30), data);
    if (data !== 32'h0)
      report_error("direct write of zero did not take");
  endtask

  // Accesses that race the last write-backs before the stream stops. Words 4F - 4 to 4F - 1 are updated by
  // the last accesses of a frame of sweep index 3, so the stop leaves a multiple of four frames. A write
  // must survive and a read must return the value that stays, whether it is attached to the last visit or
  // served directly after the pipeline has drained. The access time is swept over the last three frames.
  task automatic race_last_writebacks();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] settled;
    logic [11:0] address;
    int stop;
    for (int trial = 0; trial < 24; trial++) begin
      address = ((trial / 2) % 2 == 0 ? ADDR_COEF_H : ADDR_COEF_V) + 12'(4 * (WORDS - 1 - (trial / 4) % 4));
      stop = ((afe_position + 17) / 8) * 8;
      afe_stop_at = stop;
      resume_stream();
      wait_outputs(stop / 2 - 3, "race with the last write-backs");
      dsp_cycles((trial * 5) % (3 * TAPS + 1));
      value = random32();
      if (trial % 2 == 0)
        apb_write(address, value);
      else
        apb_read(address, data);
      wait_afe_stopped("race with the last write-backs");
      wait_outputs(stop / 2, "race with the last write-backs");
      dsp_cycles(16);
      apb_read(address, settled);
      if (trial % 2 == 0 && settled !== value)
        report_error($sformatf("write of 0x%08x to 0x%03x at the end of the stream left 0x%08x", value, address, settled));
      if (trial % 2 == 1 && data !== settled)
        report_error($sformatf("read of 0x%03x at the end of the stream gave 0x%08x, the word holds 0x%08x",
                               address, data, settled));
    end
  endtask

  // Reads that race the first frame start after a pause. The restart of clk_afe is swept against the read in
  // steps of a quarter clk_dsp period, so that in some trials the read arrives in the very cycle in which the
  // frame can start. The frame must win, and the read then waits for its visit. Adaptation is off, so every
  // word must keep its value whichever way the read is served, and all words are read back at the end.
  task automatic race_first_frame();
    logic [31:0] pattern [0:WORDS-1];
    logic [31:0] data;
    int word;
    int stop;
    for (int w = 0; w < WORDS; w++) begin
      pattern[w] = {16'(12000 - 311 * w), 16'(523 * w - 9000)};
      apb_write(ADDR_COEF_H + 12'(4 * w), pattern[w]);
    end
    afe_restart_delay = 3.0;
    for (int trial = 0; trial < 28; trial++) begin
      // Words of inputs 1 and 3, never the first access of a frame at F = 10
      word = 4 * (trial % TAPS) + (trial % 2 == 0 ? 1 : 3);
      stop = afe_position;
      fork
        apb_read(ADDR_COEF_H + 12'(4 * word), data);
        begin
          @(posedge pclk);
          #(real'(trial) * dsp_period / 4.0);
          afe_stop_at = stop;
          resume_stream();
        end
      join
      if (data !== pattern[word])
        report_error($sformatf("read of word %0d racing a frame start gave 0x%08x, expected 0x%08x",
                               word, data, pattern[word]));
      wait_afe_stopped("race with the first frame");
      wait_outputs(stop / 2, "race with the first frame");
      dsp_cycles(16);
    end
    afe_restart_delay = -1.0;
    for (int w = 0; w < WORDS; w++)
      apb_check(ADDR_COEF_H + 12'(4 * w), pattern[w], "word after the reads that raced a frame start");
  endtask

  // presetn cuts a coefficient access while frames run. The clk_dsp side completes an access that it has
  // taken, and that answer must not end the access issued in the first pclk cycle after the release.
  // Adaptation and tracking are off, so a word changes only when an access writes it. Each cut access starts
  // k pclk cycles after a read of the same word has ended, for every k up to one sweep of 4F clk_dsp cycles.
  // Over k the word's next visit falls at every point of the sweep after the request arrives, whatever the
  // latency of the crossings, so the cut access completes from while presetn is asserted to well after it.
  task automatic apb_reset_cuts_access();
    logic [11:0] cut_address;
    logic [11:0] next_address;
    logic [31:0] run_ctrl;
    logic [31:0] cut_word;
    logic [31:0] next_word;
    logic [31:0] cut_value;
    logic [31:0] next_value;
    logic [31:0] cut_data;
    logic [31:0] data;
    bit cut_slverr;
    bit cut_aborted;
    bit slverr;
    bit aborted;
    bit cut_write;
    bit next_write;
    string cut_kind;
    string next_kind;
    string outcome;
    int spacing;
    int sweep_cycles;
    int trials;
    int cuts;
    real asserted_at;
    cut_address = ADDR_COEF_H + 12'(4 * 4);
    next_address = ADDR_COEF_V + 12'(4 * 22);
    run_ctrl = case_ctrl & ~32'h0000_000E;
    cut_word = 32'hFAB8_0B1F;
    next_word = 32'h1638_0099;
    sweep_cycles = int'($ceil(real'(4 * TAPS) * dsp_period / PCLK_PERIOD));
    trials = 2 * sweep_cycles;
    cuts = 0;

    // Preload both words with no frames, then run frames back to back
    apb_write(ADDR_CTRL, run_ctrl);
    apb_write(cut_address, cut_word);
    apb_write(next_address, next_word);
    apb_check(cut_address, cut_word, "word preloaded before the presetn cuts");
    apb_check(next_address, next_word, "word preloaded before the presetn cuts");
    afe_stop_at = -1;
    resume_stream();

    // Sweep k with a read after the release, then with a write, and alternate the cut access between them
    for (int trial = 0; trial < trials; trial++) begin
      spacing = trial % sweep_cycles;
      next_write = trial >= sweep_cycles;
      cut_write = (trial + trial / sweep_cycles) % 2 == 1;
      cut_kind = cut_write ? "write" : "read";
      next_kind = next_write ? "write" : "read";
      cut_value = random32();
      next_value = trial == sweep_cycles ? 32'hE9CD_E7C3 : random32();
      poll_status(STATUS_READY, 1'b1, 200, "frames before a presetn cut");
      dsp_cycles(4 * TAPS);

      // Mark a visit of the word, then open the cut access and assert presetn while it waits
      apb_check(cut_address, cut_word, "read before a presetn cut");
      pclk_cycles(spacing);
      @(posedge pclk);
      #2.0;
      asserted_at = -1.0;
      fork
        apb_transfer(cut_write, cut_address, cut_value, cut_data, cut_slverr, cut_aborted, 1'b1);
        begin
          repeat (4) @(posedge pclk);
          #(random_real(15.0, 30.0));
          presetn = 1'b0;
          asserted_at = $realtime;
        end
      join
      #(asserted_at + apb_reset_min - $realtime);
      clear_of_pclk_edge();
      presetn = 1'b1;

      // Access in the first pclk cycle after the release
      apb_transfer(next_write, next_address, next_value, data, slverr, aborted, 1'b1);
      outcome = cut_aborted ? "cut" : "already complete";
      $display("INFO presetn in a %s of 0x%03x started %0d pclk cycles after a read of it: %s, then a %s in %0d wait cycles",
               cut_kind, cut_address, spacing, outcome, next_kind, apb_last_waits);
      if (aborted || slverr)
        report_error($sformatf("%s of 0x%03x right after presetn cut a %s of 0x%03x ended with PSLVERR %0b",
                               next_kind, next_address, cut_kind, cut_address, slverr));
      else if (!next_write && data !== next_word)
        report_error($sformatf("read of 0x%03x right after presetn cut a %s of 0x%03x gave 0x%08x, expected 0x%08x",
                               next_address, cut_kind, cut_address, data, next_word));

      // Restart frames, then check what each word holds
      apb_write(ADDR_CTRL, run_ctrl);
      if (next_write) begin
        apb_check(next_address, next_value, "write right after presetn cut a coefficient access");
        next_word = next_value;
      end
      if (cut_aborted)
        cuts++;
      else if (cut_slverr)
        report_error($sformatf("access to 0x%03x completed before presetn with PSLVERR", cut_address));
      else if (!cut_write && cut_data !== cut_word)
        report_error($sformatf("read of 0x%03x completed before presetn gave 0x%08x, expected 0x%08x",
                               cut_address, cut_data, cut_word));

      // A cut write may or may not take effect, and the word is restored after it
      if (cut_write) begin
        apb_read(cut_address, data);
        if (data !== cut_value && (data !== cut_word || !cut_aborted))
          report_error($sformatf("write of 0x%08x to 0x%03x (%s) left 0x%08x",
                                 cut_value, cut_address, outcome, data));
        apb_write(cut_address, cut_word);
      end
    end

    // Both words with no frames
    afe_stop_at = next_even_stop();
    wait_afe_stopped("stop after the presetn cuts");
    dsp_cycles(4 * TAPS);
    apb_check(cut_address, cut_word, "word of the accesses cut by presetn");
    apb_check(next_address, next_word, "word accessed right after presetn");
    $display("INFO presetn cut %0d of %0d coefficient accesses", cuts, trials);
    if (2 * cuts < trials)
      report_error($sformatf("presetn cut only %0d of %0d coefficient accesses", cuts, trials));
  endtask

  task automatic run_apbcoef();
    logic [31:0] data;
    int word_h;
    int word_v;
    logic [31:0] value_h;
    logic [31:0] value_v;
    check_registers();

    // Starting coefficients read back directly
    next_event = 0;
    compare_on = 1'b1;
    expected_next = 0;
    outputs_case = 0;
    apply_setup(1'b0);
    for (int i = 0; i < n_setup; i++)
      if (coefficient_address(setup[i][43:32]))
        apb_check(setup[i][43:32], setup[i][31:0], "starting coefficient");
    poll_status(STATUS_READY, 1'b1, 200, "start of the case");
    start_stream(0);
    measure_on = 1'b1;

    // Reads during adaptation against the trace, then one right after the stream stops
    if (n_trace == 0)
      report_error("the apbcoef case has no trace");
    hook_kind = 1;
    stream_to(n_samples - 2);
    hook_kind = 0;
    afe_stop_at = n_samples;
    resume_stream();
    wait_afe_stopped("end of the case");
    traced_read_during_frames(1'b1);
    wait_outputs(n_samples / 2, "end of the case");
    dsp_cycles(16);
    check_case_end();
    $display("INFO %0d coefficient reads checked against the trace", coef_reads_checked);
    if (coef_reads_checked < 8)
      report_error("fewer than eight coefficient reads were checked");
    check_final_state(info[12]);
    compare_on = 1'b0;
    race_last_writebacks();

    // Writes during frames, with adaptation and tracking off so that the value stays
    apb_write(ADDR_CTRL, case_ctrl & ~32'h0000_000E);
    compare_on = 1'b0;
    resume_stream();
    dsp_cycles(8 * TAPS);
    word_h = random_range(0, WORDS - 1);
    word_v = random_range(0, WORDS - 1);
    value_h = random32();
    value_v = random32();
    apb_write(ADDR_COEF_H + 12'(4 * word_h), value_h);
    if (apb_last_waits > (4 * TAPS * 4) / 3 + 12)
      report_error($sformatf("coefficient write during frames took %0d wait cycles", apb_last_waits));
    apb_write(ADDR_COEF_V + 12'(4 * word_v), value_v);
    apb_expect_error(1'b0, ADDR_COEF_V + 12'(4 * WORDS), '0, "coefficient word 4F during frames");
    apb_check(ADDR_COEF_H + 12'(4 * word_h), value_h, "coefficient written during frames");
    afe_stop_at = next_even_stop();
    wait_afe_stopped("stop after the writes");
    apb_check(ADDR_COEF_V + 12'(4 * word_v), value_v, "coefficient read right after the stream stops");
    dsp_cycles(4 * TAPS);
    apb_check(ADDR_COEF_H + 12'(4 * word_h), value_h, "coefficient read with no frames");
    race_first_frame();
    apb_reset_cuts_access();
    apb_read(ADDR_STATUS, data);
    if (data[STATUS_READY] !== 1'b1)
      report_error("the core is not ready at the end");
  endtask

  // Every output field saturated both ways, and tracker shifts refused at D = 0 and at 192
  task automatic run_limits();
    string field_names [0:3];
    int high [0:3];
    int low [0:3];
    bit refused_at_zero;
    bit refused_at_max;
    field_names = '{"H I", "H Q", "V I", "V Q"};
    for (int part = 0; part < 4; part++) begin
      high[part] = 0;
      low[part] = 0;
      for (int i = 0; i < n_outputs; i++) begin
        if (expected[i][12*part +: 12] == 12'h7FF)
          high[part]++;
        if (expected[i][12*part +: 12] == 12'h800)
          low[part]++;
      end
      $display("INFO %s saturated at +2047 in %0d and at -2048 in %0d outputs", field_names[part], high[part], low[part]);
      if (high[part] == 0 || low[part] == 0)
        report_error($sformatf("the limits case does not saturate %s both ways", field_names[part]));
    end
    refused_at_zero = 1'b0;
    refused_at_max = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (info[12][2 + i] && info[8 + i][7:0] == 8'd0)
        refused_at_zero = 1'b1;
      if (info[12][2 + i] && info[8 + i][7:0] == 8'(MAX_DELAY))
        refused_at_max = 1'b1;
    end
    if (!refused_at_zero || !refused_at_max)
      report_error("the limits case does not refuse a shift at both delay limits");

    hook_kind = 0;
    run_case(1'b0);
    check_final_state(info[12]);
  endtask

  // Lane products at full scale, starting with x = w = -512-512j on lane (0, v)
  task automatic run_extremes();
    if (n_outputs < 8 || expected[0] !== 48'h7FF0_0000_0000)
      report_error("the extremes case does not start with the pair of x = w = -512-512j");
    hook_kind = 0;
    run_case(1'b0);
    check_final_state(info[12]);
  endtask

  // Writes to the word of an entering slot: direct after a stop, then attached while frames run
  task automatic run_entering();
    int attached;
    attached = 0;
    for (int i = 0; i < n_events; i++)
      if (event_kind(i) == 4)
        attached++;
    if (attached == 0 || info[13] == 0)
      report_error("the entering case has no shift or no write attached while frames run");
    hook_kind = 0;
    run_case(1'b0);
    check_final_state(info[12]);
  endtask

  task automatic run_delays();
    hook_kind = 0;
    run_case(1'b0);
    check_final_state(info[12]);
  endtask

  // Jitter first with every output checked, then an overflow forced by a fast stretch of clk_afe
  task automatic run_fifo();
    logic [31:0] status;
    int taken_before;
    int stop_position;
    int pairs_sent;
    int outputs_before;
    hook_kind = 0;
    run_case(1'b0);
    apb_status(status);
    if (status[STATUS_FIFO_OVERFLOW] !== 1'b0)
      report_error("fifo_overflow set by phase jitter alone");

    compare_on = 1'b0;
    outputs_before = outputs_case;
    taken_before = n_samples;
    afe_fast_edges = 60;
    afe_fast_period = 0.75 * afe_nominal;
    resume_stream();
    wait (afe_fast_edges == 0);
    #(20.0 * afe_nominal);
    stop_position = next_even_stop();
    afe_stop_at = stop_position;
    wait_afe_stopped("overflow stretch");
    dsp_cycles(8 * TAPS);
    pairs_sent = (stop_position - taken_before) / 2;
    $display("INFO overflow stretch: %0d pairs sent, %0d frames run",
             pairs_sent, outputs_case - outputs_before);
    if (outputs_case - outputs_before >= pairs_sent)
      report_error("no pair was dropped by the fast stretch");
    poll_status(STATUS_FIFO_OVERFLOW, 1'b1, 20, "overflow stretch");
    apb_status(status);
    if (status[STATUS_STREAM_OVERFLOW] !== 1'b0)
      report_error("stream_overflow set by a FIFO overflow");

    // Sticky until cleared, then clear with frames running
    apb_write(ADDR_STATUS, 32'h0000_0002);
    resume_stream();
    dsp_cycles(10 * TAPS);
    apb_status(status);
    if (status[STATUS_FIFO_OVERFLOW] !== 1'b1)
      report_error("fifo_overflow cleared by a write of another bit");
    apb_write(ADDR_STATUS, 32'h0000_0001);
    poll_status(STATUS_FIFO_OVERFLOW, 1'b0, 40, "fifo_overflow write-one-to-clear");
    dsp_cycles(20 * TAPS);
    afe_stop_at = next_even_stop();
    wait_afe_stopped("end of the run");
    apb_status(status);
    if (status[STATUS_FIFO_OVERFLOW] !== 1'b0)
      report_error("fifo_overflow set again at the nominal rate");
  endtask

  // Random ready, stalls the buffer can absorb, then stalls that overflow it
  task automatic run_backpressure();
    logic [31:0] status;
    int half;
    hook_kind = 0;
    next_event = 0;
    tready_mode = 1;
    tready_percent = 60;
    begin_case(1'b0);
    half = (n_samples / 4) & ~1;
    stream_to(half);
    tready_mode = 2;
    tready_low_max = 3 * TAPS - 1;
    tready_high_min = 6;
    resume_stream();
    stream_to(2 * half);
    apb_status(status);
    if (status[STATUS_STREAM_OVERFLOW] !== 1'b0)
      report_error("stream_overflow set while the buffer had room");

    for (int stall = 0; stall < 2; stall++) begin
      int stall_cycles;
      stall_cycles = random_range(7 * TAPS, 12 * TAPS);
      resume_stream();
      tready_mode = 0;
      dsp_cycles(random_range(4 * TAPS, 8 * TAPS));
      tready_mode = 3;
      gap_allowed = stall_cycles / TAPS + 4;
      accepted_before_gap = -1;
      dsp_cycles(stall_cycles);
      accepted_since_stall = 0;
      tready_mode = 0;
      dsp_cycles(8 * TAPS);
      if (accepted_before_gap != 4)
        report_error($sformatf("%0d pairs kept over a stall of %0d cycles, expected 4",
                               accepted_before_gap, stall_cycles));
      poll_status(STATUS_STREAM_OVERFLOW, 1'b1, 20, "stream overflow");
      apb_write(ADDR_STATUS, 32'h0000_0001);
      dsp_cycles(6 * TAPS);
      apb_status(status);
      if (status[STATUS_STREAM_OVERFLOW] !== 1'b1)
        report_error("stream_overflow cleared by a write of another bit");
      apb_write(ADDR_STATUS, 32'h0000_0002);
      poll_status(STATUS_STREAM_OVERFLOW, 1'b0, 40, "stream_overflow write-one-to-clear");
      stream_to(2 * half + (stall + 1) * (half & ~3) / 2);
    end
    tready_mode = 1;
    tready_percent = 40;
    resume_stream();
    stream_to(n_samples);
    check_case_end();
    check_final_state(info[12]);
  endtask

  // Resets
  bit open_done = 1'b0;
  bit open_slverr = 1'b0;
  bit open_aborted = 1'b0;
  logic [31:0] open_data = '0;
  real reset_asserted_at = 0.0;

  task automatic open_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    open_done = 1'b0;
    apb_transfer(write, address, wdata, open_data, open_slverr, open_aborted);
    open_done = 1'b1;
  endtask

  // rst_dsp_n alone in mid-traffic with a coefficient read open; at its minimum length only a few accesses fit
  task automatic dsp_reset_alone(input bit minimum_length);
    bit slverr;
    bit aborted;
    logic [31:0] data;
    logic [31:0] status;
    reset_asserted_at = -1.0;
    fork
      open_access(1'b0, ADDR_COEF_H + 12'(4 * random_range(0, WORDS - 1)), '0);
      begin
        #(random_real(0.0, 4.0 * PCLK_PERIOD));
        afe_from_case = 1'b0;
        compare_on = 1'b0;
        rst_dsp_n = 1'b0;
        reset_asserted_at = $realtime;
        $display("INFO rst_dsp_n asserted at %0.3f ns, output %0d", $realtime - start_time, outputs_case);
      end
    join

    $display("INFO coefficient read open at rst_dsp_n ended %0.3f ns after it with PSLVERR %0b",
             apb_done_time - reset_asserted_at, open_slverr);

    // The pclk side may see the reset two pclk cycles late
    if (apb_done_time > reset_asserted_at + 2.0 * PCLK_PERIOD + 1.0 && (open_slverr !== 1'b1 || open_data !== '0))
      report_error($sformatf("coefficient read open at rst_dsp_n ended with PSLVERR %0b, data 0x%08x",
                             open_slverr, open_data));

    // Error responses and status while in reset
    if (!minimum_length) begin
      apb_expect_error(1'b1, ADDR_COEF_H + 12'(4 * random_range(0, WORDS - 1)), random32(),
                       "coefficient write in rst_dsp_n");
      apb_check(ADDR_CTRL, case_ctrl, "CTRL in rst_dsp_n");
      apb_status(status);
      if (status[STATUS_DSP_RESET] !== 1'b1 || status[STATUS_READY] !== 1'b0)
        report_error($sformatf("STATUS 0x%08x while rst_dsp_n is asserted", status));
    end
    if ($realtime + 4.0 * PCLK_PERIOD < reset_asserted_at + dsp_reset_min || !minimum_length)
      apb_expect_error(1'b0, ADDR_COEF_V + 12'(4 * random_range(0, WORDS - 1)), '0, "coefficient read in rst_dsp_n");
    if ($realtime < reset_asserted_at + dsp_reset_min)
      #(reset_asserted_at + dsp_reset_min - $realtime);
    clear_of_pclk_edge();

    // An access in the first pclk cycle after release reads a cleared word or ends with an error
    rst_dsp_n = 1'b1;
    $display("INFO rst_dsp_n released after %0.3f ns", $realtime - reset_asserted_at);
    apb_transfer(1'b0, ADDR_COEF_H + 12'(4 * random_range(0, WORDS - 1)), '0, data, slverr, aborted, 1'b1);
    if (data !== '0)
      report_error($sformatf("coefficient read right after rst_dsp_n gave 0x%08x", data));

    // Keep junk on the sample bus until shortly before the core can be ready
    #(3.0 * afe_nominal);
    stop_afe_clock();
    poll_status(STATUS_READY, 1'b1, 200, "control values resent after rst_dsp_n");
    apb_status(status);
    if ((status & 32'h3F) !== 32'h0)
      report_error($sformatf("sticky flags 0x%02x survived rst_dsp_n", status & 32'h3F));
    for (int i = 0; i < 4; i++)
      apb_check(ADDR_DELAY + 12'(4 * i), 32'h0, "DELAY after rst_dsp_n");
  endtask

  // presetn in the access phase of an error response. The first access after the release is a coefficient
  // read, which must end without PSLVERR. A register access first would set a fresh response and hide a stale one.
  task automatic apb_reset_in_error();
    logic [31:0] data;
    fork
      open_access(1'b0, 12'h00C, '0);
      begin
        pclk_cycles(2);
        #(PCLK_PERIOD / 2.0);
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1)
          report_error("no error response on the bus before presetn");
        presetn = 1'b0;
        reset_asserted_at = $realtime;
      end
    join
    #(reset_asserted_at + apb_reset_min - $realtime);
    clear_of_pclk_edge();
    presetn = 1'b1;
    apb_read(ADDR_COEF_H + 12'(4 * random_range(0, WORDS - 1)), data);
    if (data !== '0)
      report_error($sformatf("cleared coefficient read after presetn gave 0x%08x", data));
    apb_check(ADDR_CTRL, CTRL_RESET, "CTRL after presetn in an error response");
    apb_expect_error(1'b0, 12'h00C, '0, "unmapped read after presetn");
  endtask

  // presetn alone in mid-traffic with a register write open
  task automatic apb_reset_alone();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    int outputs_at_stop;
    fork
      open_access(1'b1, ADDR_CTRL, case_ctrl);
      begin
        #(random_real(0.0, 2.0 * PCLK_PERIOD));
        presetn = 1'b0;
        reset_asserted_at = $realtime;
        $display("INFO presetn asserted at %0.3f ns, output %0d", $realtime - start_time, outputs_case);
      end
    join
    #(reset_asserted_at + apb_reset_min - $realtime);
    clear_of_pclk_edge();

    // An access in the first pclk cycle after release. A frame can still start when the reset values arrive,
    // and it runs with adaptation off, so outputs are no longer compared from here.
    presetn = 1'b1;
    compare_on = 1'b0;
    apb_transfer(1'b0, ADDR_CTRL, '0, data, slverr, aborted, 1'b1);
    if (slverr || data !== CTRL_RESET)
      report_error($sformatf("CTRL reads 0x%08x (PSLVERR %0b) in the first cycle after presetn", data, slverr));
    apb_check(ADDR_ID, ID_VALUE, "ID after presetn");

    // The reset values reach clk_dsp and stop the stream
    poll_status(STATUS_READY, 1'b0, 50, "enable 0 after presetn");
    dsp_cycles(4 * TAPS);
    outputs_at_stop = outputs_case;
    dsp_cycles(30 * TAPS);
    if (outputs_case != outputs_at_stop)
      report_error("outputs continue after presetn sent enable 0");
    stop_afe_clock();
  endtask

  // rst_afe_n alone in mid-traffic: frames in flight finish, then the stream resumes with new samples
  task automatic afe_reset_alone();
    logic [31:0] delays_before [0:3];
    logic [31:0] data;
    logic [31:0] status;
    int outputs_at_assert;
    int outputs_seen;
    int edge_count;
    int released_edges;
    int last_output_edge;
    int late_output_edge;
    int last_start_edge;
    int last_delivery_edge;
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_DELAY + 12'(4 * i), delays_before[i]);
    dsp_cycles(random_range(0, 2 * TAPS));
    rst_afe_n = 1'b0;
    outputs_at_assert = outputs_case;
    $display("INFO rst_afe_n asserted at %0.3f ns, output %0d", $realtime - start_time, outputs_case);

    // A frame can still take its pair from the FIFOs at the first or second clk_dsp edge after the assertion,
    // before the read side is cleared. Its pair enters the buffer at the edge that ends cycle F + 9 and, with
    // tready held high in this run, is taken at the next edge. The next output may only come from a frame that
    // starts after the read side is released, four edges after rst_afe_n rises, so the window runs to F + 14
    // edges after the release.
    last_start_edge = 2;
    last_delivery_edge = last_start_edge + TAPS + 10;
    last_output_edge = 0;
    late_output_edge = 0;

    // Outputs of the frames in flight must still match
    fork
      begin
        #(afe_reset_min);
        rst_afe_n = 1'b1;
      end
      begin
        dsp_cycles(TAPS + 14);
        compare_on = 1'b0;
      end

      // Note the edge at which each output is taken
      begin
        outputs_seen = outputs_case;
        edge_count = 0;
        released_edges = 0;
        while (released_edges < TAPS + 14) begin
          @(posedge clk_dsp);
          edge_count++;
          if (rst_afe_n)
            released_edges++;
          if (outputs_case != outputs_seen) begin
            outputs_seen = outputs_case;
            last_output_edge = edge_count;
            if (edge_count > last_delivery_edge && late_output_edge == 0)
              late_output_edge = edge_count;
          end
        end
      end
    join
    $display("INFO %0d outputs after rst_afe_n, the last at clk_dsp edge %0d of at most %0d, watched for %0d edges",
             outputs_case - outputs_at_assert, last_output_edge, last_delivery_edge, edge_count);
    if (outputs_case > outputs_at_assert + 3)
      report_error($sformatf("%0d outputs after rst_afe_n, at most three frames can be in flight",
                             outputs_case - outputs_at_assert));
    if (late_output_edge != 0)
      report_error($sformatf("output taken at clk_dsp edge %0d after rst_afe_n, after edge %0d of a frame started at edge %0d",
                             late_output_edge, last_delivery_edge, last_start_edge));
    for (int i = 0; i < 4; i++) begin
      apb_read(ADDR_DELAY + 12'(4 * i), data);
      if (data !== delays_before[i])
        report_error($sformatf("DELAY%0d changed by rst_afe_n", i));
    end
    wait_outputs(outputs_case + 8, "stream after rst_afe_n");
    apb_status(status);
    if (status[STATUS_READY] !== 1'b1 || (status & 32'h3F) !== 32'h0)
      report_error($sformatf("STATUS 0x%08x after rst_afe_n", status));
    afe_stop_at = next_even_stop();
    wait_afe_stopped("stop after rst_afe_n");
    dsp_cycles(4 * TAPS);
  endtask

  // presetn with the stream paused: the clk_dsp side keeps its state and the case goes on bit-exact. clk_afe
  // stays stopped while ready is low, so its side never sees ready fall and takes the waiting sample first.
  task automatic apb_reset_paused();
    logic [31:0] delays_before [0:3];
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_DELAY + 12'(4 * i), delays_before[i]);
    presetn = 1'b0;
    #(apb_reset_min);
    release_apb_reset_with_access();
    apb_check(ADDR_CTRL, CTRL_RESET, "CTRL after presetn");
    poll_status(STATUS_READY, 1'b0, 50, "enable 0 after presetn");
    apb_write(ADDR_CTRL, case_ctrl);
    poll_status(STATUS_READY, 1'b1, 200, "control value written after presetn");
    for (int i = 0; i < 4; i++)
      apb_check(ADDR_DELAY + 12'(4 * i), delays_before[i], "DELAY kept over presetn");
    resume_stream();
  endtask

  // rst_afe_n with the stream paused and enable off, so that no junk can be taken
  task automatic afe_reset_paused(input int position);
    apb_write(ADDR_CTRL, case_ctrl & ~32'h1);
    poll_status(STATUS_READY, 1'b0, 50, "enable 0");
    rst_afe_n = 1'b0;
    afe_from_case = 1'b0;
    afe_run = 1'b1;
    #(afe_reset_min);
    rst_afe_n = 1'b1;
    #(4.0 * afe_nominal);
    stop_afe_clock();
    apb_write(ADDR_CTRL, case_ctrl);
    poll_status(STATUS_READY, 1'b1, 200, "enable 1 after rst_afe_n");
    start_stream(position);
    measure_on = 1'b1;
  endtask

  task automatic run_resets();
    int stop;
    int frames;
    frames = n_samples / 2;

    apb_reset_in_error();

    // Each reset alone in mid-traffic, from a fresh start each time
    next_event = n_events;
    begin_case(1'b0);
    wait_outputs(random_range(frames / 10, frames / 4), "before rst_dsp_n");
    dsp_reset_alone(seed % 2 == 1);
    $display("INFO restart after rst_dsp_n without a CTRL write");
    begin_case(1'b1);
    wait_outputs(random_range(frames / 10, frames / 4), "before presetn");
    apb_reset_alone();

    all_resets(1'b0);
    check_reset_values("reset of all domains in mid-traffic");
    begin_case(1'b0);
    wait_outputs(random_range(frames / 10, frames / 4), "before rst_afe_n");
    afe_reset_alone();

    // Resets in a pause, continuing the case bit-exact
    all_resets(1'b1);
    check_reset_values("reset of all domains");
    next_event = 0;
    begin_case(1'b0);
    stop = 2 * random_range(frames / 8, frames / 3);
    stream_to(stop);
    $display("INFO presetn in a pause at sample %0d", stop);
    apb_reset_paused();
    stop = stop + 2 * random_range(frames / 8, frames / 3);
    stream_to(stop);
    $display("INFO rst_afe_n in a pause at sample %0d", stop);
    afe_reset_paused(stop);
    stream_to(n_samples);
    check_case_end();
    check_final_state(info[12]);
  endtask

  // Stop every clock with all resets asserted and return the bench to its state at time 0, so that the next
  // seed runs as a run of its own would. The design keeps only what its resets leave, such as SRAM contents.
  task automatic stop_for_next_seed();
    $display("INFO seed %0d done, every clock stops with all resets asserted (%0.3f ns)", seed, $realtime);
    rst_dsp_n = 1'b0;
    rst_afe_n = 1'b0;
    presetn = 1'b0;
    afe_run = 1'b0;
    configured = 1'b0;

    // Let every clock finish its period
    #(2.0 * afe_nominal + PCLK_PERIOD);

    // Ports
    afe_data = '0;
    m_axis_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    txf_in_data = '0;
    txf_in_valid = 1'b0;

    // Sample bus source
    afe_from_case = 1'b0;
    afe_position = 0;
    afe_junk_left = 0;
    afe_bus_position = -1;
    afe_registered_position = -1;
    afe_stop_at = -1;
    afe_edges = 0;
    afe_case_words = 0;
    afe_fast_edges = 0;
    afe_fast_period = 0.0;
    afe_restart_delay = -1.0;

    // APB master
    apb_last_waits = 0;
    apb_done_time = 0.0;

    // Stream sink
    tready_mode = 0;
    tready_percent = 100;
    tready_low_max = 2 * TAPS;
    tready_high_min = 6;
    tready_phase_left = 0;
    tready_phase_high = 1'b1;
    compare_on = 1'b0;
    expected_next = 0;
    outputs_case = 0;
    outputs_total = 0;
    gap_allowed = 0;
    gap_size = 0;
    accepted_since_stall = 0;
    accepted_before_gap = -1;
    measure_on = 1'b0;
    last_output_cycle = -1;
    previous_gap = -1;
    spacing_first_cycle = -1;
    spacing_last_cycle = -1;
    spacing_count = 0;
    spacing_max = 0;
    adaptation_max = 0;
    current_qam = 1;
    txf_previous_data = '0;
    txf_previous_valid = 1'b0;
    dsp_reset_age = 0;
    hold_pending = 1'b0;
    hold_data = '0;

    // Case and background work
    pause_cycles = 400;
    coef_reads_checked = 0;
    delay_moves_up = 0;
    delay_moves_down = 0;
    delay_rebase = 1'b0;
    next_event = 0;
    hook_kind = 0;
    open_done = 1'b0;
    open_slverr = 1'b0;
    open_aborted = 1'b0;
    open_data = '0;
    reset_asserted_at = 0.0;
  endtask

  // One seed from power-on
  task automatic run_seed(input int chosen_seed);
    longint first_cycle;
    longint first_checked;
    seed = chosen_seed;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    void'(random32());

    // Clock settings: clk_afe is locked to 2 x clk_dsp / TAPS with a random phase
    dsp_high = real'(int'(dsp_period * 1000.0) / 2) / 1000.0;
    dsp_low = dsp_period - dsp_high;
    afe_nominal = dsp_period * real'(TAPS) / 2.0;
    afe_period = afe_nominal;
    afe_data_delay = random_real(4.0, 30.0);
    afe_jitter = test_name == "fifo" ? 10.0 : 0.3;
    pclk_phase = random_real(1.0, PCLK_PERIOD);
    afe_reset_min = 3.0 * afe_nominal;
    dsp_reset_min = 3.0 * afe_nominal;
    apb_reset_min = 3.0 * PCLK_PERIOD;
    for (int i = 0; i < 4; i++) begin
      error_energy[i] = 0.0;
      error_blocks[i] = 0;
      delay_seen[i] = '0;
      delay_offset_base[i] = 0;
    end
    $display("INFO test %s, seed %0d, clk_dsp %0.3f ns, clk_afe %0.3f ns, jitter %0.1f ns, sample delay %0.1f ns",
             test_name, seed, dsp_period, afe_nominal, afe_jitter, afe_data_delay);

    load_case(case_name);

    // One watchdog covers every seed
    watchdog_ns = real'(seeds) * (real'(n_samples) * afe_nominal * (test_name == "resets" ? 4.0 : 2.0) + 2.0e5);

    // Power-on reset with every clock running
    first_cycle = dsp_cycle;
    first_checked = checked_total;
    start_time = $realtime;
    afe_run = 1'b1;
    configured = 1'b1;
    #(random_real(afe_reset_min, 2.0 * afe_reset_min));
    fork
      begin
        #(random_real(0.0, 100.0));
        rst_dsp_n = 1'b1;
      end
      begin
        #(random_real(0.0, 100.0));
        rst_afe_n = 1'b1;
      end
      begin
        #(random_real(0.0, 100.0));
        presetn = 1'b1;
      end
    join
    #(6.0 * afe_nominal);
    stop_afe_clock();
    check_taps();
    check_reset_values("power-on reset");

    if (test_name == "workload")
      run_workload();
    else if (test_name == "converge16" || test_name == "converge1024")
      run_converge();
    else if (test_name == "tracker")
      run_tracker();
    else if (test_name == "apbcoef")
      run_apbcoef();
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "fifo")
      run_fifo();
    else if (test_name == "delays")
      run_delays();
    else if (test_name == "limits")
      run_limits();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "extremes")
      run_extremes();
    else if (test_name == "entering")
      run_entering();
    else
      report_error($sformatf("unknown test %s", test_name));
    if (seeds > 1)
      $display("INFO seed %0d: %0d clk_dsp cycles, %0d outputs checked",
               seed, dsp_cycle - first_cycle, checked_total - first_checked);
  endtask

  // Test selection
  initial begin : main
    real period;
    int value;
    int first_seed;
    if ($value$plusargs("period_ns=%f", period))
      dsp_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    first_seed = 1;
    if ($value$plusargs("seed=%d", value))
      first_seed = value;
    if ($value$plusargs("seeds=%d", value))
      seeds = value;
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "short";
      if (file_exists({case_root, "/", test_name, "/info.hex"}))
        case_name = test_name;
    end
    if (seeds < 1) begin
      report_error($sformatf("+seeds=%0d, at least 1 is needed", seeds));
      finish_run();
    end

    // Each further seed starts from a full reset with the clocks restarted
    for (int index = 0; index < seeds; index++) begin
      if (index > 0)
        stop_for_next_seed();
      run_seed(first_seed + index);
    end
    finish_run();
  end

endmodule
