Whole sign-off runs
===================

First run S1
------------

S1 is ``signoff run signoff/sre.toml -j 4`` on the routed layout R1
(``route.rst``), with the configuration of commit ``fae0802`` plus the
``[files]`` entries. It was started alone on the machine and took over an
hour. Its checks, as far as they had reported when this record was written:

.. code-block:: text

   PASS  lock, design, size, placement, grid, equiv, lvs, bench, electrical,
         parasitics, slack (42 of 42), corners, macros, coverage, rtl, power,
         exceptions, clocks (16 of 16), constrained, sdc, routing (6 of 6)
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  structure   ahb_hresp constant and 31 unread inputs not listed
   FAIL  crossings   569 crossings with no [[crossing]] entry
   FAIL  ir          drop/VDD: 3.0773 % (at most 2.5), 21.5 mV at u_map.g_bank[5].u_bank.u_memory.u_macro
                     drop/VSS: 2.9706 % (at most 2.5), 20.8 mV at the same macro

``rtl`` rests partly on random cycles: 630 of 67,681 compare points (the
projection lanes' remainder stages) were not proved and passed 20,000 random
cycles. Power and IR drop are estimates, since the memories' power is only
the specified 3.0 and 1.8 mW.

Structure and crossings were mended in the configuration: the constant
``HRESP`` and the unread bits are listed with their reasons, and every
crossing is listed as a synchronizer, qualified data or a reset. A run of
those two checks alone on the same layout then passed (7 of 7, 8 of 8).

The IR drop is open. The worst point is the register file of map bank 5 in
the middle of the die, where the supply has to come from the M9 pin shapes
through a mesh that is sparse over the map row. It stands in
``signoff/pending``. The likely fix is a denser M8 and M9 mesh or more vias
from M5 to M8 over the map row.

Not reported when this record was written: drc, gatesim, mutants, goals,
faults and record, which were still running after 80 minutes. R1 was built before the
last edit of ``flow/cts.tcl``; R2, built from the committed scripts, has
49.4 ps of clock skew by the project's own measure where R1 had 64.8 ps.
No whole run has been made on R2.

Second run S2
-------------

S2 is ``signoff run signoff/sre.toml -j 6`` on the routed layout R3
(``ir.rst``), made from commit ``e59c673`` with the new supply grid, and
started alone on the machine. Every check reported, in 93 minutes.

.. code-block:: text

   PASS  size, design, structure (7 of 7), placement, bench (16 of 16), coverage,
         crossings (8 of 8), equiv, lvs, grid, rtl, electrical (13 of 13),
         parasitics, slack (42 of 42), corners, power, macros, gatesim (24 of 24),
         exceptions, constrained (19 of 19), clocks (16 of 16), sdc (23 of 23),
         routing (6 of 6), drc (3 of 3), mutants (2 of 2), goals, faults (7 of 7)
   N/A   frozen, lock (run from a copy with no lock folder beside it), rebuilt,
         antenna (the kit has no antenna rules), levels (one level)
   FAIL  ir       pending/drop/VDD: nothing fails under the pending row sre:ir:drop/VDD: remove the row
                  pending/drop/VSS: nothing fails under the pending row sre:ir:drop/VSS: remove the row
   ERROR record   runs/signoff.csv has no row for sre: run once with --record, and commit it
   SIGNOFF FAIL sre (not signed off): 27 passed; failed: ir, record

Both failures are bookkeeping. The drop itself passes at 2.10% on VDD and
2.14% on VSS (14.95 mV at worst, at the register files of map banks 3 and
5), so the pending rows were removed. The record file did not exist yet.

.. list-table:: Figures of S2
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +13.9 ps
   * - hold slack, FF and SS (func)
     - +4.0 ps and +17.9 ps
   * - clock latency and skew of clk_core at SS (sign-off's registers)
     - 253.5 ps mean, 32.9 ps
   * - port skew
     - 20.7 ps
   * - clock-pin slew at TT
     - 29.0 ps
   * - power (workload)
     - 203.9 mW, of which 171.3 mW in the memories
   * - static drop
     - 2.10% VDD, 2.14% VSS
   * - DRC markers beyond the stock classes
     - 0 (111 of 551 windows drawn)
   * - mutants caught
     - 93.3% of 30, 90.0% of 20 in control logic
   * - coverage
     - 99.4% lines, 98.7% branches

The project's own clock measure over registers and memory clock pins, on the
flow's extraction of the same layout, gives an insertion delay of 287.8 ps at
SS and 197.0 ps at FF, and a skew of 47.9 ps and 45.0 ps
(``build/sre/reports/final_clock.rpt``). It is larger than sign-off's skew
because it includes the memories' clock pins, and the latest sink is the
clock pin of the history memory in the northwest corner.

The power and IR drop figures rest on the specified 3.0 and 1.8 mW
for the memories and their Liberty, so they are estimates. The four surviving mutants
are the ones listed in ``tb/README.rst``.

Third run S3: SIGNOFF PASS
--------------------------

S3 is ``signoff run signoff/sre.toml -j 6 --record`` on the same layout R3,
from commit ``25eadd0``, which has an empty pending list. It was the only
whole run on the machine and took 93 minutes.

.. code-block:: text

   PASS  every check of S2, ir (2 of 2) included
   N/A   lock (run from a copy with no lock folder beside it), frozen, antenna,
         rebuilt, levels, record (15 figures were written to runs/signoff.csv)
   SIGNOFF PASS sre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its figures equal those of S2. ``runs/signoff.csv`` is the file that this
run wrote with ``--record``; later runs compare their figures with it. The
drc check drew 111 of the die's 551 windows of 10 um, as the command does
at this size. The lock was compared in the test command's run of the same
commit line (``lock`` 2 of 2 in ``make function``).

make signoff from a clean checkout: S4
--------------------------------------

``make signoff`` ran in a fresh clone of commit ``df5e3cc`` with an empty
build folder. It rebuilt every stage to GDS (7 minutes), with the same
figures as R3, ran the whole sign-off command (S4, 88 minutes) and then the
own checks.

.. code-block:: text

   SIGNOFF PASS sre: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   record       17 of 17 items passed
   steps        flow, signoff, floorplan, route, scan, reset, equiv-final
   7 passed, 0 failed

Base at netlist freeze: S5
--------------------------

S5 is ``SIGNOFF_FLAGS=--record make signoff`` in a fresh clone of commit
``eac40bf`` with an empty build folder, with the lock folder beside the
checkout, so that ``lock`` compared the project's copy of the limits. The
flow rebuilt layout R4 to GDS (its DEF and netlist equal those of
``build/sre`` byte for byte), the sign-off command ran alone for 82
minutes, and the own checks followed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 624 of 67681 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   steps        flow, signoff, floorplan, route, scan, reset, equiv-final
   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - S5
   * - setup slack, func, SS and FF
     - +15.9 ps, +209.8 ps
   * - setup slack, shift, SS and FF
     - +589.5 ps, +697.0 ps
   * - hold slack, func and shift, SS and FF
     - +14.7 ps, +6.9 ps
   * - clk_core mean latency and skew
     - 279.3 ps, 46.5 ps
   * - port skew
     - 24.4 ps
   * - placed cells, standard-cell area
     - 111,927, 17,681 um2
   * - power (workload)
     - 204.2 mW, of which 171.3 mW in the memories
   * - static drop
     - 2.10% VDD (14.7 mV), 2.14% VSS (15.0 mV), at map bank 5
   * - DRC markers beyond the stock classes
     - 0 (111 of 551 windows drawn)
   * - mutants caught
     - 96.7% of 30, 90.0% of 20 in control logic
   * - coverage
     - 99.4% lines, 98.7% branches

``runs/signoff.csv`` is the file that S5 wrote. The three surviving mutants
are those of ``tb/README.rst``: two proved equivalent in ``tests/mutants``
and the crossbar pointer of bank 1, which the assertion ``granted`` reports
in three runs but which the mutant check simulates without assertions.
The power and drop figures rest on the specified memory power and the
memories' typical-only Liberty, so they are estimates.

Record rows of the two revisions
--------------------------------

A release run compares every figure with ``runs/signoff.csv`` and cannot
write it (the command stops with "CI and releases compare figures with the
record; write it in a run of your own"). The rows of ``sre_eco1`` and
``sre_eco2`` were therefore written by two partial runs of commit ``d30be05``
on the stage databases of ``make eco1`` and ``make eco2``, one run for each
revision, side by side at 7 cores each:

.. code-block:: text

   signoff run signoff/sre_ecoN.toml --record -j 7 \
     --only bench,size,placement,routing,power,slack,constrained,exceptions

These are the checks whose figures the record holds. Each ran 8 checks, all
passed, in about 60 minutes; the command gave routing 2,263 s, power 1,640 s
and slack 1,162 s.

.. list-table::
   :header-rows: 1

   * - figure
     - sre (S5)
     - sre_eco1
     - sre_eco2
   * - synthesis cells (the revision's RTL)
     - 99,402
     - 99,652
     - 96,763
   * - standard-cell area
     - 17,681 um2
     - 17,703 um2
     - 17,682 um2
   * - wire length
     - 920,734 um
     - 922,110 um
     - 921,120 um
   * - power (workload)
     - 204.16 mW
     - 204.16 mW
     - 204.16 mW
   * - setup slack, worst
     - +15.9 ps
     - +15.9 ps
     - +15.9 ps
   * - hold slack, worst
     - +6.9 ps
     - +6.5 ps
     - +6.7 ps
   * - timed endpoints, excepted endpoints
     - 91,744, 2,276
     - 91,744, 2,276
     - 91,752, 2,280

The synthesis cells are those of the sign-off's own synthesis of each
revision's RTL, which is the reference of its equivalence check; the layouts
themselves are the frozen base with the change's cells. Revision eco2 has 8
more timed endpoints and 4 more excepted ones than the base, which its two new
flops bring; which pins they are was not read from the reports. The layouts that ``make signoff``
later rebuilt from a clean checkout were byte for byte those on which the
rows were written.

Release run S6
--------------

S6 is ``make signoff`` in a fresh clone of commit ``2f3a568`` with an empty
build folder and the lock folder beside the checkout, started at 17:09 UTC
on 2026-12-23 with nothing else on the machine. ``scripts/signoff.sh`` of
that commit built the base (7 minutes) and both revisions (3 minutes each)
to GDS, then ran ``signoff run signoff/NAME.toml -j 8 --release`` for
``sre``, ``sre_eco1`` and ``sre_eco2`` one after another. The DEF and the
netlist of each layout equal byte for byte those of the build folder on which
the record rows were written (R4, and the stage outputs of ``make eco1`` and
``make eco2``).

.. code-block:: text

   sre       SIGNOFF PASS sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
             record 17 of 17 items passed; lock 2 of 2                           4,189 s
   sre_eco1  FAIL  record  16 of 17 items passed
             listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_size
             SIGNOFF FAIL sre_eco1 (not signed off): 30 passed; failed: record;
             not applicable: antenna, rebuilt, levels                             4,098 s
   sre_eco2  FAIL  record  16 of 17 items passed, the same missing row
             SIGNOFF FAIL sre_eco2 (not signed off): 30 passed; failed: record;
             not applicable: antenna, rebuilt, levels                             3,988 s

Every other check of both revisions passed, ``frozen`` (5 of 5 and 6 of 6,
no change to clock tree, ports, pins, pin order or outline beyond eco2's two
listed flops), ``goals`` (3 of 3), ``faults`` (6 of 6 and 7 of 7), ``drc``,
``lvs``, ``ir``, ``gatesim``, ``rtl``, ``mutants`` and ``electrical``
among them. The record rows of the revisions had been written by partial
runs whose checks did not include ``frozen`` and ``goals``, which give the
figure ``eco_size``. Two partial recorded runs (``--only
bench,frozen,placement,goals --record``, one for each revision) then wrote
``eco_size`` (200 and 2), and runs of the same checks with ``record`` added
passed it 7 of 7 for each (commit ``b9f4704``). A ``--only frozen --record``
run before them wrote nothing ("the checks that ran gave no figure"), since
``eco_size`` is the goal's figure.

The own checks after each sign-off run failed in S6 without running:
``step`` in ``scripts/signoff.sh`` set the global ``name`` to its label and
so replaced the loop's revision name, and every check was sent to a folder
such as ``build/signoff-sre``. The fix, a local label, is commit
``7379be8``. With it, ``SIGNOFF_OWN_ONLY=1 make signoff`` ran in the same
checkout and build folder at commit ``b9f4704``; its builds found every
stage's inputs unchanged and remade nothing, and the 16 steps passed:

.. code-block:: text

   flow, eco1, eco2                        nothing remade
   floorplan                               PASS (base)
   route, route-eco1, route-eco2           PASS; chain 15: 577, 577, 579 flops traced and stitched
   scan, scan-eco1, scan-eco2              SCAN SHIFT PASS: 16 of 16 chains shift their pattern back
   reset, reset-eco1, reset-eco2           RESET X PASS
   equiv-final, equiv-eco1, equiv-eco2     equivalence checker exit 0 on each (35 s, 42 s, 47 s a step)

.. list-table:: Figures of S6
   :header-rows: 1

   * - figure
     - sre
     - sre_eco1
     - sre_eco2
   * - setup slack, func, SS and FF
     - +15.9 ps, +209.8 ps
     - +15.9 ps, +209.4 ps
     - +15.9 ps, +209.6 ps
   * - setup slack, shift, SS and FF
     - +589.5 ps, +697.0 ps
     - +589.5 ps, +697.0 ps
     - +589.4 ps, +697.0 ps
   * - hold slack, both modes, SS and FF
     - +14.7 ps, +6.9 ps
     - +17.1 ps, +6.5 ps
     - +15.4 ps, +6.7 ps
   * - clk_core mean latency and skew
     - 279.3 ps, 46.5 ps
     - 279.4 ps, 46.6 ps
     - 279.3 ps, 46.5 ps
   * - port skew
     - 24.4 ps
     - 24.4 ps
     - 24.4 ps
   * - placed cells, standard-cell area
     - 111,927, 17,681 um2
     - 112,127, 17,703 um2
     - 111,929, 17,682 um2
   * - cells added, moved, resized; nets rerouted
     -
     - 200, 0, 0; 532
     - 2, 0, 0; 40
   * - power (workload)
     - 204.16 mW
     - 204.16 mW
     - 204.16 mW
   * - static drop, VDD and VSS
     - 2.10%, 2.14%
     - 2.10%, 2.14%
     - 2.10%, 2.14%
   * - DRC markers beyond the stock classes
     - 0 (111 of 551 windows)
     - 0
     - 0
   * - ``rtl`` compare points on random cycles
     - 624 of 67,681
     - 627 of 67,681
     - 629 of 67,687
   * - mutants caught
     - 96.7%, 90.0%
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - coverage, lines and branches
     - 99.4%, 98.7%
     - 99.4%, 98.7%
     - 99.4%, 98.7%

The base's figures equal S5's. The three surviving mutants of each revision
are those of the base (``tb/README.rst``). S7 below is the single ``make signoff``
of a commit with the fix and the ``eco_size`` rows that gives all three
verdicts and the own checks in one run.

Release run S7: SIGNOFF PASS on all three
-----------------------------------------

S7 is ``make signoff`` in a fresh clone of commit ``1ff3902`` with an empty
build folder and the lock folder beside the checkout, started at 22:00 UTC
on 2026-12-23 with nothing else on the machine (15 cores, 47 GB), and ended
after 2 hours 21 minutes. ``scripts/signoff.sh`` built the base to GDS
(264 s) and both revisions (77 s and 75 s), then ran ``signoff run
signoff/NAME.toml -j 8 --release`` on ``sre``, ``sre_eco1`` and
``sre_eco2`` in turn, each followed by its own checks. From the run's log
(``build/signoff-steps/``)::

   PASS flow (264 s)      PASS eco1 (77 s)      PASS eco2 (75 s)
   SIGNOFF PASS sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels          2,687 s
   PASS floorplan, route, scan, reset, equiv-final
   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels             2,546 s
   PASS route-eco1, scan-eco1, reset-eco1, equiv-eco1
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels             2,731 s
   PASS route-eco2, scan-eco2, reset-eco2, equiv-eco2
   failed steps: none
   19 passed, 0 failed

Each sign-off run reports ``release`` true in its ``report.json`` and no
check left unrun. ``record`` passed 17 of 17 on the base and 18 of 18 on each
revision, ``lock`` 2 of 2 and 1 of 1. ``frozen`` passed 5 of 5 on eco1 and
6 of 6 on eco2 (no change to clock tree, ports, pins, pin order or outline;
eco2's two new flops are the two changes that its ``frozen.except`` allows),
and ``goals`` 2 of 2 on the base and 3 of 3 on each revision. The own checks
gave 16 of 16 scan chains shifting their pattern back in every revision
(chain 15 at 577, 577 and 579 flops), ``RESET X PASS`` in each, and an
equivalent verdict from the equivalence checker for each final netlist
against its RTL (24 to 28 s a step).

The sign-off command's input checksums (``report.json``, SHA-256) of the
three DEF files are ``4da05c559949...`` (base), ``bed1eb9292dd...`` (eco1)
and ``ef9013f85a21...`` (eco2); the base DEF is also the ``frozen`` start of
both revisions.

.. list-table:: Figures of S7, from each run's ``report.json``
   :header-rows: 1

   * - figure
     - sre
     - sre_eco1
     - sre_eco2
   * - setup slack, func, SS and FF
     - +15.9 ps, +209.8 ps
     - +15.9 ps, +209.4 ps
     - +15.9 ps, +209.6 ps
   * - setup slack, shift, SS and FF
     - +589.5 ps, +697.0 ps
     - +589.5 ps, +697.0 ps
     - +589.4 ps, +697.0 ps
   * - hold slack, both modes, SS and FF
     - +14.7 ps, +6.9 ps
     - +17.1 ps, +6.5 ps
     - +15.4 ps, +6.7 ps
   * - clk_core mean latency and skew at SS
     - 279.3 ps, 46.5 ps
     - 279.4 ps, 46.6 ps
     - 279.3 ps, 46.5 ps
   * - port skew
     - 24.4 ps
     - 24.4 ps
     - 24.4 ps
   * - synthesis cells (sign-off's own synthesis of the RTL)
     - 99,402
     - 99,652
     - 96,763
   * - placed cells, standard-cell area
     - 111,927, 17,681 um2
     - 112,127, 17,703 um2
     - 111,929, 17,682 um2
   * - cells added, moved, resized; nets rerouted
     -
     - 200, 0, 0; 532
     - 2, 0, 0; 40
   * - power (workload)
     - 204.16 mW
     - 204.16 mW
     - 204.16 mW
   * - static drop, VDD and VSS
     - 2.10%, 2.14%
     - 2.10%, 2.14%
     - 2.10%, 2.14%
   * - DRC markers beyond the stock classes
     - 0 (111 of 551 windows)
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - ``rtl`` compare points on random cycles
     - 624 of 67,681
     - 627 of 67,681
     - 78 of 67,687
   * - mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - coverage, lines and branches
     - 99.4%, 98.7%
     - 99.4%, 98.7%
     - 99.4%, 98.7%
   * - testbench runs together (``rtl_simulation_s``)
     - 22.9 s
     - 21.6 s
     - 33.2 s

Every figure that S6's table gives is the same in S7 but one: the ``rtl``
check of eco2 left 78 compare points to random cycles where S6 left 629, so
more of them were proved this time; why the count moved was not looked
into. The testbench times are sign-off's own measure, taken on a machine
with nothing else running; S6's record does not give them. The
surviving mutants are the base's three (``tb/README.rst``) in each revision:
one in ``sre_eval_feed.sv`` and two in control logic, the crossbar pointer
of map bank 1 among them. The sign-off runs took 42 to 46 minutes each, where S6's
took 66 to 70.

Record rows of R5
-----------------

The base moved to R5 (``runs/ports.rst``), whose wire length fell by 3.2%,
beyond the record's 2%. The rows of all three names were written again
before the release run by partial runs with ``--record`` of commit
``4b06c3f`` on the layouts of ``make final``, ``make eco1`` and ``make eco2``,
each in a worktree of its own so that no two wrote one file:

.. code-block:: text

   signoff run signoff/NAME.toml --record -j 3 \
     --only bench,size,placement,routing,power,slack,constrained,exceptions

A first attempt ran all three at 5 jobs side by side, and the machine ran out
of memory after 5 to 9 minutes (each run held up to five timer sessions of
3.7 GB). The base and eco1 then ran side by side at 3 jobs (about 31 minutes
each), and eco2 after them. Each passed its 8 checks. The rows moved from
R4's: wire length 920,734 to 891,341 um, standard-cell area 17,681 to
17,829 um2, power 204.16 to 203.94 mW, setup +15.9 to +16.6 ps and hold +6.9
to +5.7 ps for the base. ``eco_size`` of eco2 was written again as 3 after
its script changed (below).

Release run S8
--------------

S8 is ``make signoff`` in a fresh clone of commit ``45a88bc`` with an empty
build folder and the lock folder beside the checkout, started at 08:39 UTC on
2026-12-24 with nothing else on the machine, and ended after 1 hour 58
minutes. It built R5 (255 s), eco1 (68 s) and eco2 (68 s), and ran
``signoff run signoff/NAME.toml -j 8 --release`` on each name, each followed
by its own checks, the views and their read-back now among them::

   PASS flow (255 s)      PASS eco1 (68 s)      PASS eco2 (68 s)
   SIGNOFF PASS sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels          1,957 s
   PASS floorplan, route, scan, reset, equiv-final, views, views-check
   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels             2,160 s
   PASS route-eco1, scan-eco1, reset-eco1, equiv-eco1, views-eco1, views-check-eco1
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst port_buffer_irq/A 0.3374 ns (at most 0.32),
              spare_regs_inv_1/Y 0.3274 ns (at most 0.32)
   SIGNOFF FAIL sre_eco2: 30 passed; failed: electrical; not applicable: antenna, rebuilt, levels  2,318 s
   PASS route-eco2, scan-eco2, reset-eco2, equiv-eco2, views-eco2, views-check-eco2
   failed steps: signoff-sre_eco2
   24 passed, 1 failed

The DEF files of the base and eco1 equal byte for byte those on which the
record rows were written (SHA-256 ``d0e9f475f7a4...`` and
``9f18332a5298...``). Every own check passed, the read-back of the views
among them. The slowest gate-level run took 54 s (``resets +seed=9`` on the
final netlist, from random start 1), and ``gatesim`` took 1,190 s on the
base, against runs of up to 1,164 s each before the reset sweep was cut.

eco2 failed on the irq path. On R5 the irq buffer stands at its pin on the
north edge, about 150 um from the spare-gate island beside the register
block, and the script drove it from a spare ``INVx1``. Sign-off read 337 ps of
slew at the buffer's input against the limit of 320 ps at SS. The flow's
final report did not show it. ``flow/eco2.tcl`` now puts a new
``BUFx4_ASAP7_75t_L`` beside the inverter to drive the wire (commit
``c7ecfa1``), which gives 71 ps at the buffer by the flow's timer, and the
stage adds 3 cells. Its ``eco_size`` row was written again by ``signoff run
signoff/sre_eco2.toml --record -j 8 --only bench,frozen,placement,goals``
(4 passed, ``frozen`` 6 of 6, ``goals`` 3 of 3).

.. list-table:: Figures of S8, from each run's ``report.json``
   :header-rows: 1

   * - figure
     - sre
     - sre_eco1
     - sre_eco2 (failed)
   * - setup slack, func, SS and FF
     - +16.6 ps, +206.9 ps
     - +16.6 ps, +206.9 ps
     - +16.6 ps, +206.0 ps
   * - setup slack, shift, SS and FF (reset recovery)
     - +511.8 ps, +653.2 ps
     - +511.8 ps, +653.2 ps
     - +511.8 ps, +653.2 ps
   * - hold slack, both modes, SS and FF
     - +21.9 ps, +5.7 ps
     - +21.9 ps, +5.8 ps
     - +21.9 ps, +5.7 ps
   * - clk_core mean latency and skew at SS
     - 262.6 ps, 41.0 ps
     - 262.8 ps, 41.1 ps
     - 262.6 ps, 41.0 ps
   * - port skew
     - 27.1 ps
     - 27.0 ps
     - 27.1 ps
   * - synthesis cells (sign-off's own synthesis of the RTL)
     - 99,402
     - 99,652
     - 96,763
   * - placed cells, standard-cell area
     - 113,292, 17,829 um2
     - 113,492, 17,851 um2
     - 113,294, 17,829 um2
   * - cells added, moved, resized; nets rerouted
     -
     - 200, 0, 0; 506
     - 2, 0, 0; 41
   * - power (workload)
     - 203.94 mW
     - 203.94 mW
     - 203.94 mW
   * - static drop, VSS
     - 2.13%
     - 2.13%
     - 2.13%
   * - ``rtl``: next states proved, random runs
     - 21,710 of 21,791; 0 differences in 64 runs
     - 21,165 of 21,791; 0 differences
     - 21,712 of 21,793; 0 differences
   * - 12 bench runs together (``rtl_simulation_s``)
     - 8.1 s
     - 8.9 s
     - 10.8 s
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%

Release run S9: sre_eco2
------------------------

S9 is ``SIGNOFF_NAMES=sre_eco2 make signoff`` in a fresh clone of commit
``c7ecfa1``, which holds eco2's new irq driver and its record rows, with an
empty build folder and the lock beside the checkout, started at 10:48 UTC on
2026-12-24 with nothing else on the machine, and ended after 43 minutes. It
rebuilt the base, whose DEF equals S8's byte for byte (``d0e9f475f7a4...``),
and eco2 (``d76f8d87ec90...``), and ran eco2's sign-off with ``--release``
and its own checks::

   PASS flow (297 s)      PASS eco2 (77 s)
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels             2,099 s
   PASS route-eco2, scan-eco2, reset-eco2, equiv-eco2, views-eco2, views-check-eco2
   failed steps: none
   9 passed, 0 failed

``frozen`` passed 6 of 6 (the two new flops that the configuration lists, no
other change to clock tree, ports, pins, pin order or outline), ``goals`` 3
of 3 with ``eco_size`` 3, ``record`` 18 of 18 and ``faults`` 8 of 8. Its
figures equal S8's for eco2 within 0.4 ps: setup +16.6 ps at SS and +206.6
ps at FF, hold +21.9 and +5.7 ps, latency 262.6 ps, skew 41.0 ps, port skew
27.1 ps, drop 2.13%, power 203.94 mW, 3 cells added and 42 nets rerouted,
``rtl`` with 21,713 of 21,793 next states proved and no difference in 64
random runs, and the 12 bench runs in 12.5 s.

With S8 this gives SIGNOFF PASS with ``--release`` for all three names, in
two runs of two commits. A single ``make signoff`` of ``c7ecfa1`` or later
was not run.

Release run S10: SIGNOFF PASS on all three
------------------------------------------

S10 is ``make signoff`` in a fresh clone of commit ``6325bc5`` with an empty
build folder and the lock folder beside the checkout, started at 12:03 UTC on
2026-12-24 with nothing else on the machine, and ended after 1 hour 39
minutes with exit status 0. It built R5 (248 s), eco1 (69 s) and eco2
(67 s), whose DEF files equal byte for byte those of S8 and S9 (SHA-256
``d0e9f475f7a4...``, ``9f18332a5298...`` and ``d76f8d87ec90...``), and ran
``signoff run signoff/NAME.toml -j 8 --release`` on each name, each followed
by its own checks::

   PASS flow (248 s)      PASS eco1 (69 s)      PASS eco2 (67 s)
   SIGNOFF PASS sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels          1,929 s
   PASS floorplan, route, scan, reset, equiv-final, views, views-check
   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels             1,766 s
   PASS route-eco1, scan-eco1, reset-eco1, equiv-eco1, views-eco1, views-check-eco1
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels             1,688 s
   PASS route-eco2, scan-eco2, reset-eco2, equiv-eco2, views-eco2, views-check-eco2
   failed steps: none
   25 passed, 0 failed

Each ``report.json`` gives ``release`` true, the verdict PASS and no check
left unrun. ``record`` passed 17 of 17 (base) and 18 of 18 (each revision),
``faults`` 8 of 8, 7 of 7 and 8 of 8, ``frozen`` 5 of 5 and 6 of 6, and
``goals`` 2 of 2, 3 of 3 and 3 of 3. The views' read-back passed at 5 ps in
all three, with 0 ports beyond it. The views read from 0.92 ps less slack
than the flat block (``ahb_hrdata[1]`` of eco2) to 0.56 ps more
(``mac_req_subch[3]``); the base's extremes are -0.89 and +0.56 ps.

Gate-level runs: ``gatesim`` ran the 12 runs from four starts on the
synthesis and the final netlist of each name, 96 runs a name. The slowest
took 44.9 s of wall time (``test=resets,seed=9`` on the base's final netlist
from the all-ones start, by the simulator's own report in its log), against
the check's limit of 20 minutes.

.. list-table:: Figures of S10, from each run's ``report.json``
   :header-rows: 1

   * - figure
     - sre
     - sre_eco1
     - sre_eco2
   * - setup slack, func, SS and FF
     - +16.6 ps, +206.9 ps
     - +16.6 ps, +206.9 ps
     - +16.6 ps, +206.6 ps
   * - setup slack, shift, SS and FF (reset recovery)
     - +511.8 ps, +653.2 ps
     - +511.8 ps, +653.2 ps
     - +511.8 ps, +653.2 ps
   * - hold slack, both modes, SS and FF
     - +21.9 ps, +5.7 ps
     - +21.9 ps, +5.8 ps
     - +21.9 ps, +5.7 ps
   * - clk_core mean latency and skew at SS
     - 262.6 ps, 41.0 ps
     - 262.8 ps, 41.1 ps
     - 262.6 ps, 41.0 ps
   * - port skew
     - 27.1 ps
     - 27.0 ps
     - 27.1 ps
   * - synthesis cells (sign-off's own synthesis of the RTL)
     - 99,402
     - 99,652
     - 96,763
   * - placed cells, standard-cell area
     - 113,292, 17,829 um2
     - 113,492, 17,851 um2
     - 113,295, 17,829 um2
   * - wire length
     - 891,341 um
     - 892,690 um
     - 891,749 um
   * - cells added, moved, resized; nets rerouted
     -
     - 200, 0, 0; 506
     - 3, 0, 0; 42
   * - power (workload)
     - 203.94 mW
     - 203.94 mW
     - 203.94 mW
   * - static drop, VSS
     - 2.13%
     - 2.13%
     - 2.13%
   * - ``rtl``: next states proved, random runs
     - 21,710 of 21,791; 0 differences in 64 runs
     - 21,711 of 21,791; 0 differences
     - 21,713 of 21,793; 0 differences
   * - 12 bench runs together (``rtl_simulation_s``)
     - 9.6 s
     - 7.1 s
     - 7.1 s
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - coverage, lines and branches
     - 99.4%, 98.7%
     - 99.4%, 98.7%
     - 99.4%, 98.7%

Every figure of the base and eco1 equals S8's, and every figure of eco2
equals S9's, except the bench's run time, which is a measure of the machine,
and the count of next states that ``rtl`` proved for eco1 (21,165 in S8). This
is release 1.1: one ``make signoff`` of one commit with SIGNOFF PASS for all
three names and every own check passing.

Record rows of eco3
-------------------

Revision eco3 had no rows. They were written by a whole run with
``--record`` of commit ``9305994`` on the layout of ``make eco3``
(``build/sre_eco3``, DEF ``4a6d9b3ca9f4``), alone on the machine:

.. code-block:: text

   signoff run signoff/sre_eco3.toml --record -j 8 --out build/signoff/sre_eco3
   PASS  frozen       10 of 10 items passed
   PASS  goals        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

It took 38 minutes 47 seconds. Its figures equal eco2's in S10 for setup
(+16.6 ps at SS), hold (+5.7 ps at FF), latency (262.6 ps), skew (40.9 ps
against 41.0), port skew (27.1 ps), power (203.94 mW), drop (2.13%) and cell
area (17,829 um2). Wire length is 892,590 um against 891,742 um, and
``eco_size`` is 0. The 12 bench runs took 13.7 s (``rtl_simulation_s``), since
the ``config`` and ``empty`` runs of eco3 hold more passes. The slowest
gate-level run took 59.4 s of wall time (``test=resets,seed=9`` on the final
netlist from random start 3). ``rtl`` proved all but 79 of 67,687 compare
points, which rest on 20,000 random cycles with no difference.

Release run S12: SIGNOFF PASS on all four
-----------------------------------------

S12 is ``make signoff`` in a fresh clone of commit ``e53cc67`` with an empty
build folder and the lock folder beside the checkout, started at 19:24 UTC on
2026-12-24 with nothing else on the machine, and ended after 2 hours 44
minutes with exit status 0. It built R5 (262 s), eco1 (66 s), eco2 (63 s)
and eco3 (80 s). The DEF files of R5, eco1 and eco2 equal those of S10 byte
for byte, and eco3's equals that of its record run (``4a6d9b3ca9f4...``)::

   SIGNOFF PASS sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels          2,074 s
   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels             2,223 s
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels             2,284 s
   SIGNOFF PASS sre_eco3: 31 passed; not applicable: antenna, rebuilt, levels             2,409 s
   failed steps: none
   33 passed, 0 failed

Each ``report.json`` gives ``release`` true, the verdict PASS and no check
left unrun. ``record`` passed 17 of 17 (base) and 18 of 18 (each revision),
``frozen`` 5, 6 and 10 of their items, and ``goals`` 2, 3, 3 and 3. The own
checks passed on all four, the views' read-back at 5 ps with 0 ports beyond
it. eco3's views read from 0.93 ps less slack than the flat block
(``ahb_hrdata[1]``) to 0.56 ps more (``mac_req_subch[3]``).

.. list-table:: Figures of S12 that differ between names or from S10
   :header-rows: 1

   * - figure
     - sre
     - sre_eco1
     - sre_eco2
     - sre_eco3
   * - setup slack, func, SS and FF
     - +16.6 ps, +206.9 ps
     - +16.6 ps, +206.9 ps
     - +16.6 ps, +206.6 ps
     - +16.6 ps, +200.6 ps
   * - hold slack, both modes, SS and FF
     - +21.9 ps, +5.7 ps
     - +21.9 ps, +5.8 ps
     - +21.9 ps, +5.7 ps
     - +21.9 ps, +5.7 ps
   * - clk_core mean latency and skew at SS
     - 262.6 ps, 41.0 ps
     - 262.8 ps, 41.1 ps
     - 262.6 ps, 41.0 ps
     - 262.6 ps, 40.9 ps
   * - change size and nets rerouted
     -
     - 200, 506
     - 3, 42
     - 0, 43
   * - 12 bench runs together (``rtl_simulation_s``)
     - 10.5 s
     - 9.8 s
     - 11.8 s
     - 12.0 s
   * - slowest gate-level run, wall time
     - 46.5 s
     - 57.9 s
     - 54.0 s
     - 49.8 s

The other figures equal S10's in the three names it had (shift setup
+511.8 ps, port skew 27.0 to 27.1 ps, power 203.94 mW, drop 2.13%, mutants
96.7% and 95.0%, coverage 99.4% and 98.7%), and eco3's equal eco2's. This is
release 1.2: one ``make signoff`` of one commit with SIGNOFF PASS for all
four names and every own check passing.

Release run S13: the base failed ``record`` on the reference synthesis
----------------------------------------------------------------------

S13 is ``make signoff`` in a fresh clone of commit ``918cd49`` with an empty
build folder and the lock folder beside the checkout, started at 12:00 UTC on
2026-12-25 with nothing else on the machine. It built the frozen layout and
the base change (328 s), eco1 (84 s), eco2 (89 s) and eco3 (107 s). The
frozen layout's DEF equals R5's (``d0e9f475f7a4``); the base E6 is
``de73af64237c``, eco1 ``a32524da9aa2``, eco2 ``ffaa32bae46d`` and eco3
``e49a3a0e38c6``, the same as in the trial builds before it::

   FAIL  record       17 of 18 items passed, 0 s
           fail synth_cells: 97054, recorded as 99402 (within 1.99e+03)
   SIGNOFF FAIL sre (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every other check passed, ``frozen`` 5 of 5 against R5 (4 cells added, 10
nets routed again) and ``crossings`` 8 of 8 with ``other/rst_fabric_n``
printed as not verified. ``synth_cells`` counts the reference synthesis,
which is now the synthesis of the changed RTL and has 2.4% fewer cells than
R5's netlist. The own checks that followed passed (floorplan, route with the
listed skew miss, scan shift, reset). The run was then stopped: the revisions'
rows of ``synth_cells`` held the old syntheses as well, eco1's and eco3's
more than 2% off.
The equivalence of the base's final netlist, left running beside the next
runs, ended with no answer after 2,329 s, its search budget spent
(``tools/README.rst``). No run of that proof has given a verdict
(``ahb_reset.rst``). The rows were written again by ``--only size --record`` runs on
S13's build (commit ``c032805``).

Runs S13b: the revisions on S13's build
---------------------------------------

With the ``synth_cells`` rows written again, the sign-off command ran on
S13's build folder for ``sre_eco1``, ``sre_eco2`` and ``sre_eco3`` with
``--release``, one after another from 12:56 UTC, at 8 jobs. These are runs
of the command on one build of commit ``c032805``, not one ``make signoff``::

   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels          1,965 s
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels          2,127 s
   SIGNOFF PASS sre_eco3: 31 passed; not applicable: antenna, rebuilt, levels          about 2,080 s

Each ``report.json`` gives ``release`` true and no check left unrun.
``record`` passed 18 of 18 on each, ``frozen`` 5, 6 and 10 of their items,
and ``crossings`` printed ``other/rst_fabric_n`` as not verified. The figures
equal S12's within 0.4 ps of slack and clock and 0.01 mW of power, except
the reference syntheses (97,074, 97,706 and 97,002 cells). The mutant check
left the two survivors that ``tb/README.rst`` shows equivalent at the ports
(``feed_lane_last`` and ``sort_mid_any``). The route check, the scan shift
and the four-state reset passed on all three layouts. The own equivalence
proofs of eco1 and eco2, started beside the sign-off runs, ended with no
answer (eco1 after 2,369 s) or were stopped.

Release run S14: release 1.3
----------------------------

S14 is ``make signoff`` in a fresh clone of commit ``32af221`` with an empty
build folder, started at 16:16 UTC on 2026-12-25 with nothing else on the
machine, at 8 jobs for each sign-off run. It built the frozen layout and the
base change (292 s), eco1 (69 s), eco2 (72 s) and eco3 (84 s). Their DEF
files equal S13's: frozen ``d0e9f475f7a4`` (R5), base E6 ``de73af64237c``,
eco1 ``a32524da9aa2``, eco2 ``ffaa32bae46d`` and eco3 ``e49a3a0e38c6``
(first 12 digits of SHA-256)::

   SIGNOFF PASS sre: 31 passed; not applicable: antenna, rebuilt, levels            1,987 s
   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels       1,846 s
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels       1,848 s
   SIGNOFF PASS sre_eco3: 31 passed; not applicable: antenna, rebuilt, levels       1,878 s

Each ``report.json`` gives ``release`` true and no check left unrun.
``record`` passed 18 of 18 on each name; ``frozen`` 5, 5, 6 and 10 of its
items; ``faults`` 8, 7, 8 and 8. ``equiv`` proved 21,756 of 21,756
registers of the base's and eco1's layout netlists equal to their syntheses
(21,758 on eco2's and eco3's), and ``crossings`` printed ``other/rst_fabric_n`` as listed and not
verified. The run's script counted 33 steps passed and 0 failed, in
2 hours 19 minutes (16:16 to 18:35 UTC). The own checks after each sign-off run:

- the floorplan check on the frozen placement (base only);
- the route check with the wiring report (0 unrouted nets, 0 wiring faults
  on every layout) and the listed miss ``route/clock/slow`` (74.4 ps over
  21,197 sinks at SS; 45.9 ps at FF);
- the scan shift through all 16 chains and the four-state reset;
- the synthesis of each revision's RTL proved equal to that RTL by the
  equivalence checker (17 to 21 s);
- the views and their read-back: 0 ports beyond 5 ps on every layout, the
  views' slack less the flat one from -1.13 ps (``ahb_hreadyout``, setup)
  to +0.56 ps.

Figures, base / eco1 / eco2 / eco3:

- setup, func: SS +16.6 ps on each; FF +206.6 / +207.0 / +206.7 / +200.6 ps;
- shift: +511.8 ps (SS);
- hold, both modes: SS +21.9 ps, FF +5.7 / +5.8 / +5.7 / +5.7 ps;
- clk_core at sign-off's registers: latency 262.6 / 262.8 / 262.6 / 262.5 ps,
  skew 41.0 / 41.1 / 41.0 / 41.2 ps; port skew 27.1 / 27.0 / 27.1 / 27.2 ps;
- IR drop 2.13%, power 203.94 mW on each;
- mutants 96.7% and 95.0%, coverage 99.4% and 98.7% on each;
- the bench's 12 runs 7.6 / 6.9 / 8.8 / 10.1 s by sign-off's measure, and
  the slowest gate-level run 50.6 / 46.0 / 44.6 / 46.1 s of wall time;
- reference synthesis 97,054 / 97,074 / 97,706 / 97,002 cells; placed cells
  113,296 / 113,496 / 113,299 / 113,299.

The figures equal S13's and S13b's within 0.4 ps of slack and clock, apart
from the bench's run times. Coverage on eco3 is 99.37% and 98.72%. The
mutant check left the same two survivors, which ``tb/README.rst`` shows
equivalent at the ports.
