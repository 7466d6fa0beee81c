// FlexO frame mapper
module fxo_mapper #(
    parameter int CW_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   step_enable,
    input  logic                   step_enable_next,

    input  logic                   fifo_nonempty,
    input  logic                   fifo_sof,
    input  logic [80*CW_LANES-1:0] fifo_data,
    output logic                   fifo_read,

    output logic [80*CW_LANES-1:0] message,
    output logic [6:0]             row_cycle,
    output logic                   scramble,
    output logic                   frame_end,

    output logic                   underrun_event,
    output logic                   sof_error_event
);

    localparam logic [9:0] FAM_EVEN = 10'h3E5;
    localparam logic [9:0] FAM_ODD = 10'h01A;

    // Tell whether a position takes a new payload word. Rows hold 514 message
    // symbols, so the residue falls by two symbols a row and cycle 64 takes a
    // word only in rows that start without one.
    function automatic logic takes_word(input logic [6:0] row, input logic [6:0] cycle);
        logic payload;
        payload = (row != 7'd0) | (cycle >= 7'd32);
        return (payload & (cycle < 7'd64)) | ((cycle == 7'd64) & (row[1:0] == 2'd0));
    endfunction

    logic step_clk;

    logic [6:0] cycle_count;
    logic [6:0] row_count;
    logic [9:0] frame_count;
    logic [6:0] cycle_next;
    logic [6:0] row_next;
    logic       row_end;

    logic request;
    logic fill;
    logic take_now;
    logic take_after;

    logic        offset_valid;
    logic [12:0] offset;

    fxo_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // Count the frame position of the next step
    assign row_end = (cycle_count == 7'd67);
    assign cycle_next = row_end ? 7'd0 : cycle_count + 7'd1;
    assign row_next = row_end ? row_count + 7'd1 : row_count;

    always_ff @(posedge step_clk) begin
        if (rst) begin
            cycle_count <= '0;
            row_count <= '0;
            frame_count <= '0;
        end else begin
            cycle_count <= cycle_next;
            row_count <= row_next;
            if (frame_end) begin
                frame_count <= frame_count + 10'd1;
            end
        end
    end

    assign frame_end = row_end & (row_count == 7'd127);

    // Read the word one cycle before the step that takes it. In a marker gap
    // the position waits, otherwise it moves on at this edge.
    assign take_now = takes_word(row_count, cycle_count);
    assign take_after = takes_word(row_next, cycle_next);
    assign request = step_enable_next & (step_enable ? take_after : take_now);
    assign fifo_read = request & fifo_nonempty;

    // Fill the slot of a word that found the FIFO empty
    always_ff @(posedge clk) begin
        fill <= ~fifo_nonempty;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            underrun_event <= 1'b0;
        end else begin
            underrun_event <= request & ~fifo_nonempty;
        end
    end

    // Predict the next frame start
    fxo_sof_tracker u_sof_tracker (
        .clk             (clk),
        .rst             (rst),
        .word_taken      (request),
        .word_sof        (fifo_sof & fifo_nonempty),
        .offset_valid    (offset_valid),
        .offset          (offset),
        .sof_error_event (sof_error_event)
    );

    // Map each instance
    for (genvar lane = 0; lane < CW_LANES; lane++) begin : g_lane
        logic [79:0] word;
        logic [59:0] residue;
        logic [139:0] joined;
        logic [79:0] payload;
        logic [79:0] alignment;
        logic [79:0] overhead;
        logic [79:0] mapped;
        logic [79:0] lane_message;

        assign word = fill ? {80{1'b1}} : fifo_data[80*lane +: 80];

        // Gear the payload, taking the residue symbols first
        assign joined = {word, residue};

        always_comb begin
            case (row_count[1:0])
                2'd0: payload = joined[139:60];
                2'd1: payload = joined[79:0];
                2'd2: payload = joined[99:20];
                default: payload = joined[119:40];
            endcase
        end

        always_ff @(posedge step_clk) begin
            if (take_now) begin
                residue <= word[79:20];
            end
        end

        // Build the frame alignment marker
        always_comb begin
            for (int slot = 0; slot < 8; slot += 2) begin
                alignment[10*slot +: 10] = FAM_EVEN;
                alignment[10*slot + 10 +: 10] = FAM_ODD;
            end
            if (cycle_count == 7'd11) begin
                alignment[69:60] = 10'(lane);
                alignment[79:70] = 10'h3FF - 10'(lane);
            end
        end

        // Build the overhead symbols 0 to 7
        assign overhead = {
            40'b0,
            offset[9:0],
            offset_valid, 6'b0, offset[12:10],
            10'(lane),
            frame_count
        };

        always_comb begin
            if (row_count != 7'd0 || cycle_count >= 7'd32) begin
                mapped = payload;
            end else if (cycle_count < 7'd12) begin
                mapped = alignment;
            end else if (cycle_count == 7'd16) begin
                mapped = overhead;
            end else begin
                mapped = '0;
            end
        end

        always_ff @(posedge step_clk) begin
            lane_message <= mapped;
        end

        assign message[80*lane +: 80] = lane_message;
    end

    // Pass the position on, leaving the frame alignment marker unscrambled
    always_ff @(posedge step_clk) begin
        if (rst) begin
            row_cycle <= '0;
        end else begin
            row_cycle <= cycle_count;
        end
    end

    always_ff @(posedge step_clk) begin
        scramble <= (row_count != 7'd0) | (cycle_count >= 7'd12);
    end

endmodule
