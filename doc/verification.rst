Verification
============

The design is checked against a bit-exact reference model written from the
specification before the RTL. The top-level testbench was written from the
specification alone, without reading the RTL. It replays stimulus that
a generator builds through the model, and it compares every output beat bit for
bit. The timing rules of the interface (latency, throughput, credits after a
stall, reset) are checked by the testbench itself, because the model works in
beat order and knows no cycles.

Reference model
---------------

``model/wimble_model.py`` implements the specification step by step: the
number formats, demapping, combination, raw estimate and validation, the update
window, block exponents, beat order and protocol errors, configuration and
status. Its unit tests (``make model``) check the constant tables against their
definitions, a training and data sequence on a flat channel, where every
decision must equal the transmitted point, and the status word. A test with a
deliberately wrong expectation is kept in the inverted form that must fail.

Testbench runs
--------------

``make bench`` builds the bench in Verilator, as sign-off does, and runs twelve
runs in about 2 s of simulation. The stimulus lives in ``tests/cases`` and is
rebuilt by ``tests/gen_cases.py``, which also checks that each run reaches
what it claims (``make cases`` compares the files with a fresh build).

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Review rows
   * - workload
     - seven channels at full offered load, three packets each, channel and
       antenna levels from -30 to +6 dB, mixed modulations, rejected
       subcarriers between accepted ones; prints the latency and symbol-period
       figures and gives the activity for power
     - 1, 11
   * - training
     - training after reset, then a second packet with an unrelated response
     - 1
   * - exponent
     - back-to-back symbols of one channel with steps of +6, +12, -6 and -12 dB;
       antennas 30 to 68 dB apart, so one beat's read exponents differ by up to
       11; beats placed on the demapping thresholds at soft-value shift 0
     - 2
   * - stalls
     - decoder stalls of 1 to 5 cycles in a full-rate burst; ``fft_ready`` must
       stay low for exactly the stall, and later beats leave at t+9
     - 4
   * - protocol
     - dropped beats, a channel change mid-symbol, channel 7, the reserved kind,
       orphans; only the broken channel loses training
     - 5, 15
   * - config
     - every change of modulation on one channel, soft-value shifts 0 and 31 on
       a strong and a weak channel, status words, clear with set winning
     - 15
   * - pilots
     - QPSK and 64-QAM symbols with BPSK pilots; beats placed on, just below
       and just above the thresholds of combination and of validation
     - 3
   * - reset
     - reset while idle and in mid-traffic, and a beat in the first cycle after
       reset ends
     -
   * - fade
     - a deep-faded subcarrier whose raw estimate is rejected keeps its old
       estimate
     - 11
   * - back_to_back
     - a weak packet, then training and a data symbol directly behind it
     - 12
   * - random (seeds 1 and 2)
     - random kinds, gaps and ``dec_ready``; 14 malformed beats in seed 1,
       more than the credit pool holds
     - 15

The testbench checks on every run: each output beat against the model, the
latency of every beat (exactly 9 cycles when the queue is empty), no missing
or extra beat, output fields at 0 while ``dec_valid`` is low and held during a
stall, outputs that change only after a rising edge, ``fft_ready`` and
``dec_valid`` low in reset and ``fft_ready`` first high after the fourth edge
following the release of ``rst_n``. Assertions in the RTL check that no SRAM
sees a read and a write of one address in one cycle and that the output queue
never overflows.

The testbench takes its lane count from the define ``WC_LANES``, as the block
does, so ``make bench-l2`` builds both at two lanes from the two-lane design
file and runs its twelve runs in ``build/bench_l2``. At two lanes the latency
must be exactly 10 cycles with the queue empty, and ``fft_ready`` must never be
high at two edges in a row. With ``dec_ready`` held high it must alternate from
its first rise. In the runs with decoder stalls a low run of one cycle is the
alternation and needs no stall, while a longer one needs a stall of ``s``
cycles within the window and lasts at most ``s + 1`` cycles (exactly ``s + 1``
in the full-rate stalls run). In the random runs, where stalls overlap, only
the rule against two high edges in a row applies, as the four-lane bench
checks no low run there either. The reset rules and the bound on beats that
leave late after a stall are the same as with four lanes.

