--- a/rtl/preamble_stats.sv
+++ b/rtl/preamble_stats.sv
@@ -150,11 +150,14 @@
     );
 
     for (genvar b = 0; b < 64; b++) begin : g_record
+        logic [9:0] kept;
         logic [8:0] decayed;
 
-        // Decay the record
-        // The count of the word added in the swap cycle is included.
-        assign decayed = 9'(stored_counts[b] >> 1)
+        // Decay the record by a quarter
+        // The product is taken at 10 bits before the shift. The count of the
+        // word added in the swap cycle is included.
+        assign kept = 10'(stored_counts[b]) * 10'd3;
+        assign decayed = 9'(kept[9:2])
                          + 9'(histogram_next[b][15:2] > 14'd255 ? 14'd255 : histogram_next[b][15:2]);
 
         assign store_record[b] = decayed > 9'd255 ? 8'hff : decayed[7:0];
