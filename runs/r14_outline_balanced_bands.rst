r14: r13 with the bands balanced by their fill
===============================================

r14 keeps r13's outline and strips and moves 25 um of height from band 2 to
band 1 (band 1 115 um, band 2 215 um), with 350 um crossing boxes. Settings:
``r14_settings.tcl``.

.. list-table:: r12, r13 and r14 at placement
   :header-rows: 1

   * - Figure
     - r12
     - r13
     - r14
   * - band 2 fill, outer antennas
     - 88, 86%
     - 72, 71%
     - 80, 79%
   * - band 1 fill, outer antennas
     - 83, 82%
     - 85, 88%
     - 64, 64%
   * - band 1 fill, inner antennas
     - 63, 61%
     - 99, 98%
     - 77, 75%
   * - overflow (tracks)
     - 9,833
     - 63,042
     - 43,270
   * - die area above 100%
     - 4.1%
     - 10.5%
     - 10.4%
   * - worst setup at ss, placement
     - +0.12 ns
     - -1.32 ns
     - +0.17 ns

Timing came back, but the overflow stayed four times r12's. The rows beside
the macros are narrow strips (40 to 45 um) next to the macros' address and
control pins, and the cells placed there crowd met1 to met3 where the pins are
reached, while the shorter bands carry fewer horizontal tracks.

Decision: no attempt at the locked outline reached a routable placement. Across
r11 to r14, each antenna's logic (about 192,000 um2 as scan flops, 230,000 um2
with taps, buffers and spares) meets 80 to 88% fill in the rows beside its own
three macros, whatever the split between bands and gaps, because the three
macro rows take 1.25 mm of the 1.62 to 1.70 mm height. The centre column stays
at 30 to 60%. Replacing the lanes' sample delay lines by reads through the
symbol stores' idle second ports would save about 300 flops, some 4% of an
antenna, which leaves band 2 above 80%. Closure goes on from r10's floorplan
(r15), with ``die_area_um2`` and ``utilization`` listed in signoff/pending at
r12's figures.
