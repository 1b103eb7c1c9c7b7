Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of the commit that the README names.
The runs write their reports under ``build/signoff/NAME``, and their figures
to ``runs/signoff.csv``.

A0: ``wimble_chest`` on r22
---------------------------

``signoff run signoff/wimble_chest.toml -D layout=build/r22 -D synthesis=build/synth19 --record -j 12``,
4,563 s of wall time, about an hour of it in the DRC deck::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 27 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  structure    6 of 6 items passed, 152 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  macros       11 of 11 items passed, 300 s
   PASS  crossings    3 of 3 items passed, 390 s
   PASS  antenna      1 of 1 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 497 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  electrical   19 of 19 items passed, 498 s
   PASS  slack        45 of 45 items passed, 510 s
   PASS  placement    4 of 4 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  corners      12 of 12 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  exceptions   3 of 3 items passed, 774 s
   PASS  constrained  19 of 19 items passed, 774 s
   PASS  clocks       10 of 10 items passed, 775 s
   PASS  sdc          20 of 20 items passed, 776 s
   PASS  power        3 of 3 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  routing      5 of 5 items passed, 1487 s
   PASS  rtl          7 of 7 items passed, 1535 s
   PASS  lvs          11 of 11 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 4563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=82275 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.118e+06 wire_length_um=4.904e+06 power_mw=233.81 period_ns=9.259 setup_slack_ns=0.016922 hold_slack_ns=0.078392 timed_endpoints=74969 exceptions=8 excepted_endpoints=1108 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup path at ``ss_100C_1v60`` in the functional mode::

   Startpoint: dec_ready (input port clocked by core_clk)
   Endpoint: u_out_queue.pending[1]$_DFF_PP0_
   Path Group: core_clk
   Path Type: max
        1   24.6813    0.2012    0.1555    0.1555 ^ clk (in)
                       0.1534    0.0060    4.1004 ^ gen_antenna[1].u_smooth.centre_new[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 4.6000    8.7004 v input external delay
        1   26.5914    0.1357    0.1248    8.8252 v dec_ready (in)
                       0.0822    0.0001   12.0120 v u_out_queue.pending[1]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_4)
        1   24.6813    0.2012    0.1407    9.3997 ^ clk (in)
                       0.0459    0.0001   12.9998 ^ u_out_queue.pending[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
                                -0.3000   12.6998   clock uncertainty
                                 0.0000   12.6998   clock reconvergence pessimism
                                -0.6709   12.0289   library setup time
                                           0.0169   slack (MET)
Worst hold path at ``ff_n40C_1v95`` in the functional mode::

   Startpoint: gen_antenna[2].u_smooth.raw_pipe[18][21]$_DFF_P_
   Endpoint: gen_antenna[2].u_smooth.update_raw[21]$_DFF_P_
   Path Group: core_clk
   Path Type: min
        1   22.7942    0.0874    0.0576    0.0576 ^ clk (in)
                       0.0727    0.0017    1.3318 ^ gen_antenna[2].u_smooth.raw_pipe[18][21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    7.1903    0.0583    0.2075    1.5393 ^ gen_antenna[2].u_smooth.raw_pipe[18][21]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0583    0.0001    1.5394 ^ gen_antenna[2].u_smooth.update_raw[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
        1   22.7942    0.0874    0.0637    0.0637 ^ clk (in)
                       0.0608    0.0010    1.4887 ^ gen_antenna[2].u_smooth.update_raw[21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.5387   clock uncertainty
                                -0.0362    1.5025   clock reconvergence pessimism
                                -0.0414    1.4610   library hold time
                                           0.0784   slack (MET)

Other figures of the run: clock latency 3.91 ns at ss (mean arrival), skew
0.37 ns, port-register skew 0.19 ns, clock slew 128 ps at the typical corner,
static IR drop 1.59% on the worst rail (28.7 mV), 0 DRC markers, 0 router
violations. Power and IR rest on the SRAMs' typical views and are estimates.

A0 release: ``wimble_chest`` on r22
------------------------------------

``signoff run signoff/wimble_chest.toml -D layout=build/r22 -D synthesis=build/synth19 --release -j 8``,
at commit 0c6dc73 (sign-off files and A0's inputs as at 1bed805), about 4,630 s of
wall time. The release bars leave no item open, and the record check compares
the figures with those that the run above recorded::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 24 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  structure    6 of 6 items passed, 125 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  crossings    3 of 3 items passed, 314 s
   PASS  antenna      1 of 1 items passed, 317 s
   PASS  placement    4 of 4 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  macros       11 of 11 items passed, 453 s
   PASS  slack        45 of 45 items passed, 464 s
   PASS  corners      12 of 12 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 790 s
   PASS  constrained  19 of 19 items passed, 794 s
   PASS  clocks       10 of 10 items passed, 794 s
   PASS  sdc          20 of 20 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 996 s
   PASS  power        3 of 3 items passed, 1204 s
   PASS  routing      5 of 5 items passed, 1500 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1528 s
   PASS  rtl          7 of 7 items passed, 1745 s
   PASS  lvs          11 of 11 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 4592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=82275 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.118e+06 wire_length_um=4.904e+06 power_mw=233.81 period_ns=9.259 setup_slack_ns=0.016922 hold_slack_ns=0.078392 timed_endpoints=74969 exceptions=8 excepted_endpoints=1108 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1: ``wimble_chest-a1`` on r22
-------------------------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/r22 -D a1=build/a1 --record -j 12``,
at commit 120fb26, about 5,140 s of wall time (a continuous-integration dry run
shared the machine during the DRC deck)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  structure    6 of 6 items passed, 166 s
   PASS  macros       11 of 11 items passed, 287 s
   PASS  antenna      1 of 1 items passed, 361 s
   PASS  parasitics   3 of 3 items passed, 384 s
   PASS  electrical   19 of 19 items passed, 385 s
   PASS  crossings    3 of 3 items passed, 392 s
   PASS  slack        45 of 45 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  corners      12 of 12 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  placement    4 of 4 items passed, 549 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  clocks       10 of 10 items passed, 680 s
   PASS  constrained  19 of 19 items passed, 681 s
   PASS  sdc          20 of 20 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  frozen       9 of 9 items passed, 880 s
   PASS  power        3 of 3 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1245 s
   PASS  routing      5 of 5 items passed, 1380 s
   PASS  rtl          7 of 7 items passed, 1758 s
   PASS  lvs          11 of 11 items passed, 2240 s
   PASS  drc          3 of 3 items passed, 5134 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=82335 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.118e+06 wire_length_um=4.9089e+06 power_mw=233.85 period_ns=9.259 setup_slack_ns=0.016611 hold_slack_ns=0.078389 timed_endpoints=74995 exceptions=8 excepted_endpoints=1110 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest-a1: 30 passed; not applicable: rebuilt, levels, faults, record

A1's synthesized netlist in this run is A0's with the ECO carried over
(``make a1-synth-eco``); the times above are those at which each check ended,
counted from the start of the run. An earlier whole run at commit b64f25b
compared the routed netlist with a synthesis of the patched RTL instead:
there 46 registers of lane 0's multipliers stayed undecided (the check ended
2,520 s into the run), which failed it, while the other 29 checks passed. Setup +0.017 ns at ss and hold +0.078 ns at ff are
A0's within a picosecond.

A1 release: ``wimble_chest-a1`` on r22
---------------------------------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/r22 -D a1=build/a1 --release -j 12``,
at commit be56f0e, about 4,920 s of wall time. The release bars leave no item
open, and the record check compares the figures with those that the run above
recorded::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 31 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  structure    6 of 6 items passed, 206 s
   PASS  macros       11 of 11 items passed, 380 s
   PASS  antenna      1 of 1 items passed, 452 s
   PASS  crossings    3 of 3 items passed, 479 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   19 of 19 items passed, 503 s
   PASS  slack        45 of 45 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  corners      12 of 12 items passed, 552 s
   PASS  equiv        6 of 6 items passed, 631 s
   PASS  placement    4 of 4 items passed, 642 s
   PASS  exceptions   3 of 3 items passed, 767 s
   PASS  clocks       10 of 10 items passed, 769 s
   PASS  constrained  19 of 19 items passed, 769 s
   PASS  sdc          20 of 20 items passed, 772 s
   PASS  gatesim      24 of 24 items passed, 869 s
   PASS  frozen       9 of 9 items passed, 1018 s
   PASS  power        3 of 3 items passed, 1195 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  routing      5 of 5 items passed, 1519 s
   PASS  rtl          7 of 7 items passed, 1829 s
   PASS  lvs          11 of 11 items passed, 2323 s
   PASS  drc          3 of 3 items passed, 4861 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=82335 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.118e+06 wire_length_um=4.9089e+06 power_mw=233.85 period_ns=9.259 setup_slack_ns=0.016611 hold_slack_ns=0.078389 timed_endpoints=74995 exceptions=8 excepted_endpoints=1110 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest-a1: 31 passed; not applicable: rebuilt, levels, faults
