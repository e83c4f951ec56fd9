// APB registers and control crossings

module apb_regs #(
    parameter int TAPS = 12
) (
    // pclk side
    input  logic                 pclk,
    input  logic                 prst_n,
    input  logic                 dsp_up_p,
    // Address bits 1:0 are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]          paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                 psel,
    input  logic                 penable,
    input  logic                 pwrite,
    input  logic [31:0]          pwdata,
    output logic [31:0]          prdata,
    output logic                 pready,
    output logic                 pslverr,

    // clk_dsp side
    input  logic                 clk_dsp,
    input  logic                 drst_n,
    input  logic                 afe_up,

    // Settings
    output logic                 settings_valid,
    output logic                 bundle_strobe,
    output logic                 cfg_enable,
    output logic                 cfg_adapt_h,
    output logic                 cfg_adapt_v,
    output logic                 cfg_track_en,
    output logic [2:0]           cfg_qam,
    output logic [4:0]           cfg_mu_shift,
    output logic [3:0]           cfg_delay_load,
    output logic [3:0][7:0]      cfg_delay_value,

    // Coefficient access
    output logic                 coef_req,
    output logic                 coef_engine,
    output logic [5:0]           coef_word,
    output logic                 coef_write,
    output logic [31:0]          coef_wdata,
    input  logic                 coef_done,
    input  logic [31:0]          coef_rdata,

    // Status
    input  logic                 core_ready,
    input  logic [3:0][7:0]      delay_now,
    input  logic [3:0][3:0]      offset_now,
    input  logic [3:0]           event_delay_limit,
    input  logic                 event_stream_overflow,
    input  logic                 fifo_drop_toggle_dsp
);

    localparam int Words = 4 * TAPS;
    localparam logic [31:0] IdValue = {24'h585049, 8'(TAPS)};
    localparam logic [7:0] DelayMax = 8'd192;

    // Control word of mu_shift, qam, track_en, adapt_v, adapt_h and enable
    localparam logic [11:0] ControlReset = {5'd12, 3'd1, 4'b0000};

    // pclk domain state
    logic [11:0]     control;
    logic            send_pending;
    logic [3:0]      load_pending;
    logic [3:0][7:0] delay_pending;
    logic [5:0]      clear_pending;

    logic            bundle_armed;
    logic            bundle_request;
    logic            bundle_ack_pclk;
    logic            bundle_launch;
    logic [11:0]     bundle_control;
    logic [3:0]      bundle_load;
    logic [3:0][7:0] bundle_delay;
    logic [5:0]      bundle_clear;

    logic            request_engine;
    logic [5:0]      request_word;
    logic            request_write;
    logic [31:0]     request_wdata;
    logic            coef_armed;
    logic            coef_request;
    logic            coef_answer_pclk;
    logic            coef_launch;
    logic            coef_pending;
    logic            coef_wait;

    logic            snapshot_request_pclk;
    logic            snapshot_ack;
    logic            status_ready;
    logic [5:0]      status_flags;
    logic [3:0][7:0] status_delay;
    logic [3:0][3:0] status_offset;

    logic            busy;
    logic            start;
    logic            complete;
    logic [31:0]     read_data;
    logic            ready_out;
    logic            error_out;

    logic            is_id;
    logic            is_ctrl;
    logic            is_status;
    logic            is_delay;
    logic            is_coef;
    logic [1:0]      delay_index;
    logic            mapped;
    logic            access_error;
    logic [31:0]     read_value;
    logic [31:0]     control_read;

    logic            write_ctrl;
    logic            write_status;
    logic            write_delay;

    // clk_dsp domain state
    logic            bundle_request_dsp;
    logic            bundle_ack;
    logic            bundle_arrive;
    logic [11:0]     settings;

    logic            coef_request_dsp;
    logic            coef_answer;
    logic            answer_armed;
    logic [31:0]     coef_answer_data;

    logic            snapshot_armed;
    logic            snapshot_request;
    logic            snapshot_ack_dsp;
    logic            snapshot_ready;
    logic [5:0]      snapshot_flags;
    logic [3:0][7:0] snapshot_delay;
    logic [3:0][3:0] snapshot_offset;

    logic            drop_seen;
    logic [5:0]      flags;
    logic [5:0]      flag_events;
    logic [5:0]      flag_clears;

    // Decode the address
    assign is_id = paddr[11:2] == 10'h000;
    assign is_ctrl = paddr[11:2] == 10'h001;
    assign is_status = paddr[11:2] == 10'h002;
    assign is_delay = paddr[11:4] == 8'h01;
    assign is_coef = (paddr[11:9] == 3'b001) && (32'(paddr[7:2]) < Words);
    assign delay_index = paddr[3:2];

    assign mapped = is_id || is_ctrl || is_status || is_delay || is_coef;
    assign access_error = !mapped || (is_delay && pwrite && (pwdata[7:0] > DelayMax));

    // Select the read value
    assign control_read = {19'd0, control[11:7], 1'b0, control[6:0]};

    always_comb begin
        if (is_id) begin
            read_value = IdValue;
        end else if (is_ctrl) begin
            read_value = control_read;
        end else if (is_status) begin
            read_value = {22'd0, status_ready, !dsp_up_p, 2'd0, status_flags};
        end else if (is_delay) begin
            read_value = {20'd0, status_offset[delay_index], status_delay[delay_index]};
        end else begin
            read_value = '0;
        end
    end

    // Start a transfer in its first cycle with psel
    // A transfer whose setup phase fell into reset starts in its access phase
    // instead, so it is served late rather than lost.
    assign start = psel && !busy;
    assign complete = psel && penable && ready_out;

    assign write_ctrl = start && pwrite && is_ctrl;
    assign write_status = start && pwrite && is_status;
    assign write_delay = start && pwrite && is_delay && !access_error;

    // Launch a coefficient request once the last one has returned to idle
    assign coef_launch = coef_pending && dsp_up_p && !coef_request && !coef_answer_pclk;

    // Run the transfer
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            busy <= 1'b0;
            ready_out <= 1'b0;
            error_out <= 1'b0;
            read_data <= '0;
            coef_pending <= 1'b0;
            coef_wait <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            read_data <= '0;
            if (is_coef) begin
                if (dsp_up_p) begin
                    coef_pending <= 1'b1;
                end else begin
                    ready_out <= 1'b1;
                    error_out <= 1'b1;
                end
            end else begin
                ready_out <= 1'b1;
                error_out <= access_error;
                if (!pwrite && !access_error) begin
                    read_data <= read_value;
                end
            end
        end else if (coef_pending || coef_wait) begin
            if (!dsp_up_p) begin
                coef_pending <= 1'b0;
                coef_wait <= 1'b0;
                ready_out <= 1'b1;
                error_out <= 1'b1;
            end else if (coef_launch) begin
                coef_pending <= 1'b0;
                coef_wait <= 1'b1;
            end else if (coef_wait && coef_answer_pclk) begin
                coef_wait <= 1'b0;
                ready_out <= 1'b1;
                if (!request_write) begin
                    read_data <= coef_answer_data;
                end
            end
        end else if (complete) begin
            busy <= 1'b0;
            ready_out <= 1'b0;
            error_out <= 1'b0;
            read_data <= '0;
        end
    end

    assign prdata = read_data;
    assign pready = ready_out;
    assign pslverr = error_out;

    // Hold the coefficient request fields
    // Data held for another clock has no reset, so that no reset changes it
    // while the other side may take it. The fields are loaded at the launch,
    // when the last request has returned to idle, and the APB still holds
    // the transfer's address and data.
    always_ff @(posedge pclk) begin
        if (coef_launch) begin
            request_engine <= paddr[8];
            request_word <= paddr[7:2];
            request_write <= pwrite;
            request_wdata <= pwdata;
        end
    end

    // Write the control register
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            control <= ControlReset;
        end else if (write_ctrl) begin
            control <= {pwdata[12:8], pwdata[6:0]};
        end
    end

    // Collect changes for the next bundle
    // A bundle is sent after either reset ends, so send_pending resets to one
    // and is set again while the clk_dsp domain is in reset. Writes in the
    // launch cycle go into the following bundle.
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            send_pending <= 1'b1;
            load_pending <= '0;
            delay_pending <= '0;
            clear_pending <= '0;
        end else if (!dsp_up_p) begin
            send_pending <= 1'b1;
            load_pending <= '0;
            delay_pending <= '0;
            clear_pending <= '0;
        end else begin
            send_pending <= (send_pending && !bundle_launch) || write_ctrl || write_status || write_delay;
            for (int input_index = 0; input_index < 4; input_index++) begin
                if (write_delay && (delay_index == 2'(input_index))) begin
                    load_pending[input_index] <= 1'b1;
                    delay_pending[input_index] <= pwdata[7:0];
                end else if (bundle_launch) begin
                    load_pending[input_index] <= 1'b0;
                end
            end
            if (write_status) begin
                clear_pending <= (bundle_launch ? 6'd0 : clear_pending) | pwdata[5:0];
            end else if (bundle_launch) begin
                clear_pending <= '0;
            end
        end
    end

    // Launch the control bundle when the last handshake has returned to idle
    // Each handshake is a four-phase request and acknowledge. presetn leaves
    // the requests, the acknowledges and their synchronizers alone, so an open
    // handshake always completes its four phases. rst_dsp_n clears the clk_dsp
    // end at once and the pclk end through dsp_up_p. Every sender loads its
    // data one cycle before it raises the request, and presetn clears the
    // armed flop, so a reset at the loading edge never raises a request over
    // data that it has half loaded.
    assign bundle_launch = send_pending && dsp_up_p && !bundle_armed && !bundle_request && !bundle_ack_pclk;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            bundle_armed <= 1'b0;
        end else if (!dsp_up_p) begin
            bundle_armed <= 1'b0;
        end else begin
            bundle_armed <= bundle_launch;
        end
    end

    // presetn leaves a raised request up until its acknowledge
    always_ff @(posedge pclk) begin
        if (!dsp_up_p) begin
            bundle_request <= 1'b0;
        end else if (bundle_armed) begin
            bundle_request <= 1'b1;
        end else if (bundle_ack_pclk) begin
            bundle_request <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (bundle_launch) begin
            bundle_control <= control;
            bundle_load <= load_pending;
            bundle_delay <= delay_pending;
            bundle_clear <= clear_pending;
        end
    end

    sync_2ff u_bundle_ack_sync (
        .clk  (pclk),
        .rst_n(1'b1),
        .d    (bundle_ack),
        .q    (bundle_ack_pclk)
    );

    // Raise the coefficient request and lower it once answered
    // A request that presetn finds raised completes its handshake, and its
    // answer is dropped because no transfer waits for it.
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            coef_armed <= 1'b0;
        end else if (!dsp_up_p) begin
            coef_armed <= 1'b0;
        end else begin
            coef_armed <= coef_launch;
        end
    end

    always_ff @(posedge pclk) begin
        if (!dsp_up_p) begin
            coef_request <= 1'b0;
        end else if (coef_armed) begin
            coef_request <= 1'b1;
        end else if (coef_answer_pclk) begin
            coef_request <= 1'b0;
        end
    end

    sync_2ff u_coef_answer_sync (
        .clk  (pclk),
        .rst_n(1'b1),
        .d    (coef_answer),
        .q    (coef_answer_pclk)
    );

    // Take each status snapshot
    // The acknowledge has no reset, so that presetn never lowers it before
    // the request falls. rst_dsp_n lowers the request, and the acknowledge
    // follows it.
    sync_2ff u_snapshot_sync (
        .clk  (pclk),
        .rst_n(1'b1),
        .d    (snapshot_request),
        .q    (snapshot_request_pclk)
    );

    always_ff @(posedge pclk) begin
        snapshot_ack <= snapshot_request_pclk;
    end

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            status_ready <= 1'b0;
            status_flags <= '0;
            status_delay <= '0;
            status_offset <= '0;
        end else begin
            if (!dsp_up_p) begin
                status_ready <= 1'b0;
                status_flags <= '0;
                status_delay <= '0;
                status_offset <= '0;
            end else if (snapshot_request_pclk && !snapshot_ack) begin
                status_ready <= snapshot_ready;
                status_flags <= snapshot_flags;
                status_delay <= snapshot_delay;
                status_offset <= snapshot_offset;
            end
        end
    end

    // Receive the control bundle
    sync_2ff u_bundle_sync (
        .clk  (clk_dsp),
        .rst_n(drst_n),
        .d    (bundle_request),
        .q    (bundle_request_dsp)
    );

    assign bundle_arrive = bundle_request_dsp && !bundle_ack;

    always_ff @(posedge clk_dsp or negedge drst_n) begin
        if (!drst_n) begin
            bundle_ack <= 1'b0;
        end else begin
            bundle_ack <= bundle_request_dsp;
        end
    end

    // Hold the settings until the next bundle
    // Only the domain reset clears them, so after presetn alone the core runs
    // on its last settings until the bundle with the reset values arrives.
    always_ff @(posedge clk_dsp or negedge drst_n) begin
        if (!drst_n) begin
            settings <= ControlReset;
            cfg_delay_load <= '0;
            cfg_delay_value <= '0;
            settings_valid <= 1'b0;
            bundle_strobe <= 1'b0;
        end else begin
            bundle_strobe <= bundle_arrive;
            if (bundle_arrive) begin
                settings <= bundle_control;
                cfg_delay_load <= bundle_load;
                cfg_delay_value <= bundle_delay;
                settings_valid <= 1'b1;
            end
        end
    end

    assign cfg_enable = settings[0];
    assign cfg_adapt_h = settings[1];
    assign cfg_adapt_v = settings[2];
    assign cfg_track_en = settings[3];
    assign cfg_qam = settings[6:4];
    assign cfg_mu_shift = settings[11:7];

    // Detect dropped sample pairs
    // rst_afe_n also clears the drop toggle. Its change is ignored while afe_up
    // is low, and it cannot arrive before afe_up falls.
    always_ff @(posedge clk_dsp or negedge drst_n) begin
        if (!drst_n) begin
            drop_seen <= 1'b0;
        end else begin
            drop_seen <= fifo_drop_toggle_dsp;
        end
    end

    // Set and clear the sticky flags
    // An event in the cycle of a clear sets its flag again.
    assign flag_events = {event_delay_limit, event_stream_overflow,
                          afe_up && (fifo_drop_toggle_dsp != drop_seen)};
    assign flag_clears = bundle_arrive ? bundle_clear : 6'd0;

    always_ff @(posedge clk_dsp or negedge drst_n) begin
        if (!drst_n) begin
            flags <= '0;
        end else begin
            flags <= (flags & ~flag_clears) | flag_events;
        end
    end

    // Accept a coefficient request
    sync_2ff u_coef_sync (
        .clk  (clk_dsp),
        .rst_n(drst_n),
        .d    (coef_request),
        .q    (coef_request_dsp)
    );

    always_ff @(posedge clk_dsp or negedge drst_n) begin
        if (!drst_n) begin
            coef_req <= 1'b0;
            coef_engine <= 1'b0;
            coef_word <= '0;
            coef_write <= 1'b0;
            coef_wdata <= '0;
            answer_armed <= 1'b0;
            coef_answer <= 1'b0;
        end else begin
            answer_armed <= coef_req && coef_done;
            if (coef_request_dsp && !coef_req && !answer_armed && !coef_answer) begin
                coef_req <= 1'b1;
                coef_engine <= request_engine;
                coef_word <= request_word;
                coef_write <= request_write;
                coef_wdata <= request_wdata;
            end else if (coef_req && coef_done) begin
                coef_req <= 1'b0;
            end
            if (answer_armed) begin
                coef_answer <= 1'b1;
            end else if (!coef_request_dsp) begin
                coef_answer <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_dsp) begin
        if (coef_req && coef_done) begin
            coef_answer_data <= coef_rdata;
        end
    end

    // Send a status snapshot whenever the last one has returned to idle
    sync_2ff u_snapshot_ack_sync (
        .clk  (clk_dsp),
        .rst_n(drst_n),
        .d    (snapshot_ack),
        .q    (snapshot_ack_dsp)
    );

    always_ff @(posedge clk_dsp or negedge drst_n) begin
        if (!drst_n) begin
            snapshot_armed <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            snapshot_armed <= !snapshot_armed && !snapshot_request && !snapshot_ack_dsp;
            if (snapshot_armed) begin
                snapshot_request <= 1'b1;
            end else if (snapshot_ack_dsp) begin
                snapshot_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_dsp) begin
        if (!snapshot_armed && !snapshot_request && !snapshot_ack_dsp) begin
            snapshot_ready <= core_ready;
            snapshot_flags <= flags;
            snapshot_delay <= delay_now;
            snapshot_offset <= offset_now;
        end
    end

endmodule
