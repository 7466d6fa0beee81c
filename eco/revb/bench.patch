diff -ru a/model/fxo_model_pkg.sv b/model/fxo_model_pkg.sv
--- a/model/fxo_model_pkg.sv
+++ b/model/fxo_model_pkg.sv
@@ -547,6 +547,15 @@
         int           bad_run [0:LANES-1];
         bit           enabled [0:LANES-1];
         int           allow;
+        int           loss;
+
+        // A snapshot whose edge falls among the markers of a window: either value may judge them
+        bit           split_armed;
+        int           split_loss;
+        longint       split_from;
+        longint       split_to;
+        bit           split_open [0:LANES-1];
+        longint       split_cycle [0:LANES-1];
 
         align_state_t align_state;
         longint       armed_cycle;
@@ -583,6 +592,8 @@
                 enabled[s] = 1'b1;
             end
             allow = 3;
+            loss = 3;
+            split_armed = 1'b0;
             align_epoch = 0;
             reset_until = 64'h7FFF_FFFF_FFFF_FFFF;
             verbose = 1'b0;
@@ -597,6 +608,7 @@
                 lock_state[s] = LOCK_SEARCH;
                 lane_id[s] = 0;
                 bad_run[s] = 0;
+                split_open[s] = 1'b0;
                 skew[s] = 0;
                 slot_stream[s] = s;
             end
@@ -616,6 +628,47 @@
             align_lost_event = 1'b0;
         endfunction
 
+        // Bad markers in a row that lose lock; a LOSS of 0 acts as 1
+        function int loss_limit(int value);
+            return (value == 0) ? 1 : value;
+        endfunction
+
+        // A bad marker of a locked stream extends its run, which may end the lock
+        function void bad_marker(int s, longint cycle);
+            bad_marker_count++;
+            bad_run[s]++;
+            if (split_armed && cycle >= split_from && cycle <= split_to && bad_run[s] < loss_limit(loss)
+                && bad_run[s] >= loss_limit(split_loss)) begin
+                // Only the other value loses lock here, so the bench settles it from the lock status
+                split_open[s] = 1'b1;
+                split_cycle[s] = cycle;
+                return;
+            end
+            if (bad_run[s] >= loss_limit(loss)) begin
+                $display("lock model: stream %0d loses lock at cycle %0d", s, cycle);
+                end_lock(s, cycle);
+            end
+        endfunction
+
+        function void end_lock(int s, longint cycle);
+            lock_state[s] = LOCK_SEARCH;
+            bad_run[s] = 0;
+            lock_lost_event = 1'b1;
+            lose_alignment(cycle);
+        endfunction
+
+        // Settle an open marker: taken with the other value, it ended the lock
+        function void settle_split(int s, bit lost);
+            if (!split_open[s]) begin
+                return;
+            end
+            split_open[s] = 1'b0;
+            if (lost && lock_state[s] == LOCK_LOCKED) begin
+                $display("lock model: stream %0d lost lock at cycle %0d with the new LOSS", s, split_cycle[s]);
+                end_lock(s, split_cycle[s]);
+            end
+        endfunction
+
         function bit is_locked(int s);
             return enabled[s] && lock_state[s] == LOCK_LOCKED;
         endfunction
@@ -645,6 +698,7 @@
             enabled[s] = value;
             lock_state[s] = LOCK_SEARCH;
             bad_run[s] = 0;
+            split_open[s] = 1'b0;
             if (!value) begin
                 lose_alignment(cycle);
             end
@@ -726,15 +780,7 @@
                         if (marker_is_good(bits, lane_id[s], allow)) begin
                             bad_run[s] = 0;
                         end else begin
-                            bad_marker_count++;
-                            bad_run[s]++;
-                            if (bad_run[s] == 3) begin
-                                $display("lock model: stream %0d loses lock at cycle %0d", s, cycle);
-                                lock_state[s] = LOCK_SEARCH;
-                                bad_run[s] = 0;
-                                lock_lost_event = 1'b1;
-                                lose_alignment(cycle);
-                            end
+                            bad_marker(s, cycle);
                         end
                     end
                 end
@@ -752,14 +798,7 @@
             if (lock_state[s] == LOCK_LOCKED && enabled[s] && cycle > expected_arrival[s]) begin
                 // a locked stream whose marker place passed without a marker sees a bad marker
                 expected_arrival[s] = expected_arrival[s] + INTERVAL_CYCLES;
