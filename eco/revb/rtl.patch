diff -ru a/rtl/fxo.sv b/rtl/fxo.sv
--- a/rtl/fxo.sv
+++ b/rtl/fxo.sv
@@ -52,6 +52,7 @@
     logic                 rx_map_override;
     logic [LANES-1:0]     rx_lane_enable;
     logic [3:0]           marker_allow;
+    logic [3:0]           marker_loss;
     logic [4*LANES-1:0]   tx_map;
     logic [4*LANES-1:0]   rx_map;
 
@@ -109,6 +110,7 @@
         .dec_cw_start     (dec_cw_start),
         .lane_enable      (rx_lane_enable),
         .marker_allow     (marker_allow),
+        .marker_loss      (marker_loss),
         .rx_map_override  (rx_map_override),
         .rx_map           (rx_map),
         .lock             (lock),
@@ -141,6 +143,7 @@
         .rx_map_override  (rx_map_override),
         .rx_lane_enable   (rx_lane_enable),
         .marker_allow     (marker_allow),
+        .marker_loss      (marker_loss),
         .tx_map           (tx_map),
         .rx_map           (rx_map),
         .underrun_event   (underrun_event),
diff -ru a/rtl/fxo_control.sv b/rtl/fxo_control.sv
--- a/rtl/fxo_control.sv
+++ b/rtl/fxo_control.sv
@@ -22,6 +22,7 @@
     output logic                  rx_map_override,
     output logic [4*CW_LANES-1:0] rx_lane_enable,
     output logic [3:0]            marker_allow,
+    output logic [3:0]            marker_loss,
     output logic [16*CW_LANES-1:0] tx_map,
     output logic [16*CW_LANES-1:0] rx_map,
 
@@ -38,7 +39,7 @@
 );
 
     localparam int LANES       = 4 * CW_LANES;
-    localparam int CONFIG_BITS = 5 + 9 * LANES;
+    localparam int CONFIG_BITS = 9 + 9 * LANES;
     localparam int VALUE_BITS  = 14 * LANES + 49;
     localparam int EVENT_BITS  = 5;
     localparam int STATUS_BITS = VALUE_BITS + EVENT_BITS;
@@ -49,7 +50,7 @@
         for (int lane = 0; lane < LANES; lane++) begin
             identity_map[4*lane +: 4] = 4'(lane);
         end
