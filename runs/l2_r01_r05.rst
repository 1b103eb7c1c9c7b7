l2-r01 to l2-r05: the two-lane derivative's first layouts
=========================================================

The derivative ``wimble_chest_l2`` (``make flow LANES=2``, ``build/flow_lanes2``)
took five runs to a layout that passes sign-off's slack and electrical groups.
Each run's setup and hold figures below are the flow's own unless a sign-off
run is named.

l2-r01, first synthesis
-----------------------

Synthesis at 9.259 ns counted 64,312 cells, 16,010 of them registers, with
0.11 ns to spare by its own layout estimate. The planned size, a third below
84,000 (about 56,000 cells), is corrected to about 64,000 in the
specification. By unit (``make synth-units LANES=2``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area as scan flops (um2)
   * - smoothing units (four)
     - 27,917
     - 378,069
   * - lanes (two)
     - 24,322
     - 228,866
   * - combine
     - 4,552
     - 51,029
   * - output queue
     - 3,252
     - 40,291
   * - validate
     - 3,063
     - 35,851
   * - scheduler
     - 895
     - 14,820
   * - stores (four)
     - 428
     - 13,068

l2-r02 and l2-r03, outline and unit boxes
-----------------------------------------

The four-lane arrangement stays, with antennas 0 and 2 west of the centre
column and 1 and 3 east of it, so that each lane sits in the inner column of
the two that it serves. Placement trials judged the unit boxes by their fill
and the placement's global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Bands (um)
     - Crossing boxes (um)
     - Result at placement
   * - l2-r02a
     - 110 and 205
     - 300 in every column
     - lane 1's and antenna 1's delay lines overfill their crossing box (137%)
   * - l2-r02b
     - 110 and 205
     - 450 outer, 250 inner, lanes' delay lines in the outer columns
     - antenna 2's smoothing delay lines alone (23,770 um2) overfill 250 um (140%)
   * - l2-r02c
     - 115 and 200
     - 450 outer, 380 inner
     - every box 64 to 76% full, 15,172 tracks over the adjusted capacity, setup -0.022 ns
   * - l2-r03
     - 130 and 191
     - 450 outer, 380 inner
     - 10,137 tracks over, setup -0.022 ns, 55.5% with the spares

Most of l2-r02c's overflow lay in band 1, which carries the forward products
and every crossing. Both runs routed with no router violation in under four
minutes of detailed routing, which the overflow's free tracks allowed, as r18
judged for the four-lane block.

In both, the ECO's third round put buffers on the scheduler's sample wires to
antenna 0's store A, which run round the west end of the middle row, and its
reroute took the worst setup slack from -0.18 to -0.96 ns on its own
extraction. From l2-r04 on, a round that leaves the worst slack lower keeps
the round before it (``eco_keep_better``, on for the derivative only).

l2-r04, sign-off's slack and electrical groups
----------------------------------------------

``make signoff-slack LANES=2`` on l2-r04: slack passed (setup +0.009 ns,
hold +0.052 ns) and electrical failed on four pins of those sample wires,
with slews of up to 2.78 ns at the slow corner against 0.75 ns::

   fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew194655/A 2.782 ns (at most 0.75)

The wires leave the scheduler's input registers at the west edge in band 2
and reach store A's write data in band 1 through the 20 um west end, where
the floorplan leaves no rows beside the middle row's macro, so no buffer can
stand on them there.

l2-r05, a wider west end
------------------------

The west end grows to 35 um, which leaves a strip of rows 20 um wide beside
each macro row, and the bands become 128 and 193 um so that the die stays
within 5.5 mm2: 3402.62 x 1610.24 um (5.48 mm2, 2.11:1). The rows hold
1,493,113 um2, 55.6% full with the spares at the start of placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - l2-r04
     - l2-r05
   * - Overflow at placement (tracks, all with free tracks)
     - 10,137
     - 13,548
   * - Router violations
     - 0
     - 0
   * - ECO, worst setup on its own extraction
     - -0.18 ns (third round kept the second's)
     - +0.079 ns
   * - Sign-off setup at ss / hold at ff
     - +0.009 / +0.052 ns
     - +0.079 / +0.069 ns
   * - Sign-off electrical
     - 4 pins over the slew limit
     - pass

l2-r05's ``final.def`` has sha256 3a0e29de. Its clock tree is the builder's,
attempt 1 of the integration notes' section on the derivative's tree.

Not run here: the whole sign-off runs, the hand-off views and the runs with
the release bars, which the README records.
