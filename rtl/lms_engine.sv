// LMS coefficient engine

module lms_engine #(
    parameter int TAPS = 12,
    parameter bit ENGINE = 1'b0
) (
    input  logic            clk,
    input  logic            rst_n,

    // Sweep access of this cycle
    input  logic            access_valid,
    input  logic [5:0]      access_word,
    input  logic [2:0]      frame_id,
    input  logic [2:0]      frame_count,
    input  logic            frames_idle,

    // Re-read sample, two cycles after its access
    input  logic [19:0]     reread_sample,

    // Slicer error of a finished frame
    input  logic            error_store,
    input  logic            error_parity,
    input  logic [11:0]     error_i,
    input  logic [11:0]     error_q,

    // Settings
    input  logic            adapt,
    input  logic [4:0]      mu_shift,

    // Tap shifts of the four inputs
    input  logic [3:0]      shift_event,
    input  logic [3:0][3:0] enter_slot,

    // Coefficient request from APB
    input  logic            coef_req,
    input  logic            coef_engine,
    input  logic [5:0]      coef_word,
    input  logic            coef_write,
    input  logic [31:0]     coef_wdata,
    output logic            coef_done,
    output logic [31:0]     coef_rdata,
    output logic            direct_busy,
    output logic            clear_done,

    // Working copies of the four lanes of this output
    output logic [3:0]      copy_write,
    output logic [3:0]      copy_slot,
    output logic [19:0]     copy_value
);

    localparam int WORDS = 4 * TAPS;

    // Add the rounded step (g + 2^(m-1)) >>> m as (2 acc + (g >>> (m-1)) + 1) >>> 1
    function automatic logic [15:0] update_accumulator(
        input logic signed [15:0] accumulator,
        input logic signed [22:0] gradient,
        input logic [4:0]         shift
    );
        logic signed [23:0] scaled;
        logic signed [23:0] halved;
        if (shift == 5'd0) begin
            scaled = {gradient, 1'b0};
        end else begin
            scaled = 24'(gradient) >>> (shift - 5'd1);
        end
        halved = 24'(((25'(accumulator) <<< 1) + 25'(scaled) + 25'sd1) >>> 1);
        if (halved > 24'sd32767) begin
            return 16'h7fff;
        end
        if (halved < -24'sd32768) begin
            return 16'h8000;
        end
        return halved[15:0];
    endfunction

    // Round an accumulator to its 10-bit working copy
    function automatic logic [9:0] working_copy(input logic signed [15:0] accumulator);
        logic signed [10:0] scaled;
        scaled = 11'((17'(accumulator) + 17'sd32) >>> 6);
        if (scaled > 11'sd511) begin
            return 10'h1ff;
        end
        if (scaled < -11'sd512) begin
            return 10'h200;
        end
        return scaled[9:0];
    endfunction

    typedef struct packed {
        logic       valid;
        logic [5:0] word;
        logic [2:0] frame;
        logic       attach;
        logic [4:0] forward;
    } access_tag_t;

    access_tag_t        issue_tag;

    // Pack the tag array, because Icarus fails on a member select of an unpacked array element
    access_tag_t [4:1]  tag;

    logic               coef_mine;
    logic               coef_attached;
    logic               coef_served;
    logic               attach_now;
    logic               direct_go;
    logic               direct_read_go;
    logic               direct_write_go;
    logic [1:0]         direct_read_stage;
    logic               pipe_empty;

    logic [5:0]         clear_count;

    logic               p1_en;
    logic [7:0]         p1_addr;
    logic [31:0]        p1_rdata;

    logic [23:0]        error_bank [2];
    logic [23:0]        error_select;

    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;
    logic signed [11:0] step_error_i;
    logic signed [11:0] step_error_q;
    logic [31:0]        stored_word;
    logic [31:0]        held_word;
    logic signed [21:0] product_ii;
    logic signed [21:0] product_qq;
    logic signed [21:0] product_iq;
    logic signed [21:0] product_qi;
    logic signed [22:0] gradient_i;
    logic signed [22:0] gradient_q;

    logic [3:0]         enter_pending;
    logic [3:0]         enter_written;
    logic [3:0][3:0]    pending_slot;
    logic [3:0][2:0]    pending_frame;
    logic [1:0]         update_input;
    logic [3:0]         update_slot;
    logic               pending_now;
    logic [3:0]         pending_slot_now;
    logic [2:0]         pending_frame_now;
    logic               pending_hit;
    logic               early_update;
    logic               written_now;
    logic               write_zero;
    logic               keep_word;
    logic               read_zero;
    logic               direct_enter_write;

    logic [4:0]         forward_age;
    logic [31:0]        history [4];
    logic [31:0]        forward_word;
    logic [31:0]        accumulator_word;
    logic [15:0]        updated_i;
    logic [15:0]        updated_q;
    logic [31:0]        result_word;

    logic               writeback_valid;
    logic               writeback_lane;
    logic               writeback_done;
    logic [5:0]         writeback_word;
    logic [31:0]        writeback_value;

    // Accumulator SRAM
    sram_256x32 u_sram (
        .clk      (clk),
        .p0_en    (writeback_valid),
        .p0_write (1'b1),
        .p0_addr  ({2'b00, writeback_word}),
        .p0_wdata (writeback_value),
        .p0_rdata (),
        .p1_en    (p1_en),
        .p1_addr  (p1_addr),
        .p1_rdata (p1_rdata)
    );

    // Clear every accumulator once after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= '0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_count <= clear_count + 6'd1;
            clear_done <= (clear_count == 6'(WORDS - 1));
        end
    end

    // Attach a request to the next visit of its word
    assign coef_mine = coef_req && (coef_engine == ENGINE);
    assign attach_now = access_valid && coef_mine && !coef_attached && !coef_served && (access_word == coef_word);

    // Serve a request directly once frames and the pipeline are idle
    assign pipe_empty = !tag[1].valid && !tag[2].valid && !tag[3].valid && !tag[4].valid && !writeback_valid;
    assign direct_go = coef_mine && !coef_attached && !coef_served && !direct_busy && clear_done && frames_idle && pipe_empty;
    assign direct_read_go = direct_go && !coef_write;
    assign direct_write_go = direct_go && coef_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_attached <= 1'b0;
            coef_served <= 1'b0;
            direct_busy <= 1'b0;
            direct_read_stage <= '0;
        end else begin
            direct_read_stage <= {direct_read_stage[0], direct_read_go};
            if (attach_now) begin
                coef_attached <= 1'b1;
            end
            if (direct_go) begin
                direct_busy <= 1'b1;
            end
            if (coef_done) begin
                coef_attached <= 1'b0;
                coef_served <= 1'b1;
                direct_busy <= 1'b0;
            end
            if (!coef_req) begin
                coef_served <= 1'b0;
            end
        end
    end

    // Read port: sweep reads and direct reads
    assign p1_en = access_valid || direct_read_go;
    assign p1_addr = direct_read_go ? {2'b00, coef_word} : {2'b00, access_word};

    // Find the newest update of the same word that is not yet written back
    always_comb begin
        issue_tag.valid = access_valid;
        issue_tag.word = access_word;
        issue_tag.frame = frame_id;
        issue_tag.attach = attach_now;
        issue_tag.forward = '0;
        if (writeback_valid && writeback_word == access_word) begin
            issue_tag.forward = 5'b10000;
        end
        for (int age = 4; age >= 1; age--) begin
            if (tag[age].valid && tag[age].word == access_word) begin
                issue_tag.forward = 5'b00001 << (age - 1);
            end
        end
    end

    // Pipeline tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag[1] <= '0;
            tag[2] <= '0;
            tag[3] <= '0;
            tag[4] <= '0;
        end else begin
            tag[1] <= issue_tag;
            tag[2] <= tag[1];
            tag[3] <= tag[2];
            tag[4] <= tag[3];
        end
    end

    // Keep the errors of the last two frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_bank[0] <= '0;
            error_bank[1] <= '0;
        end else if (error_store) begin
            error_bank[error_parity] <= {error_q, error_i};
        end
    end

    assign error_select = adapt ? error_bank[tag[2].frame[0]] : 24'd0;

    // Stage c + 2: take the sample, the accumulator and the error
    always_ff @(posedge clk) begin
        sample_i <= reread_sample[9:0];
        sample_q <= reread_sample[19:10];
        stored_word <= p1_rdata;
        step_error_i <= error_select[11:0];
        step_error_q <= error_select[23:12];
    end

    // Stage c + 3: gradient conj(x) * e
    assign product_ii = sample_i * step_error_i;
    assign product_qq = sample_q * step_error_q;
    assign product_iq = sample_i * step_error_q;
    assign product_qi = sample_q * step_error_i;

    always_ff @(posedge clk) begin
        gradient_i <= product_ii + product_qq;
        gradient_q <= product_iq - product_qi;
        held_word <= stored_word;
    end

    // Record the entering slot of every tap shift
    // An APB write to the entering word marks it written, so that the word stands
    // through the updates that would otherwise clear it.
    assign direct_enter_write = direct_write_go && enter_pending[coef_word[1:0]] &&
                                (pending_slot[coef_word[1:0]] == coef_word[5:2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enter_pending <= '0;
            enter_written <= '0;
            pending_slot <= '0;
            pending_frame <= '0;
        end else begin
            for (int input_index = 0; input_index < 4; input_index++) begin
                if (shift_event[input_index]) begin
                    enter_pending[input_index] <= 1'b1;
                    enter_written[input_index] <= 1'b0;
                    pending_slot[input_index] <= enter_slot[input_index];
                    pending_frame[input_index] <= frame_count;
                end
            end
            if (pending_hit && !early_update) begin
                enter_pending[update_input] <= 1'b0;
            end
            if (pending_hit && tag[4].attach && coef_write) begin
                enter_written[update_input] <= 1'b1;
            end
            if (direct_enter_write) begin
                enter_written[coef_word[1:0]] <= 1'b1;
            end
        end
    end

    // Classify an update of an entering slot
    assign update_input = tag[4].word[1:0];
    assign update_slot = tag[4].word[5:2];
    assign pending_now = shift_event[update_input] || enter_pending[update_input];
    assign pending_slot_now = shift_event[update_input] ? enter_slot[update_input] : pending_slot[update_input];
    // A shift event falls inside a busy frame, where no frame starts and the
    // registered count equals frame_id. Take the count to keep frame_start off
    // the write-back path.
    assign pending_frame_now = shift_event[update_input] ? frame_count : pending_frame[update_input];
    assign pending_hit = tag[4].valid && pending_now && (pending_slot_now == update_slot);
    assign early_update = (tag[4].frame == pending_frame_now) || (tag[4].frame == pending_frame_now + 3'd1);
    assign written_now = enter_written[update_input] && !shift_event[update_input];
    assign write_zero = pending_hit && early_update && !written_now;
    assign keep_word = pending_hit && early_update && written_now;
    assign read_zero = pending_hit && !early_update && !written_now;

    // Take a pending write-back of the same word in place of the stored one
    // The field is copied out first, because Icarus cannot index a struct member with a variable.
    assign forward_age = tag[4].forward;

    always_comb begin
        forward_word = held_word;
        if (forward_age[0]) begin
            forward_word = writeback_value;
        end
        for (int age = 2; age <= 5; age++) begin
            if (forward_age[age-1]) begin
                forward_word = history[age-2];
            end
        end
    end

    assign accumulator_word = read_zero ? 32'd0 : forward_word;

    // Stage c + 4: scaled update and saturation
    assign updated_i = update_accumulator(accumulator_word[15:0], gradient_i, mu_shift);
    assign updated_q = update_accumulator(accumulator_word[31:16], gradient_q, mu_shift);

    always_comb begin
        result_word = {updated_q, updated_i};
        if (write_zero) begin
            result_word = '0;
        end
        if (keep_word) begin
            result_word = forward_word;
        end
        if (tag[4].attach && coef_write) begin
            result_word = coef_wdata;
        end
    end

    // Stage c + 5: write-back, also used by clearing and direct writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
            writeback_lane <= 1'b0;
            writeback_done <= 1'b0;
            writeback_word <= '0;
        end else begin
            writeback_valid <= !clear_done || direct_write_go || tag[4].valid;
            writeback_lane <= clear_done;
            writeback_done <= direct_write_go || tag[4].attach;
            if (!clear_done) begin
                writeback_word <= clear_count;
            end else if (direct_write_go) begin
                writeback_word <= coef_word;
            end else begin
                writeback_word <= tag[4].word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_done) begin
            writeback_value <= '0;
        end else if (direct_write_go) begin
            writeback_value <= coef_wdata;
        end else begin
            writeback_value <= result_word;
        end
    end

    // Keep the last four written words for forwarding
    always_ff @(posedge clk) begin
        history[0] <= writeback_value;
        history[1] <= history[0];
        history[2] <= history[1];
        history[3] <= history[2];
    end

    // Working copy of the written word
    assign copy_value = {working_copy(writeback_value[31:16]), working_copy(writeback_value[15:0])};

    always_comb begin
        for (int input_index = 0; input_index < 4; input_index++) begin
            copy_write[input_index] = writeback_valid && writeback_lane && (writeback_word[1:0] == 2'(input_index));
        end
    end

    assign copy_slot = writeback_word[5:2];

    // Answer the request
    assign coef_done = (writeback_valid && writeback_done) || direct_read_stage[1];
    assign coef_rdata = direct_read_stage[1] ? p1_rdata : writeback_value;

endmodule
