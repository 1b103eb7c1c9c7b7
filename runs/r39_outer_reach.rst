r39: wider outer columns, and the output queue change with them
===============================================================

r34 and r38 found the outer columns' band boxes 86 to 96% full at 8.333 ns.
r39 lets the outer columns reach 80 um past the lane gaps into their inner
neighbours (``outer_reach``, ``runs/r39_settings.tcl``), which evens the band
boxes out. It was run through the ECO on the committed RTL, and, as runs a
to c below, on the uncommitted output queue change of r38.

.. list-table:: Band boxes at placement (share of their rows that cells take)
   :header-rows: 1

   * - Run
     - band 1, columns 0 to 3
     - band 2, columns 0 to 3
   * - r34
     - 87, 64, 64, 88%
     - 95, 72, 73, 89%
   * - r39
     - 76, 73, 73, 77%
     - 85, 79, 79, 81%

.. list-table:: Setup at ss, 8.333 ns (layout tool's reports; the last column by the functional constraints on the flow's extraction with sign-off's rules)
   :header-rows: 1

   * - Run
     - Placement
     - Tree
     - Global route
     - After the ECO
   * - r34
     - -0.64 ns
     - -0.93 ns, TNS -406
     - -0.91 ns, TNS -423
     - -0.79 ns, TNS -411, 1,462 endpoints
   * - r39
     - -0.51 ns
     - -0.98 ns, TNS -454
     - -2.05 ns, TNS -524
     - -1.66 ns, TNS -390
   * - a: r39 with the queue change of r38
     - -0.01 ns
     - -0.51 ns, TNS -28
     - -0.48 ns, TNS -15
     - -2.31 ns, TNS -8.1
   * - b: a, with the queue's head and control in a 40 um strip by the
       decoder pins
     - -0.26 ns
     - -0.59 ns, TNS -24
     - -1.46 ns, TNS -184
     - -3.00 ns after the first round (layout tool)
   * - c: b, with the control registers taking their own input logic
     - -0.48 ns
     - -0.72 ns, TNS -153
     - -1.37 ns, TNS -334
     - not run

With the committed RTL, wider outer columns alone changed little: 598 ring
registers and the 40 head registers of the output queue still miss by 0.6 to
0.9 ns from ``dec_ready``, and the lanes' multipliers by up to 0.63 ns. With
the queue change as well (run a), the routed layout on the flow's extraction
failed at 39 endpoints against r34's 1,462, the worst of them one smoothing ``mantissa_pipe``
register (-0.86 ns), a lane's ``validation_q`` (-0.42 ns) and the queue's
``stored`` and ``pending`` (-0.39 and -0.30 ns, still from ``dec_ready``).

The ECO then made run a worse. Its slew repair strung ten ``load_slew``
buffers along the net of antenna 0's ``writing_pipe[15]``, which feeds the
enable of the delay-line clock gate, and that gate takes its clock 2.4 ns
before its registers, as the builder balances the gate's deep tree. The
enable path went from passing at global route to -2.31 ns. Already in the
routed layout, the nets from the ``writing_pipe`` registers in band 1
(x about 520 um) to that enable's NOR gates in band 2 (x about 45 um) ran
about 950 um around column 0's estimate memory, and arrived with slews of 1.1
to 1.7 ns, over the 0.75 ns limit, so the ECO had to repair them. Moving the queue's
head and control to the decoder pins (runs b and c) cost more than it gained,
because the strip comes out of band 2 of column 3 and the head's data then
crosses the die.

So run a is the nearest that the 120 MHz grade came: 39 endpoints of the
routed layout, within 0.86 ns. What is left is the queue change, which must be
committed and proven, the gating check of the delay-line gates, which wants
a shallower gated tree or a later gate clock, and an ECO that leaves the
enables of those gates alone.

Not run: the queue change's equivalence with the committed RTL, and any
sign-off of runs a to c.
