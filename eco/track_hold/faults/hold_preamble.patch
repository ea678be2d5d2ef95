deliberate test bug: the hub's gate takes TRACK_HOLD without the preamble tag, so a
held burst makes no kernel update in its preamble either. The bench must fail
(hold_store).

--- a/build/track_hold/source/rtl/dlms_hub.sv
+++ b/build/track_hold/source/rtl/dlms_hub.sv
@@ -63,7 +63,7 @@
             burst_word_tags <= '0;
             parity_tags <= '0;
         end else if (clock_enable) begin
-            burst_word_tags <= {burst_word_tags[6:2], tag_burst_word & ~(track_hold & ~tag_preamble)};
+            burst_word_tags <= {burst_word_tags[6:2], tag_burst_word & ~track_hold};
             parity_tags <= {parity_tags[6:2], tag_parity};
         end
     end
