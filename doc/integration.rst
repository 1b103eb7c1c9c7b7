wimble-chest integration notes
==============================

``wimble_chest`` reaches the chip as one hardened sky130hd block of 3387.44 x
1700.00 um (5.76 mm2), clocked at 108 MHz (9.259 ns), or at 120 MHz (8.333 ns)
in the speed grade ``wimble_chest_120``, with the same layout. Its signals are
routed on met1 to met4, and met5 carries only the supply straps. Release 1.2
is r54, the layout that the flow now builds at 8.333 ns, with 91,667 cells from
synthesis, and A1 built on it; release 1.1 was r33, with 109,617 standard cells
without fill, decap and taps. The floorplan, pins, grid and port budgets are
those of r22 (release 1.0), so figures that name r22 or r33 hold for r54
unless r54's own are given.

Views
-----

``make views`` builds the hand-off of A0 (``views-a0``) and of A1
(``a1-views``) from the finished layouts and then reads the views back. With
the defaults it writes ``build/flow/handoff`` and ``build/a1/flow/handoff``,
and ``FLOW_DIR`` and ``A1_DIR`` select other layouts. The views of both
revisions were made and read back on r22, on r33 and on r54 (release 1.2).
One set of views serves both grades: the layout, abstract, netlist, SPEF and
shift model are the same, and the functional model, timing report and IR
report come once for each grade, named by it.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, pins drawn on their metal
     - ``wimble_chest.gds``
   * - routed netlist, scan chains stitched, without fill, decap and taps
     - ``wimble_chest.v``
   * - abstract
     - ``wimble_chest.lef``
   * - timing model, functional mode at 108 MHz, one for each corner
     - ``wimble_chest_CORNER.lib``
   * - timing model, functional mode of the 120 MHz grade, one for each
       corner (library ``wimble_chest_120_CORNER``)
     - ``wimble_chest_120_CORNER.lib``
   * - timing model, scan test mode (shift and capture), one for each
       corner
     - ``wimble_chest_shift_CORNER.lib``
   * - parasitics of all nets, one for each corner
     - ``wimble_chest_CORNER.spef``
   * - worst paths, worst slack and slack totals for each mode (``func`` at
       108 MHz, ``func_120`` at 120 MHz, ``shift``) and corner; the first
       line names the grade, mode, period and corner
     - ``timing_MODE_CORNER.rpt``
   * - static IR drop of each rail, from sign-off's IR analysis with the
       workload at 108 MHz and at 120 MHz
     - ``ir.txt``, ``ir_120.txt``
   * - constraints of the three modes, with the files that they source
     - ``constraints/wimble_chest_func.sdc``, ``_func_120.sdc``,
       ``_shift.sdc``, ``_flow.sdc``, ``_common.sdc``
   * - layout XOR against A0 (A1 only)
     - ``xor.txt``

The mode files source the others by their path from the folder of the views,
and the port budgets source the sign-off tool's SDC procedures
(``/opt/signoff/sdc.tcl``). The folder also holds ``_layout.sdc``, which only
the layout stages read. Each corner's model, SPEF and reports are made in a
session with only that corner's cell Liberty loaded, because with several
corners the fast model would take the slow clock-to-output delay and hide hold
misses at the chip. The models are written without the constraints'
``set_driving_cell`` lines, since a driver on the clock port would be counted
into all arcs.

The read-back check needs each view to be present and not empty. The GDS must
be a whole stream, the netlist must link, each SPEF must read against it, each
mode's SDC must read, the LEF's signal pins must be the netlist's ports and
both IR reports must give both rails. Each timing report must end with its
worst setup and hold slack and the slack totals, and none of them may be
negative, so the views pass only on a layout that the layout tool also finds
meeting timing at all three corners in all three modes. Their slack is the
layout tool's, on the sign-off extraction rules; sign-off's own slack check
judges the layout. ``make views-check-bad`` cuts the typical SPEF and the slow
model of a copy, drops its shift SDC and gives the 120 MHz grade's fast report
a hold miss of -0.010 ns, and passes only if the check fails on exactly those
four.

