First whole sign-off run S1
===========================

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