-                bad_marker_count++;
-                bad_run[s]++;
-                if (bad_run[s] == 3) begin
-                    lock_state[s] = LOCK_SEARCH;
-                    bad_run[s] = 0;
-                    lock_lost_event = 1'b1;
-                    lose_alignment(cycle);
-                end
+                bad_marker(s, cycle);
             end
         endfunction
 
diff -ru a/tb/fxo_tb.sv b/tb/fxo_tb.sv
--- a/tb/fxo_tb.sv
+++ b/tb/fxo_tb.sv
@@ -251,7 +251,7 @@
     function automatic void reset_register_model();
         reg_ctrl       = 32'h0;
         reg_rx_lane_en = LANE_BITS;
-        reg_marker_cfg = 32'h3;
+        reg_marker_cfg = 32'h33;
         reg_tx_map_lo  = map_low(DEFAULT_MAP);
         reg_tx_map_hi  = map_high(DEFAULT_MAP);
         reg_rx_map_lo  = map_low(DEFAULT_MAP);
@@ -263,6 +263,7 @@
         value.rx_map_override = reg_ctrl[0];
         value.rx_lane_enable  = reg_rx_lane_en[LANES-1:0];
         value.marker_allow    = reg_marker_cfg[3:0];
+        value.marker_loss     = reg_marker_cfg[7:4];
         value.tx_map          = map_t'({reg_tx_map_hi, reg_tx_map_lo});
         value.rx_map          = map_t'({reg_rx_map_hi, reg_rx_map_lo});
         value.cycle           = core_cycle;
