--- a/model/bmrx_model.py
+++ b/model/bmrx_model.py
@@ -38,8 +38,13 @@
 STEP_TRACK = 2
 REL_SHIFT = 3
 MIN_LEVEL_COUNT = 4
-PARAMETER_WIDTHS = (16, 4, 4, 3, 16)
-PARAMETER_RESETS = (64, 0, 3, 3, 16)
+TRACK_HOLD = 5
+PARAMETER_WIDTHS = (16, 4, 4, 3, 16, 1)
+PARAMETER_RESETS = (64, 0, 3, 3, 16, 0)
+
+# Parameter count of each release
+# Release 2.2 adds TRACK_HOLD, which release 2.1 drops as an unknown number.
+RELEASE_PARAMETERS = {"2.1": 5, "2.2": 6}
 
 EVENT_CONFIG = 0
 EVENT_RESET = 1
@@ -411,6 +416,7 @@
         self.step_track = parameters[STEP_TRACK]
         self.rel_shift = parameters[REL_SHIFT]
         self.min_level_count = parameters[MIN_LEVEL_COUNT]
+        self.track_hold = parameters[TRACK_HOLD] if len(parameters) > TRACK_HOLD else 0
         self.index = 0
         self.accumulators = []
         self.means = []
@@ -430,6 +436,10 @@
     def running(self):
         return not self.cut and self.index < self.length
 
+    def holds(self, index):
+        """A burst with TRACK_HOLD makes no kernel update from word P on."""
+        return bool(self.track_hold) and index >= self.preamble_words
+
 
 class BlockModel:
     # Lanes whose write side the core reset clears
@@ -439,14 +449,18 @@
     # Timings that a case pins to its run's settings, or every corner
     lane_timings = None
 
-    def __init__(self, kernel_span=KERNEL_SPAN, loop_words=LOOP_WORDS, record_rule="half"):
+    def __init__(self, kernel_span=KERNEL_SPAN, loop_words=LOOP_WORDS, record_rule="half", release="2.2"):
         if not 3 <= kernel_span <= 6:
             raise ValueError("KERNEL_SPAN must be 3 to 6")
         if record_rule not in RECORD_RULES:
             raise ValueError(f"record_rule must be one of {', '.join(RECORD_RULES)}")
+        if release not in RELEASE_PARAMETERS:
+            raise ValueError(f"release must be one of {', '.join(RELEASE_PARAMETERS)}")
         self.kernel_span = kernel_span
         self.loop_words = loop_words
         self.record_rule = record_rule
+        self.release = release
+        self.parameter_count = RELEASE_PARAMETERS[release]
         self.sram = {}
         self.expected = []
         self.trace = []
@@ -457,7 +471,7 @@
     def reset_core(self):
         self.kept_store = set()
         self.packet = []
-        self.parameters = list(PARAMETER_RESETS)
+        self.parameters = list(PARAMETER_RESETS[:self.parameter_count])
         self.word_time = 0
         self.read_count = 0
         self.queue = []
@@ -526,7 +540,7 @@
             self.trace.append((lane_word, "clear_onu", onu))
         elif opcode == SET_PARAM:
             number = (argument >> 8) & 0xFF
-            if number >= len(PARAMETER_WIDTHS):
+            if number >= self.parameter_count:
                 self.trace.append((lane_word, "discard", "unknown parameter"))
                 return
             if self.live is not None and self.live.running():
@@ -777,8 +791,11 @@
             reliabilities.append(reliability)
 
         # Queue the gradient for the hub
+        # A held burst's words from word P on make no update, so no clamp of theirs sets the saturation flag.
+        # The gradients of its preamble words still reach the accumulators after word P.
         shift = burst.step_preamble if index < burst.preamble_words else burst.step_track
-        self.pending.append((count, burst, self.gradient(errors, regressors, shift)))
+        if not burst.holds(index):
+            self.pending.append((count, burst, self.gradient(errors, regressors, shift)))
 
         self.decision_out(burst, index, decisions, reliabilities, note)
         burst.index += 1
@@ -891,7 +908,7 @@
 
         # Check that the expected stream holds at every other timing
         for other in others:
