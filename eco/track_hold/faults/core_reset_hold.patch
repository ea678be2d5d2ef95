deliberate test bug: the core reset leaves the TRACK_HOLD register as it was, so a
burst after a core reset holds if the last write before the reset set it. The
bench must fail (hold_resets).

--- a/build/track_hold/source/rtl/burst_ctrl.sv
+++ b/build/track_hold/source/rtl/burst_ctrl.sv
@@ -273,7 +273,6 @@
             set_step_track <= 4'd3;
             set_rel_shift <= 3'd3;
             set_min_level_count <= 16'd16;
-            set_track_hold <= 1'b0;
         end else if (run_set_param) begin
             case (packet_argument[15:8])
                 8'd0: set_preamble_words <= word_data[15:0];
