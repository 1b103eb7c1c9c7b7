r11: the locked outline with the decision memory in the north row
==================================================================

The outline goal of 5,770,000 um2 leaves about 3,390 um of width at 2:1. With
five macros in the middle row the lane gaps would shrink to about 40 um, half
of what the crossings between the bands needed in r03. r11 therefore moves the
decision memory to the north row's centre, level with the stores' top edges
and facing its write port down to combine. The middle row's centre becomes
logic rows for combine and validate, and the scheduler and the output queue
take the centre column's south row, so the bands hold only the lanes.

The settings are in ``r11_settings.tcl`` beside this record::

   FLOW_SETTINGS=runs/r11_settings.tcl make place FLOW_DIR=build/r11

It ran with the kit's own cell LEF and one tie cell per constant net, as r10
did. Judged at placement, on the placement stage's global route::

   floorplan: die 3387.44 x 1700.00 um, band heights 150.0 um (band 1) and 255.0 um (band 2)
   floorplan: utilization at placement 54.3%
   [INFO GRT-9011] Tightest area (1352.4, 648.6) (1380.0, 676.2) um: 135% of what detailed routing
   can fill; 5.6% of the die is above 100%.

.. list-table:: Fill of the unit boxes after placement (cells of every kind over rows)
   :header-rows: 1

   * - Box
     - Antenna 0
     - Antenna 1
     - Antenna 2
     - Antenna 3
   * - band 2
     - 88.1%
     - 82.9%
     - 81.9%
     - 86.4%
   * - band 1
     - 75.2%
     - 75.9%
     - 75.9%
     - 75.2%
   * - crossing box
     - 81.1%
     - 84.4%
     - 83.0%
     - 80.2%

The centre units filled 58% (combine), 26% (validate), 37% (queue) and 21%
(scheduler) of their boxes. Overflow by layer was 9,059 tracks on met1, 828 on
met2, 5,691 on met3 and 75 on met4 (15,653 in all, against 1,986 for r10 at
the same stage). The hot spot lies in band 2 of antenna 1. Setup was met at ss
on estimated parasitics, the worst path +0.27 ns from ``dec_ready`` to the
queue's head register in the centre.

Decision: not routed. The bands of each antenna hold its logic at 82 to 88%,
because the columns keep their width and the bands lose 165 um of height to
the smaller die, while the centre column's rows stay half empty.
