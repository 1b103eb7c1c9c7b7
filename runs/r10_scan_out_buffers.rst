r10: the committed flow rebuilt, with the scan_out buffers removed
==================================================================

The whole sign-off run on r09 (``build/signoff/final``) found a fault that the
restricted runs could not see::

   FAIL  structure    5 of 6 items passed
     fail drivers: 16 nets with drivers that can fight not listed under
     [[allow]] what = "drivers": scan_out[0], scan_out[10], ...

Synthesis ties each ``scan_out`` bit low through a buffer. Stitching moves the
port to the end of its chain, but the buffer kept driving a net that still
carried the port's name, and a netlist written from the DEF merges the two
into one net with two drivers. Stitching now removes that buffer, its net and
any net left without pins.

r10 is the layout that ``make flow`` builds from the committed files: the r09
flow without sign-off's parasitics in the ECO stage, the netlist synthesized
again with ``and2_0`` out of use (82,288 cells), and the stitching fix. The
restricted sign-off run ``build/signoff/r10`` covered structure, slack,
electrical, clocks, antenna and routing::

   PASS  structure    6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       10 of 10 items passed
   OPEN  antenna      0 of 1 items passed
     fail nets: 11 nets break an antenna rule: ... gen_antenna[2].u_store.u_bank_a.u_macro/din0[4]
     (ratio 4702.27, at most 400.00) and 8 more

Electrical passes too; its only fail was the r02 row in ``signoff/pending``,
which is now removed.

.. list-table:: r09 and r10 at sign-off
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - setup at ss_100C_1v60
     - +0.068 ns
     - +0.061 ns
   * - hold at ff_n40C_1v95
     - +0.119 ns
     - +0.114 ns
   * - clock latency at ss, skew
     - 5.06 to 5.35 ns, 0.29 ns
     - 4.16 ns mean, 0.43 ns
   * - port-register skew
     - n/a
     - 0.185 ns
   * - structure
     - 16 nets with two drivers
     - pass
   * - antenna nets over their ratio
     - 7
     - 11
   * - spares
     - 2.35%
     - 2.35%, every point within 100 um of each kind

The antenna misses are side-area ratios on met4. The layout tool's own check
passes every one of them after each routing pass, so its repair never acts on
them, while sign-off's check reads them as faults. The next step is an antenna
stage that runs the open tool's check and repair between detailed routes.
DRC and LVS were not run on r10; they ran on r09 in its whole run.
