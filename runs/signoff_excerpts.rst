Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of releases 1.3, 1.2 and 1.1, with
and without the release bars. The runs write their reports under ``build/signoff/NAME``
(or the folder that ``--out`` names), and their figures to
``runs/signoff.csv``.
The times that a run prints for each check are end times counted from the
start of the run. The excerpts of release 1.0 stand in this file at commit
51565ad.

Release 1.3: A0 at 108 MHz, ``wimble_chest`` on r54
---------------------------------------------------

``make signoff-a0 SIGNOFF_FLAGS="-j 11"`` at commit 8a8ac24 ran the own checks
and then ``signoff run signoff/wimble_chest.toml -D layout=build/flow -D synthesis=build/synth --record -j 11``, 1,885 s to the last check::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  macros       11 of 11 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  crossings    6 of 6 items passed, 195 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  slack        48 of 48 items passed, 208 s
   PASS  corners      12 of 12 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 284 s
   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  clocks       10 of 10 items passed, 354 s
   PASS  sdc          20 of 20 items passed, 354 s
   PASS  power        3 of 3 items passed, 504 s
   PASS  ir           2 of 2 items passed, 573 s
   PASS  routing      5 of 5 items passed, 629 s
   PASS  rtl          7 of 7 items passed, 879 s
   PASS  lvs          11 of 11 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1885 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wimble_chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.955 ns at ss and hold +0.064 ns at ff at 9.259 ns, in the