-            model = type(self)(self.kernel_span, self.loop_words, self.record_rule)
+            model = type(self)(self.kernel_span, self.loop_words, self.record_rule, release=self.release)
             seen = model.run(lane_words, events, notes, other)
             problem = stream_problem(self.expected, seen)
             if problem:
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -8,9 +8,10 @@
 sys.dont_write_bytecode = True
 
 import bmrx_model
-from bmrx_model import (KERNEL_SPAN, KIND_BARRIER, KIND_END, LOOP_BOUND, LOOP_CYCLES, LOOP_WORDS, RECORD_RULES,
-                        RESET_CORE, BlockModel, decay_count, default_snapshot, divide_toward_zero, lane_align,
-                        pack_snapshot, sat, stream_problem, symbol_error_rate, unpack_snapshot, update_record)
+from bmrx_model import (KERNEL_SPAN, KIND_BARRIER, KIND_END, LOOP_BOUND, LOOP_CYCLES, LOOP_WORDS, MIN_LEVEL_COUNT,
+                        PARAMETER_RESETS, RECORD_RULES, RESET_CORE, SET_PARAM, TRACK_HOLD, BlockModel, decay_count,
+                        default_snapshot, divide_toward_zero, lane_align, pack_snapshot, sat, stream_problem,
+                        symbol_error_rate, unpack_snapshot, update_record)
 import make_cases
 
 RATE_LIMIT = 1e-3
@@ -200,6 +201,51 @@
         check(kept != reference, f"keeping the words up to edge {edge} of the reset at lane word {due} changes the stream")
 
 
+def check_track_hold(model_options):
+    # Decode TRACK_HOLD as the specification of release 2.2 gives it, and drop it in release 2.1
+    def parameters_after(writes, release="2.2", reset_after=None):
+        model = BlockModel(release=release)
+        for index, (number, value) in enumerate(writes):
+            if index == reset_after:
+                model.reset_event(RESET_CORE, 0)
+            model.configuration_word((SET_PARAM << 24) | (number << 8), 1, 0, 0)
+            model.configuration_word(value, 0, 1, 0)
+        return model.parameters
+
+    resets = list(PARAMETER_RESETS)
+    check(resets[TRACK_HOLD] == 0 and len(resets) == 6, "TRACK_HOLD is parameter 5 with reset value 0")
+    check(parameters_after([(TRACK_HOLD, 0xFF01)]) == resets[:TRACK_HOLD] + [1],
+          "a write of number 5 with value 0xFF01 takes bit 0 alone and changes no other parameter")
+    check(parameters_after([(TRACK_HOLD, 1), (TRACK_HOLD, 0xFFFE)]) == resets,
+          "a write of number 5 with value 0xFFFE clears TRACK_HOLD")
+    check(parameters_after([(6, 0xFFFF), (7, 0xFFFF)]) == resets, "writes of numbers 6 and 7 are dropped whole")
+    check(parameters_after([(TRACK_HOLD, 1), (MIN_LEVEL_COUNT, 16)], reset_after=1) == resets,
+          "a core reset returns TRACK_HOLD to 0")
+    check(parameters_after([(TRACK_HOLD, 1)], release="2.1") == resets[:TRACK_HOLD],
+          "release 2.1 drops a write of number 5 whole")
+
+    # Each release 2.2 case shows the faults that it targets, among them release 2.1 itself
+    rule = model_options["record_rule"]
+    for case_function in make_cases.HOLD_CASES:
+        name = case_function.__name__[len("case_"):]
+        _, model, expected = make_cases.build(case_function, model_options)
+        if case_function is make_cases.case_hold_clamp:
+            try:
+                print(f"     {make_cases.check_hold_clamp(model)}")
+                clamped = True
+            except ValueError as error:
+                print(f"     {error}")
+                clamped = False
+            check(clamped, "hold_clamp: the tracking burst clamps and the held burst is stored")
+        try:
+            print(f"     {make_cases.check_faults(case_function, rule, expected)}")
+            shown = True
+        except ValueError as error:
+            print(f"     {error}")
+            shown = False
+        check(shown, f"{name}: each of its {len(make_cases.CASE_FAULTS[name])} faults changes the stream")
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--loop-words", type=int, default=LOOP_WORDS)
@@ -226,6 +272,8 @@
     check_wrong_settings()
     print("checking that the words before each edge reset decide the stream", flush=True)
     check_edge_resets()
