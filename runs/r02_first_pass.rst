r02: first pass to GDS and the first whole sign-off run
=======================================================

The first netlist (r01) went through every stage of the flow at commit
8de6126: floorplan 3462.88 x 1653.76 um with 165 um bands, 55.1% utilization at
the start of placement, scan swap, placement with spares and 16 chains, clock
tree, routing and GDS. The router finished with no violations and no antenna
faults of its own. The whole sign-off run was then made on a copy of that
layout.

.. list-table:: Sign-off verdicts of r02
   :header-rows: 1

   * - Checks
     - Verdict
   * - lock, design, bench, coverage, mutants, gatesim, size
     - pass
   * - equiv, rtl, structure, crossings
     - pass (rtl rests on random cycles for 2,239 of 52,609 points)
   * - placement, macros, grid, routing, power, ir, lvs
     - pass
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup -2.86 ns at ss (769 of 36,472 endpoints), -0.43 ns at tt;
       removal of rst_n in shift mode -1.04 ns
   * - electrical
     - fail: 397 pins over the slew limit at ss (worst 9.7 ns), 36 over their
       capacitance limit, no buffer on rst_n
   * - antenna
     - fail: 20 nets on met4 just over their ratio (3,440 against 3,308)

The worst setup path runs inside antenna 0's smoothing unit, from the chosen
exponent to the write data of the estimate memory::

   gen_antenna[0].u_smooth.exponent_chosen[0]/Q -> ... rebuffer12029 (1125 fF)
   -> gen_antenna[0].u_smooth.write_data[30]/D   slack -2.86 ns

Its last net carries 1.1 pF and takes 1.8 ns, because the placer put the
smoothing arithmetic in band 1 while the write register sits by the write port
in band 2. Nothing told the placer which band each unit belongs in. The same
shows in the congestion estimate at placement (17,837 tracks of overflow, 165%
at the worst spot beside antenna 0's estimate memory) and in the long nets
behind the slew misses. The rst_n removal came from an input delay on rst_n in
the shift constraints, which was corrected: shift now bounds rst_n like the
functional mode. The next runs place each unit's logic in the band of the
ports it serves.
