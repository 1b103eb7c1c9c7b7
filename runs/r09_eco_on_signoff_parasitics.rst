r09: ECO on sign-off's parasitics, with slew in hand
====================================================

The ECO stage now repairs slew and load with 5% of each limit in hand. It ran
on r08's routed layout with sign-off's own extraction of it (run pd_5), read
through ``ECO_PARASITICS=build/signoff/pd_5/parasitics``; the stages before it
were not run again. Sign-off then read the result (run pd_6).

The ECO stage found no setup miss on sign-off's parasitics, added 1,219 hold
cells to reach 0.05 ns, and buffered 9 nets for slew. Its own extraction after the repair read -0.15 ns of recovery on the
reset tree, where sign-off reads +1.22 ns: on these long nets the stage's
extraction is the more pessimistic of the two, and sign-off's is the one that
counts.

::

   FAIL  electrical   19 of 20 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:electrical: remove the row
   FAIL  slack        45 of 46 items passed
     fail pending/*: nothing fails under the pending row wimble_chest:slack: remove the row
   PASS  clocks       10 of 10 items passed
   figures: period_ns=9.259 setup_slack_ns=0.068294 hold_slack_ns=0.11896

Both fails are the r02 rows of ``signoff/pending``, which this layout no longer
needs.

.. list-table:: r08 and r09 (sign-off)
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup at ss_100C_1v60, func
     - +0.123 ns
     - +0.068 ns (``gen_lane[2].u_lane.u_check.product_iq[16]``)
   * - hold at ff_n40C_1v95, func and shift
     - +0.108 ns
     - +0.119 ns (``gen_antenna[0].u_smooth.scale_value[48]/SCD``)
   * - recovery at ss_100C_1v60
     - +0.56 ns
     - +1.22 ns
   * - pins over the slew limit
     - 2
     - 0
   * - ports without a buffer
     - 0
     - 0
   * - cells (no fill, decap or taps)
     - 112,631
     - 112,712 (1,160,918 um2)

The router's checks stay clean after the ECO: no detailed-route violation, no
antenna fault, no unrouted net. Spares take 2.35% of the rows with every point
within 100 um of each kind, and the floorplan check passes all 21 items.

Not checked: sign-off's DRC and antenna decks, which need a whole run.

Whole sign-off run
------------------

A whole run (``build/signoff/final``) was then made on a copy of r09, with
``--record``. Every check passed but these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r09
   * - structure
     - fail: 16 ``scan_out`` nets with two drivers; fixed in r10
   * - antenna
     - open: 7 nets over their met4 side-area ratio, among them the tied
       ``clk1`` pins of symbol stores
   * - electrical
     - no miss of its own; the r02 row in ``signoff/pending`` had to go
   * - record
     - the figures were written to ``runs/signoff.csv`` by this run

DRC (no marker; the npc.2 markers of r02 are gone with ``and2_0``), LVS, IR
drop (1.28%), gatesim, mutants, equivalence and the RTL comparison passed::

   SIGNOFF FAIL wimble_chest (not signed off): 26 passed; failed: structure,
   electrical, record; open: antenna
