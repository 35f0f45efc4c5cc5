Revision eco1 on layout R4
==========================

Revision eco1 lets an update of equal level and higher priority (a lower
priority code) replace the priority bits of a map entry. The stage
``flow/eco1.tcl`` makes the change on the frozen base, layout R4
(``build/sre/final.odb`` of commit ``eac40bf``), and writes
``build/sre_eco1``. ``make eco1`` ran the stage in 47 s with 4 threads.

Cause and fix
-------------

Each of the 32 merges (8 banks, 4 entries) writes a priority bit as
``(not S and s) or (u and not T)``, with a keep select ``S`` and a take
select ``T`` that both derive from ``touched and greater``. The approach
that the design review checked changed ``S`` only, which drops the stored
bits without taking the update's, and after its fix it needed 9 cells a
merge, 288 in all, with a gate added on both selects.

The stage instead gates one term of the level compare that both selects
already share: held low (high at the one NAND2 take select) while the
update's priority code is lower, it makes both selects read "greater".
Each merge gets that AND2 (OR2 once) and a five-gate priority compare that
rebuilds the stored bits from the nets of the final OA332 gates. Each bank
gets a BUFx4 for the select of the register file's high half, which all
twelve stored-bit gates take and whose tree starts the merge path. In banks
4 to 7 an inverter of the nearest spare island gives the update's priority
bit 0. The stage finds all of this by query from the ``w_data`` registers
and stops on any gate of another kind. ``doc/plan.rst`` (Revision eco1)
describes the terms.

.. code-block:: text

   eco1: 192 gates in the merges, 8 buffers, spare inverters used: spare_map4_inv_9 spare_map5_inv_9 spare_map6_inv_9 spare_map7_inv_9
   router violations: 0
   wiring faults: 0
   eco size: cells added 200, removed 0, resized 0, moved 0
   scan trace: 16 of 16 chains reach their own scan output
   merge path: worst setup slack 77.3 ps at u_map.g_bank[4].u_bank.w_data[8]$_SDFF_PP0_/D, limit 60.0 ps: PASS

.. list-table:: Size of the change
   :header-rows: 1

   * - figure
     - stage (``eco_size.rpt``)
     - sign-off ``frozen``
   * - cells added
     - 200 (32 O2A1O1I, 64 OAI21, 33 MAJ, 31 MAJI, 31 AND2, 1 OR2, 8 BUFx4)
     - 200
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - spare cells used
     - 4 INV
     -
   * - nets routed again
     - 456
     - 532

Timing
------

The gates sit beside the late part of the merge path, and the gated term
hands four of its loads to the new gate, so the merge path gained slack in
seven of eight banks. The figures are the flow's own, on extracted wires
(``reports/final_merge_slack.rpt`` and ``reports/final_slack.rpt`` of
``build/sre`` and ``build/sre_eco1``).

.. list-table:: Setup slack of the merge path (ps), SS
   :header-rows: 1

   * - bank
     - R4
     - eco1
   * - 0
     - 91.1
     - 90.2
   * - 1
     - 84.7
     - 92.9
   * - 2
     - 93.2
     - 102.8
   * - 3
     - 82.4
     - 86.7
   * - 4
     - 69.2
     - 77.3
   * - 5
     - 88.3
     - 100.2
   * - 6
     - 88.1
     - 96.2
   * - 7
     - 87.2
     - 97.9

.. list-table:: Worst slack of the whole design (ps)
   :header-rows: 1

   * - check
     - R4, flow
     - eco1, flow
     - R4, sign-off S5
     - eco1, sign-off
   * - setup, SS
     - +11.0
     - +11.0
     - +15.9
     - +15.9
   * - setup, FF
     - +198.8
     - +198.6
     - +209.8
     - +209.4
   * - hold, SS
     - +23.6
     - +23.6
     - +14.7
     - +17.1
   * - hold, FF
     - +5.9
     - +5.9
     - +6.9
     - +6.5

The whole design's worst paths lie outside the map banks. Sign-off's hold
figures differ from S5 by up to 2.4 ps on such paths (at FF from
``mac_req_start[6]`` to ``u_ctrl.pass_start[6]``), which the change does not
touch.
No timing fix was needed. The buffers were chosen on a trial without them,
timed on the placement's parasitics, in which the merge path of banks 2, 6
and 7 kept 25, 55 and 21 ps less than with them (bank 6 at 49.6 ps).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco1-equiv``
     - EQUIVALENT, exit 0, 40 s
   * - merge cones of ``final.v`` simulated against the revision's rule
     - 0 mismatches in 64,000 random vectors (2,000 a merge, half of them on
       equal levels)
   * - ``scripts/check_route.py build/sre_eco1/reports``
     - 0 route checks failed
   * - ``make scan-sim`` on the changed netlist
     - SCAN SHIFT PASS, 16 of 16 chains
   * - ``make reset-sim`` on the changed netlist
     - RESET X PASS
   * - sign-off ``design``, ``bench``, ``frozen``, ``equiv``, ``slack``
     - PASS (14, 16, 5, 6 and 42 items), the bench with the revision's cases
       of commit ``c12bd7b``
   * - sign-off ``structure``, ``placement``, ``crossings``
     - PASS (7, 4 and 8 items)
   * - sign-off ``rtl``
     - PASS (7 items), 627 of 67,681 compare points on 20,000 random cycles
       instead of a proof, none of them in ``u_map`` (624 in S5)
   * - sign-off ``faults``
     - PASS (6 items: the route check on damaged clock, scan and threshold
       reports, the scan shift on a cut chain and on a tied scan enable, and
       the reset simulation on an unreset output register)
   * - sign-off ``goals``
     - ``eco_size`` 200 (at most 300) and ``bench_selection_cycles`` 2896
       (at most 3072) in the first run, ``die_area_um2`` 53,011 (at most
       53,012) in the second

