r35 to r37: the clock trunk planned from the floorplan
======================================================

r35 to r37 build the tree that the integration notes plan for the 120 MHz
grade (section Clock tree planned for the 120 MHz grade) in place of the
builder's own, each as the tree stage on r34's placement with its settings
file (``runs/r35_settings.tcl`` and so on, four threads). The figures come
from ``scripts/clock_tree.tcl`` on each tree stage's DEF, at ss on estimated
wires with the functional constraints of the 120 MHz grade. They read higher
than sign-off's extraction would, so they compare the runs with each other
and with r34's builder tree, not with the aims.

* r35 is the plan as written: runs of at most 500 um with a node at each
  column's centre, centre taps padded to the band taps' arrival, and gates on
  gate taps beside each tap.
* r36 shortens the trunk to runs of at most 1,000 um with the taps fed
  straight from the lane-gap nodes, because r35's trunk took 3.1 ns to the
  taps at about 0.45 ns a stage.
* r37 adds a copy of each gate under every further tap that holds at least
  16 of its registers (15 copies), so that no gated tree spans two taps, and
  pads (``clkbuf_4``) ahead of a tap or its gate tap until both end within
  0.05 ns, at most three.

.. list-table:: Tree stage at ss, estimated wires, late arrival at registers and SRAM clock pins (ns)
   :header-rows: 1

   * - Run
     - Min
     - Mean
     - Max
     - Spread
     - Levels
     - Clock buffers
     - Clock power (mW)
     - Port registers' spread
     - Setup WNS after the stage
   * - r34, builder
     - 5.07
     - 5.29
     - 5.68
     - 0.61
     - 10 to 14
     - 1,872
     - 38.2
     - 0.32
     - -1.00
   * - r35
     - 4.52
     - 5.30
     - 7.05
     - 2.53
     - 11 to 19
     - 2,886
     - 47.5
     - 1.82
     - -1.41
   * - r36
     - 4.11
     - 4.90
     - 6.31
     - 2.20
     - 8 to 17
     - 2,847
     - 46.9
     - 2.07
     - -1.60
   * - r37
     - 4.23
     - 4.96
     - 5.86
     - 1.62
     - 8 to 16
     - 2,173
     - 41.1
     - 0.42
     - -1.29

Clock power is ``report_power``'s clock group with the tool's default
activity, not the workload's. The spread is the global skew by late arrival,
derates included. The clock buffer count includes those that the tree
stage's repair added on clock nets.

The ungated registers behind the taps came out well: 4.52 to 5.00 ns in
r35 and 4.11 to 4.46 ns in r36, about 0.8 ns earlier than the builder's with
a spread under 0.5 ns. Three things kept the whole tree from the aims.

* Stage delay. A ``clkbuf_16`` that drives 500 to 1,000 um of the trunk
  takes about 0.45 ns at ss, not the 0.25 ns planned, so the trunk alone
  reached the taps at 2.5 ns (r36) to 3.1 ns (r35). The builder's tree is
  deeper, but its short stages are as slow.
* Gated trees. Half the registers sit behind 100 gates, and the builder,
  given the tap nets and the gated nets as separate trees, balances none of
  them against another. The delay-line registers ended 1.5 ns after the
  taps' registers in r35 and r36 (6.22 and 5.92 ns), as each gate adds its
  own delay and a tree over 1,118 registers in two bands.
* Evening out. r37's copies and pads took the spread from 2.2 to 1.6 ns, but
  each pad costs 0.15 to 0.6 ns, so the mean came back to 4.96 ns. Within one
  tap the registers and the gated trees met within 0.05 to 0.5 ns; between
  taps the band 2 ribs, which carry most of the gates, ran 0.5 ns behind
  band 1.

Earlier forms of the scripts were run on the same placement before these
three and are not repeatable from the committed files: gates hung directly on
the net ahead of their tap (3.5 to 6.6 ns), gates moved up the trunk by the
depth of their own trees with the builder's evening-out
(``repair_clock_tree``) afterwards (2.6 to 5.5 ns), and the builder's gate
copies (``-clone_clock_gates``) on its own tree, which made 330 gates and
14 to 17 levels at a mean of 5.7 ns. None came within 1 ns of spread.

So the best figures are r37's at the tree stage: mean latency 4.96 ns and
global skew 1.62 ns on estimated wires, against r34's 5.29 ns and 0.61 ns
from the builder. What limits them is the stage delay of the trunk at ss and
the depth and number of the gated trees, which no pad can even out without
adding back the latency that the trunk saves. The builder's tree is kept.

Not run: routing or sign-off of any of the three.
