Port buffers at their pins
==========================

Layout R4 placed its port buffers where their loads pulled them. Placement
inserted them with ``buffer_ports`` before global placement, and the
clock-tree stage added more where a port drove several repeaters. Many port
nets were therefore long wires in front of the first cell. A timing model
gives each input its whole net as one pin capacitance, so the read-back of
the views (``runs/views.rst``) read those inputs up to 6.2 ps optimistic for
hold at FF. Timed from the final extraction of R4, 55 of the 367 loaded
inputs carried more than 10 fF, the most 22.56 fF at ``ahb_hwdata[15]``.

Layout R5 (commit ``93de747``) puts one buffer at each port, on the row
nearest to its pin, before global placement, and fixes it there with the
buffer and the port net dont_touch (``flow/ports.tcl``, ``doc/plan.rst``,
Port buffers). The final stage writes ``final_ports.rpt``, and the route check
holds each buffer within 5.0 um of its pin and each input at 2.0 fF or less.
Its lines for R5 in the release run S10 (commit ``6325bc5``), the same in
each revision:

.. code-block:: text

   PASS ports/buffers: 463 ports with a buffer, 31 inputs without a load, 0 without a buffer
   PASS ports/nets: 0 port nets with more than their buffer
   PASS ports/distance: farthest buffer 4.06 um from dmd_ctrl_data[4] (at most 5.0)
   PASS ports/capacitance: largest input 1.331 fF at scan_en, wire 0.354 and pin 0.976 fF (at most 2.0 fF)

A first build of R5 moved the worst hold at FF in sign-off to +0.3 ps, from
``scan_in[14]`` to the first flop of its chain, where the flow had read
+6.1 ps. The port's reference register (``u_intake.g_snap[7].sum[2][10]``)
arrives 5.3 ps earlier in sign-off, which takes the early derate on its
clock path. The hold repairs of the tree and route stages now give the 1,049
registers that the data inputs reach 6 ps more hold uncertainty
(``PORT_HOLD_MARGIN``), which cost 38 hold buffers. The figures below are of
that build.

Before and after
----------------

Sign-off's figures come from the release run S7 for R4 and from ``signoff
run signoff/sre.toml --only slack,clocks,sdc,constrained,exceptions -j 6``
on R5, whose five checks passed (``build/signoff/p2``). Slack includes
recovery checks, as sign-off's figures do. The other rows come from the
flow's final reports.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup, func, SS and FF (ps)
     - +15.9, +209.8
     - +16.6, +206.9
   * - setup, shift, SS and FF (ps)
     - +589.5, +697.0 (reset recovery)
     - +511.8, +653.2 (reset recovery)
   * - hold, both modes, SS and FF (ps)
     - +14.7, +6.9
     - +21.9, +5.7
   * - clk_core latency and skew, sign-off (ps)
     - 279.3, 46.5
     - 262.6, 41.0
   * - port skew of clk_core, sign-off (ps, bar 40.69)
     - 24.4
     - 27.1
   * - worst hold at FF
     - ``mac_req_start[6]`` to ``u_ctrl.pass_start[6]``
     - ``u_intake.hold_codes[176]`` to history bank 3
   * - hold buffers: scan input, memory input, register data, other
     - 535, 727, 3,267, 81 (4,610)
     - 516, 1,627, 3,928, 32 (6,103)
   * - hold buffer area
     - 379.95 um2
     - 504.13 um2
   * - standard cells without taps and fill
     - 17,681 um2
     - 17,829 um2
   * - cells and memories, placement's measure
     - 31,299 um2
     - 31,446 um2
   * - map merge slack by bank 0 to 7, flow's timer (ps)
     - 91.1, 84.7, 93.2, 82.4, 69.2, 88.3, 88.1, 87.2
     - 70.8, 80.2, 71.4, 79.3, 84.9, 74.0, 94.9, 86.7
   * - largest input capacitance
     - 22.56 fF (``ahb_hwdata[15]``)
     - 1.32 fF (``scan_en``)
   * - ``make views-check``, ports beyond 5 ps at SS and FF
     - 3, 11
     - 0, 0

Every bank keeps more than the 60 ps of merge slack that the first change
needs, and eco1 on R5 leaves 70.5 ps or more (flow's timer).

The fixed buffers change global placement, and the clock tree is built
again on it. The rule that feeds each memory's clock buffer from two levels
above its nearest leaf now picks feed nets up to 89 um from the memories,
where R4's lay up to 85 um away. History banks 0 and 1 are clocked about
19 ps later than in R4 (257.7 ps against 238.9 ps at SS, early arrival),
behind the register mean, and the memory inputs take 900 more hold buffers.
The memories still meet their own bounds (``make route-check``, no later
than the latest register, at most 60 ps before the earliest). The feed rule
was left as it is in this change.

Not checked here: power, IR drop and the layout checks, which the record
run and the release run cover.
