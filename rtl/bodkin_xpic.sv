// Bodkin-XPIC top

module bodkin_xpic #(
    parameter int TAPS = 10
) (
    // Sample bus
    input  logic        clk_afe,
    input  logic        rst_afe_n,
    input  logic [79:0] afe_data,

    // Core clock and stream output
    input  logic        clk_dsp,
    input  logic        rst_dsp_n,
    output logic [47:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Framer pass-through
    input  logic [63:0] txf_in_data,
    input  logic        txf_in_valid,
    output logic [63:0] txf_out_data,
    output logic        txf_out_valid,

    // Scan, stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        test_mode,
    output logic [7:0]  scan_out
);

    // Resets
    logic             drst_n;
    logic             fifo_arst_n;
    logic             prst_n;
    logic             fifo_raw_n;
    logic             afe_caught;
    logic             afe_up;
    logic             dsp_caught_p;
    logic             fifo_clear;
    logic             dsp_up_p;

    // Sample crossing
    logic             core_ready_afe;
    logic             fifo_room;
    logic             fifo_write;
    logic [3:0][19:0] fifo_wdata;
    logic             drop_toggle;
    logic             drop_toggle_dsp;
    logic [3:0][19:0] fifo_data0;
    logic [3:0][19:0] fifo_data1;
    logic [3:0]       fifo_has2;

    // Control bundle
    logic             settings_valid;
    logic             bundle_strobe;
    logic             cfg_enable;
    logic             cfg_adapt_h;
    logic             cfg_adapt_v;
    logic             cfg_track_en;
    logic [2:0]       cfg_qam;
    logic [4:0]       cfg_mu_shift;
    logic [3:0]       cfg_delay_load;
    logic [3:0][7:0]  cfg_delay_value;
    logic             coef_req;
    logic             coef_engine;
    logic [5:0]       coef_word;
    logic             coef_write;
    logic [31:0]      coef_wdata;
    logic             coef_done;
    logic [31:0]      coef_rdata;

    // Sequencer
    logic             fifo_pop2;
    logic             core_ready;
    logic             adapt_h;
    logic             adapt_v;
    logic             track_en;
    logic [2:0]       qam;
    logic [4:0]       mu_shift;
    logic             frame_start;
    logic [2:0]       frame_id;
    logic [2:0]       frame_count;
    logic             frames_idle;
    logic             write_window;
    logic             resolve;
    logic             slot_load;
    logic             accumulate_first;
    logic             frame_end;
    logic             probe_first;
    logic             probe_window;
    logic             lanes_done;
    logic             pair_push;
    logic             error_store;
    logic             error_parity;
    logic             fir_valid;
    logic [3:0]       fir_tap;
    logic             access_valid;
    logic [1:0]       access_input;
    logic [3:0]       access_tap;
    logic [5:0]       access_word;

    // Bulk delays
    logic [3:0]       load_strobe;
    logic [3:0][19:0] fir_sample;
    logic [3:0][TAPS-1:0] multiply_select;
    logic [3:0][19:0] reread_sample;
    logic [19:0]      reread_any;
    logic [3:0][3:0]  sweep_offset;
    logic [3:0][7:0]  delay_now;
    logic [3:0][3:0]  offset_now;
    logic [3:0]       limit_event;
    logic [3:0]       shift_event;
    logic [3:0][3:0]  enter_slot;
    logic [3:0]       lane_clear;

    // Trackers
    logic [3:0][3:0]  probe_slot;
    logic [3:0][19:0] probe_h;
    logic [3:0][19:0] probe_v;
    logic [3:0]       request_up;
    logic [3:0]       request_down;

    // Lanes and outputs
    logic [3:0][25:0] result_h_i;
    logic [3:0][25:0] result_h_q;
    logic [3:0][25:0] result_v_i;
    logic [3:0][25:0] result_v_q;
    logic [11:0]      y_h_i;
    logic [11:0]      y_h_q;
    logic [11:0]      y_v_i;
    logic [11:0]      y_v_q;
    logic [11:0]      error_h_i;
    logic [11:0]      error_h_q;
    logic [11:0]      error_v_i;
    logic [11:0]      error_v_q;
    logic             stream_overflow;

    // LMS engines
    logic             coef_done_h;
    logic             coef_done_v;
    logic [31:0]      coef_rdata_h;
    logic [31:0]      coef_rdata_v;
    logic             direct_busy_h;
    logic             direct_busy_v;
    logic             clear_done_h;
    logic             clear_done_v;
    logic [3:0]       copy_write_h;
    logic [3:0]       copy_write_v;
    logic [3:0]       copy_slot_h;
    logic [3:0]       copy_slot_v;
    logic [19:0]      copy_value_h;
    logic [19:0]      copy_value_v;

    // Reset synchronizers
    // Every flop is cleared at once only by the reset of its own clock domain.
    // Another domain's reset reaches it as a synchronized level, so that the
    // flops that take such a state all see it change at one clock edge. The
    // clk_afe side alone is cleared by both rst_afe_n and rst_dsp_n, because
    // clk_afe can be stopped.
    assign fifo_raw_n = rst_dsp_n & rst_afe_n;

    reset_sync u_rst_dsp (
        .clk       (clk_dsp),
        .rst_in_n  (rst_dsp_n),
        .test_mode (test_mode),
        .rst_out_n (drst_n)
    );

    reset_sync u_rst_fifo_afe (
        .clk       (clk_afe),
        .rst_in_n  (fifo_raw_n),
        .test_mode (test_mode),
        .rst_out_n (fifo_arst_n)
    );

    reset_sync u_rst_apb (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (prst_n)
    );

    // Bring rst_afe_n into clk_dsp and rst_dsp_n into pclk as levels
    // Each reset is first caught by a flop pair that it clears at once, so that
    // the level synchronizer behind it starts from a clocked flop and even a
    // short reset is seen.
    sync_2ff u_catch_afe (
        .clk   (clk_dsp),
        .rst_n (rst_afe_n),
        .d     (1'b1),
        .q     (afe_caught)
    );

    sync_2ff u_sync_afe_up (
        .clk   (clk_dsp),
        .rst_n (drst_n),
        .d     (afe_caught),
        .q     (afe_up)
    );

    assign fifo_clear = !afe_up;

    sync_2ff u_catch_dsp (
        .clk   (pclk),
        .rst_n (rst_dsp_n),
        .d     (1'b1),
        .q     (dsp_caught_p)
    );

    // No reset, so that presetn leaves the view of rst_dsp_n as it is
    sync_2ff u_sync_dsp_up (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (dsp_caught_p),
        .q     (dsp_up_p)
    );

    // Sample capture and crossing
    sync_2ff u_sync_ready (
        .clk   (clk_afe),
        .rst_n (fifo_arst_n),
        .d     (core_ready),
        .q     (core_ready_afe)
    );

    afe_capture u_afe (
        .clk_afe        (clk_afe),
        .rst_n          (fifo_arst_n),
        .afe_data       (afe_data),
        .core_ready_afe (core_ready_afe),
        .fifo_room      (fifo_room),
        .fifo_write     (fifo_write),
        .fifo_wdata     (fifo_wdata),
        .drop_toggle    (drop_toggle)
    );

    // Three stages, so that the toggle's reset arrives no earlier than afe_up
    sync_2ff #(.STAGES(3)) u_sync_drop (
        .clk   (clk_dsp),
        .rst_n (drst_n),
        .d     (drop_toggle),
        .q     (drop_toggle_dsp)
    );

    sample_fifo u_fifo0 (
        .wr_clk   (clk_afe),
        .wr_rst_n (fifo_arst_n),
        .wr_en    (fifo_write),
        .wr_data  (fifo_wdata[0]),
        .wr_room  (fifo_room),
        .rd_clk   (clk_dsp),
        .rd_rst_n (drst_n),
        .rd_clear (fifo_clear),
        .rd_pop2  (fifo_pop2),
        .rd_data0 (fifo_data0[0]),
        .rd_data1 (fifo_data1[0]),
        .rd_has2  (fifo_has2[0])
    );

    sample_fifo u_fifo1 (
        .wr_clk   (clk_afe),
        .wr_rst_n (fifo_arst_n),
        .wr_en    (fifo_write),
        .wr_data  (fifo_wdata[1]),
        .wr_room  (),
        .rd_clk   (clk_dsp),
        .rd_rst_n (drst_n),
        .rd_clear (fifo_clear),
        .rd_pop2  (fifo_pop2),
        .rd_data0 (fifo_data0[1]),
        .rd_data1 (fifo_data1[1]),
        .rd_has2  (fifo_has2[1])
    );

    sample_fifo u_fifo2 (
        .wr_clk   (clk_afe),
        .wr_rst_n (fifo_arst_n),
        .wr_en    (fifo_write),
        .wr_data  (fifo_wdata[2]),
        .wr_room  (),
        .rd_clk   (clk_dsp),
        .rd_rst_n (drst_n),
        .rd_clear (fifo_clear),
        .rd_pop2  (fifo_pop2),
        .rd_data0 (fifo_data0[2]),
        .rd_data1 (fifo_data1[2]),
        .rd_has2  (fifo_has2[2])
    );

    sample_fifo u_fifo3 (
        .wr_clk   (clk_afe),
        .wr_rst_n (fifo_arst_n),
        .wr_en    (fifo_write),
        .wr_data  (fifo_wdata[3]),
        .wr_room  (),
        .rd_clk   (clk_dsp),
        .rd_rst_n (drst_n),
        .rd_clear (fifo_clear),
        .rd_pop2  (fifo_pop2),
        .rd_data0 (fifo_data0[3]),
        .rd_data1 (fifo_data1[3]),
        .rd_has2  (fifo_has2[3])
    );

    // Frame sequencer
    frame_sequencer #(.TAPS(TAPS)) u_sequencer (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .fifo_has2        (fifo_has2),
        .fifo_pop2        (fifo_pop2),
        .settings_valid   (settings_valid),
        .cfg_enable       (cfg_enable),
        .cfg_adapt_h      (cfg_adapt_h),
        .cfg_adapt_v      (cfg_adapt_v),
        .cfg_track_en     (cfg_track_en),
        .cfg_qam          (cfg_qam),
        .cfg_mu_shift     (cfg_mu_shift),
        .clear_done       (clear_done_h && clear_done_v),
        .direct_busy      (direct_busy_h || direct_busy_v),
        .sweep_offset     (sweep_offset),
        .core_ready       (core_ready),
        .adapt_h          (adapt_h),
        .adapt_v          (adapt_v),
        .track_en         (track_en),
        .qam              (qam),
        .mu_shift         (mu_shift),
        .frame_start      (frame_start),
        .frame_id         (frame_id),
        .frame_count      (frame_count),
        .frames_idle      (frames_idle),
        .write_window     (write_window),
        .resolve          (resolve),
        .slot_load        (slot_load),
        .accumulate_first (accumulate_first),
        .frame_end        (frame_end),
        .probe_first      (probe_first),
        .probe_window     (probe_window),
        .lanes_done       (lanes_done),
        .pair_push        (pair_push),
        .error_store      (error_store),
        .error_parity     (error_parity),
        .fir_valid        (fir_valid),
        .fir_tap          (fir_tap),
        .access_valid     (access_valid),
        .access_input     (access_input),
        .access_tap       (access_tap),
        .access_word      (access_word)
    );

    // Bulk delays
    assign load_strobe = cfg_delay_load & {4{bundle_strobe}};

    bulk_delay #(.TAPS(TAPS), .INPUT(0)) u_delay0 (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .frame_start   (frame_start),
        .write_window  (write_window),
        .resolve       (resolve),
        .slot_load     (slot_load),
        .frame_end     (frame_end),
        .sample_even   (fifo_data0[0]),
        .sample_odd    (fifo_data1[0]),
        .fir_valid     (fir_valid),
        .fir_tap       (fir_tap),
        .fir_sample    (fir_sample[0]),
        .multiply_select (multiply_select[0]),
        .access_valid  (access_valid),
        .access_input  (access_input),
        .access_tap    (access_tap),
        .reread_sample (reread_sample[0]),
        .sweep_offset  (sweep_offset[0]),
        .load_strobe   (load_strobe[0]),
        .load_value    (cfg_delay_value[0]),
        .request_up    (request_up[0]),
        .request_down  (request_down[0]),
        .delay_now     (delay_now[0]),
        .offset_now    (offset_now[0]),
        .limit_event   (limit_event[0]),
        .shift_event   (shift_event[0]),
        .enter_slot    (enter_slot[0]),
        .lane_clear    (lane_clear[0])
    );

    bulk_delay #(.TAPS(TAPS), .INPUT(1)) u_delay1 (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .frame_start   (frame_start),
        .write_window  (write_window),
        .resolve       (resolve),
        .slot_load     (slot_load),
        .frame_end     (frame_end),
        .sample_even   (fifo_data0[1]),
        .sample_odd    (fifo_data1[1]),
        .fir_valid     (fir_valid),
        .fir_tap       (fir_tap),
        .fir_sample    (fir_sample[1]),
        .multiply_select (multiply_select[1]),
        .access_valid  (access_valid),
        .access_input  (access_input),
        .access_tap    (access_tap),
        .reread_sample (reread_sample[1]),
        .sweep_offset  (sweep_offset[1]),
        .load_strobe   (load_strobe[1]),
        .load_value    (cfg_delay_value[1]),
        .request_up    (request_up[1]),
        .request_down  (request_down[1]),
        .delay_now     (delay_now[1]),
        .offset_now    (offset_now[1]),
        .limit_event   (limit_event[1]),
        .shift_event   (shift_event[1]),
        .enter_slot    (enter_slot[1]),
        .lane_clear    (lane_clear[1])
    );

    bulk_delay #(.TAPS(TAPS), .INPUT(2)) u_delay2 (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .frame_start   (frame_start),
        .write_window  (write_window),
        .resolve       (resolve),
        .slot_load     (slot_load),
        .frame_end     (frame_end),
        .sample_even   (fifo_data0[2]),
        .sample_odd    (fifo_data1[2]),
        .fir_valid     (fir_valid),
        .fir_tap       (fir_tap),
        .fir_sample    (fir_sample[2]),
        .multiply_select (multiply_select[2]),
        .access_valid  (access_valid),
        .access_input  (access_input),
        .access_tap    (access_tap),
        .reread_sample (reread_sample[2]),
        .sweep_offset  (sweep_offset[2]),
        .load_strobe   (load_strobe[2]),
        .load_value    (cfg_delay_value[2]),
        .request_up    (request_up[2]),
        .request_down  (request_down[2]),
        .delay_now     (delay_now[2]),
        .offset_now    (offset_now[2]),
        .limit_event   (limit_event[2]),
        .shift_event   (shift_event[2]),
        .enter_slot    (enter_slot[2]),
        .lane_clear    (lane_clear[2])
    );

    bulk_delay #(.TAPS(TAPS), .INPUT(3)) u_delay3 (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .frame_start   (frame_start),
        .write_window  (write_window),
        .resolve       (resolve),
        .slot_load     (slot_load),
        .frame_end     (frame_end),
        .sample_even   (fifo_data0[3]),
        .sample_odd    (fifo_data1[3]),
        .fir_valid     (fir_valid),
        .fir_tap       (fir_tap),
        .fir_sample    (fir_sample[3]),
        .multiply_select (multiply_select[3]),
        .access_valid  (access_valid),
        .access_input  (access_input),
        .access_tap    (access_tap),
        .reread_sample (reread_sample[3]),
        .sweep_offset  (sweep_offset[3]),
        .load_strobe   (load_strobe[3]),
        .load_value    (cfg_delay_value[3]),
        .request_up    (request_up[3]),
        .request_down  (request_down[3]),
        .delay_now     (delay_now[3]),
        .offset_now    (offset_now[3]),
        .limit_event   (limit_event[3]),
        .shift_event   (shift_event[3]),
        .enter_slot    (enter_slot[3]),
        .lane_clear    (lane_clear[3])
    );

    // Delay trackers
    // A probe starts inside a running frame, where frame_count equals frame_id,
    // so the trackers take the register and frame_start stays off their paths.

    delay_tracker #(.TAPS(TAPS)) u_tracker0 (
        .clk          (clk_dsp),
        .rst_n        (drst_n),
        .sweep_phase  (frame_count[1:0]),
        .probe_first  (probe_first),
        .probe_window (probe_window),
        .resolve      (resolve),
        .shifted      (shift_event[0]),
        .track_en     (track_en),
        .offset       (offset_now[0]),
        .probe_slot   (probe_slot[0]),
        .probe_h      (probe_h[0]),
        .probe_v      (probe_v[0]),
        .request_up   (request_up[0]),
        .request_down (request_down[0])
    );

    delay_tracker #(.TAPS(TAPS)) u_tracker1 (
        .clk          (clk_dsp),
        .rst_n        (drst_n),
        .sweep_phase  (frame_count[1:0]),
        .probe_first  (probe_first),
        .probe_window (probe_window),
        .resolve      (resolve),
        .shifted      (shift_event[1]),
        .track_en     (track_en),
        .offset       (offset_now[1]),
        .probe_slot   (probe_slot[1]),
        .probe_h      (probe_h[1]),
        .probe_v      (probe_v[1]),
        .request_up   (request_up[1]),
        .request_down (request_down[1])
    );

    delay_tracker #(.TAPS(TAPS)) u_tracker2 (
        .clk          (clk_dsp),
        .rst_n        (drst_n),
        .sweep_phase  (frame_count[1:0]),
        .probe_first  (probe_first),
        .probe_window (probe_window),
        .resolve      (resolve),
        .shifted      (shift_event[2]),
        .track_en     (track_en),
        .offset       (offset_now[2]),
        .probe_slot   (probe_slot[2]),
        .probe_h      (probe_h[2]),
        .probe_v      (probe_v[2]),
        .request_up   (request_up[2]),
        .request_down (request_down[2])
    );

    delay_tracker #(.TAPS(TAPS)) u_tracker3 (
        .clk          (clk_dsp),
        .rst_n        (drst_n),
        .sweep_phase  (frame_count[1:0]),
        .probe_first  (probe_first),
        .probe_window (probe_window),
        .resolve      (resolve),
        .shifted      (shift_event[3]),
        .track_en     (track_en),
        .offset       (offset_now[3]),
        .probe_slot   (probe_slot[3]),
        .probe_h      (probe_h[3]),
        .probe_v      (probe_v[3]),
        .request_up   (request_up[3]),
        .request_down (request_down[3])
    );

    // FIR lanes

    fir_lane #(.TAPS(TAPS)) u_lane_0_h (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[0]),
        .multiply_select  (multiply_select[0]),
        .accumulate_first (accumulate_first),
        .result_i         (result_h_i[0]),
        .result_q         (result_h_q[0]),
        .copy_write       (copy_write_h[0]),
        .copy_slot        (copy_slot_h),
        .copy_value       (copy_value_h),
        .clear            (lane_clear[0]),
        .clear_slot       (enter_slot[0]),
        .probe_slot       (probe_slot[0]),
        .probe_coef       (probe_h[0])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_0_v (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[0]),
        .multiply_select  (multiply_select[0]),
        .accumulate_first (accumulate_first),
        .result_i         (result_v_i[0]),
        .result_q         (result_v_q[0]),
        .copy_write       (copy_write_v[0]),
        .copy_slot        (copy_slot_v),
        .copy_value       (copy_value_v),
        .clear            (lane_clear[0]),
        .clear_slot       (enter_slot[0]),
        .probe_slot       (probe_slot[0]),
        .probe_coef       (probe_v[0])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_1_h (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[1]),
        .multiply_select  (multiply_select[1]),
        .accumulate_first (accumulate_first),
        .result_i         (result_h_i[1]),
        .result_q         (result_h_q[1]),
        .copy_write       (copy_write_h[1]),
        .copy_slot        (copy_slot_h),
        .copy_value       (copy_value_h),
        .clear            (lane_clear[1]),
        .clear_slot       (enter_slot[1]),
        .probe_slot       (probe_slot[1]),
        .probe_coef       (probe_h[1])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_1_v (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[1]),
        .multiply_select  (multiply_select[1]),
        .accumulate_first (accumulate_first),
        .result_i         (result_v_i[1]),
        .result_q         (result_v_q[1]),
        .copy_write       (copy_write_v[1]),
        .copy_slot        (copy_slot_v),
        .copy_value       (copy_value_v),
        .clear            (lane_clear[1]),
        .clear_slot       (enter_slot[1]),
        .probe_slot       (probe_slot[1]),
        .probe_coef       (probe_v[1])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_2_h (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[2]),
        .multiply_select  (multiply_select[2]),
        .accumulate_first (accumulate_first),
        .result_i         (result_h_i[2]),
        .result_q         (result_h_q[2]),
        .copy_write       (copy_write_h[2]),
        .copy_slot        (copy_slot_h),
        .copy_value       (copy_value_h),
        .clear            (lane_clear[2]),
        .clear_slot       (enter_slot[2]),
        .probe_slot       (probe_slot[2]),
        .probe_coef       (probe_h[2])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_2_v (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[2]),
        .multiply_select  (multiply_select[2]),
        .accumulate_first (accumulate_first),
        .result_i         (result_v_i[2]),
        .result_q         (result_v_q[2]),
        .copy_write       (copy_write_v[2]),
        .copy_slot        (copy_slot_v),
        .copy_value       (copy_value_v),
        .clear            (lane_clear[2]),
        .clear_slot       (enter_slot[2]),
        .probe_slot       (probe_slot[2]),
        .probe_coef       (probe_v[2])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_3_h (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[3]),
        .multiply_select  (multiply_select[3]),
        .accumulate_first (accumulate_first),
        .result_i         (result_h_i[3]),
        .result_q         (result_h_q[3]),
        .copy_write       (copy_write_h[3]),
        .copy_slot        (copy_slot_h),
        .copy_value       (copy_value_h),
        .clear            (lane_clear[3]),
        .clear_slot       (enter_slot[3]),
        .probe_slot       (probe_slot[3]),
        .probe_coef       (probe_h[3])
    );

    fir_lane #(.TAPS(TAPS)) u_lane_3_v (
        .clk              (clk_dsp),
        .rst_n            (drst_n),
        .test_mode        (test_mode),
        .sample           (fir_sample[3]),
        .multiply_select  (multiply_select[3]),
        .accumulate_first (accumulate_first),
        .result_i         (result_v_i[3]),
        .result_q         (result_v_q[3]),
        .copy_write       (copy_write_v[3]),
        .copy_slot        (copy_slot_v),
        .copy_value       (copy_value_v),
        .clear            (lane_clear[3]),
        .clear_slot       (enter_slot[3]),
        .probe_slot       (probe_slot[3]),
        .probe_coef       (probe_v[3])
    );

    // Combiners and slicers

    combiner u_combiner_h (
        .clk        (clk_dsp),
        .rst_n      (drst_n),
        .lanes_done (lanes_done),
        .lane_i     (result_h_i),
        .lane_q     (result_h_q),
        .y_i        (y_h_i),
        .y_q        (y_h_q)
    );

    combiner u_combiner_v (
        .clk        (clk_dsp),
        .rst_n      (drst_n),
        .lanes_done (lanes_done),
        .lane_i     (result_v_i),
        .lane_q     (result_v_q),
        .y_i        (y_v_i),
        .y_q        (y_v_q)
    );

    slicer u_slicer_h (
        .clk     (clk_dsp),
        .rst_n   (drst_n),
        .decide  (pair_push),
        .qam     (qam),
        .y_i     (y_h_i),
        .y_q     (y_h_q),
        .error_i (error_h_i),
        .error_q (error_h_q)
    );

    slicer u_slicer_v (
        .clk     (clk_dsp),
        .rst_n   (drst_n),
        .decide  (pair_push),
        .qam     (qam),
        .y_i     (y_v_i),
        .y_q     (y_v_q),
        .error_i (error_v_i),
        .error_q (error_v_q)
    );

    // LMS engines share one re-read per access
    assign reread_any = reread_sample[0] | reread_sample[1] | reread_sample[2] | reread_sample[3];

    lms_engine #(.TAPS(TAPS), .ENGINE(1'b0)) u_lms_h (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .access_valid  (access_valid),
        .access_word   (access_word),
        .frame_id      (frame_id),
        .frame_count   (frame_count),
        .frames_idle   (frames_idle),
        .reread_sample (reread_any),
        .error_store   (error_store),
        .error_parity  (error_parity),
        .error_i       (error_h_i),
        .error_q       (error_h_q),
        .adapt         (adapt_h),
        .mu_shift      (mu_shift),
        .shift_event   (shift_event),
        .enter_slot    (enter_slot),
        .coef_req      (coef_req),
        .coef_engine   (coef_engine),
        .coef_word     (coef_word),
        .coef_write    (coef_write),
        .coef_wdata    (coef_wdata),
        .coef_done     (coef_done_h),
        .coef_rdata    (coef_rdata_h),
        .direct_busy   (direct_busy_h),
        .clear_done    (clear_done_h),
        .copy_write    (copy_write_h),
        .copy_slot     (copy_slot_h),
        .copy_value    (copy_value_h)
    );

    lms_engine #(.TAPS(TAPS), .ENGINE(1'b1)) u_lms_v (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .access_valid  (access_valid),
        .access_word   (access_word),
        .frame_id      (frame_id),
        .frame_count   (frame_count),
        .frames_idle   (frames_idle),
        .reread_sample (reread_any),
        .error_store   (error_store),
        .error_parity  (error_parity),
        .error_i       (error_v_i),
        .error_q       (error_v_q),
        .adapt         (adapt_v),
        .mu_shift      (mu_shift),
        .shift_event   (shift_event),
        .enter_slot    (enter_slot),
        .coef_req      (coef_req),
        .coef_engine   (coef_engine),
        .coef_word     (coef_word),
        .coef_write    (coef_write),
        .coef_wdata    (coef_wdata),
        .coef_done     (coef_done_v),
        .coef_rdata    (coef_rdata_v),
        .direct_busy   (direct_busy_v),
        .clear_done    (clear_done_v),
        .copy_write    (copy_write_v),
        .copy_slot     (copy_slot_v),
        .copy_value    (copy_value_v)
    );

    assign coef_done = coef_done_h || coef_done_v;
    assign coef_rdata = coef_done_h ? coef_rdata_h : coef_rdata_v;

    // Stream output
    axis_out u_axis (
        .clk            (clk_dsp),
        .rst_n          (drst_n),
        .pair_valid     (pair_push),
        .pair_data      ({y_v_q, y_v_i, y_h_q, y_h_i}),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .overflow_event (stream_overflow)
    );

    // Control and status
    apb_regs #(.TAPS(TAPS)) u_apb (
        .pclk                  (pclk),
        .prst_n                (prst_n),
        .dsp_up_p              (dsp_up_p),
        .paddr                 (apb_paddr),
        .psel                  (apb_psel),
        .penable               (apb_penable),
        .pwrite                (apb_pwrite),
        .pwdata                (apb_pwdata),
        .prdata                (apb_prdata),
        .pready                (apb_pready),
        .pslverr               (apb_pslverr),
        .clk_dsp               (clk_dsp),
        .drst_n                (drst_n),
        .afe_up                (afe_up),
        .settings_valid        (settings_valid),
        .bundle_strobe         (bundle_strobe),
        .cfg_enable            (cfg_enable),
        .cfg_adapt_h           (cfg_adapt_h),
        .cfg_adapt_v           (cfg_adapt_v),
        .cfg_track_en          (cfg_track_en),
        .cfg_qam               (cfg_qam),
        .cfg_mu_shift          (cfg_mu_shift),
        .cfg_delay_load        (cfg_delay_load),
        .cfg_delay_value       (cfg_delay_value),
        .coef_req              (coef_req),
        .coef_engine           (coef_engine),
        .coef_word             (coef_word),
        .coef_write            (coef_write),
        .coef_wdata            (coef_wdata),
        .coef_done             (coef_done),
        .coef_rdata            (coef_rdata),
        .core_ready            (core_ready),
        .delay_now             (delay_now),
        .offset_now            (offset_now),
        .event_delay_limit     (limit_event),
        .event_stream_overflow (stream_overflow),
        .fifo_drop_toggle_dsp  (drop_toggle_dsp)
    );

    // Framer pass-through
    passthrough u_passthrough (
        .clk           (clk_dsp),
        .rst_n         (drst_n),
        .txf_in_data   (txf_in_data),
        .txf_in_valid  (txf_in_valid),
        .txf_out_data  (txf_out_data),
        .txf_out_valid (txf_out_valid)
    );

    assign scan_out = '0;

endmodule
