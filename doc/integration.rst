wimble-chest integration notes
==============================

``wimble_chest`` reaches the chip as one hardened sky130hd block of 109,791
standard cells without fill, decap and taps (82,288 of them from synthesis)
and 13 SRAM macros, 3637.68 x 1879.52 um, clocked at 108 MHz (9.259 ns). Its
signals are routed on met1 to met4, and met5 carries only its supply straps.
Every figure on this page is from r10, the layout that the committed flow
builds (Runs, row r10), unless it names another run.

Views
-----

``make views`` writes the hand-off into ``$(FLOW_DIR)/handoff`` once the
layout is finished, and then reads every view back. ``FLOW_DIR`` selects the
layout (``build/flow`` for r10).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (r10)
   * - layout, pins drawn on their metal
     - ``wimble_chest.gds``
     - 172 MB
   * - routed netlist, scan chains stitched, without fill, decap and taps
     - ``wimble_chest.v``
     - 16.3 MB
   * - abstract
     - ``wimble_chest.lef``
     - 90 kB
   * - timing model, functional mode, one for each corner
     - ``wimble_chest_CORNER.lib``
     - 472 to 558 kB
   * - timing model, scan shift mode, one for each corner
     - ``wimble_chest_shift_CORNER.lib``
     - 472 to 558 kB
   * - parasitics of every net, one for each corner
     - ``wimble_chest_CORNER.spef``
     - 170 to 181 MB
   * - constraints of both modes, with the files that they source
     - ``constraints/wimble_chest_func.sdc``, ``_shift.sdc``, ``_flow.sdc``,
       ``_common.sdc``
     - 5 kB

The constraints folder also holds ``_layout.sdc``, which only the layout
stages read. Neither mode sources it.

Each corner's models and SPEF are made in a session of their own, with only
that corner's cell Liberty loaded. With several corners in one session, the
fast model would take the slow clock-to-output delay and hide hold misses at
the chip. The models are written from the mode's constraints without their
``set_driving_cell`` lines, because a driver on the clock port would be counted
into every arc. The SPEF comes from the same extraction that times the models.

The mode files source the others by their path from the folder of the views,
and the port budgets source the sign-off tool's helper
(``/opt/signoff/sdc.tcl``). The functional file holds ``scan_en`` and
``test_mode`` at 0 and reads the layout flow's constraints. The shift file
puts ``scan_clk`` (40 ns) on ``clk``.

``make views`` ends with a check that every view is there, is not empty and
reads back: the GDS as a whole stream, the netlist linked against the cells,
each SPEF against that netlist, each mode's constraints, the LEF (whose signal
pins must be the netlist's ports) and each model. ``make views-check-bad``
breaks a copy of the hand-off and passes only if the check fails on it. Note
that ``make views`` depends on the finished layout, so it reruns the layout if
the flow's settings have changed since. The views of an older layout as it
stands are made with ``make views FLOW_DIR=build/flow -o build/flow/finish.odb``,
for example. ``make -n views`` lists every stage even when none would run,
because make cannot see under ``-n`` that the stages' sum files stay
unchanged.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
     - Clock insertion delay (ns)
     - Mean clock arrival (ns)
   * - slow
     - ``ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - 3.52 to 4.30
     - 4.16
   * - typical
     - ``tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - 1.96 to 2.40
     - 2.34
   * - fast
     - ``ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - 1.30 to 1.60
     - 1.56

The SRAMs have a typical view only, which stands in at every corner behind a
10% derate on the macros' own delays (5% on everything else). The extraction
takes the kit's ``*.calibre`` rules, as sign-off does. The insertion delay is
the views' own figure. It runs from the ``clk`` pin to the earliest and the
latest clock pin of a register or SRAM, with the derates. The mean arrival is
sign-off's, from its restricted run on r10, and the port budgets count from
it.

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
     - y 435.39 to 768.89
   * - east
     - met3
     - ``dec_valid``, ``dec_ready``, ``dec_soft[29:0]``, ``dec_channel[2:0]``,
       ``dec_subcarrier[5:0]``, ``dec_kind``
     - y 1239.15 to 1394.49
   * - south
     - met2
     - ``clk``, ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``,
       ``test_mode``
     - x 1606.48 to 2085.94

