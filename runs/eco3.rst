Revision eco3 in metal only on eco2
===================================

Revision eco3 contains eco2 and closes the pool sizes above 27 and the window
lengths 0 and above 256 (``doc/interface.rst``, Revisions). The stage
``flow/eco3.tcl`` ran by ``make eco3`` on eco2's routed database
(``build/sre_eco2/final.odb``, DEF ``d76f8d87ec90``, which eco2 builds from
layout R5) and wrote ``build/sre_eco3`` in 32 s with 4 threads. Its DEF is
``4a6d9b3ca9f4``. The figures below come from commit ``9305994``. The release
run S12 (``runs/signoff.rst``) rebuilt the same DEF and gave SIGNOFF PASS with
the same figures.

Change
------

The stage keeps every cell of eco2, fill and taps included, and takes 17
spare gates of the island ``spare_regs`` (4 NAND2, 5 NOR2, 1 XNOR2, 5 AOI21,
2 INV). The island lies about 25 um east of the ``pass_length`` captures and
17 um south of the ``CONFIG`` pool bits, so the map islands, 60 um or more
from ``u_ctrl``, were not needed. The plan's subsection Revision eco3 gives
the terms and functions. The stage found them by query:

.. code-block:: text

   pool bit 2: _147564_/B2 on net3176, inverted copy net3175
   length bit 0: _147241_ port pin B1, accept pin B2 on net4575
   length bit 1: _147242_ port pin B1, accept pin B2 on net7590
   length bit 6: _148370_ port pin B1, accept pin B2 on net4577
   length bit 8: _148371_ port pin B1, accept pin B2 on net4577
   accept term _058304_ (polarity 1), inverse taken from _058304_
   eco: 41 nets to route again
   router violations: 0
   eco size: cells added 0, removed 0, resized 0, moved 0
   scan trace: 16 of 16 chains reach their own scan output

The accept term reaches the length captures through three repair nets
(``net4575`` for bit 0, ``net7590`` for bits 1 to 5, ``net4577`` for bits 6
to 8), all copies of one NAND2 of valid and ready. Bits 7 to 0 move their
accept pin to the AOI21 ``eco3_length_accept``. Bit 8 and every other capture
keep their nets.

Trials on the way
-----------------

Each trial ran the whole stage (28 s) on a copy of eco2's database. Timing is
the flow's own on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - trial
     - setup WNS at SS
     - cause and next step
   * - NOR2 for the accept gate, inverse of accept from the nearest repair
       inverter
     - -5.9 ps
     - ``mac_req_valid`` to ``pass_length[6]``: the inverse came after two
       inverters of the NAND2 (54 ps), and the NOR2x1 drove eight loads at a
       95 ps slew. The inverse is now taken at the NAND2, and an AOI21 with
       both A inputs on bit 8 drives the loads from its faster B input.
   * - that, length copies taken nearest to the flops
     - +0.8 ps
     - the copy of bit 4 was an INVx1 (``rebuffer8842``) on a projection path
       with 21 ps of slack, which the island's wire slowed by 20 ps. Each bit
       now takes its copy with the most setup slack.
   * - that, bit 8 taken at the flop's QN
     - +2.6 ps
     - the QN of ``pass_length[8]`` feeds projection paths with 24 ps of
       slack. Bit 8 is now inverted from its copy by a spare XNOR2.
   * - final
     - +12.0 ps
     - the worst path is eco2's own (``u_proj.divide``), which the change does
       not reach.

Results
-------

eco2's sign-off figures are those of S10 (``runs/signoff.rst``). eco3's come
from ``signoff run signoff/sre_eco3.toml --only
frozen,slack,electrical,clocks,goals,routing``, whose ``goals`` failed only
because the bench and outline figures belong to checks that the run left out.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - eco2
     - eco3
   * - sign-off setup, func, SS and FF
     - +16.6 ps, +206.6 ps
     - +16.6 ps, +200.6 ps
   * - sign-off setup, shift, SS
     - +511.8 ps
     - +511.8 ps
   * - sign-off hold, both modes, SS and FF
     - +21.9 ps, +5.7 ps
     - +21.9 ps, +5.7 ps
   * - ``clk_core`` latency and skew
     - 262.6 ps, 41.0 ps
     - 262.6 ps, 40.9 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - hold buffers added
     -
     - 0
   * - nets routed again (stage, sign-off ``frozen``)
     -
     - 41, 43
   * - wire length (sign-off)
     - 891,742 um
     - 892,590 um
   * - router violations
     - 0
     - 0
   * - spare gates in use in ``spare_regs``
     - 19 of 50
     - 36 of 50

