--- a/rtl/bmrx.sv
+++ b/rtl/bmrx.sv
@@ -120,6 +120,7 @@
     logic [3:0]   step_track;
     logic [2:0]   rel_shift;
     logic [15:0]  min_level_count;
+    logic         track_hold;
     logic         tag_burst_word;
     logic         tag_first;
     logic         tag_last;
@@ -176,6 +177,7 @@
         .step_track          (step_track),
         .rel_shift           (rel_shift),
         .min_level_count     (min_level_count),
+        .track_hold          (track_hold),
         .tag_burst_word      (tag_burst_word),
         .tag_first           (tag_first),
         .tag_last            (tag_last),
@@ -485,6 +487,8 @@
         .clock_enable        (clock_enable),
         .slice_gradients     (slice_gradients),
         .tag_burst_word      (tag_burst_word),
+        .tag_preamble        (tag_preamble),
+        .track_hold          (track_hold),
         .tag_parity          (tag_parity),
         .swap                (swap),
         .swap_load           (swap_load),
--- a/rtl/burst_ctrl.sv
+++ b/rtl/burst_ctrl.sv
@@ -20,6 +20,7 @@
     output logic [3:0]   step_track,
     output logic [2:0]   rel_shift,
     output logic [15:0]  min_level_count,
+    output logic         track_hold,
     output logic         tag_burst_word,
     output logic         tag_first,
     output logic         tag_last,
@@ -61,7 +62,7 @@
     localparam logic [7:0] OPCODE_CLEAR_ONU = 8'h04;
     localparam logic [7:0] OPCODE_SET_PARAM = 8'h05;
 
-    localparam logic [7:0] PARAM_LAST = 8'd4;
+    localparam logic [7:0] PARAM_LAST = 8'd5;
     localparam logic [15:0] MIN_BURST = 16'd16;
     localparam logic [32:0] MIN_LEAD = 33'd16;
 
@@ -262,6 +263,7 @@
     logic [3:0]  set_step_track;
     logic [2:0]  set_rel_shift;
     logic [15:0] set_min_level_count;
+    logic        set_track_hold;
 
     // Set the parameters
     always_ff @(posedge clk) begin
@@ -271,13 +273,16 @@
             set_step_track <= 4'd3;
             set_rel_shift <= 3'd3;
             set_min_level_count <= 16'd16;
+            set_track_hold <= 1'b0;
         end else if (run_set_param) begin
             case (packet_argument[15:8])
                 8'd0: set_preamble_words <= word_data[15:0];
                 8'd1: set_step_preamble <= word_data[3:0];
                 8'd2: set_step_track <= word_data[3:0];
                 8'd3: set_rel_shift <= word_data[2:0];
-                default: set_min_level_count <= word_data[15:0];
+                8'd4: set_min_level_count <= word_data[15:0];
+                8'd5: set_track_hold <= word_data[0];
+                default: ;
             endcase
         end
     end
@@ -477,6 +482,14 @@
         end
     end
 
+    // Hold the kernel after the preamble
+    // No reset: every swap writes the copy before a word of its burst reaches the hub.
+    always_ff @(posedge clk) begin
+        if (swap) begin
+            track_hold <= set_track_hold;
+        end
+    end
+
     // Cut a burst that loses alignment
     assign run_word = run_active && stage0_valid;
     assign cut = run_active && !stage0_valid && (alignment_lost || !aligned);
--- a/rtl/dlms_hub.sv
+++ b/rtl/dlms_hub.sv
@@ -12,6 +12,8 @@
     input  logic [1583:0] slice_gradients,
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic          tag_burst_word,
+    input  logic          tag_preamble,
+    input  logic          track_hold,
     input  logic          tag_parity,
     input  logic          swap,
     input  logic          swap_load,
@@ -52,6 +54,7 @@
 
     // Delay the word tags to stage 7
     // The tags stay on the free clock so that reset reaches them, and advance with the gated pipeline.
+    // A held burst's words after its preamble enter as no burst words, so they update nothing.
     logic [7:2] burst_word_tags;
     logic [7:2] parity_tags;
 
@@ -60,7 +63,7 @@
             burst_word_tags <= '0;
             parity_tags <= '0;
         end else if (clock_enable) begin
-            burst_word_tags <= {burst_word_tags[6:2], tag_burst_word};
+            burst_word_tags <= {burst_word_tags[6:2], tag_burst_word & ~(track_hold & ~tag_preamble)};
             parity_tags <= {parity_tags[6:2], tag_parity};
         end
     end
