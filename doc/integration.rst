Integration of sre
==================

``sre`` is placed on the chip as one flat hard block of 282.096 by 187.920 um
in ASAP7, with its 24 memories inside. The demodulator's records and
estimates enter on the west edge, the MAC's request and result leave on the
east edge, and the AHB-Lite slave with the interrupt sits on the north edge.
The core clock ``clk_core`` (1228.8 MHz, 813.8 ps) comes from the modem clock
generator at the southwest corner. The fabric clock ``clk_fabric`` (250 MHz)
is asynchronous to it. Signals are routed on M1 to M7, and M8 and M9 carry
only the supply mesh, whose M9 straps are the block's supply pins. The ports
and registers are specified in ``interface.rst``, and the floorplan and
clocking are derived in ``plan.rst``.

Every figure below names its source. Layout R5 is the routed layout of the
netlist frozen at commit ``93de747``, with a buffer at each port's pin, which
``make final`` rebuilds in ``build/sre/frozen``. The base revision in
``build/sre`` is R5 with the fabric-reset change made on its routed database
(4 cells added, 9 nets routed again, ``plan.rst``, Netlist freeze), and its
figures equal R5's wherever they are cited here. The release run S8 is ``make signoff`` from a clean checkout
of commit ``45a88bc``, which rebuilt R5 and both revisions and ended with
SIGNOFF PASS for the base (``runs/signoff.rst``). Its figures are in
``build/signoff/sre/report.json`` of that checkout. The release run S10,
``make signoff`` of commit ``6325bc5``, rebuilt the same R5 (its DEF equal
byte for byte) and gave the same figures for every value cited here. The
release run S14, ``make signoff`` of commit ``32af221``, gave SIGNOFF PASS for the
base E6 and its revisions; its slack, clock, IR drop and power figures equal S8's
within 0.4 ps and 0.01 mW. Figures marked R4 or S5
come from the earlier base layout and its sign-off run, where R5 was not
measured again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - west edge, M6, 49.040 um above the south edge
     - 813.8 ps
     - 24.5 ps (3%)
     - 8 ps
   * - ``clk_fabric``
     - north edge, M5, 249.516 um from the west edge
     - 4.0 ns
     - 120 ps (3%)
     - 8 ps
   * - scan clock, shift mode
     - both clock pins, in phase
     - 10.0 ns
     - 300 ps
     - 8 ps

The ``clk_core`` pin stands on the west edge next to the southwest corner,
just above the halo of reservation-table bank 0, with ``rst_core_n`` beside
it on M4. Inside the block a trunk on M6 and M7 runs north along the west
channel and east along the middle band, and the leaf trees hang from it.

Insertion delay
~~~~~~~~~~~~~~~

The arrivals below are taken from each clock's pin to the clock pins of the
registers, midway between the early and the late arrival with the 5%
derates. The specification's limits are an insertion delay of at most 380 ps
and a skew of at most 60 ps, over every sink.

.. list-table:: Clock arrival at the registers, layout R5
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - ``clk_core``, mean over the registers
     - 261.2 ps
     - 171.3 ps
     - ``build/sre/reports/final_clock.rpt``
   * - ``clk_core``, earliest to latest register
     - 250.9 to 294.6 ps
     - 160.4 to 193.5 ps
     - same
   * - ``clk_core``, skew over the registers
     - 43.8 ps
     - 33.1 ps
     - same
   * - ``clk_fabric``, mean over the registers
     - 168.7 ps
     - 108.3 ps
     - same
   * - ``clk_core``, mean over the registers, sign-off
     - 262.6 ps
     - 173.0 ps
     - S8, ``clock_arrival_clk_core_func_*``
   * - ``clk_core``, skew, sign-off
     - 41.0 ps
     -
     - S8, ``clock_skew_ns`` (one figure, no corner given)
   * - ``clk_fabric``, mean over the registers, sign-off
     - 172.8 ps
     - 112.1 ps
     - S8, ``clock_arrival_clk_fabric_func_*``

The flow's figures come from its own extraction of R5, and sign-off
extracts the layout again. Both count the same 21,173 register clock pins of
``clk_core`` and 583 of ``clk_fabric`` (sign-off's ``registers`` figure,
21,756, is their sum), and the memories are left out of them and given
below. At the typical corner sign-off gives a mean ``clk_core`` arrival of
216.9 ps. Over every sink, memories included, ``clk_core`` arrives at 220.3 to
294.6 ps at SS and 147.6 to 193.5 ps at FF, a skew of 74.4 and 45.9 ps. The
74.4 ps at SS misses the 60 ps limit (``signoff/pending``); every other figure
is within the limits.

