// Tap-energy delay tracker

module delay_tracker #(
    parameter int TAPS = 12
) (
    input  logic        clk,
    input  logic        rst_n,

    // Frame timing
    input  logic [1:0]  sweep_phase,
    input  logic        probe_first,
    input  logic        probe_window,
    input  logic        resolve,
    input  logic        shifted,
    input  logic        track_en,
    input  logic [3:0]  offset,

    // Working copies of lanes (i, h) and (i, v)
    output logic [3:0]  probe_slot,
    input  logic [19:0] probe_h,
    input  logic [19:0] probe_v,

    // Delay requests, held until the next frame resolves them
    output logic        request_up,
    output logic        request_down
);

    logic              measuring;
    logic              skip;
    logic [3:0]        tap;
    logic              read_now;
    logic              sweep_first;
    logic              start_now;
    logic [3:0]        read_tap;
    logic [4:0]        slot_sum;

    logic              probe_valid;
    logic              probe_last;
    logic [3:0]        probe_tap;
    logic signed [9:0] coef_ih;
    logic signed [9:0] coef_qh;
    logic signed [9:0] coef_iv;
    logic signed [9:0] coef_qv;

    logic [18:0]       square_ih;
    logic [18:0]       square_qh;
    logic [18:0]       square_iv;
    logic [18:0]       square_qv;
    logic              energy_valid;
    logic              energy_last;
    logic [3:0]        energy_tap;
    logic [20:0]       energy;

    logic              sums_last;
    logic [23:0]       energy_sum;
    logic [26:0]       moment_sum;

    logic [28:0]       twice_moment;
    logic [28:0]       older_bound;
    logic [28:0]       newer_bound;
    logic              decide_up;
    logic              decide_down;

    // Start a measurement in the first frame of a sweep
    assign sweep_first = probe_first && (sweep_phase == 2'd0);
    assign start_now = sweep_first && track_en && !skip && !measuring;
    assign read_now = probe_window && (measuring || start_now);
    assign read_tap = start_now ? 4'd0 : tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring <= 1'b0;
            skip <= 1'b0;
            tap <= '0;
        end else begin
            if (read_now) begin
                tap <= read_tap + 4'd1;
                measuring <= (read_tap != 4'(TAPS - 1));
            end
            if (sweep_first) begin
                skip <= 1'b0;
            end
            if (shifted) begin
                skip <= 1'b1;
            end
        end
    end

    // Read logical tap t at slot (t + offset) mod TAPS
    assign slot_sum = {1'b0, read_tap} + {1'b0, offset};
    assign probe_slot = (slot_sum >= 5'(TAPS)) ? 4'(slot_sum - 5'(TAPS)) : slot_sum[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_valid <= 1'b0;
            probe_last <= 1'b0;
        end else begin
            probe_valid <= read_now;
            probe_last <= read_now && (read_tap == 4'(TAPS - 1));
        end
    end

    always_ff @(posedge clk) begin
        probe_tap <= read_tap;
        coef_ih <= probe_h[9:0];
        coef_qh <= probe_h[19:10];
        coef_iv <= probe_v[9:0];
        coef_qv <= probe_v[19:10];
    end

    // Tap energy of both lanes
    assign square_ih = 19'(coef_ih * coef_ih);
    assign square_qh = 19'(coef_qh * coef_qh);
    assign square_iv = 19'(coef_iv * coef_iv);
    assign square_qv = 19'(coef_qv * coef_qv);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_valid <= 1'b0;
            energy_last <= 1'b0;
        end else begin
            energy_valid <= probe_valid;
            energy_last <= probe_last;
        end
    end

    always_ff @(posedge clk) begin
        energy_tap <= probe_tap;
        energy <= 21'(square_ih) + 21'(square_qh) + 21'(square_iv) + 21'(square_qv);
    end

    // Accumulate S = sum E and M = sum t * E
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_last <= 1'b0;
            energy_sum <= '0;
            moment_sum <= '0;
        end else begin
            sums_last <= energy_last;
            if (energy_valid && energy_tap == 4'd0) begin
                energy_sum <= 24'(energy);
                moment_sum <= '0;
            end else if (energy_valid) begin
                energy_sum <= energy_sum + 24'(energy);
                moment_sum <= moment_sum + 27'(energy) * 27'(energy_tap);
            end
        end
    end

    // Compare the centroid with one tap either side of the window centre
    assign twice_moment = {1'b0, moment_sum, 1'b0};
    assign older_bound = 29'(energy_sum) * 29'(TAPS + 1);
    assign newer_bound = 29'(energy_sum) * 29'(TAPS - 3);
    assign decide_up = sums_last && (twice_moment > older_bound);
    assign decide_down = sums_last && (twice_moment < newer_bound);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_up <= 1'b0;
            request_down <= 1'b0;
        end else if (decide_up || decide_down) begin
            request_up <= decide_up;
            request_down <= decide_down;
        end else if (resolve) begin
            request_up <= 1'b0;
            request_down <= 1'b0;
        end
    end

endmodule