+    print("checking TRACK_HOLD and the faults that its cases show", flush=True)
+    check_track_hold(model_options)
 
     if failures:
         print(f"MODEL CHECK FAIL: {len(failures)} failed", flush=True)
--- a/model/README.rst
+++ b/model/README.rst
@@ -42,6 +42,21 @@
 why the ending burst was or was not stored, discards, resets) and compares
 the result with the expected stream.
 
+Releases
+--------
+
+``BlockModel(release="2.2")``, the default, takes parameter 5,
+``TRACK_HOLD`` (1 bit, reset value 0). ``release="2.1"`` drops a
+``SET_PARAM`` of number 5 whole as an unknown number, as release 2.1 does.
+With ``TRACK_HOLD`` at 0 the two give the same stream, and every case of
+release 2.1 regenerates byte for byte. ``check_model.py`` checks the decode
+of number 5 on small examples, and runs every fault of ``make_cases.py``'s
+list for the release 2.2 cases (a hold that holds no word, one taken in the
+preamble too, one that starts a word late, a write of number 5 that also
+writes ``MIN_LEVEL_COUNT``, numbers 6 and 7 taken as known, a core reset
+that keeps the value, a lane reset that clears it, release 2.1 itself, and
+others), each of which must change the case's stream.
+
 Record rules
 ------------
 
@@ -170,6 +185,27 @@
      - release 1.2 only, a ``WRITE_ONU`` of level means in descending order,
        then a burst whose first engine pass takes all three exchanges of the
        boundary sort
+   * - ``hold_store``
+     - release 2.2 only, bursts of one ONU with ``TRACK_HOLD`` at 0 and at 1
+       over the same channel from the default snapshot, each followed by the
+       ONU's next burst from the stored snapshot
+   * - ``hold_zero``
+     - release 2.2 only, held bursts with ``PREAMBLE_WORDS`` 0 from the
+       default and from a written snapshot, then the same tracking
+   * - ``hold_params``
+     - release 2.2 only, a write of number 5 with the value 0xFF01 before a
+       burst whose store rests on ``MIN_LEVEL_COUNT``, then a write of 0xFFFE
+       and writes of numbers 6 and 7 with 0xFFFF before a burst that tracks
+       and is stored
+   * - ``hold_resets``
+     - release 2.2 only, a core reset that returns ``TRACK_HOLD`` to 0, a
+       write of number 5 in the first cycle with ``cfg_ready`` high after a
+       core reset, and a lane reset in a held burst after its preamble, each
+       followed by a burst that shows the value
+   * - ``hold_clamp``
+     - release 2.2 only, a burst whose updates after the preamble clamp
+       ``h_1``, tracking and so not stored, then held and so stored, and a
+       burst that loads the held store
 
 Lane capture and alignment
 --------------------------
@@ -288,9 +324,18 @@
    * - Reached word P
      - A burst reaches word P when its length exceeds P.
    * - Parameters of a burst
-     - Each burst takes all five parameters at its first word, and its store
+     - Each burst takes all six parameters at its first word, and its store
        decision uses its own ``MIN_LEVEL_COUNT``. No case depends on when
        that parameter is read.
+   * - Held burst (release 2.2)
+     - A burst whose ``TRACK_HOLD`` is 1 queues no gradient for its words from
+       word P on, so they neither update the accumulators nor set the
+       saturation flag. The gradients of its preamble words that are still
+       in flight at word P reach the accumulators as usual, since the
+       accumulators keep what the preamble left. With ``PREAMBLE_WORDS`` 0 no
+       word of the burst updates. Decisions, statistics and the store
+       decision are computed as for any burst, and a store writes the held
+       kernel.
    * - Waiting entries
      - The next entry counts among the 16 waiting entries, so a 17th entry
        is dropped while no burst runs.
