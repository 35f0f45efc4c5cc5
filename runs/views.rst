Hand-off views
==============

The views of ``sre`` for chip integration are made from a final database by
``make views``, into ``build/sre/views`` for the base layout. ``make
views-eco1`` and ``make views-eco2`` make those of a revision, from
``build/sre_eco1`` or ``build/sre_eco2``, into its own ``views`` folder, and
stop with a message while the revision has no final database. The database is
taken as it is and never rebuilt by these targets. Like the flow's stages, a
view is made again only when the checksum of the database, of a script or of
the constraints changes. The figures below come from layout R4
(``build/sre/final.odb``, written by the flow of commit ``a6ce538``) and from
the final databases of revisions eco1 and eco2 that ``flow/eco1.tcl`` and
``flow/eco2.tcl`` made from R4 (those of commit ``2f3a568``, which the
release run rebuilt byte for byte).

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``sre.gds``
     - layout, a copy of ``final.gds``
     - copy
   * - ``sre.v``
     - netlist without fill and taps, a copy of ``final.v``
     - copy
   * - ``sre.lef``
     - abstract with pins, obstructions and the 282.096 by 187.920 um outline
     - ``flow/views_abstract.tcl``, ``write_abstract_lef``
   * - ``sre_slow.lib``, ``sre_fast.lib``
     - timing model at SS and at FF, cell ``sre``
     - ``flow/views.tcl`` with ``CORNER=slow`` or ``fast``, ``write_timing_model``
   * - ``sre_slow.spef``, ``sre_fast.spef``
     - parasitics of the routed wires
     - ``flow/views.tcl``, ``extract_parasitics`` and ``write_spef``
   * - ``sre_func.sdc``, ``sre_shift.sdc``
     - constraints of each mode, as the built tree resolves them
     - ``flow/views_sdc.tcl`` with ``MODE=func`` or ``shift``, ``write_sdc``
   * - ``sre_resets_slow.sdc``, ``sre_resets_fast.sdc``
     - bounds on the resets at the model's pins, at SS and at FF
     - ``flow/views_resets.tcl`` with ``CORNER=slow`` or ``fast``

Building
--------

Each timing model is written in a session of its own with only its corner's
libraries loaded (``flow/load_corner.tcl``), so that the fast model cannot
take the slow clock-to-output. The session reads ``constraints/func.sdc``,
writes a copy without its ``set_driving_cell`` lines to
``views/work/model_CORNER.sdc`` and writes the model from that copy, so that
the driver of a port, the clock ports' included, stays out of the arcs. The
same session extracts the wires with the platform's ``rcx_patterns.rules`` as
``flow/final.tcl`` does, writes the SPEF and reads it back before the model is
written. The platform has one set of rules for every corner, so both SPEF
files come from the same extraction. They are not identical, however: 2,043
of 5.6 million lines differ because the extraction splits a few coupling
capacitances between node pairs in another order from run to run. The total
capacitance differs on one net of 113,224, by one part in a million. The
memories have a typical view only, which serves both corners with a 10%
derate, so every figure of the models that passes through a memory is an
estimate.

The mode constraints are written from a session with both corners loaded and
the wires extracted, after ``::clock_tree_built`` is set. Their port delays
therefore name the reference register that ``at_mean_arrival`` chose
(``u_feed.lane_avg[155]$_DFFE_PP_/CLK`` for ``clk_core`` and
``u_regs.g_thr[6].word[29]$_SDFF_PP0_/CLK`` for ``clk_fabric`` on R4). A
top that times the block by its model must turn these into numbers with the
register's clock arrival at each corner, as the check below does.