Corners
-------

=======  =================  ==========  ===============  ============
Corner   Cells              Extraction  Clock insertion  Mean clock
                            rules       delay (ns)       arrival (ns)
=======  =================  ==========  ===============  ============
slow     ``ss_100C_1v60``   max         4.06 to 5.50     4.72
typical  ``tt_025C_1v80``   nom         2.26 to 3.01     2.63
fast     ``ff_n40C_1v95``   min         1.48 to 1.96     1.73
=======  =================  ==========  ===============  ============

The SRAMs have a typical view only, which stands in at every corner behind a
10% derate on the macros' own delays (5% on everything else), so figures of
paths through a macro are estimates. The extraction takes the kit's
``rules.openrcx.sky130A.*.calibre`` rules, as sign-off does.

The insertion delay runs from the ``clk`` pin to the earliest and the latest
clock pin of a register or SRAM, as each corner's session of ``make views``
reported it on r54's extracted layout, with the early derate on the earliest
and the late derate on the latest. The mean arrival is that of sign-off's
whole run of ``wimble_chest_120`` on r54, and the port budgets count from it;
the grades share the tree, so the 108 MHz run reads the same.

The views' timing reports on r54 give this worst slack (ns), the layout
tool's on the sign-off extraction rules. Sign-off read setup +0.955 ns at
108 MHz and +0.029 ns at 120 MHz, and hold +0.064 ns, on the same layout.

=======  ===============  ===============  ===============  ===============
Corner   108 MHz setup    120 MHz setup    hold, any mode   scan test setup
=======  ===============  ===============  ===============  ===============
slow     +0.940           +0.014           +0.271           +15.521
typical  +2.518           +1.592           +0.102           +18.353
fast     +3.146           +2.220           +0.064           +18.679
=======  ===============  ===============  ===============  ===============

Pins
----

Signal pins sit on the block's edge, met3 on the west and east edges and met2
on the south edge. No pin is on the north edge. The met3 pins are 0.8 x 0.3 um
on a 1.36 um pitch and the met2 pins 0.14 x 0.485 um. Spans run from the first
pin shape to the last in r22's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - west
     - met3
     - ``fft_valid``, ``fft_ready``, ``fft_data[95:0]``, ``fft_channel[2:0]``,
       ``fft_subcarrier[5:0]``, ``fft_kind[1:0]``
     - 109
     - y 435.39 to 653.29
   * - east
     - met3
     - ``dec_valid``, ``dec_ready``, ``dec_soft[29:0]``, ``dec_channel[2:0]``,
       ``dec_subcarrier[5:0]``, ``dec_kind``
     - 42
     - y 435.39 to 491.45
   * - south
     - met2
     - ``clk``, ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``,
       ``test_mode``
     - 36
     - x 1446.40 to 1940.58

Both streams meet the block level with band 2, where the scheduler's input
registers keep their strip by the west edge (the specification, Floorplan).
From west to east the south edge carries ``scan_out``, ``rst_n``,
``test_mode``, ``scan_en``, ``clk`` and ``scan_in``. ``clk`` is centred at
x = 1693.95 um, below the centre column where the tree is rooted. The abstract
blocks all layers up to met4 over the whole block.

Power
-----

The supplies are ``vccd1`` and ``vssd1``. Inside the block the grid has met1
rails along the rows and met4 straps in pairs on a 54.9 um pitch. The
horizontal met5 straps, 3.2 um wide on a pitch of 108.8 um, run across the
whole width and cross the macros' met4 supply bars. They belong to the chip's
grid.

===========  ===========  ==============================  =========
Rail         met5 straps  First and last centre (um from  Feed pins
                          the south edge)
===========  ===========  ==============================  =========
``vccd1``    16           32.64 and 1664.64               32
``vssd1``    15           87.04 and 1610.24               30
===========  ===========  ==============================  =========

Each ``vssd1`` strap lies 54.4 um above a ``vccd1`` strap. Every strap ends in
a met5 feed pin, 6 um long and as high as the strap, at the west edge (x 0 to
6 um) and at the east edge (x 3381.44 to 3387.44 um). Between its pins a strap
is a blockage in the abstract, so that the chip routes nothing into it.