The port budgets count from the mean clock arrival at the block's registers
(see Timing budgets). The chip must therefore balance the demodulator's clock
tree, and that of the MAC, so that their port registers are clocked at the
mean ``clk_core`` arrival of the table, measured from the ``clk_core`` pin,
at SS and at FF. The AHB side is balanced in the same way against the
``clk_fabric`` mean. The timer's latency report of R5
(``build/sre/reports/final_latency.rpt``), which takes the early derate for
the minimum and the late derate for the maximum, spans 137.9 ps, at the clock
pin of reservation-table bank 7, to 317.1 ps, at the latest register.

Memory clock lead
~~~~~~~~~~~~~~~~~

The memories are clocked ahead of the registers on purpose. Each memory's
clock pin has a buffer of its own beside the macro, fed from the tree two
levels above the leaf buffer nearest to it (``MEMORY_CLOCK_LEAD`` in
``flow/settings.mk``). The memory inputs need 50 ps of hold at every corner,
which a memory clocked at the leaves' level met only through about 3,000 hold
buffers, and the read paths, which carry the map merge, gain the same time.

.. list-table:: Memory clock pins, layout R5 (``final_clock.rpt``)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - arrival at the 24 memory clock pins
     - 220.3 to 278.5 ps
     - 147.6 to 189.3 ps
   * - lead over the register mean
     - -17.3 to 40.9 ps
     - -18.0 to 23.8 ps
   * - earliest memory
     - history bank 7
     - reservation-table bank 7
   * - latest memory
     - history bank 0
     - history bank 0

A chip-level report over every sink of ``clk_core`` shows most of these pins
as the earliest sinks, and the earliest lies 30.6 ps before the earliest
register, which takes the skew over every sink beyond the limit at SS. The
lead is part of the closed design and must not be balanced away. In R5
history banks 0 and 1 are clocked up to 17.3 ps after the register mean,
behind the other memories, because the rule above picks a feed net about
89 um from them (``runs/ports.rst``).

Pins
----

Positions are the pin centres in ``build/sre/final.def`` of R4, along the
west and east edges from the south edge, and along the north and south edges
from the west edge; layout R5 places every pin at the same spot. Each edge
carries one interface, the west and north edges with its clock and reset.
Horizontal layers (M4, M6) serve the west and east edges and vertical layers
(M5, M7) the north and south edges.

In R5 every data input drives exactly one buffer, and every output is driven
by exactly one, on the core row next to its pin (``plan.rst``, Port buffers).
The inputs take ``BUFx4_ASAP7_75t_L``, and ``scan_en`` and
``dmd_slot_valid`` take ``BUFx8_ASAP7_75t_L``. The ``mac_*`` outputs are
driven by ``BUFx4_ASAP7_75t_L`` and the others by ``BUFx2_ASAP7_75t_L``. No
buffer lies more than 4.06 um from its pin (``dmd_ctrl_data[4]``). The last
column gives the largest capacitance that the top drives into an input of the
row, the port net's wire and the buffer's pin at the larger of SS and FF, from
R5's final extraction (``build/sre/reports/final_ports.rpt``). The timing
models give the same net as the pin's capacitance. The largest of all is
1.33 fF at ``scan_en``. The 31 inputs that the block does not read have no
buffer and no load.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - position (um)
     - largest input (fF)
   * - west
     - ``clk_core``
     - 1
     - M6
     - 49.040
     - clock tree
   * - west
     - ``rst_core_n``
     - 1
     - M4
     - 49.068
     - 0.80
   * - west
     - ``dmd_*``
     - 282
     - M4 (165), M6 (117)
     - 50.192 to 141.712
     - 1.27 (``dmd_slot_valid``)
   * - east
     - ``mac_*``
     - 89
     - M4 (62), M6 (27)
     - 6.540 to 86.288
     - 0.97 (``mac_req_start[5]``)
   * - north
     - ``clk_fabric``
     - 1
     - M5
     - 249.516
     - clock tree
   * - north
     - ``rst_fabric_n``
     - 1
     - M7
     - 246.032
     - 0.86
   * - north
     - ``ahb_*``, ``irq``
     - 87
     - M5 (51), M7 (36)
     - 175.980 to 266.000
     - 1.17 (``ahb_haddr[8]``)
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 34
     - M5 (22), M7 (12)
     - 175.980 to 280.044
     - 1.33 (``scan_en``)
   * - over the block
     - ``VDD``, ``VSS``
     - 26 straps each
     - M9
     - see Supply
     -

