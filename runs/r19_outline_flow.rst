r19 to r21: the outline floorplan as the flow's default
========================================================

r18 showed that r12's floorplan routes at the outline. r19 makes it the flow's
default, with the scheduler's 96 input registers in a 40 um strip of band 2 at
the west edge (``inputs`` in the unit plan), since from the centre two sample
inputs missed setup by 1.2 ns. Each run was judged on the ECO stage's closing
extraction, and each change was made at the cause that the paths showed.

.. list-table:: r19 to r21
   :header-rows: 1

   * - Run
     - Change
     - Clock tree at ss
     - Worst setup (ECO extraction)
     - Slew misses
     - Cause found
   * - r19
     - input registers at the west edge
     - 3.52 to 3.77 ns, skew 0.25 ns, 9 to 12 levels
     - -2.04 ns, recovery from ``u_reset_sync`` into antenna 1
     - 4
     - the synchronizer stood at the south edge and its repair buffers formed
       a chain of 30 cells; the decision memory's read outputs, facing the
       north edge, drove 0.07 pF against 0.03
   * - r20
     - decision memory mirrored; a fanout limit on the whole design
     - 4.91 to 5.34 ns, skew 0.43 ns, 12 to 15 levels
     - -5.47 ns, recovery into antenna 3
     - 20
     - the synchronizer stood at the south-west; the design-wide fanout limit
       did not break the reset chain (40 cells) and was taken out again
   * - r21
     - reset synchronizer placed with combine at the die's centre; the accept
       register kept 1.2 ns inside the period for respin A1
     - 3.66 to 4.09 ns, skew 0.43 ns, 9 to 13 levels
     - -0.32 ns, ``reciprocal_value`` to ``ratio_i`` in lane 0
     - 44, worst 1.29 against 0.75 ns
     - wires that the ECO rerouted; its own closing extraction shows them,
       and only another round can repair them

Every run had 0 router violations and 0 antenna violations, and filled the rows
as r12 did (band 2 of antenna 0 at 91%, of antenna 3 at 86 to 87%). The reset
paths of r19 and r20::

   0.67    4.58 ^ u_reset_sync.sync_second$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   ...     30 buffers of the slew repair
   0.40   15.19 ^ gen_antenna[1].u_smooth.gen_channel[1].channel_exponent_register[0]$_DFF_PP0_/RESET_B
  -2.04   slack (VIOLATED)

The tree builder's depth moved between 9 and 15 levels with no change to its
settings, only to the placement. Port budgets count from the tree's mean
arrival, so the latency costs no slack at the ports, and the runs table keeps
each tree's figures.

From r21 on, the ECO stage runs a second round on its own result.
