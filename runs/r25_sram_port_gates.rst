r25: SRAM port clock gates
==========================

Sign-off's power run on r22 (``--only power``, rebuilt from 51565ad) gives
233.81 mW on the workload. The 13 macros' Liberty share is 52.1 mW, and it is
all clock edges: the views charge 13.8 units on every rise and fall of
``clk0`` and ``clk1`` whatever ``csb`` says, 2.98 mW for each of the 18 clock
pins in use. We put a clock gate in front of each port in the wrappers,
enabled by the port's select, and built r25 with r22's flow.

.. list-table:: Power on the workload (sign-off's groups, estimates)
   :header-rows: 1

   * - Group
     - r22 (mW)
     - r25 (mW)
   * - macro (Liberty and the locked 37.5)
     - 89.65
     - 58.54
   * - sequential
     - 73.97
     - 74.02
   * - clock
     - 35.53
     - 38.85
   * - combinational
     - 34.66
     - 34.59
   * - total
     - 233.81
     - 206.00

The ports are accessed in about 40% of the cycles. The tree grew from 1,060
to 1,523 buffers (12 levels), which took 3.3 mW back. The layout tool's own
timing ended at -0.05 ns after the ECO, as r22's did at -0.08 ns.

The design review then found that a port clock stopping right after a
selected edge leaves the word line on (row 28), so the gates got a closing
edge and reset runs them. That version is in r28 and later; r25 itself was
not signed off.