The block has 496 signal pins and the two supply pins.

Timing budgets
--------------

The block was closed to the input and output delays below, as a share of the
period of the clock each port belongs to. Every functional port is registered
at the port inside the block. A delay counts from the mean clock arrival at
the block's registers of that clock, so the share outside is the neighbour's
clock-to-output and wire, or the wire and setup of the neighbour's register,
with both clocks balanced as described under Clocks. The minimum input and
output delay is 0 on every port. The constraints take a ``BUFx2_ASAP7_75t_L``
as the driver of every input, clocks and resets included, and the load below
on every pin of the interface.

.. list-table:: Functional mode (``constraints/func.sdc``)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
     - load
   * - demodulator
     - ``dmd_*``
     - ``clk_core``
     - 40% (325.5 ps)
     - 40% (325.5 ps)
     - 4 fF
   * - MAC
     - ``mac_*``
     - ``clk_core``
     - 50% (406.9 ps)
     - 50% (406.9 ps)
     - 8 fF
   * - AHB and interrupt
     - ``ahb_*``, ``irq``
     - ``clk_fabric``
     - 45% (1.8 ns)
     - 45% (1.8 ns)
     - 4 fF
   * - scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 50% (406.9 ps)
     - 50% (406.9 ps)
     - 4 fF
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fabric``
     - 50% (2.0 ns)
     - 50% (2.0 ns)
     - 4 fF
   * - resets
     - ``rst_core_n``, ``rst_fabric_n``
     - asynchronous
     - 0, wire inside the block at most 813.8 ps
     -
     -
   * - test controls
     - ``scan_en``, ``test_mode``
     - held at 0
     -
     -
     -

In shift mode (``constraints/shift.sdc``) every functional and scan port
has 40% of the 10 ns scan period (4.0 ns) outside, ``scan_en`` and
``test_mode`` are held at 1, and the drivers and loads are as above.

The resets are asserted asynchronously and released through a synchronizer,
so their pins have no hold check and only the wire from the pin to the
synchronizers is bounded, to one core period. The crossings between
``clk_core`` and ``clk_fabric`` stay inside the block.

At any corner, the clock at the 535 port registers of ``clk_core`` lies
within 27.1 ps of the mean arrival, and at the 574 of ``clk_fabric`` within
6.6 ps (S8, ``port_skew_ns`` and the items of the clocks check).

Supply
------

The supply pins are the block's M9 straps. They run north to south over
nearly the full height of the die and are offered to the chip as pin shapes
of ``VDD`` and ``VSS``.

.. list-table:: M9 supply straps (``build/sre/final.def``, R4, the same in R5)
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - centres, from the west edge
     - extent, from the south edge
   * - ``VDD``
     - 26
     - 1.6 um
     - 10.8 um
     - 8.76 to 278.76 um
     - 2.151 to 185.769 um
   * - ``VSS``
     - 26
     - 1.6 um
     - 10.8 um
     - 6.16 to 276.16 um
     - 2.151 to 185.769 um

Each ``VSS`` strap lies 2.6 um west of its ``VDD`` strap, centre to centre,
with 1.0 um between them. Below M9 the block's mesh has M8 straps of the
same width and pitch running east to west, M7 at 21.6 um, M6 at 5.4 um, M5
at 2.7 um and the cell rails on M1 and M2 (``flow/pdn.tcl``). The chip's grid
must connect to all 52 straps along their length, since the drop below
assumes that each strap is held at the supply voltage over its whole pin
shape.

IR drop
~~~~~~~

.. list-table:: Static drop of the block, release run S8 on R5
   :header-rows: 1

   * - figure
     - value
     - source
   * - power in the sign-off workload, func mode, TT
     - 203.9 mW, of which 171.3 mW in the memories
     - ``power_mw``, ``macro_power_mw``
   * - static drop on ``VDD``
     - 2.10% (14.7 mV)
     - ``ir`` item ``drop/VDD``
   * - static drop on ``VSS``
     - 2.13% (14.9 mV)
     - ``ir`` item ``drop/VSS``, ``ir_drop_pct``
   * - limit
     - 2.5% per rail (17.5 mV at 0.7 V)
     - the specification's

