r38: the output queue and ``dec_ready`` at the 120 MHz grade
============================================================

In r34 the worst endpoints were the output queue's head registers, reached
from ``dec_ready`` across 1,700 um, since the queue stands in the centre
column and the decoder pins on the east edge. r38 tried two changes on r34's
constraints, each on a copy of the RTL that was not committed, and each run
to the tree stage or to global routing.

The RTL change leaves the queue's behaviour at its ports as it was. The ring
takes every arriving beat at the write pointer, pushed or not, so that its
600 write enables no longer depend on ``dec_ready``. A beat that goes
straight to the head leaves a copy in a free slot, which is never read and
which the next push overwrites. The next head is chosen by the ring's fill
alone (``stored != 0``), which equals a pop whenever the head is free, so
that ``dec_ready`` reaches only the head's enable:

.. code-block:: systemverilog

   assign ring_holds = stored != 4'd0;
   assign head_next = ring_holds ? ring[read_pointer] : (arrives ? incoming : '0);
   ...
   end else if (head_free) begin
     dec_valid <= ring_holds || arrives;
     head <= head_next;
   end

The testbench passed all 12 runs of ``make bench`` on the changed RTL. No
equivalence proof against the committed RTL was run.

.. list-table:: r38 runs (layout tool, ss)
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS (ns)
     - Fullest unit box
     - Result
   * - a
     - write change only; head and control in a 40 um strip at the east end of
       band 2
     - -2.29
     - band 2 of column 3, 94.4%
     - ``dec_ready`` still ran through the ring's read multiplexer in the
       centre, because the head's data took ``pop``
   * - b
     - both changes; the strip as in a
     - -1.42
     - band 2 of column 3, 96.3%
     - lane 3 missed by 3.17 ns after the tree; global route failed with
       congestion
   * - c
     - both changes; the whole queue in the centre, as in r34
     - -0.11
     - band 2 of column 0, 96.4%
     - ``dec_ready`` met within 0.11 ns at placement; 18,332 tracks over at
       placement, lane 0 missed by 5.90 ns after the tree, global route
       failed

The RTL change takes ``dec_ready`` out of the ring and the head's data, and
in run c the queue's paths came within 0.11 ns at placement. What stops the
grade is area at the die's edges. The two outer columns' band boxes were 86
to 96% full in every run at 8.333 ns (r33: 83 to 92%), because the inner
columns reach 200 um into the centre column and the outer ones cannot, and
synthesis at the shorter period adds 8,500 cells. Any strip taken from band 2
of column 3 for the queue pushes that box over 94%, and a new draw of the
synthesized cells (run c) tipped band 2 of column 0 into congestion.

Not committed: the RTL change and the strip. Not run: equivalence of the
changed RTL, sign-off, routing of runs a to c to the end.
