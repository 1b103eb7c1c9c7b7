# wimble-chest

wimble-chest is the decision-directed channel tracker of a four-antenna V2X
roadside modem. It takes the FFT output of all seven 10 MHz ITS channels
(802.11p framing) on four antennas, combines each data symbol across the
antennas with the previous symbol's channel estimates, and hands six 5-bit soft
values per subcarrier to the decoder a fixed 9 cycles later. The hard decisions
are remodulated into a raw estimate per antenna, which is validated against the
previous symbol and smoothed into the estimate memory. It is one flat sky130hd
block at 108 MHz, with a 120 MHz speed grade on the same layout, 13 SRAM
macros and 91,667 cells from synthesis. A0 is the base revision, and A1 is its
metal-only respin, which adds a power floor to the accept bit and a sticky
pilot-failure bit to the status word.

![Layout of r54, release 1.2](doc/layout.png)

**Status: release 1.3 on layout r54, commit 650a5d6.** Release 1.3 keeps release 1.2's
layout r54 for A0, rebuilt equal to the byte, and makes A1 again on it. A1's
power term now holds the old estimate's antenna-summed power to a fixed floor
of 2^6 in units of the estimate, `Q >= 2^(6 + xmin)`; release 1.2 compared `Q`
with 1024, so its floor moved by 3 dB with each step of the block exponent.
Sign-off's scan test mode now times `scan_en` and `test_mode` from their ports,
and the hand-off models carry their setup and hold arcs. The whole sign-off
runs of all four levels, A0 and A1 at 9.259 ns (`wimble_chest`,
`wimble_chest-a1`) and at 8.333 ns (`wimble_chest_120`, `wimble_chest_120-a1`),
end in SIGNOFF PASS, each recorded in `runs/signoff.csv`
(`runs/r54_a1_power_floor.rst`). The starting utilization, counted with the
spares as the specification counts it, is 59.7% against 55%, and the outline
cannot grow, so the miss is listed in `signoff/pending`. The runs with the
release bars were not made for release 1.3. See [What is open](#what-is-open).

Releases 1.2 (commit f5573f7) and 1.1 (layout r33, commit 91b2522) stay
signed off and buildable from their commits; see [Releases](#releases).

**Deferred: the two-lane derivative `wimble_chest_l2`** (layout l2-r05).
Its first whole sign-off run failed on one DRC fault and on power (230.81 mW
against 199 mW on the two-lane workload), with every other check passing. A1
with release 1.3's power floor builds on it (163 spares, equivalence and XOR
pass), but no sign-off run of it was made. See
[The two-lane derivative](#the-two-lane-derivative).

## Targets and results

The figures come from the sign-off runs named in the last column, whose
whole runs are kept in `runs/signoff.csv` with short excerpts in
`runs/signoff_excerpts.rst` (those of release 1.0 in that file at commit
51565ad, and release 1.0's columns in this table at commit 7eb3c92):

- 1.1: A0 on r33 recorded at commit 635bb42 and released at 6779f49;
  A1 on r33 recorded at bf2a415 and released at bf2a415. Their rows are kept
  as `wimble_chest-release-1.1` and `wimble_chest-a1-release-1.1`.
- 1.3: A0 at 108 MHz (`wimble_chest`) recorded at commit 71f5c18 and at 120 MHz (`wimble_chest_120`) at 71f5c18, A1 at 108 MHz (`wimble_chest-a1`) and at 120 MHz (`wimble_chest_120-a1`) at 650a5d6, all on the layouts that `make flow` and `make a1-finish` built from the sources of commit 7d04ac0 (`final.def` sha256 9895ecfb for A0 and 5b63865f for A1, which the CI dry run of that commit rebuilt equal to the byte).
- 1.2: A0 at 120 MHz (`wimble_chest_120`) on r54 recorded at commit c10764e, A1 at 120 MHz (`wimble_chest_120-a1`) at 70ca89a, A0 at 108 MHz (`wimble_chest`) at 62f6bbc and A1 at 108 MHz (`wimble_chest-a1`) at bc7ec50, all from whole runs started after 947f1ce, whose CI dry run rebuilt r54 and its A1 to the byte (`runs/r54_release_1_2.rst`). Their rows are kept as `wimble_chest-release-1.2`, `wimble_chest-a1-release-1.2`, `wimble_chest_120-release-1.2` and `wimble_chest_120-a1-release-1.2`; this table gave their figures at commit f5573f7.

Figures at the slow corner that touch the SRAMs, and the power and IR figures,
are estimates, because the macros have typical timing and power views only.

| Target | Specification | 1.1: A0 (r33) | 1.1: A1 | 1.3 at 108 MHz: A0 (r54) | 1.3 at 108 MHz: A1 | 1.3 at 120 MHz: A0 (r54) | 1.3 at 120 MHz: A1 | Run |
|---|---|---|---|---|---|---|---|---|
| Clock | 108 MHz (9.259 ns), and 8.333 ns for the grade, at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns setup uncertainty | setup +0.050 ns | setup +0.048 ns | setup +0.955 ns | setup +0.955 ns | setup +0.029 ns | setup +0.029 ns | sign-off runs |
| Hold | met at ff, 0.05 ns uncertainty | +0.091 ns | +0.091 ns | +0.064 ns | +0.064 ns | +0.064 ns | +0.064 ns | sign-off runs |
| Scan test mode | 25 MHz; 1.3 times `scan_en` and `test_mode` from their ports, 1.1 held them by case analysis | setup +17.44 ns, hold +0.091 ns | setup +17.44 ns, hold +0.091 ns | setup +15.22 ns (`scan_en`), hold +0.064 ns | setup +15.22 ns (`scan_en`), hold +0.064 ns | setup +15.22 ns (`scan_en`), hold +0.064 ns | setup +15.22 ns (`scan_en`), hold +0.064 ns | sign-off runs |
| Latency | at most 10 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | bench, workload |
| Throughput | 364 beats per 864-cycle symbol period | 364 cycles | 364 cycles | 364 cycles | 364 cycles | 364 cycles | 364 cycles | bench, workload |
| Die area | at most 5,770,000 um2, about 2:1 | 3387.44 x 1700.00 um (1.99:1) | the same | the same | the same | the same | the same | sign-off goals |
| Utilization | 55% at the start of placement, including spares | 54.6% | unchanged | 59.7% with the spares (57.1% without), listed miss | unchanged | the same | unchanged | `make check-floorplan` (55% +- 3 points) |
| Size | about 84,000 cells | 83,201 | 83,263 | 91,667 | 91,760 | 91,667 | 91,760 | sign-off runs |
| Port-register skew | within 2% of the period or 300 ps of the mean arrival (500 ps with macros) | 0.22 ns | 0.22 ns | 0.32 ns; scan test mode 0.80 ns (within 1.2 ns) | the same | the same | the same | sign-off runs |
| Clock tree at ss | none | mean 4.25 ns, skew 0.36 ns, slew 122 ps | the same | mean 4.72 ns, skew 0.96 ns, slew 128 ps | the same | the same | the same | sign-off runs |
| Static IR drop | 3% per rail | 1.28% | 1.28% | 1.33% | 1.33% | 1.47% | 1.47% | sign-off runs, workload at the grade's period |
| Power | 199 mW at 108 MHz and 217 mW at 120 MHz for releases 1.2 and 1.3 (none in the specification) | 190.56 mW | 190.60 mW | 194.79 mW | 194.89 mW | 212.24 mW | 212.35 mW | sign-off runs, workload at the grade's period |
| Routing layers | met1 to met4, met5 for supply only | met1 to met4, no router violation | the same | met1 to met4, no router violation | the same | the same | the same | sign-off runs |
| Antennas, DRC, LVS | clean | clean | clean | clean | clean | clean | clean | sign-off runs |
| Spare cells | at least 2% of standard-cell area, every point within 100 um of each kind | 2.50%, reach met; three respin groups | 60 spares used | 2.50%, reach met; three respin groups | 148 spares used | the same | the same | `make check-spares`; A1's ECO |
| Equivalence | routed netlist equal to the RTL | equal (own proof and sign-off) | equal to the patched RTL | equal (own proof and sign-off) | equal to the patched RTL (own proof and sign-off) | equal (own proof and sign-off) | equal to the patched RTL (own proof and sign-off) | `make equiv`, `make a1-equiv`, sign-off runs |
| Metal-only respin | A1 changes only mcon, met1 to met4 and via1 to via3 |  | XOR empty on the other layers |  | XOR empty on the other layers |  | the same | `make xor` |
| A1 bench | the verification plan's A1 cases, every A0 stimulus on the A1 model |  | 18 of 18, 12 runs in sign-off's A1 bench |  | 19 of 19 (`scripts/a1_bench.sh` in CI), 12 runs in sign-off's A1 bench; stalls, back_to_back and training pass on A1's synthesized and routed netlists (`make a1-gate-bench`) |  | the same | `scripts/a1_bench.sh`, `make a1-gate-bench`, sign-off runs |
| Verdict | SIGNOFF PASS | 29 checks; 30 with the release bars | 30 checks; 31 with the release bars | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | sign-off runs |

A1's synthesized netlist for sign-off is A0's, with the fan-in cones of the 15
registers that the respin changes taken from a synthesis of the patched RTL
(`scripts/a1_synth.py`); the ECO implements those cones with spares on A0's
routed database.

## Power

Release 1.1 gates the clocks that the power report showed running for
nothing. Sign-off's power run of r22 (233.81 mW) charged the 13 SRAMs
52.1 mW of Liberty power on every clock edge of their 18 ports in use,
whether or not the port was selected, and charged the smoothing units'
delay lines, which move only on writing beats, every cycle. The changes, each
named with its reason in its commit and run record:

- a clock gate in front of each SRAM port, enabled by the port's select, with
  a closing edge after each access so that no port clock stops with the
  macro's chip select latched on (r25, r28; design review rows 28 to 39);
- one clock gate for each smoothing unit's delay lines, enabled while a
  writing beat is in them (r26, r31);
- clkbuf_8 in place of clkbuf_16 at the clock tree's leaves (r29);
- the ECO keeps the reset network as routed, and keeps the slew margin on
  loads in both rounds (r32, r33).

Gates on every stage of the lanes (r27) took power down to 184.22 mW but
grew the tree to 2,036 buffers, overflowed the placement's global route by
12,070 tracks and missed timing by 1.04 ns after the ECO; they were dropped.
A clock trunk planned from the floorplan was not tried. `runs/power_1_1.rst`
gives the table by group, by unit and cell kind, and the clock tree of each run.

| Group (sign-off, estimates) | 1.0: A0 r22 (mW) | 1.1: A0 r33 (mW) |
|---|---|---|
| macro (Liberty, plus the locked 37.5 mW) | 89.65 | 58.63 |
| sequential | 73.97 | 63.46 |
| clock | 35.53 | 33.30 |
| combinational | 34.66 | 35.17 |
| total `power_mw` | 233.81 | 190.56 |

Release 1.2's layout r54, synthesized and laid out for 8.333 ns, has 91,667
cells against r33's 83,201. On the workload at 8.333 ns sign-off estimates
212.24 mW (macro 60.94, sequential 70.47, clock 38.77 and combinational
42.06 mW), within the grade's 217 mW; at 9.259 ns it estimates 194.79 mW for A0 and 194.83 mW for A1, within 199 mW. Release 1.3's A1, with the fixed power floor's 148 spares, reads 194.89 mW at 9.259 ns and 212.35 mW at 8.333 ns. Synthesis at the shorter period costs about 4 mW at 108 MHz against r33's 190.56 mW.

The SRAMs' share rests on their typical Liberty views, which charge each port
on every clock edge: with the macro group at r22's figure, r33 would read
about 222 mW. The workload is the locked one, over its whole 181,417 ns.

## The 120 MHz grade

Release 1.2 adds a 120 MHz grade on the same layout, and A1 on it, both to
sign off at 8.333 ns and at the specification's 108 MHz. The levels
`wimble_chest_120` and `wimble_chest_120-a1` include the grade's locked limits;
their constraints are `constraints/wimble_chest_func_120.sdc` for sign-off and
`constraints/wimble_chest_layout_120.sdc` for the layout, which set the period
ahead of the common constraints, and the workload runs the bench at 8.333 ns
(`+period_ns=8.333`). The 108 MHz levels keep 9.259 ns.

r33, the layout of release 1.1, missed the grade by 0.876 ns on 2,622
endpoints. What closed it, each change named with its timing report in its
commit and in `runs/r38_output_queue.rst`, `runs/r39_outer_reach.rst` and
`runs/r40_grade120_closure.rst`:

- Post-freeze RTL changes, each proven equal at its module's ports to release
  1.1's (`make prove-changes`) and reviewed (design review rows 40 to 47):
  the output queue's ring writes every arriving beat and its head follows the
  ring's fill alone, and `dec_ready` only selects between two next states of
  its pointers and counts; each smoothing unit's delay-line gate takes its
  enable from one register beside the writing pipe (`delay_busy`); the
  scheduler's input register has one gate for the samples at the west edge
  and one for the address and tag fields in the centre.
- Synthesis and layout at 8.333 ns, the outer columns reaching 80 um into
  their neighbours, and 0.15 ns of setup kept in hand at the tree and
  global-route stages.
- Delay cells ahead of late captures' clock pins: after the tree, registers
  and clock gates that capture from the FFT ports or `dec_ready` short of
  0.15 ns get up to four `clkbuf_1` cells, while what they launch keeps
  0.1 ns and registers on port paths stay within 0.40 ns of the mean arrival;
  the ECO, now three rounds, does the same for registers that its repair
  leaves within 0.3 ns.
- Reserves for A1 in the layout constraints: 0.15 ns more input delay on
  `fft_data[7]`, besides the accept register's 1.5 ns.

| Target at 8.333 ns | Release 1.2 aim | r33 (release 1.1) | r54 (release 1.2) | Run |
|---|---|---|---|---|
| Setup at ss | met | -0.876 ns, 2,622 of 36,934 endpoints | A0 +0.029 ns, A1 +0.029 ns | whole sign-off runs of `wimble_chest_120` and `wimble_chest_120-a1` |
| Hold at ff | met | +0.091 ns | A0 +0.064 ns, A1 +0.064 ns | the same runs |
| Power on the workload, IR drop | at most 217 mW, 3% | 207.54 mW, 1.41% | A0 212.24 mW, 1.47%; A1 212.29 mW, 1.47% | the same runs, workload at 8.333 ns |
| Every other check | pass | pass | pass, A0 and A1 | the same runs |
| Verdict | SIGNOFF PASS | setup missed | A0 SIGNOFF PASS, 29 checks; A1 SIGNOFF PASS, 30 checks | the same runs |

### Clock tree

The tree planned from the floorplan (integration notes, section Clock tree
planned for the 120 MHz grade) missed its aims in three attempts, r35 to r37,
and the builder's own tree stays: the trunk took about 0.45 ns a stage at ss,
against 0.25 ns planned, and the builder balanced no listed tree against
another, so the gated trees ended up to 1.6 ns from the taps'. The grade then
closed on the builder's tree with the changes above. Its figures at ss on
sign-off's extraction (`make clock-tree` with the SPEF of sign-off's run):

| Figure | Aim | r33 (1.1) | r54 (1.2) |
|---|---|---|---|
| Latency, registers and SRAM clock pins | mean at most 3.5 ns | 4.34 to 4.72 ns, mean 4.47 ns | 4.79 to 5.79 ns, mean 4.96 ns |
| Skew (spread of late arrivals) | at most 0.20 ns | 0.38 ns | 1.01 ns; 0.64 ns over ungated registers |
| Levels | the same for each class from run to run | 9 to 13 | 10 to 14 |
| Clock buffers | | 1,810 | 2,042, of them 192 `clkbuf_1` delay cells |
| Clock power on the workload | | 33.30 mW | 38.77 mW at 120 MHz (sign-off's power run of `wimble_chest_120`) |
| Port-register skew | sign-off: within 0.5 ns of the mean | 0.22 ns | 0.32 ns (sign-off, within 0.5 ns) |

The aims are missed. What sets r54's figures is the skew spent on purpose:
the 140 registers behind the scheduler's exponent gates, whose gates take
delay cells for their enables from the FFT ports, arrive at 5.55 to 5.79 ns
in 14 levels, and the ungated registers spread over 0.64 ns. The mean follows
the upper tree, whose first four levels take 1.8 ns to reach the bands, as in
r33.

![Clock tree of r54, first six levels](doc/clock_tree_r54.png)

The picture shows r54's tree from the `clk` pin on the south edge: the first
six levels of buffers up the centre column and along the middle row
(`scripts/tree_picture.py`). `doc/clock_tree_r37.png` shows the planned trunk
of r37, and `doc/clock_tree_r34.png` the builder's first levels at r34.

## The two-lane derivative

`wimble_chest_l2` is the same block with two equalizer lanes (`LANES = 2`,
set by the define `WC_LANES` in `design_l2.json`), at 108 MHz on an outline
of its own, and `wimble_chest_l2-a1` is respin A1 on it by the same
metal-only rules. Each lane serves two antennas on alternate cycles, so a
subcarrier takes two cycles, the latency is 10 cycles and `fft_ready` is high
at most every other edge (specification, Two-lane derivative). Its levels
include the locked limits `signoff/wimble_chest_l2.limits.toml` (112,000 cells,
at most 5.5 mm2), and its configurations add a power goal of 199 mW, the
four-lane part's budget at 108 MHz.

![Layout of l2-r05, the two-lane derivative](doc/layout_l2.png)

`make flow LANES=2` builds it in `build/flow_lanes2` with `flow/settings_l2.tcl`
on top of the four-lane settings, and `make LANES=2 a1-finish a1-synth-eco`
builds its A1 in `build/a1_l2`. The floorplan keeps the four-lane arrangement
with the antennas reordered (0 and 2 west of the centre column, 1 and 3 east of
it), each lane in the inner column of its pair, lower bands and a wider west
end (specification, Floorplan at two lanes; `runs/l2_r01_r05.rst`).

| Target at 108 MHz | Specification | 1.2: A0 (r54) | 1.2: A1 | Derivative: A0 (l2-r05) | Derivative: A1 | Run |
|---|---|---|---|---|---|---|
| Setup at ss | met, 9.259 ns | +0.955 ns | +0.955 ns | +0.079 ns | +0.078 ns | 1.2: whole runs; derivative: whole runs of `wimble_chest_l2` and `wimble_chest_l2-a1` on l2-r05 (`runs/l2_r05_signoff.rst`) |
| Hold at ff | met | +0.064 ns | +0.064 ns | +0.069 ns | +0.010 ns | the same |
| Electrical (slew, load) | within limits | pass | pass | pass | pass | the same |
| Power on the workload at 9.259 ns | at most 199 mW | 194.79 mW | 194.83 mW | 230.81 mW on the two-lane workload: missed | 230.87 mW: missed | the same |
| Static IR drop | 3% per rail | 1.33% | 1.33% | 1.78% (`vccd1`), 1.63% (`vssd1`) | the same | the same |
| DRC | clean | clean | clean | two `ct.1_b` markers (two mcon vias overlapping at one pin): failed | A0's two markers: failed | the same |
| LVS, antennas, equivalence, gate-level simulation, mutants | pass | pass | pass | pass | pass, and the frozen layers and cells | the same |
| Verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (drc, goals) | SIGNOFF FAIL (drc, goals) | the same |
| Latency | at most 10 cycles | 9 cycles | 9 cycles | 10 cycles | 10 cycles | bench, workload (`l2/workload` for the derivative) |
| Throughput | at most 864 cycles a symbol | 364 cycles | 364 cycles | 727 cycles (first to last acceptance of 364 beats) | the same | bench, workload |
| Die area | 5.77 mm2 (four lanes), 5.5 mm2 (derivative), about 2:1 | 3387.44 x 1700.00 um (1.99:1) | the same | 3402.62 x 1610.24 um, 5.48 mm2 (2.11:1) | the same | floorplan stage |
| Utilization at the start of placement | 55% including spares | 57.1% without the spares (release 1.2's check; 59.7% with them) | unchanged | 55.6% with the spares (+-1 point) | unchanged | `make check-floorplan` |
| Size | about 84,000 cells; about 64,000 for the derivative | 91,667 | 91,701 | 64,312 at synthesis | | synthesis (l2-r01) |
| Metal-only respin | XOR empty outside mcon, met1 to met4, via1 to via3 | empty | | | empty, 71 spares (release 1.2's patch; 163 with release 1.3's) | `make xor LANES=2` |

`make signoff-l2` ran from a fresh clone of commit a4cfe84: it rebuilt l2-r05
equal to the byte (`final.def` sha256 3a0e29de), passed the own checks, and
stopped at A0's whole run, which ended in SIGNOFF FAIL on one DRC fault and the
power goal; every other check passed (`runs/l2_r05_signoff.rst`). A1's own
checks and whole run were then made in the same clone with
`make LANES=2 signoff-a1`, on an A1 layout that a separate make had built
there during A0's run; its gate-level bench passed, and its whole run failed
on the same two items. The derivative is therefore not
signed off.

At two lanes every SRAM port is accessed every other cycle, so the closing
edge after each access keeps the port's clock running through a symbol and
the port gates save only the idle part of each period. On the two-lane
workload, busy in 728 of every 864 cycles, the SRAMs' Liberty power is
40.8 mW against r33's 21.1 mW on the four-lane workload, and the total
230.81 mW misses the 199 mW goal; no attempt to reduce it has been made yet.
By unit: smoothing units 52.3 mW, stores 21.4, lanes 16.4, the centre units
15.8, and the tree, logic, repair and spares 87.5 mW (clock buffers 38.6,
other logic 45.7), with the locked 37.5 mW of the macros on top.

### Clock tree of the derivative

The integration notes (Clock tree of the two-lane derivative) give the plan
and the three attempts, none of which meets the aims of at most 0.25 ns of
skew and a mean latency of at most 4.0 ns at ss. The derivative keeps the
builder's tree (attempt 1). Its figures at ss on the flow's own extraction
(`scripts/clock_tree.tcl`), which sign-off's extraction has not yet replaced:

| Figure | Aim | l2-r05 (attempt 1, after the ECO) |
|---|---|---|
| Latency, registers and SRAM clock pins | mean at most 4.0 ns | 4.57 to 5.66 ns, mean 4.80 ns |
| Skew (spread of late arrivals) | at most 0.25 ns | 1.09 ns; 0.45 ns over ungated registers |
| Levels | the same for each class from run to run | 9 to 15 |
| Clock buffers | | 1,691, of them 55 `clkbuf_1` delay cells |

What limits the mean is the upper tree from the `clk` pin on the south edge,
1.5 to 1.7 ns to the bands, and what limits the skew are the gated trees and
the delay cells ahead of late captures from the FFT ports. Without the delay
cells the spread fell to 0.75 ns but the port captures missed setup by up to
1.57 ns; rules on every level kept it to 0.44 ns and took the mean to 6.5 ns.

![Clock tree of l2-r05, first six levels](doc/clock_tree_l2.png)

## Releases

| Release | Commit | A0 | A1 | How to build |
|---|---|---|---|---|
| 1.0 | 51565ad | r22, 233.81 mW | on r22, 233.85 mW | `git checkout 51565ad`, install pytest (that commit's README does not name it; A1's bench needs it), then `make signoff` and `make release` as that commit's README says |
| 1.1 | 91b2522 | r33, 190.56 mW | on r33, 190.60 mW | `make signoff`, then `make release` |
| 1.2 | f5573f7 | r54: 212.24 mW at 120 MHz, 194.79 mW at 108 MHz | on r54: 212.29 mW at 120 MHz, 194.83 mW at 108 MHz | `make signoff`, then `make release` |
| 1.3 | 650a5d6 | r54: 212.24 mW at 120 MHz, 194.79 mW at 108 MHz | on r54, fixed power floor: 212.35 mW at 120 MHz, 194.89 mW at 108 MHz | `make signoff` |

Each release is named by its commit; no tag is part of what lands on the main
branch. `runs/signoff.csv` keeps release 1.0's rows under the names
`wimble_chest-release-1.0` and `wimble_chest-a1-release-1.0`, and release
1.1's under `wimble_chest-release-1.1` and `wimble_chest-a1-release-1.1`, and
release 1.2's under the four names ending in `-release-1.2`. Release 1.3's
rows are the levels' own names.

Release 1.1's runs with the release bars:

| Level | Release run | Verdict |
|---|---|---|
| A0, `signoff/wimble_chest.toml` | on r33, commit 6779f49, 2,600 s of wall time | SIGNOFF PASS, 30 checks, every figure equal to the record |
| A1, `signoff/wimble_chest_a1.toml` | on A1 built on r33, commit bf2a415, 1,989 s of wall time | SIGNOFF PASS, 31 checks, every figure equal to the record |

Release 1.2's runs with the release bars, by `make release SIGNOFF_FLAGS="-j 12"`
at commit 483dc19 on the layouts that `make flow` and `make a1-finish` built
from a fresh checkout, equal to the byte to those of the recorded runs
(`runs/r54_release_1_2.rst`):

| Level | Release run | Verdict |
|---|---|---|
| A0 at 108 MHz, `signoff/wimble_chest.toml` | on r54, 4,274 s to the last check | SIGNOFF PASS, 30 checks, every figure equal to the record |
| A1 at 108 MHz, `signoff/wimble_chest_a1.toml` | on A1 built on r54, 4,582 s to the last check | SIGNOFF PASS, 31 checks, every figure equal to the record |
| A0 at 120 MHz, `signoff/wimble_chest_120.toml` | on r54, 4,464 s to the last check | SIGNOFF PASS, 30 checks, every figure equal to the record |
| A1 at 120 MHz, `signoff/wimble_chest_120_a1.toml` | on A1 built on r54, 4,802 s to the last check | SIGNOFF PASS, 31 checks, every figure equal to the record |
Besides power, release 1.1 fixes these points of release 1.0:

- The SRAMs' read-data pins get the diffusion area of their output drivers,
  derived from the kit's transistor netlists (`scripts/sram_gate_area.py`,
  run r23), so the router adds no antenna diode to those nets.
- A1's synthesized netlist no longer takes the ECO's logic from the routed
  netlists (see above).
- The ECO times the layout on OpenROAD's extraction with the sign-off
  extraction rules, and reads the constraints after the parasitics; its slack
  was then within 1 ps of sign-off's on r22 (run r24).
- `make check-packages` names every missing package and command before a long
  run starts; `make signoff`, `make release` and `make views` run it first.

## What is open

- `make signoff` was not run as one make target for release 1.3: its four
  parts ran one after another as their own targets (`make signoff-a0`,
  `make signoff-a0-120`, `make signoff-a1`, `make signoff-a1-120`) in this
  checkout, each with its own checks first (`runs/r54_a1_power_floor.rst`).
  The runs with the release bars (`make release`) were not made for release
  1.3.
- The starting utilization, counted with the spares as the specification
  counts it, is 59.7% of the rows (57.1% without them) against 55%. The
  figure needs about 8.5% more row area, and the die already stands within
  0.2% of the specification's area limit, so the miss is listed in
  `signoff/pending` (key `start_utilization`) and `make check-floorplan`
  prints it as LISTED.
- A1's fixed floor rejects every data beat of a faint channel whose old
  estimate's power is below 64 in units of the estimate, so such a channel
  keeps its training estimates until it is trained again: the -48 dB channel
  of the A1 case config and the faint packets of back_to_back do so. This is
  the specified rule (design review row 16).
- Each A1 level reads its own folder by a fixed path, `build/a1` for the
  four-lane levels and `build/a1_l2` for the derivative's, so a run with
  another `A1_DIR` needs `make a1-tree a1-cases` (with `LANES=2` for the
  derivative) first.
- The two-lane derivative is deferred and not signed off: its first whole
  runs of A0 and A1 failed on one DRC fault and on power, its runs with the
  release bars and its hand-off views are not made, and its clock tree misses
  the aims (see [Clock tree of the derivative](#clock-tree-of-the-derivative)).
  CI builds and checks it beside the four-lane block, A1 with release 1.3's
  patch included.
- The specification's stall rule has an exception, at both lane counts, for
  a bubble behind the stalled beat, whose credit comes back during the stall
  and shortens or splits the low run of `fft_ready` (design review row 48).
  No bench case checks the low runs with a bubble behind a stalled beat.
- The clock tree's aims for the 120 MHz grade, a mean latency of 3.5 ns and
  0.20 ns of skew at ss, are not met (4.96 ns and 1.01 ns on r54); see
  [Clock tree](#clock-tree).
- Three mutants of release 1.1's sign-off draw survive: 22, 93 and 100 in
  A0's, and the same three in A1's (numbered 23, 93 and 100). Proofs with the
  equivalence checker against the release RTL (`make mutant-proofs`) gave no
  answer for the chip in 15 minutes each, and the units of 22 and 93 differ
  at their own ports on inputs that the chip never gives them, so all three
  rest on the reasoning in the verification plan, section Mutants and
  coverage. On release 1.3's RTL, as on release 1.2's, sign-off's draws leave
  two of these cases: 23 and 93 in A0's, 24 and 93 in A1's.
- Sign-off's A1 bench takes twelve runs at most, and stalls, back_to_back and
  training are not among them. Those three run on A1 in our own checks only,
  at RTL (`scripts/a1_bench.sh`) and on its synthesized and routed netlists
  (`make a1-gate-bench`), not in sign-off.

## Building

The project needs the installed sky130 PDK with its SRAM macros, the open
tools (Yosys, OpenROAD, KLayout, Verilator, Magic, Netgen, GNU patch) and the
team's synthesis, layout, simulation and equivalence tools, which `tools/`
names and describes, with their versions and the step that each runs. The
sign-off command `signoff` must be installed too; it is the project's
sign-off. Python packages:

| Package | For | Python |
|---|---|---|
| pytest | the model's tests, and the A1 bench's model step | `python3` |
| numpy | spare coverage | `python3` |
| klayout | GDS merge, views, layout XOR | the Python that `PYTHON_EXE` names |

`make check-packages` lists every package and command that is missing and
fails; `make signoff`, `make release` and `make views` run it before anything
else. Make `build/` a link to a folder outside the checkout, if you like, so
that a clean clone starts with it empty.

| Command | Does |
|---|---|
| `make ci` | every check of a landing: model tests, bench, A1 bench, reset check, SRAM port-gate check and its bad input, function sign-off with mutants and coverage, the flow at full size, A1's ECO and equivalence, the layout XOR, flow gate, floorplan check, early sign-off, sign-off's slack and electrical groups at 108 MHz and at the 120 MHz grade, spare coverage, scan flush, equivalence; and the same for the two-lane derivative, its flow beside the four-lane one, with its lane-aware bench, bad-lanes bench, cases and A1 bench |
| `make bench` | the testbench, twelve runs |
| `make bench-l2`, `make bench-l2-bad` | the twelve runs of the two-lane derivative; benches of one lane count on the block of the other, which must fail |
| `make cases-l2`, `scripts/a1_bench.sh --lanes 2` | the derivative's cases against the generator; A1's bench and cases at two lanes |
| `make flow` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, three ECO rounds and GDS under `build/flow` (`LANES=2`: the derivative under `build/flow_lanes2`, and A1's targets under `build/a1_l2`) |
| `make a1-finish` | respin A1: the patched tree, its synthesis, the metal-only ECO on A0's routed database, and its GDS under `build/a1` |
| `make xor` | the layout XOR of A1 against A0 on every layer but mcon, met1 to met4 and via1 to via3 |
| `make views` | the hand-off views of A0 and A1 for both grades: GDS, LEF, netlist, SDC, SPEF per corner, Liberty and timing reports per corner and grade (and for the scan test mode), the IR report of each grade, and A1's XOR; each view read back (integration notes, Views) |
| `make signoff` | the own checks and the whole sign-off runs of A0 and A1 at 108 MHz, then those of the 120 MHz grade, each run recorded in `runs/signoff.csv` |
| `make release` | the four levels' sign-off runs with the release bars, after `make signoff` |
| `make signoff-l2`, `make release-l2` | the derivative's own checks and whole runs of A0 and A1, recorded; its two runs with the release bars |
| `make signoff-slack-120` | sign-off's slack and electrical groups of the 120 MHz grade on the flow's layout |
| `make clock-tree` | the clock tree's figures at ss: latency by class of sink, levels, cells, port registers, clock power (`TREE_SPEF` may name sign-off's SPEF) |
| `make tree-picture` | a picture of the tree's top levels from the tree stage's DEF |
| `make prove-changes` | release 1.2's changed queue, smoothing unit and scheduler proven equal at their ports to release 1.1's (`make prove-changes-bad`: broken copies that must fail) |
| `make mutant-proofs` | release 1.1's mutant survivors proved against the release RTL, about 40 minutes (`make mutant-proofs-bad`) |

`make signoff-a1` also runs stalls, back_to_back and training, which sign-off's
A1 bench leaves out, on A1's synthesized and routed netlists with the kit's cell
models before sign-off's run (`make a1-gate-bench`), and checks that all three
fail on a copy of the routed netlist with `dec_valid` inverted
(`make a1-gate-bench-bad`).

The test command of this repository is `make ci`. On a clean clone of commit 7d04ac0 with an empty home folder, `.ci/run` passed all 34 steps in 1,322 s of wall time, beside a whole sign-off run on the same machine, with the starting utilization listed as open (shown twice there, because the bad-input case of the floorplan check printed the listed line too, which commit 564a4fd stops). It rebuilt r54's DEF, A1's, the derivative's l2-r05 and its A1 equal to the byte to those in the working checkout that the sign-off runs read (sha256 9895ecfb, 5b63865f, 3a0e29de and 9f732d14). The commits after 7d04ac0 change records, documents, and the listed line of `make check-floorplan-bad`.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | testbench, stimulus generator and generated cases (A1's in `tests/cases/a1`), the SRAM port-gate bench |
| `eco/` | respin A1: the RTL, model and case changes as patches, and its design file |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and A1's ECO |
| `formal/` | the proofs of release 1.2's RTL changes against release 1.1's |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of A0 and A1 at 108 MHz and at the 120 MHz grade, the locked limits, and `signoff/pending`, which lists the starting-utilization miss under the project's own key |
| `runs/` | table of runs, their records, the power tables of release 1.1, sign-off excerpts and figures |
| `scripts/` | own checks, the layout XOR and continuous integration |
