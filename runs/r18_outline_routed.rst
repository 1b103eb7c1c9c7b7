r18: r12's floorplan at the outline, routed
============================================

r12 overflowed the placement stage's global route by 9,833 tracks, and r11 to
r14 were not routed on that figure. The third design review pointed out that
overflow at placement does not decide routability in this flow: r02 routed
with 17,837 tracks over at placement. r18 therefore takes r12's settings
through the clock tree, routing and the ECO, with the flow of the time (sign-off's
cell LEFs, a tie per load, the respin groups and the 200 um clock clusters),
at four threads::

   make eco FLOW_DIR=build/fp2 FLOW_SETTINGS=runs/r12_settings.tcl   (threads 4)

.. list-table:: r18 by stage
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - 54.3% of the rows at the start; bands 2 of the outer antennas 86 to 87%,
       8,753 tracks over the adjusted capacity, all with free tracks
   * - clock tree
     - 8 to 10 levels, latency 3.29 to 3.81 ns at ss, skew 0.52 ns; setup and
       hold met on estimated parasitics
   * - global route
     - 10,064 tracks over the adjusted capacity, all with free tracks
   * - detailed route
     - 0 violations, 0 antenna violations after repair
   * - ECO, on its own extraction
     - setup -1.20 ns on ``fft_data[56]`` and -0.63 ns on ``fft_data[55]`` into
       ``u_scheduler.samples0``; every other path +0.03 ns or better; hold met

The layer adjustments leave free tracks under the adjusted capacity, so the
overflow of the global route was absorbed by the detailed router. The two
failing paths cross the die from the sample pins at the west edge to the
scheduler in the centre column's south row, through buffers of 1.3 and 1.6 ns
on the longest wires::

   3.70    7.66 ^ input external delay
   1.30   11.72 ^ load_slew62761/X (sky130_fd_sc_hd__buf_4)
   1.62   13.34 ^ load_slew62762/X (sky130_fd_sc_hd__buf_6)
  -1.20   slack (VIOLATED)

Decision: the floorplan at the outline routes. The scheduler's 96 input
registers move to a 40 um strip of band 2 at the west edge, by the pins, and
the rest of the scheduler stays in the centre (r19, the flow's new default).
No sign-off run was made on r18.
