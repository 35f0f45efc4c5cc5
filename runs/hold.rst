Hold buffers
============

The routed layout R3 (``build/sre/final.odb``, built from the flow of commit
``eb234e7``) holds 11,176 hold buffers, the instances named ``hold<N>`` that
hold repair adds in the tree and routing stages. They are 7,648 BUFx2 and
3,525 BUFx4 at LVT and three SLVT buffers, and take 917.5 um2, 5.0% of the
standard-cell area without taps and fill. ``flow/hold_buffers.tcl`` sorts
them by the pins they serve and estimates which corner and mode needed them.
It reads ``RESULTS_DIR/final.odb`` and writes
``REPORTS_DIR/final_hold_buffers.rpt``.

Method
------

The database is timed at the SS and FF corners of ``flow/load_corners.tcl``
in two modes. The functional mode takes ``constraints/func.sdc`` with scan_en
and test_mode held at 0, as sign-off holds them, although the flow's repairs
leave them free. The shift mode takes ``constraints/shift.sdc``. Parasitics
are extracted as the final stage extracts them, unless ``HOLD_SPEF`` names a
SPEF of the same layout, which then serves every corner.

Each hold buffer is followed forward through buffers and inverters to its
sink pins. A sink is a scan input (SI of a scan flop), a memory input, a
register data pin (D), a clock-gate enable, an output port, or another pin (an
input of a logic gate). A buffer that reaches sinks of several classes counts
once, under the class of the sink with the least slack without the chain.

Which scene needed a buffer is an estimate by subtraction. For each sink, the
worst hold path is found in each scene with the buffers in place, and the
delay of the sink's own hold buffers along it (each buffer's cell delay and
the wire it drives) is taken off the slack. A scene needed the chain where the
remainder falls below the hold margin of 5 ps (``HOLD_MARGIN``), and it needed
a buffer where it needed the chain of one of the buffer's sinks. Resizing, the
driver's lighter load and the wire that the chain replaces are not redone, so
the estimate leans toward "needed". The whole run takes under a minute.

Breakdown
---------

The figures come from the run with the flow's own parasitics.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - of them mixed
     - sinks
     - area (um2)
     - needed at SS
     - needed at FF
     - needed nowhere
   * - scan input (SI)
     - 5,688
     - 794
     - 4,481
     - 457.9
     - 1,030
     - 3,958
     - 1,730
   * - memory input
     - 3,074
     - 1,367
     - 1,741
     - 263.7
     - 312
     - 2,851
     - 223
   * - register data
     - 2,340
     - 272
     - 2,386
     - 189.3
     - 677
     - 1,335
     - 1,005
   * - clock-gate enable
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output port
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other
     - 74
     - 2
     - 166
     - 6.6
     - 2
     - 71
     - 3
   * - total
     - 11,176
     - 2,435
     - 8,774
     - 917.5
     - 2,021
     - 8,215
     - 2,961

The mixed buffers are mostly on nets that feed both a memory and register D
pins (1,367, counted as memory) and on flop outputs that feed both the next
SI and logic (794 as scan, 272 as data). The shift mode gives the same counts
as the functional mode at both corners. The timer keeps the SI hold checks
with scan_en at 0, and of the 17,548 sink slacks compared between the two
modes, 293 differed, each by hundredths of a picosecond. No buffer was needed
in the shift mode alone, and every buffer needed at SS was also needed at FF.

Shift links
~~~~~~~~~~~

The 21,743 scan flops sit on 939 clock leaves below 101 clock gates and the
ungated tree. A link is the SI of a flop with the flop or port that drives it.

.. list-table::
   :header-rows: 1

   * - link
     - links
     - with hold buffers
     - hold buffers
     - needed (estimate)
     - their buffers
   * - same clock leaf
     - 13,620
     - 0
     - 0
     - 0
     - 0
   * - other leaf, same clock gate
     - 2,545
     - 244
     - 256
     - 113
     - 125
   * - other leaf, other clock gate
     - 5,562
     - 4,226
     - 5,680
     - 2,603
     - 4,036
   * - from a scan input port
     - 16
     - 11
     - 24
     - 11
     - 24

Buffers shared with D pins count here as well, so the link buffers (5,960)
outnumber the scan class. The clock arrival at the capturing flop less that at
the launching flop, at FF and midway between early and late arrival, for the
links that needed buffers:

.. code-block:: text

   difference (ps)     same leaf  same gate other gate    buffers
   -10 to 0                    0         14        553        730
   0 to 10                     0         95       1841       2941
   10 to 20                    0          4        208        487
   20 to 30                    0          0          1          3

Memories
~~~~~~~~

Every memory input has a hold time of 50 ps in the memories' Liberty views,
which are typical-only models, so these figures are estimates. The clock
arrival is at FF, against the mean arrival at the registers that launch into
the memory.

