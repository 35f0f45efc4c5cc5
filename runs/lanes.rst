Choice of LANES
===============

The first synthesis of the whole RTL counted the cells at each lane count,
and the testbench measured the selection pass at 4, 5 and 8 lanes. The rule is
to take the lane count nearest 80,000 cells among those whose measured
workload and 4-subchannel runs stay within 3,072 cycles.

Synthesis ran at the SS corner with LVT as the main flavour, the functional
constraints and registers kept (``tools/synth.tcl``, medium effort, 4
threads). The cycle counts are the ``FIGURE`` lines of the ``workload`` and
``narrow`` runs of ``tb/sre_tb.sv`` in Verilator, each with a copy of
``rtl/sre.sv`` whose default was changed to the lane count.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2)
     - workload cycles
     - 4-subchannel cycles
   * - 4
     - 95,659
     - 20,455
     - 27,146
     - 2,895
     - 2,119
   * - 5
     - 102,209
     - 21,520
     - 28,192
     - 2,635
     - 2,126
   * - 6
     - 110,309
     - 22,585
     - 29,329
     - not run
     - not run
   * - 8
     - 126,751
     - 24,717
     - 31,648
     - 1,748
     - 1,806

Every lane count meets the cycle limit, so LANES is 4, the count nearest
80,000 cells. The workload then keeps 177 cycles (5.8%) of the 3,072. At 5 to
7 lanes the lanes that own two table banks read 512 records, so projection is
no faster than at 4 lanes, and only the evaluation phase gains.

The sorter and the evaluation lanes grow with the lane count (about 37,500
cells at 4 lanes and 62,000 at 8 in their own trial synthesis), the
projection side from 18,100 to 29,500. The rest of the block, about 40,000
cells, does not depend on it. The 95,659 cells are 20% over the planned
80,000 and within the 1.5 times that the size check allows.
