r12: r11 with the centre's band rows given to antennas 1 and 2
==============================================================

r11 left the centre column half empty and the bands over 80% full. r12 keeps
its outline and macro rows, lets antennas 1 and 2 reach 200 um into the
centre column's band rows (60 um in r11), widens each crossing box from 220
to 300 um, and moves validate into the upper half of the centre column's south
row, next to band 2 where its inputs arrive. Combine takes the whole centre of
the middle row. Settings: ``r12_settings.tcl``.

.. list-table:: r11 and r12 at placement
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - band 2 fill, antennas 0 to 3
     - 88, 83, 82, 86%
     - 88, 71, 71, 86%
   * - band 1 fill
     - 75, 76, 76, 75%
     - 83, 63, 61, 82%
   * - crossing boxes
     - 80 to 84%
     - 74 to 82%
   * - overflow met1, met2, met3, met4
     - 9,059, 828, 5,691, 75
     - 5,357, 638, 3,749, 89
   * - die area above 100%
     - 5.6%
     - 4.1%
   * - worst setup at ss, placement
     - +0.27 ns
     - +0.12 ns (``dec_ready`` to the queue head)

Antennas 1 and 2 dropped to 71%, and the overflow fell by 37%. The outer
antennas did not change, since nothing lies beside their columns but 20 um of
die edge and half a 60 um lane gap. Decision: not routed, with 9,833 tracks
over and 4.1% of the die above what detailed routing can fill.