The two-lane rules sit in a branch of their own, and the four-lane checks are
unchanged. We ran ``make bench`` with the bench before and after the change
and compared the logs of all twelve runs. Every line that the bench prints was
the same (beats accepted, outputs checked, resets, cycles, largest latency,
the workload's figures and ``BENCH PASS``). Only the simulator's closing
report differed, in its run time and in the source line of ``$finish``.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic and
needs 26 and 14 of them caught. In the run r02 all but one of each draw were
caught. Both survivors change no output, by reading the code:

* ``wc_smooth``: the default of the write-exponent select becomes 4. The
  default applies only when the beat at the mean stage names channel 7, and
  such a beat never writes an estimate.
* ``wc_store_writer``: the bank select of the previous sample updates in
  every cycle instead of only after a read. The previous sample is used only
  at stage 2 of a data beat, whose own read has just set the select.

The whole sign-off run of release 1.1 on r33 caught 29 of the 30 mutants and
18 of the 20 in control logic, as did the run on the RTL of run r28. Its
survivors are 22, 93 and 100 in A0's draw (23, 93 and 100 in A1's, the same
three). Sign-off's own proofs of them did not finish in their time, so each
was tried again with the equivalence checker (``make mutant-proofs``): it is
applied to the release RTL in the one instance that the check mutated,
synthesized, and proved against the unmutated RTL from a reset of four cycles,
first as the whole chip and then as its unit, with 15 minutes for each proof.
None of the three was proved equal, so all three stay survivors on the
reasoning below. The check found a difference in a copy whose output queue
takes its head as free while ``dec_valid`` is high (``make
mutant-proofs-bad``).

* 22: bit 2 of the constant default of the write-exponent select in
  antenna 2's smoothing unit (``if (mean_channel == 3'(c))``) inverted, so
  that the default becomes 4: the first case above. The chip proof gave no
  answer. The unit alone differs: a trained data beat of channel 7 reaches the
  mean stage and its estimate word is written with exponent 4 instead of 0.
  In the chip no such beat is written, because the scheduler marks a beat that
  names channel 7 as malformed, such a beat neither opens nor continues a
  symbol and travels as a bubble; and a word written at channel 7's addresses
  would not be read, since reads name channels 0 to 6.
* 93: the store's bank select of the previous sample updating in every cycle,
  the second case above. The chip proof gave no answer, and the unit alone
  differs at ``previous2`` between reads. The lane uses the previous sample
  only at stage 2 of a data beat, whose own read has just set the select.
* 100: ``writing0`` stuck at 1 in the enable of a smoothing unit's delay-line
  gate. The gate then runs in every cycle, and the delay lines load words that
  no later stage reads, because the update stage takes writing beats alone.
  Neither proof gave an answer, since the delay-line registers differ whenever
  no writing beat is in the line.

The first draw, before the directed cases of the exponent and pilots runs
existed, left five survivors in arithmetic that no run reached: alignment
shifts of 4 or more, a channel with a write exponent other than 4, and sums
near a demapping threshold. The stimulus was extended until each of those was
reached (the generator counts them).

Line and branch coverage over all runs passes sign-off's 90% bar. The points
not reached are the clamps of the validation estimate, which need a 64-QAM
inner decision on a sample above about 2500, the test-mode arm of the reset
synchronizer, and the top bit of the peak register.

Own checks
----------

Each check exits non-zero on a miss or when it cannot run, and each was seen
to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - four-state reset: no control output unknown after reset
     - ``make check-reset``
     - a copy of the RTL with the reset of ``fft_ready`` removed
   * - scan flush through all 16 chains in shift mode
     - ``make check-scan-flush``
     - a netlist with one flop's scan enable tied low (``tests/cases/scan_chains_held.v``)
   * - spare coverage: 2% of the standard-cell area, 100 um reach per kind
     - ``make check-spares``
     - a layout without MUX2 spares (``tests/cases/spare_grid_no_mux2.def``)
   * - floorplan and scan targets
     - ``make check-floorplan``
     - ``make check-floorplan-bad``: a placed DEF with one macro turned and
       ``rst_n`` on the north edge
   * - flow gate: router violations, unrouted nets, placement, supplies, slack
     - ``scripts/flow_gate.py``
     - a finish report with three unrouted nets
   * - equivalence of the routed netlist with the RTL
     - ``make equiv``
     - ``make equiv-bad``: the buffer that drives ``dec_valid`` turned into an
       inverter (``scripts/invert_output.py``)
   * - SRAM port clocks: every access gets its edge, and no port clock stops
       with the macro's chip select latched on (``tests/sram_gate_tb.sv``, a
       model of the macro's control latch)
     - ``make check-sram-gates``
     - ``make check-sram-gates-bad``: the wrappers without the closing edge
   * - the delay-line gate's enable register equals the OR of the writing
       pipe's stages 1 to UPDATE-2 (an assertion in ``wc_smooth``)
     - every bench run
     - a copy of the RTL whose ``delay_busy`` looks one stage short: all 12
       runs failed
   * - A1's stalls and back_to_back on its synthesized and routed netlists
     - ``make a1-gate-bench``
     - ``make a1-gate-bench-bad``: the routed netlist with ``dec_valid``
       inverted
   * - release 1.2's changed output queue, smoothing unit and scheduler
       equal at their ports to release 1.1's, from reset, by k-induction
       (section Equivalence of the post-freeze changes)
     - ``make prove-changes``
     - ``make prove-changes-bad``: the ring written on every valid beat,
       ``delay_busy`` one stage short, the address gate enabled by
       ``fft_valid`` alone
   * - survivors of release 1.1's mutants proved against the release RTL
     - ``make mutant-proofs``
     - ``make mutant-proofs-bad``: the output queue's head taken as free
       while ``dec_valid`` is high
   * - the testbench's two-lane rules for ``fft_ready`` and latency
     - ``make bench-l2``
     - ``make bench-l2-bad``: a two-lane bench on the four-lane block, which
       fails on ``fft_ready`` high at two edges in a row, and a four-lane
       bench on the two-lane block, which fails on ``fft_ready`` low with
       ``dec_ready`` held high (``WC_BENCH_LANES`` sets the bench's lane
       count alone)

