Placement runs P1 to P5
=======================

The first placements of the full design were judged at the SS corner with the
functional constraints and ideal clocks, against the aim of coming within
41 ps (5%) of the 813.8 ps period before the clock tree.

P1 and P2: lane count
---------------------

P1 placed the first RTL at 8 lanes (126,462 cells, die about 297 x 201 um).
WNS was -145.2 ps with the sorter merge and the projection divider among the
worst paths. P2 placed the same RTL at 4 lanes, the count chosen in
``lanes.rst`` (89,841 cells, die 273.5 x 185.8 um): WNS -72.8 ps and TNS
-2,280 ps over 147 endpoints. Its worst paths were three one-cycle structures
in the RTL:

.. code-block:: text

   u_intake.rec_take_subch[20] -> u_intake.part_sum[5][22]    -72.8 ps  masked 4-operand 32-bit sum
   g_eval[0].u_eval.mid_sum[2][1] -> out_rssi[11]             -63.9 ps  8-operand RSSI sum
   u_intake.in_i[39] -> sq_i[3][22]                           -53.6 ps  12-bit signed square
   u_sort.group_q[64] -> u_sort.list_entry[2042]              -21.9 ps  sorter merge (the one-cycle loop)

P3: RTL pipelining
------------------

The record sum was split into one level of pairs a cycle, the estimate
magnitudes got a stage ahead of the squares, and the evaluation lane's RSSI
sum got one more stage. The testbench passed unchanged apart from the
workload taking 2,896 cycles. P3 then gave -104.2 ps: the three paths were
gone, but the squarer still missed by 93 ps and the sorter merge by 104 ps.
The squarer's path showed a ripple chain of eleven ``FAx1`` carry outputs,
and the merge path started on a scan flop of drive 1 loaded by 20 fF (130 ps
clock to output) followed by a serial compare.

P4: no full-adder cell
----------------------

With ``FAx1`` barred in synthesis and in the layout's repairs, synthesis built
the adders and the squarer from faster gates (99,426 cells, +8%). WNS became
-11.7 ps and TNS -51 ps; only the sorter merge and two evaluation-lane
endpoints still missed.

P5: setup repair at placement
-----------------------------

Placement had no timing repair. With ``repair_timing`` after the second
electrical repair, the remaining endpoints were mended by sizing (the flops
of the sorter list among them): WNS +38.8 ps, TNS 0, hold +24.9 ps, no slew,
capacitance or fanout violation, 7.2% SLVT cells, utilization 60.2%, and a
global route with no overflow (2.9% of the die above the detailed router's
capacity locally, the tightest at a map-pair channel mouth).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
   * - P2
     - LANES 4
     - -72.8
     - -2,280
     - 89,841
   * - P3
     - three paths pipelined
     - -104.2
     - -12,897
     - 91,860
   * - P4
     - full adder barred
     - -11.7
     - -51
     - 99,426
   * - P5
     - setup repair at placement
     - +38.8
     - 0
     - 99,426

P6: spare gates
---------------

P6 added the nine spare-gate islands (50 gates and a tie-low cell each) after
global placement, fixed beside the eight map register files and at the centre
of the register block's cells. WNS moved to +37.6 ps and TNS stayed 0. The
merge path of every map bank keeps at least 72.1 ps of setup slack (bank 1),
over the 60 ps needed for the first functional change; before the islands the
worst bank had 61.4 ps, so this margin moves by about 10 ps between
placements. The register block was placed in the southeast, not under the AHB
pins in the northeast as the plan draws it, and its island follows it.

Not checked in these runs: hold at the FF corner, the clock tree, the scan
chains (flops are swapped, not stitched), routing and the shift mode in the
flow.
