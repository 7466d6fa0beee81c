// Receive stream marker lock
module fxo_lane_lock (
    input  logic        clk,
    input  logic        rst,
    input  logic [19:0] stream_data,
    input  logic [3:0]  marker_allow,

    output logic [19:0] word,
    output logic        word_is_marker,
    output logic        marker_start,
    output logic        marker_counted,

    output logic        lock,
    output logic [3:0]  lane_id,
    output logic        bad_marker_event,
    output logic        lock_lost_event
);

    localparam logic [47:0] PATTERN      = 48'hC4A5F0D23B96;
    localparam int          INTERVAL     = 2182;
    localparam int          MARKER_WORDS = 6;
    localparam int          OFFSETS      = 20;

    typedef enum logic [2:0] {
        SEARCH,
        SHIFT,
        CHECK,
        CONFIRM,
        LOCKED
    } state_t;

    state_t       state;
    logic [11:0]  phase;
    logic [MARKER_WORDS-1:0] marker_step;
    logic         interval_end;
    logic [4:0]   shift;
    logic [3:0]   lane_number;
    logic [1:0]   bad_count;

    logic [19:0]  input_word;
    logic [19:0]  window0;
    logic [19:0]  window1;
    logic [19:0]  window2;
    logic [19:0]  window3;
    logic [79:0]  window_bits;

    logic [OFFSETS-1:0] hit;
    logic [OFFSETS-1:0] hit_q;
    logic [4:0]         hit_shift;
    logic [15:0]        candidate_field;
    logic               candidate_ok;

    logic [39:0]  align_pair;
    logic [19:0]  aligned;

    logic         marker_region;
    logic         check_valid;
    logic         check_now;
    logic [11:0]  nibble_miss;
    logic [7:0]   lane_byte;
    logic [3:0]   complement_low;
    logic [7:0]   complement_byte;
    logic [3:0]   miss_count;
    logic         pattern_ok;
    logic         lane_ok;
    logic         marker_good;

    // Register the stream and keep the last four words
    always_ff @(posedge clk) begin
        input_word <= stream_data;
        window0    <= input_word;
        window1    <= window0;
        window2    <= window1;
        window3    <= window2;
    end

    // Older words sit in the lower bits, so window bit order is line order.
    assign window_bits = {window0, window1, window2, window3};

    // Search every offset for the common pattern
    always_comb begin
        for (int i = 0; i < OFFSETS; i++) begin
            hit[i] = window_bits[i + 1 +: 48] == PATTERN;
        end
    end

    always_ff @(posedge clk) begin
        hit_q <= hit;
    end

    // Take the lowest offset that matched
    always_comb begin
        hit_shift = 5'd1;
        for (int i = OFFSETS - 1; i >= 0; i--) begin
            if (hit_q[i]) begin
                hit_shift = 5'(i + 1);
            end
        end
    end

    // Two words after the hit, lane byte and complement byte start 8 bits
    // above the shift that the hit selected.
    always_ff @(posedge clk) begin
        candidate_field <= window_bits[{1'b0, shift} + 7'd8 +: 16];
    end

    assign candidate_ok = candidate_field[7:0] == ~candidate_field[15:8]
                       && candidate_field[7:4] == 4'd0;

    // Align the newest two words
    assign align_pair = {window0, window1};

    always_ff @(posedge clk) begin
        aligned <= 20'(align_pair >> shift);
    end

    // Collect marker checks over words 0 to 3
    always_ff @(posedge clk) begin
        if (marker_step[0]) begin
            for (int k = 0; k < 5; k++) begin
                nibble_miss[k] <= aligned[4*k +: 4] != PATTERN[4*k +: 4];
            end
        end
        if (marker_step[1]) begin
            for (int k = 5; k < 10; k++) begin
                nibble_miss[k] <= aligned[4*k - 20 +: 4] != PATTERN[4*k +: 4];
            end
        end
        if (marker_step[2]) begin
            nibble_miss[10] <= aligned[3:0] != PATTERN[43:40];
            nibble_miss[11] <= aligned[7:4] != PATTERN[47:44];
            lane_byte       <= aligned[15:8];
            complement_low  <= aligned[19:16];
        end
    end

    // Judge the marker while word 3 is aligned
    always_comb begin
        miss_count = 4'd0;
        for (int k = 0; k < 12; k++) begin
            miss_count = miss_count + 4'(nibble_miss[k]);
        end
    end

    assign complement_byte = {aligned[3:0], complement_low};
    assign pattern_ok      = miss_count <= marker_allow;
    assign lane_ok         = lane_byte == {4'd0, lane_number}
                          || complement_byte == ~{4'd0, lane_number};

    always_ff @(posedge clk) begin
        marker_good <= pattern_ok && lane_ok;
    end

    // Judge only markers whose words all passed the current offset
    assign marker_region = state == CONFIRM || state == LOCKED;
    assign check_now     = check_valid && marker_step[4];

    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
        end else if (marker_step[0]) begin
            check_valid <= marker_region;
        end
    end

    // Step the marker phase, with the first six phases one-hot in marker_step
    always_ff @(posedge clk) begin
        if (state == SEARCH && |hit_q) begin
            phase        <= 12'd3;
            interval_end <= 1'b0;
            marker_step  <= MARKER_WORDS'(1 << 3);
        end else begin
            phase        <= interval_end ? 12'd0 : phase + 12'd1;
            interval_end <= phase == 12'(INTERVAL - 2);
            marker_step  <= {marker_step[MARKER_WORDS-2:0], interval_end};
        end
    end

    // Lock state machine
    always_ff @(posedge clk) begin
        if (rst) begin
            state            <= SEARCH;
            shift            <= 5'd20;
            lane_number      <= 4'd0;
            bad_count        <= 2'd0;
            bad_marker_event <= 1'b0;
            lock_lost_event  <= 1'b0;
        end else begin
            bad_marker_event <= 1'b0;
            lock_lost_event  <= 1'b0;
            case (state)
                SEARCH: begin
                    if (|hit_q) begin
                        shift <= hit_shift;
                        state <= SHIFT;
                    end
                end
                SHIFT: begin
                    state <= CHECK;
                end
                CHECK: begin
                    if (candidate_ok) begin
                        lane_number <= candidate_field[3:0];
                        state       <= CONFIRM;
                    end else begin
                        state <= SEARCH;
                    end
                end
                CONFIRM: begin
                    if (check_now) begin
                        bad_count <= 2'd0;
                        state     <= marker_good ? LOCKED : SEARCH;
                    end
                end
                LOCKED: begin
                    if (check_now && marker_good) begin
                        bad_count <= 2'd0;
                    end else if (check_now) begin
                        bad_marker_event <= 1'b1;
                        if (bad_count == 2'd2) begin
                            lock_lost_event <= 1'b1;
                            state           <= SEARCH;
                        end else begin
                            bad_count <= bad_count + 2'd1;
                        end
                    end
                end
                default: begin
                    state <= SEARCH;
                end
            endcase
        end
    end

    assign lock    = state == LOCKED;
    assign lane_id = lock ? lane_number : 4'd0;

    // A marker counts for an alignment round once it has been judged, in the
    // cycle after its check, and only if the stream is still locked then, so
    // that the marker that ends the lock never counts.
    assign marker_counted = check_valid && marker_step[5] && lock;

    // Flag marker words on the way out
    always_ff @(posedge clk) begin
        word <= aligned;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_is_marker <= 1'b0;
            marker_start   <= 1'b0;
        end else begin
            word_is_marker <= marker_region && |marker_step;
            marker_start   <= marker_region && marker_step[0];
        end
    end

endmodule