The ``fft_*`` pins lie beside the scheduler in band 2 and the ``dec_*`` pins
beside the output queue in band 1 (wimble_chest layout flow, Pins). ``clk`` is
centred at x = 1927.63 um on the south edge, below the centre column where the
tree is rooted. The abstract blocks li1 to met4 over the whole block.

Power
-----

The supplies are ``vccd1`` and ``vssd1``. Each has 17 horizontal met5 straps,
3.2 um wide at a pitch of 108.8 um, which run across the whole block. The
``vccd1`` straps are centred 32.64 um above the south edge and every 108.8 um
after, up to 1773.44 um. The ``vssd1`` straps lie 54.4 um above each ``vccd1``
strap, from 87.04 to 1827.84 um. Every strap ends in a supply pin at both the
west and the east edge (6 um long), and the grid is designed to be fed at both
ends. Between its pins a strap is a blockage in the abstract, so that the chip
routes nothing into it.

Clock
-----

``clk`` drives every register, the 78 clock gates and the 18 SRAM clock pins
in use through the block's own tree. Sign-off counts 18,531 clock pins at its
leaves. The models carry the tree's insertion delay in their arcs, so the hold
time at an input is large (2.5 to 3.1 ns at the slow corner for
``fft_data[0]``, over the model's slew table). The chip's tree must therefore
reach ``clk`` earlier than its own registers by about the block's insertion
delay. At the slow corner sign-off reads 0.43 ns of skew over the whole tree,
and the skew among the 926 registers at the ports is in the checks below.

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

Every flip-flop is a scan flop. The 18,513 scan flops, spares included, form 16
chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold 1,157 flops
and chain 15 holds 1,158. All of them are on ``clk``, so no lockup latch is
needed. ``scan_en`` high shifts the chains. It is buffered as a tree inside the
block. ``test_mode`` high forces every clock gate on and takes ``rst_n``
straight to the registers, past the synchronizer. Note that ``scan_out[i]`` is
driven from the last flop of chain ``i`` in every mode, so it toggles in
functional operation too, although the RTL ties it low.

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

Checks of r10
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make views``: 16 views read back
     - pass
     - 91 s
   * - ``make views-check-bad``: a cut SPEF, a cut model and a missing SDC
     - fails on exactly those three
     - 6 s
   * - ``make equiv``: ``final.v`` against the RTL, with ``scan_en`` and
       ``test_mode`` at 0 and ``scan_out`` left out
     - equal
     - 86 s, 30 s of it synthesis
   * - ``make equiv-bad``: one NAND2 of ``final.v`` turned into a NOR2
     - a difference at ``dec_soft[5]``, traced to that gate
     - 116 s

Sign-off's restricted run on r10 covered structure, slack, electrical, clocks,
routing and antennas.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass, no net with two drivers
   * - slack, 45 items
     - pass, setup +0.061 ns at ``ss_100C_1v60`` in the functional mode and
       hold +0.114 ns at ``ff_n40C_1v95`` in both modes
   * - electrical
     - no miss of its own, no pin over its slew, capacitance or fanout
       limit, and every port buffered
   * - clocks, 10 items
     - pass, port skew 0.19 ns at the slow corner (at most 0.5 ns) and clock
       slew 121 ps at the typical corner (at most 150 ps)
   * - routing
     - pass, no open, short or rule violation, and no net above met4
   * - antenna
     - open, 11 nets on met4 over their ratio, worst at
       ``gen_antenna[2].u_store.u_bank_a.u_macro/din0[4]`` (4,702 against
       400)

The electrical check failed only because it found nothing left under the r02
row of ``signoff/pending``, and that row has since been removed. The 11
antenna nets are listed as open in ``signoff/pending``. The layout tool's own
antenna check passes them, so its repair never acts on them.

DRC and LVS were not run on r10. They ran on r09 in its whole sign-off run,
as did the checks of placement, macros, the power grid, IR drop, corners and
parasitics, none of which ran on r10 either. r10 has had no whole sign-off run
of its own. The repair of its antenna nets will change the routing, and with it
the GDS and the SPEF, so the views of r10 serve the chip's floorplan and timing
until a later layout replaces them.
