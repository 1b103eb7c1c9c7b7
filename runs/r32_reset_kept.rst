r32: r31's routed layout with the reset network kept
====================================================

r32 runs the ECO on r31's routed layout with the reset network marked
untouchable (92 nets and 89 cells). Its first round ended with setup and hold
met. The second round, which kept 15% of every load limit in hand as r22 had
needed, strung nine buffers along antenna 0's store bank B ``dout0[19]``, a
read-data net that had met its 27.6 fF limit, and left it over the limit
(0.04 pF) and 0.36 ns short of setup. A setup repair behind the last load
repair brought that to -0.06 ns.

A scripted stage behind the ECO that took such chains out was tried next on
the same database. Wired straight from the pin, the nets of 12 chains overloaded
their pins (up to 0.08 pF), because their routes ran round the crowded rows of
band 2, and one buffer beside the pin found no free site nearer than 398 um.
That stage was dropped, and the load margin of the second round was found to be
the cause: since r24 the ECO reads sign-off's extraction, which the margin had
covered for.
