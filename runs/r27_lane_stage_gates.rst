r27: stage gates in the lanes as well
=====================================

r27 gives every stage of the lanes' forward path, delay lines and return path
a gate of its own as well (240 gates in all), with the delay lines split into
one register block a stage. The registers' names changed with the split, so
the unit plan and the respin group were renamed to follow. Power fell to
184.22 mW (sign-off's ``--only power`` on its layout): sequential 52.28 mW,
clock 37.83 mW, macros 58.54 mW. But the tree grew to 2,036 buffers in 13
levels, the placement's global route had 12,070 tracks over, and routing
detoured so far that the routed layout missed by 2.72 ns and the ECO ended at
-1.04 ns. Per-stage gates were dropped.
