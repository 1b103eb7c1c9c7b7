r15: antenna faults fixed at their cause
=========================================

Sign-off's antenna check on r10 failed 11 nets that the router's own check had
passed after every routing pass. Running the open tool's check on r10's DEF
with different views showed the cause. The layout read the kit's own cell LEF,
which gives ``diode_2`` a gate area of 0.4347 um2 beside its diffusion, so the
router counted every repair diode as a gate and took nets as protected that
sign-off, which reads the platform's merged LEF, does not. With the kit's LEF
the open check found only 2 of the 11 nets.

Three changes went into the flow:

* The layout reads the same technology and cell LEFs as sign-off.
* The SRAM LEF copies carried a blanket gate area of 0.06 um2 on every input.
  ``scripts/sram_gate_area.py`` now traces each input pin through the macro's
  transistor netlist in the kit and writes the gate area it drives: 0.6 um2 on
  data, address, mask and select pins (the D input of the input flop, nfet
  1 x 0.15 um and pfet 3 x 0.15 um) and 0.222 um2 on the clocks (the first
  inverter of the clock buffer). No input pin touches a diffusion. An
  extraction of the macros' Magic views with Magic gave the same figures. The
  script stops on a pin that it cannot trace, and was seen to do so on a
  netlist copy with ``addr0[3]`` renamed.
* Synthesis drove all constant inputs from two tie cells, whose nets ran across
  the die into SRAM pins (``clk1``, ``csb1``, ``addr1``, ``din0`` of unused
  ports and bits). Placement gives each of the 241 loads its own tie cell
  beside it.

The platform LEF classes the decap cells as core cells, so the placement check
now saw decaps in the one-site padding that keeps tie cells clear of npc.2.
The filler step swaps such decaps (667 of them) for fill cells.

The rest of the flow is r10's. The restricted sign-off run
``build/signoff/r15`` (structure, antenna, electrical, slack, clocks, routing)::

   PASS  structure    6 of 6 items passed
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row wimble_chest:antenna: remove the row
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       10 of 10 items passed
   figures: setup_slack_ns=0.070255 hold_slack_ns=0.094882

.. list-table:: Antenna faults before and after
   :header-rows: 1

   * - Figure
     - r10
     - r15
   * - nets over their ratio at sign-off
     - 11 (worst 4,702 against 400 on ``din0[4]`` of a store)
     - 0
   * - setup at ss, hold at ff (sign-off)
     - +0.061 ns, +0.114 ns
     - +0.070 ns, +0.095 ns
   * - clock latency at ss, skew, port skew
     - 4.16 ns, 0.43 ns, 0.185 ns
     - 3.80 ns, 0.38 ns, 0.174 ns

The antenna row left signoff/pending. DRC, LVS, IR drop and the rest of
sign-off were not run on r15.
