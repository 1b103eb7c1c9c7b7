# wimble-chest

wimble-chest is the decision-directed channel tracker of a four-antenna V2X
roadside modem. It takes the FFT output of all seven 10 MHz ITS channels
(802.11p framing) on four antennas, combines each data symbol across the
antennas with the previous symbol's channel estimates, and hands six 5-bit soft
values per subcarrier to the decoder a fixed 9 cycles later. The hard decisions
are remodulated into a raw estimate per antenna, which is validated against the
previous symbol and smoothed into the estimate memory. It is one flat sky130hd
block at 108 MHz with 13 SRAM macros and 82,288 cells from synthesis. A0 is the
base revision, and A1 is its metal-only respin, which adds a power floor to the
accept bit and a sticky pilot-failure bit to the status word.

![Layout of r22](doc/layout.png)

**Status: A0 and A1 are signed off.** The whole sign-off runs of A0 on r22
and of A1 built on it end in SIGNOFF PASS with nothing listed as open, at the
outline of the requirements (5.76 mm2 against at most 5.77 mm2), and so do
their runs with the release bars (`signoff run --release`). A1's layout XOR
against A0 is empty outside the respin's masks, and the project's own proof
of the routed A1 netlist against the patched RTL passes.

## Targets and results

The figures come from r22, the layout that `make flow` builds from the
committed files at the outline of the requirements, from A1 built on it by
`make a1-finish`, and from the sign-off runs named in the last column: A0's
recorded at commit 1bed805 and released at 0c6dc73, A1's recorded at 120fb26
and released at be56f0e (`runs/signoff_excerpts.rst`). The flow, the ECO and
A0's sign-off inputs are the same at all of these commits. Every whole
sign-off run is recorded in `runs/signoff.csv`.
Figures at the slow corner that touch the SRAMs, and the power and IR figures,
are estimates, because the macros have typical timing and power views only.

| Target | Specification | A0 (r22) | A1 on r22 | Run |
|---|---|---|---|---|
| Clock | 108 MHz (9.259 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns setup uncertainty | setup +0.017 ns at ss | setup +0.017 ns at ss | whole sign-off runs |
| Hold | met at ff, 0.05 ns uncertainty | +0.078 ns at ff | +0.078 ns at ff | whole sign-off runs |
| Scan shift mode | 25 MHz | setup +17.26 ns at ss, hold +0.078 ns at ff | setup +17.26 ns at ss, hold +0.078 ns at ff | whole sign-off runs |
| Latency | at most 10 cycles | 9 cycles | 9 cycles | bench, workload |
| Throughput | 364 beats per 864-cycle symbol period | 364 cycles per period | 364 cycles per period | bench, workload |
| Die area | at most 5,770,000 um2, about 2:1 | 5,758,648 um2, 3387.44 x 1700.00 um (1.99:1) | the same cells and outline | r22, sign-off goals |
| Utilization | 55% at the start of placement | 54.3% (own check: 55% +- 3 points) | unchanged | r22, `make check-floorplan` |
| Size | about 84,000 cells | 82,288 synthesized | 82,348: A0's synthesized netlist and the 60 spares that the ECO wired | r22, `make a1-synth-eco` |
| Port-register skew | within 2% of the period or 300 ps of the mean arrival | 0.19 ns; clock latency 3.91 ns, skew 0.37 ns at ss | 0.19 ns; clock latency 3.91 ns, skew 0.37 ns at ss | whole sign-off runs |
| Static IR drop | 3% per rail | 1.59% on the worst rail (estimate) | 1.59% on the worst rail (estimate) | whole sign-off runs |
| Power | none | 234 mW on the workload (estimate) | 234 mW on the workload (estimate) | whole sign-off runs |
| Routing layers | met1 to met4, met5 for supply only | met1 to met4, no router violation | met1 to met4, no router violation | whole sign-off runs |
| Antennas | none | none | none | whole sign-off runs |
| Verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with the release bars 30 | SIGNOFF PASS, 30 checks; with the release bars 31 | whole sign-off runs, release runs |
| DRC, LVS | clean | clean | clean | whole sign-off runs |
| Spare cells | at least 2% of standard-cell area, every point within 100 um of each kind | 2.50%, reach met; three respin groups | 60 spares used | r22, `make check-spares`; A1 ECO |
| Equivalence | routed netlist equal to the RTL | equal (own proof and sign-off) | equal to the patched RTL (own proof), and to A0's synthesized netlist with the ECO (sign-off) | `make equiv`, `make a1-equiv`, whole sign-off runs |
| Metal-only respin | A1 changes only mcon, met1 to met4 and via1 to via3 | | XOR empty on the 36 other layers, same 217,187 instances | `make a1-synth-eco` | A1's synthesized netlist for sign-off: A0's, with the ECO's rewired registers and wired spares carried over from the routed netlists |
| `make xor` |
| A1 bench | the verification plan's A1 cases, every A0 stimulus on the A1 model | | 16 of 16 runs pass (12 in sign-off's bench) | `scripts/a1_bench.sh` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which adds the two release runs
below to this README. It carries A0 and A1, both signed off at the outline of the requirements with the figures above,
and both passing `signoff run --release` (`make release`) with no item open:

