deliberate test bug: the hub takes word P as a preamble word, so a held burst still
updates its kernel with word P and holds only from word P + 1 (from word 1 when
PREAMBLE_WORDS is 0). The bench must fail (hold_store, hold_zero, hold_resets,
hold_clamp).

--- a/build/track_hold/source/rtl/bmrx.sv
+++ b/build/track_hold/source/rtl/bmrx.sv
@@ -487,7 +487,7 @@
         .clock_enable        (clock_enable),
         .slice_gradients     (slice_gradients),
         .tag_burst_word      (tag_burst_word),
-        .tag_preamble        (tag_preamble),
+        .tag_preamble        (tag_preamble || tag_index == preamble_words),
         .track_hold          (track_hold),
         .tag_parity          (tag_parity),
         .swap                (swap),
