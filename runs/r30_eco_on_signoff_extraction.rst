r30: r29 with the ECO on sign-off's extraction
==============================================

r30 repeats r29 with the ECO of run r24, which reads sign-off's extraction and
the constraints behind it. The routed layout, -2.29 ns on the layout tool's
estimate, read -0.24 ns there. The first round's repairs strung buffers along
the reset net again and ended at -5.34 ns on recovery into antenna 0's
smoothing unit, the path starting at ``rst_n`` through the test-mode bypass.
