r34: the flow at the 120 MHz grade's period
===========================================

r34 runs the whole flow with the 120 MHz grade's constraints
(``runs/r34_settings.tcl``): synthesis aims at 8.333 ns, the layout stages
read ``constraints/wimble_chest_layout_120.sdc``, and the tree is the
builder's own, as in r33. It shows how far the floorplan of release 1.1 is
from the faster grade.

Synthesis at 8.333 ns gave 91,716 cells (area 4,482,728 um2) against r33's
83,214 at 9.259 ns, and its estimate missed the clock by 0.06 ns on the path
from the output queue's head to ``dec_soft``. The layout then stayed about
0.8 ns short at every stage.

.. list-table:: r34 by stage (layout tool, ss)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Note
   * - placement
     - -0.64
     - -43.9
     - ideal clock
   * - clock tree
     - -0.93
     - -405.9
     - estimated wires
   * - global route
     - -0.91
     - -422.9
     - 
   * - ECO, second round
     - -0.80
     - -324.3
     - layout constraints
   * - ECO result, functional constraints
     - -0.79
     - -411.1
     - 1,462 endpoints fail, on the flow's extraction with sign-off's rules

The endpoints that fail fall into three kinds. The worst endpoints are
``dec_ready`` to the output queue's head (-0.79 ns), because the queue stands
in the centre column and ``dec_ready`` crosses 1,700 um from the east edge
into it, with only 2.8 ns left of the period once the 4.6 ns input budget,
the uncertainty and the setup are taken. Next come the lanes' multipliers
(``u_check.product_*`` down to -0.73 ns, ``u_forward.product_*``,
``ratio_*``, ``remodulated_*``) and the smoothing units (``update_old`` at
-0.68 ns, ``mean_value`` at -0.50 ns). A typical lane path loses 0.43 ns to
skew (launched at 5.08 ns, captured at 4.65 ns, its two branches parting at
the tree's second level) and about 0.3 ns to the 5% derate on the long
uncommon part of the tree, on top of two full adders of 1.0 to 1.2 ns each.

Sign-off's restricted run of r33 at the 120 MHz grade
(``signoff run signoff/wimble_chest_120.toml --only slack,electrical``) read
setup -0.876 ns and hold +0.091 ns, so r34 gains little over r33.

A run with synthesis and the layout's repairs at high effort
(``synthesis_effort high``, ``layout_effort high``) gave 89,431 cells and
-0.84, -0.92 and -0.91 ns at placement, tree and global route, and -0.87 ns
after the ECO. It was not kept.

The tree of r34 at the tree stage, by ``scripts/clock_tree.tcl`` on the
tree stage's DEF with estimated wires (a rerun of the tree stage on r34's
placement at four threads), reached the registers in 5.07 to 5.50 ns and the
SRAM clock pins up to 5.68 ns, with a mean of 5.29 ns, in 10 to 14 levels and
1,872 buffers. Figures on estimated wires run above those on sign-off's
extraction: r33 read a mean of 4.65 ns on estimated wires and 4.47 ns on
sign-off's.

r34 ran before the 120 MHz layout constraints gave ``scan_in`` its
three-period setup, so one path from ``scan_in[12]`` (-0.91 ns at global
route) is in the layout stages' figures and not in the functional ones. Not
checked: r34 was not finished to GDS or signed off.
