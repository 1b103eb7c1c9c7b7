r01: first synthesis and the lane count
=======================================

The first synthesis of the complete RTL (commit 118ef3a, the RTL as the bench
first passed it) was run at the slow corner for both accepted lane counts. The
flat netlist feeds the layout, and a second synthesis that keeps each unit's
cells together gives the breakdown.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - LANES = 4
     - LANES = 2
   * - equalizer lanes
     - 41,788
     - 23,748
   * - smoothing (four units)
     - 27,089
     - 28,006
   * - combine
     - 4,513
     - 4,531
   * - output queue
     - 3,303
     - 3,219
   * - validate
     - 2,949
     - 3,061
   * - scheduler
     - 890
     - 889
   * - symbol store writers
     - 404
     - 404
   * - top, reset synchronizer, macros
     - 165
     - 49
   * - total (hierarchical synthesis)
     - 81,101
     - 63,907
   * - total (flat netlist, of which registers)
     - 82,283 (17,275)
     - 64,401 (15,988)

The planned size is 84,000 cells. Four lanes come within 2% of it and two
lanes are 23% short, so the block is built with ``LANES = 4``. Two lanes save
less than the third that the requirements expected, because the smoothing
units and the delay lines of the return path do not shrink with the lanes
(the smoothing units even grow by one stage of delay), and they hold a third
of the cells.

The synthesis estimate of the layout met 9.259 ns with 0.11 ns to spare at
four lanes. The latest path ran from the smoothing unit's window scale to its
mean register. Neither count was padded or cut.
