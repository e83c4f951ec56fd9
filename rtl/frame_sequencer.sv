// Frame and sweep sequencer

module frame_sequencer #(
    parameter int TAPS = 12
) (
    input  logic            clk,
    input  logic            rst_n,

    // Sample FIFOs
    input  logic [3:0]      fifo_has2,
    output logic            fifo_pop2,

    // Control bundle
    input  logic            settings_valid,
    input  logic            cfg_enable,
    input  logic            cfg_adapt_h,
    input  logic            cfg_adapt_v,
    input  logic            cfg_track_en,
    input  logic [2:0]      cfg_qam,
    input  logic [4:0]      cfg_mu_shift,

    // Engine state
    input  logic            clear_done,
    input  logic            direct_busy,
    input  logic [3:0][3:0] sweep_offset,

    // Settings of the running frames
    output logic            core_ready,
    output logic            adapt_h,
    output logic            adapt_v,
    output logic            track_en,
    output logic [2:0]      qam,
    output logic [4:0]      mu_shift,

    // Frame events
    output logic            frame_start,
    output logic [2:0]      frame_id,
    output logic [2:0]      frame_count,
    output logic            frames_idle,
    output logic            write_window,
    output logic            resolve,
    output logic            slot_load,
    output logic            accumulate_first,
    output logic            frame_end,
    output logic            probe_first,
    output logic            probe_window,
    output logic            lanes_done,
    output logic            pair_push,
    output logic            error_store,
    output logic            error_parity,

    // FIR reads
    output logic            fir_valid,
    output logic [3:0]      fir_tap,

    // LMS accesses
    output logic            access_valid,
    output logic [1:0]      access_input,
    output logic [3:0]      access_tap,
    output logic [5:0]      access_word
);

    localparam int LAST = TAPS + 10;

    logic [LAST:1] started;
    logic          frame_busy;
    logic [5:0]    sweep_index;
    logic [4:0]    slot_sum;
    logic [3:0]    access_slot;

    // Start a frame when every FIFO holds a pair
    assign frame_busy = |started[TAPS-1:1];
    assign frame_start = (&fifo_has2) && core_ready && !direct_busy && !frame_busy;
    assign frames_idle = !frame_start && !frame_busy;
    assign fifo_pop2 = frame_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= clear_done && settings_valid && cfg_enable;
        end
    end

    // Track the cycles of every frame in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= '0;
        end else begin
            started <= {started[LAST-1:1], frame_start};
        end
    end

    assign write_window = |started[3:1];
    assign resolve = started[3];
    assign slot_load = started[5];
    assign probe_first = started[6];
    assign probe_window = |started[TAPS-1:6];
    assign accumulate_first = started[8];
    assign frame_end = started[TAPS-1];
    assign lanes_done = started[TAPS+8];
    assign pair_push = started[TAPS+9];
    assign error_store = started[TAPS+10];

    // Number frames from the first one after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 3'd7;
        end else if (frame_start) begin
            frame_count <= frame_count + 3'd1;
        end
    end

    assign frame_id = frame_start ? frame_count + 3'd1 : frame_count;

    // The next frame can start up to ten cycles before the error of this one is stored, so undo its count.
    assign error_parity = frame_count[0] ^ (|started[10:1]);

    // Latch the settings at each frame start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_h <= 1'b0;
            adapt_v <= 1'b0;
            track_en <= 1'b0;
            qam <= '0;
            mu_shift <= '0;
        end else if (frame_start) begin
            adapt_h <= cfg_adapt_h;
            adapt_v <= cfg_adapt_v;
            track_en <= cfg_track_en;
            qam <= cfg_qam;
            mu_shift <= cfg_mu_shift;
        end
    end

    // FIR read of tap t in cycle 4 + t
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fir_valid <= 1'b0;
            fir_tap <= '0;
        end else if (resolve) begin
            fir_valid <= 1'b1;
            fir_tap <= '0;
        end else if (fir_valid) begin
            fir_valid <= (fir_tap != 4'(TAPS - 1));
            fir_tap <= fir_tap + 4'd1;
        end
    end

    // Sweep access c in cycle c: update j belongs to input j mod 4 and tap j div 4
    assign access_valid = frame_start || frame_busy;
    assign access_input = sweep_index[1:0];
    assign access_tap = sweep_index[5:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_index <= '0;
        end else if (access_valid) begin
            sweep_index <= (sweep_index == 6'(4 * TAPS - 1)) ? 6'd0 : sweep_index + 6'd1;
        end
    end

    // Accumulator word 4s + i, with s from the offset that the frame two back used
    assign slot_sum = {1'b0, access_tap} + {1'b0, sweep_offset[access_input]};
    assign access_slot = (slot_sum >= 5'(TAPS)) ? 4'(slot_sum - 5'(TAPS)) : slot_sum[3:0];
    assign access_word = {access_slot, access_input};

endmodule