The reset bounds are written in a session of their own for each corner,
which reads the final database, the corner's SPEF and
``constraints/func.sdc`` as the flat block is timed. The constraints bound
each reset wire by ``set_max_delay -ignore_clock_latency`` from its port. The
model turns that wire into a recovery arc against the clock pin and takes the
block's clock latency at the synchronizers off it, and a top's bound with
``-ignore_clock_latency`` never adds it back. The session finds each reset's
paths to its synchronizer flops and the early clock arrival at each flop,
less the clock port's own arrival, which is the delay of the driving cell
that the model leaves out. The model keeps the flop with the least slack plus
latency, so the latency it took off is that flop's latency plus the slack it
has over the worst flop. The session writes the block's bound less that
latency as a ``set_max_delay -ignore_clock_latency -rise_to`` on the model's
pin, on the transition that the flat paths end with, with a comment line per
reset that names the flop and the latency. On the current base layout (flow
of commit ``62b0ca3``) the worst flop also sets the arc at SS for both resets
and at FF for ``rst_fabric_n``. At FF ``u_core_reset.stage$_DFF_PN0_`` sets
the arc of ``rst_core_n`` with 0.031 ps of slack over the worst flop
``u_core_reset.rst_n$_DFF_PN0_``. The values are in ``doc/integration.rst``
(Resets). Each session took 3 to 5 s.

.. list-table:: Run times, 4 threads, from ``views/logs/times.txt``
   :header-rows: 1

   * - session
     - R4 (s)
     - eco1 (s)
     - eco2 (s)
   * - abstract
     - 3
     - 3
     - 3
   * - model and SPEF, SS
     - 17
     - 18
     - 17
   * - model and SPEF, FF
     - 20
     - 17
     - 19
   * - constraints, func
     - 13
     - 11
     - 12
   * - constraints, shift
     - 12
     - 11
     - 13
   * - check, flat and wrapper at SS
     - 7 and 1
     - 7 and 1
     - 7 and 1
   * - check, flat and wrapper at FF
     - 6 and 0
     - 7 and 0
     - 7 and 1

``make views`` took 69 s on R4 in all, with the copies and checksums, and
``make views-check`` 18 s. The machine was shared with other runs, and a
later remake of the two models took 27 s each.

Read-back check
---------------

``make views-check`` (``views-check-eco1`` or ``views-check-eco2`` for a revision) times the block
twice at each corner in the functional mode, setup at SS and hold at FF. The
flat session (``flow/views_flat.tcl``) reads the final database, the corner's
SPEF and ``constraints/func.sdc`` as it stands, and records the worst slack
from each input and to each output. It records them once more with clock
reconvergence pessimism removal switched off. The wrapper session
(``flow/views_wrapper.tcl``) reads the block only by its model and abstract,
beside the corner's cell libraries for the driving cells, with a top module
that passes every port straight to the block, written by
``scripts/view_wrapper.py`` from the netlist view. Its constraints are the
flat session's, as ``write_sdc`` gives them, on the top's ports of the same
names, so each input keeps the SDC's driving cell and each output its load.
Each reference register is replaced by its clock arrival in the flat session
(late for input setup and output hold, early for input hold and output setup),
and the cell derates on the memories are left out. The global 5% derate
applies to the model's delay arcs too. ``scripts/view_compare.py`` then
compares each port and fails when a port differs by more than
``VIEWS_TOLERANCE`` (5 ps), or is timed on one side only.

The views' slack is compared with the flat one without reconvergence credit.
A port delay counts from a register inside the block, so the flat output
checks get credit for the clock path that the launching register shares with
that register. A timing model has no such path, so the views read those
outputs up to 33.65 ps worse at SS (``scan_out[14]``) and 22.70 ps worse at FF.

.. list-table:: Views' slack less the flat slack without credit, R4
   :header-rows: 1

   * - corner, check
     - ports compared
     - inputs, range (ps)
     - outputs, range (ps)
     - within 1 ps
     - beyond 5 ps
   * - SS, setup
     - 460
     - -5.56 to +0.46
     - -0.77 to +0.38
     - 406
     - 3
   * - FF, hold
     - 458
     - -0.31 to +6.17
     - -7.62 to +0.16
     - 402
     - 11

