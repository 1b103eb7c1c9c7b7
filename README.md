# wimble-chest

wimble-chest is the decision-directed channel tracker of a four-antenna V2X
roadside modem. It takes the FFT output of all seven 10 MHz ITS channels
(802.11p framing) on four antennas, combines each data symbol across the
antennas with the previous symbol's channel estimates, and hands six 5-bit soft
values per subcarrier to the decoder a fixed 9 cycles later. The hard decisions
are remodulated into a raw estimate per antenna, which is validated against the
previous symbol and smoothed into the estimate memory. It is one flat sky130hd
block at 108 MHz with 13 SRAM macros and about 82,000 cells.

![Layout of r10](doc/layout.png)

**Status: not signed off.** The design reaches GDS from a clean checkout, and
sign-off's timing, electrical, clock, structure and routing checks pass on the
layout that the committed flow builds (r10). Eleven nets over their antenna
ratio and the utilization against the planned 55% stay open in
`signoff/pending`. The last whole sign-off run was made on r09, where DRC and
LVS were clean; its figures are recorded in `runs/signoff.csv`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 108 MHz (9.259 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns setup uncertainty | setup +0.061 ns at ss | r10, sign-off |
| Hold | met at ff, 0.05 ns uncertainty | +0.114 ns at ff | r10, sign-off |
| Scan shift mode | 25 MHz | setup and hold met | r10, sign-off |
| Latency | at most 10 cycles | 9 cycles | bench, workload |
| Throughput | 364 beats per 864-cycle symbol period | 364 cycles per period | bench, workload |
| Size | about 84,000 cells | 82,288 synthesized | r10 |
| Port-register skew | within 2% of the period or 300 ps of the mean arrival | 185 ps | r10, sign-off |
| Static IR drop | 3% per rail | 1.28% (estimate: SRAM power from the specification's figures) | r09, sign-off |
| Routing layers | met1 to met4, met5 for supply only | met1 to met4, no router violation | r10, sign-off |
| Antennas | none | 11 nets over their met4 side-area ratio | r10, sign-off |
| DRC, LVS | clean | clean | r09, sign-off |
| Power | none | 244 mW on the workload (estimate) | r09, sign-off |
| Spare cells | at least 2% of standard-cell area, every point within 100 um of each kind | 2.35%, reach met; 18-flop respin group | r10, spare coverage script |
| Utilization | 55% at the start of placement | 34.2% (bands sized to each antenna's logic) | r10 |
| Outline | about 2:1, west to east | 3637.68 x 1879.52 um (6.84 mm2, 1.94:1) | r10 |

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

Figures in this file come from the runs named in the table; `runs/` holds their
records, and r10 is the layout of the commit that carries this README.
