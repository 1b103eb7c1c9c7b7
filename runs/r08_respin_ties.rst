r08: a tie cell for each row of the respin group
================================================

Each of the respin group's six rows now has its own tie cell, so a tie drives
about 33 inputs instead of 200. Everything else is r07.

The clock tree came out differently this time, 14 to 17 levels and 5.06 to
5.35 ns deep with 292 ps of skew, where r07's was 10 to 15 levels and 3.83 to
4.16 ns. The builder joined far cells in twos to fours in r07 (CTS-0995) and
not here. Sign-off counts port budgets from the tree's mean arrival, so the
depth itself costs no slack, and the clocks check passed either way.

Sign-off run pd_5::

   OPEN  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer31960/A 0.7545 ns (at most 0.75), rebuffer31971/A 0.7528 ns
   FAIL  slack        45 of 46 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:slack: remove the row

.. list-table:: r07 and r08
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup at ss_100C_1v60 (sign-off)
     - +0.071 ns
     - +0.123 ns (``gen_lane[2].u_lane.u_check.product_ii[24]``)
   * - hold at ff_n40C_1v95 (sign-off)
     - +0.093 ns
     - +0.108 ns (``spare_595_sdfxtp_1_9/SCD``)
   * - pins over the slew limit
     - 63
     - 2, 3 and 5 ps over
   * - hold cells added by the ECO
     - 674
     - 1,137

The respin group's inputs are now within the limit. The two pins left are
repair buffers that the ECO stage's own extraction read just under 0.75 ns and
sign-off just over. r09 keeps 5% of the slew and load limits in hand in the
ECO.
