Revision eco2 on layout R4
==========================

Revision eco2 adds ``IRQ_STATUS[1]`` and ``IRQ_ENABLE[1]``, the short-pass
interrupt of the interface's section Revisions. The stage ``flow/eco2.tcl``
ran by ``make eco2`` on the frozen base, layout R4 (``build/sre/final.odb``,
commit ``eac40bf``), and wrote ``build/sre_eco2``. The stage took 43 s.

Change
------

The stage finds the terms by query from the interrupt registers of the base,
as the plan's subsection Revision eco2 lists them, wires the new logic from 19
spare gates of the island ``spare_regs`` (6 NAND2, 4 NOR2, 4 AOI21, 5 INV),
and adds the two scan flops ``u_regs.short_status`` and
``u_regs.short_enable`` beside ``irq_status``, on its clock leaf and scan
enable net, stitched after it in chain 15. The plan's estimate on R3 was 22
gates with an inverted copy of ``ahb_hwdata[1]``. On R4 that bit exists near
the register block only in true form, the inverted net ending at the port's
first inverter about 65 um to the north, so the clear term of ``short_status``
and the load term of ``short_enable`` were rewritten with AOI21 gates that
take the true bit, which saves three gates.

The short flag is sampled on the ungated fabric leaf, a new endpoint of the
qualified crossing of the pass summary (finding E4 of the design review).
Mirroring the base, which samples ``last_short`` on the clock that the capture
gates, was not taken: the clear by a write would have no clock edge there, and
a set from ``last_short`` one cycle later is not the revision's RTL. The
sign-off entry for the pass summary keeps ``u_cfg.stat_short`` and its reason
now names the new endpoint. The crossing check lists
``u_cfg.stat_short -> u_regs.short_status`` under that entry and passes.

Before the layout, the planned gates were simulated on the cones of the base
netlist against the revision's RTL equations of the two next states, ``irq``
and ``ahb_hrdata[1]``, with 20,000 random vectors, and the stage's netlist
before routing with 5,000 more: no mismatch. Three gates mutated in the
planned list (a wrong reset polarity, a wrong address decode, an open write
data input) gave 1,253, 62 and 61 mismatches in 3,000 vectors. That script was
not added to the project, since ``make eco2-equiv`` is the proof.

.. code-block:: text

   eco2: 19 spare gates used: spare_regs_nand2_0 ... spare_regs_inv_4
   scan chain 15  clk_fabric   579 flops    4400.5 um between flops    65 links between leaves  ...
   Placement Analysis: max displacement 2.5 u
   eco: 37 nets to route again
   router violations: 0
   eco size: cells added 2, removed 0, resized 0, moved 0
   scan trace: 16 of 16 chains reach their own scan output

Results
-------

The base figures are the flow's own final timing of R4 and sign-off run S5
(``runs/signoff.rst``). The revision's sign-off figures come from the partial
run listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - base R4
     - eco2
   * - cells added, removed, resized, moved
     -
     - 2, 0, 0, 0
   * - spare gates in use (``spare_regs``)
     - 0 of 50
     - 19 of 50
   * - nets routed again (stage, sign-off ``frozen``)
     -
     - 37, 40
   * - router violations
     - 0
     - 0
   * - flow, setup WNS at SS and FF
     - +11.0 ps, +198.8 ps
     - +11.0 ps, +198.8 ps
   * - flow, hold WNS at SS and FF
     - +23.6 ps, +5.9 ps
     - +23.6 ps, +5.9 ps
   * - sign-off, setup func at SS and FF
     - +15.9 ps, +209.8 ps
     - +15.9 ps, +209.6 ps
   * - sign-off, hold func and shift at SS and FF
     - +14.7 ps, +6.9 ps
     - +15.4 ps, +6.7 ps
   * - ``clk_fabric`` sinks, skew at SS
     - 583, 4.7 ps
     - 585, 4.4 ps
   * - scan chain 15
     - 577 flops
     - 579 flops

