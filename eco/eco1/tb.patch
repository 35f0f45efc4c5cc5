--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,10 +8,13 @@
 ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and a reason followed
 by ``$error``.
 
-Most runs replay a case from ``tests/cases`` (see ``tests/cases/README.rst``),
-chosen by ``+test=NAME``. The run ``resets`` needs no case file. It keeps its
-own small model of the table, the configuration copy and the result, which is
-enough because its requests have no period.
+Most runs replay a case from ``tests/cases/eco1``, the cases of this
+revision (see ``tests/cases/README.rst``), chosen by ``+test=NAME``. The run
+``resets`` needs no case file. It keeps its own small model of the table, the
+configuration copy and the result, which is enough because its requests have
+no period. In this revision an equal level at a map entry keeps the higher
+priority, so the model and every case expect exactly one priority for each
+beat.
 
 Clocks and timing
 -----------------
@@ -34,7 +37,7 @@
    * - plusarg
      - meaning
    * - ``+test=NAME``
-     - case ``tests/cases/NAME.hex``, or ``resets``
+     - case ``tests/cases/eco1/NAME.hex``, or ``resets``
    * - ``+seed=N``
      - seed of idle gaps, back-pressure and the traffic of ``resets`` (default 1)
    * - ``+period_ns=R``
@@ -51,9 +54,9 @@
 Checks in every run
 -------------------
 
-* Every result beat equals the expected block in every field, and its
-  priority is one that the block allows. A result with several expected
-  blocks must equal one of them.
+* Every result beat equals the expected block in every field, its priority
+  included. A case beat that allows more than one priority fails the run. A
+  result with several expected blocks must equal one of them.
 * ``mac_res_valid`` stays high and the beat's fields hold until the beat is
   taken, and ``mac_res_valid`` is never high outside a pass.
 * A pass ends within 20,000 core cycles of its acceptance. A run longer than
@@ -103,7 +106,11 @@
    * - ``+test=history +seed=5``
      - RSSI history ages, strobes during passes, history clears
    * - ``+test=merge +seed=6``
-     - tied levels and their allowed priorities, sort order
+     - tied levels and the priority that they keep, sort order, then the
+       tie-break at one map entry in each of the 8 map banks, in both halves
+       of a word: two updates 1, 2 and 3 cycles apart (the forward from the
+       write in flight, the forward from the last write and the macro read),
+       and two lanes in the same cycle, each served first in turn
    * - ``+test=random1 +seed=7 +fabric_phase_ps=2700``
      - random scenarios
    * - ``+test=random2 +seed=8 +fabric_phase_ps=500``
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -887,9 +887,10 @@
   endtask
 
   // comparison of a result stream with expected blocks
+  // The priority must be exact, because an equal level keeps the higher priority in any order of arrival.
   function automatic bit beat_matches(input expected_beat_t expected, input seen_beat_t seen);
     return expected.slot == seen.slot && expected.subch == seen.subch && expected.level == seen.level &&
-           expected.mask[seen.priority_field] && expected.rssi == seen.rssi && expected.last == seen.last &&
+           expected.mask == 8'd1 << seen.priority_field && expected.rssi == seen.rssi && expected.last == seen.last &&
            expected.empty == seen.empty && expected.threshold == seen.threshold &&
            expected.short_pass == seen.short_pass;
   endfunction
@@ -950,7 +951,7 @@
     int pc;
     bit finished;
 
-    file_name = {"tests/cases/", test_name, ".hex"};
+    file_name = {"tests/cases/eco1/", test_name, ".hex"};
     handle = $fopen(file_name, "r");
     if (handle == 0)
       fail({"cannot open ", file_name});
@@ -1078,6 +1079,8 @@
     forever begin
       next = case_mem[pc];
       if (next[63:56] == 8'h07) begin
+        if (!$onehot(next[25:18]))
+          fail($sformatf("BEAT at case word %0d allows priorities %b, not exactly one", pc, next[25:18]));
         expected_q.push_back(expected_beat_t'({next[7:0], next[12:8], next[17:13], next[25:18], next[38:26],
                                                next[39], next[40], next[45:41], next[46]}));
         pc++;
@@ -1273,8 +1276,9 @@
           if (level > int'(map_level[slot][subch])) begin
             map_level[slot][subch] = 5'(level);
             map_mask[slot][subch] = 8'd1 << record.priority_field;
-          end else if (level == int'(map_level[slot][subch]))
-            map_mask[slot][subch] = map_mask[slot][subch] | (8'd1 << record.priority_field);
+          end else if (level == int'(map_level[slot][subch]) &&
+                       (8'd1 << record.priority_field) < map_mask[slot][subch])
+            map_mask[slot][subch] = 8'd1 << record.priority_field;
         end
     end
 
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/eco1"
     ],
     "seconds": 25,
     "plusargs": [