The locked limits allow the block a static drop of 3% on each rail. This is
its share of the chip's budget, counted from the feed pins, and the chip's
grid up to the pins comes on top of it. Sign-off's IR analysis computes the
static drop of each rail at the workload's power, with the supply entering at
the feed pins. It takes the SRAMs' power from the limits (3.0 mW for each
512x32 macro and 1.5 mW for the decision memory), which makes its result an
estimate. ``make views`` runs the analysis for each layout and writes
``ir.txt`` with the workload at 108 MHz and ``ir_120.txt`` at 120 MHz. On
r54 the drop is 1.05% on ``vccd1`` and 1.33% on ``vssd1`` at 108 MHz, and
1.16% and 1.47% at 120 MHz (estimates, from the runs of ``make views``).

.. note::

   The block's own drop at the workload's power is given in the README's
   targets table, from the sign-off run of the release.

Clock
-----

``clk`` drives every register, the 100 clock gates and, behind 18 of them,
the 18 SRAM clock pins in use through the block's tree, which in r54 has 2,042
buffers in 10 to 14 levels (r33: 1,810 buffers, 9 to 13 levels). Each SRAM port's clock
runs only in the cycles that access the port and the cycle after, so an
SRAM's clock pin does not toggle in every cycle. The models carry the tree's insertion delay in their arcs, so the
hold time at an input is large. The chip's tree must therefore reach ``clk``
earlier than its other registers by about the block's mean arrival (the table
in Corners). Sign-off's whole runs on r54 read 0.96 ns of skew over the whole
tree at the slow corner, and 0.32 ns among the 326 registers at the ports
(at most 0.5 ns). The skew is spent on purpose: the 120 MHz grade's closure
gave late captures from the FFT ports delay cells ahead of their clock pins
(the README, The 120 MHz grade).

Clock tree planned for the 120 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 120 MHz grade (``wimble_chest_120``, 8.333 ns) is meant to use the same
layout as the 108 MHz part, with a tree planned from the floorplan in place of
the builder's own. ``flow/clock_trunk.tcl`` builds the trunk when the setting
``clock_trunk`` is on, and ``flow/clock_balance.tcl`` pads its taps. The
release layout r33 does not use it. We planned the tree as follows.

* The root is a ``clkbuf_16`` 10 um inside the ``clk`` pin on the south edge.
* The spine runs up the centre column to the split midway between the two
  bands (y = 877 um). From the split one rib runs to the centre line of each
  band (y = 565 um in band 2, 1189 um in band 1) and then east and west as a
  binary tree: to the lane gaps (x = 733 and 2654 um), to the columns'
  centres and to taps at each column's quarter points. That gives 16 band
  taps and four centre taps (south, band 2, middle and band 1). The centre
  taps hang on chains of pads beside the split, one pad more at a time until
  their inputs are no earlier than the band taps' mean.
* Trunk, taps and pads are ``clkbuf_16``, at most 500 um apart. The trunk's
  nets carry the rule ``clock_trunk``, 0.6 um wide with 0.6 um spacing on
  met3 and met4, which halves their resistance and coupling.
* Each register joins the nearest tap of its band, or the nearest centre tap
  in the centre column. Below each tap the builder makes clusters of 40 sinks
  within 200 um behind ``clkbuf_8`` cells, two levels for the 55 to 800 sinks
  that a tap carries.
* The 100 clock gates drive 10,175 of the 18,109 registers and all 18 SRAM
  clock pins. Beside each tap a ``clkbuf_8`` gate tap on the same net feeds
  only the gates of that tap's area, so that gates load neither the trunk nor
  the taps' trees. Each gate takes ``sdlclkp_4`` and stands at the centre of
  its registers, so that its own tree is about as deep as a tap's. The gating
  check then loses only the gate's own tree, where r33 loses about 2.2 ns at
  the delay-line gates, whose clock arrives at 2.3 to 2.4 ns and their
  registers' at about 4.5 ns.
