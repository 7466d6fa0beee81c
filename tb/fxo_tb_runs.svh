// Runs of the FXO testbench

    task automatic wait_intervals(int count);
        wait_core(longint'(count) * INTERVAL_CYCLES);
    endtask

    // Wait until the mapper has used a given number of payload words
    task automatic wait_words(longint count);
        while (tx.model.seq_length < count) begin
            @(core_tick);
        end
    endtask

    // Throughput floor of 31.8 symbols per cycle at CW_LANES = 4, scaled to the size
    localparam real MIN_RATE = 31.8 * real'(CW_LANES) / 4.0;

    task automatic print_figures();
        real tx_rate;
        real rx_rate;
        tx_rate = 0.0;
        rx_rate = 0.0;
        if (tx.measure_last_start > tx.measure_first_start && tx.measure_first_start >= 0) begin
            tx_rate = real'(CYCLE_SYMBOLS) * real'(tx.measure_data_at_last) / real'(tx.measure_last_start - tx.measure_first_start);
            $display("workload: transmit %0d codeword cycles over %0d line cycles", tx.measure_data_at_last,
                     tx.measure_last_start - tx.measure_first_start);
        end
        if (rx.measure_last_start > rx.measure_first_start && rx.measure_first_start >= 0) begin
            rx_rate = real'(CYCLE_SYMBOLS) * real'(rx.measure_valid_at_last) / real'(rx.measure_last_start - rx.measure_first_start);
            $display("workload: receive %0d checked decoder cycles over %0d cycles", rx.measure_valid_at_last,
                     rx.measure_last_start - rx.measure_first_start);
        end
        $display("FIGURE tx_symbols_per_cycle %0.3f", tx_rate);
        $display("FIGURE rx_symbols_per_cycle %0.3f", rx_rate);
        $display("FIGURE rx_latency_cycles %0d", rx.latency_max);
        $display("FIGURE cycles %0d", core_cycle);
        if (tx_rate < MIN_RATE || rx_rate < MIN_RATE) begin
            board.fail($sformatf("throughput is below %0.1f symbols per cycle", MIN_RATE), "run");
        end
    endtask

    // Sustained full-rate traffic over whole marker intervals
    task automatic run_workload();
        channel_mixed();
        start_run();
        wait_aligned(9000, "workload");
        tx.start_measure();
        rx.start_measure();
        wait_intervals(5);
        wait_core(300);
        print_figures();
        check_status("workload");
    endtask

    // Every bit offset 0 to 19 on some stream, and below 16 streams every offset on every stream
    task automatic run_lock_offsets();
        int first_offset;
        int used_offsets [$];
        string where;
        for (int s = 0; s < LANES; s++) begin
            channel.source_position[s] = (3 * s + 1) % LANES;
            channel.set_delay(s, (29 * s) % 120, s);
        end
        start_run();
        where = $sformatf("offsets 0 to %0d", LANES - 1);
        wait_aligned(9000, where);
        wait_intervals(1);
        check_status(where);

        // Move every stream to the next offsets while the lanes are disabled
        first_offset = 0;
        while (first_offset + LANES < 20) begin
            first_offset = (first_offset + 2 * LANES <= 20) ? first_offset + LANES : 20 - LANES;
            rx.allow_disturbance = 1'b1;
            config_write(ADDR_RX_LANE_EN, 32'h0);
            for (int s = 0; s < LANES; s++) begin
                channel.set_delay(s, (29 * s) % 120, s + first_offset);
            end
            config_write(ADDR_RX_LANE_EN, LANE_BITS);
            rx.allow_disturbance = 1'b0;
            sticky_dont_care = STICKY_LOCK_LOST;
            where = $sformatf("offsets %0d to %0d", first_offset, first_offset + LANES - 1);
            wait_aligned(9000, where);
            wait_intervals(1);
            check_status(where);
            used_offsets.push_back(first_offset);
        end

        // Below 16 streams, give every stream the offsets that it has not had yet
        if (LANES < MARKER_LANES) begin
            for (int rotation = 1; rotation < 20; rotation++) begin
                bit used;
                used = 1'b0;
                foreach (used_offsets[k]) begin
                    used |= used_offsets[k] == rotation;
                end
                if (used) begin
                    continue;
                end
                rx.allow_disturbance = 1'b1;
                config_write(ADDR_RX_LANE_EN, 32'h0);
                for (int s = 0; s < LANES; s++) begin
                    channel.set_delay(s, (29 * s) % 120, (s + rotation) % 20);
                end
                config_write(ADDR_RX_LANE_EN, LANE_BITS);
                rx.allow_disturbance = 1'b0;
                wait_locked(3 * INTERVAL_CYCLES, $sformatf("offsets rotated by %0d", rotation));
                check_status($sformatf("offsets rotated by %0d", rotation));
            end
        end
    endtask

    // Wait until the lock model has every stream locked
    task automatic wait_locked(longint limit, string where);
        longint waited;
        waited = 0;
        while (lock.lock_mask() != '1 && waited < limit) begin
            @(core_tick);
            waited++;
        end
        if (lock.lock_mask() != '1) begin
            board.fail($sformatf("%s: the lock model has streams %b locked after %0d cycles", where, lock.lock_mask(),
                                 limit), "bench");
        end
    endtask

    // Overhead SOF offset, a misplaced otu_sof and a missing one
    task automatic run_sof();
        channel_mixed();
        framer_sof_enable = 1'b0;
        framer_extra_sof.push_back(100);
        framer_extra_sof.push_back(100 + SOF_SPACING);
        framer_extra_sof.push_back(9000);
        start_run();

        // Two marked words at the right distance
        wait_words(8000);
        wait_core(300);
        check_status("two marked words 7,648 apart");

        // A marked word at the wrong place
        wait_words(9300);
        wait_core(300);
        check_status("misplaced otu_sof");
        clear_sticky(STICKY_SOF_ERROR);
        check_status("SOF_ERROR cleared");

        // The expected word arrives without otu_sof
        wait_words(16648 + 300);
        wait_core(300);
        check_status("missing otu_sof");
        if (tx.frames_seen < 3) begin
            board.fail("the run ended before the overhead of frame 2", "run");
        end
    endtask

    // Fabric reset alone in mid-traffic, with accesses at its edges
    task automatic run_fabric_reset();
        int first;
        int second;
        int other;
        int during;
        int after_reset;
        bit [31:0] value;

        channel_mixed();
        start_run();
        wait_aligned(9000, "fabric reset");
        check_status("before fabric reset");

        // Write in the first cycle after the pin rises
        @(fabric_tick);
        fabric_pin_request = 1'b0;
        wait_fabric(6);
        fabric_pin_request = 1'b1;
        first = ahb_push(1'b1, 1'b1, ADDR_RX_MAP_LO, 32'h0123_4567);
        second = ahb_push(1'b1, 1'b1, ADDR_RX_MAP_HI, 32'h89AB_CDEF);
        ahb_wait(second);
        $display("fabric reset: write accepted at fabric cycle %0d (pin released at %0d), completed at %0d",
                 ahb_accept_cycle[first], fabric_release_cycle, ahb_done_cycle[first]);
        if (ahb_accept_cycle[first] != fabric_release_cycle + 1) begin
            board.fail("the write after the pin release was not taken in the first cycle", "run");
        end
        if (ahb_accept_cycle[second] != ahb_done_cycle[first]) begin
            board.fail("the second write was not taken in the first cycle after the internal reset ended", "run");
        end
        read_check(ADDR_RX_MAP_LO, "write in the first cycle after the pin rises");
        read_check(ADDR_RX_MAP_HI, "write in the first cycle after the internal reset ends");

        // Address phase taken during the reset while another slave completes
        @(fabric_tick);
        fabric_pin_request = 1'b0;
        wait_fabric(4);
        other = ahb_push(1'b0, 1'b0, 12'h3A0, 32'h0, 3);
        during = ahb_push(1'b1, 1'b1, ADDR_MARKER_CFG, 32'h4);
        while (!ahb_accept_cycle.exists(during)) begin
            @(fabric_tick);
        end
        if (rst_fabric_n) begin
            board.fail("the address phase was not taken during the reset", "run");
        end
        $display("fabric reset: address phase taken at fabric cycle %0d during the reset", ahb_accept_cycle[during]);
        wait_fabric(3);
        fabric_pin_request = 1'b1;
        ahb_wait(during);
        read_check(ADDR_MARKER_CFG, "write taken during the reset");
        apply_lock_config();

        // Access in the first cycle after the internal reset ends
        @(fabric_tick);
        fabric_pin_request = 1'b0;
        wait_fabric(6);
        fabric_pin_request = 1'b1;
        after_reset = ahb_push(1'b1, 1'b1, ADDR_RX_MAP_LO, 32'hCAFE_F00D, 0, 1'b1);
        ahb_wait(after_reset);
        $display("fabric reset: write accepted at fabric cycle %0d, pin released at %0d, ahb_hreadyout high from %0d",
                 ahb_accept_cycle[after_reset], fabric_release_cycle, hreadyout_rise_cycle);
        if (ahb_accept_cycle[after_reset] != hreadyout_rise_cycle + 1) begin
            board.fail("the write was not taken in the first cycle after the internal reset ended", "run");
        end
        read_check(ADDR_RX_MAP_LO, "write in the first cycle after the internal reset ends");
        apply_lock_config();

        // Every register holds its reset value or the write that landed
        for (int a = 0; a < 8; a++) begin
            read_check(12'(4 * a), "after three fabric resets");
        end
        if (rx.state != fxo_rx_checker::RX_RUN) begin
            board.fail("decoder streams stopped during the fabric resets", "run");
        end
        wait_intervals(1);
        check_status("after the fabric resets");
    endtask

    // Core reset alone in mid-traffic, then with receive lanes disabled
    task automatic run_core_reset();
        bit [31:0] value;
        int write_id;
        int read_id;
        int status_id;
        longint left_reset;

        channel_mixed();
        start_run();
        wait_core(4000);

        // Core reset in mid-traffic; status shows the core in reset
        @(core_tick);
        core_pin_request = 1'b0;
        wait_core(20);
        ahb_read(ADDR_STATUS, value);
        $display("core reset: STATUS reads %h during the reset", value);
        if ((value & STATUS_CORE_RESET) == 0) begin
            board.fail("STATUS.CORE_RESET is 0 during core reset", "run");
        end
        wait_core(40);
        wait_quiet(12, 200);
        core_pin_request = 1'b1;
        @(core_tick);

        // Register access in the first fabric cycle after the release
        write_id = ahb_push(1'b1, 1'b1, ADDR_RX_MAP_LO, 32'h1032_5476);
        read_id = ahb_push(1'b1, 1'b0, ADDR_RX_MAP_LO, 32'h0);
        ahb_wait(read_id);
        if (ahb_result[read_id] != 32'h1032_5476) begin
            board.fail("register write right after core reset did not land", "run");
        end

        // CORE_RESET still reads 1 within 16 core cycles of the core leaving reset
        left_reset = core_release_cycle + RESET_ENTER;
        status_id = ahb_push(1'b1, 1'b0, ADDR_STATUS, 32'h0);
        ahb_wait(status_id);
        $display("core reset: STATUS reads %h %0d core cycles after the core left reset", ahb_result[status_id],
                 core_cycle - left_reset);
        if (core_cycle - left_reset > 16) begin
            board.fail("the STATUS read came too late to judge CORE_RESET", "bench");
        end else if ((ahb_result[status_id] & STATUS_CORE_RESET) == 0) begin
            board.fail("STATUS.CORE_RESET is 0 within 16 core cycles of the core leaving reset", "run");
        end
        wait_core(200);
        ahb_read(ADDR_STATUS, value);
        if ((value & STATUS_CORE_RESET) != 0) begin
            board.fail("STATUS.CORE_RESET is still 1 after the core reset", "run");
        end
        wait_aligned(12000, "after core reset");
        wait_intervals(1);
        check_status("after core reset");

        // Core reset with receive lanes disabled, then enable them
        rx.allow_disturbance = 1'b1;
        config_write(ADDR_RX_LANE_EN, 32'h5A5A & LANE_BITS);
        rx.allow_disturbance = 1'b0;
        core_reset(60);
        wait_intervals(2);
        check_status("lanes disabled through core reset");
        config_write(ADDR_RX_LANE_EN, LANE_BITS);
        wait_aligned(9000, "lanes enabled after core reset");
        wait_intervals(1);
        check_status("lanes enabled after core reset");
    endtask

    // Wait until otu_ready falls again, as it does once the FIFO is full
    task automatic wait_ready_fall(longint limit, string where);
        longint falls;
        longint waited;
        falls = ready_falls;
        waited = 0;
        while (ready_falls == falls && waited < limit) begin
            @(core_tick);
            waited++;
        end
        if (ready_falls == falls) begin
            board.fail($sformatf("%s: otu_ready did not fall within %0d cycles", where, limit), "run");
        end else begin
            $display("%s: otu_ready falls at cycle %0d, %0d words after the core reset", where, core_cycle,
                     fifo_accepted);
        end
    endtask

    // A 100-cycle framer stall in the middle of a frame
    task automatic run_stall();
        longint fills_before;
        channel_mixed();
        framer_sof_enable = 1'b0;
        fifo_threshold_expected = 1'b1;
        start_run();
        wait_aligned(9000, "stall");
        wait_core(500);
        fills_before = tx.fill_words;
        $display("stall: framer stops for 100 cycles at cycle %0d, frame %0d cycle %0d", core_cycle, tx.model.frame,
                 tx.model.frame_cycle);
        framer_stall = 100;
        wait_core(700);
        $display("stall: %0d fill words", tx.fill_words - fills_before);
        if (tx.fill_words == fills_before) begin
            board.fail("the stall produced no fill word", "run");
        end
        wait_ready_fall(2000, "stall: FIFO full again");
        wait_intervals(1);
        check_status("after the stall");
        clear_sticky(STICKY_UNDERRUN);
        check_status("UNDERRUN cleared");
    endtask

    // Framer held at the FIFO threshold, then short and long stalls and the refill
    task automatic run_backpressure();
        longint falls_before;
        longint fills_before;
        channel_mixed();
        framer_sof_enable = 1'b0;
        fifo_threshold_expected = 1'b1;
        start_run();

        // Offer every cycle until the FIFO first closes
        wait_ready_fall(4000, "backpressure: FIFO first full");

        // Hold the FIFO at the threshold for a whole frame, which takes in the
        // frame start and its 32 cycles of alignment marker and overhead
        falls_before = ready_falls;
        fills_before = tx.fill_words;
        wait_intervals(4);
        $display("backpressure: otu_ready fell %0d times in four intervals at the threshold", ready_falls - falls_before);
        if (ready_falls - falls_before < 10) begin
            board.fail("otu_ready fell fewer than 10 times while the FIFO was held full", "run");
        end
        if (tx.fill_words != fills_before) begin
            board.fail("fill words were sent while the FIFO was held full", "run");
        end

        // Stalls of 1 to 4 cycles at the threshold
        for (int length = 1; length <= 4; length++) begin
            framer_stall = length;
            wait_core(37);
        end
        if (tx.fill_words != fills_before) begin
            board.fail("fill words were sent after short stalls at the threshold", "run");
        end

        // A stall that empties the FIFO, then the refill
        $display("backpressure: framer stops for 90 cycles at cycle %0d, frame %0d cycle %0d", core_cycle,
                 tx.model.frame, tx.model.frame_cycle);
        framer_stall = 90;
        wait_core(90);
        wait_ready_fall(2000, "backpressure: FIFO full again");
        wait_core(200);
        $display("backpressure: %0d fill words", tx.fill_words - fills_before);
        if (tx.fill_words == fills_before) begin
            board.fail("the 90-cycle stall produced no fill word", "run");
        end
        wait_aligned(9000, "backpressure");
        check_status("after the backpressure stalls");
        clear_sticky(STICKY_UNDERRUN);
        check_status("UNDERRUN cleared");
    endtask

    // Resets in the middle of configuration and status handshakes
    task automatic run_handshake_reset();
        int delays_fabric [5] = '{1, 2, 3, 5, 8};
        int delays_core [3] = '{2, 6, 15};
        channel_mixed();
        channel.lane_routed = 1'b1;
        for (int s = 0; s < LANES; s++) begin
            channel.routed_lane[s] = channel.source_position[s];
        end
        start_run();
        wait_core(3000);

        foreach (delays_fabric[k]) begin
            map_t map;
            map = permuted_map(k + 1);
            wait_core(400);
            $display("handshake: fabric reset %0d fabric cycles after a lane-map write", delays_fabric[k]);
            ahb_write(ADDR_TX_MAP_LO, map_low(map));
            ahb_write(ADDR_TX_MAP_HI, map_high(map));
            wait_fabric(delays_fabric[k]);
            fabric_reset(5);
            wait_intervals(1);
            check_status($sformatf("fabric reset %0d cycles after a write", delays_fabric[k]), 1'b0);
        end

        foreach (delays_core[k]) begin
            map_t map;
            map = permuted_map(k + 7);
            wait_core(400);
            $display("handshake: core reset %0d core cycles after a lane-map write", delays_core[k]);
            ahb_write(ADDR_TX_MAP_LO, map_low(map));
            ahb_write(ADDR_TX_MAP_HI, map_high(map));
            wait_core(delays_core[k]);
            core_reset(40);
            wait_intervals(1);
        end
        wait_intervals(1);
        check_status("after the core resets");
    endtask

    // A lane map that moves every field
    function automatic map_t permuted_map(int variant);
        map_t map;
        for (int j = 0; j < LANES; j++) begin
            map[4*j +: 4] = 4'((j * (2 * variant + 1) + variant) % LANES);
        end
        return map;
    endfunction

    // Skew of 410 cycles fails every round, 406 aligns
    task automatic run_skew();
        for (int s = 0; s < LANES; s++) begin
            channel.source_position[s] = (7 * s + 2) % LANES;
            channel.set_delay(s, (s == LANES - 1) ? 410 : 20 * s, 7);
        end
        start_run();
        wait_intervals(4);
        check_status("skew 410");
        if (lock.skew_error_count < 2) begin
            board.fail("fewer than two failed rounds at 410 cycles of skew", "run");
        end
        wait_intervals(1);
        check_status("skew 410, one round later");
        clear_sticky(STICKY_SKEW_ERROR);
        wait_quiet(0, 200);
        check_status("SKEW_ERROR cleared");

        // Bring the late stream to 406 cycles
        config_write(ADDR_RX_LANE_EN, LANE_BITS >> 1);
        channel.set_delay(LANES - 1, 406, 7);
        config_write(ADDR_RX_LANE_EN, LANE_BITS);
        wait_aligned(9000, "skew 406");
        wait_intervals(1);
        check_status("skew 406");

        // Below 16 streams, every stream but one buffers the full 406 cycles,
        // with the last stream late and then the first
        if (LANES < MARKER_LANES) begin
            sticky_dont_care = STICKY_LOCK_LOST;
            for (int late = LANES - 1; late >= 0; late -= LANES - 1) begin
                rx.allow_disturbance = 1'b1;
                config_write(ADDR_RX_LANE_EN, 32'h0);
                for (int s = 0; s < LANES; s++) begin
                    channel.set_delay(s, (s == late) ? 406 : 0, 7);
                end
                config_write(ADDR_RX_LANE_EN, LANE_BITS);
                rx.allow_disturbance = 1'b0;
                wait_aligned(9000, $sformatf("skew 406 on every stream but %0d", late));
                wait_intervals(1);
                check_status($sformatf("skew 406 on every stream but %0d", late));
            end
        end
    endtask

    // Flip one bit in each of the first nibbles of the common pattern, spread over the 12
    function automatic marker_t pattern_damage(int nibbles);
        marker_t mask;
        mask = '0;
        for (int k = 0; k < nibbles; k++) begin
            mask[4 * ((5 * k) % 12) + k % 4] = 1'b1;
        end
        return mask;
    endfunction

    // Random bit errors, single bad markers, then a relock of the leading lane
    task automatic run_line_errors();
        int damaged [5];
        longint first_interval;
        marker_t pattern_nibbles;
        int leading;

        // Pick five streams other than the leading one
        if (LANES > 11) begin
            damaged = '{3, 5, 7, 9, 11};
        end else begin
            damaged = '{1, 2, 3, 5, 7};
        end

        channel_mixed();
        start_run();
        wait_aligned(9000, "line errors");
        channel.set_error_rate(2.0e-4);
        $display("line errors: bit error rate 2e-4 from cycle %0d", core_cycle);

        // Single damaged markers, good and bad by the rules
        first_interval = tx.interval_global + 2;
        channel.damage_marker(damaged[0], first_interval, pattern_damage(4));
        channel.damage_marker(damaged[1], first_interval, pattern_damage(3));
        channel.damage_marker(damaged[2], first_interval, {56'd0, 16'hFFFF, 48'd0});
        channel.damage_marker(damaged[3], first_interval + 1, {64'd0, 8'hFF, 48'd0});
        channel.damage_marker(damaged[4], first_interval + 1, {56'd0, 8'h01, 8'h00, 48'd0} | pattern_damage(3));
        wait_intervals(3);
        check_status("random errors and single bad markers");
        $display("line errors: %0d bit errors touched %0d symbols so far", channel.errors_injected,
                 channel.error_symbols);

        // Three bad markers in a row on the leading stream
        leading = 0;
        for (int s = 1; s < LANES; s++) begin
            if (channel.delay_bits[s] < channel.delay_bits[leading]) begin
                leading = s;
            end
        end
        pattern_nibbles = pattern_damage(6);
        first_interval = tx.interval_global + 2;
        for (int k = 0; k < 3; k++) begin
            channel.damage_marker(leading, first_interval + k, pattern_nibbles);
        end
        $display("line errors: stream %0d loses lock on intervals %0d to %0d", leading, first_interval,
                 first_interval + 2);
        wait_intervals(5);
        wait_aligned(9000, "relock of the leading lane");
        wait_intervals(1);
        check_status("relock of the leading lane");
        clear_sticky(5'h1F);
        check_status("sticky bits cleared");
        $display("line errors: %0d bit errors touched %0d symbols", channel.errors_injected, channel.error_symbols);

        // Clean markers are good with no allowance at all
        channel.set_error_rate(0.0);
        config_write(ADDR_MARKER_CFG, 32'h0);
        $display("line errors: no errors and no nibble allowance from cycle %0d", core_cycle);
        wait_intervals(4);
        check_status("clean markers with no allowance");
        if (LANES < MARKER_LANES) begin
            run_lane_beyond_size(LANES - 1);
        end
    endtask

    // Below 16 lanes: a stream locked on a lane number beyond the size keeps
    // alignment from being armed until it locks on its own lane again
    task automatic run_lane_beyond_size(int stream);
        int lane;
        int beyond;
        marker_t mask;
        longint first_interval;

        // Turn the lane and complement bytes of the stream's markers into another lane's
        lane = lock.lane_id[stream];
        beyond = lane + LANES;
        mask = '0;
        mask[55:48] = 8'(lane ^ beyond);
        mask[63:56] = 8'(lane ^ beyond);
        mask[119:112] = 8'(lane ^ beyond);
        first_interval = tx.interval_global + 2;
        for (int k = 0; k < 7; k++) begin
            channel.damage_marker(stream, first_interval + k, mask);
        end
        $display("line errors: stream %0d carries markers of lane %0d on intervals %0d to %0d", stream, beyond,
                 first_interval, first_interval + 6);
        wait_intervals(8);
        if (lock.lane_id[stream] != beyond || !lock.is_locked(stream) || lock.aligned) begin
            board.fail($sformatf("stream %0d is not locked on lane %0d alone", stream, beyond), "bench");
        end
        check_status($sformatf("stream %0d locked on lane %0d", stream, beyond));
        clear_sticky(5'h1F);

        // Its own markers return, and it loses lock and relocks while the lanes
        // are not aligned, which must not set ALIGN_LOST
        wait_intervals(5);
        wait_aligned(9000, "relock after the lane beyond the size");
        wait_intervals(1);
        check_status("relock after the lane beyond the size");
    endtask

    // Transmit lane map and receive override map against traffic
    task automatic run_lane_maps();
        map_t map;
        map_t true_map;
        map_t swapped;
        channel_mixed();
        channel.lane_routed = 1'b1;
        for (int s = 0; s < LANES; s++) begin
            channel.routed_lane[s] = (s + 5) % LANES;
        end
        start_run();
        wait_aligned(9000, "lane maps");

        // Transmit lane map
        map = permuted_map(3);
        $display("lane maps: transmit map %h", map);
        config_write(ADDR_TX_MAP_LO, map_low(map));
        config_write(ADDR_TX_MAP_HI, map_high(map));
        wait_intervals(1);

        // Receive override with the slots swapped, then with the true map
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < LANES; s++) begin
                if (channel.routed_lane[s] == l) begin
                    true_map[4*l +: 4] = 4'(s);
                end
            end
        end
        swapped = (true_map << (2 * LANES)) | (true_map >> (2 * LANES));
        $display("lane maps: receive override map %h (true map %h)", swapped, true_map);
        config_write(ADDR_RX_MAP_LO, map_low(swapped));
        config_write(ADDR_RX_MAP_HI, map_high(swapped));
        config_write(ADDR_CTRL, 32'h1);
        wait_intervals(1);
        config_write(ADDR_RX_MAP_LO, map_low(true_map));
        config_write(ADDR_RX_MAP_HI, map_high(true_map));
        wait_intervals(1);
        config_write(ADDR_CTRL, 32'h0);
        wait_intervals(1);

        // A map that sends one lane twice for one interval
        map = DEFAULT_MAP;
        map[4*5 +: 4] = 4'd2;
        $display("lane maps: lane 2 sent twice, lane 5 not at all");
        config_write(ADDR_TX_MAP_LO, map_low(map));
        wait_intervals(1);
        config_write(ADDR_TX_MAP_LO, map_low(DEFAULT_MAP));
        config_write(ADDR_TX_MAP_HI, map_high(DEFAULT_MAP));
        wait_intervals(1);
        if (LANES < MARKER_LANES) begin
            run_missing_lanes(true_map);
        end
        check_status("lane maps");

        // Every slot and stream pair of the override map, one rotation per interval
        config_write(ADDR_CTRL, 32'h1);
        for (int rotation = 0; rotation < LANES; rotation++) begin
            for (int l = 0; l < LANES; l++) begin
                map[4*l +: 4] = 4'((l + rotation) % LANES);
            end
            $display("lane maps: receive override map %h", map);
            config_write(ADDR_RX_MAP_LO, map_low(map));
            config_write(ADDR_RX_MAP_HI, map_high(map));
            wait_intervals(1);
        end
        wait_intervals(1);
        $display("lane maps: %0d of %0d override slot and stream pairs carried a whole interval",
                 $countones(rx.override_pairs), LANES * LANES);
        if (rx.override_pairs != '1) begin
            board.fail("some override slot and stream pairs never carried a whole interval", "run");
        end
        config_write(ADDR_CTRL, 32'h0);
        wait_intervals(1);
        check_status("override rotations");
    endtask

    // Below 16 lanes: a transmit position that names a missing lane, and an
    // override slot that names a missing stream, for one interval each
    task automatic run_missing_lanes(map_t true_map);
        map_t map;
        int stream;

        // Let the stream of lane 5 take position 5 while lane 5 is not sent
        map = DEFAULT_MAP;
        map[4*5 +: 4] = 4'(LANES + 2);
        for (int s = 0; s < LANES; s++) begin
            if (channel.routed_lane[s] == 5) begin
                stream = s;
            end
        end
        channel.source_position[stream] = 5;
        $display("lane maps: position 5 names lane %0d, which stream %0d takes", LANES + 2, stream);
        config_write(ADDR_TX_MAP_LO, map_low(map));
        wait_intervals(1);
        config_write(ADDR_TX_MAP_LO, map_low(DEFAULT_MAP));
        wait_intervals(1);

        // Override slot 3 with a stream that does not exist
        map = true_map;
        map[4*3 +: 4] = 4'(LANES + 4);
        $display("lane maps: receive override map %h, slot 3 from stream %0d", map, LANES + 4);
        config_write(ADDR_RX_MAP_LO, map_low(map));
        config_write(ADDR_CTRL, 32'h1);
        wait_intervals(1);
        config_write(ADDR_CTRL, 32'h0);
        wait_intervals(1);
    endtask

    // Reset values, read and write, W1C, unmapped addresses and CFG_PENDING
    task automatic run_registers();
        bit [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_LOCK, ADDR_LANE_ID_LO, ADDR_LANE_ID_HI,
                                    ADDR_UNDERRUN_COUNT, ADDR_SKEW_ERR_COUNT, ADDR_BAD_MARKER_CNT};
        bit [11:0] read_write [] = '{ADDR_CTRL, ADDR_RX_LANE_EN, ADDR_MARKER_CFG, ADDR_TX_MAP_LO, ADDR_TX_MAP_HI,
                                     ADDR_RX_MAP_LO, ADDR_RX_MAP_HI};
        bit [11:0] unmapped [] = '{12'h080, 12'h084, 12'h0C0, 12'h100, 12'h7FC, 12'hFFC};
        bit [11:0] high_maps [] = '{ADDR_TX_MAP_HI, ADDR_RX_MAP_HI};
        bit [31:0] patterns [] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000};
        bit [31:0] value;
        bit [31:0] previous [int];
        int polls;

        channel_mixed();
        start_run();

        // Reset values
        for (int a = 0; a < 8; a++) begin
            read_check(12'(4 * a), "reset value");
        end
        ahb_read(ADDR_STICKY, value);
        if (value[4:0] != 5'd0) begin
            board.fail($sformatf("STICKY reads %h after reset", value), "run");
        end
        for (int a = 10; a < 32; a++) begin
            ahb_read(12'(4 * a), value);
            if (value != 32'h0) begin
                board.fail($sformatf("register %h reads %h after reset, expected 0", 4 * a, value), "run");
            end
        end

        // Read and write; lanes stay disabled while the maps move
        rx.allow_disturbance = 1'b1;
        config_write(ADDR_RX_LANE_EN, 32'h0);
        foreach (read_write[k]) begin
            foreach (patterns[p]) begin
                int id;
                bit [11:0] addr;
                addr = read_write[k] | 12'(p % 4);
                id = ahb_push(1'b1, 1'b1, addr, patterns[p], 0, 1'b0, 3'(p));
                ahb_wait(id);
                read_check(read_write[k], $sformatf("write of %h with byte offset %0d", patterns[p], p % 4));
            end
        end
        ahb_write(ADDR_CTRL, 32'h0);
        ahb_write(ADDR_RX_LANE_EN, 32'h0);
        ahb_write(ADDR_MARKER_CFG, 32'h3);
        ahb_write(ADDR_TX_MAP_LO, map_low(DEFAULT_MAP));
        ahb_write(ADDR_TX_MAP_HI, map_high(DEFAULT_MAP));
        ahb_write(ADDR_RX_MAP_LO, map_low(DEFAULT_MAP));
        ahb_write(ADDR_RX_MAP_HI, map_high(DEFAULT_MAP));

        // Writes to read-only and unmapped addresses change nothing
        foreach (read_only[k]) begin
            ahb_read(read_only[k], value);
            previous[k] = value;
            ahb_write(read_only[k], ~value);
            ahb_read(read_only[k], value);
            if (read_only[k] != ADDR_STATUS && value != previous[k]) begin
                board.fail($sformatf("write to read-only register %h changed it from %h to %h", read_only[k],
                                     previous[k], value), "run");
            end
        end
        foreach (unmapped[k]) begin
            ahb_write(unmapped[k], 32'hFFFF_FFFF);
            ahb_read(unmapped[k], value);
            if (value != 32'h0) begin
                board.fail($sformatf("unmapped address %h reads %h", unmapped[k], value), "run");
            end
        end
        for (int a = 1; a < 8; a++) begin
            read_check(12'(4 * a), "after writes to other addresses");
        end

        // The SKEW registers of missing streams read as zero and ignore writes
        for (int s = LANES; s < MARKER_LANES; s++) begin
            ahb_write(ADDR_SKEW + 12'(4 * s), 32'hFFFF_FFFF);
            read_check(ADDR_SKEW + 12'(4 * s), "write to the SKEW register of a missing stream");
        end

        // CFG_PENDING from a write until the core applies it
        ahb_write(ADDR_TX_MAP_LO, map_low(DEFAULT_MAP));
        ahb_read(ADDR_STATUS, value);
        if (!value[1]) begin
            board.fail("CFG_PENDING is 0 right after a configuration write", "run");
        end
        polls = 0;
        while (value[1] && polls < 40) begin
            ahb_read(ADDR_STATUS, value);
            polls++;
        end
        $display("registers: CFG_PENDING clears after %0d status reads", polls);
        if (value[1]) begin
            board.fail("CFG_PENDING never clears", "run");
        end

        // Below 16 lanes the high map registers hold no field, but a write to
        // either is still a configuration write
        if (LANES < MARKER_LANES) begin
            foreach (high_maps[k]) begin
                ahb_write(high_maps[k], 32'hFFFF_FFFF);
                ahb_read(ADDR_STATUS, value);
                if (!value[1]) begin
                    board.fail($sformatf("CFG_PENDING is 0 right after a write to %h", high_maps[k]), "run");
                end
                polls = 0;
                while (value[1] && polls < 40) begin
                    ahb_read(ADDR_STATUS, value);
                    polls++;
                end
                $display("registers: CFG_PENDING clears %0d status reads after a write to %h", polls, high_maps[k]);
                if (value[1]) begin
                    board.fail($sformatf("CFG_PENDING never clears after a write to %h", high_maps[k]), "run");
                end
                read_check(high_maps[k], "write to a map register without fields");
            end
        end

        // A write while a snapshot is in flight reads back at once
        ahb_write(ADDR_RX_MAP_LO, 32'h1111_2222);
        ahb_write(ADDR_RX_MAP_LO, 32'h3333_4444);
        read_check(ADDR_RX_MAP_LO, "second write during a snapshot");
        ahb_read(ADDR_STATUS, value);
        if (!value[1]) begin
            board.fail("CFG_PENDING is 0 while a later write waits for its snapshot", "run");
        end
        config_write(ADDR_RX_MAP_LO, map_low(DEFAULT_MAP), 1'b0);
        config_write(ADDR_RX_LANE_EN, LANE_BITS);
        rx.allow_disturbance = 1'b0;

        // Sticky bits: underrun and SOF error, cleared one at a time
        wait_core(1500);
        framer_stall = 100;
        framer_extra_sof.push_back(framer_count + 500);
        wait_core(1200);
        check_status("underrun and SOF error");
        clear_sticky(5'h0);
        check_status("write of zero to STICKY");
        clear_sticky(STICKY_UNDERRUN);
        check_status("UNDERRUN cleared");
        clear_sticky(STICKY_SOF_ERROR);
        check_status("SOF_ERROR cleared");

        // CFG_PENDING after a fabric reset
        fabric_reset(5);
        ahb_read(ADDR_STATUS, value);
        $display("registers: STATUS reads %h right after a fabric reset", value);
        if (!value[1]) begin
            board.fail("CFG_PENDING is 0 right after a fabric reset", "run");
        end
        check_status("after a fabric reset");
    endtask
