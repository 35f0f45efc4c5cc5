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

The register logic therefore stays in reset until the second ``clk_fabric``
edge after ``rst_fabric_n`` rises, while AHB-Lite lets a master start a
transfer at the first. The address-phase registers of the AHB slave have no
reset, so they take a transfer at either edge, and the slave holds its data
phase in wait states until the logic is out of reset. It tells the release
from the reset itself by the fabric synchronizer's first stage
(``rst_early_n``), which is low while the pin is low, so ``ahb_hreadyout``
stays high throughout the reset. The first stage reaches the output only
together with the address-phase valid flag, which only a transfer started
after the master's own reset sets.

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
builder does not put them on a separate early tree.

Each memory is clocked ahead of the registers around it. Its clock pins get a
buffer of their own beside the macro, fed from the tree two levels above the
leaf buffer nearest to it (``MEMORY_CLOCK_LEAD``), which puts the memory about
one buffer stage ahead of the leaves. The memories' inputs need 50 ps of hold
at every corner, which a memory clocked at the leaves' level met only through
about 3,000 hold buffers. The read paths, which carry the map merge, gain the
same time, and the paths into the memories, which start at flops, had at least
128 ps of setup slack to give. The skew limit of 60 ps holds over every sink
of ``clk_core``, memories included. The base misses it at SS, where the
earliest memory lies 30.6 ps before the earliest register and the skew over
every sink is 74.4 ps (at FF 45.9 ps). Feeding the memories one level lower
gave 68.2 ps, with history bank 0 after the latest register, because the
rule above feeds history banks 0 and 1 from a leaf about 89 um away. The miss
is listed in ``signoff/pending``. Shallow-light Steiner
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

Port buffers
------------

Every data input drives exactly one buffer, and every output that switches is
driven by exactly one. Placement inserts these buffers before global
placement, puts each on the core row nearest to its pin and fixes it there
(``flow/ports.tcl``). The port net is then a stub of 2 to 4 um, and the long
wire lies behind the buffer, inside the timing model's arcs. A top sees each
input as a small pin capacitance without wire resistance, and each output as
a buffer next to the pin. The buffers and their port nets are marked
dont_touch, so that no repair resizes a buffer or adds a load to a port net.
The clock-tree stage, the final stage and both change scripts stop with an
error when a port net holds anything but its port and its buffer.

.. list-table::
   :header-rows: 1

   * - ports
     - cell
     - reason
   * - inputs with fewer than 16 loads
     - ``BUFx4_ASAP7_75t_L``
     - the same input capacitance as ``BUFx2`` (0.53 fF at SS) and twice its
       drive for the wire behind it
   * - inputs with 16 loads or more (``scan_en``, ``dmd_slot_valid``)
     - ``BUFx8_ASAP7_75t_L``
     - the root of the buffer tree that repair builds behind it, at 0.82 fF
   * - ``mac_*`` outputs
     - ``BUFx4_ASAP7_75t_L``
     - the specified load of 8 fF
   * - other outputs
     - ``BUFx2_ASAP7_75t_L``
     - the specified load of 4 fF
   * - ``ahb_hresp``, ``scan_out[15:0]``
     - ``BUFx2_ASAP7_75t_L`` from synthesis, kept
     - the response is tied low, and each scan output is joined to its chain
       after global placement

The 31 inputs that the block does not read (the unused address, size and
transfer-type bits and ``dmd_ctrl_data[63:39]``) have no buffer, because
nothing would load it. The two clock inputs drive the clock trees. The scan
inputs' buffers stand at their pins from placement on and feed their chains
once the chains are stitched.

The route check holds each layout to two bars, from the final stage's port
report (``final_ports.rpt``). A buffer must lie within 5.0 um of its pin,
measured from the pin's centre to the cell's centre. The core edge is 2.16 um
inside the die, and where pins are dense a buffer goes one row further in or
a few sites aside. An input's capacitance, wire and cell pin at the larger of
the two corners from the final extraction, must be at most 2.0 fF. That is a
stub of under 5 um (about 0.2 fF and a few ohms a micron) and the largest
buffer pin (0.98 fF at FF). Its RC adds well under 0.1 ps, so the model's
lumped pin capacitance describes it exactly enough.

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
are swapped for the kit's scan flop after the floorplan. The chains are
stitched once the clock tree is built, along its leaves, into 16 chains: 15 on
``clk_core`` and one on ``clk_fabric``, none mixing clocks. The first stages of
the synchronizers are not scan flops, so no chain ends on one. The flops of one
leaf buffer or clock gate follow each other in a chain, and the leaves follow
each other in vertical stripes, up one column and down the next. A shift link
between two leaves sees their skew, and the link needs hold buffers where the
next leaf is clocked late; a link inside a leaf needs none. The chains are
then cut to equal lengths. Clock gates use the kit's ICG cell, whose test
enable is held by ``scan_en`` or ``test_mode``.