* We expected eight trunk stages of about 0.25 ns and two levels below each
  tap, for a mean latency of about 2.9 ns at ss and a skew within 0.2 ns.

The tree of r33 gave the plan its starting point. On sign-off's extraction
its registers and SRAM clock pins see 4.34 to 4.72 ns (mean 4.47 ns) in 9 to
13 levels, through 1,810 buffers. The upper tree fans out by only 1.5 to 3 a
level, and its first four levels take 1.4 to 1.6 ns to bring the clock from
the pin to the bands. The builder balances each gate by taking its clock from
high up the tree (2.3 to 2.4 ns at the delay-line gates). The latest 1% of
sinks are all delay-line registers of antenna 0 in band 2, behind a gate that
stands in band 1 with most of its 1,118 registers, so the clock climbs
1,037 um to the gate and comes back 1,813 um.

The plan missed its aims in three attempts (runs r35 to r37, on r34's
placement), and the builder's own tree stays. What closed the grade were the
RTL and flow changes of runs r40 to r52 (``runs/r40_grade120_closure.rst``):
the delay-line gates take their enable from one register beside the writing
pipe, so the early gate clock no longer meets an OR across the pipe; the
scheduler's input register has one gate for the samples at the west edge and
one for the address and tag fields in the centre, so neither tree spans the
die; and after the tree is built, registers and gates that capture from the
FFT ports or ``dec_ready`` short of 0.15 ns of setup get ``clkbuf_1`` cells
ahead of their clock pins, at most four a pin, while what they launch keeps
0.1 ns and registers on port paths stay within 0.35 ns of the mean arrival
(sign-off allows 0.5 ns). The ECO gives the same cells to registers that its
setup repair leaves short. The trunk alone took 2.4 to
3.0 ns to the taps on estimated wires, about 0.45 ns a stage, against the
0.25 ns planned. The builder balances no listed tree against another, so the
gated trees, one gate deeper than the taps' own, ended up to 1.6 ns apart
from them, and the pads that even them out cost as much latency as the trunk
saved. ``runs/r35_clock_trunk.rst`` gives the figures and what limits them.

Clock tree of the two-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's aims at ss on sign-off's extraction are at most 0.25 ns of
skew over registers and SRAM clock pins and a mean latency of at most
4.0 ns. Its die is 82 um lower than the four-lane one and has 16,742 sinks
against about 18,100, so the builder's tree should need the same levels as
r33's (9 to 13) and the same 1.4 to 1.6 ns to bring the clock from the pin on
the south edge to the bands. r34 to r37 measured about 0.45 ns a stage for a
planned trunk of ``clkbuf_16`` cells 500 um apart, and showed that the builder
leaves the gated trees, one gate deeper, unbalanced against a trunk's taps,
so a planned trunk would cost as much latency as the builder's upper tree and
would not shorten it. The first runs (l2-r02 and l2-r03) built the builder's
tree with release 1.2's settings before this plan was written, so the plan
takes that tree as the first of three attempts, each aimed at one of the
causes that r33, r54 and l2-r02 showed:

#. The builder's tree with release 1.2's settings and the delay cells ahead
   of late captures (l2-r04). We expected about r33's 4.47 ns mean, less the
   lower band 1, and the skew that the delay cells spend on purpose on top of
   the builder's 0.25 ns bound.
#. The same tree without the delay cells (``capture_delay_cells`` 0 and no
   ECO captures), because on r54 they set the latest arrivals. We expected
   the skew of the gated trees alone, about 0.7 ns, and no gain in latency.
#. Non-default rules on every level of the tree and at most 400 um between
   its cells, because the first three levels of l2-r02 took 1.7 ns over about
   1,300 um of wire. We expected the upper levels to speed up.

The figures at ss, from ``scripts/clock_tree.tcl`` on the flow's own
extraction (the routed layout where it exists, else the tree stage's
placement wires), are:

