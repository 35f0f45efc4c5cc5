Static IR drop
==============

Sign-off run S1 on layout R1 failed the static drop limit of 2.5% per rail.

.. code-block:: text

   VDD  Total power 2.04e-01 W   Worstcase IR drop 2.15e-02 V   Percentage drop 3.08 %
   VSS                                                            Percentage drop 2.97 %

Cause
-----

The sign-off analysis feeds each rail over the full length of its M9 straps,
so the drop lies below M9. The worst nodes were the register files of map
banks 1, 3, 5 and 7 and the logic beside them (21 mV), and rows that end at a
memory's halo. A map of the lowest voltage in 4 x 6 um bins showed the map
row at 15 to 21 mV and the rest of the die under 8 mV. Along the map row,
rows between two register files hold the bank logic and the leaf clock
buffers, which have the highest activity in the block. With the M5 straps at
5.4 um, a row that starts at a halo can run 5 um before its first M2 to M5
via stack, and that stack, at 17 ohm a cut for V2 and V3, carries the whole
row end.

Grid candidates
---------------

Each candidate was drawn on the routed database of R1 in place of its grid,
and solved by the flow's own static analysis with a uniform activity (0.6,
inputs 0.8) that gives 197 mW, close to the 204 mW of the sign-off workload.
The memories were given the specified 3.0 and 1.8 mW. The figures compare
grids with each other and are not sign-off figures. On the R1 grid the
analysis gave 2.76% against sign-off's 3.08%.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M7 pitch (um)
     - M8 and M9 pitch (um)
     - other
     - VDD drop
   * - 5.4
     - 21.6
     - 21.6
     - R1 grid
     - 2.76%
   * - 5.4
     - 21.6
     - 10.8
     -
     - 2.35%
   * - 5.4
     - 10.8
     - 10.8
     -
     - 2.09%
   * - 5.4
     - 10.8
     - 10.8
     - M6 0.576 um wide
     - 1.96%
   * - 5.4
     - 10.8
     - 10.8
     - M5 0.216 um wide
     - 1.85%
   * - 5.4
     - 5.4
     - M8 5.4, M9 10.8
     -
     - 1.98%
   * - 2.7
     - 21.6
     - 21.6
     -
     - 1.56%
   * - 2.7
     - 21.6
     - 10.8
     -
     - 1.08%
   * - 2.7
     - 10.8
     - 10.8
     -
     - 0.97%

Fix
---

The M5 pitch is halved to 2.7 um, which gives every row end a strap within
2.7 um and doubles the M2 to M5 via stacks. M8 and M9, which carry no
signals, go to 10.8 um. M7 stays at 21.6 um, since it carries signals and a
denser M7 gains only a tenth of a point. Global routing of R1 used 10% of
M5, so the extra straps cost little routing.

Run R3 took the new grid through the whole flow. The same analysis gave 1.18%
on VDD and on VSS (R1: 2.76% and 2.67%), at 196 mW. Routing ended with no
violation and no overflow, and slack at SS fell from +11.6 ps (R2) to +8.4 ps,
so the denser M5 took little from the signal routing.