The new paths keep wide margins in sign-off: the crossing from
``u_cfg.stat_short`` to ``short_status`` has +612.8 ps against its maximum
delay of one core period at SS, ``ahb_hrdata[1]`` and ``irq`` +1,435.4 ps and
+1,628.0 ps of output setup, and the new scan links +22.7 ps of hold at FF.
The worst hold path at FF is still ``mac_req_start[6]`` to
``u_ctrl.pass_start[6]``, which the change does not touch, at +6.7 ps where S5
read +6.9 ps. At SS the worst hold path, from the port ``scan_in[14]``, reads
0.7 ps more than S5's worst. Neither difference was diagnosed.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - ``make eco2-equiv``
     - EQUIVALENT, exit 0, 35 s (42 s when run again last)
   * - ``scripts/check_route.py build/sre_eco2/reports``
     - 0 route checks failed, chain 15 579 flops traced and stitched
   * - ``make scan-sim`` on ``build/sre_eco2/final.v``
     - SCAN SHIFT PASS, 16 of 16 chains, chain 15 579 flops
   * - ``make reset-sim`` on ``build/sre_eco2/final.v``
     - RESET X PASS
   * - sign-off ``design``, ``bench``, ``frozen``, ``equiv``, ``slack``,
       ``crossings``, ``structure``
     - PASS (14, 16, 6, 6, 42, 8 and 7 items)
   * - sign-off ``placement``, ``goals``
     - PASS (4 and 3 items), in a second run
   * - sign-off ``rtl``
     - PASS (7 items, 921 s), in a third run

The equivalence target was also run on the base netlist against the
revision's RTL, with its work folder outside the build: NOT-EQUIVALENT, exit
1. Its line in ``build/sre_eco2/logs/times.txt`` (exit 1, 287 s) is that run.
The revision's own runs are the lines with exit 0.
The route check was run on a copy of the reports with the base's stitch
report in place: ``FAIL scan/chain15: 579 flops traced to
scan_out[15], 577 stitched on clk_fabric``. That case is now the fault
``scan_report_of_base`` of ``signoff/sre_eco2.toml``.

The sign-off configuration ``signoff/sre_eco2.toml`` includes only the
specification's limits, freezes the clock tree, ports, pins, pin order and
outline of ``build/sre/final.def`` with the two new flops listed as the clock
tree's only change, and bounds ``cells_added + cells_moved`` at 300. The
floorplan fault was dropped, since the revision has no placed database of its
own, and the scan and reset faults now run their simulations on the revision's
netlist.

Open
----

The goals check needs the figures of ``bench``, ``frozen`` and ``placement``
in the same run, so the run above, which left out placement, reported an
error for ``die_area_um2`` while ``eco_size`` (2, at most 300) and
``bench_selection_cycles`` passed. A second run with ``--only
bench,frozen,placement,goals`` passed all four checks: ``goals`` 3 of 3
(``eco_size`` 2, ``die_area_um2`` 53,011, ``bench_selection_cycles`` 2,896).

The ``rtl`` check is not a full proof: 629 of 67,687 compare points rest on
20,000 random cycles (S5: 624 of 67,681), in the evaluation sums, the intake's
squares and powers and the projection dividers, none in the register block.

Not run: a whole sign-off run (``gatesim``, ``faults``, the layout, deck and
power checks among them), which is left to the full run of all levels.

The stitch report's length of chain 15 (4400.5 um) counts the new flops
where they were stitched, as the base's stitch report counts the places at
stitching, before the later placement steps. At the legalized places of the
new flops the chain is 8.7 um longer.

Whole sign-off run S6
---------------------

The release run S6 (``runs/signoff.rst``) rebuilt this stage from a clean
checkout of commit ``2f3a568`` (DEF and netlist equal byte for byte to those
above) and ran ``signoff run signoff/sre_eco2.toml -j 8 --release`` alone on
the machine, in 3,988 s. The sections above record the earlier partial runs.

.. code-block:: text

   PASS  frozen 6 of 6, goals 3 of 3 (eco_size 2 at most 300), faults 7 of 7,
         gatesim 24 of 24, drc 3 of 3, lvs 7 of 7, ir 2 of 2, electrical 13 of 13,
         slack 42 of 42, rtl 7 of 7, mutants 2 of 2 and the rest: 30 checks
   FAIL  record   16 of 17 items passed
                  listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_size
   SIGNOFF FAIL sre_eco2 (not signed off): 30 passed; failed: record;
   not applicable: antenna, rebuilt, levels

