// Model self-test
module fxo_model_tb;
    import fxo_model_pkg::*;

    int errors;
    int seed;
    fxo_tx_model tx_model;
    bus_t symbols;
    bus_t line;
    parity_t syndrome [0:CW_LANES-1];
    int rows_checked;
    bus_t word_value;

    // Run rounds 0 to 8 of markers with the last stream late by the given skew. With relock set, stream 0
    // sees bad markers in rounds 3 to 5. Returns the number of results that differ from the expected ones.
    function automatic int lock_scenario(int late_skew, bit relock, bit expect_aligned, int expect_failures,
                                         longint expect_interval);
        fxo_lock_model lock;
        marker_t bits;
        int failures;
        lock = new();
        lock.reset_core(0);
        lock.reset_until = 0;
        for (longint round = 0; round < 9; round++) begin
            for (longint cycle = 100 + round * INTERVAL_CYCLES; cycle < 100 + (round + 1) * INTERVAL_CYCLES; cycle++) begin
                for (int s = 0; s < LANES; s++) begin
                    if (cycle == 100 + round * INTERVAL_CYCLES + ((s == LANES - 1) ? late_skew : 10 * s)) begin
                        bits = lane_marker(s);
                        if (relock && s == 0 && round >= 3 && round <= 5) begin
                            bits[47:0] = ~bits[47:0];
                        end
                        lock.marker_arrival(s, cycle, bits, round, 0);
                    end
                end
                lock.end_cycle(cycle);
            end
        end
        failures = 0;
        if (lock.aligned != expect_aligned || lock.skew_error_count != expect_failures
            || (expect_aligned && lock.aligned_interval != expect_interval)
            || (expect_aligned && lock.skew[LANES - 1] != late_skew) || lock.ambiguous != 0) begin
            failures = 1;
        end
        $display("model self-test: skew %0d%0s: aligned %0d on interval %0d, %0d failed rounds, skew of stream %0d %0d%0s",
                 late_skew, relock ? " with a relock of stream 0" : "", lock.aligned, lock.aligned_interval,
                 lock.skew_error_count, LANES - 1, lock.skew[LANES - 1], failures ? " (not as expected)" : "");
        return failures;
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Check the tables and structures
        $display("model self-test: tables, code, scrambler, markers, dealing");
        errors = model_self_test(seed);
        $display("model self-test: %0d errors in the table checks", errors);

        // Build two frames from a counting payload and check every row
        $display("model self-test: two frames of rows through the syndromes");
        tx_model = new();
        rows_checked = 0;
        for (int cycle = 0; cycle < 2 * FRAME_INTERVALS * INTERVAL_CYCLES; cycle++) begin
            longint first_word;
            longint last_word;
            if (tx_model.cycle_words(first_word, last_word)) begin
                for (longint q = tx_model.seq_length; q <= last_word; q++) begin
                    for (int k = 0; k < BUS_BITS / 32; k++) begin
                        word_value[32*k +: 32] = 32'(q * 977 + k * 131 + seed);
                    end
                    tx_model.push_word(word_value, q == 100 || q == 100 + SOF_SPACING);
                end
            end
            if (!tx_model.in_marker()) begin
                if (tx_model.frame_cycle % ROW_CYCLES == 0) begin
                    for (int i = 0; i < CW_LANES; i++) begin
                        syndrome[i] = '0;
                    end
                end
                symbols = tx_model.cycle_symbols();
                for (int i = 0; i < CW_LANES; i++) begin
                    for (int s = 0; s < 8; s++) begin
                        syndrome[i] = rs_syndrome_symbol(syndrome[i], symbols[80*i + 10*s +: 10]);
                    end
                end

                // Check FAM and overhead of row 0
                if (tx_model.frame_cycle == 11) begin
                    if (symbols[80*(CW_LANES/2) + 10*6 +: 10] != 10'(CW_LANES/2)
                        || symbols[80*(CW_LANES/2) + 10*7 +: 10] != 10'h3FF - 10'(CW_LANES/2)) begin
                        errors++;
                    end
                end
                if (tx_model.frame_cycle == 16) begin
                    for (int i = 0; i < CW_LANES; i++) begin
                        bit [39:0] overhead;
                        for (int s = 0; s < 4; s++) begin
                            overhead[10*s +: 10] = symbols[80*i + 10*s +: 10] ^ scrambler_symbol(16, s);
                        end
                        if (overhead[9:0] != tx_model.frame || overhead[19:10] != i
                            || overhead[29] != (tx_model.frame == 1)
                            || (tx_model.frame == 1 && {overhead[22:20], overhead[39:30]} != 13'(100 + 2 * SOF_SPACING - FRAME_WORDS))) begin
                            errors++;
                            $display("model self-test: overhead of frame %0d instance %0d is %h", tx_model.frame, i, overhead);
                        end
                    end
                end

                if (tx_model.frame_cycle % ROW_CYCLES == ROW_CYCLES - 1) begin
                    for (int i = 0; i < CW_LANES; i++) begin
                        if (syndrome[i] != '0) begin
                            errors++;
                        end
                    end
                    rows_checked++;
                end
            end
            tx_model.advance();
        end
        $display("model self-test: %0d rows of %0d instances checked", rows_checked, CW_LANES);

        // Payload is recovered in order after descrambling
        begin
            fxo_tx_model again;
            longint q;
            int index;
            again = new();
            for (longint w = 0; w < FRAME_WORDS; w++) begin
                for (int k = 0; k < BUS_BITS / 32; k++) begin
                    word_value[32*k +: 32] = 32'(w * 977 + k * 131 + seed);
                end
                again.push_word(word_value, 1'b0);
            end
            for (int n = 0; n < FRAME_CYCLES; n++) begin
                again.interval_offset = MARKER_CYCLES;
                symbols = again.cycle_symbols();
                for (int s = 0; s < 8; s++) begin
                    if (symbol_kind(n, s, index) == KIND_PAYLOAD) begin
                        q = index / 8;
                        for (int k = 0; k < BUS_BITS / 32; k++) begin
                            word_value[32*k +: 32] = 32'(q * 977 + k * 131 + seed);
                        end
                        for (int i = 0; i < CW_LANES; i++) begin
                            if ((symbols[80*i + 10*s +: 10] ^ scrambler_symbol(n, s)) != word_value[80*i + 10*(index % 8) +: 10]) begin
                                errors++;
                            end
                        end
                    end
                end
                again.frame_cycle++;
            end
        end

        // Lock and alignment on synthetic marker arrivals. The late marker at 410
        // cycles opens a round of its own, so rounds 2 to 8 each fail twice.
        errors += lock_scenario(406, 0, 1, 0, 2);
        errors += lock_scenario(410, 0, 0, 14, -1);
        errors += lock_scenario(300, 1, 1, 1, 8);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("model self-test: %0d errors", errors);
        end
        $finish;
    end
endmodule
