r31: SRAM and delay-line gates without the lane gates
=====================================================

r31 drops the lanes' gates of r28 to r30 and keeps the SRAM port gates with
their closing edge, one gate for each smoothing unit's delay lines, and
clkbuf_8 at the leaves. The tree had 1,810 buffers in 13 levels, and its
stage's repair ended at -0.12 ns, as r22's at -0.13 ns. Routing read -0.98 ns
on the layout tool's estimate and 0.00 ns on sign-off's extraction at the
start of the ECO. The ECO's first round then took the reset recovery into
antenna 2's smoothing unit to -9.92 ns: its slew and neighbour repairs strung
buffers along the reset nets (74 buffers on 68 nets), as in r29 and r30.

The ECO now keeps the reset network as routed. It traces it from every set
and reset pin back through buffers, inverters and the test-mode bypass, and
marks those nets and cells untouchable for its repairs (92 nets and 89 cells
on r31). Run r32 is r31's routed layout with that ECO.
