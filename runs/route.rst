Routed runs R1 and R2
=====================

R1 and R2 took the placed design (run P6) through scan stitching, the clock
tree, routing, fill and the GDS with the scripts of commit ``fae0802``. R2
is a run of those scripts from a clean build folder. R1 was built a few
minutes earlier, before the last edit of ``flow/cts.tcl``, and is the layout
that the first whole sign-off run (``signoff.rst``) judged.

Scan chains are stitched by location: 15 chains of 1,411 or 1,412 flops on
``clk_core`` and one of 577 on ``clk_fabric``, 21,743 scan flops in all. The
final stage traces every chain through the layout to its own ``scan_out``.

Clock tree
----------

Hung straight onto a leaf of the register tree, the 25 fF clock pins of the
memories made them 150 ps late: 161 ps of skew and 11,668 hold buffers. Each
memory now gets a buffer of its own beside its clock pin, fed from the input
of the nearest leaf driver. The tree is built on M5 wire estimates with a
40 ps skew bound, and repair runs at SS and FF with the test controls free so
that shift paths get hold repair. About 11,000 hold buffers remain, mostly on
the shift paths from each flop to the next one's scan input and on the memory
inputs, which need 50 ps of hold.

Routing
-------

The router first stalled at 1,602 violations around the register files. An
M5 track runs through the pins of the register files that are not mirrored,
and the router stacked every via on it. ``flow/route.tcl`` blocks that track
beside each data pin and one track inward at each clock pin during routing,
and removes the blockages afterwards. Detailed routing then ends with no
violation, and the check after fill finds none and no wiring fault.

Figures
-------

The slacks are the flow's own, on extracted parasitics, before sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - SS setup WNS (ps)
     - +12.8
     - +11.6
   * - SS hold WNS (ps)
     - +14.9
     - +12.3
   * - FF setup WNS (ps)
     - +192.0
     - +177.5
   * - FF hold WNS (ps)
     - +1.9
     - +3.3
   * - clk_core insertion at SS (ps)
     - 232.2 to 297.0
     - 238.4 to 287.8
   * - clk_core skew at SS and FF (ps)
     - 64.8 (over 60)
     - 49.4 and 44.3
   * - router violations
     - 0
     - 0
   * - global-route overflow
     - 0
     - 0
   * - design area (um2), utilization
     - 31,870, 62%
     - 31,855, 62%
   * - run time from RTL
     - about 9 minutes
     - 6 min 28 s

The clock figures are the project's own, over registers and memory clock
pins at the middle of each pin's early and late arrival
(``flow/reports.tcl``). The picture of R2's routed layout is
``doc/images/routed.png``. Not run in R1 and R2: IR drop, DRC and LVS beyond
what the sign-off run in ``signoff.rst`` did.
