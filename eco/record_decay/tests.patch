diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,15 +72,15 @@
     "seconds": 2,
     "plusargs": [
       "+test=workload",
-      "+test=back_to_back",
-      "+test=config_race",
+      "+test=back_to_back:aligned_start",
+      "+test=config_race:store_cancel",
       "+test=map_errors",
-      "+test=saturation",
+      "+test=saturation:slicer_ends",
       "+test=resets +reset_shift=0.2:0.55:0.85 +lane_phase0=100:500:229 +lane_phase1=340:20:244 +lane_phase2=610:260:259",
       "+test=reset_cycles +reset_cycle=0:1:2:3:4 +reset_shift=0.1:0.3:0.5:0.7:0.9 +lane_phase0=60:420:700:180:530 +lane_phase1=300:80:250:610:460 +lane_phase2=540:650:10:390:130",
       "+test=lanes_apart +reset_shift=0.15:0.45:0.8 +lane_phase0=30:610:350 +lane_phase1=270:110:690 +lane_phase2=520:400:180",
       "+test=phases +lane_phase0=0:700:248 +lane_phase1=241:360:263 +lane_phase2=482:15:278",
-      "+test=stats",
+      "+test=stats:record_decay",
       "+test=slicer_carry:reset_edges +lane_phase0=150:480 +lane_phase1=370:10 +lane_phase2=590:250",
       "+test=reset_cycles:reset_edges +lane_period=724:722 +reset_shift=0.01 +lane_phase0=60:200 +lane_phase1=300:440 +lane_phase2=540:680"
     ]
diff -ru a/tb/bmrx_tb.sv b/tb/bmrx_tb.sv
--- a/tb/bmrx_tb.sv
+++ b/tb/bmrx_tb.sv
@@ -2,6 +2,11 @@
 
 `timescale 1ns / 1ps
 
+// Case folder, relative to the folder that the bench runs in
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
 module bmrx_tb;
 
   localparam int LANES = 3;
@@ -814,8 +819,8 @@
     bit listed;
     int lead;
 
-    file = $fopen("tests/cases/cases.txt", "r");
-    if (file == 0) fail("tests/cases/cases.txt not found");
+    file = $fopen({`CASE_FOLDER, "/cases.txt"}, "r");
+    if (file == 0) fail({`CASE_FOLDER, "/cases.txt not found"});
     listed = 1'b0;
     while (!$feof(file)) begin
       line = "";
@@ -825,7 +830,7 @@
       end
     end
     $fclose(file);
-    if (!listed) fail($sformatf("case %s is not listed in tests/cases/cases.txt", test_name));
+    if (!listed) fail($sformatf("case %s is not listed in %s/cases.txt", test_name, `CASE_FOLDER));
 
     foreach (lane_words[i]) lane_words[i] = '1;
     foreach (events[i]) events[i] = '1;
@@ -835,19 +840,19 @@
     expected_total = 0;
     loaded_case = test_name;
 
-    name = {"tests/cases/", test_name, ".lanes.hex"};
+    name = {`CASE_FOLDER, "/", test_name, ".lanes.hex"};
     file = $fopen(name, "r");
     if (file == 0) fail({name, " not found"});
     $fclose(file);
     $readmemh(name, lane_words);
 
-    name = {"tests/cases/", test_name, ".events.hex"};
+    name = {`CASE_FOLDER, "/", test_name, ".events.hex"};
     file = $fopen(name, "r");
     if (file == 0) fail({name, " not found"});
     $fclose(file);
     $readmemh(name, events);
 
-    name = {"tests/cases/", test_name, ".expect.hex"};
+    name = {`CASE_FOLDER, "/", test_name, ".expect.hex"};
     file = $fopen(name, "r");
     if (file == 0) fail({name, " not found"});
     $fclose(file);
