r24: the ECO's timing against sign-off's
=========================================

The ECO stage repairs the routed layout on its own timing, and on r22's finished
layout that timing read about 0.1 ns worse than sign-off at ss_100C_1v60. Its
worst path was the reset recovery from ``u_reset_sync`` into antenna 3's
``writing_pipe``, at -0.077 ns where sign-off reads +0.024 ns, and its worst
setup path, ``dec_ready`` to ``u_out_queue.pending[1]``, was at -0.048 ns against
+0.017 ns. So each round set out to repair paths that sign-off passes. We rebuilt r22
with ``make flow`` from 51565ad (sign-off's restricted slack run on it,
``build/timing_gap/signoff``, gave the same figures as r22d) and timed its
``eco2.odb`` in the router in several ways in ``build/timing_gap``.

Cause
-----

Two things differ, and neither is in the constraints or the SRAM views. First,
the extraction. The router's own extraction, with the same calibre rules, gives
7.8% more capacitance than sign-off's (about 0.21 fF more on each pin) and 4.7%
less resistance, but 6 to 10% less capacitance on the clock trunks. Its clock
tree therefore arrives earlier (mean 3.80 ns at ss against 3.91 ns, 1.39 against
1.45 ns at ff), while the 23 buffers of the reset tree on the recovery path
drive heavier loads. Second, the port budgets. They count from the register
nearest the mean clock arrival, which the SDC picks as it is read, and the ECO
read the SDC before the parasitics. It then picked
``gen_antenna[2].u_smooth.u_estimate.read_data1[21]``, 0.10 ns after the mean at
ss (0.14 ns on sign-off's parasitics), and every input path read that much
worse. Sign-off reads its parasitics first.

With sign-off's parasitics read ahead of the layout constraints, both corners in
one session, and the run-time SRAM views, the router's slack is within 2 ps of
sign-off's on each of the worst 300 setup and hold endpoints. Timing with sign-
off's functional constraints, the kit's SRAM Liberty and one corner a session
moved no endpoint of the worst 300 by more than 2 ps. The SRAM views changed no
slack at all, and the layout constraints differ only at the accept register (the
1.2 ns respin reserve) and on 254 endpoints with 0.47 ns or more to spare.

.. list-table:: Mean parts of the slack difference, ECO stage minus sign-off (ns, rounded)
   :header-rows: 1

   * - Part
     - 20 worst setup endpoints (all from ``dec_ready``)
     - 5 worst recovery endpoints
     - 8 worst hold endpoints at ff
   * - port budget reference, SDC read ahead of the parasitics
     - -0.106
     - 0
     - 0
   * - extraction, launch clock or budget reference
     - +0.115
     - +0.140
     - -0.037
   * - extraction, capture clock and CRPR
     - -0.087
     - -0.127
     - +0.050
   * - extraction, data wires
     - +0.018
     - +0.025
     - 0.000
   * - extraction, cells on the same arcs
     - +0.003
     - -0.137
     - +0.004
   * - extraction, setup, recovery or hold time
     - +0.004
     - -0.001
     - -0.001
   * - constraints, SRAM Liberty, one corner a session
     - +0.002
     - -0.001
     - 0.000
   * - total
     - -0.053
     - -0.100
     - +0.014

Extraction settings of the router that we tried (the kit's cut resistances,
``-context_depth`` 1 and 10, ``-cc_model 3``, older engines) left either the port
paths or the recovery 0.05 ns or more apart from sign-off.

Fix
---

The extraction stage and each ECO round now write their layout as DEF and
extract it in OpenROAD (``flow/parasitics.tcl``, one corner a session), with the
cut resistances of the kit's nominal technology LEF. The SPEF files of
``eco2.odb`` came out the same as sign-off's, byte for byte apart from the date.
The ECO reads the parasitics, then the layout constraints, then the parasitics
again. ``flow/extract.tcl`` and ``flow/eco.tcl`` change, and the Makefile counts
``flow/parasitics.tcl`` among the inputs of the extraction and ECO stages. An
extraction whose DEF or LEF is missing stops the stage (seen with the SRAM views
taken away).

The changed ECO stage ran as a third round on r22's finished layout in
``build/timing_gap/fix``, beside the stage as it was in ``build/timing_gap/old``::

   old:      0 |  ... |   -0.077 |  -2.3 |  37 | gen_antenna\[3\].u_smooth.writing_pipe\[3\]$_DFF_PP0_/RESET_B
   changed:  0 |  ... |    0.018 |  -0.3 |  19 | u_out_queue.pending\[1\]$_DFF_PP0_/D

.. list-table:: Timing of r22's finished layout (ns)
   :header-rows: 1

   * - Timing
     - Setup at ss
     - Recovery at ss
     - Hold at ff
     - 20 worst setup against sign-off
     - Setup endpoints against sign-off, 1st percentile
   * - ECO stage as it was
     - -0.048
     - -0.077
     - +0.092
     - -0.053 (-0.086 to -0.030)
     - -0.229
   * - ECO stage changed
     - +0.018
     - +0.023
     - +0.079
     - +0.002 (+0.001 to +0.002)
     - -0.003
   * - sign-off (``build/timing_gap/signoff``)
     - +0.017
     - +0.024
     - +0.078
     -
     -

Sign-off's run::

   PASS  slack        45 of 45 items passed, 369 s
   figures: period_ns=9.259 setup_slack_ns=0.016922 hold_slack_ns=0.078392

Each extraction now takes about 1.5 minutes a corner on one thread, against
about 10 s in the router, so the extraction stage and each ECO round take some
3 minutes longer.

Not checked
-----------

The changed stages were not run in ``build/flow``, so no layout built by the
changed flow has been signed off. The third ECO round above repaired no setup
endpoint but added 7 hold buffers, 16 resized cells and a load buffer on the
stage's own margins, and its result was not signed off. Shift mode was not
compared path by path. Output-port hold reads 0.45 ns in the router's
session against 0.53 ns in sign-off's on the same parasitics, where the two
pick different reference registers at ff; that is far from the margin and was
not followed up. The A1 ECO (``flow/a1_eco.tcl``), the hand-off views and the
routing stage's repairs on estimated wires still use the router's own
extraction. SRAM paths are estimates, as their views are typical only. The
work tree has since taken r23's SRAM output diffusion, which this layout was
built without.