@@ -278,7 +279,7 @@
         case ({addr[11:2], 2'b00})
             ADDR_CTRL:       reg_ctrl       = data & 32'h1;
             ADDR_RX_LANE_EN: reg_rx_lane_en = data & LANE_BITS;
-            ADDR_MARKER_CFG: reg_marker_cfg = data & 32'hF;
+            ADDR_MARKER_CFG: reg_marker_cfg = data & 32'hFF;
             ADDR_TX_MAP_LO:  reg_tx_map_lo  = data;
             ADDR_TX_MAP_HI:  reg_tx_map_hi  = data & MAP_HIGH_BITS;
             ADDR_RX_MAP_LO:  reg_rx_map_lo  = data;
@@ -302,7 +303,7 @@
             ADDR_ID:         value = ID_VALUE;
             ADDR_CTRL:       begin value = reg_ctrl;       mask = 32'h1;    end
             ADDR_RX_LANE_EN: begin value = reg_rx_lane_en; mask = missing_fields ? 32'hFFFF_FFFF : 32'hFFFF; end
-            ADDR_MARKER_CFG: begin value = reg_marker_cfg; mask = 32'hF;    end
+            ADDR_MARKER_CFG: begin value = reg_marker_cfg; mask = 32'hFF;   end
             ADDR_TX_MAP_LO:  value = reg_tx_map_lo;
             ADDR_TX_MAP_HI:  value = reg_tx_map_hi;
             ADDR_RX_MAP_LO:  value = reg_rx_map_lo;
@@ -422,6 +423,7 @@
 
 `ifdef FXO_TB_FIFO_MONITOR
         check_fifo_count(ready);
+        probe_lock_edges();
 `endif
 
         // Offer the next framer word; junk while ready is low
@@ -564,6 +566,71 @@
     endfunction
 `endif
 
+`ifdef FXO_TB_FIFO_MONITOR
+    // The lock units' LOSS input and bad-marker events, to place a snapshot
+    // against the decisions. Like the FIFO monitor, these names exist only in the RTL.
+    logic [3:0]       probe_loss;
+    logic [LANES-1:0] probe_bad_events;
+    logic [LANES-1:0] probe_lock;
+    bit [LANES-1:0]   probe_lock_before;
+    longint           probe_lock_fall [0:LANES-1];
+    bit [3:0]         probe_loss_before;
+    longint           probe_loss_edge;
+    longint           probe_bad_edge [0:LANES-1];
+
+    assign probe_loss = dut.u_rx.marker_loss;
+    assign probe_bad_events = dut.u_rx.bad_marker_event;
+    assign probe_lock = dut.u_rx.lock;
+
+    // Note the core edge at which LOSS changes, and each stream's latest bad-marker event and loss of lock
+    function automatic void probe_lock_edges();
+        if (probe_loss !== probe_loss_before) begin
+            probe_loss_before = probe_loss;
+            probe_loss_edge = core_cycle;
+        end
+        for (int s = 0; s < LANES; s++) begin
+            if (probe_bad_events[s] === 1'b1) begin
+                probe_bad_edge[s] = core_cycle;
+            end
+            if (probe_lock_before[s] && probe_lock[s] === 1'b0) begin
+                probe_lock_fall[s] = core_cycle;
+            end
+            probe_lock_before[s] = probe_lock[s] === 1'b1;
+        end
+    endfunction
+
+    // A stream keeps lock exactly when its marker was judged on or before the
+    // apply edge. The edge of the judgement is the one at which the bad-marker
+    // event appears, and a stream that loses lock must lose it on that edge.
+    function automatic void check_snapshot_probe(bit [LANES-1:0] kept, int step);
+        int on_edge;
+        int after_edge;
+        on_edge = -1;
+        after_edge = -1;
+        for (int s = 0; s < LANES; s++) begin
+            if (kept[s] != (probe_bad_edge[s] <= probe_loss_edge)) begin
+                board.fail($sformatf("snapshot probe: stream %0d judged at edge %0d, LOSS applied at edge %0d, but it %0s lock",
+                                     s, probe_bad_edge[s], probe_loss_edge, kept[s] ? "kept" : "lost"), "run");
+            end
+            if (!kept[s] && probe_lock_fall[s] != probe_bad_edge[s]) begin
+                board.fail($sformatf("snapshot probe: stream %0d lost lock at edge %0d, but its bad-marker event came at edge %0d",
+                                     s, probe_lock_fall[s], probe_bad_edge[s]), "run");
+            end
+            if (probe_bad_edge[s] == probe_loss_edge) begin
+                on_edge = s;
+            end
+            if (probe_bad_edge[s] == probe_loss_edge + 1) begin
+                after_edge = s;
+            end
+        end
+        $display("snapshot probe: LOSS applied at edge %0d, stream %0d judged on that edge, stream %0d on the next, judged from edge %0d to %0d",
+                 probe_loss_edge, on_edge, after_edge, probe_bad_edge[0], probe_bad_edge[LANES - 1]);
+        if (step == 1 && (on_edge < 0 || after_edge < 0)) begin
+            board.fail("snapshot probe: the fine sweep has no decision on the apply edge and the next", "bench");
+        end
+    endfunction
+`endif
+
     function automatic bit in_core_reset_window();
         if (!rst_core_n) begin
             return core_cycle >= core_assert_cycle + RESET_ENTER;
@@ -595,6 +662,7 @@
             lock.set_enable(s, reg_rx_lane_en[s], core_cycle);
         end
         lock.allow = int'(reg_marker_cfg[3:0]);
+        lock.loss = int'(reg_marker_cfg[7:4]);
     endfunction
 
     // Fabric clock: AHB-Lite master and bus monitor
@@ -1144,10 +1212,18 @@
 
     initial begin
         longint limit_ns;
+        string run_name;
         // The variant's lock_offsets run takes 20 lock rounds, so its default is longer
         if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
             limit_ns = (LANES < MARKER_LANES) ? 160000 : 80000;
         end
+        // The runs that hold the marker loss checks of revision B run longer
+        if (!$value$plusargs("test=%s", run_name)) begin
+            run_name = "workload";
+        end
+        if (run_name inside {"lock_offsets", "fabric_reset", "core_reset", "handshake_reset", "line_errors"}) begin
+            limit_ns = 2 * limit_ns;
+        end
         #(limit_ns * 1.0ns);
         if (!run_done) begin
             $display("ERROR: watchdog after %0d ns in run %s", limit_ns, test_name);
diff -ru a/tb/fxo_tb_pkg.sv b/tb/fxo_tb_pkg.sv
--- a/tb/fxo_tb_pkg.sv
+++ b/tb/fxo_tb_pkg.sv
@@ -21,6 +21,7 @@
         bit          rx_map_override;
         bit [LANES-1:0] rx_lane_enable;
         bit [3:0]    marker_allow;
+        bit [3:0]    marker_loss;
         map_t        tx_map;
         map_t        rx_map;
         longint      cycle;
@@ -31,6 +32,7 @@
         value.rx_map_override = 1'b0;
         value.rx_lane_enable  = '1;
         value.marker_allow    = 4'd3;
+        value.marker_loss     = 4'd3;
         value.tx_map          = DEFAULT_MAP;
         value.rx_map          = DEFAULT_MAP;
         value.cycle           = cycle;
diff -ru a/tb/fxo_tb_runs.svh b/tb/fxo_tb_runs.svh
--- a/tb/fxo_tb_runs.svh
+++ b/tb/fxo_tb_runs.svh
@@ -84,6 +84,8 @@
             check_status(where);
             used_offsets.push_back(first_offset);
         end
+        sticky_dont_care = '0;
+        run_loss_disable(LANES / 2 + 1, 1);
 
         // Below 16 streams, give every stream the offsets that it has not had yet
         if (LANES < MARKER_LANES) begin
@@ -191,7 +193,7 @@
         fabric_pin_request = 1'b0;
         wait_fabric(4);
         other = ahb_push(1'b0, 1'b0, 12'h3A0, 32'h0, 3);
-        during = ahb_push(1'b1, 1'b1, ADDR_MARKER_CFG, 32'h4);
+        during = ahb_push(1'b1, 1'b1, ADDR_MARKER_CFG, 32'h34);
         while (!ahb_accept_cycle.exists(during)) begin
             @(fabric_tick);
         end
@@ -229,6 +231,7 @@
         end
         wait_intervals(1);
         check_status("after the fabric resets");
+        run_loss_fabric_reset(2, 9 % LANES);
     endtask
 
     // Core reset alone in mid-traffic, then with receive lanes disabled
@@ -296,6 +299,7 @@
         wait_aligned(9000, "lanes enabled after core reset");
         wait_intervals(1);
         check_status("lanes enabled after core reset");
+        run_loss_core_reset(3, 10 % LANES, 5);
     endtask
 
     // Wait until otu_ready falls again, as it does once the FIFO is full
@@ -430,6 +434,8 @@
         end
         wait_intervals(1);
         check_status("after the core resets");
+        run_loss_changes();
+        run_snapshot_edge();
     endtask
 
     // A lane map that moves every field
@@ -552,13 +558,14 @@
 
         // Clean markers are good with no allowance at all
         channel.set_error_rate(0.0);
-        config_write(ADDR_MARKER_CFG, 32'h0);
+        config_write(ADDR_MARKER_CFG, 32'h30);
         $display("line errors: no errors and no nibble allowance from cycle %0d", core_cycle);
         wait_intervals(4);
         check_status("clean markers with no allowance");
         if (LANES < MARKER_LANES) begin
             run_lane_beyond_size(LANES - 1);
         end
+        run_loss_values(leading, damaged[0]);
     endtask
 
     // Below 16 lanes: a stream locked on a lane number beyond the size keeps
@@ -725,6 +732,11 @@
         for (int a = 0; a < 8; a++) begin
             read_check(12'(4 * a), "reset value");
         end
+        ahb_read(ADDR_MARKER_CFG, value);
+        $display("registers: MARKER_CFG reads %h after reset", value);
+        if (value != 32'h0000_0033) begin
+            board.fail($sformatf("MARKER_CFG reads %h after reset, expected 00000033", value), "run");
+        end
         ahb_read(ADDR_STICKY, value);
         if (value[4:0] != 5'd0) begin
             board.fail($sformatf("STICKY reads %h after reset", value), "run");
@@ -749,9 +761,20 @@
                 read_check(read_write[k], $sformatf("write of %h with byte offset %0d", patterns[p], p % 4));
             end
         end
+
+        // Every LOSS with another ALLOW, read back as written, 0 included
+        for (int loss = 0; loss < 16; loss++) begin
+            ahb_write(ADDR_MARKER_CFG, {24'd0, 4'(loss), 4'(15 - loss)});
+            read_check(ADDR_MARKER_CFG, $sformatf("LOSS %0d written", loss));
+        end
+        ahb_write(ADDR_MARKER_CFG, 32'hFFFF_FF00);
+        ahb_read(ADDR_MARKER_CFG, value);
+        $display("registers: MARKER_CFG reads %h after a write of ffffff00", value);
+        read_check(ADDR_MARKER_CFG, "LOSS 0 and ALLOW 0 written with the upper bits set");
+
         ahb_write(ADDR_CTRL, 32'h0);
         ahb_write(ADDR_RX_LANE_EN, 32'h0);
-        ahb_write(ADDR_MARKER_CFG, 32'h3);
+        ahb_write(ADDR_MARKER_CFG, 32'h33);
         ahb_write(ADDR_TX_MAP_LO, map_low(DEFAULT_MAP));
         ahb_write(ADDR_TX_MAP_HI, map_high(DEFAULT_MAP));
         ahb_write(ADDR_RX_MAP_LO, map_low(DEFAULT_MAP));
@@ -857,3 +880,389 @@
         end
         check_status("after a fabric reset");
     endtask
+
+    // Marker loss count of revision B
+
+    // Damage that makes a marker bad at any ALLOW up to 5
+    function automatic marker_t bad_marker_mask();
+        return pattern_damage(6);
+    endfunction
+
+    // Wait until the markers of a transmit interval have reached every stream
+    task automatic wait_markers_passed(longint interval);
+        while (!board.interval_valid(interval)) begin
+            @(core_tick);
+        end
+        while (core_cycle <= board.interval_start[int'(interval % INTERVAL_DEPTH)] + channel.max_delay_cycles()
+                             + MARKER_CYCLES) begin
+            @(core_tick);
+        end
+    endtask
+
+    // Write a configuration register just after the markers of an interval, so
+    // that the core and the lock model both apply it before the next markers
+    task automatic config_write_between(bit [11:0] addr, bit [31:0] data);
+        wait_quiet(700, 20);
+        config_write(addr, data, 1'b0);
+    endtask
+
+    // Poll STATUS until the core has applied the registers, then follow in the model
+    task automatic wait_config_applied(string where);
+        bit [31:0] status;
+        int polls;
+        polls = 0;
+        do begin
+            ahb_read(ADDR_STATUS, status);
+            polls++;
+        end while ((status & STATUS_CFG_PENDING) != 0 && polls < 40);
+        if ((status & STATUS_CFG_PENDING) != 0) begin
+            board.fail($sformatf("%s: CFG_PENDING stays 1", where), "registers");
+        end
+        apply_lock_config();
+    endtask
+
+    // Stream with the earliest markers, and another one
+    function automatic int leading_stream();
+        int leading;
+        leading = 0;
+        for (int s = 1; s < LANES; s++) begin
+            if (channel.delay_bits[s] < channel.delay_bits[leading]) begin
+                leading = s;
+            end
+        end
+        return leading;
+    endfunction
+
+    // Realign after a lock loss and clear the sticky bits
+    task automatic realign_and_clear(string where);
+        wait_aligned(12000, where);
+        wait_intervals(1);
+        check_status(where);
+        clear_sticky(5'h1F);
+        sticky_dont_care = '0;
+        check_status({where, ", sticky bits cleared"});
+    endtask
+
+    // LOSS of 1, 2, 15 and 0: one stream runs one bad marker short of LOSS
+    // and then sees a good one, another runs LOSS bad markers
+    task automatic run_loss_values(int losing, int holding);
+        int values [4] = '{1, 2, 15, 0};
+        foreach (values[v]) begin
+            int limit;
+            longint first;
+            string where;
+            limit = lock.loss_limit(values[v]);
+            config_write_between(ADDR_MARKER_CFG, {24'd0, 4'(values[v]), 4'd3});
+            first = tx.interval_global + 2;
+            for (int k = 0; k < limit; k++) begin
+                channel.damage_marker(losing, first + k, bad_marker_mask());
+            end
+            for (int k = 0; k < limit - 1; k++) begin
+                channel.damage_marker(holding, first + k, bad_marker_mask());
+            end
+            if (limit > 1) begin
+                channel.damage_marker(holding, first + limit, bad_marker_mask());
+            end
+            $display("loss: LOSS %0d, stream %0d gets %0d bad markers and stream %0d gets %0d, a good one and a bad one, from interval %0d",
+                     values[v], losing, limit, holding, limit - 1, first);
+            for (int k = 0; k < limit + 1; k++) begin
+                wait_markers_passed(first + k);
+                where = $sformatf("LOSS %0d, interval %0d of the run", values[v], k + 1);
+                check_status(where);
+            end
+            realign_and_clear($sformatf("LOSS %0d, relock", values[v]));
+        end
+        config_write_between(ADDR_MARKER_CFG, 32'h33);
+    endtask
+
+    // LOSS lowered to and below the run already counted, then raised above it
+    task automatic run_loss_changes();
+        int below;
+        int equal;
+        int ended;
+        int raised;
+        longint first;
+        below = 1;
+        equal = 4;
+        ended = 6;
+        raised = LANES - 2;
+
+        // Lowered from 5 to 2 after runs of 3 and 2
+        config_write_between(ADDR_MARKER_CFG, 32'h53);
+        first = tx.interval_global + 2;
+        for (int k = 0; k < 4; k++) begin
+            channel.damage_marker(below, first + k, bad_marker_mask());
+        end
+        for (int k = 1; k < 4; k++) begin
+            channel.damage_marker(equal, first + k, bad_marker_mask());
+        end
+        channel.damage_marker(ended, first + 1, bad_marker_mask());
+        channel.damage_marker(ended, first + 2, bad_marker_mask());
+        channel.damage_marker(ended, first + 4, bad_marker_mask());
+        $display("loss: LOSS 5, streams %0d, %0d and %0d run 3, 2 and 2 bad markers from interval %0d", below, equal,
+                 ended, first);
+        for (int k = 0; k < 3; k++) begin
+            wait_markers_passed(first + k);
+            check_status($sformatf("LOSS 5, interval %0d of the runs", k + 1));
+        end
+        config_write_between(ADDR_MARKER_CFG, 32'h23);
+        $display("loss: LOSS lowered to 2 at cycle %0d", core_cycle);
+        check_status("LOSS lowered to 2 during the runs");
+        wait_markers_passed(first + 3);
+        check_status("LOSS 2, the next bad markers end both runs, a good marker ends the third");
+        wait_markers_passed(first + 4);
+        check_status("LOSS 2, one bad marker after the good one");
+        realign_and_clear("LOSS lowered, relock");
+
+        // Raised from 3 to 5 after a run of 2
+        config_write_between(ADDR_MARKER_CFG, 32'h33);
+        first = tx.interval_global + 2;
+        for (int k = 0; k < 5; k++) begin
+            channel.damage_marker(raised, first + k, bad_marker_mask());
+        end
+        $display("loss: LOSS 3, stream %0d runs 5 bad markers from interval %0d", raised, first);
+        for (int k = 0; k < 2; k++) begin
+            wait_markers_passed(first + k);
+            check_status($sformatf("LOSS 3, interval %0d of the run", k + 1));
+        end
+        config_write_between(ADDR_MARKER_CFG, 32'h53);
+        $display("loss: LOSS raised to 5 at cycle %0d", core_cycle);
+        for (int k = 2; k < 5; k++) begin
+            wait_markers_passed(first + k);
+            check_status($sformatf("LOSS raised to 5, interval %0d of the run", k + 1));
+        end
+        realign_and_clear("LOSS raised, relock");
+        config_write_between(ADDR_MARKER_CFG, 32'h33);
+    endtask
+
+    // Wait until the lock model has a stream locked, and give the run that
+    // follows the markers after the one that locked it
+    task automatic wait_stream_locked(int stream, string where, output longint next_interval);
+        longint waited;
+        waited = 0;
+        while (!lock.is_locked(stream) && waited < 4 * INTERVAL_CYCLES) begin
+            @(core_tick);
+            waited++;
+        end
+        if (!lock.is_locked(stream)) begin
+            board.fail($sformatf("%s: the lock model has stream %0d unlocked", where, stream), "bench");
+        end
+        next_interval = tx.interval_global + 1;
+        $display("%s: stream %0d locks at cycle %0d", where, stream, core_cycle);
+    endtask
+
+    // A stream disabled after two bad markers drops its run. Another stream
+    // stays disabled while it relocks, so that no alignment round takes in
+    // the bad markers that follow its lock.
+    task automatic run_loss_disable(int stream, int parked);
+        longint first;
+        config_write_between(ADDR_MARKER_CFG, 32'h33);
+        first = tx.interval_global + 2;
+        channel.damage_marker(stream, first, bad_marker_mask());
+        channel.damage_marker(stream, first + 1, bad_marker_mask());
+        $display("loss: stream %0d runs 2 bad markers from interval %0d, then is disabled", stream, first);
+        for (int k = 0; k < 2; k++) begin
+            wait_markers_passed(first + k);
+            check_status($sformatf("stream %0d, %0d bad markers in a row", stream, k + 1));
+        end
+
+        // Whether a disable sets LOCK_LOST is not stated, so that bit is not judged here
+        rx.allow_disturbance = 1'b1;
+        sticky_dont_care = STICKY_LOCK_LOST;
+        config_write_between(ADDR_RX_LANE_EN, LANE_BITS & ~(32'h1 << stream) & ~(32'h1 << parked));
+        check_status($sformatf("stream %0d disabled during its run", stream));
+        config_write_between(ADDR_RX_LANE_EN, LANE_BITS & ~(32'h1 << parked));
+        rx.allow_disturbance = 1'b0;
+
+        // The two markers after the lock are bad, and then one is good
+        wait_stream_locked(stream, "stream enabled again", first);
+        channel.damage_marker(stream, first, bad_marker_mask());
+        channel.damage_marker(stream, first + 1, bad_marker_mask());
+        for (int k = 0; k < 3; k++) begin
+            wait_markers_passed(first + k);
+            check_status($sformatf("stream %0d enabled again, interval %0d of a new run", stream, k + 1));
+        end
+        config_write_between(ADDR_RX_LANE_EN, LANE_BITS);
+        realign_and_clear($sformatf("streams %0d and %0d enabled", stream, parked));
+    endtask
+
+    // A core reset after one bad marker at LOSS 2: the run starts from zero
+    // and the core takes LOSS 2 again from the fabric. One stream stays
+    // disabled until the runs after the reset are over, as above.
+    task automatic run_loss_core_reset(int stream, int other, int parked);
+        longint first;
+        config_write_between(ADDR_MARKER_CFG, 32'h23);
+        first = tx.interval_global + 2;
+        channel.damage_marker(stream, first, bad_marker_mask());
+        $display("loss: LOSS 2, stream %0d gets a bad marker in interval %0d, then the core is reset", stream, first);
+        wait_markers_passed(first);
+        check_status($sformatf("LOSS 2, stream %0d, one bad marker", stream));
+        rx.allow_disturbance = 1'b1;
+        config_write_between(ADDR_RX_LANE_EN, LANE_BITS & ~(32'h1 << parked));
+        rx.allow_disturbance = 1'b0;
+        wait_quiet(20, 260);
+        core_reset(60);
+
+        wait_stream_locked(stream, "core reset during a run", first);
+        channel.damage_marker(stream, first, bad_marker_mask());
+        channel.damage_marker(other, first, bad_marker_mask());
+        channel.damage_marker(other, first + 1, bad_marker_mask());
+        $display("loss: stream %0d gets one bad marker and stream %0d two, from interval %0d", stream, other, first);
+        wait_markers_passed(first);
+        check_status($sformatf("after the core reset, stream %0d starts a new run", stream));
+        wait_markers_passed(first + 1);
+        check_status($sformatf("after the core reset, stream %0d loses lock at LOSS 2", other));
+        wait_markers_passed(first + 3);
+        config_write_between(ADDR_RX_LANE_EN, LANE_BITS);
+        realign_and_clear("core reset during a run, relock");
+        config_write_between(ADDR_MARKER_CFG, 32'h33);
+    endtask
+
+    // A fabric reset at LOSS 6 during runs of 2 and 1: LOSS returns to 3
+    // and the runs go on against it
+    task automatic run_loss_fabric_reset(int stream, int other);
+        longint first;
+        config_write_between(ADDR_MARKER_CFG, 32'h63);
+        first = tx.interval_global + 2;
+        for (int k = 0; k < 3; k++) begin
+            channel.damage_marker(stream, first + k, bad_marker_mask());
+        end
+        channel.damage_marker(other, first + 1, bad_marker_mask());
+        channel.damage_marker(other, first + 2, bad_marker_mask());
+        $display("loss: LOSS 6, stream %0d runs 3 bad markers and stream %0d 2 from interval %0d, with a fabric reset after the second",
+                 stream, other, first);
+        for (int k = 0; k < 2; k++) begin
+            wait_markers_passed(first + k);
+            check_status($sformatf("LOSS 6, interval %0d of the runs", k + 1));
+        end
+        wait_quiet(700, 20);
+        fabric_reset(5);
+        wait_config_applied("fabric reset during a run");
+        read_check(ADDR_MARKER_CFG, "fabric reset during a run");
+        wait_markers_passed(first + 2);
+        check_status($sformatf("LOSS 3 after the fabric reset, stream %0d loses lock", stream));
+        wait_markers_passed(first + 3);
+        check_status($sformatf("LOSS 3 after the fabric reset, stream %0d keeps lock", other));
+        realign_and_clear("fabric reset during a run, relock");
+    endtask
+
+    // A snapshot that lowers LOSS from 3 to 2 lands among the decisions on
+    // the second bad marker of every stream. The streams' markers arrive
+    // one step apart, so the streams judged before the apply edge keep lock
+    // and those judged after it lose it.
+    localparam int SNAPSHOT_BOUND = int'((10.0 * FABRIC_PERIOD_NS) / 0.69) + 10 + 1;
+
+    task automatic snapshot_sweep(int step, longint issue_before, output longint split_after, output bit split_found);
+        longint first;
+        longint start;
+        longint arrival [0:LANES-1];
+        longint issue;
+        longint write_done;
+        longint last_kept;
+        longint first_lost;
+        bit [31:0] value;
+        bit [LANES-1:0] kept;
+        int id;
+
+        // Arrivals one step apart on every stream, at one bit offset
+        rx.allow_disturbance = 1'b1;
+        config_write_between(ADDR_RX_LANE_EN, 32'h0);
+        for (int s = 0; s < LANES; s++) begin
+            channel.set_delay(s, 20 + step * s, 7);
+        end
+        config_write_between(ADDR_RX_LANE_EN, LANE_BITS);
+        rx.allow_disturbance = 1'b0;
+        realign_and_clear($sformatf("snapshot sweep, arrivals %0d cycles apart", step));
+
+        // Two bad markers on every stream, then good ones
+        first = tx.interval_global + 2;
+        for (int s = 0; s < LANES; s++) begin
+            channel.damage_marker(s, first, bad_marker_mask());
+            channel.damage_marker(s, first + 1, bad_marker_mask());
+        end
+        wait_markers_passed(first);
+        check_status("snapshot sweep, one bad marker on every stream");
+
+        // Write LOSS 2 a chosen time before the first of the second bad markers
+        start = board.interval_start[int'(first % INTERVAL_DEPTH)] + INTERVAL_CYCLES;
+        for (int s = 0; s < LANES; s++) begin
+            arrival[s] = channel.arrival(s, start);
+        end
+        rx.allow_disturbance = 1'b1;
+        lock.split_armed = 1'b1;
+        lock.split_loss = 2;
+        lock.split_from = arrival[0];
+        lock.split_to = arrival[LANES - 1];
+        issue = arrival[0] - issue_before;
+        while (core_cycle < issue) begin
+            @(core_tick);
+        end
+        id = ahb_push(1'b1, 1'b1, ADDR_MARKER_CFG, 32'h23);
+        ahb_wait(id);
+        write_done = core_cycle;
+        $display("snapshot sweep: LOSS 2 written from cycle %0d to %0d, second bad markers arrive at cycles %0d to %0d",
+                 issue, write_done, arrival[0], arrival[LANES - 1]);
+
+        // Read which streams kept lock once the status has caught up
+        while (core_cycle <= arrival[LANES - 1] + board.config_latency + 40) begin
+            @(core_tick);
+        end
+        ahb_read(ADDR_LOCK, value);
+        kept = value[LANES-1:0];
+        last_kept = -1;
+        first_lost = -1;
+        for (int s = 0; s < LANES; s++) begin
+            if (kept[s]) begin
+                last_kept = arrival[s];
+            end else if (first_lost < 0) begin
+                first_lost = arrival[s];
+            end
+        end
+        $display("snapshot sweep: streams that kept lock %b, last kept marker at cycle %0d, first lost at %0d", kept,
+                 last_kept, first_lost);
+
+        // Streams that kept lock come before every stream that lost it, and
+        // none arrives later than the bound on a snapshot allows
+        for (int s = 0; s < LANES; s++) begin
+            if (kept[s] && first_lost >= 0 && arrival[s] > first_lost) begin
+                board.fail($sformatf("snapshot sweep: stream %0d kept lock, but a stream judged earlier lost it", s),
+                           "run");
+            end
+            if (kept[s] && arrival[s] > write_done + SNAPSHOT_BOUND) begin
+                board.fail($sformatf("snapshot sweep: stream %0d kept lock %0d cycles after the write, beyond the snapshot bound",
+                                     s, arrival[s] - write_done), "run");
+            end
+        end
+        split_found = last_kept >= 0 && first_lost >= 0;
+        split_after = last_kept - issue;
+        for (int s = 0; s < LANES; s++) begin
+            lock.settle_split(s, !kept[s]);
+        end
+        lock.split_armed = 1'b0;
+`ifdef FXO_TB_FIFO_MONITOR
+        check_snapshot_probe(kept, step);
+`endif
+        wait_config_applied("snapshot sweep");
+        check_status("snapshot sweep, second bad markers judged");
+        rx.allow_disturbance = 1'b0;
+        realign_and_clear("snapshot sweep, relock");
+        config_write_between(ADDR_MARKER_CFG, 32'h33);
+    endtask
+
+    // A coarse sweep finds where the apply edge falls, a fine one places
+    // the decisions one cycle apart across it
+    task automatic run_snapshot_edge();
+        longint coarse;
+        longint fine;
+        bit found;
+        snapshot_sweep(4, -4, coarse, found);
+        if (!found) begin
+            board.fail("snapshot sweep: the coarse sweep found no split", "bench");
+            return;
+        end
+        $display("snapshot sweep: coarse split %0d cycles after the write was issued", coarse);
+        snapshot_sweep(1, coarse - 8, fine, found);
+        if (!found) begin
+            board.fail("snapshot sweep: the fine sweep found no split", "bench");
+        end
+    endtask