functional mode on the path that release 1.2 names below; in the scan test
mode setup +15.223 ns (``scan_en`` to lane 3's ``decision_cross[3]``) and hold
+0.064 ns. ``power_mw`` 194.79 mW on the workload (estimate), 93,361 timed
endpoints and 6 exceptions (75,147 and 8 in release 1.2, whose shift mode held
``scan_en`` and ``test_mode`` by case analysis). Mutant survivors 23 and 93.

Release 1.3: A0 at 120 MHz, ``wimble_chest_120`` on r54
-------------------------------------------------------

``make signoff-a0-120 SIGNOFF_FLAGS="-j 12"`` at commit 7d04ac0 ran
``signoff run signoff/wimble_chest_120.toml -D layout=build/flow -D synthesis=build/synth --record -j 12``, 1,908 s to the last check::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 13 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  crossings    6 of 6 items passed, 163 s
   PASS  macros       11 of 11 items passed, 163 s
   PASS  placement    4 of 4 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        48 of 48 items passed, 222 s
   PASS  corners      12 of 12 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  clocks       10 of 10 items passed, 372 s
   PASS  sdc          20 of 20 items passed, 373 s
   PASS  constrained  19 of 19 items passed, 373 s
   PASS  power        3 of 3 items passed, 460 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  routing      5 of 5 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 825 s
   PASS  lvs          11 of 11 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wimble_chest_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.029 ns at ss and hold +0.064 ns at ff at 8.333 ns, the same
worst path, ``power_mw`` 212.24 mW (estimate). Mutant survivors 23 and 93.

Worst setup paths of release 1.2's levels
-----------------------------------------

The whole runs' excerpts below give each level's slack but not its path. The
slack groups (``--only slack``) of all four levels, run again on r54 and its
A1 as ``make flow`` and ``make a1-finish a1-synth-eco`` rebuilt them from the
sources of commit 80219d6 (``final.def`` sha256 9895ecfb and 71c42f4e, equal
to the byte to the released layouts), name the worst setup path at ss in the
functional mode. It is the same path in every level, from lane 0's delay line
of the previous sample to its validation product, and the slacks equal those
of the recorded whole runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at ss
     - Worst path
   * - ``wimble_chest_120``
     - +0.029 ns at 8.333 ns
     - ``gen_lane[0].u_lane.previous_delay[12][8]`` to ``gen_lane[0].u_lane.u_check.product_qi[23]``
   * - ``wimble_chest_120-a1``
     - +0.029 ns at 8.333 ns
     - the same
   * - ``wimble_chest``
     - +0.955 ns at 9.259 ns
     - the same
   * - ``wimble_chest-a1``
     - +0.955 ns at 9.259 ns
     - the same

A0 at 120 MHz: ``wimble_chest_120`` on r54 (release 1.2)
--------------------------------------------------------

``signoff run signoff/wimble_chest_120.toml -D layout=build/r54 -D synthesis=build/synth_r54 --record -j 14``
started at commit 947f1ce, about 1,950 s of wall time beside a CI run, over
half of it in the DRC deck::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 11 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  macros       11 of 11 items passed, 133 s
   PASS  crossings    3 of 3 items passed, 150 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 214 s
   PASS  slack        45 of 45 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  corners      12 of 12 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 389 s
   PASS  constrained  19 of 19 items passed, 390 s
   PASS  clocks       10 of 10 items passed, 396 s
   PASS  sdc          20 of 20 items passed, 415 s
   PASS  power        3 of 3 items passed, 519 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  routing      5 of 5 items passed, 617 s
   PASS  rtl          7 of 7 items passed, 924 s
   PASS  lvs          11 of 11 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1894 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wimble_chest_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.029 ns at ss and hold +0.064 ns at ff at 8.333 ns, 91,667
cells from synthesis, ``power_mw`` 212.24 mW on the workload at 8.333 ns (clock
38.77 mW, macros 60.94 mW), IR drop 1.16% on ``vccd1`` and 1.47% on
``vssd1``. The mutants check caught 29 of 30 and 19 of 20 in control logic;
its survivors are 23 (the write-exponent default of antenna 2's smoothing
unit) and 93 (the store's bank select of the previous sample), the cases that
the verification plan reasons in section Mutants and coverage.

A1 at 120 MHz: ``wimble_chest_120-a1`` on A1 built on r54 (release 1.2)
------------------------------------------------------------------------

``signoff run signoff/wimble_chest_120_a1.toml -D a0=build/r54 -D a1=build/a1_r54 --record -j 14``
started at commit 9b226fc with ``build/a1/tree`` made again from that commit
(``make a1-tree``), 2,060 s of wall time::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 9 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  macros       11 of 11 items passed, 162 s
   PASS  crossings    3 of 3 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 206 s
   PASS  slack        45 of 45 items passed, 215 s
   PASS  corners      12 of 12 items passed, 221 s
   PASS  placement    4 of 4 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  clocks       10 of 10 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  sdc          20 of 20 items passed, 347 s
   PASS  gatesim      24 of 24 items passed, 378 s
   PASS  frozen       9 of 9 items passed, 428 s
   PASS  power        3 of 3 items passed, 512 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  routing      5 of 5 items passed, 652 s
   PASS  rtl          7 of 7 items passed, 955 s
   PASS  lvs          11 of 11 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1977 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wimble_chest_120-a1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.029 ns at ss and hold +0.064 ns at ff at 8.333 ns, 91,701
cells, ``power_mw`` 212.29 mW on the workload at 8.333 ns, IR drop 1.47%. The
frozen layers and cells hold, and the equivalence and rtl checks prove A1's
routed netlist against the patched RTL. The mutants check leaves 24 and 93,
the same two cases as A0's draw. A first run of this level stopped at its rtl
check, 5,072 registers apart, because ``build/a1/tree`` still held release
1.1's RTL; the level reads that folder by its fixed path.

A0 at 108 MHz: ``wimble_chest`` on r54 (release 1.2)
----------------------------------------------------

``signoff run signoff/wimble_chest.toml -D layout=build/r54 -D synthesis=build/synth_r54 --record -j 14``
started at commit 70ca89a, 1,950 s of wall time::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 9 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  macros       11 of 11 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  crossings    3 of 3 items passed, 140 s
   PASS  placement    4 of 4 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  slack        45 of 45 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 228 s
   PASS  corners      12 of 12 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  clocks       10 of 10 items passed, 357 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  sdc          20 of 20 items passed, 374 s
   PASS  power        3 of 3 items passed, 459 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  routing      5 of 5 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 826 s
   PASS  lvs          11 of 11 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wimble_chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.955 ns at ss and hold +0.064 ns at ff at 9.259 ns, 91,667
cells, ``power_mw`` 194.79 mW on the workload at 9.259 ns (clock 34.89 mW),
within 199 mW, IR drop 1.05% on ``vccd1`` and 1.33% on ``vssd1``. The mutants
check leaves 23 and 93, as at 120 MHz.

A1 at 108 MHz: ``wimble_chest-a1`` on A1 built on r54 (release 1.2)
-------------------------------------------------------------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/r54 -D a1=build/a1_r54 --record -j 11``
started at commit 4cdade9, 2,086 s of wall time, beside the hand-off views of
r54 and A1's gate-level bench::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 10 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  macros       11 of 11 items passed, 173 s
   PASS  crossings    3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 235 s
   PASS  placement    4 of 4 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   19 of 19 items passed, 265 s
   PASS  slack        45 of 45 items passed, 281 s
   PASS  corners      12 of 12 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  gatesim      24 of 24 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 438 s
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  clocks       10 of 10 items passed, 438 s
   PASS  sdc          20 of 20 items passed, 439 s
   PASS  frozen       9 of 9 items passed, 455 s
   PASS  power        3 of 3 items passed, 536 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  routing      5 of 5 items passed, 689 s
   PASS  rtl          7 of 7 items passed, 1027 s
   PASS  lvs          11 of 11 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 2060 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wimble_chest-a1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.955 ns at ss and hold +0.064 ns at ff at 9.259 ns, 91,701
cells, ``power_mw`` 194.83 mW on the workload at 9.259 ns, within 199 mW, IR
drop 1.33%. The frozen layers and cells hold, and the equivalence and rtl checks prove A1's
routed netlist against the patched RTL. The mutants check leaves 24 and 93, as
at 120 MHz.

A0 at 108 MHz with the release bars on r54 (release 1.2)
--------------------------------------------------------

``make release SIGNOFF_FLAGS="-j 12"``
started at commit 483dc19 on the layout that ``make flow`` rebuilt from a fresh
checkout (its DEF equal to the byte to the recorded run's), and ran
``signoff run signoff/wimble_chest.toml -D layout=build/flow -D synthesis=build/synth
--release -j 12 --out build/signoff/release_a0`` first: 4,274 s to its last
check, the DRC check, which ended 2,349 s after the LVS check. Every figure equals
the recorded run's, and the record check passes its 17 items::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 19 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  crossings    3 of 3 items passed, 237 s
   PASS  macros       11 of 11 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  slack        45 of 45 items passed, 330 s
   PASS  corners      12 of 12 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 360 s
   PASS  exceptions   3 of 3 items passed, 634 s
   PASS  constrained  19 of 19 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  clocks       10 of 10 items passed, 636 s
   PASS  sdc          20 of 20 items passed, 637 s
   PASS  power        3 of 3 items passed, 824 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  routing      5 of 5 items passed, 1292 s
   PASS  rtl          7 of 7 items passed, 1363 s
   PASS  lvs          11 of 11 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 4274 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=91667 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1877e+06 wire_length_um=5.0338e+06 power_mw=194.79 period_ns=9.259 setup_slack_ns=0.95474 hold_slack_ns=0.06419 timed_endpoints=75147 exceptions=8 excepted_endpoints=1152 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.955 ns at ss and hold +0.064 ns at ff at 9.259 ns, 91,667
cells, ``power_mw`` 194.79 mW on the workload at 9.259 ns (estimate), within 199
mW.

A1 at 108 MHz with the release bars on A1 built on r54 (release 1.2)
--------------------------------------------------------------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/flow -D a1=build/a1 --release -j 12 --out build/signoff/release_a1``
the second run of the same ``make release`` at commit 483dc19, on the A1 that
``make a1-finish a1-synth-eco`` rebuilt from the fresh checkout (its DEF equal to
the byte to the recorded run's): 4,582 s to its last check, the DRC check.
Every figure equals the recorded run's, and the record check passes its 17
items::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 26 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  structure    6 of 6 items passed, 161 s
   PASS  macros       11 of 11 items passed, 299 s
   PASS  antenna      1 of 1 items passed, 301 s
   PASS  crossings    3 of 3 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 435 s
   PASS  electrical   19 of 19 items passed, 436 s
   PASS  slack        45 of 45 items passed, 453 s
   PASS  corners      12 of 12 items passed, 470 s
   PASS  placement    4 of 4 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 643 s
   PASS  exceptions   3 of 3 items passed, 738 s
   PASS  constrained  19 of 19 items passed, 739 s
   PASS  clocks       10 of 10 items passed, 742 s
   PASS  sdc          20 of 20 items passed, 742 s
   PASS  frozen       9 of 9 items passed, 870 s
   PASS  power        3 of 3 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  routing      5 of 5 items passed, 1343 s
   PASS  rtl          7 of 7 items passed, 1767 s
   PASS  lvs          11 of 11 items passed, 2220 s
   PASS  drc          3 of 3 items passed, 4582 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=91701 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1877e+06 wire_length_um=5.0384e+06 power_mw=194.83 period_ns=9.259 setup_slack_ns=0.95474 hold_slack_ns=0.064189 timed_endpoints=75173 exceptions=8 excepted_endpoints=1154 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest-a1: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup +0.955 ns at ss and hold +0.064 ns at ff at 9.259 ns, 91,701
cells, ``power_mw`` 194.83 mW on the workload at 9.259 ns (estimate), within 199
mW. The frozen layers and cells hold.

A0 at 120 MHz with the release bars on r54 (release 1.2)
--------------------------------------------------------

``signoff run signoff/wimble_chest_120.toml -D layout=build/flow -D synthesis=build/synth --release -j 12 --out build/signoff/release_a0_120``
the third run of the same ``make release`` at commit 483dc19, on the layout of
the first: 4,464 s to its last check, the DRC check. Every figure equals the
recorded run's, and the record check passes its 17 items::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  structure    6 of 6 items passed, 126 s
   PASS  macros       11 of 11 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 232 s
   PASS  crossings    3 of 3 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        45 of 45 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  corners      12 of 12 items passed, 414 s
   PASS  placement    4 of 4 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  exceptions   3 of 3 items passed, 701 s
   PASS  constrained  19 of 19 items passed, 703 s
   PASS  clocks       10 of 10 items passed, 703 s
   PASS  sdc          20 of 20 items passed, 704 s
   PASS  power        3 of 3 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  routing      5 of 5 items passed, 1308 s
   PASS  rtl          7 of 7 items passed, 1413 s
   PASS  lvs          11 of 11 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 4464 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=91667 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1877e+06 wire_length_um=5.0338e+06 power_mw=212.24 period_ns=8.333 setup_slack_ns=0.028739 hold_slack_ns=0.06419 timed_endpoints=75147 exceptions=8 excepted_endpoints=1152 max_delays_ns=48.333
   SIGNOFF PASS wimble_chest_120: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.029 ns at ss and hold +0.064 ns at ff at 8.333 ns, 91,667
cells, ``power_mw`` 212.24 mW on the workload at 8.333 ns (estimate), within 217
mW.

A1 at 120 MHz with the release bars on A1 built on r54 (release 1.2)
--------------------------------------------------------------------

``signoff run signoff/wimble_chest_120_a1.toml -D a0=build/flow -D a1=build/a1 --release -j 12 --out build/signoff/release_a1_120``
the last run of the same ``make release`` at commit 483dc19, on the A1 of the
second: 4,802 s to its last check, the DRC check. Every figure equals the
recorded run's, and the record check passes its 17 items. ``make release``
ended with status 0::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 22 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  structure    6 of 6 items passed, 151 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  antenna      1 of 1 items passed, 332 s
   PASS  crossings    3 of 3 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 435 s
   PASS  electrical   19 of 19 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  slack        45 of 45 items passed, 451 s
   PASS  corners      12 of 12 items passed, 471 s
   PASS  placement    4 of 4 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  exceptions   3 of 3 items passed, 760 s
   PASS  constrained  19 of 19 items passed, 761 s
   PASS  clocks       10 of 10 items passed, 763 s
   PASS  sdc          20 of 20 items passed, 765 s
   PASS  frozen       9 of 9 items passed, 916 s
   PASS  power        3 of 3 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  routing      5 of 5 items passed, 1446 s
   PASS  rtl          7 of 7 items passed, 1840 s
   PASS  lvs          11 of 11 items passed, 2371 s
   PASS  drc          3 of 3 items passed, 4802 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=91701 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1877e+06 wire_length_um=5.0384e+06 power_mw=212.29 period_ns=8.333 setup_slack_ns=0.028741 hold_slack_ns=0.064189 timed_endpoints=75173 exceptions=8 excepted_endpoints=1154 max_delays_ns=48.333
   SIGNOFF PASS wimble_chest_120-a1: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup +0.029 ns at ss and hold +0.064 ns at ff at 8.333 ns, 91,701
cells, ``power_mw`` 212.29 mW on the workload at 8.333 ns (estimate), within 217
mW. The frozen layers and cells hold.

A0: ``wimble_chest`` on r33
---------------------------

``signoff run signoff/wimble_chest.toml -D layout=build/flow -D synthesis=build/synth --record -j 12``
started at commit 635bb42, 4,904 s of wall time, over half of it in the DRC deck::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 24 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  structure    6 of 6 items passed, 184 s
   PASS  macros       11 of 11 items passed, 192 s
   PASS  antenna      1 of 1 items passed, 420 s
   PASS  crossings    3 of 3 items passed, 428 s
   PASS  parasitics   3 of 3 items passed, 487 s
   PASS  electrical   19 of 19 items passed, 487 s
   PASS  slack        45 of 45 items passed, 526 s
   PASS  corners      12 of 12 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 600 s
   PASS  placement    4 of 4 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 922 s
   PASS  constrained  19 of 19 items passed, 926 s
   PASS  clocks       10 of 10 items passed, 928 s
   PASS  sdc          20 of 20 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  power        3 of 3 items passed, 1367 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  routing      5 of 5 items passed, 2019 s
   PASS  rtl          7 of 7 items passed, 2072 s
   PASS  lvs          11 of 11 items passed, 2799 s
   PASS  drc          3 of 3 items passed, 4851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=83201 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1265e+06 wire_length_um=5.0354e+06 power_mw=190.56 period_ns=9.259 setup_slack_ns=0.050013 hold_slack_ns=0.091394 timed_endpoints=75121 exceptions=8 excepted_endpoints=1144 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ``ss_100C_1v60`` in the functional mode is the clock
gating check of antenna 3's delay-line gate, whose enable comes from the
scheduler's tag (``u_scheduler.tag_fields[58]`` to
``gen_antenna[3].u_smooth.u_delay_gate.u_cell``, +0.050 ns). Sign-off's clocks
check gives a mean arrival of 4.25 ns at ss, 0.36 ns of skew, 0.22 ns of port
skew and a clock slew of 122 ps.

Power by group (``power_mw`` 190.56, estimates): internal 102.47, switching
50.36, leakage 0.22; clock 33.30, sequential 63.46, combinational 35.17, macro
58.63 mW, over the workload's 181,417 ns.

A1: ``wimble_chest-a1`` on r33
------------------------------

``make signoff-a1 SIGNOFF_FLAGS="-j 12"`` started at commit bf2a415: A1's own
checks (``a1-equiv`` EQUIVALENT, ``a1-equiv-bad`` NOT-EQUIVALENT, the layout
XOR empty, ``xor-bad``, A1's bench 18 of 18), then
``signoff run signoff/wimble_chest_a1.toml -D a0=build/flow -D a1=build/a1 --record -j 12``,
2,678 s of wall time to its last check::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 16 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  structure    6 of 6 items passed, 105 s
   PASS  macros       11 of 11 items passed, 197 s
   PASS  antenna      1 of 1 items passed, 199 s
   PASS  crossings    3 of 3 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  slack        45 of 45 items passed, 268 s
   PASS  corners      12 of 12 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 296 s
   PASS  placement    4 of 4 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  exceptions   3 of 3 items passed, 435 s
   PASS  clocks       10 of 10 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 437 s
   PASS  sdc          20 of 20 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  frozen       9 of 9 items passed, 604 s
   PASS  power        3 of 3 items passed, 729 s
   PASS  ir           2 of 2 items passed, 862 s
   PASS  routing      5 of 5 items passed, 917 s
   PASS  rtl          7 of 7 items passed, 1306 s
   PASS  lvs          11 of 11 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 2678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=83263 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1265e+06 wire_length_um=5.0404e+06 power_mw=190.6 period_ns=9.259 setup_slack_ns=0.048389 hold_slack_ns=0.091394 timed_endpoints=75147 exceptions=8 excepted_endpoints=1146 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest-a1: 30 passed; not applicable: rebuilt, levels, faults, record

Its mutants check left survivors 23 (the default of the write-exponent select,
A0's 22), 93 and 100 (section Mutants and coverage of the verification plan).
The same run at commit eeb1504, with stalls and back_to_back in place of
exponent and pilots in A1's sign-off bench, gave the same figures and verdict
but left mutants 11 and 27 alive as well. Sign-off's clocks check gives a mean
arrival of 4.25 ns at ss, 0.36 ns of skew, 0.22 ns of port skew and a clock
slew of 122 ps; power by group (estimates): clock 33.30, sequential 63.47,
combinational 35.20, macro 58.63 mW.

A0 with the release bars on r33
-------------------------------

``signoff run signoff/wimble_chest.toml -D layout=build/flow -D synthesis=build/synth --release -j 8 --out build/signoff/release_a0``
started at commit 6779f49 on the layout that ``make flow`` rebuilt there (its
DEF equal to the byte to the recorded run's), 2,600 s of wall time. Every
figure equals the recorded run's, and the record check passes its 17 items::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  crossings    3 of 3 items passed, 215 s
   PASS  placement    4 of 4 items passed, 271 s
   PASS  macros       11 of 11 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  parasitics   3 of 3 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  slack        45 of 45 items passed, 374 s
   PASS  corners      12 of 12 items passed, 389 s
   PASS  exceptions   3 of 3 items passed, 537 s
   PASS  constrained  19 of 19 items passed, 538 s
   PASS  clocks       10 of 10 items passed, 539 s
   PASS  sdc          20 of 20 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  power        3 of 3 items passed, 752 s
   PASS  routing      5 of 5 items passed, 908 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  lvs          11 of 11 items passed, 1505 s
   PASS  drc          3 of 3 items passed, 2599 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=83201 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1265e+06 wire_length_um=5.0354e+06 power_mw=190.56 period_ns=9.259 setup_slack_ns=0.050013 hold_slack_ns=0.091394 timed_endpoints=75121 exceptions=8 excepted_endpoints=1144 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1 with the release bars on r33
-------------------------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/flow -D a1=build/a1 --release -j 12 --out build/signoff/release_a1``
started at commit bf2a415, 1,985 s of wall time to its last check. Every figure
equals the recorded run's, and the record check passes its 17 items::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  structure    6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 190 s
   PASS  macros       11 of 11 items passed, 201 s
   PASS  crossings    3 of 3 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   19 of 19 items passed, 244 s
   PASS  slack        45 of 45 items passed, 261 s
   PASS  corners      12 of 12 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  placement    4 of 4 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  constrained  19 of 19 items passed, 385 s
   PASS  exceptions   3 of 3 items passed, 385 s
   PASS  clocks       10 of 10 items passed, 390 s
   PASS  sdc          20 of 20 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 444 s
   PASS  frozen       9 of 9 items passed, 505 s
   PASS  power        3 of 3 items passed, 596 s
   PASS  ir           2 of 2 items passed, 675 s
   PASS  routing      5 of 5 items passed, 728 s
   PASS  rtl          7 of 7 items passed, 1067 s
   PASS  lvs          11 of 11 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=83263 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1265e+06 wire_length_um=5.0404e+06 power_mw=190.6 period_ns=9.259 setup_slack_ns=0.048389 hold_slack_ns=0.091394 timed_endpoints=75147 exceptions=8 excepted_endpoints=1146 max_delays_ns=49.259
   SIGNOFF PASS wimble_chest-a1: 31 passed; not applicable: rebuilt, levels, faults

The 120 MHz grade on r33
------------------------

``signoff run signoff/wimble_chest_120.toml -D layout=build/flow -D synthesis=build/synth -j 8 --out build/signoff/r33_120``
started at commit 730a5d8, before the grade's workload was given its period, 2,019 s of wall
time to its last check::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 18 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  macros       11 of 11 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  crossings    3 of 3 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 235 s
   FAIL  slack        43 of 45 items passed, 243 s
           fail setup/func/ss_100C_1v60: -0.87599 ns (at least 0), u_scheduler.tag_fields[58]$_DFF_P_/Q to gen_antenna[3].u_smooth.u_delay_gate.u_cell/GATE; 2622 of 36934 endpoints miss, by 865.8 ns in all
           fail output_setup/func/ss_100C_1v60: -0.47822 ns (at least 0), u_out_queue.head[14]$_DFFE_PP0P_/Q to dec_soft[4]; 10 of 58 endpoints miss, by 1.792 ns in all
   PASS  corners      12 of 12 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 433 s
   PASS  constrained  19 of 19 items passed, 434 s
   PASS  clocks       10 of 10 items passed, 435 s
   PASS  sdc          20 of 20 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 483 s
   ERROR ir           0 of 1 items passed, 534 s
           error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 9.26 ns, and the mode func signs it off at 8.333 ns; pass the bench that period in power.workload)
   FAIL  power        2 of 3 items passed, 534 s
           fail period/clk: the workload test=workload runs clk at 9.26 ns, and the mode func signs it off at 8.333 ns; pass the bench that period in power.workload
   PASS  routing      5 of 5 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  rtl          7 of 7 items passed, 975 s
   PASS  lvs          11 of 11 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 2019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wimble_chest_120: run once with --record, and commit it
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=83201 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1265e+06 wire_length_um=5.0354e+06 period_ns=8.333 setup_slack_ns=-0.87599 hold_slack_ns=0.091394 timed_endpoints=75121 exceptions=8 excepted_endpoints=1144 max_delays_ns=48.333
   SIGNOFF FAIL wimble_chest_120 (not signed off): 26 passed; failed: power, ir, slack, record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/wimble_chest_120.toml -D layout=build/flow -D synthesis=build/synth --only power,ir -j 8 --out build/signoff/r33_120_power``
with the workload at 8.333 ns, 365 s of wall time::

   PASS  power        3 of 3 items passed, 267 s
   PASS  ir           2 of 2 items passed, 365 s
   figures: power_mw=207.54
   SIGNOFF PARTIAL wimble_chest_120 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``signoff run signoff/wimble_chest_120_a1.toml -D a0=build/flow -D a1=build/a1 -j 8 --out build/signoff/r33_120_a1``
on A1 built on r33, started at commit a2ff498, whose A1 workload named the run by its
file path and was refused, 2,039 s of wall time to its last check::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 11 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  structure    6 of 6 items passed, 86 s
   ERROR power        0 of 1 items passed, 165 s
           error run: power.workload is plusargs, or one of the bench's runs: test=power_floor, test=pilot_flag, test=pilot_late, test=pilot_set_wins, test=workload, test=training, test=exponent, test=protocol, test=config, test=reset, test=pilots, test=random,seed=1
   ERROR ir           0 of 1 items passed, 165 s
           error run: power.workload is plusargs, or one of the bench's runs: test=power_floor, test=pilot_flag, test=pilot_late, test=pilot_set_wins, test=workload, test=training, test=exponent, test=protocol, test=config, test=reset, test=pilots, test=random,seed=1
   PASS  antenna      1 of 1 items passed, 166 s
   PASS  crossings    3 of 3 items passed, 211 s
   PASS  macros       11 of 11 items passed, 214 s
   PASS  placement    4 of 4 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  electrical   19 of 19 items passed, 286 s
   FAIL  slack        43 of 45 items passed, 292 s
           fail setup/func/ss_100C_1v60: -0.87761 ns (at least 0), u_scheduler.tag_fields[58]$_DFF_P_/Q to gen_antenna[3].u_smooth.u_delay_gate.u_cell/GATE; 2637 of 36947 endpoints miss, by 868.5 ns in all
           fail output_setup/func/ss_100C_1v60: -0.47818 ns (at least 0), u_out_queue.head[14]$_DFFE_PP0P_/Q to dec_soft[4]; 10 of 58 endpoints miss, by 1.799 ns in all
   PASS  corners      12 of 12 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 447 s
   PASS  exceptions   3 of 3 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 450 s
   PASS  clocks       10 of 10 items passed, 450 s
   PASS  sdc          20 of 20 items passed, 451 s
   PASS  frozen       9 of 9 items passed, 466 s
   PASS  routing      5 of 5 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  lvs          11 of 11 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 2039 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wimble_chest_120-a1: run once with --record, and commit it
   figures: bench_latency_cycles=9 bench_symbol_cycles=364 synth_cells=83263 die_area_um2=5.7586e+06 core_area_um2=5.7047e+06 cell_area_um2=1.1265e+06 wire_length_um=5.0404e+06 period_ns=8.333 setup_slack_ns=-0.87761 hold_slack_ns=0.091394 timed_endpoints=75147 exceptions=8 excepted_endpoints=1146 max_delays_ns=48.333
   SIGNOFF FAIL wimble_chest_120-a1 (not signed off): 27 passed; failed: power, ir, slack, record; not applicable: rebuilt, levels, faults

``signoff run signoff/wimble_chest_120_a1.toml -D a0=build/flow -D a1=build/a1 --only power,ir -j 8 --out build/signoff/r33_120_a1_power``
with the workload named test=workload at 8.333 ns, 322 s of wall time::

   PASS  power        3 of 3 items passed, 238 s
   PASS  ir           2 of 2 items passed, 322 s
   figures: power_mw=207.58
   SIGNOFF PARTIAL wimble_chest_120-a1 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