The analysis takes ideal supplies on the 26 ``VDD`` and the 26 ``VSS`` pin
shapes on M9, so the figure is the drop inside the block, from the M9 straps
down to the cells. On both nets the worst point is the register file of map
bank 5 in the middle of the die, at (126.4, 94.7) um on ``VDD`` and (126.4,
94.3) um on ``VSS``. Most of the drop lies in the rails and the M2 to M5 via
stacks, not in the top metal (``runs/ir.rst``). The memories are counted at
the specified 3.0 mW per ``fakeram_256x64`` and 1.8 mW per
``fakeregfile_128x64`` with typical-only models, so the power and the drop are
estimates.

The specification shares the drop limit between the levels of the hierarchy,
since their drops add, and the block's 2.5% per rail is its share. The drop
of the chip's grid down to the M9 straps is not in the block's figure. It
adds to it and must fit in the share left to the chip.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. Its minimum length is 8 cycles of
its own clock with both clocks running, as ``interface.rst`` gives it. A
longer reset changes nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - ports while it lasts
   * - ``rst_core_n``
     - 8 cycles of ``clk_core`` (6.5 ns)
     - * any pass in progress, which ends without a result beat
       * the margin map and the reservation table, in a 256-cycle sweep
         after the release
       * the history's written flags
       * the RSRP snapshot
       * the core's configuration copy, which it then asks the fabric side
         for again
     - From the assertion ``dmd_ctrl_ready`` is low until the sweep is done,
       and ``mac_req_ready`` and ``mac_res_valid`` until the sweep and the new
       copy are done.
       Estimates are discarded until the first slot strobe after the sweep.
   * - ``rst_fabric_n``
     - 8 cycles of ``clk_fabric`` (32 ns)
     - every register to its reset value, and ``irq`` low
     - ``ahb_hreadyout`` is high and transfers are ignored while the pin is
       low. A transfer in the first two cycles after the release waits until
       the register logic is out of reset.

A core reset alone leaves the registers as they are, and a fabric reset alone
leaves the core running with the configuration it last copied. The summaries
that passes ending around either reset report are given under Resets in
``interface.rst``.

No order is required between the two resets, since each one alone is
defined above. At power-up, both asserted together with both clocks running
for at least 8 fabric cycles meet both minimum lengths. The core asks for its
configuration copy after its own release, and the copy is taken only while
the fabric side is out of reset, so ``mac_req_ready`` rises after both
releases, the sweep and one copy. The four-state reset simulation
of R5 in S8 (``make reset-sim``, ``build/sre/sim/reset_final.log``) released the
core after 8 core cycles and the fabric after 8 fabric cycles from an unknown
state. Every output but ``scan_out`` was known after the release, the three
core handshake outputs were low for the first 256 core cycles, and
``dmd_ctrl_ready`` and ``mac_req_ready`` were high 2,048 core cycles after
the release.

Reset bounds at the model's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top that times the block by its timing model must not bound the resets by
the block's 813.8 ps. The model turns each reset into a recovery arc against
its clock pin, and that arc already has the block's clock latency at the
synchronizers taken off. A bound with ``-ignore_clock_latency`` never adds
the latency back, so the bound at the model's pin is the block's bound less
that latency, at each corner. It applies to the release alone, the rising
edge at the pin, and counts from the top's reset source. The hold of both
resets stays a false path.

The bounds are written with the views as ``sre_resets_slow.sdc`` and
``sre_resets_fast.sdc`` (``flow/views_resets.tcl``). A top sets
``sre_instance`` to the name of its instance of the block and reads the file
of the corner it times. The values below come from layout R5
(``build/sre/final.odb``, written by the flow of commit ``93de747``), whose
SS file holds these lines::

    set_max_delay 581.896 -ignore_clock_latency -rise_to [get_pins $sre_instance/rst_core_n]
    set_max_delay 669.333 -ignore_clock_latency -rise_to [get_pins $sre_instance/rst_fabric_n]

.. list-table:: Reset bounds at the model's pins, layout R5
   :header-rows: 1

   * - reset
     - corner
     - clock latency taken off
     - bound at the pin
   * - ``rst_core_n``
     - SS
     - 231.904 ps
     - 581.896 ps
   * - ``rst_fabric_n``
     - SS
     - 144.467 ps
     - 669.333 ps
   * - ``rst_core_n``
     - FF
     - 156.247 ps
     - 657.553 ps
   * - ``rst_fabric_n``
     - FF
     - 100.860 ps
     - 712.940 ps

The latency is counted from the block's clock pin, driven as the constraints
drive it, to the clock pin of the synchronizer flop that sets the model's
arc. A top whose clock reaches the pin with another slew sees a slightly
different arc, by about 0.2 ps for each picosecond of slew at SS. The bounds
change with every layout and are written again with its views.