Equivalence of the post-freeze changes
--------------------------------------

Release 1.2 changes three modules for the 120 MHz grade's timing: the output
queue's ring, head and next counts, the delay-line gates' enable register in
the smoothing unit, and the scheduler's two input gates. The equivalence
checker takes only a cell netlist as the design under proof, so it cannot
compare two RTL versions (it rejected the queue with exit 3). ``make
prove-changes`` therefore builds a miter of each module with its release 1.1
version (commit 91b2522) in Yosys and proves with SymbiYosys and Yices, by
k-induction of depth 1, that the ports agree in every cycle after a common
reset. The invariants that the induction needs are assertions in the miters:

* queue: pointers, fill, head and counts equal in both copies, both pointers
  at most 14, and every ring slot that a push has written equal, except the
  write pointer's slot while the ring is empty;
* smoothing unit: ``delay_busy`` equal to the OR of ``writing_pipe`` stages 1
  to UPDATE-2, every other register equal to its twin, and every SRAM input
  pin equal;
* scheduler: every register equal to its twin.

The clock gate cell stands in as a gate without its latch, and a Yosys pass of
our own (``formal/formal_passes.py``) turns each gated register into one with
a clock enable. The SRAMs are black boxes whose read data is one free value
for both copies. Registers without a reset are taken to power up equal. All
three pass, the smoothing unit for each antenna at four lanes and at two lanes
(about 3 minutes in all). Each broken copy leaves the induction undecided, and
a bounded search from reset finds its ports differing (queue at step 19,
smoothing unit at 25, scheduler at 1), which also shows that the proofs'
assumptions can be met. The latch of the real gate cell, the gating check,
the SRAMs' insides and unknown values are not covered here; sign-off's
equivalence and rtl checks and ``make equiv`` prove the routed netlist
against the changed RTL.

Respin A1
---------

