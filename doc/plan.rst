Plan of sre
===========

``sre`` is the sensing and resource-exclusion engine of one sidelink carrier.
It keeps the reservations and the RSSI that the demodulator reports, and on
each MAC request it projects the reservations into the selection window,
excludes the candidates that they block, raises the threshold until at least
20% of the candidates survive, and returns the best 64. It is one flat
partition in ASAP7 with 24 SRAM macros, clocked at 1228.8 MHz. The ports,
registers and every rule that a test needs are in ``interface.rst``. This
document derives the sizes, budgets, floorplan and clocking.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk_core``
     - 813.8 ps (40 times 30.72 MHz)
     - modem clock generator, southwest corner
     - everything but the registers
   * - ``clk_fabric``
     - 4.0 ns, asynchronous to ``clk_core``
     - north edge
     - AHB-Lite registers, interrupt
   * - scan clock
     - 10.0 ns on both clock ports
     - tester
     - shift mode

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain (``sre_reset_sync``). The synchronizers are the
only flops with an asynchronous clear, because the kit's scan flop has none.
Every other flop takes the synchronized reset as a synchronous input.

Only three kinds of signal cross between the clocks. The configuration copy
is a four-phase request and acknowledge, with the source registers held by
AHB wait states from request to acknowledge and a staging register and guard
on the core side against a fabric reset. The status return is a four-phase
handshake whose summary the core holds until acknowledged. The core's request
for a copy and the configuration-valid flag are single-bit levels through
two-flop synchronizers. A handshake takes at most three fabric cycles and four
core cycles a phase (about 30 ns), and the shortest pass lasts over 300 core
cycles (250 ns, the memory sweep of the map alone takes 128), so each
summary is stable for the whole time it is sampled. The crossings are bounded
to one core period by ``set_max_delay``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - organization
   * - reservation table
     - ``fakeram_256x64``
     - 8
     - record n in bank n mod 8, word n div 8
   * - RSSI history
     - ``fakeram_256x64``
     - 8
     - slot s, subchannels 8g to 8g + 7, in bank 4 s[8] + g, word s[7:0]
   * - margin map
     - ``fakeregfile_128x64``
     - 8
     - group g of window offset o in bank (g + o[3:1]) mod 8, word o[7:1],
       half o[0]

The map needs a read and a write in every bank in every cycle, which only the
two-port register file gives. The bank of a subchannel group rotates with the
slot, so that a narrow pool still spreads its updates over all eight banks. The
row read takes one word from every bank and undoes the rotation before the
broadcast. The macro read takes 218 ps in its typical view, 240 ps with the
10% derate, and a write needs 50 ps of setup, so every macro output is
registered before logic and every macro input comes from a flop.

Selection pass
--------------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - projection
     - largest number of updates of one lane, plus crossbar conflicts and about
       20 cycles of pipeline fill
   * - evaluation
     - W * max(4, ceil((N - L + 1) / LANES)) plus about 15 cycles of fill
   * - threshold and sorter drain
     - about 40
   * - result
     - one beat a cycle, at most 64

A slot takes at least 4 cycles in evaluation because the four RSSI samples of
a slot are read from the history one a cycle. The measured workload (3,000
updates, W = 256, N = 27, L = 1) then takes about 1,024 evaluation cycles at
eight lanes and 1,792 at four, against the 3,072 cycles (2.5 us) that the MAC
allows. The cycle counts measured by the testbench are in ``runs/``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - demodulator inputs and outputs
     - 40% of 813.8 ps outside (325.5 ps), registered at the port
   * - MAC request and result
     - 50% outside (406.9 ps), registered at the port
   * - AHB and interrupt
     - 45% of 4.0 ns outside (1.8 ns), registered at the port
   * - macro read to first flop
     - 240 ps read, 573 ps left before uncertainty and derate
   * - margin-map forward loop
     - one cycle, at least 60 ps of slack kept for the first functional change
   * - setup uncertainty
     - 3% of each period (24.4 ps on ``clk_core``)
   * - hold uncertainty
     - 8 ps

Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation on cells and
nets and 10% on the macros, whose views are typical only. Hold is timed at SS
and FF. No signal crosses the die in one cycle: the crossbar, the row broadcast
and the result path are registered at both ends.

Clock tree
----------

The clock enters on the west edge next to the southwest corner. The insertion
delay may be at most 380 ps, to balance with the demodulator, and the skew at
most 60 ps. The farthest sinks, the sorter in the east region, lie about 250 um
from the entry. A trunk on M6 and M7 runs north along the west channel and
east along the middle band, and the leaf trees hang from it. The macros' clock
pins are joined to the register tree after it is built, so that the tree
builder does not put them on a separate early tree. Shallow-light Steiner
topologies (SALT: Provably Good Routing Topology by a Novel Steiner
Shallow-Light Tree Algorithm, section 3) bound the source-to-sink length of
the trunk and of the row broadcast while keeping their wire length close to
the minimum.

Floorplan
---------

The outline is a 1.5:1 rectangle sized from 56% utilization of the synthesized
cell area plus the macro area. The data flow runs from the demodulator pins in
the west through the memories to the MAC pins in the east.

