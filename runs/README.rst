Runs
====

Each row is one run of the flow on the full design, with the commit of the
RTL and scripts it used. Slack is setup at the SS corner with the functional
constraints (5% derate, 10% on the memories, 24.5 ps uncertainty) and ideal
clocks, as placement reports it. Overflow is from a global route after
placement that is not kept. No run has reached the clock tree or detailed
routing, so the DRC column is empty.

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

The cell area is that of the standard cells and memories that placement
reports (design area). The choice of LANES is recorded in ``lanes.rst``.
