AHB transfers after a fabric reset: the base change E6
=====================================================

An AHB transfer whose address phase was sampled at the first or second
``clk_fabric`` edge after ``rst_fabric_n`` rose ended with ``ahb_hreadyout``
high, OKAY and no effect. ``u_fabric_reset`` releases the register logic at
the second edge, and until then ``sre_regs`` cleared its address-phase
registers on every edge and drove ``ahb_hreadyout`` high. Boot firmware that
writes ``CONFIG`` or ``THR`` at once after a bus reset lost the write.

The address-phase registers now have no reset, so they take the transfer, and
the data phase is held in wait states while the synchronized reset is still
low. The synchronizer's first stage (``rst_early_n``) tells the two cycles
after the release from the reset itself, in which ``ahb_hreadyout`` stays
high. The testbench's ``resets`` runs drive back-to-back transfers at the
first and second edges after a release at 7 phases each (``tb/README.rst``).
On the register block before the change they fail::

   BENCH FAIL fabric release 137 ps after an edge, writes to 060 and IRQ_ENABLE:
   THR word 060 reads 50505050, expected 4a193707 (core cycle 1759, fabric cycle 358)

Trials
------

Three forms of the RTL and two ways of carrying it into the layouts were
tried before the one kept.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - trial
     - result
   * - valid flag cleared by the reset pin itself (asynchronous clear)
     - the floorplan check failed: ``scan/flops: 21756 flops, 1 outside
       synchronizers not scan, such as u_regs.dp_valid$_DFFE_PN0P_``, since the
       kit has no scan flop with a clear
   * - ``ahb_hreadyout`` gated by ``rst_fabric_n`` itself
     - the reset's bound of one core period took the 1.8 ns output budget as
       well: -1,074.2 ps from ``rst_fabric_n`` to ``ahb_hreadyout`` in the
       flow. A bound of one fabric period failed the early run on the
       specification's limit (``set_max_delay: 4 (at most 0.8138)``)
   * - a new run of the base from the changed RTL, first form
     - routed with +10.1 ps setup at SS, but eco1's stage stopped at once
       (``_151988_ is a AO332x1_ASAP7_75t_L, expected INV``): synthesis had
       drawn the map merges in another form, which the stage's queries do not
       take
   * - the kept form on R5's routed database (E6)
     - 4 cells added, 9 nets routed again, timing equal to R5's

The change is therefore a stage on R5's final database
(``flow/ahb_reset.tcl``), and the frozen netlist is rebuilt from ``rtl/`` with
``eco/frozen/rtl.patch``. In a clean build the frozen layout's DEF equals R5's
byte for byte (``d0e9f475f7a4``). The stage finds the twelve address-phase
registers by name. Each loads through an AO32 whose two enable terms are
driven by a NOR2 and an AND2 shared by those twelve alone, and each of these
takes the synchronized reset. The ready gate before the port buffer is an
OR4 with the inverted reset on one input. Those three reset inputs go to tie
cells at their released values, and an OR2 of the valid flag and the first
stage with an AO22 on the reset gives the new ready::

   address phase: enable _127635_ (AND2) tied A to 1
   address phase: enable _127636_ (NOR2) tied A to 0
   ready: gate _126585_ (OR4) tied B to 0
   eco size: cells added 4, removed 0, resized 0, moved 0

.. list-table:: R5 against E6, flow's final reports
   :header-rows: 1

   * - figure
     - R5
     - E6
   * - setup at SS and FF
     - +12.0 ps, +199.0 ps
     - +12.0 ps, +199.0 ps
   * - hold at SS and FF
     - +22.0 ps, +7.5 ps
     - +22.0 ps, +7.5 ps
   * - cells, buffers and ties included
     - 113,292
     - 113,296
   * - router violations, unrouted nets, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - scan chains traced to their outputs
     - 16 of 16
     - 16 of 16

Checks that had to follow
-------------------------

- Sign-off's crossing check takes a reset chain only when its first stage
  feeds the second alone (``stage 1 of 2 (u_fabric_reset.stage) must feed one
  flip-flop of its own clock and nothing else, and feeds ahb_hreadyout,
  u_fabric_reset.rst_n``). The fabric reset's crossing is listed as scheme
  ``other`` with its reason, and is printed as not verified. The stage reaches
  the output only with the valid flag, which a transfer after the master's own
  reset sets.
- The equivalence of E6's netlist with the RTL ended open after 847 s, with
  no register paired and a request for a named reset. With both resets held
  for the first four ticks (the checker's settings in ``tools/``) no run has
  given a verdict either: a trial was still searching when its own time-out
  ended it at 1,440 s, and runs beside sign-off runs ended with no answer
  after about 2,350 s of a 3,600 s budget. Four proofs side by side with a
  5,400 s budget were still searching after 2,700 s. Three other settings
  of the checker (``tools/README.rst``) gave no answer either. Sign-off's own
  ``equiv`` check, which pairs the registers by name, proves the base's
  layout netlist against the synthesis of its RTL in 62 s (21,756 of 21,756
  registers), and the equivalence checker proves that synthesis against the RTL in under a
  minute. The test command and ``make signoff`` now take that pair of
  proofs for each layout.

Clock skew over every sink
--------------------------

The route check and the clock report now hold ``clk_core``'s 60 ps skew over
every sink, memories included. R5 gives 74.4 ps at SS (220.3 ps at history
bank 7 to 294.6 ps) and 45.9 ps at FF. One tree level less of memory lead
(``MEMORY_CLOCK_LEAD`` = 1) was tried on three netlists:

.. list-table::
   :header-rows: 1

   * - netlist
     - skew over every sink, SS
     - FF
     - note
   * - R5, two levels
     - 74.4 ps
     - 45.9 ps
     - kept
   * - R5, one level
     - 68.2 ps
     - 51.5 ps
     - history bank 0 at 304.7 ps, after the latest register at 295.7 ps
   * - new run, first RTL form, one level
     - 58.8 ps
     - 47.2 ps
     - setup +12.5 ps; not kept with that run
   * - new run, second RTL form, one level
     - 78.6 ps
     - 60.3 ps
     - one register at 322.1 ps

The lead is a level for every memory, and history banks 0 and 1 take their
feed from a leaf about 89 um away, so one level less moves them after the
registers while the others move only part way. The miss stands in
``signoff/pending`` as ``route/clock/slow``.

The wiring check
----------------

The route, final and change stages write ``final_wiring.rpt``: signal nets of
two or more pins without a wire, and the fault count of the layout tool's
wiring check. On R5's final database with one net's wire removed and one cell
moved by 2 um, the report gave ``unrouted nets: 1`` and ``wiring faults:
15``, and the route check failed ``wiring/unrouted`` and ``wiring/faults``.