.. list-table::
   :header-rows: 1

   * - memories
     - buffered inputs
     - hold buffers each
     - clock less launch (ps)
   * - ``u_hist`` banks 0 to 3
     - 52 to 56 of 74
     - 280 to 398
     - +24.9 to +31.6
   * - ``u_hist`` banks 4 to 7
     - 55 to 56 of 74
     - 245 to 360
     - +12.8 to +15.1
   * - ``u_map`` banks 0 and 1
     - 130 and 138 of 144
     - 124 and 131
     - +20.8 and +20.0
   * - ``u_map`` banks 2 to 7
     - 136 to 144 of 144
     - 132 to 175
     - +7.5 to +9.6
   * - ``u_restab`` banks 0 to 5
     - 20 to 25 of 74
     - 31 to 43
     - +5.6 to +7.7
   * - ``u_restab`` banks 6 and 7
     - 29 and 36 of 74
     - 51 and 73
     - -0.5 and -0.6

A buffer that reaches several memories counts for each, so the rows add up to
more than the 3,074 memory buffers.

Causes
------

No link between two flops on one clock leaf carries a hold buffer, and 95% of
the link buffers sit between leaves below different clock gates. The chains
were stitched by location before the tree was built, so a link often joins
leaves whose clock paths part high in the tree. Their nominal arrivals differ
by only -10 to +30 ps, but the hold check takes the launch clock early and the
capture clock late (5% derate), and little of that pessimism is removed on the
short shared part of the two paths. In the link below (``report_checks`` on
the same database, functional mode at FF) the two clock paths part at the
third level of the tree and pass two different clock gates. Without its
buffer the link would have about -4 ps of slack.

