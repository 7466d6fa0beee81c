// FXO testbench checkers
package fxo_tb_pkg;
    timeunit 1ns;
    timeprecision 1ps;
    import fxo_model_pkg::*;

    localparam int RECORD_DEPTH   = 8192;
    localparam int INTERVAL_DEPTH = 64;
    localparam int HISTORY_DEPTH  = 1024;
    localparam int LOOKAHEAD      = 8;
    localparam int CHANNEL_BASE_BITS = 300;
    localparam int FIFO_WORDS     = 64;
    localparam int READY_LIMIT    = 60;

    // Reset windows, in cycles from the pin edge seen at a falling clock edge
    localparam int RESET_ENTER = 3;
    localparam int RESET_LEAVE = 1;

    // Configuration as the register bank holds it
    typedef struct {
        bit          rx_map_override;
        bit [LANES-1:0] rx_lane_enable;
        bit [3:0]    marker_allow;
        map_t        tx_map;
        map_t        rx_map;
        longint      cycle;
    } config_t;

    function automatic config_t default_config(longint cycle);
        config_t value;
        value.rx_map_override = 1'b0;
        value.rx_lane_enable  = '1;
        value.marker_allow    = 4'd3;
        value.tx_map          = DEFAULT_MAP;
        value.rx_map          = DEFAULT_MAP;
        value.cycle           = cycle;
        return value;
    endfunction

    // Small generator for payload, errors and choices
    class fxo_random;
        bit [63:0] state;

        function new(int seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
            void'(next());
        endfunction

        function bit [63:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int below(int limit);
            return int'(next() % 64'(limit));
        endfunction

        function real uniform();
            return (real'(next() >> 11) + 0.5) / 9007199254740992.0;
        endfunction

        function bus_t bus();
            bit [64*((BUS_BITS+63)/64)-1:0] value;
            for (int k = 0; k < (BUS_BITS + 63) / 64; k++) begin
                value[64*k +: 64] = next();
            end
            return bus_t'(value);
        endfunction
    endclass

    // Shared bench state: counters, configuration history, transmit record
    class fxo_scoreboard;
        int      errors;
        int      error_limit;
        longint  cycle;

        // configuration history, one entry for each state of the registers
        config_t history [$];
        int      core_reset_entry;
        int      config_latency;

        // transmit record by global codeword cycle G
        bus_t    record_symbols [0:RECORD_DEPTH-1];
        bit [CYCLE_SYMBOLS-1:0] record_touched [0:RECORD_DEPTH-1];
        longint  record_cycle [0:RECORD_DEPTH-1];
        longint  record_g [0:RECORD_DEPTH-1];
        int      record_frame_cycle [0:RECORD_DEPTH-1];
        int      record_frame [0:RECORD_DEPTH-1];
        int      record_epoch [0:RECORD_DEPTH-1];

        // transmit intervals by global interval index k
        map_t    interval_map [0:INTERVAL_DEPTH-1];
        longint  interval_start [0:INTERVAL_DEPTH-1];
        longint  interval_index [0:INTERVAL_DEPTH-1];
        int      carried_lane [0:INTERVAL_DEPTH-1][0:LANES-1];

        function new();
            errors = 0;
            error_limit = 20;
            cycle = 0;
            history.push_back(default_config(0));
            core_reset_entry = 0;
            config_latency = 90;
            for (int k = 0; k < RECORD_DEPTH; k++) begin
                record_g[k] = -1;
            end
            for (int k = 0; k < INTERVAL_DEPTH; k++) begin
                interval_index[k] = -1;
            end
        endfunction

        int      area_errors [string];

        // Count an error under the part of the design it concerns
        function void fail(string message, string area = "bench");
            errors++;
            if (!area_errors.exists(area)) begin
                area_errors[area] = 0;
            end
            area_errors[area]++;
            if (area_errors[area] <= error_limit) begin
                $display("ERROR %s at core cycle %0d: %s", area, cycle, message);
            end
            if (area_errors[area] == error_limit) begin
                $display("further %s errors are counted but not printed", area);
            end
        endfunction

        function void report_errors();
            foreach (area_errors[area]) begin
                $display("errors in %s: %0d", area, area_errors[area]);
            end
        endfunction

        function void add_config(config_t value);
            history.push_back(value);
        endfunction

        function config_t latest_config();
            return history[history.size() - 1];
        endfunction

        // A core reset applies the defaults until the fabric sends the registers again
        function void core_reset_released(longint at_cycle);
            config_t registers;
            registers = latest_config();
            history.push_back(default_config(at_cycle));
            core_reset_entry = history.size() - 1;
            registers.cycle = at_cycle;
            history.push_back(registers);
        endfunction

        function bit record_valid(longint g);
            return record_g[int'(g % RECORD_DEPTH)] == g;
        endfunction

        function bit interval_valid(longint k);
            return k >= 0 && interval_index[int'(k % INTERVAL_DEPTH)] == k;
        endfunction
    endclass

    // One framer word on its way through the ingress FIFO
    typedef struct {
        bus_t    data;
        bit      sof;
        longint  cycle;
        int      epoch;
    } accepted_word_t;

    // Transmit checker: predicts serdes_tx_data from the accepted words
    class fxo_tx_checker;
        typedef enum int { TX_RESET, TX_WAIT_START, TX_RUN } tx_state_t;

        fxo_scoreboard   board;
        fxo_tx_model     model;
        tx_state_t       state;

        bus_t            pending_line [$];
        longint          pending_cycle [$];

        accepted_word_t  accepted [$];
        int              epoch;
        int              framer_epoch;

        // core reset pin events
        longint          reset_assert_cycle;
        longint          reset_release_cycle;
        bit              reset_active;

        // position of the cycle just checked
        longint          checked_cycle;
        bus_t            checked_line;
        bit              checked_in_interval;
        longint          checked_interval;
        int              checked_offset;
        longint          checked_g;
        map_t            map_now;
        int              config_pointer;
        longint          interval_global;
        longint          start_delay;

        // fill words and their timing
        int              fill_words;
        int              fill_words_epoch;
        longint          pending_fill_cycles [$];
        longint          min_real_delay;
        longint          max_fill_delay;

        // throughput over whole intervals
        longint          measure_first_start;
        longint          measure_last_start;
        longint          measure_data_cycles;
        longint          measure_data_at_last;
        bit              measuring;

        int              frames_seen;

        // real framer words of this reset that have reached the line, by line cycle
        longint          line_words;
        longint          line_words_at [0:63];
        longint          line_words_cycle [0:63];

        function new(fxo_scoreboard board_handle);
            board = board_handle;
            model = new();
            state = TX_RESET;
            epoch = 0;
            framer_epoch = 0;
            reset_active = 1'b1;
            reset_assert_cycle = 0;
            reset_release_cycle = -1;
            interval_global = -1;
            map_now = DEFAULT_MAP;
            config_pointer = 0;
            fill_words = 0;
            fill_words_epoch = 0;
            min_real_delay = 1 << 30;
            max_fill_delay = -(1 << 30);
            measuring = 1'b0;
            measure_data_cycles = 0;
            frames_seen = 0;
            checked_in_interval = 1'b0;
            line_words = 0;
            for (int k = 0; k < 64; k++) begin
                line_words_cycle[k] = -1;
            end
        endfunction

        function void reset_asserted(longint cycle);
            reset_active = 1'b1;
            reset_assert_cycle = cycle;
        endfunction

        function void reset_released(longint cycle);
            reset_active = 1'b0;
            reset_release_cycle = cycle;
            framer_epoch++;
            line_words = 0;
        endfunction

        // Real words of this reset whose first symbols were on the line by this cycle
        function bit words_on_line(longint cycle, output longint count);
            int slot;
            slot = int'(cycle % 64);
            count = line_words_at[slot];
            return line_words_cycle[slot] == cycle;
        endfunction

        // Framer word taken at the next rising edge
        function void word_accepted(bus_t data, bit sof, longint cycle);
            accepted_word_t word;
            if (reset_active) begin
                return;
            end
            word.data = data;
            word.sof = sof;
            word.cycle = cycle;
            word.epoch = framer_epoch;
            accepted.push_back(word);
        endfunction

        // Timing check of fill words against real words
        function void close_fill_check(string when);
            if (fill_words_epoch > 0) begin
                $display("tx: %0d fill words %s, latest fill %0d cycles after the next real word was taken, earliest real word %0d cycles after it was taken",
                         fill_words_epoch, when, max_fill_delay, min_real_delay);
                if (max_fill_delay >= min_real_delay) begin
                    board.fail($sformatf("a fill word was sent %0d cycles after a word was taken, but real words need at least %0d",
                                         max_fill_delay, min_real_delay), "tx");
                end
            end
            fill_words_epoch = 0;
            pending_fill_cycles.delete();
            min_real_delay = 1 << 30;
            max_fill_delay = -(1 << 30);
        endfunction

        function void start_epoch(longint cycle);
            close_fill_check("in the previous epoch");
            epoch++;
            model.restart();
            while (accepted.size() > 0 && accepted[0].epoch != framer_epoch) begin
                void'(accepted.pop_front());
            end
            config_pointer = board.core_reset_entry;
            start_delay = cycle - reset_release_cycle;
            $display("tx: first marker %0d cycles after the core reset pin was released", start_delay);
            if (start_delay > 8 + RESET_ENTER + 1) begin
                board.fail($sformatf("first interval started %0d cycles after reset release", start_delay), "tx");
            end
        endfunction

        // Choose the lane map of the interval that starts now
        function void choose_map(longint cycle);
            int chosen;
            config_t latest;
            chosen = -1;
            for (int e = config_pointer; e < board.history.size() && chosen < 0; e++) begin
                bit match;
                match = 1'b1;
                for (int w = 0; w < MARKER_CYCLES; w++) begin
                    if (pending_line[w] != line_of_marker(w, board.history[e].tx_map)) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    chosen = e;
                end
            end
            latest = board.latest_config();
            if (chosen < 0) begin
                board.fail($sformatf("marker at cycle %0d matches no transmit lane map that the registers held (latest %h)",
                                     cycle, latest.tx_map), "tx");
                chosen = board.history.size() - 1;
            end
            config_pointer = chosen;
            map_now = board.history[chosen].tx_map;
            if (latest.cycle + board.config_latency < cycle && map_now != latest.tx_map) begin
                board.fail($sformatf("interval at cycle %0d uses lane map %h, %0d cycles after %h was written",
                                     cycle, map_now, cycle - latest.cycle, latest.tx_map), "tx");
            end
        endfunction

        // Decide whether payload word q went out as a real word or a fill word
        function void decide_words(longint last_word, bus_t line, longint cycle);
            bus_t observed;
            bit [CYCLE_SYMBOLS-1:0] present;
            symbol_kind_t kind;
            int index;
            observed = symbols_of_line(line, map_now, present);
            while (model.seq_length <= last_word) begin
                longint q;
                bit real_match;
                bit fill_match;
                bit have_real;
                accepted_word_t candidate;
                q = model.seq_length;
                have_real = accepted.size() > 0;
                if (have_real) begin
                    candidate = accepted[0];
                end
                real_match = have_real;
                fill_match = 1'b1;
                for (int s = 0; s < 8; s++) begin
                    kind = symbol_kind(model.frame_cycle, s, index);
                    if (kind == KIND_PAYLOAD && longint'(model.frame) * FRAME_WORDS + index / 8 == q) begin
                        for (int i = 0; i < CW_LANES; i++) begin
                            symbol_t value;
                            value = observed[80*i + 10*s +: 10] ^ scrambler_symbol(model.frame_cycle, s);
                            if (have_real && value != candidate.data[80*i + 10*(index % 8) +: 10]) begin
                                real_match = 1'b0;
                            end
                            if (value != FILL_SYMBOL) begin
                                fill_match = 1'b0;
                            end
                        end
                    end
                end
                if (have_real && (real_match || !fill_match)) begin
                    void'(accepted.pop_front());
                    model.push_word(candidate.data, candidate.sof);
                    if (candidate.epoch == framer_epoch) begin
                        line_words++;
                    end
                    if (cycle - candidate.cycle < min_real_delay) begin
                        min_real_delay = cycle - candidate.cycle;
                    end
                    foreach (pending_fill_cycles[f]) begin
                        if (pending_fill_cycles[f] - candidate.cycle > max_fill_delay) begin
                            max_fill_delay = pending_fill_cycles[f] - candidate.cycle;
                        end
                    end
                    pending_fill_cycles.delete();
                end else begin
                    model.push_word({BUS_BITS{1'b1}}, 1'b0);
                    fill_words++;
                    fill_words_epoch++;
                    pending_fill_cycles.push_back(cycle);
                    if (!fill_match) begin
                        board.fail($sformatf("payload word %0d is needed at cycle %0d but no framer word is left", q, cycle), "tx");
                    end
                end
            end
        endfunction

        // Report the overhead of a frame as seen on the line
        function void check_overhead(bus_t symbols, longint cycle);
            for (int i = 0; i < CW_LANES; i++) begin
                bit [9:0] frame_number;
                bit [9:0] instance_number;
                bit [9:0] sof_high;
                bit [9:0] sof_low;
                frame_number    = symbols[80*i +: 10] ^ scrambler_symbol(16, 0);
                instance_number = symbols[80*i + 10 +: 10] ^ scrambler_symbol(16, 1);
                sof_high        = symbols[80*i + 20 +: 10] ^ scrambler_symbol(16, 2);
                sof_low         = symbols[80*i + 30 +: 10] ^ scrambler_symbol(16, 3);
                if (i == 0) begin
                    $display("tx: frame %0d overhead: frame number %0d, SOF offset %0s %0d (model %0s %0d)",
                             model.frame, frame_number, sof_high[9] ? "valid" : "invalid",
                             {sof_high[2:0], sof_low}, model.frame_sof_valid ? "valid" : "invalid",
                             model.frame_sof_offset);
                end
                if (frame_number != 10'(model.frame) || instance_number != 10'(i)
                    || sof_high[9] != model.frame_sof_valid
                    || (model.frame_sof_valid && {sof_high[2:0], sof_low} != 13'(model.frame_sof_offset))) begin
                    board.fail($sformatf("overhead of instance %0d in frame %0d: frame %0d, instance %0d, SOF %h %h",
                                         i, model.frame, frame_number, instance_number, sof_high, sof_low), "tx");
                end
            end
        endfunction

        // Symbols that went out, taking the prediction for lanes that the map left out
        function bus_t sent_symbols(bus_t line, bus_t predicted);
            bus_t observed;
            bit [CYCLE_SYMBOLS-1:0] present;
            observed = symbols_of_line(line, map_now, present);
            for (int k = 0; k < CYCLE_SYMBOLS; k++) begin
                if (!present[k]) begin
                    observed[10*k +: 10] = predicted[10*k +: 10];
                end
            end
            return observed;
        endfunction

        // Check one line cycle, LOOKAHEAD cycles after it was seen
        function void check_cycle(longint cycle, bus_t line);
            bus_t expected;
            bus_t symbols;
            longint first_word;
            longint last_word;
            int slot;

            checked_cycle = cycle;
            checked_line = line;
            checked_in_interval = 1'b0;

            if (reset_active && cycle >= reset_assert_cycle) begin
                state = TX_RESET;
            end
            if (state == TX_RESET) begin
                if (reset_active && cycle >= reset_assert_cycle + RESET_ENTER && line != '0) begin
                    board.fail("serdes_tx_data is not zero during core reset", "tx");
                end
                if (!reset_active && cycle >= reset_release_cycle) begin
                    if (cycle <= reset_release_cycle + RESET_LEAVE && line != '0) begin
                        board.fail("serdes_tx_data is not zero during core reset", "tx");
                    end
                    state = TX_WAIT_START;
                end
            end
            if (state == TX_WAIT_START) begin
                if (line == line_of_marker(0, DEFAULT_MAP)) begin
                    state = TX_RUN;
                    start_epoch(cycle);
                end else if (line != '0) begin
                    board.fail("serdes_tx_data is not zero before the first lane marker", "tx");
                    state = TX_RESET;
                    reset_release_cycle = cycle;
                end else if (cycle > reset_release_cycle + 64) begin
                    board.fail("no lane marker on serdes_tx_data within 64 cycles of core reset release", "tx");
                    state = TX_RESET;
                    reset_release_cycle = cycle;
                end
            end
            if (state != TX_RUN) begin
                return;
            end

            // Start of an interval
            if (model.interval_offset == 0) begin
                interval_global++;
                choose_map(cycle);
                slot = int'(interval_global % INTERVAL_DEPTH);
                board.interval_map[slot] = map_now;
                board.interval_start[slot] = cycle;
                board.interval_index[slot] = interval_global;
                if (measuring) begin
                    if (measure_first_start < 0) begin
                        measure_first_start = cycle;
                        measure_data_cycles = 0;
                    end
                    measure_last_start = cycle;
                    measure_data_at_last = measure_data_cycles;
                end
            end
            checked_in_interval = 1'b1;
            checked_interval = interval_global;
            checked_offset = model.interval_offset;
            checked_g = -1;

            if (model.in_marker()) begin
                expected = line_of_marker(model.interval_offset, map_now);
                if (line != expected) begin
                    int position;
                    position = 0;
                    while (deinterleave(line, position) == deinterleave(expected, position)) begin
                        position++;
                    end
                    board.fail($sformatf("marker word %0d of interval %0d differs on the line: position %0d is %h, expected %h",
                                         model.interval_offset, interval_global, position,
                                         deinterleave(line, position), deinterleave(expected, position)), "tx");
                end
            end else begin
                if (model.cycle_words(first_word, last_word)) begin
                    decide_words(last_word, line, cycle);
                end
                if (model.frame_cycle == 0) begin
                    frames_seen++;
                end
                symbols = model.cycle_symbols();
                if (model.frame_cycle == 16) begin
                    check_overhead(symbols, cycle);
                end
                expected = line_of_symbols(symbols, map_now);
                if (line != expected) begin
                    bus_t observed;
                    bit [CYCLE_SYMBOLS-1:0] present;
                    int first_bad;
                    observed = symbols_of_line(line, map_now, present);
                    first_bad = -1;
                    for (int k = CYCLE_SYMBOLS - 1; k >= 0; k--) begin
                        if (observed[10*k +: 10] != symbols[10*k +: 10]) begin
                            first_bad = k;
                        end
                    end
                    board.fail($sformatf("line differs in frame %0d cycle %0d (row %0d, row cycle %0d): instance %0d symbol %0d is %h, expected %h",
                                         model.frame, model.frame_cycle, model.frame_cycle / ROW_CYCLES,
                                         model.frame_cycle % ROW_CYCLES, first_bad / 8, first_bad % 8,
                                         observed[10*first_bad +: 10], symbols[10*first_bad +: 10]), "tx");
                end
                checked_g = interval_global * INTERVAL_DATA_CYCLES + model.interval_offset - MARKER_CYCLES;
                slot = int'(checked_g % RECORD_DEPTH);
                board.record_symbols[slot] = sent_symbols(line, symbols);
                board.record_touched[slot] = '0;
                board.record_cycle[slot] = cycle;
                board.record_g[slot] = checked_g;
                board.record_frame_cycle[slot] = model.frame_cycle;
                board.record_frame[slot] = model.frame;
                board.record_epoch[slot] = epoch;
                if (measuring && measure_first_start >= 0) begin
                    measure_data_cycles++;
                end
            end
            model.advance();
        endfunction

        // Take the line of this cycle; check the one LOOKAHEAD cycles back
        function bit observe(longint cycle, bus_t line);
            pending_line.push_back(line);
            pending_cycle.push_back(cycle);
            if (pending_line.size() < LOOKAHEAD) begin
                return 1'b0;
            end
            check_cycle(pending_cycle[0], pending_line[0]);
            line_words_at[int'(pending_cycle[0] % 64)] = line_words;
            line_words_cycle[int'(pending_cycle[0] % 64)] = pending_cycle[0];
            void'(pending_line.pop_front());
            void'(pending_cycle.pop_front());
            return 1'b1;
        endfunction

        function void start_measure();
            measuring = 1'b1;
            measure_first_start = -1;
            measure_last_start = -1;
            measure_data_cycles = 0;
            measure_data_at_last = 0;
        endfunction
    endclass

    // Channel from the transmit lanes to the receive lanes
    class fxo_channel;
        fxo_scoreboard  board;
        fxo_lock_model  lock;
        fxo_random      random;

        int             source_position [0:LANES-1];
        bit             lane_routed;
        int             routed_lane [0:LANES-1];
        int             delay_bits [0:LANES-1];

        lane_word_t     history [0:LANES-1][0:HISTORY_DEPTH-1];
        marker_t        marker_bits [0:LANES-1];
        longint         event_start [0:LANES-1][$];
        longint         event_interval [0:LANES-1][$];
        marker_t        event_bits [0:LANES-1][$];

        // random errors
        real            bit_error_rate;
        longint         next_error_bit;
        longint         bit_count;
        int             errors_injected;
        int             error_symbols;

        // deliberate marker damage
        int             damage_stream [$];
        longint         damage_interval [$];
        marker_t        damage_mask [$];

        function new(fxo_scoreboard board_handle, fxo_lock_model lock_handle, int seed);
            board = board_handle;
            lock = lock_handle;
            random = new(seed + 17);
            lane_routed = 1'b0;
            for (int s = 0; s < LANES; s++) begin
                source_position[s] = s;
                routed_lane[s] = s;
                delay_bits[s] = CHANNEL_BASE_BITS;
                for (int t = 0; t < HISTORY_DEPTH; t++) begin
                    history[s][t] = '0;
                end
            end
            bit_error_rate = 0.0;
            bit_count = 0;
            next_error_bit = -1;
            errors_injected = 0;
            error_symbols = 0;
        endfunction

        // Skew in whole cycles plus a bit offset; the base delay is common to all streams
        function void set_delay(int s, int skew_cycles, int bit_offset);
            delay_bits[s] = CHANNEL_BASE_BITS + 20 * skew_cycles + bit_offset;
            event_start[s].delete();
            event_interval[s].delete();
            event_bits[s].delete();
        endfunction

        function int delay_cycles(int s);
            return (delay_bits[s] + 19) / 20;
        endfunction

        function int max_delay_cycles();
            int value;
            value = 0;
            for (int s = 0; s < LANES; s++) begin
                if (delay_cycles(s) > value) begin
                    value = delay_cycles(s);
                end
            end
            return value;
        endfunction

        function void set_error_rate(real rate);
            bit_error_rate = rate;
            next_error_bit = (rate > 0.0) ? bit_count + gap() : -1;
        endfunction

        function longint gap();
            return longint'($ln(random.uniform()) / $ln(1.0 - bit_error_rate));
        endfunction

        function void damage_marker(int s, longint interval, marker_t mask);
            damage_stream.push_back(s);
            damage_interval.push_back(interval);
            damage_mask.push_back(mask);
        endfunction

        // Position that feeds stream s in an interval with this map
        function int position_of(int s, map_t map);
            if (lane_routed) begin
                for (int j = 0; j < LANES; j++) begin
                    if (map_field(map, j) == routed_lane[s]) begin
                        return j;
                    end
                end
            end
            return source_position[s];
        endfunction

        // Input stage: route, damage and store one checked transmit cycle
        function void input_cycle(fxo_tx_checker tx);
            longint t;
            int slot;
            int interval_slot;
            t = tx.checked_cycle;
            slot = int'(t % HISTORY_DEPTH);
            interval_slot = int'(tx.checked_interval % INTERVAL_DEPTH);
            for (int s = 0; s < LANES; s++) begin
                int position;
                int lane;
                lane_word_t word;
                lane_word_t flips;
                position = position_of(s, tx.map_now);
                lane = map_field(tx.map_now, position);
                word = deinterleave(tx.checked_line, position);
                flips = '0;

                // Random bit errors
                if (bit_error_rate > 0.0) begin
                    while (next_error_bit >= 0 && next_error_bit < bit_count + 20) begin
                        flips[int'(next_error_bit - bit_count)] = ~flips[int'(next_error_bit - bit_count)];
                        errors_injected++;
                        next_error_bit = next_error_bit + 1 + gap();
                    end
                end
                bit_count += 20;

                if (tx.checked_in_interval && tx.checked_offset < MARKER_CYCLES) begin
                    for (int d = 0; d < damage_stream.size(); d++) begin
                        if (damage_stream[d] == s && damage_interval[d] == tx.checked_interval) begin
                            flips = flips ^ damage_mask[d][20*tx.checked_offset +: 20];
                        end
                    end
                end
                word = word ^ flips;

                // Mark the codeword symbols that errors touched
                if (tx.checked_in_interval && tx.checked_g >= 0 && flips != '0 && lane < LANES) begin
                    int record_slot;
                    record_slot = int'(tx.checked_g % RECORD_DEPTH);
                    if (flips[9:0] != '0) begin
                        board.record_touched[record_slot][lane_symbol_index(lane, 0)] = 1'b1;
                        error_symbols++;
                    end
                    if (flips[19:10] != '0) begin
                        board.record_touched[record_slot][lane_symbol_index(lane, 1)] = 1'b1;
                        error_symbols++;
                    end
                end

                history[s][slot] = word;

                // Collect markers for the lock model
                if (tx.checked_in_interval && tx.checked_offset < MARKER_CYCLES) begin
                    if (tx.checked_offset == 0) begin
                        board.carried_lane[interval_slot][s] = lane;
                    end
                    marker_bits[s][20*tx.checked_offset +: 20] = word;
                    if (tx.checked_offset == MARKER_CYCLES - 1) begin
                        event_start[s].push_back(t - (MARKER_CYCLES - 1));
                        event_interval[s].push_back(tx.checked_interval);
                        event_bits[s].push_back(marker_bits[s]);
                    end
                end
            end
        endfunction

        // Arrival cycle of a marker whose first word was on the transmit line at cycle t
        function longint arrival(int s, longint t);
            return t + (delay_bits[s] + 19) / 20;
        endfunction

        // Output stage: the receive line of cycle c, and marker arrivals for the lock model
        function bus_t output_cycle(longint c);
            lane_word_t stream_word [0:LANES-1];
            for (int s = 0; s < LANES; s++) begin
                longint bit_index;
                longint word_index;
                int shift;
                bit [39:0] pair;
                bit_index = 20 * c - delay_bits[s];
                if (bit_index < 0) begin
                    stream_word[s] = '0;
                end else begin
                    word_index = bit_index / 20;
                    shift = int'(bit_index % 20);
                    pair = {history[s][int'((word_index + 1) % HISTORY_DEPTH)],
                            history[s][int'(word_index % HISTORY_DEPTH)]};
                    stream_word[s] = pair[shift +: 20];
                end

                lock.expire(s, c);
                while (event_start[s].size() > 0 && arrival(s, event_start[s][0]) <= c) begin
                    if (arrival(s, event_start[s][0]) == c) begin
                        lock.marker_arrival(s, c, event_bits[s][0], event_interval[s][0], delay_bits[s] % 20);
                    end else begin
                        board.fail($sformatf("channel: marker of stream %0d reached the lock model late", s), "bench");
                    end
                    void'(event_start[s].pop_front());
                    void'(event_interval[s].pop_front());
                    void'(event_bits[s].pop_front());
                end
            end
            lock.end_cycle(c);
            return interleave(stream_word);
        endfunction

        // Cycles after an interval start at which markers reach the receive lanes
        function bit marker_near(longint c, longint interval_start_cycle, int early, int late);
            longint first;
            longint last;
            first = interval_start_cycle + (CHANNEL_BASE_BITS + 19) / 20;
            last = interval_start_cycle + max_delay_cycles() + MARKER_CYCLES;
            return c >= first - early && c <= last + late;
        endfunction
    endclass

    // Receive checker: decoder streams against the transmit record
    class fxo_rx_checker;
        typedef enum int { RX_IDLE, RX_RUN } rx_state_t;

        fxo_scoreboard  board;
        fxo_lock_model  lock;
        fxo_channel     channel;
        fxo_tx_checker  tx;
        rx_state_t      state;

        longint         g_next;
        int             valid_count;
        int             gap_count;
        int             handled_epoch;
        map_t           slot_lane;
        map_t           candidate_slots [$];
        int             candidate_entry [$];
        bit             identity;
        int             config_pointer;

        parity_t        syndrome [0:CW_LANES-1];
        bit             row_touched;

        // results
        longint         cycles_checked;
        longint         rows_checked;
        longint         symbols_compared;
        longint         payload_symbols_compared;
        int             latency_min;
        int             latency_max;
        int             intervals_received;
        bit             allow_disturbance;
        bit             interval_clean;
        bit [LANES*LANES-1:0] override_pairs;
        longint         core_reset_cycle;
        bit             core_reset_active;
        longint         core_release_cycle;

        // throughput over whole intervals
        bit             measuring;
        longint         measure_first_start;
        longint         measure_last_start;
        longint         measure_valid;
        longint         measure_valid_at_last;

        function new(fxo_scoreboard board_handle, fxo_lock_model lock_handle, fxo_channel channel_handle,
                     fxo_tx_checker tx_handle);
            board = board_handle;
            lock = lock_handle;
            channel = channel_handle;
            tx = tx_handle;
            state = RX_IDLE;
            handled_epoch = 0;
            config_pointer = 0;
            cycles_checked = 0;
            rows_checked = 0;
            symbols_compared = 0;
            payload_symbols_compared = 0;
            latency_min = 1 << 30;
            latency_max = -1;
            intervals_received = 0;
            allow_disturbance = 1'b0;
            interval_clean = 1'b0;
            override_pairs = '0;
            core_reset_active = 1'b1;
            core_reset_cycle = 0;
            core_release_cycle = 0;
            measuring = 1'b0;
        endfunction

        // Slot l carries the logical lane of the stream that feeds it. A stream
        // number beyond this size feeds zeros, which lane 15 stands for here.
        function map_t compute_slots(config_t value, longint interval);
            map_t lanes;
            int slot;
            slot = int'(interval % INTERVAL_DEPTH);
            for (int l = 0; l < LANES; l++) begin
                int stream;
                stream = value.rx_map_override ? int'(value.rx_map[4*l +: 4]) : lock.slot_stream[l];
                lanes[4*l +: 4] = (stream < LANES) ? 4'(board.carried_lane[slot][stream]) : 4'(MARKER_LANES - 1);
            end
            return lanes;
        endfunction

        function bus_t expected_dec(longint g, map_t lanes, output bit [CYCLE_SYMBOLS-1:0] touched);
            bus_t value;
            int slot;
            slot = int'(g % RECORD_DEPTH);
            for (int c = 0; c < CW_LANES; c++) begin
                for (int s = 0; s < 8; s++) begin
                    int lane;
                    int index;
                    lane = map_field(lanes, dec_slot(c, s));
                    if (lane >= LANES) begin
                        value[80*c + 10*s +: 10] = '0;
                        touched[8*c + s] = 1'b0;
                    end else begin
                        index = lane_symbol_index(lane, s / 4);
                        value[80*c + 10*s +: 10] = board.record_symbols[slot][10*index +: 10];
                        touched[8*c + s] = board.record_touched[slot][index];
                    end
                end
            end
            return value;
        endfunction

        // Name the register state whose receive map would give this data
        function string matching_entry(longint g, bus_t data);
            bit [CYCLE_SYMBOLS-1:0] touched;
            bus_t expected;
            for (int e = board.history.size() - 1; e >= 0; e--) begin
                expected = expected_dec(g, compute_slots(board.history[e], g / INTERVAL_DATA_CYCLES), touched);
                if (expected == data) begin
                    return $sformatf(" (the data matches the receive map of the registers at cycle %0d)",
                                     board.history[e].cycle);
                end
            end
            return "";
        endfunction

        // Register states whose receive map can still explain this interval
        function void start_candidates(longint g);
            config_t latest;
            longint interval;
            map_t lanes;
            bit seen;
            interval = g / INTERVAL_DATA_CYCLES;
            latest = board.latest_config();
            candidate_slots.delete();
            candidate_entry.delete();
            for (int e = config_pointer; e < board.history.size(); e++) begin
                lanes = compute_slots(board.history[e], interval);
                seen = 1'b0;
                foreach (candidate_slots[k]) begin
                    if (candidate_slots[k] == lanes) begin
                        seen = 1'b1;
                    end
                end
                if (!seen) begin
                    candidate_slots.push_back(lanes);
                    candidate_entry.push_back(e);
                end
            end

            // A map written long enough ago must be in use
            if (latest.cycle + board.config_latency < board.cycle) begin
                lanes = compute_slots(latest, interval);
                candidate_slots.delete();
                candidate_entry.delete();
                candidate_slots.push_back(lanes);
                candidate_entry.push_back(board.history.size() - 1);
            end
            slot_lane = candidate_slots[0];
        endfunction

        // Keep the candidates that give this cycle's data
        function void narrow_candidates(longint g, bus_t data);
            bit [CYCLE_SYMBOLS-1:0] touched;
            bus_t expected;
            map_t kept_slots [$];
            int kept_entry [$];
            foreach (candidate_slots[k]) begin
                bit match;
                expected = expected_dec(g, candidate_slots[k], touched);
                match = 1'b1;
                for (int n = 0; n < CYCLE_SYMBOLS; n++) begin
                    if (!touched[n] && expected[10*n +: 10] != data[10*n +: 10]) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    kept_slots.push_back(candidate_slots[k]);
                    kept_entry.push_back(candidate_entry[k]);
                end
            end

            // With no candidate left, keep comparing against the first one
            if (kept_slots.size() > 0) begin
                candidate_slots = kept_slots;
                candidate_entry = kept_entry;
            end else begin
                candidate_slots = '{candidate_slots[0]};
                candidate_entry = '{candidate_entry[0]};
            end
            slot_lane = candidate_slots[0];
            config_pointer = candidate_entry[0];
            identity = 1'b1;
            foreach (candidate_slots[k]) begin
                for (int l = 0; l < LANES; l++) begin
                    if (map_field(candidate_slots[k], l) != l) begin
                        identity = 1'b0;
                    end
                end
            end
        endfunction

        function void core_reset_asserted(longint c);
            core_reset_active = 1'b1;
            core_reset_cycle = c;
        endfunction

        function void core_reset_released(longint c);
            core_reset_active = 1'b0;
            core_release_cycle = c;
            config_pointer = board.core_reset_entry;
        endfunction

        function void stop(string reason, longint c);
            if (state == RX_RUN) begin
                $display("rx: decoder streams stop at cycle %0d (%s) after %0d intervals", c, reason, intervals_received);
            end
            state = RX_IDLE;
        endfunction

        // Check one cycle of the decoder streams
        function void observe(longint c, logic [BUS_BITS-1:0] data, logic [CW_LANES-1:0] valid,
                              logic [CW_LANES-1:0] cw_start);
            bit in_reset_window;
            bit loss_window;
            bit [CW_LANES-1:0] valid_bits;

            in_reset_window = core_reset_active ? (c >= core_reset_cycle + RESET_ENTER)
                                                : (c <= core_release_cycle + RESET_LEAVE);
            if (core_reset_active && c < core_reset_cycle + RESET_ENTER) begin
                return;
            end

            if ($isunknown(valid) || $isunknown(cw_start) || $isunknown(data)) begin
                board.fail("decoder outputs are unknown", "rx");
                return;
            end
            valid_bits = valid;
            if (valid_bits != '0 && valid_bits != '1) begin
                board.fail($sformatf("dec_valid bits differ: %b", valid), "rx");
            end
            if (cw_start != '0 && cw_start != '1) begin
                board.fail($sformatf("dec_cw_start bits differ: %b", cw_start), "rx");
            end
            if (!valid[0] && (data != '0 || cw_start != '0)) begin
                board.fail("dec_data or dec_cw_start is not zero while dec_valid is 0", "rx");
            end
            if (in_reset_window) begin
                if (valid != '0) begin
                    board.fail("dec_valid during core reset", "rx");
                end
                stop("core reset", c);
                return;
            end

            loss_window = !lock.aligned && lock.align_lost_cycle >= 0 && c <= lock.align_lost_cycle + 60;

            if (state == RX_RUN) begin
                if (valid_count < INTERVAL_DATA_CYCLES) begin
                    if (!valid[0]) begin
                        if (loss_window || allow_disturbance) begin
                            stop("alignment lost", c);
                        end else begin
                            board.fail($sformatf("dec_valid falls %0d cycles into an interval", valid_count), "rx");
                            stop("unexpected", c);
                        end
                        return;
                    end
                end else begin
                    if (valid[0]) begin
                        board.fail($sformatf("dec_valid in marker gap cycle %0d", valid_count - INTERVAL_DATA_CYCLES), "rx");
                    end
                    valid_count++;
                    if (valid_count == INTERVAL_CYCLES) begin
                        valid_count = 0;
                        if (measuring) begin
                            if (measure_first_start < 0) begin
                                measure_first_start = c + 1;
                                measure_valid = 0;
                            end
                            measure_last_start = c + 1;
                            measure_valid_at_last = measure_valid;
                        end
                    end
                    return;
                end
                if (!lock.aligned && !loss_window && !allow_disturbance) begin
                    board.fail("dec_valid continues after alignment was lost", "rx");
                    stop("unexpected", c);
                    return;
                end
            end else begin
                if (!valid[0]) begin
                    if (lock.aligned && lock.align_epoch != handled_epoch && c > lock.aligned_cycle + 40) begin
                        board.fail($sformatf("no decoder data %0d cycles after alignment", c - lock.aligned_cycle), "rx");
                        handled_epoch = lock.align_epoch;
                    end
                    return;
                end
                if (!lock.aligned || lock.align_epoch == handled_epoch) begin
                    board.fail("dec_valid rises while the lanes are not aligned", "rx");
                    handled_epoch = lock.align_epoch;
                    return;
                end
                handled_epoch = lock.align_epoch;
                state = RX_RUN;
                g_next = lock.aligned_interval * INTERVAL_DATA_CYCLES;
                valid_count = 0;
                $display("rx: aligned on interval %0d, decoder data starts at cycle %0d", lock.aligned_interval, c);
            end

            check_data(c, data, cw_start[0]);
        endfunction

        function void check_data(longint c, logic [BUS_BITS-1:0] data, logic cw_start);
            bus_t expected;
            bus_t value;
            bit [CYCLE_SYMBOLS-1:0] touched;
            int slot;
            int latency;
            int mismatches;
            int first_bad;

            value = data;
            if (!board.record_valid(g_next)) begin
                board.fail($sformatf("decoder cycle G=%0d has no transmit record", g_next), "rx");
                stop("no record", c);
                return;
            end
            slot = int'(g_next % RECORD_DEPTH);

            if (valid_count == 0) begin
                start_candidates(g_next);
                intervals_received++;
                interval_clean = 1'b1;
            end

            // Codeword start and data
            if (cw_start != (valid_count % ROW_CYCLES == 0)) begin
                board.fail($sformatf("dec_cw_start is %0d at valid cycle %0d of an interval", cw_start, valid_count), "rx");
            end
            narrow_candidates(g_next, value);
            expected = expected_dec(g_next, slot_lane, touched);
            mismatches = 0;
            first_bad = -1;
            for (int k = 0; k < CYCLE_SYMBOLS; k++) begin
                if (!touched[k]) begin
                    symbols_compared++;
                    if (expected[10*k +: 10] != value[10*k +: 10]) begin
                        mismatches++;
                        if (first_bad < 0) begin
                            first_bad = k;
                        end
                    end
                end
            end
            if (mismatches > 0) begin
                board.fail($sformatf("decoder data G=%0d (interval %0d, cycle %0d): %0d symbols differ, stream %0d symbol %0d is %h, expected %h%s",
                                     g_next, g_next / INTERVAL_DATA_CYCLES, valid_count, mismatches, first_bad / 8,
                                     first_bad % 8, value[10*first_bad +: 10], expected[10*first_bad +: 10],
                                     matching_entry(g_next, value)), "rx");
                interval_clean = 1'b0;
            end

            // Note the slot and stream pairs of an override map that carried a whole interval
            if (valid_count == INTERVAL_DATA_CYCLES - 1 && interval_clean
                && board.history[candidate_entry[0]].rx_map_override) begin
                for (int l = 0; l < LANES; l++) begin
                    int stream;
                    stream = int'(board.history[candidate_entry[0]].rx_map[4*l +: 4]);
                    if (stream < LANES) begin
                        override_pairs[LANES * l + stream] = 1'b1;
                    end
                end
            end

            // Latency of the latest stream
            latency = int'(c - (board.record_cycle[slot] + channel.max_delay_cycles()));
            if (latency < latency_min) begin
                latency_min = latency;
            end
            if (latency > latency_max) begin
                latency_max = latency;
            end

            // Syndromes of every row, judged when the lanes come out in order
            begin
                int row_cycle;
                row_cycle = valid_count % ROW_CYCLES;
                if (row_cycle == 0) begin
                    for (int i = 0; i < CW_LANES; i++) begin
                        syndrome[i] = '0;
                    end
                    row_touched = 1'b0;
                end
                for (int i = 0; i < CW_LANES; i++) begin
                    for (int s = 0; s < 8; s++) begin
                        syndrome[i] = rs_syndrome_symbol(syndrome[i], symbol_t'(value[80*i + 10*s +: 10]));
                    end
                end
                if (touched != '0) begin
                    row_touched = 1'b1;
                end
                if (row_cycle == ROW_CYCLES - 1 && !row_touched && identity) begin
                    for (int i = 0; i < CW_LANES; i++) begin
                        if (syndrome[i] != '0) begin
                            board.fail($sformatf("codeword of stream %0d ending at G=%0d has nonzero syndromes", i, g_next), "rx");
                        end
                    end
                    rows_checked++;
                end
            end
            if (identity) begin
                check_payload(slot, value, touched);
            end

            cycles_checked++;
            if (measuring) begin
                measure_valid++;
            end
            g_next++;
            valid_count++;
        endfunction

        // Descramble and compare payload symbols with the framer words
        function void check_payload(int slot, bus_t value, bit [CYCLE_SYMBOLS-1:0] touched);
            int n;
            int frame;
            symbol_kind_t kind;
            int index;
            if (board.record_epoch[slot] != tx.epoch) begin
                return;
            end
            n = board.record_frame_cycle[slot];
            frame = board.record_frame[slot];
            for (int s = 0; s < 8; s++) begin
                kind = symbol_kind(n, s, index);
                if (kind == KIND_PAYLOAD) begin
                    longint q;
                    bus_t word;
                    q = longint'(frame) * FRAME_WORDS + index / 8;
                    word = tx.model.word(q);
                    for (int c = 0; c < CW_LANES; c++) begin
                        if (!touched[8*c + s]) begin
                            payload_symbols_compared++;
                            if ((value[80*c + 10*s +: 10] ^ scrambler_symbol(n, s)) != word[80*c + 10*(index % 8) +: 10]) begin
                                board.fail($sformatf("payload word %0d symbol %0d of instance %0d differs after descrambling",
                                                     q, index % 8, c), "rx");
                            end
                        end
                    end
                end
            end
        endfunction

        function void start_measure();
            measuring = 1'b1;
            measure_first_start = -1;
            measure_last_start = -1;
            measure_valid = 0;
            measure_valid_at_last = 0;
        endfunction
    endclass

endpackage
