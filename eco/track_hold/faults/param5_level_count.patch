deliberate test bug: the parameter case keeps release 2.1's default branch, so a
SET_PARAM of number 5 sets TRACK_HOLD and also overwrites MIN_LEVEL_COUNT with its
whole 16-bit value. The bench must fail (hold_params).

--- a/build/track_hold/source/rtl/burst_ctrl.sv
+++ b/build/track_hold/source/rtl/burst_ctrl.sv
@@ -280,10 +280,9 @@
                 8'd1: set_step_preamble <= word_data[3:0];
                 8'd2: set_step_track <= word_data[3:0];
                 8'd3: set_rel_shift <= word_data[2:0];
-                8'd4: set_min_level_count <= word_data[15:0];
-                8'd5: set_track_hold <= word_data[0];
-                default: ;
+                default: set_min_level_count <= word_data[15:0];
             endcase
+            if (packet_argument[15:8] == 8'd5) set_track_hold <= word_data[0];
         end
     end
 
