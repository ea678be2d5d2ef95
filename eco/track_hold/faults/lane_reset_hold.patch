deliberate test bug: any lane reset, sampled in core_clk, clears the TRACK_HOLD
register, so a burst after a lane reset tracks where it should hold. The bench
must fail (hold_resets).

--- a/build/track_hold/source/rtl/bmrx.sv
+++ b/build/track_hold/source/rtl/bmrx.sv
@@ -156,6 +156,12 @@
     logic [511:0] record_write_data;
     logic [511:0] record_read_data;
 
+    // Sample the lane reset ports in core_clk for the burst controller
+    logic lane_reset_seen;
+    always_ff @(posedge core_clk) begin
+        lane_reset_seen <= !(rst_lane0_n && rst_lane1_n && rst_lane2_n);
+    end
+
     // Follow the burst map
     burst_ctrl #(
         .KERNEL_SPAN (KERNEL_SPAN)
@@ -163,6 +169,7 @@
         .clk                 (core_clk),
         .reset_n             (core_reset_n),
         .port_reset_n        (port_reset_n),
+        .lane_reset_seen     (lane_reset_seen),
         .scan_en             (scan_en),
         .cfg_data            (cfg_data),
         .cfg_valid           (cfg_valid),
--- a/build/track_hold/source/rtl/burst_ctrl.sv
+++ b/build/track_hold/source/rtl/burst_ctrl.sv
@@ -6,6 +6,7 @@
     input  logic         clk,
     input  logic         reset_n,
     input  logic         port_reset_n,
+    input  logic         lane_reset_seen,
     input  logic         scan_en,
     input  logic [31:0]  cfg_data,
     input  logic         cfg_valid,
@@ -285,6 +286,9 @@
                 default: ;
             endcase
         end
+        if (reset_n && lane_reset_seen) begin
+            set_track_hold <= 1'b0;
+        end
     end
 
     logic       event_valid;