Netlist freeze
--------------

The netlist is frozen at commit ``93de747``, layout R5. Changes to the base
after the freeze are made as a stage on R5's routed database, as the
revisions' are, so that the revisions keep the netlist their stages query.
``make final`` lays out R5 in ``build/sre/frozen`` from ``rtl/`` with the
patch ``eco/frozen/rtl.patch``, which takes those changes out again, and
``flow/ahb_reset.tcl`` then makes them on R5's final database and writes the
base revision into ``build/sre``. ``build/sre/synth.v`` is the synthesis of
``rtl/`` itself, the reference of the changed netlist in the equivalence
check. The revisions eco1 and eco2 start from the base revision. From the
freeze on, a change to the base needs a reason from a report, a review or a
failing test, and every revision is then rebuilt and run through sign-off again.

.. list-table:: Changes to the base after netlist freeze
   :header-rows: 1
   :widths: 30 70

   * - change
     - made by
   * - AHB transfers that start in the first two fabric cycles after the
       release of ``rst_fabric_n`` wait until the register logic is out of
       reset (Clocks and resets)
     - the twelve address-phase registers' two load enables and the ready
       gate take the synchronized reset's released value from two tie cells,
       and an OR2 and an AO22 give the ready while the logic is in reset:
       4 cells added, 9 nets routed again

The freeze was first declared at commit ``eac40bf`` (layout R4). It moved to
R5 because the read-back of the hand-off views failed on R4
(``runs/views.rst``): the port buffers lay where their loads pulled them, so
55 inputs carried more than 10 fF of wire, which a timing model lumps into a
pin capacitance and reads up to 6.2 ps optimistic for hold. R5 keeps the RTL,
the outline, the pins and every other stage, and puts each port buffer at its
pin (Port buffers, ``runs/ports.rst``).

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

Functional changes after netlist freeze
---------------------------------------

Each change is a scripted stage on a routed database. Revisions eco1 and eco2
each start from the base revision's database on their own. Revision eco3
contains eco2 and starts from eco2's database, whose base layers are final, so
it is made in metal only (Revision eco3 below). A revision's RTL and testbench
change is
a patch in ``eco/``, which make applies to a copy of the sources under
``build/sre_NAME/src``, and ``interface.rst`` gives its rule under Revisions.
The base sources and scripts stay as they are, so make still rebuilds the base.

A stage finds the logic that changes by query in the routed netlist, from the
registers, which keep their RTL names, and the terms that feed them. It wires
the new function from the spare gates of the nearest island where their kinds
serve, and from new cells beside the registers otherwise. New flops are new
scan flops on the clock leaf of their neighbours, stitched into that
neighbour's chain. No clock buffer is added or moved. The stage then repairs
timing and electrical limits on the changed nets only, places the new and
resized cells with every other cell locked, removes the wires of each net
whose pins changed, routes incrementally, and writes the database, DEF,
netlist and GDS into ``build/sre_NAME``. The changed netlist is proved equal
to the patched RTL, and the revision has its own sign-off configuration with
the specification's limits, a frozen table that keeps the clock tree, ports,
pins, pin order and outline of the base, and a goal of at most 300 cells added
or moved.

Revision eco1: higher priority on an equal level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is the function ``merge_entry`` of ``rtl/sre_map_bank.sv``, which
stands once for each byte of the written half word, so four merges in each of
the eight map banks, 32 copies in all. Each merge takes the stored entry from
a one-hot select of the write in flight (``w_data``), the last write
(``last_data``) and the register file's read, so the one change covers both
forwards and the read. No register is added or removed, and the address
compares, the crossbar and the evaluation stay as they are. Only the select of
the three priority bits changes, from ``touched and greater`` to
``touched and (greater or (equal and higher))``, where ``higher`` is true when
the update's priority code ``u`` is below the stored one ``s``.

