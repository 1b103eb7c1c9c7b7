r33: the layout of release 1.1
==============================

r33 is r31's routed layout (SRAM port gates with their closing edge, one gate
for each smoothing unit's delay lines, clkbuf_8 at the tree's leaves) through
the ECO that keeps the reset network as routed, repairs setup once more behind
its last load repair, and keeps the slew margin on loads in both rounds. It is
what ``make flow`` builds from the committed files.

.. list-table:: ECO on r31's routed layout (layout tool, sign-off's extraction)
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Slew and load misses
   * - start of the first round
     - met
     - met
     - 12 pins
   * - after the first round
     - met
     - met
     - 2 slews
   * - after the second round
     - +0.05
     - +0.09
     - none

The router left no violation and the antenna check none. The tree has 1,810
buffers in 13 levels, and the placement's global route 6,657 tracks over.
Sign-off's figures are in ``runs/signoff.csv`` and ``runs/signoff_excerpts.rst``.
