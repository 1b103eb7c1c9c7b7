l2-r05: the derivative's first whole sign-off run
=================================================

``make signoff-l2 SIGNOFF_FLAGS="-j 12"`` ran from a fresh clone of commit
a4cfe84 with an empty build folder. It rebuilt l2-r05 (``final.def`` sha256
3a0e29de, equal to the byte to the working build), passed the own checks of
the layout (floorplan and its bad case, spares, scan flush, equivalence and
its bad case), and then ran the whole sign-off run of ``wimble_chest_l2``,
which ended in SIGNOFF FAIL after 2,790 s, so make stopped before A1. The
clone stood outside the project's usual place, so the lock check had no
locked files to compare (N/A); in the working checkout ``signoff lock``
passes::

   PASS  slack        45 of 45 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  power        3 of 3 items passed, 660 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  rtl          7 of 7 items passed, 1103 s
   PASS  lvs          11 of 11 items passed, 1641 s
   FAIL  drc          3 of 4 items passed, 2790 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1560.43, 150.88) in wimble_chest, (1560.43, 150.71) in wimble_chest
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 230.81 (at most 199)
   figures: bench_latency_cycles=10 bench_symbol_cycles=727 synth_cells=64299 die_area_um2=5.479e+06 power_mw=230.81 period_ns=9.259 setup_slack_ns=0.078842 hold_slack_ns=0.068641
   SIGNOFF FAIL wimble_chest_l2 (not signed off): 26 passed; failed: drc, goals

Every other check passed: setup +0.079 ns at ss, hold +0.069 ns at ff, IR
drop 1.78% on ``vccd1`` and 1.63% on ``vssd1``, LVS, antennas, equivalence and
the RTL proof, gate-level simulation, and the mutants (28 of 30 and 19 of 20,
survivors 5, 22 and 93; survivor 5 is caught by the two-lane reset case that
commit c679f85 added after this run's commit). The figures that the run wrote
to ``runs/signoff.csv`` are not kept, because the run failed.

The DRC fault
-------------

Two mcon vias overlap into one 0.30 um shape at (1560.28 to 1560.58,
150.71 to 150.88). One is the router's access via (``L1M1_PR`` at 1560.365,
150.790) of the reset net ``net6582`` to the ``SET_B`` pin of
``u_scheduler.gen_channel[6].channel_shift[1]`` (``sdfstp_1``, turned R180),
half a track off the grid, beside an mcon of the cell. The router's own check
passed it. The fix is still to be made.

Power
-----

The workload is the derivative's, with 864-cycle periods (``l2/workload``), so
the block is busy in 728 of every 864 cycles against 364 for the four-lane
part on its workload. Sign-off's power run by unit (``scripts/power_units.py``
on its ``instances.tsv``, typical corner, estimates):

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM (mW)
     - Flops (mW)
     - Clock gates (mW)
     - Clock buffers (mW)
     - Other (mW)
     - Total (mW)
   * - smoothing units
     - 18.7
     - 33.1
     - 0.5
     - 
     - 0.0
     - 52.3
   * - stores
     - 18.9
     - 2.4
     - 0.1
     - 
     - 0.0
     - 21.4
   * - lanes
     - 
     - 16.3
     - 0.0
     - 
     - 0.0
     - 16.4
   * - combine, queue, scheduler, validate
     - 3.2
     - 12.5
     - 0.1
     - 
     - 0.0
     - 15.8
   * - rest (logic, tree, repair, spares)
     - 
     - 3.2
     - 
     - 38.6
     - 45.7
     - 87.5
   * - all, with the locked 37.5 mW of the macros
     - 40.8 + 37.5
     - 67.5
     - 0.7
     - 38.6
     - 45.7
     - 230.8

At two lanes every SRAM port is accessed every other cycle, and the closing
edge after each access keeps its clock running through a symbol, so the port
gates save only the idle 136 cycles of each period. The SRAMs' Liberty power,
40.8 mW, is about twice r33's 21.1 mW on the four-lane workload at 108 MHz
(release 1.1's macro group of 58.63 mW less the locked 37.5 mW); r54's group
at 108 MHz was not run again for this table. The 199 mW goal is missed
by 31.8 mW; no attempt to reduce it has been made yet.

A1 on l2-r05
------------

``make signoff-l2`` stops at the first failing run, so A1's own checks and
whole run were then made in the same clone with ``make LANES=2 signoff-a1
SIGNOFF_FLAGS="-j 12"``. Its A1 layout, equivalence and XOR targets had been
built there by a separate ``make LANES=2 a1-cases a1-synth a1-finish
a1-synth-eco a1-equiv a1-equiv-bad xor xor-bad`` while A0's run went on, and
were up to date. A1's gate-level bench passed 4 of 4 runs (stalls and
back_to_back on A1's synthesized and routed netlists) and rejected the bad
netlist in 2 of 2. The recipe of that commit ran the four-lane A1 RTL bench
(18 of 18); the two-lane one (``scripts/a1_bench.sh --lanes 2``, 18 of 18 in
the working checkout) is what the recipe runs since the following commit. The
whole run of ``wimble_chest_l2-a1`` ended in SIGNOFF FAIL after 3,169 s on
the same two items as A0's::

   PASS  frozen       9 of 9 items passed, 719 s
   PASS  rtl          7 of 7 items passed, 1501 s
   PASS  lvs          11 of 11 items passed, 1996 s
   FAIL  drc          3 of 4 items passed, 3169 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1560.43, 150.88) in wimble_chest, (1560.43, 150.71) in wimble_chest
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 230.87 (at most 199)
   figures: bench_latency_cycles=10 bench_symbol_cycles=727 synth_cells=64362 die_area_um2=5.479e+06 power_mw=230.87 period_ns=9.259 setup_slack_ns=0.078345 hold_slack_ns=0.010315
   SIGNOFF FAIL wimble_chest_l2-a1 (not signed off): 27 passed; failed: drc, goals

The DRC fault is A0's, which A1 keeps. Every other check passed: the frozen
layers and cells, equivalence and the RTL proof against the patched RTL at two
lanes, setup +0.078 ns and hold +0.010 ns, IR drop 1.78% and 1.63%, and the
mutants with survivors 23 and 93. Its figures are not kept in
``runs/signoff.csv`` either.