.. list-table:: Clock tree attempts of the derivative
   :header-rows: 1

   * - Attempt
     - Stage measured
     - Mean latency
     - Spread of late arrivals
     - Levels
     - Setup
   * - 1, l2-r04
     - routed, before the ECO
     - 4.660 ns
     - 1.090 ns
     - 10 to 13
     - -0.08 ns at the route stage, met by sign-off after the ECO
   * - 2, no delay cells
     - routed, before the ECO
     - 4.672 ns
     - 0.751 ns
     - 10 to 13
     - -1.57 ns at the route stage, on captures from the FFT ports
   * - 3, rules on every level
     - tree stage, placement wires
     - 6.455 ns
     - 0.436 ns
     - 17 to 19
     - -0.51 ns at the tree stage

None meets the aims. The delay cells cost about 0.34 ns of spread, but
without them the captures from the FFT ports miss setup by up to 1.57 ns,
because the port budgets count from the tree's mean arrival while the
scheduler's input registers and gates sit at the west edge, early in the
tree. Rules on every level kept the skew to 0.44 ns but doubled the levels,
because the builder then places its cells at most 400 um apart and fans out
less. What limits the mean is the upper tree from the pin on the south edge,
1.5 to 1.7 ns to the bands in every attempt, and what limits the skew are the
gated trees and the delay cells. The derivative keeps attempt 1. Its figures
on sign-off's extraction are in the README.

Port budgets
------------

The locked limits give each port a share of the period. The chip may take up
to the input delay from its launching edge to an input pin, and up to the
output delay from an output pin to its capturing edge, with both edges counted
at the mean clock arrival of the block's registers. Every minimum is 0, and
the budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input.

==========  ==========  ================  =================  =========
Ports       Mode        Input delay (ns)  Output delay (ns)  Load (fF)
==========  ==========  ================  =================  =========
``fft_*``   functional  3.7               3.7                10
``dec_*``   functional  4.6               4.6                30
others      functional  4.6               4.6                20
all         scan test   16.0              16.0               20
==========  ==========  ================  =================  =========

The clock has 0.3 ns of setup and 0.05 ns of hold uncertainty in both modes.
The whole block is held to a slew of 0.75 ns. The 120 MHz grade keeps the same
absolute budgets at 8.333 ns. The layout's own constraints keep two reserves
for respin A1 that sign-off does not hold: 1.5 ns more setup uncertainty at
the accept register, and 0.15 ns more input delay on ``fft_data[7]``, which A1
also routes to tag field 9.

Reset, scan and test
--------------------

``rst_n`` is asserted asynchronously and released through the two-flop
synchronizer ``u_reset_sync``. It has no input delay, and its wire to the
synchronizer is bounded to one period without a hold check.

Every flip-flop is a scan flop. The 18,091 scan flops of r22, spares included,
form 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0, 3, 6, 9 and
12 hold 1,130 flops and the other eleven hold 1,131. All of them are on
``clk``, so no lockup latch is needed. ``scan_en`` is buffered as a tree
inside the block. ``test_mode`` high forces every clock gate on and takes
``rst_n`` straight to the registers, past the synchronizer. Note that
``scan_out[i]`` is driven from the last flop of chain ``i`` in both modes, so
it toggles in functional operation too, although the RTL ties it low.

==========  ===========  =============  ========================
Mode        ``scan_en``  ``test_mode``  Clock
==========  ===========  =============  ========================
functional  0            0              ``core_clk``, 9.259 ns
functional  0            0              ``core_clk``, 8.333 ns (120 MHz grade)
scan test   timed        timed          ``scan_clk``, 40 ns
==========  ===========  =============  ========================

In the scan test mode ``scan_en`` and ``test_mode`` are timed from their ports
with the 16 ns input budget, at both corners, so the mode covers shift,
capture and the switch between them, as well as ``test_mode`` into the clock
gates' test enables and the reset bypass. The scan test timing model
(``wimble_chest_shift_CORNER.lib``) therefore carries setup and hold arcs for
both ports, and it serves both grades.

What the chip provides
----------------------

* The met5 grid continues into the block's straps at their heights and width,
  and feeds each strap at both the west and the east edge.
