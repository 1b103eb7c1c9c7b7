r04: the unit plan routed, and sign-off timing on it
====================================================

The kept floorplan of r03 (bands of 220 and 340 um, 80 um lane gaps, die
3637.68 x 1879.52 um) went through the clock tree, routing, the new extraction
and ECO stages and finish, in ``build/flow_pd``. Sign-off then timed the routed
DEF with its own extraction (``--only slack,electrical,clocks``, run pd_1).

What the stages reported
------------------------

The tree came out 3.72 to 4.41 ns deep with 686 ps of skew by the builder's own
count. Setup repair behind it left -0.06 ns on ``dec_ready`` into the output
queue's head, and hold met its 0.1 ns margin. The router's global route had
1,536 tracks over the adjusted capacity and none over the real one, detailed
routing ended with no violations, and antenna repair left none. The route
stage took under a minute, against 17 minutes for r02.

On the extracted wires the ECO stage found 14 ends under 0 ns of hold at the
fast corner and many more under its 0.1 ns margin, and added 2,188 hold cells.
Its own report after the repair read 0.00 ns of setup and hold.

Sign-off
--------

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  electrical   16 of 19 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst gen_antenna[2].u_smooth.u_estimate.u_macro/din0[6] 1.115 ns (at most 0.75), hold54632/X 0.8362 ns
     fail port_buffers: 9 ports meet logic with no buffer or pad between: fft_channel[0], fft_channel[1], fft_kind[0], fft_kind[1], fft_subcarrier[0] and 4 more
   figures: setup_slack_ns=0.009859 hold_slack_ns=0.1126

.. list-table:: Sign-off slack, r02 and r04
   :header-rows: 1

   * - Check
     - r02
     - r04
   * - setup at ss_100C_1v60, func
     - -2.86 ns
     - +0.010 ns (``dec_ready`` to ``u_out_queue.head[9]``)
   * - hold at ff_n40C_1v95, func and shift
     - met
     - +0.113 ns (``u_scheduler.trained[4]``)
   * - setup in shift
     - met
     - +17.9 ns
   * - pins over the slew limit
     - 397
     - 2
   * - clocks
     - pass
     - pass

Both slew misses come from the ECO stage: the hold cell ``hold54632`` drives a
long net into the estimate memory's write data, and the ECO repaired slew
before hold and not after. The nine ports without a buffer feed the
scheduler's logic directly, since the flow never buffered its ports; repair had
buffered the others on the way. r05 repairs both.

Not checked here: antennas and DRC by sign-off's decks, which only a whole run
gives.