Sign-off's figures: setup +15.9 ps at SS and +209.6 ps at FF (func), hold
+15.4 ps at SS and +6.7 ps at FF in both modes, 2 cells added, 0 moved,
0 resized, 40 nets rerouted, 629 of 67,687 ``rtl`` compare points on
random cycles. The row ``eco_size`` is now in ``runs/signoff.csv``, and a
partial run of ``bench``, ``frozen``, ``placement``, ``goals`` and
``record`` passed record 7 of 7. The revision is not signed off until a
whole run passes. The own checks on S6's build (route check, scan shift,
reset simulation and ``make eco2-equiv``) passed, run apart with
``SIGNOFF_OWN_ONLY=1 make signoff``.

Whole sign-off run S7: SIGNOFF PASS
-----------------------------------

The release run S7 (``runs/signoff.rst``) rebuilt this stage from a clean
checkout of commit ``1ff3902`` in 75 s and ran ``signoff run
signoff/sre_eco2.toml -j 8 --release`` alone on the machine, in 2,731 s:

.. code-block:: text

   PASS  lock 1 of 1, frozen 6 of 6 (the two new flops are the two changes that
         frozen.except allows), goals 3 of 3 (eco_size 2 at most 300), faults 7 of 7,
         record 18 of 18, gatesim 24 of 24, drc 3 of 3, lvs 7 of 7, ir 2 of 2,
         electrical 13 of 13, slack 42 of 42, rtl 7 of 7, mutants 2 of 2
         and the rest: 31 checks
   N/A   antenna, rebuilt, levels
   SIGNOFF PASS sre_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off's figures: setup +15.9 ps at SS and +209.6 ps at FF (func),
+589.4 ps at SS (shift), hold +15.4 ps at SS and +6.7 ps at FF in both
modes, 2 cells added, 0 moved, 0 resized, 40 nets rerouted, 78 of 67,687
``rtl`` compare points on random cycles (629 in S6), drop 2.10% (VDD) and
2.14% (VSS). The own checks that followed in the same run passed: the route
check (chain 15 at 579 flops), the scan shift through all 16 chains, the
four-state reset simulation and ``make eco2-equiv`` (equivalent).

On the base R5
--------------

The base moved to layout R5, whose port buffers stand at their pins
(``runs/ports.rst``), and the stage runs again on R5's routed database. Its
queries that started at a port had to move to the port buffer:

- The write-data trace started at the net of ``ahb_hwdata[1]`` and passed an
  inverter pair. On R5 that net holds only the buffer at the pin, so the old
  loop would have stopped at once and joined two spare gates 65 um away to
  the port net, in front of the buffer. The trace now starts at the port
  buffer's output and passes single buffers and inverters up to the first
  net of the port's polarity that reaches logic.
- The read qualifier was found as an ``AOI21`` driving the read-data
  buffer's input. A repair buffer on that net would have stopped the stage,
  so the query now passes over buffers.
- The port buffers are dont_touch, which also bars moving their pins, so the
  stage lifts that mark around each pin it moves and sets it again.
- The stage stops with an error when a port net holds any cell but its
  buffer, and writes the port report that the route check reads.

- The irq buffer now stands at its pin on the north edge, about 150 um from
  the spare-gate island. The release run S8 failed the revision's
  ``electrical`` check on that wire, driven by a spare ``INVx1``: 337 ps of
  slew at the buffer's input against 320 ps at SS (``runs/signoff.rst``). A
  new ``BUFx4_ASAP7_75t_L`` beside the inverter now drives it, 71 ps by the
  flow's timer.

On R5 the stage uses 19 spare gates and adds 3 cells (2 flops and the
buffer), moves and resizes none, and routes 38 nets again (40 on R4). The final netlist is proved equal
to the patched RTL (``make eco2-equiv``), the route check passes with the
port measure (farthest buffer 4.06 um, largest input 1.331 fF in S10), and
``make views-check-eco2`` passes with no port beyond 5 ps. The flow's final
timing equals the base's: setup +12.0 ps at SS, hold +7.5 ps at FF.

The release run S9 (``runs/signoff.rst``) gave the revision with the new
driver SIGNOFF PASS with ``--release``, 31 checks passed, ``electrical``
13 of 13, ``frozen`` 6 of 6, ``goals`` 3 of 3, and every own check passed.
The release run S10 of commit ``6325bc5`` gave it SIGNOFF PASS again with the base
and eco1 in one ``make signoff``, with the same figures (``runs/signoff.rst``).