The model and runs of respin A1 are kept in ``eco/a1_model.patch``, so the A0
model, cases and bench stay as they are. ``scripts/a1_tree.sh DIR`` copies the
tracked files to ``DIR`` and applies every ``eco/*.patch`` in name order. It
stops if a patch does not apply exactly. ``scripts/a1_bench.sh`` builds that
tree in ``build/a1_bench``, runs the model's unit tests, and compares fresh A1
cases with ``tests/cases/a1``. It then runs the bench on the A1 runs and on
every A0 stimulus against its A1 expectations.

The A1 model accepts a data beat only when validation accepts it and
``Q >= 2^(6 + xmin)``, an antenna-summed old estimate power of at least
``2^6`` in units of ``H``. A pilot of a trained channel that fails validation
sets status bit 9 18 edges after its acceptance, and a status word samples the
bit 8 edges after its configuration beat. We count trained channels only,
because an untrained beat reads no old estimate, so its validation is not
defined.

Bit 9 depends on when beats are accepted. When a run has no decoder stalls and
no seed, the bench holds ``dec_ready`` high and fails if ``fft_ready`` falls.
Each beat is then accepted ``1 + gap`` edges after the one before, and the
generator gives the model these edges. Under stalls or a seeded decoder,
back-pressure can only delay beats. The generator then stops if a delay could
move a pilot failure into or out of any status word. No present stimulus does.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - power_floor
     - Four notches on a BPSK channel leave old estimate powers ``Q`` of 64,
       1023, 1008 (pilot 32) and 1024. The data symbols read the training
       symbol's words at exponent 4, where the threshold is ``Q >= 1024``. The
       centres under it keep their estimates while their neighbours update,
       and the centre at 1024 is accepted. Bit 9 stays 0. The centres stay
       frozen after the notch lifts, until the next training symbol.
   * - power_exponent
     - A training symbol at exponent 4, then three BPSK data symbols D1 to D3.
       D1 reads the training symbol's words at exponent 4 and D2 reads the
       same estimate at exponent 12. D1 and D2 judge the same old estimate,
       whose antenna-summed power is 16 in units of ``H``, so both reject, and
       D2 and D3 both give soft values of +-3 on every subcarrier.
   * - pilot_flag
     - Bit 9 stays 0 over clean QPSK, 16-QAM and 64-QAM traffic. One failure,
       and two in one symbol, show in every word up to a clearing one. Reset
       clears the bit, and a failure still in flight at reset is lost.
   * - pilot_late
     - Pilot 46 fails 6, 7, 8 or 9 edges ahead of a clearing configuration
       beat, or 1 edge ahead of one that breaks its symbol. The failure is not
       in that word and shows in the next.
   * - pilot_set_wins
     - Pilot 46 fails exactly 10 edges ahead, with and without the bit already
       set and with and without the clear, so the set wins. At 11 edges the
       failure is in the word and is cleared with it.
   * - A0 stimuli
     - Every A0 stimulus against the A1 model (``tests/cases/a1`` links the A0
       stimulus beside each A1 expectation). The power term changes soft
       values of config and back_to_back, and one status word of
       back_to_back. All other expectations equal A0's.

The generator checks that each A1 run differs from the A0 model on its own
stimulus, and power_floor also from thresholds of 1023 and 1025 at its
exponent 4. It derives bit 9 a second way from the recorded edges and compares
the two. Replaying each A0 stimulus through the A0 model must give its
committed expectations. With ``eco/a1_rtl.patch``, ``scripts/a1_bench.sh``
passed the unit tests, the case check and all 17 bench runs. Without it, the
A0 RTL failed power_floor, the three pilot runs, config and back_to_back, at
the outputs where the A1 model differs from A0. Each new check of the model
was seen to fail on a model with one rule changed (a clear that beats a set, a
strict comparison in the power term, no floor, pilots of untrained channels
counted, sets kept through reset, the floor setting bit 9, bit 9 sampled an
edge late).

Not covered
-----------

* At two lanes the bench runs at RTL only, and every run but the workload
  and reset replays a case written for four lanes.
* Rounding of old estimates at read exponents above 12 changes no output in
  any run, because such antennas are weak and their share is shifted away.
* The A1 bench in sign-off holds twelve runs, the most that sign-off takes:
  the five A1 runs and seven A0 stimuli (workload, pilots, exponent,
  protocol, config, reset and random seed 1). ``scripts/a1_bench.sh`` runs
  all of them at RTL, training, stalls, fade, back_to_back and random seed 2
  included, and ``make a1-gate-bench`` runs stalls, back_to_back and training
  on A1's synthesized and routed netlists. Release 1.1 took exponent and
  pilots into sign-off's twelve in place of stalls and back_to_back, because
  without them the whole sign-off run of A1 on r33 at commit eeb1504 left
  mutants 11 (a compare bit of the demapper's threshold) and 27 (a bit of
  lane 0's pilot product) alive. For power_exponent, training left the twelve:
  on A1 of release 1.3, sign-off's mutants check (``--only
  bench,coverage,mutants``) then leaves 24 and 93, the survivors that A0's
  draw leaves (section Mutants and coverage), where leaving out pilots instead
  also left 28 (a bit of lane 0's check product).
* The A1 power term judges the old estimate, so a subcarrier that falls below
  the threshold stays frozen until the next training symbol (run power_floor
  shows it). This is a property of the specified rule and is listed in the
  design review.
* The A1 runs do not fail pilots 5 and 32 apart, fail no subcarrier whose
  index differs from a pilot's in one bit near a status word, test the
  threshold only at read exponents 4 and 12 on BPSK, and never run at two lanes, under decoder stalls
  near a status word or through the scan chains. At gate level they run only
  in sign-off's gatesim check, which runs the twelve runs of sign-off's A1
  bench on A1's synthesized and routed netlists.
* A1's synthesized netlist for sign-off is A0's, in which the registers that
  the patch changes or adds take their cones from a synthesis of the patched
  RTL (``make a1-synth-eco``). The cones that count as unchanged are found by
  random simulation, not by proof. A change that the simulation missed would
  fail sign-off's equivalence check instead of passing it, and the patched RTL
  is also reached by sign-off's rtl check of the routed netlist and by the
  project's own proof (``make a1-equiv``).
* The SRAM port-clock check models only the macro's chip-select latch, as the
  kit's transistor netlist shows it (``control_logic_rw`` and
  ``control_logic_r``). The word line that a stopped clock would leave on is
  reasoned from that netlist and was not simulated at transistor level.
* With the port clocks gated, the kit's SRAM model no longer drives its read
  data unknown after every edge, so a read register that loaded in the wrong
  cycle would take an old word in gate-level simulation instead of an unknown.
  The read registers load only behind a read, as the bench's bit-exact
  comparison of every run checks at RTL.