In the routed netlist of layout R4 (``build/sre/final.v``) each merge ends in
five AO32 gates for the level bits and in three OA332 gates, each followed by
an inverter into its ``w_data`` register, for the priority bits. Each priority
bit is written as ``(not S and s) or (u and not T)``. The keep select ``S``
(fanout 6) is ``touched and greater`` or clearing, and comes from an inverter
after an OA331 in 28 merges, from a NOR2 in 3 and from an AO21 in 1. The take
select ``T`` (fanout 3) is the inverse of ``touched and greater``, or
clearing, and comes from an AO221 in 30 merges, from an AO21 in 1 and from a
NAND2 in 1. Both selects have to change, since a change of ``S`` alone drops
the stored bits without taking the update's. The stored priority bits exist as
no net, because synthesis folded one of the four read terms (one half of the
register file's output with its select) into the final OA332, and there is no
priority compare.

Both selects take one term of the level compare that, held low under the level
select (high where it enters a NAND2), makes both read the update's level as
greater. It is the input that both AND terms of the AO221 share, an input of
the AO21's AND term, or the input of the NAND2 other than the level select,
and the keep select's gate in front of its driver (the OA331, the AND3 before
the NOR2, or the AO21 itself) takes the same net. Held so while ``higher`` is
true, that term turns the compare of both selects into ``greater or (equal and
higher)``, so one gate a merge changes both: an AND2 of the term and ``not
higher``, or an OR2 with ``higher`` where the term enters the NAND2. The
gate's output takes over the term's pins on those select gates only, and the
term's other loads, the level select's gate among them, keep it. Each merge
also gets:

* the compare from the lowest bit up, with ``s`` rebuilt from the nets that
  the final OA332 already takes in its two keep groups (a single net, and the
  select of the high half with the inverted read bit): an O2A1O1I for
  ``s0 and not u0``, an OAI21 for each of ``s1`` and ``s2``, then
  ``MAJ(not u1, s1, ...)`` and ``MAJI(not u2, s2, ...)``, which gives
  ``not higher`` (a MAJ for ``higher`` where the NAND2 needs it);
* ``u0`` from the input of the inverter that drives ``not u0`` to the final
  gates. In banks 4 to 7 the ``m_entry[0]`` register drives them directly, so
  an inverter of the nearest spare island gives ``u0`` to the bank's four
  merges.

The select of the register file's high half goes to all twelve stored-bit
gates of a bank, and its tree starts the merge path in several banks. In a
trial on the placement's parasitics without a buffer, the merge path of banks
2, 6 and 7 kept 25, 55 and 21 ps less than with one, so each bank's new gates
take that select through a BUFx4 of their own.

.. list-table:: Cells added for revision eco1
   :header-rows: 1
   :widths: 40 20 20 20

   * - function
     - kind
     - per merge
     - in all
   * - stored bit 0 and compare
     - O2A1O1I
     - 1
     - 32
   * - stored bits 1 and 2
     - OAI21
     - 2
     - 64
   * - priority compare
     - MAJ, MAJI
     - 2
     - 64
   * - forced level term
     - AND2 (OR2 once)
     - 1
     - 32
   * - select of the high half
     - BUFx4
     -
     - 8
   * - total
     -
     - 6
     - 200

No cell is removed, resized or moved and no flop is added, so the change
counts 200 of the 300 cells. Four spare inverters (``spare_map4`` to
``spare_map7``) are used in place. The other kinds of the islands (NAND2,
NOR2, XNOR2, AOI21) would take three or more gates for each MAJ or
O2A1O1I, 10 to 40 um from the merges, so they are not used. The
compare runs beside the level compare and meets the selects only through the
forced term, while the term's pins taken off the level compare leave it less
loaded. The merge path keeps 77.3 to 102.8 ps of setup slack by bank in the
flow's own timing of the changed layout, against 69.2 to 93.2 ps in the base
(``runs/eco1.rst``).

Revision eco2: short-pass interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change stays inside the register block ``u_regs`` on ``clk_fabric``, one
copy. It adds two flops, ``u_regs.short_status`` (``IRQ_STATUS[1]``) and
``u_regs.short_enable`` (``IRQ_ENABLE[1]``), both cleared by the synchronized
fabric reset as a synchronous input, like ``irq_status`` and ``irq_enable``
beside them.

The short flag ``u_cfg.stat_short`` comes from ``clk_core`` and is sampled
only in the cycle of the capture (the rising edge of the synchronized done).
``short_status`` is therefore a new endpoint of the qualified crossing of the
pass summary. It samples the flag through its own gates on the ungated fabric
leaf, while ``last_short`` samples it on the clock that the capture gates.
Both are qualified by the same synchronized done, and the path is bounded by
the crossing's maximum delay of one core period. The base structure is not
mirrored, because on the gated clock the write that clears the bit would have
no clock edge, and a set from ``last_short`` would come one fabric cycle after
the capture, which is not the revision's RTL.