The two nets beyond the stage's 41 (``_008119_`` and ``net4574``) keep their
pins. The router's first pass left 5 markers (metal spacing on M2, a short on
M4), which its next two passes cleared, and the wires of these two neighbours
changed in that repair, which the stage does not steer.

.. list-table:: Paths through the change, flow timing on extracted wires (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - paths
     - setup SS eco2
     - setup SS eco3
     - hold SS eco2
     - hold SS eco3
     - hold FF eco2
     - hold FF eco3
   * - ``mac_req_length[*]`` to ``pass_length``
     - +152.6
     - +74.9
     - +67.7
     - +72.2
     - +27.0
     - +28.7
   * - from ``mac_req_length[8]``
     - +172.8
     - +74.9
     - +67.7
     - +72.4
     - +27.0
     - +30.0
   * - from ``mac_req_valid``
     - +49.4
     - +37.7
     - +100.8
     - +108.5
     - +47.3
     - +51.7
   * - ``mac_req_valid`` through the length captures' accept pins
     - +65.1
     - +48.6
     - +125.4
     - +147.2
     - +59.3
     - +69.2
   * - write data into the pool bits
     - +1,794.5
     - +1,645.1
     - +124.0
     - +133.1
     - +49.6
     - +55.8
   * - into ``cand_any``
     - +359.9
     - +163.0
     - +97.2
     - +157.9
     - +43.3
     - +81.0

The length clamp lies on MAC port paths that have 50% of the core period. The
load that the NAND2 of accept gained costs the other request captures 11.7 ps,
from +49.4 to +37.7 ps at ``pass_priority[0]``.

Layers
------

``reports/eco_layers.rpt`` compares the wiring of every net with eco2's. The
rerouted nets' old wires already ran up to M7, so the change needs the masks
of M1 to M7 and V1 to V6. V7, M8, V8 and M9 and the supply wiring are
unchanged.

.. code-block:: text

   nets with changed wiring: 43
   M1   changed      42 nets
   V6   changed      25 nets
   M7   changed      25 nets
   V7   same          0 nets
   M8   same          0 nets
   V8   same          0 nets
   M9   same          0 nets
   supply wiring: same

Sign-off ``frozen``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 286 s
   base_layers 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
   outline 0 changes, layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 43

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - ``make eco3-equiv``
     - EQUIVALENT, exit 0, 20 s
   * - eco2's final netlist against eco3's RTL (work folder outside the
       build)
     - NOT-EQUIVALENT, exit 1, 149 s. Its line in
       ``build/sre_eco3/logs/times.txt`` is that run
   * - ``scripts/check_route.py build/sre_eco3/reports``
     - 0 route checks failed
   * - ``make scan-sim`` on ``build/sre_eco3/final.v``
     - SCAN SHIFT PASS, 16 of 16 chains
   * - ``make reset-sim`` on ``build/sre_eco3/final.v``
     - RESET X PASS, ``CONFIG`` reads ``00001b1f``
   * - sign-off ``lock``, ``design``, ``bench`` (``make eco3-bench``)
     - PASS, 12 runs
   * - sign-off ``coverage``, ``mutants``
     - PASS, lines 99.4%, branches 98.7%, mutants 29 of 30 and 19 of 20
   * - sign-off ``frozen``, ``slack``, ``electrical``, ``routing``,
       ``clocks``
     - PASS (10, 42, 13, 6 and 16 items)

Each of the three RTL changes, removed alone, fails its case in the ``config``
or ``empty`` run on eco3's sources (the CONFIG read back, the W = 257 pass,
the W = 0 pass).