The ranges leave out the two reset inputs, which are compared at SS only and
counted in the last column. Revision eco1 gave the same ranges within 0.04 ps
and the same ports beyond 5 ps. Revision eco2 (``make views-eco2``, 70 s, and
``make views-check-eco2``) gave the same ranges within 0.01 ps and the same 3
and 11 ports beyond 5 ps. The two outputs that eco2 changes agree: ``irq``
within 0.39 ps at SS and 0.15 ps at FF, ``ahb_hrdata[1]`` within 0.06 ps and
0.07 ps. At SS 33 inputs and one output have no timed
path on either side, and at FF 35 inputs: the two test controls under case
analysis, the unused address, size and transfer-type bits,
``dmd_ctrl_data[63:39]`` and the output ``ahb_hresp``, which is tied low, and
at FF the resets, whose hold is a false path. The two clock ports are not
compared. From ``build/sre/views/check/compare_slow.rpt``::

    views less flat, least -5.56 ps at dmd_slot_num[2], most 243.17 ps at rst_core_n
    reconvergence credit of the flat timing, most 33.65 ps at scan_out[14]
    tolerance 5.00 ps: 3 ports beyond it or timed on one side only

    port                     dir          flat      views difference     credit  result
    rst_core_n               input      589.30     832.47     243.17       0.00  miss
    rst_fabric_n             input      736.80     892.37     155.57       0.00  miss
    dmd_slot_num[2]          input      145.27     139.71      -5.56       0.00  miss
    mac_res_valid            output     127.89     115.73      -0.59      11.57  agrees

The views of all three revisions were made again, with their checks, from
the build folder of the release run S7 (commit ``1ff3902``, after S7 had
ended, nothing else running): ``make views``, ``views-check``,
``views-eco1``, ``views-check-eco1``, ``views-eco2`` and
``views-check-eco2``. Each model session took 12 to 14 s. The comparisons
gave the same extremes within 0.05 ps (least -5.56, -5.61 and -5.56 ps at
``dmd_slot_num[2]`` at SS; least -7.62, -7.62 and -7.61 ps at
``ahb_hrdata[15]`` and most +6.17, +6.18 and +6.17 ps at
``dmd_slot_num[6]`` at FF) and the same 3 ports at SS and 11 at FF beyond
5 ps, in each revision.

On R4 the check failed at both corners, and the misses had three causes.
The reset view below mends the first. The second is left to the port
buffers, which are being moved to their pins. The third is explained below
and remains.

- Reset inputs. The model turns each reset input into a setup arc against
  its clock pin, whose value is the wire delay less the block's clock latency
  (-32 ps at the smallest slew for ``rst_core_n`` at SS). The constraints bound
  the reset wire by ``set_max_delay -ignore_clock_latency``, which adds no
  latency at the clock pin, so the latency is taken off but never added back.
  The views read 243 ps (``rst_core_n``) and 156 ps (``rst_fabric_n``) too much
  slack on R4. The reset view now gives the top the block's bound less that
  latency, and the wrapper applies it in place of the block's own bound.
- Long port wires at inputs. The model gives each input its whole net as one
  pin capacitance, so the top's driver sees the wire as a lumped load where the
  flat timing sees its resistance as well. On ``dmd_slot_num[2]`` the driving
  cell's delay is 51.78 ps in the wrapper against 46.15 ps in the flat block,
  which is the whole difference. 55 of the 400 input pins have more than
  10 fF (27 of ``ahb_hwdata``, 16 of ``dmd_slot_num``, 6 of ``ahb_haddr`` and
  six others). They read up to 5.6 ps less setup slack and up to 6.2 ps more
  hold slack than the flat block. The hold side is optimistic, so the top
  should keep 6 ps of hold margin on these inputs.
- Three read-data outputs at FF (``ahb_hrdata[15]``, ``[31]`` and ``[14]``).
  The views read 7.62, 5.75 and 3.03 ps less hold slack. The cause is
  described under Read-data outputs below.

Before the wrapper took this form, two others were tried at SS. The first
drove each input through a ``BUFx2_ASAP7_75t_L`` instance and kept the derate
off the model. An instance adds the cell's delay at no load, which
``set_driving_cell`` does not, so the instances were replaced by the SDC's
own driving cells. The outputs then read up to 40 ps too much slack, because
the model's delay arcs are written without the derates (a model written with
the derates removed from the constraints has the same delay tables), while
its setup and hold arcs include them. With the global derate on the model,
the outputs agree within 0.8 ps.

