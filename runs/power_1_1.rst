Power of release 1.1
====================

Sign-off's power check on the locked workload, over its whole 181,417 ns, at
its default corner, with ``power.macro_mw`` as locked (37.5 mW). Every figure is
an estimate, because the SRAMs have typical views only and their Liberty power
is all that the check charges them beyond ``power.macro_mw``.

- r22 (release 1.0): the whole sign-off run of A0 on r22 and sign-off's
  ``--only power`` run of r22 rebuilt from commit 51565ad (run r25's record),
  and that run's ``power/instances.tsv``.
- r33 (release 1.1): the whole sign-off run of A0 on r33 (groups) and the run
  of A0 with the release bars on the same layout (``power/instances.tsv``;
  the same ``power_mw``, 190.56 mW).

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - r22 (mW)
     - r33 (mW)
   * - macro (Liberty, plus the locked 37.5)
     - 89.65
     - 58.63
   * - sequential
     - 73.97
     - 63.46
   * - clock
     - 35.53
     - 33.30
   * - combinational
     - 34.66
     - 35.17
   * - total ``power_mw``
     - 233.81
     - 190.56

By unit
-------

The sums of ``power/instances.tsv`` by unit, from ``scripts/power_units.py``
(which also splits each unit by cell kind). The instances add up to
``power_mw`` less the locked 37.5 mW. The SRAMs' power is that of their
Liberty views.

.. list-table::
   :header-rows: 1

   * - Unit
     - r22 (mW)
     - r33 (mW)
     - r33 by cell kind (mW)
   * - smoothing units (four)
     - 57.2
     - 32.4
     - SRAMs 9.7, flops 22.3, 72 clock gates 0.4
   * - sample stores (four)
     - 26.5
     - 12.2
     - SRAMs 9.8, flops 2.4
   * - lanes (four)
     - 23.7
     - 23.7
     - flops 23.7
   * - validation
     - 6.0
     - 3.6
     - SRAM 1.6, flops 1.9
   * - combiner, output queue and scheduler
     - 9.7
     - 9.7
     - flops 9.7
   * - rest: top-level logic, clock tree, repair buffers, spares
     - 73.3
     - 71.5
     - clock buffers and inverters 35.6, other cells 32.4, flops 3.5
   * - all instances
     - 196.3
     - 153.1
     - SRAMs 21.1, flops 63.5, clock gates 0.5, clock buffers 35.6, other 32.4

By cell kind over the whole block: r22's 16,608 scan flops drew 67.3 mW, its
4,847 clock buffers and inverters 38.8 mW and its 78 clock gates 0.4 mW; r33's
16,608 scan flops draw 56.7 mW, its 6,784 clock buffers and inverters 36.6 mW
(the tree's 1,810 and those that repair placed) and its 100 clock gates
0.5 mW.

The saving is where the power report pointed: the SRAM ports, which the
views charge on every clock edge whether selected or not (31.0 mW of the
macro group), and the smoothing units' delay lines, which move only on
writing beats (the sequential group fell by 10.5 mW). The lanes were not gated in the
end (run r27), so their figure is unchanged.

Clock tree of each run
----------------------

The tree stage's figures at ss on estimated wires (range of latency to the
sinks, buffers, levels), and sign-off's clocks check and clock group where a
sign-off run was made on the layout. r26 and r28 stopped before sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree at the tree stage
     - Buffers, levels
     - Sign-off latency and skew at ss
     - Clock power (mW)
   * - r22
     - 3.32 to 3.92
     - 1,060, 11
     - mean 3.91 ns, skew 0.37 ns, port skew 0.19 ns
     - 35.53
   * - r25
     - 1.41 to 4.16
     - 1,523, 12
     - power run only
     - 38.85
   * - r26
     - 1.52 to 4.72
     - 1,712, 12
     - not run
     - not run
   * - r27
     - 1.48 to 4.57
     - 2,036, 13
     - power run only
     - 37.83
   * - r28
     - 1.68 to 4.97
     - 1,619, 15
     - not run
     - not run
   * - r29
     - 1.71 to 5.05
     - 2,127, 15
     - power run only
     - 33.69
   * - r31 to r33
     - 1.46 to 4.42
     - 1,810, 13
     - r33: mean 4.25 ns, skew 0.36 ns, port skew 0.22 ns, slew 122 ps
     - 33.30 (r33)

With the gates, the tree stage's range of latency to the sinks widened from
r22's 3.32 to 3.92 ns to 1.46 to 4.42 ns, the tree grew from 1,060 to 1,810
buffers and from 11 to 13 levels, and sign-off's mean latency and port skew
came out above r22's (both within the specification). Which branches set the
late end was not traced. A trunk planned from the floorplan was not tried.
