r06: ECO hold margin and the and2_0 stand-in
============================================

Two changes on r05. The ECO stage repairs hold to 0.05 ns in place of 0.1 ns,
because it works on extracted wires and sign-off had read r05's hold 0.14 ns
above zero. And the layout no longer uses ``sky130_fd_sc_hd__and2_0``.

Why and2_0
----------

The whole sign-off run of r02 found 99 npc.2 markers. Read against r02's DEF,
every marker lies at an and2_0 instance, not at a tie cell as first thought::

   62 at an and2_0 beside filler or decap cells only
   16 at an and2_0 beside an o21ai_0
   21 at an and2_0 beside another cell (buf_1, a21boi_0, o21ai_1, ...)

The tie cells abut only filler and decap cells in r02 and here, thanks to their
placement padding. and2_0 is now in the don't-use list, and the scan swap stage
replaces the eight that synthesis left with and2_1. All the others had
come from repair, which can no longer choose it. The final DEF holds no and2_0.

Results
-------

The ECO stage added 806 hold cells instead of 3,499. Sign-off run pd_3::

   PASS  clocks       10 of 10 items passed
   OPEN  electrical   18 of 19 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  slack        45 of 46 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:slack: remove the row
   figures: setup_slack_ns=0.024514 hold_slack_ns=0.10615

.. list-table:: r05 and r06
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - hold cells added by the ECO
     - 3,499
     - 806
   * - setup at ss_100C_1v60 (sign-off)
     - +0.027 ns
     - +0.025 ns
   * - hold at ff_n40C_1v95 (sign-off)
     - +0.138 ns
     - +0.106 ns
   * - and2_0 in the final DEF
     - 596
     - 0
   * - ports without a buffer
     - 0
     - 1 (rst_n)

Setup repair in the placement stage had taken the buffer of ``rst_n`` out
again, to gain time on the reset tree behind it: the port now drives a repair
buffer and the synchronizer's first stage side by side. In r05 the same repair
had happened to leave it. r07 keeps that buffer.

Not checked: the npc.2 markers themselves, which only sign-off's DRC deck in a
whole run counts.
