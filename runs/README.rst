Runs
====

One row for each run of the flow that decided something. The record of each
run sits beside this table. Slack figures are the layout tool's own, on
estimated parasitics, unless the note names a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - Router DRC
     - Cell area (um2)
     - Note
   * - r01
     - 118ef3a
     - synthesis
     - +0.11 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 815,770
     - LANES = 4 chosen: 82,283 cells against 64,401 at LANES = 2
   * - r02
     - 8de6126
     - GDS
     - -3.43
     - -796
     - 0.00
     - 17,837 at placement
     - 0
     - 815,770 synthesized
     - first pass; placement met timing, routing did not; whole sign-off run on it
   * - r03
     - 8de6126 with the unit plan
     - placement
     - 0.00
     - 0.00
     - n/a
     - 17,837 to 1,169 at placement
     - n/a
     - 923,864 at the start of placement
     - units fenced by band and column; bands, gaps and ends sized from the logic of one antenna
   * - r04
     - as r03, clock tree to ECO
     - GDS
     - +0.010 (sign-off)
     - 0.00
     - +0.113 (sign-off)
     - 1,169 at placement
     - 0
     - 1,132,628 after the clock tree
     - sign-off pd_1: slack and clocks pass; 2 slew misses and 9 unbuffered ports
   * - r05
     - as r04, port buffers, limits repaired behind the hold cells
     - GDS
     - +0.027 (sign-off)
     - 0.00
     - +0.138 (sign-off)
     - 2,487 at placement
     - 0
     - 1,140,075 after the clock tree
     - sign-off pd_2: slack, electrical and clocks pass; 3,499 hold cells in the ECO
   * - r06
     - as r05, ECO hold margin 0.05 ns, and2_1 for and2_0
     - GDS
     - +0.025 (sign-off)
     - 0.00
     - +0.106 (sign-off)
     - 2,290 at placement
     - 0
     - 1,145,347 after the clock tree
     - sign-off pd_3: 806 hold cells in place of 3,499; rst_n lost its buffer in repair
   * - r07
     - as r06, reset buffer kept
     - GDS
     - +0.071 (sign-off)
     - 0.00
     - +0.093 (sign-off)
     - 2,315 at placement
     - 0
     - 1,141,178 after the clock tree
     - sign-off pd_4: every port buffered; 63 respin-group inputs over the slew limit on one tie
   * - r08
     - as r07, one tie for each row of the respin group
     - GDS
     - +0.123 (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - 2,117 at placement
     - 0
     - 1,149,670 after the clock tree
     - sign-off pd_5: slack and clocks pass; 2 pins 3 and 5 ps over the slew limit
   * - r09
     - as r08, ECO with 5% of the slew limit in hand, on sign-off's parasitics
     - GDS
     - +0.068 (sign-off)
     - 0.00
     - +0.119 (sign-off)
     - 2,117 at placement
     - 0
     - 1,160,918 final
     - sign-off pd_6: slack and electrical pass, only the pending rows of r02 left
   * - r10
     - committed flow, scan_out buffers removed
     - GDS
     - +0.061 (sign-off)
     - 0.00
     - +0.114 (sign-off)
     - see r03 to r09
     - 0
     - 82,288 synthesized
     - sign-off r10: structure, slack, electrical, clocks, routing pass; 11 antenna nets