Both comparisons were seen to fail on the base netlist, which keeps the old
rule: the cone simulation found 1,338 mismatches in 9,600 vectors, and the
equivalence checker, run on a copy of ``build/sre/final.v`` against the
revision's RTL, ended with no proof (exit 2) after 865 s. The cone
simulation takes the 32 merges' logic cones from the netlist, from the
registers that the selects read up to the ``w_data`` registers, and
evaluates them against the rule of ``merge_entry``. It is a review script,
not one of the project's checks.

Not run or not met
------------------

Besides ``rtl`` and ``faults``, sign-off ran in two partial runs, of 20 and
5 minutes: ``--only design,bench,frozen,equiv,slack,goals`` and
``--only placement,goals,structure,crossings``.
In each, ``goals`` ended in error on the goals whose figures come from checks
that the run left out (``die_area_um2`` from ``placement`` in the first,
``eco_size`` and ``bench_selection_cycles`` in the second), so each goal
passed in one run and no run passed all three. The sign-off checks
``gatesim``, ``electrical``, ``routing``, ``antenna``, ``drc``,
``lvs``, ``ir`` and the rest of a whole run were not run for this revision.
The merge cones were simulated over random vectors, not every input. The
revision's configuration leaves out the base's floorplan fault, because the
stage writes no placed database and ``frozen`` keeps the outline and pins.

Whole sign-off run S6
---------------------

The release run S6 (``runs/signoff.rst``) rebuilt this stage from a clean
checkout of commit ``2f3a568`` (DEF and netlist equal byte for byte to those
above) and ran ``signoff run signoff/sre_eco1.toml -j 8 --release`` alone on
the machine, in 4,098 s. The sections above record the earlier partial runs.

.. code-block:: text

   PASS  frozen 5 of 5, goals 3 of 3 (eco_size 200 at most 300), faults 6 of 6,
         gatesim 24 of 24, drc 3 of 3, lvs 7 of 7, ir 2 of 2, electrical 13 of 13,
         slack 42 of 42, rtl 7 of 7, mutants 2 of 2 and the rest: 30 checks
   FAIL  record   16 of 17 items passed
                  listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_size
   SIGNOFF FAIL sre_eco1 (not signed off): 30 passed; failed: record;
   not applicable: antenna, rebuilt, levels

Sign-off's figures: setup +15.9 ps at SS and +209.4 ps at FF (func), hold
+17.1 ps at SS and +6.5 ps at FF in both modes, 200 cells added, 0 moved,
0 resized, 532 nets rerouted, 627 of 67,681 ``rtl`` compare points on
random cycles. The row ``eco_size`` is now in ``runs/signoff.csv``, and a
partial run of ``bench``, ``frozen``, ``placement``, ``goals`` and
``record`` passed record 7 of 7. The revision is not signed off until a
whole run passes. The own checks on S6's build (route check, scan shift,
reset simulation and ``make eco1-equiv``) passed, run apart with
``SIGNOFF_OWN_ONLY=1 make signoff``.

Whole sign-off run S7: SIGNOFF PASS
-----------------------------------

The release run S7 (``runs/signoff.rst``) rebuilt this stage from a clean
checkout of commit ``1ff3902`` in 77 s and ran ``signoff run
signoff/sre_eco1.toml -j 8 --release`` alone on the machine, in 2,546 s:

.. code-block:: text

   PASS  lock 1 of 1, frozen 5 of 5, goals 3 of 3 (eco_size 200 at most 300),
         faults 6 of 6, record 18 of 18, gatesim 24 of 24, drc 3 of 3, lvs 7 of 7,
         ir 2 of 2, electrical 13 of 13, slack 42 of 42, rtl 7 of 7, mutants 2 of 2
         and the rest: 31 checks
   N/A   antenna, rebuilt, levels
   SIGNOFF PASS sre_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off's figures: setup +15.9 ps at SS and +209.4 ps at FF (func),
+589.5 ps at SS (shift), hold +17.1 ps at SS and +6.5 ps at FF in both
modes, 200 cells added, 0 moved, 0 resized, 532 nets rerouted, 627 of 67,681
``rtl`` compare points on random cycles, drop 2.10% (VDD) and 2.14% (VSS).
The own checks that followed in the same run passed: the route check, the
scan shift through all 16 chains, the four-state reset simulation and ``make
eco1-equiv`` (equivalent). The merge-path slack above comes from the flow's
timer on E1; sign-off's ``slack`` check gives the worst path only.

On the base R5
--------------

The base moved to layout R5, whose port buffers stand at their pins
(``runs/ports.rst``), and the stage runs again on R5's routed database. None
of its queries starts at a port, so the script is unchanged. The shared part
of both stages (``flow/eco.tcl``) now stops with an error when a port net
holds any cell but its buffer, and writes the port report that the route
check reads.

On R5 the stage added 200 cells, moved and resized none, and routed 460 nets
again (532 on R4). The final netlist is proved equal to the patched RTL
(``make eco1-equiv``), the route check passes with the port measure, and
``make views-check-eco1`` passes with no port beyond 5 ps. The flow's final
timing gives setup +12.0 ps at SS and hold +7.5 ps at FF, and the merge
slack is 70.5 ps or more in every bank (flow's timer).
