# wimble-chest

wimble-chest is the decision-directed channel tracker of a four-antenna V2X
roadside modem. It takes the FFT output of all seven 10 MHz ITS channels
(802.11p framing) on four antennas, combines each data symbol across the
antennas with the previous symbol's channel estimates, and hands six 5-bit soft
values per subcarrier to the decoder a fixed 9 cycles later. The hard decisions
are remodulated into a raw estimate per antenna, which is validated against the
previous symbol and smoothed into the estimate memory. It is one flat sky130hd
block at 108 MHz with 13 SRAM macros and about 82,000 cells.

![Layout of the first routed pass](doc/layout.png)

**Status: not signed off.** The design reaches GDS, and one whole sign-off run
has been made on it; the misses are listed in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 108 MHz (9.259 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns setup uncertainty | setup -2.86 ns at ss (769 endpoints), -0.43 ns at tt | r02, sign-off |
| Hold | met at ff, 0.05 ns uncertainty | +0.056 ns at ff | r02, sign-off |
| Scan shift mode | 25 MHz | setup +12.7 ns at ss; rst_n removal -1.04 ns (shift constraint corrected since) | r02, sign-off |
| Latency | at most 10 cycles | 9 cycles | bench, workload |
| Throughput | 364 beats per 864-cycle symbol period | 364 cycles per period | bench, workload |
| Size | about 84,000 cells | 82,270 synthesized | r02, sign-off |
| Static IR drop | 3% per rail | 1.35% (estimate: SRAM power from the specification's figures) | r02, sign-off |
| Power | none | 235 mW on the workload (estimate) | r02, sign-off |
| Routing layers | met1 to met4, met5 for supply only | met1 to met4 | r02, sign-off |
| DRC, LVS | clean | LVS clean; 99 npc.2 markers | r02, sign-off |
| Spare cells | at least 2% of standard-cell area, every point within 100 um of each kind | 1.27%, reach met | r02, spare coverage script |
| Utilization | 55% at the start of placement | 55.1% | r02 |
| Outline | about 2:1, west to east | 3462.88 x 1653.76 um (5.73 mm2) | r02, sign-off |

Figures at the slow corner that touch the SRAMs are estimates, because the
macros have typical timing and power views only.

## Building

The project needs the installed sky130 PDK, the open tools (Yosys, OpenROAD,
KLayout, Verilator) and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` names and describes. The sign-off command
`signoff` must be installed too; it is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | every check of a landing: model tests, bench, reset check, function sign-off with mutants and coverage, the flow at full size, flow gate, floorplan check, early sign-off, spare coverage, scan flush, equivalence |
| `make bench` | the testbench, twelve runs |
| `make flow` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS under `build/flow` |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make signoff` | the whole sign-off run on the finished layout |

The test command of this repository is `make ci`.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | testbench, stimulus generator and generated cases, own checks |
| `constraints/` | SDC by mode |
| `flow/` | layout stages |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `runs/` | table of runs and their records |
| `scripts/` | own checks and continuous integration |

Figures in this file come from commit 8de6126 (r02) unless the run column says
otherwise.