.. list-table:: Wrapper forms at SS, setup, views less flat without credit
   :header-rows: 1

   * - wrapper
     - inputs (ps)
     - outputs (ps)
     - resets (ps)
   * - buffer instances, no derate on the model
     - down to -6.90
     - up to +25.94
     - +229.10, +141.50
   * - SDC driving cells, no derate on the model
     - down to -5.56
     - +14.39 to +40.01
     - +243.17, +155.57
   * - SDC driving cells, derate on the model (kept)
     - -5.56 to +0.46
     - -0.77 to +0.38
     - +243.17, +155.57

The comparison was seen to fail on a bad input. In a copy of
``wrapper_slow.sdc`` the load on ``mac_res_valid`` was raised from 8 to 40 fF
and the wrapper session run again. The port then read 27.83 ps against 116.32
ps in the flat block without credit, a difference of -88.49 ps, the misses
rose from 3 to 4 and the script exited with 1. It also exits with 1 on an
unreadable slack, a port listed twice, port lists that differ and files of
different checks.

Current base layout
~~~~~~~~~~~~~~~~~~~

The figures of this part come from the current base layout
(``build/sre/final.odb``, written by ``make final THREADS=4`` with the flow
of commit ``62b0ca3``) and from the views and check of commit ``b72cdbf``
(``make views``, then ``make views-check``). The wrapper now reads the
reset bounds of the corner's reset view in place of the block's bound on the
reset wires. The other ports gave the same extremes and the same misses as
on R4.

.. list-table:: Views' slack less the flat slack without credit, current base layout
   :header-rows: 1

   * - corner, check
     - ports compared
     - inputs, range (ps)
     - outputs, range (ps)
     - within 1 ps
     - beyond 5 ps
   * - SS, setup
     - 460
     - -5.56 to +0.46
     - -0.77 to +0.38
     - 408
     - 1
   * - FF, hold
     - 458
     - -0.31 to +6.17
     - -7.62 to +0.16
     - 402
     - 11

The ranges now include the two resets, which read 0.38 ps (``rst_core_n``)
and 0.29 ps (``rst_fabric_n``) less setup slack than the flat block at SS.
The remainder comes from the clock's slew at the model's pin, which the
wrapper's driving cell sets against the pin's lumped capacitance. The check
compares no setup at FF, so the FF bounds were checked once by hand with the
same flat and wrapper sessions, timing the two resets' setup at FF: 697.38
and 775.91 ps in the flat block against 697.01 and 775.49 ps through the
model, 0.37 and 0.42 ps less. At FF the resets' hold is a false path on both
sides and they are listed without a path, as before. From
``build/sre/views/check/compare_slow.rpt``::

    views less flat, least -5.56 ps at dmd_slot_num[2], most 0.46 ps at mac_req_period[5]
    reconvergence credit of the flat timing, most 33.65 ps at scan_out[14]
    tolerance 5.00 ps: 1 ports beyond it or timed on one side only

    port                     dir          flat      views difference     credit  result
    dmd_slot_num[2]          input      145.27     139.71      -5.56       0.00  miss
    rst_core_n               input      589.30     588.92      -0.38       0.00  agrees
    rst_fabric_n             input      736.80     736.51      -0.29       0.00  agrees

The check still fails, on ``dmd_slot_num[2]`` at SS, on nine long-wire
inputs and ``ahb_hrdata[15]`` and ``[31]`` at FF. Made again from an empty
views folder, ``make views`` took 47 s and wrote both reset views byte for
byte as before, and ``make views-check`` took 10 s.