-        return {1'b0, {LANES{1'b1}}, 4'd3, identity_map, identity_map};
+        return {4'd3, 1'b0, {LANES{1'b1}}, 4'd3, identity_map, identity_map};
     endfunction
 
     localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = config_reset_value();
@@ -62,6 +63,7 @@
     logic                   fabric_rx_map_override;
     logic [LANES-1:0]       fabric_rx_lane_enable;
     logic [3:0]             fabric_marker_allow;
+    logic [3:0]             fabric_marker_loss;
     logic [4*LANES-1:0]     fabric_tx_map;
     logic [4*LANES-1:0]     fabric_rx_map;
     logic                   config_request;
@@ -122,6 +124,7 @@
         .rx_map_override  (fabric_rx_map_override),
         .rx_lane_enable   (fabric_rx_lane_enable),
         .marker_allow     (fabric_marker_allow),
+        .marker_loss      (fabric_marker_loss),
         .tx_map           (fabric_tx_map),
         .rx_map           (fabric_rx_map),
         .core_reset       (core_reset_status),
@@ -148,7 +151,7 @@
     fxo_config_sender #(.WIDTH(CONFIG_BITS)) u_config_sender (
         .clk              (clk_fabric),
         .rst              (rst_fabric),
-        .config_values    ({fabric_rx_map_override, fabric_rx_lane_enable, fabric_marker_allow,
+        .config_values    ({fabric_marker_loss, fabric_rx_map_override, fabric_rx_lane_enable, fabric_marker_allow,
                             fabric_tx_map, fabric_rx_map}),
         .config_written   (config_written),
         .core_reset_flag  (core_reset_flag),
@@ -172,7 +175,7 @@
         .applied         (config_applied)
     );
 
-    assign {rx_map_override, rx_lane_enable, marker_allow, tx_map, rx_map} = config_applied;
+    assign {marker_loss, rx_map_override, rx_lane_enable, marker_allow, tx_map, rx_map} = config_applied;
 
     // Status, core to fabric
     fxo_status_collector #(.CW_LANES(CW_LANES)) u_status_collector (
diff -ru a/rtl/fxo_lane_lock.sv b/rtl/fxo_lane_lock.sv
--- a/rtl/fxo_lane_lock.sv
+++ b/rtl/fxo_lane_lock.sv
@@ -4,6 +4,7 @@
     input  logic        rst,
     input  logic [19:0] stream_data,
     input  logic [3:0]  marker_allow,
+    input  logic [3:0]  marker_loss,
 
     output logic [19:0] word,
     output logic        word_is_marker,
@@ -34,7 +35,9 @@
     logic         interval_end;
     logic [4:0]   shift;
     logic [3:0]   lane_number;
-    logic [1:0]   bad_count;
+    logic [3:0]   bad_count;
+    logic [3:0]   loss_run;
+    logic         loss_reached;
 
     logic [19:0]  input_word;
     logic [19:0]  window0;
@@ -64,6 +67,11 @@
     logic         lane_ok;
     logic         marker_good;
 
+    // Count of bad markers in a row that loses lock, where a LOSS of 0 acts as 1.
+    // A run already at or past a lowered count loses lock at the next bad marker.
+    assign loss_run     = marker_loss == 4'd0 ? 4'd1 : marker_loss;
+    assign loss_reached = bad_count >= loss_run - 4'd1;
+
     // Register the stream and keep the last four words
     always_ff @(posedge clk) begin
         input_word <= stream_data;
@@ -181,7 +189,7 @@
             state            <= SEARCH;
             shift            <= 5'd20;
             lane_number      <= 4'd0;
-            bad_count        <= 2'd0;
+            bad_count        <= 4'd0;
             bad_marker_event <= 1'b0;
             lock_lost_event  <= 1'b0;
         end else begin
@@ -207,20 +215,20 @@
                 end
                 CONFIRM: begin
                     if (check_now) begin
-                        bad_count <= 2'd0;
+                        bad_count <= 4'd0;
                         state     <= marker_good ? LOCKED : SEARCH;
                     end
                 end
                 LOCKED: begin
                     if (check_now && marker_good) begin
-                        bad_count <= 2'd0;
+                        bad_count <= 4'd0;
                     end else if (check_now) begin
                         bad_marker_event <= 1'b1;
-                        if (bad_count == 2'd2) begin
+                        if (loss_reached) begin
                             lock_lost_event <= 1'b1;
                             state           <= SEARCH;
                         end else begin
-                            bad_count <= bad_count + 2'd1;
+                            bad_count <= bad_count + 4'd1;
                         end
                     end
                 end
diff -ru a/rtl/fxo_register_bank.sv b/rtl/fxo_register_bank.sv
--- a/rtl/fxo_register_bank.sv
+++ b/rtl/fxo_register_bank.sv
@@ -15,6 +15,7 @@
     output logic                  rx_map_override,
     output logic [4*CW_LANES-1:0] rx_lane_enable,
     output logic [3:0]            marker_allow,
+    output logic [3:0]            marker_loss,
     output logic [16*CW_LANES-1:0] tx_map,
     output logic [16*CW_LANES-1:0] rx_map,
 
@@ -97,6 +98,7 @@
             rx_map_override <= 1'b0;
             rx_lane_enable  <= '1;
             marker_allow    <= 4'd3;
+            marker_loss     <= 4'd3;
             for (int lane = 0; lane < LANES; lane++) begin
                 tx_map[4*lane +: 4] <= 4'(lane);
                 rx_map[4*lane +: 4] <= 4'(lane);
@@ -110,6 +112,7 @@
             end
             if (write_marker_cfg) begin
                 marker_allow <= write_data[3:0];
+                marker_loss  <= write_data[7:4];
             end
             for (int lane = 0; lane < LANES; lane++) begin
                 if (write_tx_map[lane / 8]) begin
@@ -153,7 +156,7 @@
             ADDRESS_ID:             read_data = {IDENTITY, 8'(CW_LANES)};
             ADDRESS_CTRL:           read_data[0] = rx_map_override;
             ADDRESS_RX_LANE_EN:     read_data[LANES-1:0] = rx_lane_enable;
-            ADDRESS_MARKER_CFG:     read_data[3:0] = marker_allow;
+            ADDRESS_MARKER_CFG:     read_data[7:0] = {marker_loss, marker_allow};
             ADDRESS_TX_MAP_LO:      read_data = tx_map_wide[31:0];
             ADDRESS_TX_MAP_HI:      read_data = tx_map_wide[63:32];
             ADDRESS_RX_MAP_LO:      read_data = rx_map_wide[31:0];
diff -ru a/rtl/fxo_rx.sv b/rtl/fxo_rx.sv
--- a/rtl/fxo_rx.sv
+++ b/rtl/fxo_rx.sv
@@ -14,6 +14,7 @@
 
     input  logic [4*CW_LANES-1:0]   lane_enable,
     input  logic [3:0]              marker_allow,
+    input  logic [3:0]              marker_loss,
     input  logic                    rx_map_override,
     input  logic [16*CW_LANES-1:0]  rx_map,
 
@@ -73,6 +74,7 @@
             .rst              (stream_rst),
             .stream_data      (stream_data),
             .marker_allow     (marker_allow),
+            .marker_loss      (marker_loss),
             .word             (word),
             .word_is_marker   (word_is_marker),
             .marker_start     (marker_start[s]),
