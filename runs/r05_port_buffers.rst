r05: port buffers and slew behind the hold cells
================================================

The placement stage now puts a buffer on every port but the clock, after the
scan_en tree is built, and the ECO stage repairs the design limits again behind
its hold cells and checks hold once more. The ECO keeps 0.05 ns of setup in
hand on the extracted wires. Everything else is r04.

The ECO stage added 3,499 hold cells this time, and the sign-off run pd_2 found
no electrical miss of its own::

   FAIL  electrical   19 of 20 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:electrical: remove the row
   FAIL  slack        45 of 46 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:slack: remove the row

Both fails are the rows of ``signoff/pending`` that r02 left, which sign-off
wants removed once nothing fails under them.

.. list-table:: Sign-off, r04 and r05
   :header-rows: 1

   * - Check
     - r04
     - r05
   * - setup at ss_100C_1v60
     - +0.010 ns
     - +0.027 ns (``dec_ready`` to ``u_out_queue.head[9]``)
   * - hold at ff_n40C_1v95
     - +0.113 ns
     - +0.138 ns (``spare_87_sdfxtp_1_9/SCD``)
   * - slew, capacitance, fanout
     - 2 pins over
     - none
   * - port buffers
     - 9 ports without
     - none

Hold is met with 0.14 ns to spare, bought with 3,499 cells. The ECO works on extracted wires, which need no margin for
estimates, so r06 lowers its hold margin to 0.05 ns.
