RTL of releases 1.0 to 1.2, before the alignment rounds counted only judged
markers of locked streams. make release-src applies it to a copy of rtl/.

diff -ru a/rtl/fxo_align_control.sv b/rtl/fxo_align_control.sv
--- a/rtl/fxo_align_control.sv
+++ b/rtl/fxo_align_control.sv
@@ -6,7 +6,7 @@
     input  logic                   rst,
     input  logic [LANES-1:0]       lock,
     input  logic [4*LANES-1:0]     lane_id,
-    input  logic [LANES-1:0]       marker_counted,
+    input  logic [LANES-1:0]       marker_start,
 
     output logic [LANES*LANES-1:0] detected_select,
     output logic                   read_load,
@@ -27,13 +27,11 @@
     localparam int DATA_CYCLES     = 2176;
     localparam int CODEWORD_CYCLES = 68;
 
-    // A marker counts 4 cycles after its first word leaves the lock unit.
-    // The latest stream's first data word leaves its lock unit 2 cycles
-    // after its marker counts and must not be formed before 6 cycles later.
-    // With this wait the first read advance comes 6 cycles after that count
-    // and the first form 8. One cycle less reads a RAM word in its write
-    // cycle.
-    localparam int START_WAIT      = 3;
+    // The latest stream's first data word leaves its lock unit 6 cycles
+    // after its marker and must not be formed before 6 cycles later. With
+    // this wait the first read advance comes 10 cycles after that marker and
+    // the first form 12. One cycle less reads a RAM word in its write cycle.
+    localparam int START_WAIT      = 7;
 
     typedef enum logic [2:0] {
         IDLE,
@@ -46,7 +44,6 @@
     state_t                state;
     logic [LANES*LANES-1:0] lane_match;
     logic                  all_locked;
-    logic                  all_lock_now;
     logic                  full_set;
     logic                  armed;
     logic [LANES-1:0]      seen;
@@ -95,12 +92,9 @@
         end
     end
 
-    // Alignment rounds. A round counts only judged markers of locked streams,
-    // and ends without a skew error as soon as any stream's lock falls, even
-    // in the cycle that would complete it.
-    assign all_lock_now = &lock;
-    assign seen_next    = (state == WINDOW ? seen : '0) | marker_counted;
-    assign lost         = (state == START || state == RUN) && !all_lock_now;
+    // Alignment rounds
+    assign seen_next = (state == WINDOW ? seen : '0) | marker_start;
+    assign lost      = (state == START || state == RUN) && !(&lock);
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -119,17 +113,17 @@
                     end
                 end
                 ARMED: begin
-                    if (!armed || !all_lock_now) begin
+                    if (!armed) begin
                         state <= IDLE;
                     end else if (&seen_next) begin
                         state     <= START;
                         read_load <= 1'b1;
-                    end else if (|marker_counted) begin
+                    end else if (|marker_start) begin
                         state <= WINDOW;
                     end
                 end
                 WINDOW: begin
-                    if (!armed || !all_lock_now) begin
+                    if (!armed) begin
                         state <= IDLE;
                     end else if (&seen_next) begin
                         state     <= START;
@@ -177,7 +171,7 @@
             skew <= '0;
         end else if (state == ARMED || state == WINDOW) begin
             for (int s = 0; s < LANES; s++) begin
-                if (marker_counted[s]) begin
+                if (marker_start[s]) begin
                     skew[9*s +: 9] <= state == WINDOW ? window_count : 9'd0;
                 end
             end
diff -ru a/rtl/fxo_lane_lock.sv b/rtl/fxo_lane_lock.sv
--- a/rtl/fxo_lane_lock.sv
+++ b/rtl/fxo_lane_lock.sv
@@ -8,7 +8,6 @@
     output logic [19:0] word,
     output logic        word_is_marker,
     output logic        marker_start,
-    output logic        marker_counted,
 
     output logic        lock,
     output logic [3:0]  lane_id,
@@ -235,11 +234,6 @@
     assign lock    = state == LOCKED;
     assign lane_id = lock ? lane_number : 4'd0;
 
-    // A marker counts for an alignment round once it has been judged, in the
-    // cycle after its check, and only if the stream is still locked then, so
-    // that the marker that ends the lock never counts.
-    assign marker_counted = check_valid && marker_step[5] && lock;
-
     // Flag marker words on the way out
     always_ff @(posedge clk) begin
         word <= aligned;
diff -ru a/rtl/fxo_rx.sv b/rtl/fxo_rx.sv
--- a/rtl/fxo_rx.sv
+++ b/rtl/fxo_rx.sv
@@ -32,7 +32,6 @@
     logic [LANES-1:0]       enable_q;
     logic [LANES-1:0]       lock_lost;
     logic [LANES-1:0]       marker_start;
-    logic [LANES-1:0]       marker_counted;
     logic [20*LANES-1:0]    read_word;
     logic [LANES*LANES-1:0] detected_select;
     logic                   read_load;
@@ -77,7 +76,6 @@
             .word             (word),
             .word_is_marker   (word_is_marker),
             .marker_start     (marker_start[s]),
-            .marker_counted   (marker_counted[s]),
             .lock             (lock[s]),
             .lane_id          (lane_id[4*s +: 4]),
             .bad_marker_event (bad_marker_event[s]),
@@ -104,7 +102,7 @@
         .rst              (rst),
         .lock             (lock),
         .lane_id          (lane_id),
-        .marker_counted   (marker_counted),
+        .marker_start     (marker_start),
         .detected_select  (detected_select),
         .read_load        (read_load),
         .read_advance     (read_advance),
