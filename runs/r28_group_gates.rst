r28: one gate for a group of stages
===================================

A stage gate saves little over a group gate, because beats come in bursts of a
symbol: a group's gate is on while any of its stages holds a beat or one
enters. r28 keeps the RTL's register blocks and names and uses one gate for
each smoothing unit's delay lines and two for each lane (forward stages with
the sample delay lines, and the return stages from the decision register),
besides the SRAM gates with their closing edge and reset. Sign-off's design,
bench, coverage and mutants groups passed on this RTL (``build/so_function``
of the run); the mutants left three survivors, one on the delay-line gate's
enable (see the verification plan).

The placement's global route had 6,741 tracks over and the tree 1,619
buffers in 15 levels. The clock tree stage's repair ended at -1.47 ns on lane
0's validation products, and routing at -3.03 ns on the gate of antenna 2's
estimate read port, whose enable comes from the scheduler's tag: that gate's
clock arrived 1.2 ns before the tag register's. The ECO's first round ended at
-2.56 ns with slews up to 4.3 ns on detoured nets, and the run was stopped.