The revisions were built from this layout by ``SIGNOFF_OWN_ONLY=1
SIGNOFF_NAMES="sre_eco1 sre_eco2" bash scripts/signoff.sh``, which ran
``views-eco1``, ``views-check-eco1``, ``views-eco2`` and
``views-check-eco2`` as its last steps. Both gave the base's result: the
resets within 0.38 ps at SS, 1 port beyond 5 ps at SS (``dmd_slot_num[2]``,
-5.61 and -5.56 ps) and 11 at FF (least -7.62 and -7.61 ps at
``ahb_hrdata[15]``). Their reset bounds differ from the base's by 0.032 ps at
most (``rst_fabric_n`` at SS in eco2, 657.907 ps).

The reset bounds were seen to fail the check. Written with ``-to`` in place
of ``-rise_to``, they also bound the assertion, on which the model has no
arc, and the resets read 28.04 and 93.41 ps too little slack. Without them
the check gives the R4 misses of 243.17 and 155.57 ps. ``view_wrapper.py``
exits with 1 on a line of the reset view that is no bound at a model pin and
on constraints that bound no reset wire that the view names, both tried once.

Read-data outputs
~~~~~~~~~~~~~~~~~

The model's early arcs to seven of the 64 read-data transitions are faster
than any path of the flat block. Each early arc of the FF model was set
against the fastest path of the model's own session with the derates off, at
no clock slew and no load beyond the port's wire, which is where the model's
tables begin.

.. list-table:: Early arcs of ``sre_fast.lib`` against the flat timing, current base layout
   :header-rows: 1

   * - output, edge
     - model (ps)
     - flat (ps)
     - difference (ps)
   * - ``ahb_hrdata[15]``, rise
     - 217.83
     - 229.65
     - -11.82
   * - ``ahb_hrdata[31]``, rise
     - 221.74
     - 233.26
     - -11.52
   * - ``ahb_hrdata[14]``, fall
     - 200.86
     - 209.49
     - -8.62
   * - ``ahb_hrdata[15]``, fall
     - 222.79
     - 226.11
     - -3.32
   * - ``ahb_hrdata[30]``, fall
     - 199.26
     - 201.50
     - -2.24
   * - ``ahb_hrdata[31]``, fall
     - 226.34
     - 228.05
     - -1.71
   * - ``ahb_hrdata[17]``, fall
     - 211.23
     - 211.66
     - -0.43

The other 183 early arcs agree within 0.02 ps, and the late arcs are 0.08 to
0.75 ps slower than the flat paths. The model writer marks all 32 read-data
outputs, and no other port, with an attribute of its own saying that they lie
behind joined inputs. Synthesis built the read multiplexer from
``OA332x1``, ``AO332x1`` and ``AO32x1`` gates, many of them with two inputs
on one net (A2 and A3, B2 and B3, or B1 and B2). The cone of
``ahb_hrdata[15]`` has five such gates with six joined pairs. The timer by
default times such inputs as switching together, and it can be set to time
them one by one. A model written with them timed one by one has all 190 early
arcs within 0.005 ps of the flat timing done the same way. The difference
therefore comes from how the model writer times gates with joined inputs. It
gives these outputs' early arcs less delay than the timer gives any path
through the same gates, while in the flat block the joined-input timing
moves the three ports by 0.3 ps at most. The clock gates of the threshold
registers are not the cause. The fastest paths
start behind them because the threshold words are most of the multiplexer's
inputs, and the model with joined-input timing off agrees over the same
clock paths. Which step of the model writer gives the extra speed was not
found. A test block of eight flops feeding two ``OA332x1`` gates, one with
joined inputs, gave the same early arcs in its model as in the timer.

The difference does not depend on the wire in front of the port. The model
with joined-input timing off agrees with the flat block over the same wires,
and outputs with as long a wire agree within 0.31 ps (``ahb_hrdata[12]``,
``ahb_hreadyout`` and ``dmd_ctrl_ready``, with 22.4 to 33.9 ps of wire at
FF, against 28.5 to 39.3 ps at ``ahb_hrdata[15]`` and ``[31]``). Output
buffers at the pins leave the multiplexer as it is, so the difference should
remain, at a size that follows the new slews. Writing the model with
joined-input timing off in the model alone is no remedy, since the model and
the flat block then time the other gates differently. The read-back gave 11
misses at SS, where the read-data outputs read up to 9.96 ps too much setup
slack (``ahb_hrdata[24]``), and 17 at FF, where inputs read up to 8.68 ps too
much hold slack (``ahb_haddr[11]``). The error of the model as written with
the default is on the safe side, since the top sees up to 7.62 ps less hold
slack at these outputs than the block has.

