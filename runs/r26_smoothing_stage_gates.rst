r26: a gate for every delay-line stage of the smoothing units
=============================================================

On r22 the smoothing units' flops draw 32.9 mW and the lanes' 23.7 mW, and
most of them load in every cycle. r26 adds to r25 one clock gate for each of
the 18 stages of each smoothing unit's delay lines, enabled by the writing bit
of the stage before it (72 gates). The tree came out at 1,712 buffers, the
placement's global route at 8,110 tracks over against 4,457 in r25, and the
routing stage's global route ended with congestion near antenna 0's estimate
memory (GRT-0116), so the run stopped there. The 72 gated nets, each with its
own small tree, crowd the crossing channels that the delay lines sit in.
