// Bulk delay of one input

module bulk_delay #(
    parameter int TAPS = 12,
    parameter int INPUT = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    // Frame events
    input  logic        frame_start,
    input  logic        write_window,
    input  logic        resolve,
    input  logic        slot_load,
    input  logic        frame_end,

    // New samples, valid with frame_start
    input  logic [19:0] sample_even,
    input  logic [19:0] sample_odd,

    // FIR reads
    input  logic        fir_valid,
    input  logic [3:0]  fir_tap,
    output logic [19:0] fir_sample,
    output logic [TAPS-1:0] multiply_select,

    // LMS re-reads
    input  logic        access_valid,
    input  logic [1:0]  access_input,
    input  logic [3:0]  access_tap,
    output logic [19:0] reread_sample,
    output logic [3:0]  sweep_offset,

    // Delay loads and tracker requests
    input  logic        load_strobe,
    input  logic [7:0]  load_value,
    input  logic        request_up,
    input  logic        request_down,

    // State and events
    output logic [7:0]  delay_now,
    output logic [3:0]  offset_now,
    output logic        limit_event,
    output logic        shift_event,
    output logic [3:0]  enter_slot,
    output logic        lane_clear
);

    localparam logic [7:0] MAX_DELAY = 8'd192;
    localparam logic [3:0] LAST_SLOT = 4'(TAPS - 1);

    typedef struct packed {
        logic [7:0] base;
        logic [7:0] span;
        logic [3:0] offset;
    } frame_record_t;

    logic [7:0]    head;
    logic [7:0]    written_count;
    logic [1:0]    frame_writes;
    logic [19:0]   even_held;
    logic [19:0]   odd_held;

    logic          load_pending;
    logic [7:0]    load_pending_value;
    logic          frame_load;
    logic [7:0]    frame_load_value;

    logic [7:0]    delay_next;
    logic [3:0]    offset_next;
    logic          shift_next;
    logic          limit_next;
    logic [3:0]    enter_next;
    logic [7:0]    base_next;
    logic [7:0]    span_next;

    logic [7:0]    frame_base;
    logic [7:0]    frame_span;
    logic [7:0]    read_addr;
    logic [1:0]    fir_ok;

    frame_record_t record_last;
    frame_record_t record_before;

    logic          reread_now;
    logic          write_now;
    logic [7:0]    reread_addr;
    logic [1:0]    reread_ok;

    logic          p0_en;
    logic [7:0]    p0_addr;
    logic [31:0]   p0_wdata;
    // Sample words use bits 19:0 only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]   p0_rdata;
    logic [31:0]   p1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // Sample SRAM
    sram_256x32 u_sram (
        .clk      (clk),
        .p0_en    (p0_en),
        .p0_write (write_now),
        .p0_addr  (p0_addr),
        .p0_wdata (p0_wdata),
        .p0_rdata (p0_rdata),
        .p1_en    (fir_valid),
        .p1_addr  (read_addr),
        .p1_rdata (p1_rdata)
    );

    // Take the pair and advance the write address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 8'd254;
            written_count <= '0;
        end else if (frame_start) begin
            head <= head + 8'd2;
            written_count <= (written_count >= 8'd253) ? 8'd255 : written_count + 8'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            even_held <= sample_even;
            odd_held <= sample_odd;
        end
    end

    // Write in the first two of cycles 1 to 3 whose re-read is another input's
    assign reread_now = access_valid && (access_input == 2'(INPUT));
    assign write_now = write_window && (frame_writes != 2'd2) && !reread_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_writes <= '0;
        end else if (frame_start) begin
            frame_writes <= '0;
        end else if (write_now) begin
            frame_writes <= frame_writes + 2'd1;
        end
    end

    // Re-read the sample that tap t held two frames back
    assign reread_addr = record_before.base - {4'd0, access_tap};
    assign p0_en = write_now || reread_now;
    assign p0_addr = write_now ? head + {6'd0, frame_writes} : reread_addr;
    assign p0_wdata = {12'd0, frame_writes[0] ? odd_held : even_held};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reread_ok <= '0;
        end else begin
            reread_ok <= {reread_ok[0], reread_now && ({4'd0, access_tap} < record_before.span)};
        end
    end

    assign reread_sample = p0_rdata[19:0] & {20{reread_ok[1]}};
    assign sweep_offset = record_before.offset;

    // Hold a delay load until the next frame start, which may be in the cycle it arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            load_pending_value <= '0;
            frame_load <= 1'b0;
            frame_load_value <= '0;
        end else if (frame_start) begin
            frame_load <= load_pending || load_strobe;
            frame_load_value <= load_strobe ? load_value : load_pending_value;
            load_pending <= 1'b0;
        end else if (load_strobe) begin
            load_pending <= 1'b1;
            load_pending_value <= load_value;
        end
    end

    // Resolve the delay of this frame: a load wins over a shift
    always_comb begin
        delay_next = delay_now;
        offset_next = offset_now;
        shift_next = 1'b0;
        limit_next = 1'b0;
        enter_next = offset_now;
        if (frame_load) begin
            delay_next = frame_load_value;
        end else if (request_up && delay_now == MAX_DELAY) begin
            limit_next = 1'b1;
        end else if (request_up) begin
            delay_next = delay_now + 8'd1;
            offset_next = (offset_now == LAST_SLOT) ? 4'd0 : offset_now + 4'd1;
            shift_next = 1'b1;
        end else if (request_down && delay_now == 8'd0) begin
            limit_next = 1'b1;
        end else if (request_down) begin
            delay_next = delay_now - 8'd1;
            offset_next = (offset_now == 4'd0) ? LAST_SLOT : offset_now - 4'd1;
            enter_next = offset_next;
            shift_next = 1'b1;
        end
    end

    assign base_next = head + 8'd1 - delay_next;
    assign span_next = (written_count > delay_next) ? written_count - delay_next : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_now <= '0;
            offset_now <= '0;
            shift_event <= 1'b0;
            limit_event <= 1'b0;
            enter_slot <= '0;
            lane_clear <= 1'b0;
            frame_base <= '0;
            frame_span <= '0;
        end else begin
            shift_event <= resolve && shift_next;
            limit_event <= resolve && limit_next;
            lane_clear <= shift_event;
            if (resolve) begin
                delay_now <= delay_next;
                offset_now <= offset_next;
                enter_slot <= enter_next;
                frame_base <= base_next;
                frame_span <= span_next;
            end
        end
    end

    // FIR read of tap t at base - t, zero where never written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= '0;
            fir_ok <= '0;
        end else begin
            fir_ok <= {fir_ok[0], fir_valid && ({4'd0, fir_tap} < frame_span)};
            if (resolve) begin
                read_addr <= base_next;
            end else if (fir_valid) begin
                read_addr <= read_addr - 8'd1;
            end
        end
    end

    assign fir_sample = p1_rdata[19:0] & {20{fir_ok[1]}};

    // Slot of the multiply, switched to the new offset at the first multiply
    // Keep it one-hot and rotate it, so that each lane's coefficient select is a
    // register driving a plain AND-OR rather than a decoder with a fanout of 45.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_select <= TAPS'(1);
        end else if (slot_load) begin
            multiply_select <= TAPS'(1) << offset_now;
        end else begin
            multiply_select <= {multiply_select[TAPS-2:0], multiply_select[TAPS-1]};
        end
    end

    // Keep the window of the last two frames for the re-reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_last <= '0;
            record_before <= '0;
        end else if (frame_end) begin
            // Assign field by field, because Icarus cannot parse a named assignment pattern
            record_last.base <= frame_base;
            record_last.span <= frame_span;
            record_last.offset <= offset_now;
            record_before <= record_last;
        end
    end

endmodule