The stage finds every term by query in the routed base (layout R4,
``build/sre/final.odb``), from the interrupt registers, and stops if a gate
is not of the kind listed here.

.. list-table:: Terms of the base netlist that the change uses
   :header-rows: 1
   :widths: 40 60

   * - term
     - in the base netlist
   * - capture or fabric reset
     - the A2 input of the OA21 before ``irq_status``, an AO21 of
       ``done_seen`` and the synchronized done
   * - reset and its inverse
     - the B input of that OA21, and the B input of that AO21
   * - write strobe and address decode of ``IRQ_STATUS``
     - the A2 input (an AOI21) and the A3 input (an AND3) of the AO32 in the
       hold term of ``irq_status``
   * - write of ``IRQ_ENABLE`` and its address decode
     - the B3 input of the AO33 before ``irq_enable``, an AND2 whose A input
       is the decode and whose B input is the write strobe
   * - ``stat_short`` and not reset
     - the NOR2 that feeds ``last_short``
   * - ``ahb_hwdata[1]``
     - the net after the port's pair of inverters
   * - not a read in the data phase
     - the B input of the AOI21 before the output buffer of ``ahb_hrdata[1]``

The new logic works from the flops' QN outputs, since the scan flop has no Q:

* ``short_status`` takes ``(capture and stat_short) or (short_status and not
  (write of IRQ_STATUS and hwdata[1]))``, gated by the reset;
* ``short_enable`` takes ``hwdata[1]`` on a write of ``IRQ_ENABLE`` and keeps
  its value otherwise, gated by the reset;
* ``irq`` gains ``short_status and short_enable and not reset`` as an OR term
  before its output buffer;
* ``ahb_hrdata[1]`` gains the two bits under the address decodes of
  ``IRQ_STATUS`` and ``IRQ_ENABLE`` and under the read qualifier, as an OR
  term before its output buffer.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 36 10 10 10 10 12

   * - function
     - NAND2
     - NOR2
     - AOI21
     - INV
     - scan flop
   * - ``short_status`` next state
     - 4
     -
     - 1
     - 1
     - 1
   * - ``short_enable`` next state
     -
     - 2
     - 1
     -
     - 1
   * - ``irq``
     -
     - 1
     - 1
     - 1
     -
   * - ``ahb_hrdata[1]``
     - 2
     - 1
     - 1
     - 3
     -
   * - total
     - 6
     - 4
     - 4
     - 5
     - 2

The 19 gates are spare gates of the island ``spare_regs``, about 16 um south
of the interrupt registers, which holds 10 gates of each kind (NAND2, NOR2,
XNOR2, AOI21, INV). A spare gate is a cell of the base, so only the two flops
count as added cells, and no cell is moved or resized. The flops are new
cells of the kind of their neighbours (``SDFHx1_ASAP7_75t_L``), placed beside
``irq_status`` on its clock leaf (``clknet_leaf_5_clk_fabric``, which goes
from 3 to 5 sinks) and its scan enable net. In scan chain 15 they follow
``irq_status``: its QN drives the SI of ``short_status``, whose QN drives the
SI of ``short_enable``, whose QN drives the SI of ``done_seen``. The chain goes
from 577 to 579 flops. No clock buffer is added or moved, and the other chains
do not change. The figures of the built stage are in ``runs/eco2.rst``.

Revision eco3: pool and window limits in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision eco2 is the next stepping, so its cells, their places, the fill and
the taps are final, and eco3 goes into the wiring alone. The stage
``flow/eco3.tcl`` opens eco2's routed database (``build/sre_eco2/final.odb``)
with its fill in place, creates, removes, moves and resizes no cell, and takes
the new logic from the spare gates of ``spare_regs``. The island's tie net is
low, so an input left on it is a 0. An XNOR2 with one input on it is an
inverter and an AOI21 with B on it is a NAND2. An AOI21 with both A inputs on
one net is a NOR2 whose pull-up is stronger than the spare NOR2's. A NAND2
with an input on the tie net is a constant 1 and is never used that way.

The stage finds every point by query, from the port buffers over repair
buffers and inverters, and from the registers, which keep their RTL names.