.. code-block:: text

  15.8  111.1 ^ u_intake.g_acc[23].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   1.9  146.0 ^ u_intake.g_acc[23].sum[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  31.0  177.0 v u_intake.g_acc[23].sum[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  17.0  194.0 v hold15726/Y (BUFx4_ASAP7_75t_L)
   0.0  194.1 v u_intake.g_acc[7].sum[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  ...
  24.3  133.3 ^ u_intake.g_acc[7].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   0.9  175.0 ^ u_intake.g_acc[7].sum[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8.0  183.0   clock uncertainty
  -7.5  175.4   clock reconvergence pessimism
   5.3  180.7   library hold time
        180.7   data required time
         13.4   slack (MET)

The memory inputs need the most delay per pin: a median of 53 ps of hold
buffers at FF, and 3.3 buffers a sink on average against 1.3 at the scan
inputs. The 50 ps hold time of the memory model and the late memory clock add
up, and the banks whose clock arrives latest carry the most buffers (390 and
398 on ``u_hist`` banks 0 and 1, at +31 ps). Each memory has a clock buffer of
its own, fed at the input of the nearest leaf driver, and the table shows that
this clocks 22 of the 24 memories after the registers that launch into them.

A quarter of the buffers (2,961) were needed in no scene by this estimate.
Their sinks would keep 5.0 to 30.5 ps of slack without the chain, 8.8 ps at
the median. The repairs placed them against placement and global-route
parasitics, which differ from the final extraction by a few picoseconds. That
is the likely reason but was not checked.

Cutting them
------------

The figures suggest two changes:

* Chain order along the clock leaves. If the chains are stitched after the
  tree is built, with the flops of a leaf one after another, the 8,107 links
  between leaves fall to about one a leaf (939), and most of those remaining
  join leaves below one gate, where 1 link in 10 carries a buffer today.
  Most of the 5,960 link buffers can be expected to go. Grouping the flops by
  clock gate, which is known before the tree is built, would already remove
  most of the 5,680 buffers on links between gates.
* Memory clock arrival. An earlier memory clock removes hold delay at its
  inputs one for one, and a BUFx2 gives about 9 ps at FF. Bringing each
  memory clock level with its launching registers would take about three
  buffers off each buffered input of ``u_hist`` banks 0 to 3, two off those of
  ``u_map`` banks 0 and 1, one or two off ``u_hist`` banks 4 to 7 and about
  one off ``u_map`` banks 2 to 7. A clock ahead of the registers would take
  more, also at the ``u_restab`` banks. The setup paths into the memories lose
  the same time, which this run does not measure.

Parasitic sources
-----------------

The same database was timed with the sign-off extraction of R3 (run S3, one
SPEF for all corners, with couplings grounded). The sign-off SPEF gives a
little less hold slack, and about 2% more buffers count as needed.

.. list-table::
   :header-rows: 1

   * - figure
     - final stage's extraction
     - sign-off SPEF
   * - buffers needed at FF
     - 8,215
     - 8,368
   * - buffers needed at SS
     - 2,021
     - 2,279
   * - buffers needed nowhere
     - 2,961
     - 2,808
   * - scan, memory, data, other buffers
     - 5,688, 3,074, 2,340, 74
     - 5,694, 3,074, 2,334, 74
   * - links between gates that needed buffers
     - 2,603
     - 2,678
   * - median slack at needing scan inputs, FF (ps)
     - 18.5
     - 17.8
   * - ``u_hist`` bank 0 clock less launch (ps)
     - +31.6
     - +30.8
   * - drivers without parasitics
     - 682
     - 713
   * - run time with 4 threads (s)
     - 44
     - 40

The drivers without parasitics are unloaded outputs (spare cells, unused
memory outputs, 104 repair cells that drive nothing) and, in the SPEF, 31
unread input ports. The script stops if a hold buffer's output is among them.

Checks and limits
-----------------

The script stops with an error and writes no report, deleting any earlier one,
on a bad input. It was seen to do so three times. A copy of the database with
the output of ``hold15205`` disconnected stopped with "hold buffer hold15205
has its Y pin unconnected" (exit 1). Before the structural checks were moved
ahead of the timing, the same copy was stopped by the parasitic check ("1 hold
buffer outputs have no parasitics"). A ``REPORTS_DIR`` that does not exist
stopped the run before the database was read, and a ``HOLD_SPEF`` naming a
missing file stopped it at the SPEF read.

The estimate leaves out resizing and load changes. Clock arrivals are taken
midway between early and late. The memory figures rest on the memories'
typical-only models. Neither proposed change was tried, and no setup slack was
measured.

After the change: layout R4
---------------------------

Both changes of the previous section were made (commit ``282c74d``). The
chains are now stitched after the clock tree is built, the flops of each
leaf one after another, in vertical stripes of leaves cut to equal lengths
(``flow/scan_stitch.tcl``). Each memory's clock buffer is fed two levels up
the tree from its nearest leaf buffer (``MEMORY_CLOCK_LEAD = 2``), so the
memories are clocked ahead of the registers. One level was tried as well,
on the same placement: it left 6,158 hold buffers and clocked one memory
11.9 ps after the latest register at FF. Two levels left 4,570, and the
memory clock pins arrive 17.8 to 41.8 ps before the registers' mean at SS
and 1.4 to 23.8 ps at FF. The setup paths into the memories had at least
128 ps of slack at the tree stage, and the read paths gain the same time.
The repairs also keep 60 ps of setup on the map merge (``paths.rst``).

The figures are ``build/sre/reports/final_hold_buffers.rpt`` of R4 (flow
extraction) and sign-off runs S3 (R3) and S5 (R4, commit ``eac40bf``).

.. list-table::
   :header-rows: 1

   * - figure
     - R3, S3
     - R4, S5
   * - hold buffers on scan inputs
     - 5,688
     - 535
   * - hold buffers on memory inputs
     - 3,074
     - 727
   * - hold buffers on register data pins
     - 2,340
     - 3,267
   * - other hold buffers
     - 74
     - 81
   * - hold buffers in all
     - 11,176 (917.5 um2)
     - 4,610 (380.0 um2)
   * - shift links between leaves
     - 8,107
     - 939
   * - placed cells (sign-off)
     - 118,466
     - 111,927
   * - standard-cell area (sign-off)
     - 18,205 um2
     - 17,681 um2
   * - power on the workload (sign-off, estimate)
     - 203.9 mW
     - 204.2 mW
   * - setup WNS, func, SS and FF
     - +13.9 ps, +201.3 ps
     - +15.9 ps, +209.8 ps
   * - setup WNS, shift, SS and FF
     - +598.5 ps, +701.3 ps
     - +589.5 ps, +697.0 ps
   * - hold WNS, func and shift, SS and FF
     - +17.9 ps, +4.0 ps
     - +14.7 ps, +6.9 ps
   * - clk_core mean latency and skew (sign-off's registers)
     - 253.5 ps, 32.9 ps
     - 279.3 ps, 46.5 ps
   * - clk_core insertion and skew over registers, own measure, SS and FF
     - see below
     - 311.3 and 203.1 ps, 50.9 and 35.5 ps
   * - memory clock pins, own measure, SS and FF
     - see below
     - 235.2 to 259.3 ps, 158.1 to 180.5 ps

On R3 the own measure took registers and memory clock pins together:
287.8 ps at SS and 197.0 ps at FF, skew 47.9 and 45.0 ps, the latest sink
a history memory. The register data class grew by 927 buffers, and the
estimate counts 2,096 of its buffers as needed in no scene. The tree is
built before the chains are stitched, so it sees no scan nets, and its
leaves come out later than on R3 (sign-off's mean latency is 25.8 ps
higher), within the 380 ps limit and with skew within 60 ps. The change is
kept, since the base closes on it (S5, SIGNOFF PASS).
