// Receive alignment control
module fxo_align_control #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [LANES-1:0]       lock,
    input  logic [4*LANES-1:0]     lane_id,
    input  logic [LANES-1:0]       marker_counted,

    output logic [LANES*LANES-1:0] detected_select,
    output logic                   read_load,
    output logic                   read_advance,
    output logic                   read_form,
    output logic                   map_load,
    output logic                   slot_valid,
    output logic                   slot_cw_start,

    output logic [9*LANES-1:0]     skew,
    output logic                   aligned,
    output logic                   skew_error_event,
    output logic                   align_lost_event
);

    localparam int SKEW_LIMIT      = 406;
    localparam int INTERVAL        = 2182;
    localparam int DATA_CYCLES     = 2176;
    localparam int CODEWORD_CYCLES = 68;

    // A marker counts 4 cycles after its first word leaves the lock unit.
    // The latest stream's first data word leaves its lock unit 2 cycles
    // after its marker counts and must not be formed before 6 cycles later.
    // With this wait the first read advance comes 6 cycles after that count
    // and the first form 8. One cycle less reads a RAM word in its write
    // cycle.
    localparam int START_WAIT      = 3;

    typedef enum logic [2:0] {
        IDLE,
        ARMED,
        WINDOW,
        START,
        RUN
    } state_t;

    state_t                state;
    logic [LANES*LANES-1:0] lane_match;
    logic                  all_locked;
    logic                  all_lock_now;
    logic                  full_set;
    logic                  armed;
    logic [LANES-1:0]      seen;
    logic [LANES-1:0]      seen_next;
    logic [8:0]            window_count;
    logic [2:0]            start_count;
    logic [11:0]           read_count;
    logic                  read_end;
    logic                  read_data_cycle;
    logic [6:0]            codeword_count;
    logic                  lost;

    logic                  schedule_valid;
    logic                  schedule_first;
    logic                  schedule_cw_start;
    logic [3:0]            valid_delay;
    logic [2:0]            first_delay;
    logic [3:0]            cw_start_delay;

    // Match lane numbers to slots, bit LANES*l + s for stream s in slot l
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < LANES; s++) begin
                lane_match[LANES*l + s] <= lock[s] && lane_id[4*s +: 4] == 4'(l);
            end
        end
    end

    assign detected_select = lane_match;

    // Arm when every stream is locked and every slot has exactly one stream
    always_comb begin
        full_set = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            full_set = full_set && |lane_match[LANES*l +: LANES];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            all_locked <= 1'b0;
            armed      <= 1'b0;
        end else begin
            all_locked <= &lock;
            armed      <= all_locked && full_set;
        end
    end

    // Alignment rounds. A round counts only judged markers of locked streams,
    // and ends without a skew error as soon as any stream's lock falls, even
    // in the cycle that would complete it.
    assign all_lock_now = &lock;
    assign seen_next    = (state == WINDOW ? seen : '0) | marker_counted;
    assign lost         = (state == START || state == RUN) && !all_lock_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            state            <= IDLE;
            read_load        <= 1'b0;
            skew_error_event <= 1'b0;
            align_lost_event <= 1'b0;
        end else begin
            read_load        <= 1'b0;
            skew_error_event <= 1'b0;
            align_lost_event <= 1'b0;
            case (state)
                IDLE: begin
                    if (armed) begin
                        state <= ARMED;
                    end
                end
                ARMED: begin
                    if (!armed || !all_lock_now) begin
                        state <= IDLE;
                    end else if (&seen_next) begin
                        state     <= START;
                        read_load <= 1'b1;
                    end else if (|marker_counted) begin
                        state <= WINDOW;
                    end
                end
                WINDOW: begin
                    if (!armed || !all_lock_now) begin
                        state <= IDLE;
                    end else if (&seen_next) begin
                        state     <= START;
                        read_load <= 1'b1;
                    end else if (window_count == 9'(SKEW_LIMIT)) begin
                        state            <= ARMED;
                        skew_error_event <= 1'b1;
                    end
                end
                START: begin
                    if (lost) begin
                        state            <= IDLE;
                        align_lost_event <= 1'b1;
                    end else if (start_count == 3'd0) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (lost) begin
                        state            <= IDLE;
                        align_lost_event <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign aligned = state == START || state == RUN;

    // Count the window and take each stream's skew
    always_ff @(posedge clk) begin
        seen <= seen_next;
        if (state == WINDOW) begin
            window_count <= window_count + 9'd1;
        end else begin
            window_count <= 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skew <= '0;
        end else if (state == ARMED || state == WINDOW) begin
            for (int s = 0; s < LANES; s++) begin
                if (marker_counted[s]) begin
                    skew[9*s +: 9] <= state == WINDOW ? window_count : 9'd0;
                end
            end
        end
    end

    // Wait for the latest stream's data to reach its buffer
    always_ff @(posedge clk) begin
        if (state == START) begin
            start_count <= start_count - 3'd1;
        end else begin
            start_count <= 3'(START_WAIT);
        end
    end

    // Read schedule, 2176 data cycles then the marker gap. The end and data
    // flags are decoded one count early.
    always_ff @(posedge clk) begin
        if (state != RUN) begin
            read_count      <= 12'd0;
            read_end        <= 1'b0;
            read_data_cycle <= 1'b1;
            codeword_count  <= 7'd0;
        end else begin
            read_count <= read_end ? 12'd0 : read_count + 12'd1;
            read_end   <= read_count == 12'(INTERVAL - 2);
            if (read_count == 12'(DATA_CYCLES - 1)) begin
                read_data_cycle <= 1'b0;
            end else if (read_end) begin
                read_data_cycle <= 1'b1;
            end
            if (schedule_valid && codeword_count == 7'(CODEWORD_CYCLES - 1)) begin
                codeword_count <= 7'd0;
            end else if (schedule_valid) begin
                codeword_count <= codeword_count + 7'd1;
            end
        end
    end

    assign schedule_valid    = state == RUN && !lost && read_data_cycle;
    assign schedule_first    = read_count == 12'd0;
    assign schedule_cw_start = codeword_count == 7'd0;

    // Delay the schedule to the advance, form and slot stages. A lost
    // alignment clears the words in flight.
    always_ff @(posedge clk) begin
        if (rst || lost) begin
            valid_delay <= 4'd0;
        end else begin
            valid_delay <= {valid_delay[2:0], schedule_valid};
        end
    end

    always_ff @(posedge clk) begin
        first_delay    <= {first_delay[1:0], schedule_first};
        cw_start_delay <= {cw_start_delay[2:0], schedule_cw_start};
    end

    assign read_advance  = valid_delay[0];
    assign read_form     = valid_delay[2];
    assign map_load      = valid_delay[2] && first_delay[2];
    assign slot_valid    = valid_delay[3];
    assign slot_cw_start = valid_delay[3] && cw_start_delay[3];

endmodule
