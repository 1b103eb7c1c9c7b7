r54: release 1.2's remaining runs
=================================

Release 1.2 had three whole sign-off runs on r54 and A1 built on it
(``wimble_chest_120``, ``wimble_chest_120-a1`` and ``wimble_chest``, recorded
in ``runs/signoff.csv``). This record gives the runs that completed it: the
whole run of A1 at 108 MHz, A1's gate-level bench and the negative cases of the
own checks on r54, the hand-off views of both layouts for both grades, and the
runs of all four levels with the release bars.

Layouts
-------

All runs read the same two layouts: ``build/r54``, which ``make flow`` built
with ``FLOW_DIR=build/r54 SYNTH_DIR=build/synth_r54`` (``final.def`` sha256
9895ecfb), and ``build/a1_r54``, which ``make a1-finish a1-synth-eco`` built on
it with ``A1_DIR=build/a1_r54`` (``final.def`` 71c42f4e). The CI dry run on a
clean clone of commit 947f1ce rebuilt both DEFs equal to the byte, and the
flow's inputs have not changed since that commit. The make targets below were
given ``-o build/r54/finish.odb`` (and ``-o build/a1_r54/flow/finish.odb``), so
that they read the finished layouts and built nothing before them.

The runs with the release bars read the layouts that ``make flow`` and ``make
a1-finish a1-synth-eco`` built again in the default folders (``build/flow``,
``build/synth``, ``build/a1``) on a new machine, from a fresh checkout of
commit edd16fa, whose flow and A1 inputs are those of the release commit: 27
minutes for A0 and 10 for A1 at eight threads, both ``final.def`` files equal
to the byte to r54's and its A1's (9895ecfb and 71c42f4e).

A1 at 108 MHz
-------------

``signoff run signoff/wimble_chest_a1.toml -D a0=build/r54 -D a1=build/a1_r54
--record -j 11``, started at commit 4cdade9, ended in SIGNOFF PASS with 30
checks in 2,086 s: setup +0.955 ns at ss and hold +0.064 ns at ff at 9.259 ns,
``power_mw`` 194.83 mW (estimate), IR drop 1.33%, 91,701 cells, mutant
survivors 24 and 93. Its figures replace release 1.1's under
``wimble_chest-a1`` in ``runs/signoff.csv`` (commit bc7ec50), and its excerpt
is in ``runs/signoff_excerpts.rst``.

A1's gate-level bench and the negative cases
--------------------------------------------

``make a1-gate-bench`` and ``make a1-gate-bench-bad`` had not run on r54.
Their recipes, run on ``build/a1_r54`` with four simulator threads:

* stalls and back_to_back on A1's synthesized netlist and on its routed
  netlist: 4 of 4 pass (2,556 and 2,871 outputs checked);
* the same two runs on a copy of the routed netlist with ``dec_valid``'s
  output buffer inverted: both rejected by the testbench
  (``BENCH FAIL ... dec_valid 1 during reset at edge 2``).

``make equiv-bad a1-equiv-bad xor-bad`` on r54 and its A1: both inverted
netlists are found not equivalent by the equivalence checker; of the XOR's
copies of A0, the moved cell reads 100 differences and the added poly shape 1,
and the met2 wire with a via2 reads empty, as each must.

Hand-off views
--------------

``make views-a0`` and ``make a1-views`` (``FLOW_DIR=build/r54
SYNTH_DIR=build/synth_r54 A1_DIR=build/a1_r54 SIGNOFF_FLAGS="-j 3"``) at commit
edd16fa's scripts. Each corner's session took about a minute and the IR runs
about five; every view of both layouts passes the read-back check. The first
run of the new check read reports written before ``flow/views.tcl`` gave the
worst slack lines, and failed on all nine of them (``no worst slack max
line``). ``make views-check-bad`` then failed on exactly its four broken views.

Worst slack in the views' reports, the layout tool's on the sign-off
extraction rules (ns):

=======  ==================  ==================  ===============  ============
Corner   setup at 108 MHz    setup at 120 MHz    hold, any mode   shift setup
=======  ==================  ==================  ===============  ============
ss       +0.940 (A1 +0.940)  +0.014 (A1 +0.014)  +0.271 (+0.272)  +17.401
tt       +2.518 (+2.519)     +1.592 (+1.593)     +0.102           +18.353
ff       +3.146 (+3.194)     +2.220 (+2.268)     +0.064           +18.679
=======  ==================  ==================  ===============  ============

Sign-off read +0.955 ns and +0.029 ns of setup and +0.064 ns of hold on both
layouts, so the views read 15 ps lower at ss and the same at ff. IR drop
(``ir.txt``, ``ir_120.txt``; estimates): 1.05% on ``vccd1`` and 1.33% on
``vssd1`` at 108 MHz, 1.16% and 1.47% at 120 MHz, the same for A1. Clock
insertion delay at ss in the views' sessions: 4.06 to 5.50 ns, with the early
derate on the earliest sink and the late one on the latest.

Release runs
------------

``make release SIGNOFF_FLAGS="-j 12"``, started at commit 483dc19 on the
layouts above, runs the four levels one after another with ``--release``, each
into its own folder under ``build/signoff``. The excerpts are in
``runs/signoff_excerpts.rst``. Times are to each run's last check.

.. list-table::
   :header-rows: 1

   * - Level
     - Folder
     - Verdict
     - Record check
     - Time to last check
   * - ``wimble_chest``
     - ``release_a0``
     - SIGNOFF PASS, 30 passed
     - 17 of 17 figures equal to the recorded run's
     - 4,274 s
   * - ``wimble_chest-a1``
     - ``release_a1``
     - SIGNOFF PASS, 31 passed
     - 17 of 17 figures equal to the recorded run's
     - 4,582 s
   * - ``wimble_chest_120``
     - ``release_a0_120``
     - SIGNOFF PASS, 30 passed
     - 17 of 17 figures equal to the recorded run's
     - 4,464 s
   * - ``wimble_chest_120-a1``
     - ``release_a1_120``
     - SIGNOFF PASS, 31 passed
     - 17 of 17 figures equal to the recorded run's
     - 4,802 s