* The chip's grid keeps its drop up to the feed pins within the rest of
  the chip's IR-drop budget.
* No signal crosses the block on any layer. met1 to met4 are blocked in the
  abstract, and met5 between the straps must stay free as well, although the
  abstract leaves it open.
* Each input is driven and each output loaded within the port budgets above.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.
* The chip's clock tree allows for the block's insertion delay.

Metal-only respin A1
--------------------

A1 changes the function in two ways (the specification, Metal-only respin A1).
A data beat is accepted only if the A0 rule accepts it and the antenna-summed
power of its old estimate is at least ``2^6`` in units of the estimate ``H``,
whatever exponent the estimate is stored with (``Q >= 2^(6 + xmin)``). Status
bit 9 becomes a sticky pilot-failure bit, which a configuration beat clears
with ``fft_data`` bit 7. Both changes use spare cells that A0 already places,
and A0 registers whose inputs move to new nets.

Only the mcon, met1 to met4 and via1 to via3 masks change. The chip must
re-order those eight masks (mcon, met1, via1, met2, via2, met3, via3, met4)
and can reuse all other masks of A0. The pins, the abstract and the timing
model's arcs are those of A0, apart from the paths through the accept register
and the status word. Of these only the clear bit reaches a port. It enters at
``fft_data[7]``, which now also loads ``u_scheduler.tag_fields[9]``, and the
setup and hold arcs of that pin are A1's.

.. table:: Spare cells used by A1 on r54

   =================  ==========  =====  ====  ===  ====
   Change             Scan flops  NAND2  NOR2  INV  MUX2
   =================  ==========  =====  ====  ===  ====
   power term         27          17     29    10   41
   pilot-failure bit  1           3      3     0    17
   =================  ==========  =====  ====  ===  ====

Sixteen of the scan flops carry the beat's ``xmin`` from lane 2's exponent
register to combine's ``Q``, each fed by a MUX2 beside the register before it,
and 27 INV or NOR2 invert the bits of ``Q`` beside their registers. Thirteen
MUX2 serve as repeaters on long routes. The cells were each taken within
132 um of the point that the ECO chose, and the multiplexer, the
pilot-failure flop and its gates stand within 17 um of the accept register.

We check that A1 is metal-only by a layout XOR against A0. Every layer but
mcon, met1 to met4 and via1 to via3 (with their pin and label purposes) must
XOR empty, and the top cell's instances must be the same apart from the
router's via cells. ``make xor-bad`` proves the check on copies of A0, where a
moved cell and an added poly shape must fail and a met2 wire with a via2 must
pass. A1 is built on the finished A0 in four steps:

#. ``make a1-finish`` patches a copy of the tree, synthesizes it, applies the
   metal-only ECO to A0's layout and finishes A1.
#. ``make a1-synth-eco`` writes A1's synthesized netlist for sign-off: A0's
   synthesized netlist, in which the registers that the patch changes or adds
   (15 on r33, 12 of them new) take their cones from the synthesis of the
   patched RTL in the first step. It reads no layout, so sign-off judges the
   ECO's spares against logic synthesized from the patch. The other registers
   keep A0's cones, because that synthesis also arranges untouched logic, such
   as the lanes' multipliers, otherwise.
#. ``make xor`` writes the XOR report, whose last line must read
   ``XOR: EMPTY``.
#. ``make views`` makes the views of both layouts, with ``xor.txt`` in A1's.

The ECO's inputs include A0's finished database, so ``make a1-finish`` builds
A1 again whenever A0 changes. On r54 it uses 148 spares and reroutes 239
nets, with no router or antenna violation.

Checks
------

These checks ran on r54 as the committed flow builds it and on A1 built on it.
The finish, floorplan, spare, scan, equivalence, ECO and XOR checks are those
of the CI dry run on a clean clone of commit 947f1ce, which rebuilt both
layouts equal to the byte to those in ``build/r54`` and ``build/a1_r54``; the
negative cases, A1's gate-level bench and the views ran on those two folders.