.. list-table:: Terms of eco2's netlist that the change uses
   :header-rows: 1
   :widths: 35 65

   * - term
     - in eco2's netlist
   * - write data of the pool bits
     - the input of each ``cfg_pool`` bit's capture gate (an AO221, AO33 or
       AO32 before the flop) that lies on a true copy of ``ahb_hwdata[12:8]``
       after its port buffer. The net between the port's pair of inverters
       gives the inverse.
   * - length bits and accept
     - the capture of each ``pass_length`` bit is an AO32 behind its hold
       buffers. The port bit enters one product, and the other pin of that
       product is a copy of the accept term. The three copy nets trace back
       over repair buffers and inverters to one NAND2 of valid and ready,
       whose output is the inverse of accept.
   * - registered length
     - for each ``pass_length`` bit, the inverter after its QN with the most
       setup slack, which is the bit in true polarity
   * - candidate flag
     - the D net of ``u_avg.cand_any``, the AO32 that selects the divider's
       result in the DIVIDE state

The new functions and their gates:

* the pool bits 2 to 0 of a CONFIG write take ``d2 and not (d4 and d3)``,
  ``d1 or (d4 and d3 and d2)`` and ``d0 or (d4 and d3 and d2)``, which store
  27 for 28 to 31. Bits 4 and 3 pass unchanged;
* the accept pin of the captures of length bits 7 to 0 moves to
  ``accept and not L8``, a new net driven by an AOI21 with both A inputs on
  ``mac_req_length[8]`` and B on the inverse of accept. A request with bit 8
  set then captures bits 7 to 0 as 0, which is W = 256. The accept nets keep
  all their other loads, bit 8's capture among them, so W = 256 is captured
  whole and no other capture changes;
* ``cand_any`` takes ``D and not zero``, where ``zero`` is the NOR tree of the
  registered length bits 7 to 0 with bit 8 inverted.

.. list-table:: Spare gates used by eco3
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - function
     - NAND2
     - NOR2
     - XNOR2
     - AOI21
     - INV
   * - pool clamp
     - 3
     -
     -
     - 2
     - 1
   * - length clamp
     -
     -
     -
     - 1
     -
   * - zero window
     - 1
     - 5
     - 1
     - 2
     - 1
   * - total
     - 4
     - 5
     - 1
     - 5
     - 2

Timing is closed by the choice of gate, input and source net, with no new or
resized cell. The length clamp lies on the MAC port paths, which have 50% of
the core period. The inverse of accept is taken at the NAND2 itself, not at
the repair inverters behind it, which would cost about 55 ps on a path that
had 65 ps of slack, and it drives the AOI21's B input, the faster one. Each
registered length bit is taken from its copy with the most slack, since these
nets also feed the projection's paths with 21 to 49 ps of slack. Bit 8 is
inverted from its copy by a spare XNOR2 and not taken at the flop's QN, which
cost the projection 21 ps in a trial. The stage times the paths through the
change before and after on extracted wires (``reports/eco_paths.rpt``); the
figures are in ``runs/eco3.rst``.

Only the nets whose pins change lose their wires, and they are routed again
incrementally. Their old wires already run up to M7, so M1 to M7 and the vias
V1 to V6 change, and V7, M8, V8 and M9 stay. ``scripts/eco_layers.py`` compares
the wiring of every net with eco2's and writes ``reports/eco_layers.rpt``, and
the sign-off configuration keeps those four layers frozen.

Spare gates
~~~~~~~~~~~

Each island holds 10 gates of each kind. The table gives the gates that each
revision uses and those that are left after eco3 (eco3 contains eco2, so the
two add up on the same island).

.. list-table:: Spare gates by island
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - island
     - kind
     - eco1
     - eco2
     - eco3
     - left
   * - ``spare_regs``
     - NAND2
     -
     - 6
     - 4
     - 0
   * -
     - NOR2
     -
     - 4
     - 5
     - 1
   * -
     - XNOR2
     -
     -
     - 1
     - 9
   * -
     - AOI21
     -
     - 4
     - 5
     - 1
   * -
     - INV
     -
     - 5
     - 2
     - 3
   * - ``spare_map0`` to ``spare_map3``
     - each kind
     -
     -
     -
     - 10
   * - ``spare_map4`` to ``spare_map7``
     - INV
     - 1
     -
     -
     - 9
   * -
     - NAND2, NOR2, XNOR2, AOI21
     -
     -
     -
     - 10

Revision eco1 could not have gone in metal only on these islands. It adds 24
gates to each map bank (4 merges of an O2A1O1I, two OAI21, a MAJ, a MAJI and
an AND2), and none of these is one of the five spare kinds. Built from them, a
merge takes about 19 gates (3 for the O2A1O1I, 3 for each OAI21, 4 for each of
MAJ and MAJI, 2 for the AND2), so about 76 a bank, against the 50 gates of the
bank's island. The merge path would also run to an island 10 to 40 um away
while it has to keep 60 ps of slack.
