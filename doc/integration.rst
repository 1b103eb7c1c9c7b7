wimble-chest integration notes
==============================

``wimble_chest`` reaches the chip as one hardened sky130hd block of about
82,000 standard cells and 13 SRAM macros, 3462.88 x 1653.76 um, clocked at
108 MHz (9.259 ns). Its signals are routed on met1 to met4, and met5 carries
only its supply straps. Every figure on this page is from r02, the first
layout pass (Runs, row r02), unless it names another run.

Views
-----

``make views`` writes the hand-off into ``$(FLOW_DIR)/handoff`` once the
layout is finished, and then reads every view back. ``FLOW_DIR`` selects the
layout (``build/flow`` for r02).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (r02)
   * - layout, pins drawn on their metal
     - ``wimble_chest.gds``
     - 154 MB
   * - routed netlist, scan chains stitched, without fill, decap and taps
     - ``wimble_chest.v``
     - 15.8 MB
   * - abstract
     - ``wimble_chest.lef``
     - 95 kB
   * - timing model, functional mode, one for each corner
     - ``wimble_chest_CORNER.lib``
     - 469 to 555 kB
   * - timing model, scan shift mode, one for each corner
     - ``wimble_chest_shift_CORNER.lib``
     - 469 to 556 kB
   * - parasitics of every net, one for each corner
     - ``wimble_chest_CORNER.spef``
     - 165 to 176 MB
   * - constraints of both modes, with the files that they source
     - ``constraints/wimble_chest_func.sdc``, ``_shift.sdc``, ``_flow.sdc``,
       ``_common.sdc``
     - 4 kB

Each corner's models and SPEF are made in a session of their own, with only
that corner's cell Liberty loaded. With several corners in one session, the
fast model would take the slow clock-to-output delay and hide hold misses at
the chip. The models are written from the mode's constraints without their
``set_driving_cell`` lines, because a driver on the clock port would be counted
into every arc. The SPEF comes from the same extraction that times the models.

The mode files source the others by their path from the folder of the views,
and the port budgets source the sign-off tool's helper
(``/opt/signoff/sdc.tcl``). The functional file holds ``scan_en`` and
``test_mode`` at 0 and reads the layout's constraints. The shift file puts
``scan_clk`` (40 ns) on ``clk``.

``make views`` ends with a check that every view is there, is not empty and
reads back: the GDS as a whole stream, the netlist linked against the cells,
each SPEF against that netlist, each mode's constraints, the LEF (whose signal
pins must be the netlist's ports) and each model. ``make views-check-bad``
breaks a copy of the hand-off and passes only if the check fails on it. Note
that ``make views`` depends on the finished layout, so it reruns the layout if
the flow's settings have changed since. The views of an older layout as it
stands are made with ``make views FLOW_DIR=build/flow -o build/flow/finish.odb``,
for example.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
     - Clock insertion delay (ns)
   * - slow
     - ``ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - 4.12 to 5.08
   * - typical
     - ``tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - 2.28 to 2.81
   * - fast
     - ``ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - 1.51 to 1.85

The SRAMs have a typical view only, which stands in at every corner behind a
10% derate on the macros' own delays (5% on everything else). The extraction
takes the kit's ``*.calibre`` rules, as sign-off does. The insertion delay
runs from the ``clk`` pin to the earliest and the latest register clock pin,
with the derates.

Pins
----

Signal pins sit on the block's edge, met3 on the west and east edges and met2
on the south edge. No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - west
     - met3
     - ``fft_valid``, ``fft_ready``, ``fft_data[95:0]``, ``fft_channel[2:0]``,
       ``fft_subcarrier[5:0]``, ``fft_kind[1:0]``
     - y 576.83 to 1208.17
   * - east
     - met3
     - ``dec_valid``, ``dec_ready``, ``dec_soft[29:0]``, ``dec_channel[2:0]``,
       ``dec_subcarrier[5:0]``, ``dec_kind``
     - y 1162.99 to 1219.05
   * - south
     - met2
     - ``clk``, ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``,
       ``test_mode``
     - x 1462.96 to 2001.30

