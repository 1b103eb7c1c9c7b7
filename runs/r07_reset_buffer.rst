r07: the reset input keeps its buffer
=====================================

After buffer_ports the placement stage now checks every input (clock aside)
for a single buffer behind it, inserts one where the port feeds anything else,
and puts the buffer of ``rst_n`` under dont_touch. The reset is bounded by a
9.259 ns max_delay and has over 1 ns to spare, so repair loses nothing by
keeping it. Everything else is r06.

Sign-off run pd_4::

   PASS  clocks       10 of 10 items passed
   OPEN  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 63 pins over; worst spare_610_sdfxtp_1_111/D 0.7678 ns (at most 0.75), spare_610_mux2_2_110/S 0.7677 ns
   FAIL  slack        45 of 46 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:slack: remove the row
   figures: setup_slack_ns=0.07053 hold_slack_ns=0.093098

``rst_n`` now drives its buffer alone, and no port is without one. The 63 slew
misses are every input of the respin group, which hangs on one tie cell: six
rows of 19 cells give about 200 inputs on ``spare_610_low``, a net that stays on
met1. It met the limit in r05 and r06 and missed it by 18 ps here.
r08 gives each row of the group a tie of its own.

.. list-table:: r06 and r07
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - setup at ss_100C_1v60 (sign-off)
     - +0.025 ns
     - +0.071 ns (``dec_ready`` to ``u_out_queue.head[28]``)
   * - hold at ff_n40C_1v95 (sign-off)
     - +0.106 ns
     - +0.093 ns (``spare_10_sdfxtp_1_9/SCD``)
   * - hold cells added by the ECO
     - 806
     - 674
   * - ports without a buffer
     - 1
     - 0
   * - pins over the slew limit
     - 0
     - 63, all on the respin group's tie
