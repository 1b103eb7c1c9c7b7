A1 trial: both changes as a metal-only ECO before A0's base layers froze
=========================================================================

Both A1 changes were built on A0's routed database by ``flow/a1_eco.tcl``
before the A0 flow was frozen, and each miss went back into A0's plan.

.. list-table:: ECO trials on A0 layouts
   :header-rows: 1

   * - A0
     - Spares used
     - Result on the ECO's own extraction
     - Change to A0
   * - r10 (placed database)
     - mapping only: 11 flops, 7 NAND2, 15 NOR2, 1 MUX2 (power term); 1 flop,
       3 NAND2, 3 NOR2, 9 MUX2 (pilot bit)
     - n/a
     - respin groups sized from it with about 60% to spare: beside
       ``u_combine.sum_power``, in the channel beside the decision memory,
       four copies beside the accept register (r16)
   * - r16
     - 65, 15 of them MUX2 repeaters
     - setup -0.45 ns at ``u_validate.accept`` and -0.71 ns at the pilot flag;
       A0 had left the accept term 0.22 ns
     - a group beside antenna 1's stage-17 tag for the pilot decode, spare
       diodes (r17); the layout keeps 1.2 ns of setup in hand at the accept
       register (r21)
   * - r21
     - 66
     - setup -4.78 ns from ``fft_data[7]`` into ``u_scheduler.tag_fields[9]``,
       which stood in the centre column's south row
     - that register stands by the sample pins (r22)
   * - r22
     - 60: 12 flops, 10 NAND2, 18 NOR2, 20 MUX2 (10 of them repeaters)
     - 124 nets rerouted, 0 router DRC, 0 antenna violations, worst setup
       -0.078 ns against A0's -0.077 ns on the same extraction, hold +0.091
       ns; no cell added, moved or removed
     - none

Two rules of the ECO came from these trials. A spare scan flop drives too
weakly for a long branch, so its branches start at a repeater beside it, and
repeaters stand every 200 um (every 100 um made the pilot decode 1.9 ns late).
The ECO is judged against A0 on the same extraction and may leave no check
more than 10 ps worse than A0 did, because the router's detours round the new
wires move a neighbour by that much.

The A1 netlist of r22 was proved equal to the patched RTL (``make a1-equiv``:
EQUIVALENT, exit 0, 138 load-only cells let off), and the wrong copy of
``make a1-equiv-bad`` was found. The whole sign-off run of A1 is in
``runs/signoff.csv``.
