// FXO reference model
package fxo_model_pkg;
    timeunit 1ns;
    timeprecision 1ps;

    // Codeword lanes, 2 for the 200G variant
`ifdef FXO_200G
    localparam int CW_LANES        = 2;
`else
    localparam int CW_LANES        = 4;
`endif
    localparam int LANES           = 4 * CW_LANES;
    localparam int SERDES_LANES    = 2 * CW_LANES;
    localparam int BUS_BITS        = 80 * CW_LANES;
    localparam int CYCLE_SYMBOLS   = 8 * CW_LANES;

    // Lane numbers that a marker can carry, whatever the size
    localparam int MARKER_LANES    = 16;

    // Frame and line structure
    localparam int ROW_SYMBOLS          = 544;
    localparam int MESSAGE_SYMBOLS      = 514;
    localparam int PARITY_SYMBOLS       = 30;
    localparam int ROW_CYCLES           = 68;
    localparam int FRAME_ROWS           = 128;
    localparam int FRAME_CYCLES         = ROW_CYCLES * FRAME_ROWS;
    localparam int FRAME_WORDS          = 8192;
    localparam int MARKER_CYCLES        = 6;
    localparam int INTERVAL_DATA_CYCLES = 2176;
    localparam int INTERVAL_CYCLES      = MARKER_CYCLES + INTERVAL_DATA_CYCLES;
    localparam int FRAME_INTERVALS      = 4;
    localparam int SOF_SPACING          = 7648;
    localparam int SKEW_LIMIT           = 406;
    localparam int FAM_SYMBOLS          = 96;
    localparam int PAD_END              = 128;
    localparam int OVERHEAD_END         = 256;
    localparam int SCRAMBLER_BITS       = 80 * FRAME_CYCLES;

    localparam logic [47:0] MARKER_PATTERN = 48'hC4A5F0D23B96;
    localparam logic [9:0]  FAM_EVEN       = 10'h3E5;
    localparam logic [9:0]  FAM_ODD        = 10'h01A;
    localparam logic [9:0]  FILL_SYMBOL    = 10'h3FF;

    // Register defaults
    localparam logic [4*LANES-1:0] DEFAULT_MAP = (4*LANES)'(64'hFEDCBA98_76543210);
    localparam logic [31:0]        ID_VALUE    = {24'h46584F, 8'(CW_LANES)};

    typedef bit [9:0]          symbol_t;
    typedef bit [19:0]         lane_word_t;
    typedef bit [119:0]        marker_t;
    typedef bit [BUS_BITS-1:0] bus_t;
    typedef bit [4*LANES-1:0]  map_t;
    typedef bit [10*PARITY_SYMBOLS-1:0] parity_t;

    // Symbol kinds within a frame
    typedef enum int {
        KIND_FAM,
        KIND_PAD,
        KIND_OVERHEAD,
        KIND_PAYLOAD,
        KIND_PARITY
    } symbol_kind_t;

    // GF(2^10) tables, x^10 + x^3 + 1
    bit [9:0] gf_exp [0:2047];
    int       gf_log [0:1023];
    symbol_t  generator [0:PARITY_SYMBOLS];
    symbol_t  generator_mul [0:PARITY_SYMBOLS-1][0:1023];
    symbol_t  alpha_mul [0:PARITY_SYMBOLS-1][0:1023];

    // Scrambler sequence of one frame, 80 bits per codeword cycle
    bit [79:0] scrambler_word [0:FRAME_CYCLES-1];

    bit model_ready = 1'b0;

    function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
        if (a == 0 || b == 0) begin
            return 10'd0;
        end
        return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    function automatic symbol_t gf_pow_alpha(int power);
        int reduced;
        reduced = power % 1023;
        if (reduced < 0) begin
            reduced += 1023;
        end
        return gf_exp[reduced];
    endfunction

    // Build every table once
    function automatic void model_init();
        bit [10:0] value;
        bit [15:0] history;
        bit        next_bit;
        symbol_t   poly [0:PARITY_SYMBOLS];
        symbol_t   root;

        if (model_ready) begin
            return;
        end

        // Fill exponent and log tables
        value = 11'd1;
        for (int i = 0; i < 1023; i++) begin
            gf_exp[i] = value[9:0];
            gf_log[value[9:0]] = i;
            value = value << 1;
            if (value[10]) begin
                value = value ^ 11'h409;
            end
        end
        for (int i = 1023; i < 2048; i++) begin
            gf_exp[i] = gf_exp[i - 1023];
        end
        gf_log[0] = 0;

        // Expand the generator polynomial, coefficient j of x^j
        for (int j = 0; j <= PARITY_SYMBOLS; j++) begin
            poly[j] = 10'd0;
        end
        poly[0] = 10'd1;
        for (int k = 0; k < PARITY_SYMBOLS; k++) begin
            root = gf_exp[k];
            for (int j = k + 1; j > 0; j--) begin
                poly[j] = poly[j - 1] ^ gf_mul(poly[j], root);
            end
            poly[0] = gf_mul(poly[0], root);
        end
        for (int j = 0; j <= PARITY_SYMBOLS; j++) begin
            generator[j] = poly[j];
        end

        // Tabulate constant multipliers for the encoder and syndromes
        for (int j = 0; j < PARITY_SYMBOLS; j++) begin
            for (int a = 0; a < 1024; a++) begin
                generator_mul[j][a] = gf_mul(symbol_t'(a), generator[j]);
                alpha_mul[j][a]     = gf_mul(symbol_t'(a), gf_exp[j]);
            end
        end

        // Run the scrambler over one frame, b(-1) to b(-16) all ones
        history = 16'hFFFF;
        for (int n = 0; n < FRAME_CYCLES; n++) begin
            for (int b = 0; b < 80; b++) begin
                next_bit = history[0] ^ history[2] ^ history[11] ^ history[15];
                scrambler_word[n][b] = next_bit;
                history = {history[14:0], next_bit};
            end
        end

        model_ready = 1'b1;
    endfunction

    // RS(544,514) encoder, one message symbol at a time; symbol j of the state is the x^j term
    function automatic parity_t rs_encode_symbol(parity_t state, symbol_t message);
        parity_t next;
        symbol_t feedback;
        feedback = message ^ state[10*(PARITY_SYMBOLS-1) +: 10];
        for (int j = PARITY_SYMBOLS - 1; j > 0; j--) begin
            next[10*j +: 10] = state[10*(j-1) +: 10] ^ generator_mul[j][feedback];
        end
        next[9:0] = generator_mul[0][feedback];
        return next;
    endfunction

    // Parity symbol k of the row (k = 0 is row symbol 514, the x^29 term)
    function automatic symbol_t rs_parity_symbol(parity_t state, int k);
        return state[10*(PARITY_SYMBOLS - 1 - k) +: 10];
    endfunction

    // Syndromes, one received symbol at a time (highest degree first)
    function automatic parity_t rs_syndrome_symbol(parity_t syndrome, symbol_t received);
        parity_t next;
        for (int j = 0; j < PARITY_SYMBOLS; j++) begin
            next[10*j +: 10] = alpha_mul[j][syndrome[10*j +: 10]] ^ received;
        end
        return next;
    endfunction

    // Scrambler bits for symbol s of codeword cycle n
    function automatic symbol_t scrambler_symbol(int n, int s);
        return scrambler_word[n][10*s +: 10];
    endfunction

    // Frame position of symbol s in codeword cycle n
    function automatic symbol_kind_t symbol_kind(int n, int s, output int index);
        int row;
        int row_index;
        row = n / ROW_CYCLES;
        row_index = 8 * (n % ROW_CYCLES) + s;
        if (row_index >= MESSAGE_SYMBOLS) begin
            index = row_index - MESSAGE_SYMBOLS;
            return KIND_PARITY;
        end
        if (row == 0) begin
            if (row_index < FAM_SYMBOLS) begin
                index = row_index;
                return KIND_FAM;
            end
            if (row_index < PAD_END) begin
                index = row_index - FAM_SYMBOLS;
                return KIND_PAD;
            end
            if (row_index < OVERHEAD_END) begin
                index = row_index - PAD_END;
                return KIND_OVERHEAD;
            end
            index = row_index - OVERHEAD_END;
            return KIND_PAYLOAD;
        end
        index = (MESSAGE_SYMBOLS - OVERHEAD_END) + (row - 1) * MESSAGE_SYMBOLS + row_index;
        return KIND_PAYLOAD;
    endfunction

    function automatic symbol_t fam_symbol(int instance_index, int index);
        if (index == 94) begin
            return symbol_t'(instance_index);
        end
        if (index == 95) begin
            return symbol_t'(10'h3FF - instance_index);
        end
        return (index % 2 == 0) ? FAM_EVEN : FAM_ODD;
    endfunction

    function automatic symbol_t overhead_symbol(int instance_index, int index, int frame,
                                                bit sof_valid, int sof_offset);
        case (index)
            0: return symbol_t'(frame % 1024);
            1: return symbol_t'(instance_index);
            2: return {sof_valid, 6'd0, 3'(sof_offset >> 10)};
            3: return symbol_t'(sof_offset & 10'h3FF);
            default: return 10'd0;
        endcase
    endfunction

    // SOF offset in frame f from the last marked word m before it
    function automatic int sof_offset(longint last_sof, int frame);
        longint frame_start;
        longint k;
        frame_start = longint'(frame) * FRAME_WORDS;
        if (last_sof >= frame_start) begin
            return int'(last_sof - frame_start);
        end
        k = (frame_start - last_sof + SOF_SPACING - 1) / SOF_SPACING;
        return int'(last_sof + SOF_SPACING * k - frame_start);
    endfunction

    // Lane marker of logical lane l
    function automatic marker_t lane_marker(int lane);
        marker_t marker;
        bit [7:0] lane_byte;
        lane_byte = 8'(lane);
        marker[47:0]   = MARKER_PATTERN;
        marker[55:48]  = lane_byte;
        marker[63:56]  = ~lane_byte;
        marker[119:64] = ~marker[55:0];
        return marker;
    endfunction

    function automatic lane_word_t marker_word(int lane, int word);
        marker_t marker;
        marker = lane_marker(lane);
        return marker[20*word +: 20];
    endfunction

    // Marker checks of the receive lock
    function automatic bit marker_is_candidate(marker_t bits);
        return bits[47:0] == MARKER_PATTERN && bits[55:48] == ~bits[63:56] && bits[55:48] < MARKER_LANES;
    endfunction

    function automatic int marker_bad_nibbles(marker_t bits);
        int count;
        bit [47:0] difference;
        count = 0;
        difference = bits[47:0] ^ MARKER_PATTERN;
        for (int k = 0; k < 12; k++) begin
            if (difference[4*k +: 4] != 4'd0) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic bit marker_is_good(marker_t bits, int lane, int allow);
        bit [7:0] lane_byte;
        lane_byte = 8'(lane);
        if (marker_bad_nibbles(bits) > allow) begin
            return 1'b0;
        end
        return bits[55:48] == lane_byte || bits[63:56] == ~lane_byte;
    endfunction

    // Deal the cycle symbols onto logical lanes
    // Symbols are held instance-major: bits 80i+10s+9:80i+10s
    // A lane number beyond the lanes of this size carries zeros.
    function automatic lane_word_t deal_lane(bus_t symbols, int lane);
        int instance_index;
        int low_symbol;
        if (lane >= LANES) begin
            return '0;
        end
        instance_index = lane % CW_LANES;
        low_symbol = lane / CW_LANES;
        return {symbols[80*instance_index + 10*(low_symbol+4) +: 10],
                symbols[80*instance_index + 10*low_symbol +: 10]};
    endfunction

    // Lane map field
    function automatic int map_field(map_t map, int position);
        return int'(map[4*position +: 4]);
    endfunction

    // Bit interleave of the positions onto the SerDes lanes
    function automatic bus_t interleave(lane_word_t position_word [0:LANES-1]);
        bus_t line;
        for (int p = 0; p < SERDES_LANES; p++) begin
            for (int b = 0; b < 20; b++) begin
                line[40*p + 2*b]     = position_word[2*p][b];
                line[40*p + 2*b + 1] = position_word[2*p+1][b];
            end
        end
        return line;
    endfunction

    function automatic lane_word_t deinterleave(bus_t line, int position);
        lane_word_t word;
        int p;
        p = position / 2;
        for (int b = 0; b < 20; b++) begin
            word[b] = line[40*p + 2*b + (position % 2)];
        end
        return word;
    endfunction

    // Transmit line of one codeword cycle under a lane map
    function automatic bus_t line_of_symbols(bus_t symbols, map_t map);
        lane_word_t position_word [0:LANES-1];
        for (int j = 0; j < LANES; j++) begin
            position_word[j] = deal_lane(symbols, map_field(map, j));
        end
        return interleave(position_word);
    endfunction

    // Transmit line of one marker cycle under a lane map
    function automatic bus_t line_of_marker(int word, map_t map);
        lane_word_t position_word [0:LANES-1];
        for (int j = 0; j < LANES; j++) begin
            position_word[j] = (map_field(map, j) < LANES) ? marker_word(map_field(map, j), word) : '0;
        end
        return interleave(position_word);
    endfunction

    // Recover cycle symbols from a line, taking each lane from the first position that carries it
    function automatic bus_t symbols_of_line(bus_t line, map_t map, output bit [CYCLE_SYMBOLS-1:0] present);
        bus_t symbols;
        bit [LANES-1:0] seen;
        lane_word_t word;
        int lane;
        symbols = '0;
        seen = '0;
        present = '0;
        for (int j = 0; j < LANES; j++) begin
            lane = map_field(map, j);
            if (lane < LANES && !seen[lane]) begin
                seen[lane] = 1'b1;
                word = deinterleave(line, j);
                symbols[80*(lane % CW_LANES) + 10*(lane / CW_LANES) +: 10]     = word[9:0];
                symbols[80*(lane % CW_LANES) + 10*(lane / CW_LANES + 4) +: 10] = word[19:10];
                present[8*(lane % CW_LANES) + lane / CW_LANES]     = 1'b1;
                present[8*(lane % CW_LANES) + lane / CW_LANES + 4] = 1'b1;
            end
        end
        return symbols;
    endfunction

    // Decoder stream symbol s of stream c comes from slot C(s mod 4) + c
    function automatic int dec_slot(int stream, int s);
        return CW_LANES * (s % 4) + stream;
    endfunction

    // Lane l carries instance l mod C, cycle symbols l div C and l div C + 4
    function automatic int lane_symbol_index(int lane, int half);
        return 8 * (lane % CW_LANES) + lane / CW_LANES + 4 * half;
    endfunction

    // Transmit frame model of one core reset epoch
    class fxo_tx_model;
        // payload word sequence, ring of recent words
        localparam int RING = 16384;
        bus_t     seq_data [0:RING-1];
        longint   seq_length;

        // SOF prediction
        bit       have_sof;
        longint   last_sof;
        longint   expected_sof;
        int       sof_error_events;

        // line position
        longint   interval_count;
        int       interval_offset;
        int       frame;
        int       frame_cycle;
        bit       frame_sof_valid;
        int       frame_sof_offset;

        parity_t  encoder [0:CW_LANES-1];

        function new();
            model_init();
            restart();
        endfunction

        function void restart();
            seq_length = 0;
            have_sof = 1'b0;
            last_sof = 0;
            expected_sof = 0;
            sof_error_events = 0;
            interval_count = 0;
            interval_offset = 0;
            frame = 0;
            frame_cycle = 0;
            frame_sof_valid = 1'b0;
            frame_sof_offset = 0;
        endfunction

        // Append a word to the payload sequence and follow the SOF rules
        function void push_word(bus_t data, bit sof);
            int slot;
            slot = int'(seq_length % RING);
            seq_data[slot] = data;
            if (sof) begin
                if (have_sof && seq_length != expected_sof) begin
                    sof_error_events++;
                end
                have_sof = 1'b1;
                last_sof = seq_length;
                expected_sof = seq_length + SOF_SPACING;
            end else if (have_sof && seq_length == expected_sof) begin
                sof_error_events++;
                expected_sof = expected_sof + SOF_SPACING;
            end
            seq_length++;
        endfunction

        function bus_t word(longint index);
            return seq_data[int'(index % RING)];
        endfunction

        function bit in_marker();
            return interval_offset < MARKER_CYCLES;
        endfunction

        // First and last payload word that the next codeword cycle touches
        function bit cycle_words(output longint first_word, output longint last_word);
            int index;
            bit any;
            any = 1'b0;
            first_word = 0;
            last_word = -1;
            if (in_marker()) begin
                return 1'b0;
            end
            for (int s = 0; s < 8; s++) begin
                if (symbol_kind(frame_cycle, s, index) == KIND_PAYLOAD) begin
                    if (!any) begin
                        first_word = longint'(frame) * FRAME_WORDS + index / 8;
                    end
                    last_word = longint'(frame) * FRAME_WORDS + index / 8;
                    any = 1'b1;
                end
            end
            return any;
        endfunction

        // Expected symbols of the next codeword cycle, instance-major; advances the encoders
        function bus_t cycle_symbols();
            bus_t symbols;
            symbol_kind_t kind;
            int index;
            symbol_t value;
            longint word_index;
            bus_t data;

            // Latch the SOF offset at the start of each frame
            if (frame_cycle == 0) begin
                frame_sof_valid = have_sof;
                frame_sof_offset = have_sof ? sof_offset(last_sof, frame) : 0;
            end

            for (int s = 0; s < 8; s++) begin
                kind = symbol_kind(frame_cycle, s, index);
                if (kind == KIND_PAYLOAD) begin
                    word_index = longint'(frame) * FRAME_WORDS + index / 8;
                    data = word(word_index);
                end
                for (int i = 0; i < CW_LANES; i++) begin
                    case (kind)
                        KIND_FAM:      value = fam_symbol(i, index);
                        KIND_PAD:      value = scrambler_symbol(frame_cycle, s);
                        KIND_OVERHEAD: value = overhead_symbol(i, index, frame, frame_sof_valid, frame_sof_offset)
                                               ^ scrambler_symbol(frame_cycle, s);
                        KIND_PAYLOAD:  value = symbol_t'(data[80*i + 10*(index % 8) +: 10])
                                               ^ scrambler_symbol(frame_cycle, s);
                        default:       value = rs_parity_symbol(encoder[i], index);
                    endcase
                    if (kind != KIND_PARITY) begin
                        if (8 * (frame_cycle % ROW_CYCLES) + s == 0) begin
                            encoder[i] = '0;
                        end
                        encoder[i] = rs_encode_symbol(encoder[i], value);
                    end
                    symbols[80*i + 10*s +: 10] = value;
                end
            end
            return symbols;
        endfunction

        // Move to the next line cycle
        function void advance();
            if (!in_marker()) begin
                frame_cycle++;
                if (frame_cycle == FRAME_CYCLES) begin
                    frame_cycle = 0;
                    frame++;
                end
            end
            interval_offset++;
            if (interval_offset == INTERVAL_CYCLES) begin
                interval_offset = 0;
                interval_count++;
            end
        endfunction
    endclass

    // Receive lock, alignment and status model, driven by marker arrivals
    class fxo_lock_model;
        typedef enum int { LOCK_SEARCH, LOCK_CANDIDATE, LOCK_LOCKED } lock_state_t;
        typedef enum int { ALIGN_IDLE, ALIGN_ARMED, ALIGN_WINDOW, ALIGN_DONE } align_state_t;

        lock_state_t  lock_state [0:LANES-1];
        int           lane_id [0:LANES-1];
        longint       expected_arrival [0:LANES-1];
        int           bad_run [0:LANES-1];
        bit           enabled [0:LANES-1];
        int           allow;

        align_state_t align_state;
        longint       armed_cycle;
        longint       window_open;
        longint       window_round;
        longint       retry_after_round;
        bit           window_seen [0:LANES-1];
        longint       window_arrival [0:LANES-1];
        longint       window_interval [0:LANES-1];
        int           window_offset [0:LANES-1];

        // status
        bit           aligned;
        int           skew [0:LANES-1];
        bit           skew_offsets_mixed;
        longint       aligned_interval;
        longint       aligned_cycle;
        longint       align_lost_cycle;
        int           align_epoch;
        int           slot_stream [0:LANES-1];
        int           bad_marker_count;
        int           skew_error_count;
        bit           lock_lost_event;
        bit           skew_error_event;
        bit           align_lost_event;
        longint       reset_until;
        int           ambiguous;
        string        ambiguous_reason;
        bit           verbose;

        function new();
            model_init();
            for (int s = 0; s < LANES; s++) begin
                enabled[s] = 1'b1;
            end
            allow = 3;
            align_epoch = 0;
            reset_until = 64'h7FFF_FFFF_FFFF_FFFF;
            verbose = 1'b0;
            ambiguous = 0;
            ambiguous_reason = "";
            clear_events();
            reset_core(0);
        endfunction

        function void reset_core(longint cycle);
            for (int s = 0; s < LANES; s++) begin
                lock_state[s] = LOCK_SEARCH;
                lane_id[s] = 0;
                bad_run[s] = 0;
                skew[s] = 0;
                slot_stream[s] = s;
            end
            align_state = ALIGN_IDLE;
            retry_after_round = -1;
            aligned = 1'b0;
            aligned_interval = -1;
            aligned_cycle = -1;
            align_lost_cycle = -1;
            bad_marker_count = 0;
            skew_error_count = 0;
        endfunction

        function void clear_events();
            lock_lost_event = 1'b0;
            skew_error_event = 1'b0;
            align_lost_event = 1'b0;
        endfunction

        function bit is_locked(int s);
            return enabled[s] && lock_state[s] == LOCK_LOCKED;
        endfunction

        function bit [LANES-1:0] lock_mask();
            bit [LANES-1:0] mask;
            for (int s = 0; s < LANES; s++) begin
                mask[s] = is_locked(s);
            end
            return mask;
        endfunction

        function void lose_alignment(longint cycle);
            if (align_state == ALIGN_DONE) begin
                $display("lock model: alignment lost at cycle %0d", cycle);
                align_lost_event = 1'b1;
                align_lost_cycle = cycle;
                aligned = 1'b0;
            end
            align_state = ALIGN_IDLE;
        endfunction

        function void set_enable(int s, bit value, longint cycle);
            if (enabled[s] == value) begin
                return;
            end
            enabled[s] = value;
            lock_state[s] = LOCK_SEARCH;
            bad_run[s] = 0;
            if (!value) begin
                lose_alignment(cycle);
            end
        endfunction

        // One marker reaches stream s; interval names the transmit interval it came from
        function void marker_arrival(int s, longint cycle, marker_t bits, longint interval, int bit_offset);
            if (!enabled[s] || cycle <= reset_until) begin
                return;
            end
            if (cycle <= reset_until + 2) begin
                ambiguous++;
                ambiguous_reason = $sformatf("stream %0d marker at cycle %0d, as the core leaves reset", s, cycle);
            end

            // Alignment rounds see the marker before the lock update
            if (align_state == ALIGN_ARMED && lock_state[s] == LOCK_LOCKED && cycle == expected_arrival[s]
                && interval > retry_after_round) begin
                if (retry_after_round < 0 && cycle <= armed_cycle + 3 && cycle > armed_cycle) begin
                    ambiguous++;
                    ambiguous_reason = $sformatf("stream %0d marker at cycle %0d, %0d cycles after arming",
                                                 s, cycle, cycle - armed_cycle);
                end
                if (cycle > armed_cycle) begin
                    align_state = ALIGN_WINDOW;
                    window_open = cycle;
                    window_round = interval;
                    for (int t = 0; t < LANES; t++) begin
                        window_seen[t] = 1'b0;
                    end
                end
            end
            if (align_state == ALIGN_WINDOW && lock_state[s] == LOCK_LOCKED && cycle == expected_arrival[s]
                && !window_seen[s]) begin
                if (cycle - window_open <= SKEW_LIMIT) begin
                    window_seen[s] = 1'b1;
                    window_arrival[s] = cycle;
                    window_interval[s] = interval;
                    window_offset[s] = bit_offset;
                end
            end

            // Lock state of the stream
            case (lock_state[s])
                LOCK_SEARCH: begin
                    if (marker_is_candidate(bits)) begin
                        if (verbose) begin
                            $display("lock model: stream %0d candidate lane %0d at cycle %0d", s, bits[55:48], cycle);
                        end
                        lock_state[s] = LOCK_CANDIDATE;
                        lane_id[s] = int'(bits[55:48]);
                        expected_arrival[s] = cycle + INTERVAL_CYCLES;
                    end
                end
                LOCK_CANDIDATE: begin
                    if (cycle == expected_arrival[s]) begin
                        if (marker_is_good(bits, lane_id[s], allow)) begin
                            if (verbose) begin
                                $display("lock model: stream %0d locks on lane %0d at cycle %0d", s, lane_id[s], cycle);
                            end
                            lock_state[s] = LOCK_LOCKED;
                            bad_run[s] = 0;
                            expected_arrival[s] = cycle + INTERVAL_CYCLES;
                        end else if (marker_is_candidate(bits)) begin
                            // Whether this marker starts a new candidate is not defined, so runs must avoid it
                            ambiguous++;
                            ambiguous_reason = $sformatf("stream %0d second marker is a candidate of lane %0d",
                                                         s, bits[55:48]);
                            lane_id[s] = int'(bits[55:48]);
                            expected_arrival[s] = cycle + INTERVAL_CYCLES;
                        end else begin
                            lock_state[s] = LOCK_SEARCH;
                        end
                    end
                end
                default: begin
                    if (cycle == expected_arrival[s]) begin
                        expected_arrival[s] = cycle + INTERVAL_CYCLES;
                        if (marker_is_good(bits, lane_id[s], allow)) begin
                            bad_run[s] = 0;
                        end else begin
                            bad_marker_count++;
                            bad_run[s]++;
                            if (bad_run[s] == 3) begin
                                $display("lock model: stream %0d loses lock at cycle %0d", s, cycle);
                                lock_state[s] = LOCK_SEARCH;
                                bad_run[s] = 0;
                                lock_lost_event = 1'b1;
                                lose_alignment(cycle);
                            end
                        end
                    end
                end
            endcase
        endfunction

        // Candidate that never saw its second marker goes back to search
        function void expire(int s, longint cycle);
            if (cycle <= reset_until) begin
                return;
            end
            if (lock_state[s] == LOCK_CANDIDATE && cycle > expected_arrival[s]) begin
                lock_state[s] = LOCK_SEARCH;
            end
            if (lock_state[s] == LOCK_LOCKED && enabled[s] && cycle > expected_arrival[s]) begin
                // a locked stream whose marker place passed without a marker sees a bad marker
                expected_arrival[s] = expected_arrival[s] + INTERVAL_CYCLES;
                bad_marker_count++;
                bad_run[s]++;
                if (bad_run[s] == 3) begin
                    lock_state[s] = LOCK_SEARCH;
                    bad_run[s] = 0;
                    lock_lost_event = 1'b1;
                    lose_alignment(cycle);
                end
            end
        endfunction

        // End of a cycle: window close and arming
        function void end_cycle(longint cycle);
            bit all_seen;
            bit all_locked;
            bit [LANES-1:0] ids;
            longint first;
            int offset0;

            if (align_state == ALIGN_WINDOW) begin
                all_seen = 1'b1;
                for (int s = 0; s < LANES; s++) begin
                    all_seen &= window_seen[s];
                end
                if (all_seen) begin
                    $display("lock model: aligned on interval %0d at cycle %0d", window_interval[0], cycle);
                    align_state = ALIGN_DONE;
                    aligned = 1'b1;
                    aligned_cycle = cycle;
                    aligned_interval = window_interval[0];
                    align_epoch++;
                    first = window_open;
                    offset0 = window_offset[0];
                    skew_offsets_mixed = 1'b0;
                    for (int s = 0; s < LANES; s++) begin
                        skew[s] = int'(window_arrival[s] - first);
                        slot_stream[lane_id[s]] = s;
                        if (window_interval[s] != aligned_interval) begin
                            ambiguous++;
                            ambiguous_reason = $sformatf("alignment pairs intervals %0d and %0d",
                                                         aligned_interval, window_interval[s]);
                        end
                        if (window_offset[s] != offset0) begin
                            skew_offsets_mixed = 1'b1;
                        end
                    end
                end else if (cycle - window_open >= SKEW_LIMIT) begin
                    // Re-arm at once, so that a late marker of this round opens the next window
                    $display("lock model: alignment round of interval %0d fails at cycle %0d", window_round, cycle);
                    skew_error_count++;
                    skew_error_event = 1'b1;
                    align_state = ALIGN_ARMED;
                    armed_cycle = cycle;
                    retry_after_round = -1;
                end
            end

            if (align_state == ALIGN_IDLE) begin
                all_locked = 1'b1;
                ids = '0;
                for (int s = 0; s < LANES; s++) begin
                    if (!is_locked(s) || lane_id[s] >= LANES) begin
                        all_locked = 1'b0;
                    end else if (ids[lane_id[s]]) begin
                        all_locked = 1'b0;
                    end else begin
                        ids[lane_id[s]] = 1'b1;
                    end
                end
                if (all_locked) begin
                    if (verbose) begin
                        $display("lock model: alignment armed at cycle %0d", cycle);
                    end
                    align_state = ALIGN_ARMED;
                    armed_cycle = cycle;
                    retry_after_round = -1;
                end
            end
        endfunction
    endclass

    function automatic int report_failure(string what);
        $display("model self-test: check failed: %s", what);
        return 1;
    endfunction

    // Self-test of the tables, the code and the structures
    function automatic int model_self_test(int seed);
        int errors;
        parity_t state;
        parity_t syndrome;
        symbol_t codeword [0:ROW_SYMBOLS-1];
        bit [15:0] history;
        bit expected_bit;
        int index;
        int counts [0:4];
        bit [31:0] random_state;
        marker_t marker;
        bus_t symbols;
        bus_t line;
        bus_t back;
        bit [CYCLE_SYMBOLS-1:0] present;
        map_t map;

        model_init();
        errors = 0;
        random_state = 32'h1234_5678 ^ seed;

        // Field: a^1023 = 1 and every nonzero element has an inverse
        if (gf_pow_alpha(1023) != 10'd1 || gf_exp[10] != 10'h009) begin
            errors += report_failure("Field: a^1023 = 1 and every nonzero element has an inverse");
        end
        for (int a = 1; a < 1024; a++) begin
            if (gf_mul(symbol_t'(a), gf_exp[(1023 - gf_log[a]) % 1023]) != 10'd1) begin
                errors += report_failure("Field: a^1023 = 1 and every nonzero element has an inverse");
            end
        end

        // Generator: monic, with roots a^0 to a^29
        if (generator[PARITY_SYMBOLS] != 10'd1) begin
            errors += report_failure("Generator: monic, with roots a^0 to a^29");
        end
        for (int j = 0; j < PARITY_SYMBOLS; j++) begin
            symbol_t value;
            value = 10'd0;
            for (int k = PARITY_SYMBOLS; k >= 0; k--) begin
                value = gf_mul(value, gf_exp[j]) ^ generator[k];
            end
            if (value != 10'd0) begin
                errors += report_failure("Generator: monic, with roots a^0 to a^29");
            end
        end

        // Encode random rows and check zero syndromes, then one error
        for (int trial = 0; trial < 4; trial++) begin
            state = '0;
            syndrome = '0;
            for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                codeword[k] = (trial == 0) ? 10'd0 : symbol_t'(random_state);
                state = rs_encode_symbol(state, codeword[k]);
            end
            for (int k = 0; k < PARITY_SYMBOLS; k++) begin
                codeword[MESSAGE_SYMBOLS + k] = rs_parity_symbol(state, k);
            end
            if (trial == 3) begin
                codeword[100] = codeword[100] ^ 10'h001;
            end
            for (int k = 0; k < ROW_SYMBOLS; k++) begin
                syndrome = rs_syndrome_symbol(syndrome, codeword[k]);
            end
            for (int j = 0; j < PARITY_SYMBOLS; j++) begin
                if ((syndrome[10*j +: 10] != 10'd0) != (trial == 3)) begin
                    errors += report_failure("Encode random rows and check zero syndromes, then one error");
                end
            end
        end

        // Scrambler: recurrence and start from all ones
        history = 16'hFFFF;
        for (int k = 0; k < 4000; k++) begin
            expected_bit = history[0] ^ history[2] ^ history[11] ^ history[15];
            if (scrambler_word[k / 80][k % 80] != expected_bit) begin
                errors += report_failure("Scrambler: recurrence and start from all ones");
            end
            history = {history[14:0], expected_bit};
        end
        for (int k = 16; k < SCRAMBLER_BITS; k += 9973) begin
            if (scrambler_word[k / 80][k % 80] != (scrambler_word[(k-1) / 80][(k-1) % 80]
                                                 ^ scrambler_word[(k-3) / 80][(k-3) % 80]
                                                 ^ scrambler_word[(k-12) / 80][(k-12) % 80]
                                                 ^ scrambler_word[(k-16) / 80][(k-16) % 80])) begin
                errors += report_failure("Scrambler: recurrence and start from all ones");
            end
        end

        // Frame layout: 96 + 32 + 128 + 65,536 + 128 x 30 symbols per instance
        for (int k = 0; k < 5; k++) begin
            counts[k] = 0;
        end
        for (int n = 0; n < FRAME_CYCLES; n++) begin
            for (int s = 0; s < 8; s++) begin
                counts[symbol_kind(n, s, index)]++;
                if (n == FRAME_CYCLES - 4 && s == 1 && index != 65535) begin
                    errors += report_failure("Frame layout: 96 + 32 + 128 + 65,536 + 128 x 30 symbols per instance");
                end
            end
        end
        if (counts[KIND_FAM] != 96 || counts[KIND_PAD] != 32 || counts[KIND_OVERHEAD] != 128
            || counts[KIND_PAYLOAD] != 65536 || counts[KIND_PARITY] != 3840) begin
            errors += report_failure("Frame layout: 96 + 32 + 128 + 65,536 + 128 x 30 symbols per instance");
        end
        if (symbol_kind(64, 1, index) != KIND_PAYLOAD || index != 257) begin
            errors += report_failure("Frame layout: 96 + 32 + 128 + 65,536 + 128 x 30 symbols per instance");
        end
        if (symbol_kind(68, 0, index) != KIND_PAYLOAD || index != 258) begin
            errors += report_failure("Frame layout: 96 + 32 + 128 + 65,536 + 128 x 30 symbols per instance");
        end

        // SOF offset
        if (sof_offset(400, 1) != 7504 || sof_offset(9000, 2) != 264 || sof_offset(9000, 3) != 7368) begin
            errors += report_failure("SOF offset");
        end

        // Markers: complement fields and lane recovery
        for (int l = 0; l < LANES; l++) begin
            marker = lane_marker(l);
            if (!marker_is_candidate(marker) || !marker_is_good(marker, l, 0)
                || marker[119:64] != ~marker[55:0]) begin
                errors += report_failure("Markers: complement fields and lane recovery");
            end
            if (marker_is_good(marker, (l + 1) % LANES, 3)) begin
                errors += report_failure("Markers: complement fields and lane recovery");
            end
        end
        marker = lane_marker(5);
        marker[3:0] = ~marker[3:0];
        marker[11:8] = marker[11:8] ^ 4'h1;
        marker[47:44] = marker[47:44] ^ 4'h8;
        if (!marker_is_good(marker, 5, 3) || marker_is_good(marker, 5, 2)) begin
            errors += report_failure("Markers: complement fields and lane recovery");
        end
        marker[23:20] = marker[23:20] ^ 4'h2;
        if (marker_is_good(marker, 5, 3)) begin
            errors += report_failure("Markers: complement fields and lane recovery");
        end
        marker = lane_marker(9);
        marker[55:48] = 8'h33;
        if (!marker_is_good(marker, 9, 3)) begin
            errors += report_failure("Markers: complement fields and lane recovery");
        end
        marker[63:56] = 8'h00;
        if (marker_is_good(marker, 9, 3)) begin
            errors += report_failure("Markers: complement fields and lane recovery");
        end

        // Dealing: lane l takes instance l mod C, symbols l div C and l div C + 4
        for (int k = 0; k < BUS_BITS / 32; k++) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            symbols[32*k +: 32] = random_state;
        end
        for (int k = 0; k < CYCLE_SYMBOLS; k++) begin
            int s;
            int i;
            int lane;
            lane_word_t word;
            s = k / CW_LANES;
            i = k % CW_LANES;
            lane = k % LANES;
            word = deal_lane(symbols, lane);
            if (word[10*(k / LANES) +: 10] != symbols[80*i + 10*s +: 10]) begin
                errors += report_failure("Dealing: lane l takes instance l mod C, symbols l div C and l div C + 4");
            end
        end

        // Line round trip under the reversed map
        for (int j = 0; j < LANES; j++) begin
            map[4*j +: 4] = 4'(LANES - 1 - j);
        end
        line = line_of_symbols(symbols, map);
        back = symbols_of_line(line, map, present);
        if (back != symbols || present != '1) begin
            errors += report_failure("Line round trip under the reversed map");
        end
        if (deinterleave(line, 3) != deal_lane(symbols, map_field(map, 3))) begin
            errors += report_failure("Line round trip under the reversed map");
        end

        // Lane numbers beyond this size send zeros in codeword and marker cycles
        if (LANES < MARKER_LANES) begin
            map[4*1 +: 4] = 4'(LANES);
            line = line_of_symbols(symbols, map);
            if (deinterleave(line, 1) != '0 || deinterleave(line, 0) != deal_lane(symbols, LANES - 1)) begin
                errors += report_failure("Lane numbers beyond this size send zeros in codeword cycles");
            end
            line = line_of_marker(2, map);
            if (deinterleave(line, 1) != '0 || deinterleave(line, 0) != marker_word(LANES - 1, 2)) begin
                errors += report_failure("Lane numbers beyond this size send zeros in marker cycles");
            end
        end

        // Decoder order is the inverse of the dealing
        for (int c = 0; c < CW_LANES; c++) begin
            for (int s = 0; s < 8; s++) begin
                int lane;
                lane = dec_slot(c, s);
                if (lane_symbol_index(lane, s / 4) != 8 * c + s) begin
                    errors += report_failure("Decoder order is the inverse of the dealing");
                end
            end
        end

        return errors;
    endfunction

endpackage
