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

A1: ``wimble_chest-a1`` on r22
-------------------------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/r22 -D a1=build/a1 --record -j 12``,
about 4,700 s of wall time::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  structure    6 of 6 items passed, 229 s
   PASS  macros       11 of 11 items passed, 356 s
   PASS  antenna      1 of 1 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 457 s
   PASS  electrical   19 of 19 items passed, 460 s
   PASS  crossings    3 of 3 items passed, 490 s
   PASS  slack        45 of 45 items passed, 490 s
   PASS  corners      12 of 12 items passed, 520 s
   PASS  placement    4 of 4 items passed, 682 s
   PASS  exceptions   3 of 3 items passed, 797 s
   PASS  clocks       10 of 10 items passed, 801 s
   PASS  constrained  19 of 19 items passed, 801 s
   PASS  sdc          20 of 20 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 823 s
   PASS  frozen       9 of 9 items passed, 1094 s
   PASS  power        3 of 3 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  routing      5 of 5 items passed, 1699 s
   PASS  rtl          7 of 7 items passed, 2035 s
   ERROR equiv        5 of 6 items passed, 2520 s
   PASS  lvs          11 of 11 items passed, 2549 s
   PASS  drc          3 of 3 items passed, 4726 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

           error registers: 46 of 17287 registers' next states are undecided: gen_lane[0].u_lane.u_check.product_ii[10], gen_lane[0].u_lane.u_check.product_ii[11], gen_lane[0].u_lane.u_check.product_ii[12], gen_lane[0].u_la
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=81911 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.118e+06 wire_length_um=4.9089e+06 power_mw=233.85 period_ns=9.259 setup_slack_ns=0.016611 hold_slack_ns=0.078389 timed_endpoints=74995 exceptions=8 excepted_endpoints=1110 max_delays_ns=49.259
   SIGNOFF FAIL wimble_chest-a1 (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record

The only failure is the equivalence of the routed A1 netlist with A1's own
synthesis: 46 registers of lane 0's multipliers stayed undecided, which fails
the check. Synthesis of the patched RTL restructured those multipliers, while
the ECO left A0's cells there. The project's own proof of the routed A1
netlist against the patched RTL (``make a1-equiv``) is EQUIVALENT (exit 0).
A1 is therefore not signed off, and the item is listed in signoff/pending.
Setup +0.017 ns at ss and hold +0.078 ns at ff are A0's within a picosecond.