``clk`` is at x = 1681.92 um on the south edge, below the centre column where
the tree is rooted. The abstract blocks li1 to met4 over the whole block.

Power
-----

The supplies are ``vccd1`` and ``vssd1``. Each has 15 horizontal met5 straps,
3.2 um wide at a pitch of 108.8 um, which run across the whole block. The
``vccd1`` straps are centred 32.64 um above the south edge and every 108.8 um
after, and the ``vssd1`` straps 54.4 um above each ``vccd1`` strap. Every
strap ends in a supply pin at both the west and the east edge (6 um long), and
the grid is designed to be fed at both ends. Between its pins a strap is a
blockage in the abstract, so that the chip routes nothing into it.

Clock
-----

``clk`` drives every register, the 78 clock gates and the SRAM clock pins
through the block's own tree. The models carry the tree's insertion delay in
their arcs, so the hold time at an input is large (3.8 ns at the slow corner
for ``fft_data[0]``). The chip's tree must therefore reach ``clk`` earlier
than its own registers by about the block's insertion delay.

Port budgets
------------

The specification's limits give each port a share of the period. The chip may
take up to the input delay from its launching edge to an input pin, and up to
the output delay from an output pin to its capturing edge, with both edges
counted at the mean clock arrival of the block's registers. Every minimum is
0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
     - Driver
     - Load (fF)
   * - ``fft_*``
     - functional
     - 3.7
     - 3.7
     - ``sky130_fd_sc_hd__buf_2``
     - 10
   * - ``dec_*``
     - functional
     - 4.6
     - 4.6
     - ``sky130_fd_sc_hd__buf_2``
     - 30
   * - others
     - functional
     - 4.6
     - 4.6
     - ``sky130_fd_sc_hd__buf_2``
     - 20
   * - all
     - scan shift
     - 16.0
     - 16.0
     - ``sky130_fd_sc_hd__buf_2``
     - 20

The clock has 0.3 ns of setup and 0.05 ns of hold uncertainty in both modes.
The whole block is held to a slew of 0.75 ns.

Reset, scan and test
--------------------

``rst_n`` is asserted asynchronously and released through the two-flop
synchronizer ``u_reset_sync``. In the functional mode it has no input delay,
and its wire to the synchronizer is bounded to one period (9.259 ns) without a
hold check.

Every flip-flop is a scan flop. The 17,687 scan flops form 16 chains from
``scan_in[i]`` to ``scan_out[i]``, of 1,105 or 1,106 flops each, all on
``clk``, so no lockup latch is needed. ``scan_en`` high shifts the chains. It
is buffered as a tree inside the block. ``test_mode`` high forces every clock
gate on and takes ``rst_n`` straight to the registers, past the synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock
   * - functional
     - 0
     - 0
     - ``core_clk``, 9.259 ns
   * - scan shift
     - 1
     - 1
     - ``scan_clk``, 40 ns

What the chip provides
----------------------

* The met5 grid continues into the block's straps at their heights and width,
  and feeds every strap at both the west and the east edge.
* No signal crosses the block on any layer. met1 to met4 are blocked in the
  abstract, and met5 between the straps must stay free as well, although the
  abstract leaves it open.
* Each input is driven and each output loaded within the port budgets above.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.
* The chip's clock tree allows for the block's insertion delay.

Checks of r02
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make views``: 16 views read back
     - pass
     - 130 s
   * - ``make views-check-bad``: a cut SPEF, a cut model and a missing SDC
     - fails on exactly those three
     - 8 s
   * - ``make equiv``: ``final.v`` against the RTL, with ``scan_en`` and
       ``test_mode`` at 0 and ``scan_out`` left out
     - equal
     - 88 s, 30 s of it synthesis
   * - ``make equiv-bad``: one NAND2 of ``final.v`` turned into a NOR2
     - a difference at ``dec_soft[10]``, traced to that gate
     - 132 and 142 s in two runs

r02 misses setup inside the block at the slow corner (Runs, row r02). No model
shows that, because a model holds only the paths through its ports. The views
of r02 serve the chip's floorplan and first timing, and later passes replace
them.