Sign-off's timer has no joined-input timing and times each input of a gate
on its own. The views' sessions and the flat timing of the read-back now do
the same (``tools/views_timing.tcl``), so that the model describes the block
as sign-off times it. On R5 the read-data outputs then agree within 0.9 ps
(Layout R5 below). The tolerance stays at 5 ps.

Layout R5
---------

Layout R5 (commit ``93de747``, ``runs/ports.rst``) puts every port buffer at
its pin, so that each input's net is a stub of at most 1.33 fF. The views of
R5 and of both revisions built on it were made with ``make views``,
``views-eco1`` and ``views-eco2`` and checked with ``make views-check``,
``views-check-eco1`` and ``views-check-eco2``. The views' sessions and the
flat timing now time each gate input on its own, as sign-off's timer does
(``tools/views_timing.tcl``). The wrapper applies the reset views of R5
(581.896 and 669.333 ps at SS). The check passes in all three revisions, at
the same tolerance of 5 ps.

.. list-table:: Views' slack less the flat slack without credit, R4 and R5
   :header-rows: 1

   * - corner, check
     - layout
     - inputs, range (ps)
     - outputs, range (ps)
     - within 1 ps
     - beyond 5 ps
   * - SS, setup
     - R4
     - -5.56 to +0.46, resets +243.17 and +155.57
     - -0.77 to +0.38
     - 406 of 460
     - 3
   * - SS, setup
     - R5
     - -0.23 to +0.56, resets included
     - -0.89 to -0.43
     - 460 of 460
     - 0
   * - FF, hold
     - R4
     - -0.31 to +6.17
     - -7.62 to +0.16
     - 402 of 458
     - 11
   * - FF, hold
     - R5
     - -0.33 to -0.15
     - -0.27 to +0.17
     - 458 of 458
     - 0

The extremes of R5 are -0.89 ps at ``ahb_hrdata[31]`` and +0.56 ps at
``mac_req_subch[3]`` at SS, and -0.33 ps at ``ahb_hwdata[15]`` and +0.17 ps at
``ahb_hrdata[25]`` at FF. The revisions gave the same ranges within 0.01 ps,
with their extremes at ``ahb_hrdata[9]`` and ``ahb_haddr[3]`` in eco2. The
ports without a path on either side are those listed above for R4. From
``build/sre/views/check/compare_slow.rpt`` and ``compare_fast.rpt``::

    views less flat, least -0.89 ps at ahb_hrdata[31], most 0.56 ps at mac_req_subch[3]
    tolerance 5.00 ps: 0 ports beyond it or timed on one side only

    views less flat, least -0.33 ps at ahb_hwdata[15], most 0.17 ps at ahb_hrdata[25]
    tolerance 5.00 ps: 0 ports beyond it or timed on one side only

On E6 and its revisions (release run S14, ``runs/signoff.rst``) the
read-back passed on all four layouts with 0 ports beyond 5 ps. The extremes
of E6 are -1.13 ps at ``ahb_hreadyout`` and +0.56 ps at ``mac_req_subch[3]``
at SS, and -0.34 ps at ``ahb_haddr[3]`` and +0.17 ps at ``scan_out[15]`` at
FF; the revisions' ranges are the same within 0.01 ps.

Not checked
-----------

Setup at FF, hold at SS and the shift mode were not compared, apart from the
resets' setup at FF, which was checked once by hand on the current base
layout. Nor were the models' pulse-width, minimum-period, transition and
capacitance limits. The abstract was read by the wrapper session but not
compared with the layout's pins or obstructions. The copies of the GDS and the netlist were found equal
to their sources byte for byte. The model sessions warn that
``write_timing_model`` leaves out the exceptions with ``-to`` (LPN-0006),
which are the clock-crossing bounds and false paths. No port showed a
difference from them.
