Design review
=============

The plan of ``sre`` was reviewed before design work against the requirements
alone, by working concrete cases through it. Each fault below came with a
failing case. The fix is now part of the specification (``interface.rst``) or
the plan (``plan.rst``), and the last column names the testbench run or the
flow run that covers it. The runs are those of ``tb/sre_tb.sv`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset during projection leaves merged levels in the map, and after
       power-up the map and the table's valid bits are random, so the next pass
       excludes candidates for reservations that do not exist.
     - high
     - A sweep after every core reset clears the map and the table's valid bits
       (256 cycles). History slots count as unwritten until written. Ready
       outputs stay low during the sweep.
     - ``reset_core``, ``resets``
   * - R2
     - The threshold row crosses into the core unsynchronized, so a write that
       lands in the capture window of a request gives a value that is neither
       old nor new.
     - high
     - The configuration is copied between passes by a request and acknowledge
       handshake. No request is accepted while a copy is pending.
     - ``config``
   * - R3
     - A pass with no survivor sends no beat, so the MAC never sees the last
       flag (top level 2 with every candidate at level 4, or L larger than the
       pool).
     - high
     - Every pass ends with a last beat carrying the summary. An empty pass
       sends that beat alone, marked empty.
     - ``empty``
   * - R4
     - The tie-break of the first functional change needs 320 to 380 cells,
       over the 300-cell limit.
     - high
     - One merge per map entry, shared by the read path and the forward,
       written as a bit-by-bit greater-and-equal chain so that its equality
       terms exist. Spare-gate islands beside the map banks and the registers.
       At least 60 ps of slack on the merge path.
     - the first functional change's run (cells added and moved)
   * - R5
     - A fixed subchannel-group-to-bank mapping sends all updates of a narrow
       pool to one bank, and a 4-subchannel pool takes about 4,100 cycles.
     - high
     - Group g of slot offset o is held in bank (g + o[3:1]) mod 8, and the row
       read is rotated back.
     - ``narrow`` (``FIGURE selection_cycles_narrow``)
   * - R6
     - At 4 lanes a pass exceeds 3,072 cycles.
     - high
     - Evaluation steps only valid first subchannels (at least 4 cycles a slot).
       LANES is chosen from the measured cycle counts and the cell count.
     - ``workload``, ``narrow``, the trial synthesis record in ``runs/``
   * - R7
     - Four mirrored macro pairs with 8 um channels do not fit the western
       region that the plan gave them.
     - medium
     - The western region is sized from the macro rows (about 172 um).
     - the placement run and the floorplan check
   * - R8
     - The intake's slot write into the RSSI history collides with evaluation
       reads, which can use a history bank in every cycle.
     - medium
     - A finished slot waits in a holding register and is written when the
       evaluation ends. A pass sees the history as it stood at acceptance.
     - ``history``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reservation 2 dB over its threshold gets level 0, the same as a free
       entry, and is offered to the MAC.
     - high
     - The level is 0 at or below the threshold, and otherwise the excess in
       3 dB steps rounded up, saturated at 31.
     - ``empty`` (excesses of 0, 1, 3 and 4 dB), model unit tests
   * - S2
     - Firmware writes the thresholds again while a copy waits for a pass to
       end, so the core samples a mix of old and new bits, or the second write
       never reaches the core. A fabric reset in that window changes the source
       under the core.
     - high
     - Writes to the copied registers wait in AHB wait states while a copy is
       pending. The core samples into staging and commits only after a guard
       in which no fabric reset is seen.
     - ``config``, ``resets``
   * - S3
     - A core reset alone flips the pass-done toggle and reports a pass that
       never ran, and the core then runs on reset thresholds while firmware
       reads back the programmed ones.
     - high
     - The status return is a four-phase handshake that reports only a rising
       done level. After a core reset the core asks for a fresh copy and
       accepts no request until it has one.
     - ``resets``, ``reset_core``
   * - S4
     - The slot in progress at the end of a core reset is written into the
       history as a complete slot, with low RSSI.
     - medium
     - Estimates are discarded until the first slot strobe after the sweep.
       Only slots received from their start are written.
     - ``reset_core``
   * - S5
     - The RSSI average has no defined samples when earlier periods fall
       outside the history or in the future, and no defined value without a
       sample, so the sort order is undefined.
     - medium
     - Sample ages are defined from the open slot, and an average without a
       sample is 255.
     - ``history``, model unit tests
   * - S6
     - The priority returned with a tied level depends on arrival order, and
       the priority of equal levels across a candidate's subchannels is not
       defined.
     - low
     - Arrival order at a map entry is free in this revision, so a test accepts
       any tied priority. Across subchannels the lowest subchannel's priority
       is returned.
     - ``merge``

Review of the functional changes
--------------------------------

The two changes after netlist freeze were reviewed before their layout
scripts were written, against the requirements, the plan, the interface and
the patches, by working cases through the RTL patches, the testbench patches
and the netlist approach on the routed base. The cones of the 32 map merges
were taken from the routed netlist and simulated against the base RTL (3,000
random vectors each, no mismatch) before the approach was judged.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Each priority bit of a merge is built from two select nets, one that
       keeps the stored bits and one that takes the update's. The first
       approach changed only the first. In bank 2, byte 3, a stored level 11
       with priority 7 met an update of level 11 with priority 1: both selects
       read 1, so the bits were written as priority 0. The planned cones
       mismatched the revision's RTL in 6,998 of 64,000 vectors, in every
       merge.
     - high
     - The take select is gated by the new term as well, which adds one cell
       a merge (9 in all).
     - ``make eco1-equiv``, sign-off ``equiv`` and ``rtl`` of ``sre_eco1``
   * - E2
     - With E1 the change needs 288 cells for the 32 merges, which leaves 12 of
       the 300 for timing repair, and it adds a gate to the keep and take
       selects of every merge. On layout R3 seven of eight banks were already
       below the 60 ps that the first review kept for it on the merge path.
     - high
     - The base was rebuilt with the memories clocked ahead and the merge
       margin kept in repair (layout R4: 69 to 93 ps by the flow's timer). The
       change is timed on the routed base and its size counted in the stage.
     - ``runs/eco1.rst``, goal ``eco_size`` of ``sre_eco1``
   * - E3
     - The revision's merge run placed the "higher priority second" order on
       one byte a bank for each spacing. Of 128 mutants that keep the base
       rule in one bank, byte and source of the stored value, 45 passed every
       run (for example bank 0, byte 1, the forward from the last write).
     - medium
     - The order is placed in every bank, half and byte at spacings 1, 2 and 3.
     - ``merge`` of the revision, the 128 mutants run again
   * - E4
     - The new status bit samples the short flag through its own logic on the
       ungated fabric leaf, a new endpoint of the crossing from ``clk_core``,
       while the plan said the change adds no crossing.
     - low
     - The plan names the new endpoint of the qualified crossing.
     - sign-off ``crossings`` of ``sre_eco2``

No fault was shown in the revision's RTL of either change, in the rule of the
first change (a maximum over the level and the inverted priority, so it does
not depend on order), or in the second change's testbench, which killed 11
mutants of the interrupt logic, the set and clear race among them.

Review of release 1.1
---------------------

Release 1.1 places the port buffers at their pins, bounds the resets at the
timing model's pins, answers the crossbar pointer mutant and moves the
netlist freeze to the new base. Its plan was reviewed before the work
started, and five faults were found in it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The resets cannot agree under one bound on both sides. The flat block
       bounds each reset wire by ``set_max_delay -ignore_clock_latency``,
       while the model takes the block's clock latency off its reset arc and
       never adds it back, so the same bound reads 243 and 156 ps more slack
       through the model.
     - high
     - ``constraints/func.sdc`` keeps the block's bound. The views give the
       top a bound at each reset pin and corner, the block's bound less its
       clock latency (``sre_resets_slow.sdc``, ``sre_resets_fast.sdc``), and
       the read-back applies exactly those lines on the model side.
     - ``make views-check`` of each revision, and its run in ``make signoff``
   * - V2
     - With one buffer at the pin, eco2's trace from ``ahb_hwdata[1]``
       through inverters stops at the port net itself, and the script would
       join two spare gates 65 um away to the port, in front of its buffer,
       without an error.
     - high
     - The trace starts at the port buffer's output and passes buffers and
       inverters. Both change stages stop when a port net holds any cell but
       its buffer.
     - ``make eco2`` on R5, ``make eco2-equiv``, the route check's
       ``ports/nets``
   * - V3
     - The revisions' route checks would find no port report, since only the
       base's final stage was to write one.
     - medium
     - ``eco_finish`` in ``flow/eco.tcl`` writes the same report.
     - the route check of each revision in ``make signoff``, and the fault
       ``port_buffer_away_from_pin`` of each configuration
   * - V4
     - A new testbench run for the crossbar would exceed the design check's
       12 runs and break the revisions' testbench patches.
     - medium
     - The contended map banks go into the case file of the ``workload``
       run, and both patches are written again as plain diffs that apply
       without fuzz or offset.
     - sign-off ``design`` and ``bench``, ``make eco1-bench``,
       ``make eco2-bench``
   * - V5
     - A check of the exact winner at a tied bank would contradict the
       specification, which leaves the arrival order free.
     - medium
     - The case checks only what the specification fixes, the pass length
       against 3,072 cycles and the result, and every result beat is a
       candidate at level 0.
     - the contended map banks of ``workload`` (``tb/README.rst``), sign-off
       ``mutants``

Review of release 1.2
---------------------

Release 1.2 adds revision eco3, which contains eco2 and closes the pool sizes
and window lengths that the base leaves undefined, made in metal only on
eco2's layout. Its plan was reviewed before the work started, and three faults
were found in it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A request with W = 0 still stepped 256 slots and counted 6,912
       candidates at level 0 (N = 27, L = 1), so the MAC got 64 beats on
       slots that the window does not hold.
     - high
     - W = 0 clears the candidate flag of the evaluation, so the pass sends
       the one empty beat of a pass without candidates.
     - the W = 0 pass of the ``empty`` run on eco3, ``make eco3-equiv``
   * - M2
     - The length bits share no accept net. Gating one accept net for the
       length clamp would also gate the captures of bit 8 and of the other
       request fields that it drives, and hang a W = 256 pass or capture
       W = 256 as 0.
     - high
     - The accept pins of the captures of bits 7 to 0 move to a new net of
       their own, found by query from the port buffers, and every other load
       keeps its accept net.
     - the passes with W = 256 and W = 257 to 511 of the ``config`` run on
       eco3, ``make eco3-equiv``
   * - M3
     - A NAND2 with one input on the island's tie net, which is low, is a
       constant 1 and not an inverter.
     - medium
     - Inverters come from spare inverters and from XNOR2 gates with one
       input on the tie net. An AOI21 with B on it serves as a NAND2.
     - ``make eco3-equiv``, and the ``config`` and ``empty`` runs on eco3's
       final netlist in sign-off ``gatesim``
