--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -1005,7 +1005,7 @@
     int pc;
     bit finished;
 
-    file_name = {"tests/cases/eco2/", test_name, ".hex"};
+    file_name = {"tests/cases/eco3/", test_name, ".hex"};
     handle = $fopen(file_name, "r");
     if (handle == 0)
       fail({"cannot open ", file_name});
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,11 +8,17 @@
 ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and a reason followed
 by ``$error``.
 
-Most runs replay a case from ``tests/cases/eco2``, the cases of revision eco2
-(see ``tests/cases/README.rst``), chosen by ``+test=NAME``. The run ``resets``
-needs no case file. It keeps its own small model of the table, the
-configuration copy and the result, which is enough because its requests have
-no period.
+Most runs replay a case from ``tests/cases/eco3``, the cases of revision eco3,
+which contains revision eco2 (see ``tests/cases/README.rst``), chosen by
+``+test=NAME``. The run ``resets`` needs no case file. It keeps its own small
+model of the table, the configuration copy and the result, which is enough
+because its requests have no period.
+
+Revision eco3 stores a pool size above 27 as 27, takes a window longer than 256
+slots as 256 slots and gives a window of 0 slots one empty beat. The cases of
+the ``config`` and ``empty`` runs check these limits at the ports. ``CONFIG``
+is read back after each write, and a pass with a larger pool size or a longer
+window must give the result of the same pass with 27 or 256.
 
 Clocks and timing
 -----------------
@@ -35,7 +41,7 @@
    * - plusarg
      - meaning
    * - ``+test=NAME``
-     - case ``tests/cases/NAME.hex``, or ``resets``
+     - case ``tests/cases/eco3/NAME.hex``, or ``resets``
    * - ``+seed=N``
      - seed of idle gaps, back-pressure and the traffic of ``resets`` (default 1)
    * - ``+period_ns=R``
@@ -99,10 +105,13 @@
      - a core reset during a pass and during a slot, table wrap
    * - ``+test=config +seed=3 +fabric_phase_ps=1300``
      - configuration copies, wait states, interrupt registers, fabric and
-       core resets
+       core resets, then every pool size written to ``CONFIG`` and read
+       back, pool sizes 31, 28 and 30 (written during a pass) against 27,
+       and windows of 257 to 511 slots against 256
    * - ``+test=empty +seed=4``
-     - empty and short results, no candidate, the short-pass interrupt, then
-       the wide requests and the short-pass race below
+     - empty and short results, no candidate, the short-pass interrupt,
+       windows of 0 slots, then the wide requests and the short-pass race
+       below
    * - ``+test=history +seed=5``
      - RSSI history ages, strobes during passes, history clears
    * - ``+test=merge +seed=6``
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/eco2"
+      "tests/cases/eco3"
     ],
     "seconds": 25,
     "plusargs": [