* The reservation table is a row along the south edge and the RSSI history a
  row along the north edge. The macros stand upright in mirrored pairs, so
  that the pins of a pair (all on the macros' left edge, M4) face an 8 um
  channel. Four pairs of 2 x 16.72 um with their channels and 2 um between
  pairs make a western region of about 172 um.
* The margin map is a row of eight register files across the middle, with the
  crossbar below it and the evaluation lanes above it. The projection lanes
  sit between the table row and the crossbar, and the RSSI average below the
  history row.
* The east region, the full height, holds the threshold unit, the sorter, the
  sequencer and the MAC pins. The registers and the configuration staging sit
  in its southeast corner, next to the sequencer and the threshold unit that
  read the 512-bit threshold table. The AHB pins stay on the north edge, about
  150 um away, which the 2.2 ns left inside the block for an AHB input covers
  with a few buffers.
* The intake sits at the west end of the middle band, beside the demodulator
  pins.

Size and lane count
-------------------

``LANES`` sets the width of projection, crossbar, evaluation and the sorter.
It is the lane count nearest 80,000 cells among those whose measured workload
and 4-subchannel runs stay within 3,072 cycles. Every count from 4 to 8 meets
the cycle limit, so the block has 4 lanes (``runs/lanes.rst``). The cells of
each unit at 4 lanes, from a trial synthesis that kept the hierarchy, are
below. The flat synthesis of the current RTL gives 99,426 cells, more than
these because the full-adder cell is barred and three paths gained a stage.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - intake (two banks of 64 accumulators, squares, dB conversion)
     - 27,874
   * - sorter
     - 24,826
   * - projection lanes
     - 10,392
   * - margin map with its row read
     - 7,693
   * - evaluation lanes
     - 6,092
   * - RSSI average
     - 5,349
   * - threshold
     - 2,940
   * - evaluation feed
     - 2,682
   * - configuration copy, core side
     - 2,277
   * - RSSI history
     - 2,034
   * - registers
     - 1,751
   * - sequencer
     - 1,349
   * - crossbar
     - 1,245
   * - reservation table and top
     - 350
   * - total
     - 96,854

The intake is nearly three times the first estimate, because every one of the
32 subchannels keeps a sum and a count for each kind in the slot in progress
and in the snapshot of the finished slot.

Outline
-------

The outline was fixed at RTL freeze from the synthesized netlist of the
frozen RTL (99,426 cells). Its cells cover 14,781 um2 by their LEF sizes and
the 24 memories 13,483 um2 (16 x 16.72 x 42.00 um and 8 x 8.36 x 33.60 um), so
56% utilization asks for a core of 50,472 um2. The die is the 1.5:1 rectangle
whose core, 2.16 um inside it, has that area. Its height is rounded up to two
rows (2.16 um) and its width to the site (0.432 um).

.. list-table:: Frozen outline
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 282.096
     - 187.920
     - 53,011
   * - core
     - 277.776
     - 183.600
     - 51,000

The core holds the cells and memories at 55.4% of its area. The western
region holds the memory rows, four mirrored pairs of 2 x 16.72 um with 8 um
channels and 2 um between pairs, about 172 um. The east region takes the
rest, about 106 um. The flow takes the die size from ``flow/settings.mk`` and
no longer follows the synthesized area. A later RTL change needs a reason from
a report, a review or a failing test.

Power
-----

Rails on M1 and M2 join a mesh that ends on M8 and M9, with the block's supply
pins on M9. Each macro gets M5 straps over its M4 supply pins. Signals stay on
M1 to M7.

.. list-table:: Supply mesh (each strap pair is one VDD and one VSS strap)
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a pair (um)
     - direction
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - horizontal
   * - M5
     - 0.12
     - 2.7
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 21.6
     - vertical
   * - M8
     - 1.6
     - 10.8
     - horizontal
   * - M9
     - 1.6
     - 10.8
     - vertical

Most of the drop lies in the rails and the M2 to M5 via stacks, not in the top
metal. Rows that end at a memory's halo are fed from one side only, so the M5
pitch is 2.7 um, which puts a strap within 2.7 um of every row end. M8 and M9
carry no signals and are twice as dense as M7. Run R1 had M5 at 5.4 um and M8
and M9 at 21.6 um, and dropped 3.08% on VDD at the map row, where the
high-activity bank logic sits between the register files (``runs/ir.rst``). The static drop may be at most 2.5% per rail (17.5 mV at 0.7 V).
Macro power is taken as 3.0 mW per ``fakeram_256x64`` and 1.8 mW per
``fakeregfile_128x64`` (62.4 mW for the 24), as specified.

Test
----

Every functional flop except the reset synchronizers is a scan flop. The flops
are swapped for the kit's scan flop after the floorplan and stitched by
location after the first global placement into 16 chains: 15 on ``clk_core``
and one on ``clk_fabric``, none mixing clocks and none ending on a
synchronizer's first stage. Clock gates use the kit's ICG cell, whose test
enable is held by ``scan_en`` or ``test_mode``.

Readiness for functional changes
--------------------------------

The first change makes the higher-priority reservation win at an equal level
in the map. The map merge is one function per entry, shared by the read path
and the forward, written as a bit-by-bit greater-and-equal chain on the level,
so that its equality terms exist in the base netlist and the change costs
about 8 gates a merge. A spare-gate island (NAND2, NOR2, XNOR2, AOI21 and
inverters, at least 48 gates) is placed beside each map bank and beside the
register block after global placement, inputs tied. The second change adds a
sticky status bit and its interrupt enable in the fabric domain; the status
register already holds the threshold level, the counts and the short flag.
