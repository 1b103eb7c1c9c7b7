r13: wide lane gaps whose rows beside the macros hold antenna logic
====================================================================

r12 showed that only the outer antennas still overflow, and that a band loses
its room to the die's height while the macro rows keep theirs. One micron
taken from the bands' height frees about 3,390 um2 for four antennas, while
one micron added to an end and to half a lane gap gives an outer antenna 2,500
um2 of rows beside its three macros. r13 widens the ends to 60 um and the lane
gaps to 100 um (die 3547.52 x 1623.84 um, 2.18:1), and adds to each antenna's
band 2 the rows beside its south macro and to its band 1 those beside its
north macro. The middle row's gaps stay free for cells of no unit. Settings:
``r13_settings.tcl``. From r13 on, the layout reads sign-off's cell LEF and
gives each constant load its own tie cell (see r15).

::

   floorplan: die 3547.52 x 1623.84 um, band heights 90.0 um (band 1) and 240.0 um (band 2)
   floorplan: utilization at placement 53.9%
   [INFO GRT-9011] Tightest area (2677.2, 1200.6) (2704.8, 1228.2) um: 772% of what detailed routing
   can fill; 10.5% of the die is above 100%.

Band 2 fell to 70 to 72% for every antenna, but band 1, now 74 um of rows,
filled to 85 to 99%, and its crossing boxes to 86 to 90%. Placement missed
setup by 1.32 ns at ss, on the forward products of antenna 1 whose store
registers had been pushed out of their band, and overflow rose to 63,042
tracks. Decision: not routed. Band 1 was cut too far.