Scan
----

Every functional flop except the reset synchronizers is a scan flop, in 16
chains that each stay in one clock domain. The chains were stitched after the
clock tree was built, along its leaves, and cut to equal lengths.

.. list-table:: Scan chains of R5 (``build/sre/reports/scan_chains.rpt``)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 8, 10 to 14
     - ``clk_core``
     - 1,411
     - inverted
   * - 9
     - ``clk_core``
     - 1,412
     - not inverted
   * - 15
     - ``clk_fabric``
     - 577
     - inverted

The 21,743 scan flops shift on one 100 MHz scan clock applied to both
``clk_core`` and ``clk_fabric`` in phase. ``test_mode`` is held high for the
whole scan test and ``scan_en`` is high while the chains shift. Both are low
in functional operation, and either one enables every clock gate. The kit's
scan flop has an inverting output only, so every stage inverts. A chain's
inversion is the parity of its flops and of the inverters between them, as
``scripts/scan_chains.py`` counts it into
``build/sre/sim/scan_final/chains.hex``. The scan shift simulation of R5 in S8
(``make scan-sim``, ``build/sre/sim/scan_final.log``) shifted a pattern 100
bits longer than the longest chain through all 16 chains at once and got every
bit back after the chain's length, inverted where the table says so.

Revisions and views
-------------------

The block has four revisions. The functional changes eco1 and eco2 are made
on the routed base after netlist freeze, and eco3, which contains eco2, is
made in metal only on eco2's layout. Each keeps the outline, ports, pins, pin
order and clock tree of the layout it starts from and adds or moves at most
300 cells (``plan.rst``). eco3 adds, moves and resizes none, and keeps eco2's
cells, fill, taps and the layers V7 to M9.

.. list-table::
   :header-rows: 1

   * - revision
     - ports and pins
     - registers and behaviour
     - scan
   * - base
     - as above
     - as in ``interface.rst``
     - as above
   * - eco1
     - unchanged
     - no register changes. On an equal level at one map entry the higher
       priority stays, so ``mac_res_priority`` no longer depends on the
       order of arrival
     - unchanged
   * - eco2
     - unchanged
     - ``IRQ_STATUS[1]`` (short pass, RW1C) and ``IRQ_ENABLE[1]`` are added,
       and ``irq`` is also high while both are set
     - two scan flops join chain 15 after ``irq_status``, which takes it
       from 577 to 579 flops
   * - eco3
     - unchanged
     - as eco2. A ``CONFIG`` write of a pool size above 27 stores 27, a
       request with W above 256 is taken as W = 256, and a request with
       W = 0 gives one empty beat
     - as eco2

eco1 and eco2 do not contain each other, and eco3 contains eco2. The figures in this note are those of the
base revision. Each change has its own flow reports and sign-off run, and the
length and inversion of its chains are in its own ``scan_chains.rpt`` and
``chains.hex``.

Views
~~~~~

The hand-off views are made from a revision's final database, which the
targets take as it is and never rebuild.

.. list-table::
   :header-rows: 1

   * - revision
     - command
     - folder
   * - base
     - ``make views``
     - ``build/sre/views/``
   * - eco1
     - ``make views-eco1``
     - ``build/sre_eco1/views/``
   * - eco2
     - ``make views-eco2``
     - ``build/sre_eco2/views/``
   * - eco3
     - ``make views-eco3``
     - ``build/sre_eco3/views/``

Each folder holds the layout (``sre.gds``), the netlist without fill and taps
(``sre.v``), the abstract (``sre.lef``), the timing models and parasitics at
SS and FF (``sre_slow.lib``, ``sre_fast.lib``, ``sre_slow.spef``,
``sre_fast.spef``), the constraints of each mode (``sre_func.sdc``,
``sre_shift.sdc``) and the reset bounds at the model's pins
(``sre_resets_slow.sdc``, ``sre_resets_fast.sdc``, see Resets). The port
delays in the mode constraints name the reference register that stands for
the mean clock arrival, so a top that times the block by its model turns them
into numbers with that register's arrival at each corner. ``make
views-check`` compares the models' port slacks with the flat block, with the
reset bounds applied as a top applies them, and ``runs/views.rst`` gives its
result. On R5 and the revisions eco1 and eco2 every port agrees within 0.9 ps
at SS and FF. The models are written with each gate input timed on its own, as
sign-off's timer times the block. A top that times two inputs on one net as
switching together must write its own model of the block, since this one
does not describe that timing.
