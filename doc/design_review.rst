Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each row is a case that broke the plan, with its severity, the fix that
the specification now carries, and the test or run that covers it. Rows 1 to
10 come from the first review of the architecture, rows 11 to 15 from a
second review of the plan, rows 16 to 27 from a third review of respin A1
and of the floorplans tried at the die-area goal, and rows 28 to 39 from a
fourth review of the clock gating planned for release 1.1 (SRAM port clocks,
the smoothing units' delay lines, and the lanes' stages, which the release
later left out). Rows 40 to 43 come from a fifth review, of the output queue's
ring and head and the delay-line gates' enable register changed for the 120 MHz
grade, and rows 44 to 47 from a sixth, of the queue's ``dec_ready`` select,
the scheduler's two input gates and the delay cells ahead of late captures'
clock pins. Both worked their cases through the changed plan without the RTL,
and 34 further cases passed there (reset in mid-traffic, a copy left in a free
ring slot, beats 17 and 18 cycles apart, ``test_mode``, respin A1's tag field 9
and others), each covered by a bench run named in the verification plan.
Rows 48 onward come from a seventh review, of the two-lane derivative's rules,
microarchitecture and floorplan, worked through the documents without the RTL,
in which 16 further cases passed (the credit loop at full rate, stalls of 1 to
7 cycles without bubbles, the estimate write against the next read of its
address, the decision memory's two banks at t+9, a configuration beat directly
behind a data beat, a symbol break into a writing symbol of its own channel,
A1's stages and the outline's arithmetic among them).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A training symbol was validated against the previous packet's decisions
       (or the memory contents left by reset) and averaged with the old
       estimate, so a new packet never trained.
     - serious
     - Training accepts unconditionally, keeps the window, skips the time
       average, writes with the fixed exponent 4 and stores the long training
       sequence as its decisions.
     - Bench runs ``training`` (after reset, then a second packet with an
       unrelated response) and ``workload``, bit-exact against the model.
   * - 2
     - One exponent per channel and antenna: around a symbol boundary the
       estimate memory holds words of two exponents for about 25 cycles, so
       beats read words at twice or half their value.
     - serious
     - Each beat carries the read exponents of its acceptance. The read
       exponent switches when beat 51 is accepted, and the write exponent is
       chosen in beat order (row 12).
     - Bench run ``exponent``: back-to-back symbols of one channel with steps
       of +6, +12, -6 and -12 dB.
   * - 3
     - Pilots demapped with the data modulation: a 64-QAM pilot at +1 sits on a
       threshold, so validation of pilots passes about half the time.
     - moderate
     - Pilots 5, 19, 32 and 46 are demapped and stored as BPSK.
     - Bench run ``pilots`` (QPSK and 64-QAM symbols).
   * - 4
     - A credit pool equal to the 16-entry queue, against a round trip of
       about 13 cycles: a 3-cycle decoder stall leaves a backlog that never
       drains, and later beats leave at t+11 or t+12.
     - serious
     - The pool equals the full-rate round trip; beats inside during a stall
       of s cycles may leave s cycles late and every later beat is on time.
     - Bench run ``stalls`` (stalls of 1 to 5 cycles in a full-rate burst)
       with the latency check on every beat.
   * - 5
     - A symbol cut short and followed by another channel's symbol marked the
       healthy channel untrained and left the cut symbol open.
     - serious
     - A break closes the open symbol and marks its channel untrained; the
       breaking beat is judged on its own.
     - Bench run ``protocol``: dropped beats, a channel change mid-symbol,
       channel 7, the reserved kind and an orphan.
   * - 6
     - The respin's pilot flag was cleared at the west edge but set at the
       accept stage 18 cycles later, so an older failure set it again.
     - moderate
     - The flag is sampled and cleared where the status word is formed, with
       set winning (row 14).
     - Respin bench, a pilot failure in the last beats before a clear (not
       built yet).
   * - 7
     - Macro rows flush with the die edge left outer-edge pins reachable only
       from outside the die.
     - serious
     - At least 15 um between every macro and the die edge.
     - Floorplan check script in CI; sign-off macros and routing.
   * - 8
     - Rotated 512x32 macros put their met4 supply bars east to west, parallel
       to the met5 straps, so most macro power had no assured path.
     - serious
     - Macros stay R0 or MX in three rows with two full-width logic bands.
     - Sign-off grid and ir; the floorplan check holds orientation.
   * - 9
     - The first floorplan packed the logic into one 334 um spine (81% at the
       start of placement) with about 460 crossing wires on 491 met3 tracks.
     - serious
     - Lane logic sits in the two bands beside its macros; about 210 wires
       cross lane 1's bands against about 650 tracks.
     - First placement and global route, recorded in runs/ with per-region
       utilization and the congestion map.
   * - 10
     - A 140 um spare grid missed the ends of the narrow channels: 13 to 18%
       of the standard-cell area lay beyond 100 um of a spare.
     - serious
     - Spares are placed from the real standard-cell area; coverage is
       measured on the placed design.
     - Spare coverage script on every placed layout, seen to fail with one
       spare kind removed.
   * - 11
     - A rejected subcarrier was still windowed and averaged, so a deep fade of
       0.02 between neighbours of 1.0 was written as 0.41, and the next symbol
       used an estimate 20 times too large.
     - serious
     - A rejected centre writes its old estimate, rescaled to the new
       exponent; rejected neighbours enter the window with their old estimate.
     - Bench run ``fade`` and the model's unit test of the update rule.
   * - 12
     - A data symbol right behind training took its write exponent from the
       previous, weak packet, because the training writes were not complete,
       and its estimates saturated.
     - serious
     - The write exponent is chosen when subcarrier 0 reaches the final
       smoothing stage, from the peak of the channel's previous writing
       symbol, which the in-order smoothing unit has finished by then.
     - Bench run ``back_to_back`` (weak packet, training, then data with no
       gap).
   * - 13
     - The respin's power threshold has no registered power measure aligned
       with the accept bit, and the spares were not sized for the comparator
       and the delay it needs.
     - moderate
     - The respin compares the summed estimate power at stage 7 of combine
       and carries one bit to the accept stage through spare flops; the spare
       groups beside combine and the accept register are sized for it before
       the base layers freeze.
     - The trial mapping of both A1 changes onto spare cells (specification,
       Metal-only respin A1, spare table) and A1's ECO on the routed A0.
   * - 14
     - A pilot failure found at the accept stage after a clearing
       configuration beat had passed the status stage was cleared without
       being reported.
     - moderate
     - The pilot flag is sampled and cleared in the cycle in which the status
       word is formed, and a set in that cycle wins, so a late failure stays
       for the next word.
     - A1 bench runs ``pilot_late`` and ``pilot_set_wins``.
   * - 15
     - Accepted beats that give no output (malformed, orphan, training) could
       use up the credits and hang the input.
     - serious
     - Every kind of beat has a stated output; a bubble travels to the queue
       and returns its credit there.
     - Bench run ``protocol`` with more malformed beats than the pool holds.
   * - 16
     - The A1 power floor is fixed on ``Q``, so it follows the receive level
       more than a fade, and a subcarrier held under it is judged again on the
       same old estimate until the next training symbol.
     - question
     - The threshold is fixed on the old estimate's antenna-summed power, as
       the requirements ask, at ``2^6`` in units of ``H``
       (``Q >= 2^(6 + xmin)``), whatever exponent the estimate is stored
       with. A subcarrier held under it still keeps its old estimate until
       the next training symbol, because the term judges the estimate that it
       leaves unchanged.
     - A1 bench runs ``power_floor`` (the hold) and ``power_exponent`` (one
       old estimate read at exponents 4 and 12 gives the same verdict). A
       sweep over faded channels at several levels is not run.
   * - 17
     - A deep-faded pilot fails the level comparison on noise and sets the
       block-wide pilot bit, although the power term already rejects it.
     - question
     - None: bit 9 follows the level comparison alone, as specified. Left to
       the customer.
     - A1 model unit tests. A pilot under the floor that fails its levels is
       not a bench case.
   * - 18
     - The interface gave no detection edge for bit 9 and no figures for two
       lanes, so the word a late failure lands in could not be predicted.
     - moderate
     - The interface's register table gives the set, sample and clear edges
       for four and two lanes, and the meeting rules say which word a late
       failure lands in.
     - A1 bench runs ``pilot_late`` and ``pilot_set_wins`` at four lanes; two
       lanes are not simulated.
   * - 19
     - The accept register's input gains a multiplexer and the pilot set a
       load on the same net, on a path with 0.44 ns of setup slack in r10.
     - moderate
     - The multiplexer, the flag and its gates use the spare cluster beside
       the accept register, and the ECO stage fails on negative slack.
     - A1 ECO timing and A1 sign-off slack at ss_100C_1v60.
   * - 20
     - The power flag's pipeline hops straight from flop to flop, and a
       metal-only change cannot add hold cells.
     - moderate
     - Spare inverters stand in the groups for delay, and the ECO stage fails
       on negative hold slack.
     - A1 ECO timing and A1 sign-off hold at ff_n40C_1v95.
   * - 21
     - New long wires of A1 may break the antenna rule, and a metal-only
       change cannot add diodes.
     - moderate
     - The respin groups hold spare diodes, and the ECO stage fails on any
       antenna violation.
     - A1 sign-off antenna check.
   * - 22
     - The pilot decode had no planned spare group beside antenna 1's
       stage-17 tag.
     - moderate
     - A respin group of 12 MUX2, 3 NAND2, 3 NOR2, 3 inverters and 3 diodes
       stands there.
     - A1's spare report from the ECO stage.
   * - 23
     - A change built by hand from spares with unrelated names is hard to
       prove equal to the RTL.
     - moderate
     - A1 has a sign-off configuration with a frozen table, and its routed
       netlist is proved equal to the patched RTL.
     - ``make a1-equiv`` and its negative case ``make a1-equiv-bad``.
   * - 24
     - An XOR against an A0 from another flow run could hide or invent base
       layer changes.
     - moderate
     - A1 is built from the A0 database of the same flow run, and the XOR
       compares with that A0's GDS.
     - ``make xor`` and ``make xor-bad`` (a moved cell and an added poly shape
       fail, a met2 wire with a via passes).
   * - 25
     - The A1 runs do not fail pilots 5 and 32 apart, fail no subcarrier one
       bit from a pilot's code near a status word, test the floor only at
       exponent 4, and never run at two lanes, at gate level or under stalls.
     - moderate
     - None yet.
     - Listed in the verification plan, Not covered.
   * - 26
     - Overflow at placement is not a routability verdict in this flow: r02
       routed with 17,837 tracks over at placement.
     - moderate
     - The best attempt at the outline, r12, was taken through the clock tree,
       routing and ECO.
     - Run r18.
   * - 27
     - The four attempts vary one arrangement, and two lanes (64,401 cells in
       r01) were not tried at the outline.
     - question
     - Two lanes need their own bench, model runs and A1 patch, and reach the
       latency bound of 10 cycles exactly. Not tried.
     - Not covered.
   * - 28
     - An SRAM port whose clock stops after a selected edge keeps its word line on, because the macro latches ``csb`` on the rising edge and enables the word line while the clock is low. The open row then meets the other port's accesses to the same row, for example the estimate write of subcarrier 51 after its read.
     - serious
     - Each port's clock also runs in the cycle after an access, so that the macro latches the port deselected, and reset runs every port's clock.
     - ``make check-sram-gates`` (a model of the macro's chip-select latch on random accesses) and ``make check-sram-gates-bad`` (wrappers without the closing edge fail).
   * - 29
     - A gate checks its enable at its own clock pin, earlier than the macro's pin, and the selects of the symbol stores and the estimate read port come from the scheduler's tag across the die.
     - serious
     - The gates take the exact select, and the enable paths are timed as clock-gating checks in every layout stage. In run r28 one of them missed by 3.03 ns on the layout tool's estimate under a poor tree; sign-off's slack check passes them on r33.
     - Sign-off's slack check of the final layout (whole sign-off run).
   * - 30
     - The macros' Liberty charges the same energy on every clock edge, so most of the SRAM saving rests on that view, while a deselected cycle in silicon draws less than a selected one.
     - serious
     - The power tables give the SRAM share apart from the rest, every power figure is marked as an estimate, and the README states the figure without the SRAM term.
     - Run records r25 and r29, and the power table of release 1.1 in the README.
   * - 31
     - Respin A1 is built on A0's layout, so the new base needs a new A1. The pilot decode reads antenna 1's stage-17 tag, which a gated delay line holds between writing beats, and spare flops without reset must stay on a free-running clock.
     - serious
     - A1 is rebuilt on the new A0 by the same ECO script. The A1 rule already qualifies the pilot bit with ``writing_pipe[17]``, which is not gated, and the spare flops hang on the ungated clock net.
     - A1 bench, ``make a1-equiv``, and A1's whole sign-off run.
   * - 32
     - Gated branches, single-sink SRAM gates and branches behind gates are balanced coarsely by the tree builder, and new paths from free to gated registers have little hold margin.
     - moderate
     - None beyond the tree's skew bound and the repairs.
     - Sign-off's clocks and slack checks in both modes.
   * - 33
     - After retraining, a decision-memory port that is not clocked for training beats would keep a row open on the bank that the training symbol then writes.
     - question
     - The closing edge of row 28.
     - As row 28.
   * - 34
     - A new enable stuck at 1 only adds clock edges, and sign-off replaces such a mutant only if its proof ends in time.
     - moderate
     - None: such a mutant is an equivalent one.
     - Sign-off's mutants check passes with three survivors, one on the delay-line gate's enable, reasoned in the verification plan.
   * - 35
     - The estimate writes of subcarriers 50 and 51 come after beat 51, when no writing beat is in the delay lines.
     - question
     - None needed: the closing shifts use the window registers, not the delay lines.
     - Bench runs workload and back_to_back, bit-exact against the model.
   * - 36
     - With gated port clocks the kit's SRAM model no longer drives its read data unknown after each edge, so gate-level simulation would miss a read register that loads in the wrong cycle.
     - minor
     - None.
     - Listed in the verification plan, Not covered.
   * - 37
     - The gates' test pins hang on ``test_mode``, and the chains cross gated branches without lockup latches.
     - minor
     - ``test_mode`` forces every gate on, and the chains share one clock.
     - Sign-off's slack check in the shift mode, and ``make check-scan-flush``.
   * - 38
     - The plan gives stage numbers for four lanes only.
     - minor
     - The smoothing stages follow ``UPDATE``, and the lanes keep one clock at two lanes. Two lanes are still not simulated.
     - Listed in the verification plan, Not covered.
   * - 39
     - Synthesis could join the equal enable pipes of the lanes and units, which sign-off's rtl check cannot follow.
     - minor
     - Synthesis keeps every register.
     - Sign-off's rtl check in the whole run.
   * - 40
     - ``delay_busy`` still takes an OR across the whole writing pipe, whose
       registers lay 950 um from the gate in r39, so its own path could miss
       as the gate's enable had.
     - moderate
     - ``delay_busy`` is placed with the writing pipe in the crossing
       (``flow/settings.tcl``, unit plan), so its OR stays beside the pipe.
     - Runs r41 to r49: the path is not among the failing endpoints of any
       routed layout on sign-off's extraction.
   * - 41
     - The plan gave the update stage as about 17 where it is 19 with four
       lanes, which would drop two stages from the enable's OR.
     - minor
     - The RTL takes the stage from ``stage_accept`` and ties ``delay_busy``
       to the pipe by an assertion.
     - Every bench run checks the assertion; with ``delay_busy`` one stage
       short it fails all 12 runs.
   * - 42
     - The ring now writes arriving beats into free slots, so a proof that
       pairs the old and new queue register by register reports a mismatch
       although the ports agree.
     - minor
     - A sequential proof with induction of each changed module against
       release 1.1's.
     - ``make prove-changes`` (section Equivalence of the post-freeze changes
       of the verification plan).
   * - 43
     - New mutants that change no output: the ring's write enable stuck at 1,
       ``delay_busy`` stuck at 1 or reset to 1.
     - minor
     - None: such mutants are equivalent ones.
     - Sign-off's mutants check; survivors are reasoned in the verification
       plan.
   * - 44
     - A delay cell ahead of a port register's clock moves it from the mean
       arrival, and sign-off holds registers on port paths within 500 ps of
       it; a later ECO round could add more cells at the same pin.
     - serious
     - Each pin takes at most four ``clkbuf_1`` cells in all stages, the ECO
       counting those of the tree stage, and each stops once its capture
       meets 0.15 ns.
     - Sign-off's clocks check (``--only slack,clocks,electrical`` on r48:
       port skew 0.235 ns).
   * - 45
     - A delayed register takes its scan input from an undelayed neighbour,
       so shift hold at ff could fail.
     - moderate
     - The layout constraints leave ``scan_en`` free, so every hold repair
       after the delay cells covers the scan paths.
     - Sign-off's hold check in the shift mode at ff.
   * - 46
     - Respin A1 feeds tag field 9 from ``fft_data[7]`` behind a gate that may
       have taken delay cells, and its metal-only ECO has no delay cells of
       its own for hold.
     - moderate
     - None in the plan; A1 is rebuilt on the new A0 and its hold is judged.
     - Sign-off's slack check of ``wimble_chest_120-a1`` and
       ``wimble_chest-a1``.
   * - 47
     - The specification's pipeline table names an east output register,
       while the floorplan puts the queue's head in the centre column, so
       ``dec_ready`` crosses 1,500 um to the head's 41 load enables.
     - minor
     - None: the head stays with the ring, whose writes from combine leave
       0.4 ns; the head's enables are timed as port captures.
     - Sign-off's slack check at both periods.
   * - 48
     - A bubble (a training, orphan or malformed beat) accepted behind a
       stalled beat returns its credit one cycle after it reaches the queue,
       while the stall still holds the beats ahead of it. At two lanes and
       full rate a bubble right behind a beat stalled for 2 cycles leaves the
       low run of ``fft_ready`` at 3 cycles, and from a 3-cycle stall on it
       ends the run after 3 cycles, so the two-lane text's exactly s + 1 at
       full rate fails. An orphan or malformed beat splits a stall of 5 or 6
       cycles into a run of 3 and a second run of 2 or 3. Even stalls keep
       the parity of the later acceptances, so a set and a clear still meet
       at 11 edges only after an odd stall.
     - moderate
     - The specification's Back-pressure and latency gives the low runs with
       a bubble behind the stalled beat, and Ports at two lanes, Respin A1 at
       two lanes and the interface's meeting rules give the exception. The
       bench's exact check in the full-rate stalls run holds only while no
       bubble follows a stalled beat, which the verification plan should
       state, and A1's generator must return a bubble's credit one cycle
       after the bubble reaches the queue. The four-lane rule of s cycles has
       the same exception.
     - Open. No run puts a bubble behind a stalled beat under the exact
       check, and random seeds 1 and 2 check only the rule against two high
       edges in a row.
   * - 49
     - The two-lane stalls run replays the four-lane case, in whose full-rate
       burst ``dec_valid`` is high in every cycle. At two lanes an output beat
       is offered every other cycle, so a ``dec_ready`` low of n cycles that
       begins in a cycle without an output beat stalls for n - 1 cycles, and a
       one-cycle low for none. The documents do not show which stall lengths
       reach ``fft_ready`` in the two-lane run, so the exact s + 1 rule and
       the odd shift that A1's set-wins case needs are checked on an unknown
       set of stalls.
     - moderate
     - The two-lane stalls run should print each stall that reaches
       ``fft_ready`` with its length and low run and hold stalls of 1 to 5
       cycles of both parities, or the two-lane cases should gain a stalls
       case of their own.
     - Bench run l2/stalls checks the stalls that occur. Which lengths occur
       is open.
   * - 50
     - Reset refills the credit pool, but the documents do not say that it
       also clears the credits travelling back in the return registers. At
       two lanes the alternation, not the pool, limits the rate, so a pool
       left at 8 after a reset in mid-traffic changes nothing at the ports
       until a full-rate stall of 3 or more cycles, whose low run it shortens
       from s + 1 to s - 1. A pool counter sized for 7 would wrap to 0 instead
       and stop the input.
     - moderate
     - The specification's Reset section should say that reset clears the
       return registers with the pool, and the two-lane reset case should
       follow its mid-traffic reset with a full-rate burst and a stall of at
       least 3 cycles.
     - Bench run l2/reset catches a wrapped counter (missing beats after the
       reset). An over-full pool is open.
   * - 51
     - A lane serves antenna ``l`` at t+3 and antenna ``l + 2`` one cycle
       later. With the columns ordered 0, 2, 1, 3, lane 0 stands in antenna
       2's column, so its far antenna 0 takes the early slot. Its sample and
       old estimate leave the read registers beside its macros in column 0 at
       t+2 and must reach the first multiply stage across the lane gap in one
       cycle, up to about 500 um beyond the 150 um of column 0 that lane 0
       reaches into. Lane 1's far antenna 3 takes the late slot and has two
       cycles. The forward path is at the latency bound, so no stage can be
       added.
     - moderate
     - Order the columns 2, 0, 1, 3 (antennas 2 and 0 west, 1 and 3 east), so
       that each lane stands in the column of its first antenna and both
       outer antennas take the late slot, whose held read register can stand
       on the way across.
     - Sign-off's slack check of ``wimble_chest_l2``. The documents give no
       slack for the derivative's trials, so the path is open until then.
   * - 52
     - The floorplan text asked for about 1,480,000 um2 of rows and shrank the
       bands by about 85 um, but its own terms (763,181 um2 of cells, taps and
       spares at 1.7% and 2.6% of the rows, 55% in all) ask for about
       1,505,000 um2, which is about 77 um of band height below the four-lane
       rows. The rows that it keeps (1,490,338 um2) fill to 55.5%, as the text
       says, so only the derivation was off.
     - minor
     - The specification's Floorplan at two lanes now gives about
       1,505,000 um2 and 77 um, and says that the bands lose 84 um to the
       heights that the placement trials settled.
     - ``make check-floorplan LANES=2`` (starting utilization within 1% of
       55%, spares counted).
   * - 53
     - The crossing sides stay those of four lanes, so each outer column's
       450 um crossing box lies in band 1 on the side of its lane gap, the
       same strip into which the inner column's units reach 150 um. The
       antenna's smoothing delay lines (about 24,000 um2), the lane's delay
       lines and the lane's own logic meet there in 130 um of band height.
       The documents give no fill by region for l2-r02c or l2-r03, so whether
       the strip overfills, as the 250 and 300 um boxes did, cannot be judged.
     - question
     - The floorplan text should give the fill of each region in the
       derivative's last placement, as the layout flow's notes do for four
       lanes (Sizing the bands), and say which region takes the shared strip.
     - Open.
   * - 54
     - The verification plan's Respin A1 section gives the four-lane edges
       only (set at 18, sample at 8), and its rule that the bench fails if
       ``fft_ready`` falls, with each beat accepted 1 + gap edges after the
       one before, cannot hold under the alternation. Its Not covered list
       still says that the A1 runs never run at two lanes, while the two-lane
       cases' notes run them with ``scripts/a1_bench.sh --lanes 2``. The
       interface's status word table gave bit 9's sample edge for four lanes
       only.
     - minor
     - The interface's status word table now gives 9 edges with two lanes.
       The verification plan should give the two-lane edges (20 and 9), say
       that at two lanes the generator follows ``fft_ready`` edge by edge
       through the pool and the alternation, and take two lanes off its Not
       covered list.
     - ``scripts/a1_bench.sh --lanes 2`` runs the A1 cases on the two-lane
       block. The plan's text is open.
   * - 55
     - The integration notes describe the four-lane block only. At the
       derivative's height of 1618.40 um the four-lane top ``vccd1`` strap
       (centre 1664.64 um) lies outside the die, which leaves 15 ``vccd1``
       straps (32.64 to 1555.84 um) and 15 ``vssd1`` straps (87.04 to
       1610.24 um), each with two feed pins. The outline, pin spans and views
       of ``wimble_chest_l2`` are not given for the chip.
     - minor
     - A section of the integration notes for the derivative with its
       outline, strap table, pin spans and views, taken from its own layout.
     - Open.
   * - 56
     - The specification called l2-r01 (64,312 cells at 9.259 ns) the first
       synthesis of the derivative, while the run records and row 27 give
       64,401 cells at two lanes in r01.
     - minor
     - The specification's Two-lane derivative now calls l2-r01 the
       derivative's own first synthesis and gives r01's count beside it.
     - None needed, a wording correction.
   * - 57
     - The four-lane A1 cases ``pilot_late`` and ``pilot_set_wins`` place the
       failure 6 to 10 edges ahead of the configuration beat. At two lanes
       beats 47 to 51 take 10 edges behind pilot 46 and the set meets the
       clear at ``t_s - t_d = 11``, an odd distance, so the four-lane files
       would test other words than they claim.
     - moderate
     - Two-lane versions of both cases. In ``pilot_late`` the clearing
       configuration beats 0 to 3 cycles after the symbol come 12 or 14 edges
       after the failure and show it in their own word, and only the beat
       that breaks the symbol right behind pilot 46 (2 edges) comes ahead of
       the set. In ``pilot_set_wins`` the configuration beat takes the place
       of beat 51 behind a one-cycle decoder stall, so the set and the clear
       meet at 11 edges. The generator follows ``fft_ready`` edge by edge and
       gives the A1 model those edges.
     - ``scripts/a1_bench.sh --lanes 2``, whose generator also stops if any
       other A1 run differs at two lanes from its four-lane files.
   * - 58
     - The four-lane workload follows each 364-beat symbol period with 500
       idle cycles. At two lanes its beats take 728 cycles, so the same file
       gives periods of 1,228 cycles and never reaches the full load of seven
       channels every 8 us.
     - moderate
     - A two-lane workload with the same beats and expected outputs and gaps
       of 136 cycles (122 after a period of configuration and training
       beats), so that the periods start 864 cycles apart. A1's expectations
       for it equal A0's, because the power floor rejects no beat of it.
     - Bench run l2/workload (``make bench-l2``), ``make cases-l2``, and its
       A1 version in ``scripts/a1_bench.sh --lanes 2``.
   * - 59
     - The derivative's placement leaves 10,137 tracks of global-route
       overflow (l2-r03), and the plan routes it on the four-lane criterion,
       under which detailed routing starts when the overflow has free tracks
       beneath it and setup is nearly met. The specification gives the
       overflow of l2-r02c and l2-r03 but only "the same setup slack" for
       them, so the second half of the criterion cannot be judged from the
       documents.
     - moderate
     - The four-lane criterion stands. Overflow with free tracks beneath it
       is absorbed by detailed routing (specification, Floorplan, r18 to r22,
       and row 26). Bands of 130 and 191 um in place of 115 and 200 um cut the
       overflow from 15,172 to 10,137 tracks, all with free tracks beneath
       them. No setup figure is given for the derivative.
     - Run r18 for the four-lane criterion, and sign-off's checks of
       ``wimble_chest_l2`` and ``wimble_chest_l2-a1`` once the derivative is
       routed. The setup figure at placement is open.
   * - 60
     - The requirements aim at 30 minutes of CI with both flows in it. The
       README records 1,360 s for ``make ci`` on a clean clone with the
       four-lane flow alone, and the derivative's flow, bench and A1 bench
       are not in it, so both flows together have not been timed.
     - moderate
     - None yet.
     - open: CI's wall time is recorded in the README
   * - 61
     - The four-lane rule that a stall of s cycles holds ``fft_ready`` low for
       exactly s cycles fails at two lanes, because the low cycle of the
       alternation follows every high one, and a low run of one cycle needs
       no stall at all.
     - moderate
     - A stall of s cycles holds ``fft_ready`` low for at most s + 1 cycles,
       exactly s + 1 at full rate (specification, Ports at two lanes, and the
       interface's meeting rules, with the exception of row 48). The two-lane
       bench takes a low run of one cycle as the alternation, needs a stall
       of s cycles within the window for a longer one, and checks exactly
       s + 1 in the full-rate stalls run. In the random runs only the rule
       against two high edges in a row applies.
     - Bench runs l2/stalls and random seeds 1 and 2, and ``make bench-l2-bad``
       (a two-lane bench on the four-lane block fails on two high edges in a
       row, a four-lane bench on the two-lane block on ``fft_ready`` low with
       ``dec_ready`` high).
