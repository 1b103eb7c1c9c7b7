r23: diffusion on the SRAM read-data outputs
=============================================

The kit's SRAM LEFs give the read-data outputs (``dout0``, ``dout1``) no
diffusion area, so the router's antenna check sees nothing on those nets that
can drain charge and holds met4 to the bare side-area ratio of 400. The repair
therefore adds diodes on the read-data nets, and on r22a one of them took
``dout0[11]`` of antenna 2's store bank B to 30.18 fF against the 27.56 fF
limit (an estimate, as the SRAMs have a typical view only).

``scripts/sram_gate_area.py`` now traces every output pin as well, down the
same hierarchy walk as the inputs, and writes the sum of the drain and source
diffusion on the net as the pin's ``ANTENNADIFFAREA``. In both macros every
read-data pin ends at the output inverter of the sense amplifier
(``sky130_fd_bd_sram__openram_sense_amp``), an nfet of W = 0.65 um by its drain
and a pfet of W = 1.26 um by its source. The kit's SRAM netlists carry no AD or
AS on any device line (OpenRAM's own estimate of 0.375 W appears only in
comments), so the script takes W times 0.29 um, the diffusion length that
the kit's schematic symbols give a single finger, which makes 0.1885 + 0.3654
= 0.5539 um2. We extracted the sense amplifier's layout with Magic as a check,
and its AS figures on the output are the same two numbers. The input figures of
r15 are unchanged, and an output that reaches no drain, source or diode stops
the script (seen on a netlist copy without the output inverter, and on one with
``dout0[5]`` renamed).

.. list-table:: Antenna areas written into the LEF copies
   :header-rows: 1

   * - Macro
     - Pins
     - Gate area (um2)
     - Diffusion (um2)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 57 data, address, mask and select inputs
     - 0.6
     - none
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``clk0``, ``clk1``
     - 0.222
     - none
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 64 outputs (``dout0[31:0]``, ``dout1[31:0]``)
     - none
     - 0.5539
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 32 data, address, mask and select inputs
     - 0.6
     - none
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``clk0``, ``clk1``
     - 0.222
     - none
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 16 outputs (``dout0[7:0]``, ``dout1[7:0]``)
     - none
     - 0.5539

With 0.5539 um2 on the pin, the technology LEF allows met4 a side-area ratio of
2,821.56 instead of 400. The lower layers gain nothing, because the pins are on
met4 and wires below it are not yet joined to the sense amplifier when they are
etched. This is the worst read-data net of the routed layout with its diode
removed and the new views::

   Net: _000408_
     Layer: met3
         Partial area ratio:  804.02
         Required ratio:  400.00 (Side area) (VIOLATED)
     Layer: met4
         Partial area ratio:  228.81
         Required ratio: 2821.56 (Side area)

We checked the baseline layout of the committed flow, built before this change,
with the router's own antenna check, reading its routed and finished DEFs beside
either the flow's current SRAM views or the new ones. The diodes on the 784
read-data nets were taken out of a copy in memory, their wires were left in
place, and the check was run again. The last column is the largest ratio on
each net against its limit, taken from the check's verbose report, and counts
the nets that a repair with the flow's margin of 30% would still treat.

.. list-table:: Read-data nets on the baseline layout
   :header-rows: 1

   * - Layout
     - SRAM views
     - Diodes on the nets
     - Nets over their ratio
     - Nets over 70% of it
   * - routed
     - flow's
     - 59
     - 0
     - 47
   * - routed
     - new
     - 59
     - 0
     - 24
   * - routed
     - flow's
     - removed
     - 31
     - 99
   * - routed
     - new
     - removed
     - 2
     - 28
   * - finished
     - flow's
     - removed (55)
     - 28
     - 67
   * - finished
     - new
     - removed (55)
     - 0
     - 2

The two routed nets that still fail are ``dout0[23]`` of antenna 1's store
bank B (2.01 times its limit) and ``dout0[22]`` of antenna 2's (1.03 times),
both on met3, so those nets keep their diodes. The net that r22a overloaded
stands at 0.75 of its met4 limit without its diode on the flow's views, which
is inside the repair margin, and at 0.33 on the new views.

The SRAM views are inputs of every stage, so the next ``make flow`` rebuilds
from synthesis, and sign-off's antenna check reads the same LEF copies. The
flow has not been run on the new views, so the diodes that its repair will
actually add, and sign-off's antenna and electrical checks on them, are not yet
known.
