r29: clkbuf_8 at the tree's leaves
==================================

r22's 457 leaf buffers are clkbuf_16 and draw 22.4 mW of 233.8 mW while
driving 150 to 230 fF each. r29 is r28 with ``-sink_clustering_buffer
sky130_fd_sc_hd__clkbuf_8``. The tree had 2,127 buffers in 15 levels and its
stage's repair ended at -0.32 ns; routing at -2.29 ns (the layout tool's
estimate) from antenna 0's old mantissa at stage 18 to the update stage, with
the delay-line branch 0.53 ns later than the update stage's. The ECO's first
round then strung 60 buffers along the reset net from ``rst_n`` and ended at
-11.22 ns, so the layout was not closed. Sign-off's power run on it gave
181.07 mW: sequential 52.78, clock 33.69 (37.83 in r27 with clkbuf_16
leaves), macros 58.63 and combinational 35.97 mW.