.. list-table::
   :header-rows: 1

   * - Check
     - r54 (A0)
     - A1 on r54
   * - unrouted nets, placement and macro errors, open supplies (finish stage)
     - none
     - none
   * - router and antenna violations after the ECO
     - none
     - none, 124 nets rerouted, 58 spares used
   * - layout tool's worst slack after the last ECO round, on sign-off's
       extraction rules at 8.333 ns
     - setup +0.02 ns (slow), hold +0.07 ns (fast)
     - setup +0.015 ns (slow), hold +0.064 ns (fast); A0 read +0.016 ns and
       +0.064 ns in the same session
   * - ``make check-floorplan`` and its bad-input case
     - 21 of 21 pass (57.1% of the rows); the bad copy fails 4 checks, as it
       must
     - unchanged cells and outline
   * - ``make check-spares``, ``make check-scan-flush``
     - 2.50% spares, reach met; 16 chains of 1,132 to 1,133 flops flushed
     - not run (the chains are A0's)
   * - equivalence with the RTL (and the negative case)
     - equal; the copy with ``dec_valid``'s output buffer inverted is
       found (not equivalent)
     - equal to the patched RTL; the copy with ``dec_valid``'s output buffer
       inverted is found (not equivalent)
   * - layout XOR against A0 (``make xor``, ``make xor-bad``)
     - n/a
     - empty on 36 layers, same 229,821 instances; a moved cell and an added poly shape are found, a met2 wire with a via2 passes
   * - A1 bench (``scripts/a1_bench.sh``)
     - n/a
     - 18 of 18: model tests, case check, 16 bench runs
   * - A1 gate-level bench (``make a1-gate-bench`` and ``-bad``)
     - n/a
     - stalls and back_to_back pass on the synthesized and the routed
       netlist (2,556 and 2,871 outputs checked); both runs fail on the copy
       with ``dec_valid`` inverted
   * - views and their read-back (``make views``, ``make views-check-bad``)
     - every view passes; IR drop 1.05% and 1.33% at 108 MHz, 1.16% and
       1.47% at 120 MHz (estimates); the broken copy fails on its four views
     - every view passes; the same IR drop; worst slack within 1 ps of A0's
       at ss (+0.014 ns at 120 MHz) and +0.064 ns of hold at ff; XOR empty

The same checks passed on r33 and A1 on it (release 1.1, this file at commit
91b2522), with an IR drop of 1.01% on ``vccd1`` and 1.28% on ``vssd1`` at
191 mW (estimates).

The tables of release 1.0 (r22) gave the same checks on r22 and A1 on it, all
passing, with an IR drop of 1.25% on ``vccd1`` and 1.59% on ``vssd1`` at
234 mW (estimates).

On r33 the layout tool's timing reports in the views read about 0.1 ns worse
at the slow corner than sign-off did on the same layout. On r54 they read
15 ps worse at the slow corner at both periods and the same at the fast
corner (the table in Corners).

Sign-off's restricted runs before the whole runs:

.. list-table::
   :header-rows: 1

   * - Check
     - r22 (``build/signoff/r22d``, ``r22``)
     - A1 on r22 (``build/signoff/a1_r22``, ``a1_frozen``)
   * - slack
     - pass, setup +0.017 ns at ``ss_100C_1v60``, hold +0.078 ns at
       ``ff_n40C_1v95``
     - pass, setup +0.017 ns, hold +0.078 ns
   * - electrical
     - pass, 19 items
     - pass, 19 items
   * - clocks
     - pass on r22a, whose tree r22 keeps: port skew 0.19 ns at the slow
       corner (at most 0.5 ns), clock slew 128 ps at the typical corner
     - not run alone
   * - antenna, structure, routing
     - antenna pass on r22a
     - pass
   * - bench, frozen
     - n/a
     - bench 15 of 15; frozen 9 of 9 (met5, via4, cells, placement, pins,
       outline)

Sign-off
--------

The whole sign-off runs of A0 and A1 (``make signoff``) are recorded in
``runs/signoff.csv``, with excerpts in ``runs/signoff_excerpts.rst``, and
summarized in the README.
