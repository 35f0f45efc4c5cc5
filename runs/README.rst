Runs
====

Each row is one run of the flow on the full design; its record names the commit of the
RTL and scripts it used. Slack is setup at the SS corner with the functional
constraints (5% derate, 10% on the memories, 24.5 ps uncertainty) and ideal
clocks, as placement reports it. Overflow is from a global route after
placement that is not kept, or from the routed run's own global route. The
DRC column counts the router's markers after routing; the placement runs have
none. Routed runs report the flow's own slack on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 10 10 8 12 6 12 16

   * - run
     - stage
     - LANES
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - placement
     - 8
     - -145.2
     - -6,517
     - 22.3
     - 0
     - 
     - 34,554
     - ``placement.rst``
   * - P2
     - placement
     - 4
     - -72.8
     - -2,280
     - 22.5
     - 0
     - 
     - 29,143
     - ``placement.rst``
   * - P3
     - placement
     - 4
     - -104.2
     - -12,897
     - 24.9
     - 0
     - 
     - 29,672
     - ``placement.rst``
   * - P4
     - placement
     - 4
     - -11.7
     - -51
     - 24.9
     - 0
     - 
     - 30,635
     - ``placement.rst``
   * - P5
     - placement
     - 4
     - +38.8
     - 0
     - 24.9
     - 0
     - 
     - 30,621
     - ``placement.rst``
   * - P6
     - placement
     - 4
     - +37.6
     - 0
     - 24.9
     - 
     - 
     - 30,633
     - ``placement.rst``
   * - R1
     - routed, GDS
     - 4
     - +12.8
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 31,870
     - ``route.rst``, ``signoff.rst``
   * - R2
     - routed, GDS
     - 4
     - +11.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 31,855
     - ``route.rst``
   * - R3
     - routed, GDS
     - 4
     - +8.4
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 31,823
     - ``ir.rst``
   * - R4
     - routed, GDS
     - 4
     - +11.0
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 31,299
     - ``hold.rst``, ``paths.rst``
   * - E1
     - change eco1 on R4, routed, GDS
     - 4
     - +11.0
     - 0
     - +5.9 (FF)
     - 
     - 0
     - 31,321
     - ``eco1.rst``
   * - E2
     - change eco2 on R4, routed, GDS
     - 4
     - +11.0
     - 0
     - +5.9 (FF)
     - 
     - 0
     - 31,299
     - ``eco2.rst``
   * - R5
     - routed, GDS, port buffers at their pins
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 31,446
     - ``ports.rst``
   * - E3
     - change eco1 on R5, routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,469
     - ``eco1.rst``
   * - E4
     - change eco2 on R5, routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,447
     - ``eco2.rst`` (2 cells added; 3 with the irq driver of ``c7ecfa1``)
   * - E5
     - change eco3 on E4, metal only, routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,447
     - ``eco3.rst``
   * - R6b
     - routed, new run of the changed RTL (first form), memory lead 1
     - 4
     - +12.5
     - 0
     - +7.9 (FF)
     - 
     - 0
     - 31,369
     - ``ahb_reset.rst``
   * - R6c
     - routed, new run of the changed RTL (second form), memory lead 1
     - 4
     - -1,074.2
     - -1,074.2
     - +8.4 (FF)
     - 
     - 0
     - 31,508
     - ``ahb_reset.rst``
   * - R5L
     - routed, R5's netlist with memory lead 1
     - 4
     - +11.8
     - 0
     - +7.8 (FF)
     - 
     - 0
     - 31,487
     - ``ahb_reset.rst``
   * - E6
     - change of the base on R5 (fabric reset), routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,447
     - ``ahb_reset.rst``, ``signoff.rst`` (S14)
   * - E7
     - change eco1 on E6, routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,469
     - ``eco1.rst``, ``signoff.rst`` (S13b, S14)
   * - E8
     - change eco2 on E6, routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,447
     - ``eco2.rst``, ``signoff.rst`` (S13b, S14)
   * - E9
     - change eco3 on E8, metal only, routed, GDS
     - 4
     - +12.0
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 31,447
     - ``eco3.rst``, ``signoff.rst`` (S13b, S14)

The cell area is that of the standard cells and memories that placement
reports (design area). E1 and E2 are the scripted stages of the two
functional changes on the routed base R4, E3 and E4 the same stages on R5, and E5 the change eco3 in metal
only on E4's database; they route incrementally, so no
global route overflow is reported, and their figures come from the stage's
final reports (``final_slack.rpt``, ``final_area.rpt``). The choice of LANES is recorded in ``lanes.rst``.

Pictures
--------

Both pictures of the routed layout are drawn by ``flow/routed_image.py`` from
the base layout E6, the ``build/sre/final.def`` that ``make final`` of commit
``32af221`` wrote in the release run S14 (R5 with the four cells of the
change after the freeze). ``make final`` draws them as ``routed_units.png`` and
``routing.png`` in the build folder, and the committed copies are
``doc/images/routed.png`` and ``images/routing.png``.

``doc/images/routed.png`` shows the standard cells coloured by unit, the
memories with their bank names and the pins by interface. A cell without a
unit in its name takes the unit of most of the registers and memories that it
drives, through other such cells, or else that of most of its drivers.

``images/routing.png`` shows the signal wire length on M2 to M7 in each
2.28 um tile as a share of the track length in the tile. Tracks under memory
and cell obstructions and under supply wires are not counted. On R3 the wire
lengths per layer agreed with the router's report to within 1 um.

.. list-table:: Signal wiring of R5 (``build/sre/logs/routing.log``), the same for E6 in S14 at this rounding
   :header-rows: 1

   * - layer
     - wire length (mm)
     - share of the tracks
   * - M2
     - 131
     - 15%
   * - M3
     - 191
     - 17%
   * - M4
     - 208
     - 25%
   * - M5
     - 121
     - 12%
   * - M6
     - 180
     - 24%
   * - M7
     - 60
     - 8%

The median tile uses 15% of its tracks and the fullest 59%. The fullest
tiles lie along the lower edge of the map banks and in the channels between
history banks 3 to 5, and the sorter's area is the largest region above 35%.
The global route of R5 ends with no overflow. R4 had 920 mm of signal wire
against R5's 891 mm (sign-off's figure), since its port buffers were pulled
away from the pins.