| Level | Release run | Verdict |
|---|---|---|
| A0, `signoff/wimble_chest.toml` | on r22, commit 0c6dc73, 4,630 s | SIGNOFF PASS, 30 checks, record within its bounds |
| A1, `signoff/wimble_chest_a1.toml` | on A1 built on r22, commit be56f0e, 4,920 s | SIGNOFF PASS, 31 checks, record within its bounds |

An earlier commit carried the tag while A1's sign-off equivalence was still
open and no release run had been made; the tag was moved to this commit once
both release runs passed.

## Building

The project needs the installed sky130 PDK, the open tools (Yosys, OpenROAD,
KLayout, Verilator, Magic, Netgen) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/` names and describes. The
sign-off command `signoff` must be installed too; it is the project's
sign-off.

| Command | Does |
|---|---|
| `make ci` | every check of a landing: model tests, bench, A1 bench, reset check, function sign-off with mutants and coverage, the flow at full size, A1's ECO and equivalence, the layout XOR, flow gate, floorplan check, early sign-off, sign-off's slack and electrical groups, spare coverage, scan flush, equivalence |
| `make bench` | the testbench, twelve runs |
| `make flow` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, two ECO rounds and GDS under `build/flow` |
| `make a1-finish` | respin A1: the patched tree, its synthesis, the metal-only ECO on A0's routed database, and its GDS under `build/a1` |
| `make xor` | the layout XOR of A1 against A0 on every layer but mcon, met1 to met4 and via1 to via3 |
| `make views` | the hand-off views of A0 and A1: GDS, LEF, Liberty and SPEF per corner, netlist, SDC, timing reports, IR report, and A1's XOR |
| `make signoff` | the own checks and the whole sign-off run of A0, then those of A1, each run recorded in `runs/signoff.csv` |
| `make release` | both sign-off runs with the release bars, after `make signoff` |

The test command of this repository is `make ci`. On a clean clone of commit
fbf214e with an empty home folder, `.ci/run` passed 16 of 16 steps in 1,298 s
of wall time, and rebuilt r22's DEF, A1's DEF and A1's sign-off netlist equal
to the byte to the ones that the sign-off runs read (the netlist apart from
its first line, which names its input paths).

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | testbench, stimulus generator and generated cases (A1's in `tests/cases/a1`) |
| `eco/` | respin A1: the RTL, model and case changes as patches, and its design file |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and A1's ECO |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of A0 and A1 and the locked limits; open items go in `signoff/pending`, which release 1.0 does not have |
| `runs/` | table of runs, their records, sign-off excerpts and figures |
| `scripts/` | own checks, the layout XOR and continuous integration |
