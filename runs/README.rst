Runs
====

One row for each run of the flow that decided something. The record of each
run sits beside this table. Slack figures are the layout tool's own, on
estimated parasitics, unless the note names a sign-off run; from r30 on, the
ECO's figures rest on sign-off's extraction (run r24). From r25 on, the clock
tree column gives the clock tree stage's range of latency to the sinks at ss
on estimated wires, and the tree's buffers and levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Clock tree at ss (ns)
     - Overflow (tracks)
     - Router DRC
     - Cell area (um2)
     - Note
   * - r01
     - 118ef3a
     - synthesis
     - +0.11 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 815,770
     - LANES = 4 chosen: 82,283 cells against 64,401 at LANES = 2
   * - r02
     - 8de6126
     - GDS
     - -3.43
     - -796
     - 0.00
     - n/a
     - 17,837 at placement
     - 0
     - 815,770 synthesized
     - first pass; placement met timing, routing did not; whole sign-off run on it
   * - r03
     - 8de6126 with the unit plan
     - placement
     - 0.00
     - 0.00
     - n/a
     - n/a
     - 17,837 to 1,169 at placement
     - n/a
     - 923,864 at the start of placement
     - units fenced by band and column; bands, gaps and ends sized from the logic of one antenna
   * - r04
     - as r03, clock tree to ECO
     - GDS
     - +0.010 (sign-off)
     - 0.00
     - +0.113 (sign-off)
     - n/a
     - 1,169 at placement
     - 0
     - 1,132,628 after the clock tree
     - sign-off pd_1: slack and clocks pass; 2 slew misses and 9 unbuffered ports
   * - r05
     - as r04, port buffers, limits repaired behind the hold cells
     - GDS
     - +0.027 (sign-off)
     - 0.00
     - +0.138 (sign-off)
     - n/a
     - 2,487 at placement
     - 0
     - 1,140,075 after the clock tree
     - sign-off pd_2: slack, electrical and clocks pass; 3,499 hold cells in the ECO
   * - r06
     - as r05, ECO hold margin 0.05 ns, and2_1 for and2_0
     - GDS
     - +0.025 (sign-off)
     - 0.00
     - +0.106 (sign-off)
     - n/a
     - 2,290 at placement
     - 0
     - 1,145,347 after the clock tree
     - sign-off pd_3: 806 hold cells in place of 3,499; rst_n lost its buffer in repair
   * - r07
     - as r06, reset buffer kept
     - GDS
     - +0.071 (sign-off)
     - 0.00
     - +0.093 (sign-off)
     - n/a
     - 2,315 at placement
     - 0
     - 1,141,178 after the clock tree
     - sign-off pd_4: every port buffered; 63 respin-group inputs over the slew limit on one tie
   * - r08
     - as r07, one tie for each row of the respin group
     - GDS
     - +0.123 (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - n/a
     - 2,117 at placement
     - 0
     - 1,149,670 after the clock tree
     - sign-off pd_5: slack and clocks pass; 2 pins 3 and 5 ps over the slew limit
   * - r09
     - as r08, ECO with 5% of the slew limit in hand, on sign-off's parasitics
     - GDS
     - +0.068 (sign-off)
     - 0.00
     - +0.119 (sign-off)
     - 5.06 to 5.35, skew 0.29
     - 2,117 at placement
     - 0
     - 1,160,918 final
     - sign-off pd_6: slack and electrical pass, only the pending rows of r02 left
   * - r10
     - committed flow, scan_out buffers removed
     - GDS
     - +0.061 (sign-off)
     - 0.00
     - +0.114 (sign-off)
     - 3.78 to 4.17, skew 0.39
     - see r03 to r09
     - 0
     - 82,288 synthesized
     - sign-off r10: structure, slack, electrical, clocks, routing pass; 11 antenna nets
   * - r11
     - r10 flow, runs/r11_settings.tcl
     - placement
     - +0.27
     - 0.00
     - n/a
     - n/a
     - 15,653 at placement
     - n/a
     - 924,850 at the start of placement
     - outline 3387 x 1700 um, decision memory north; bands 82 to 88% full; not routed
   * - r12
     - r10 flow, runs/r12_settings.tcl
     - placement
     - +0.12
     - 0.00
     - n/a
     - n/a
     - 9,833 at placement
     - n/a
     - 924,850 at the start of placement
     - antennas 1 and 2 into the centre; outer bands 86 to 88%; not routed
   * - r13
     - r15 flow, runs/r13_settings.tcl
     - placement
     - -1.32
     - -355.67
     - n/a
     - n/a
     - 63,042 at placement
     - n/a
     - 924,850 at the start of placement
     - outline 3548 x 1624 um, rows beside macros; band 1 85 to 99%; not routed
   * - r14
     - r15 flow, runs/r14_settings.tcl
     - placement
     - +0.17
     - 0.00
     - n/a
     - n/a
     - 43,270 at placement
     - n/a
     - 924,850 at the start of placement
     - r13 with balanced bands; no outline attempt routable at placement
   * - r15
     - 4431a67
     - GDS
     - +0.070 (sign-off)
     - 0.00
     - +0.095 (sign-off)
     - 3.50 to 3.82, skew 0.32
     - see r10
     - 0
     - 82,288 synthesized
     - sign-off r15: antenna passes with sign-off's cell LEF, traced SRAM gate areas and a tie per load
   * - r16
     - f539795
     - GDS
     - -0.10
     - -0.27
     - 0.00
     - 5.10 to 5.37, skew 0.27
     - see r10
     - 0
     - 82,288 synthesized
     - respin groups sized from the A1 trial; the tree deepened to 14 to 17 levels
   * - r17
     - dd76171
     - GDS
     - 0.00
     - 0.00
     - 0.00
     - 3.76 to 4.08, skew 0.32
     - see r10
     - 0
     - 82,288 synthesized
     - clusters within 200 um, pilot-decode group, spare diodes
   * - r18
     - 9343723 with runs/r12_settings.tcl
     - GDS
     - -1.20 (two sample inputs)
     - -1.82
     - 0.00
     - 3.29 to 3.81, skew 0.52
     - 10,064 at global route, all with free tracks
     - 0
     - 924,850 at the start of placement
     - r12 routed: the outline floorplan routes; scheduler inputs miss from the centre
   * - r19
     - r18 as default, input registers west
     - GDS
     - -2.04 (reset recovery)
     - -114.49
     - 0.00
     - 3.52 to 3.77, skew 0.25
     - as r18
     - 0
     - 924,850 at the start of placement
     - reset synchronizer at the south edge, repair chain of 30 buffers
   * - r20
     - r19, decision memory mirrored
     - GDS
     - -5.47 (reset recovery)
     - -266.08
     - 0.00
     - 4.91 to 5.34, skew 0.43
     - as r18
     - 0
     - 924,850 at the start of placement
     - synchronizer at the south-west; design-wide fanout limit taken out again
   * - r21
     - r20, synchronizer at the centre, accept reserve
     - GDS
     - -0.35 (ECO round 2)
     - -3.99
     - 0.00
     - 3.66 to 4.09, skew 0.43
     - as r18
     - 0
     - 924,850 at the start of placement
     - sign-off r21: -0.099 ns on lane 0, electrical passes; A1 trial misses on fft_data[7]
   * - r22
     - d722416
     - GDS
     - +0.017 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 3.32 to 3.92, skew 0.60
     - as r18
     - 0
     - 924,850 at the start of placement
     - status bit 9 register by the pins; ECO variants r22a to r22d; the A0 of the whole sign-off runs
   * - r23
     - r22's routed and finished layouts, SRAM views only
     - antenna check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SRAM outputs given their diffusion (0.5539 um2): without the router's diodes 2 read-data nets fail against 31 before
   * - r24
     - r22's finished layout (51565ad), ECO timing only
     - ECO timing
     - +0.018 (ECO stage, was -0.077; sign-off +0.017)
     - 0.00
     - +0.078 (ECO stage, was +0.092)
     - mean 3.91 (was 3.80 on the router's extraction)
     - n/a
     - n/a
     - n/a
     - ECO extraction by OpenROAD, constraints read behind the parasitics
   * - r25
     - 51565ad with SRAM port gates
     - GDS
     - -0.05
     - -0.10
     - 0.00
     - 1.41 to 4.16; 1,523 buffers, 12 levels
     - 4,457 at placement
     - 0
     - n/a
     - power 206.00 mW (sign-off, estimate), clock 38.85 mW
   * - r26
     - r25 with 72 delay-line stage gates
     - global route
     - n/a
     - n/a
     - n/a
     - 1.52 to 4.72; 1,712 buffers, 12 levels
     - 8,110 at placement; congestion at routing
     - n/a
     - n/a
     - stopped: GRT-0116 near antenna 0's estimate memory
   * - r27
     - r26 with 72 lane stage gates
     - GDS
     - -1.04
     - -14.81
     - 0.00
     - 1.48 to 4.57; 2,036 buffers, 13 levels
     - 12,070 at placement
     - 0
     - n/a
     - power 184.22 mW (sign-off), clock 37.83 mW; routing detours, -2.72 ns at routing
   * - r28
     - group gates, closing edge on SRAM ports
     - first ECO round
     - -2.56
     - -268
     - 0.00
     - 1.68 to 4.97; 1,619 buffers, 15 levels
     - 6,741 at placement
     - n/a
     - n/a
     - stopped: -3.03 ns at routing on the estimate read port's gate; function groups pass
   * - r29
     - r28 with clkbuf_8 leaves
     - GDS
     - -11.22
     - -793
     - 0.00
     - 1.71 to 5.05; 2,127 buffers, 15 levels
     - 6,741 at placement
     - n/a
     - n/a
     - power 181.07 mW (sign-off), clock 33.69 mW; ECO strung buffers along the reset net
   * - r30
     - r29 with the ECO of r24
     - second ECO round
     - -5.34
     - -319
     - 0.00
     - as r29
     - as r29
     - n/a
     - n/a
     - -0.24 ns at the ECO's start on sign-off's extraction; the reset net again
   * - r31
     - lane gates dropped
     - GDS
     - -11.60
     - -207
     - 0.00
     - 1.46 to 4.42; 1,810 buffers, 13 levels
     - 6,657 at placement
     - 0
     - n/a
     - met at the ECO's start; the ECO's repairs wrecked the reset recovery
   * - r32
     - r31's routed layout, reset network kept
     - GDS
     - -0.06
     - -0.06
     - 0.00
     - as r31
     - as r31
     - 0
     - n/a
     - second round's load margin strung nine buffers on an SRAM output (0.04 pF)
   * - r33
     - r31's routed layout, ECO with the slew margin on loads
     - GDS
     - +0.05
     - 0.00
     - +0.09
     - as r31
     - as r31
     - 0
     - n/a
     - the layout of release 1.1; sign-off figures in signoff.csv
   * - r34
     - the 120 MHz grade's constraints, ``runs/r34_settings.tcl``
     - ECO
     - -0.79 (8.333 ns, own timing of the ECO result)
     - -411
     - 0.00
     - 5.07 to 5.68 at the tree stage, 1,872 buffers, 10 to 14 levels
     - n/a
     - n/a
     - 4,482,728 synthesized
     - the floorplan of release 1.1 misses 120 MHz by about 0.8 ns; a run at high effort missed by 0.87
   * - r35
     - r34's placement, trunk as planned, ``runs/r35_settings.tcl``
     - clock tree
     - -1.41 (8.333 ns)
     - -725
     - n/a
     - 4.52 to 7.05, 2,886 buffers, 11 to 19 levels
     - n/a
     - n/a
     - n/a
     - planned trunk; gated trees 1.5 ns behind the taps'
   * - r36
     - r35 with runs of 1,000 um, ``runs/r36_settings.tcl``
     - clock tree
     - -1.60 (8.333 ns)
     - -931
     - n/a
     - 4.11 to 6.31, 2,847 buffers, 8 to 17 levels
     - n/a
     - n/a
     - n/a
     - shorter trunk; same gated-tree gap
   * - r37
     - r36 with gate copies and tap pads, ``runs/r37_settings.tcl``
     - clock tree
     - -1.29 (8.333 ns)
     - -661
     - n/a
     - 4.23 to 5.86, 2,173 buffers, 8 to 16 levels
     - n/a
     - n/a
     - n/a
     - best trunk; skew 1.62 ns against the builder's 0.61; the builder's tree is kept
   * - r38
     - r34 with an uncommitted change of the output queue's RTL and placement
     - placement to global route
     - -0.11 to -2.29 at placement (8.333 ns)
     - n/a
     - n/a
     - n/a
     - 18,332 at placement (run c); global route failed in runs b and c
     - n/a
     - n/a
     - ``dec_ready`` met at placement, but the outer columns' bands fill to 94 to 96%
   * - r39
     - r34 with ``outer_reach`` 80 um, ``runs/r39_settings.tcl``
     - ECO
     - -1.66 (8.333 ns, own timing of the ECO result)
     - -390
     - 0.00
     - as r34
     - 5,338 at placement
     - n/a
     - n/a
     - band boxes 76 to 86%; with r38's queue change, 39 endpoints fail on the routed layout, but the ECO broke a gating check
   * - r40
     - ``delay_busy`` and the queue change committed (07bb361), layout constraints of r39
     - ECO
     - -12.67 (8.333 ns, ECO result on the flow's extraction with sign-off's rules)
     - n/a
     - 0.00
     - 4.13 to 4.46 at the tree stage
     - 9,836 over the adjusted capacity at the route stage, all with free tracks
     - 0
     - 4,812,428
     - an antenna load gate 1,500 um away, then ECO slew chains; ``runs/r40_grade120_closure.rst``
   * - r41, r42
     - ``delay_busy`` beside the writing pipe; r41 with diodes alone for antennas
     - ECO
     - -1.15 (r41), -0.81 (r42)
     - -1.5 (r42)
     - 0.00
     - 4.28 to 4.57
     - 7,225
     - 0
     - 4,815,095
     - r42's worst path is ``scan_in`` in one period, which the layout timed in three
   * - r43
     - the flow's defaults at 8.333 ns (b830160's constraints)
     - ECO
     - -0.24
     - n/a
     - 0.00
     - 4.43 to 4.70
     - 8,188
     - 0
     - 4,817,751
     - port paths only: ``dec_ready`` and the exponent gates
   * - r44, r45
     - ``dec_ready`` select; input gate split; delay cells at port captures
     - ECO
     - -0.17 (r44), -0.14 (r45)
     - -1.1 (r45)
     - 0.00
     - 3.96 to 4.20 (r45)
     - 9,737 (r45)
     - 0
     - 4,829,336 (r45)
     - r45 meets every port path; lane 0's products stay short, and the ECO takes back every step
   * - r47, r48, r49
     - 0.15 ns of setup in hand; ECO delay cells (r48); third ECO round (r49)
     - GDS
     - 0.00 (r48, r49); sign-off ``--only``: +0.024 at 8.333 ns
     - 0.00
     - +0.05 (sign-off, ff)
     - 3.48 to 3.86
     - 10,049
     - 0
     - 4,830,476
     - r49 fails the clock-pin slew of its ECO delay cells
   * - r50, r51
     - delay cells at their captures; A1 reserve on ``fft_data[7]`` (r50 also a ``set_load`` reserve)
     - GDS
     - sign-off ``--only``: +0.045 at 8.333 ns (r51)
     - 0.00
     - +0.056 (r51)
     - 4.19 to 4.63 (r51)
     - 7,948 (r51)
     - 0
     - 4,822,498 (r51)
     - r50 fails a slew behind the ``set_load``; r51 fails port-register skew, 0.565 ns
   * - r52, r53
     - port registers kept within 0.35 (r52) or 0.45 ns (r53) of the mean
     - ECO
     - -2.04 (r52 after the ECO); -0.29 at ``dec_soft`` (r53, routed)
     - -81.5 (r52)
     - -0.89 (r52)
     - as r51
     - 11,919 (r52), 7,001 (r53)
     - 0
     - 4,839,239 (r52)
     - r52's first ECO round buffered a lane 0 net into a chain, 2.9 ns short; r53 was stopped
   * - r54
     - port window 0.40 ns, ECO delay cells for misses within 0.3 ns (8466019)
     - GDS
     - 0.00; sign-off ``--only``: slack, clocks and electrical pass at both periods
     - 0.00
     - +0.06 (ff)
     - 4.19 to 4.63 at the tree stage; 4.79 to 5.79 on sign-off's extraction
     - 6,436
     - 0
     - 4,825,098
     - the layout of release 1.2; sign-off figures in signoff.csv; the last whole run, the views and the runs with the release bars in r54_release_1_2.rst; release 1.3 keeps it and makes A1 again on it (r54_a1_power_floor.rst)
   * - l2-r01
     - b983671
     - synthesis of the two-lane derivative
     - +0.11 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,280,713 with the SRAMs
     - 64,312 cells; l2_r01_r05.rst
   * - l2-r02
     - working tree before 25a5d24
     - detailed routing (placement trials a to c)
     - -0.57 at the tree stage (-0.02 at placement)
     - n/a
     - n/a
     - 4.43 to 4.96 at the tree stage
     - 15,172
     - 0
     - n/a
     - bands of 115 and 200 um; l2_r01_r05.rst
   * - l2-r03
     - 25a5d24
     - ECO
     - -0.96 after the third round
     - -2.75
     - 0.00
     - 3.91 to 4.27 at the tree stage; 4.29 to 5.92 routed
     - 10,137
     - 0
     - n/a
     - bands of 130 and 191 um; clock tree attempts 2 and 3 beside it
   * - l2-r04
     - 5eb51c4
     - finish
     - sign-off ``--only``: +0.009 (ss)
     - n/a
     - +0.052 (ff)
     - 3.91 to 4.27 at the tree stage
     - 10,137
     - 0
     - n/a
     - third ECO round kept the second's; electrical failed on four slews round the west end
   * - l2-r05
     - 80219d6
     - finish
     - sign-off ``--only``: +0.079 (ss)
     - n/a
     - +0.069 (ff)
     - 4.57 to 5.66 after the ECO, on the flow's extraction
     - 13,548
     - 0
     - n/a
     - 35 um west end, bands of 128 and 193 um; slack and electrical pass; final.def 3a0e29de
