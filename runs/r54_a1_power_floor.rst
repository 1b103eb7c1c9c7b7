r54 with A1's fixed power floor: release 1.3
=============================================

Three points of release 1.2 fell short of the requirements, and this record
gives the changes and the runs that check them. A0's layout does not move:
``make flow`` rebuilt r54 from the sources of this release equal to the byte
(``final.def`` sha256 9895ecfb). A1 is made again on it.

A1's power floor
----------------

A1's power term compared ``Q`` with 1024. ``Q`` counts the old estimate's
antenna-summed power in units of ``2^-xmin``, so the floor on the estimate's
own power was ``2^(10 - xmin)`` and moved by 3 dB with each step of the block
exponent, where the requirements ask for a fixed threshold. The rule is now
``Q >= 2^(6 + xmin)``, an antenna-summed power of 64 in units of ``H``, which
gives the old verdict for every beat read at exponent 4.

The new A1 bench run power_exponent trains a channel with ``H = 2`` at
exponent 4 and sends three BPSK data symbols whose decisions all repeat. The
first reads the estimate at exponent 4 and the second the same estimate at
exponent 12. With the old RTL patch the run fails from the third symbol's
first beat on, as the generator predicts for the old rule::

   output 106 (beat 158): expected ... soft 0000001d, seen ... soft 0000001c

config and back_to_back fail there too, because their faint channels are now
rejected where the old floor accepted them (config: 260 beats of channel 6
read at exponent 11; back_to_back: 195 beats of channels 1 and 2 at exponents
12 and 13). The other A1 expectations are unchanged. ``scripts/a1_bench.sh``
passes 19 of 19 at four lanes and 19 of 19 at two (31 model tests, the case
check and 17 runs).

The ECO carries ``xmin`` from lane 2's stage-2 exponent register to
combine's ``Q`` through four stages of spare flops and builds the comparator
from spares. Its first four tries broke the 0.75 ns slew limit, and one also
setup, and each pointed at a cause:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause and change
   * - 1
     - 6 slew misses, worst 1.15 ns
     - ``xmin``'s top bit drove eight selects from a spare flop, and the first
       stage loaded the lane's register with a long branch. Each stage now
       takes its input through a MUX2 beside the register before it, and a
       MUX2 buffers each bit of ``xmin``.
   * - 2
     - 2 slew misses, 0.81 and 0.76 ns
     - ``Q``'s weak flops drove a second or a far gate. Each bit of ``Q``
       went through a MUX2 beside its register.
   * - 3
     - 11 slew misses, setup -0.640 ns
     - The 27 MUX2 used up those near ``Q``, and later ones were far. Each
       bit now meets one INV or NOR2 (B on the tie), matched to the bits
       shortest pair first, and the logic works on ``!Q``.
   * - 4
     - 1 slew miss, 0.81 ns
     - ``xmin``'s top bit still drove eight selects through one MUX2, and the
       last gate stood 85 um from the NOR2 that fed it. Two more MUX2 share
       the selects, and the last AND is a NAND2 and an INV.
   * - 5
     - pass
     - 148 spares, 239 nets rerouted, no router violation or antenna
       violation; setup +0.015 ns at the layout's 8.333 ns (A0 +0.016 ns),
       hold +0.064 ns (A0 +0.064 ns)

The equivalence checker finds A1's routed netlist equal to the patched RTL,
the copy with ``dec_valid`` inverted is found, and the XOR against A0 is empty
on the 36 layers outside the metal masks. The gate-level bench passes stalls,
back_to_back and training on A1's synthesized and routed netlists (6 of 6),
and rejects all three on the inverted copy. The same script on the
derivative's layout l2-r05 passed the first time: 163 spares, equivalence and
XOR pass, hold +0.010 ns at the fast corner.

Sign-off's A1 bench takes twelve runs. With power_exponent in place of pilots,
its mutants check of A1 (``--only bench,coverage,mutants``) left mutant 28 (a
bit of lane 0's check product) alive beside 24 and 93; with training left out
instead it leaves 24 and 93, as before, so training moved to the gate-level
bench.

Starting utilization with the spares
------------------------------------

The floorplan check counted r54's start without the spares, 57.1% of the rows.
With them it reads 59.7% against 55% +- 3 points and fails::

   FAIL utilization: 59.7% of the rows at the start of placement with the spares, target 55% +- 3 points

The figure needs about 8.5% more row area, and the die (5,758,650 um2) stands
within 0.2% of the specification's 5,770,000 um2, so the outline cannot give
it. The miss is listed in ``signoff/pending`` under the project's own key
``start_utilization``, and the check prints it as LISTED.

scan_en and test_mode in the scan test mode
-------------------------------------------

The shift mode held ``scan_en`` and ``test_mode`` at 1 by case analysis, so no
sign-off run timed them and no hand-off model had an arc for them. The mode
now leaves both free, at ``scan_clk`` with the 16 ns input budget. Sign-off's
first run of it (``--only clocks,sdc,constrained,exceptions,crossings``)
failed crossings only::

   fail unlisted/shift: 573 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_validate.u_decisions.port1_close (scan_clk)

``test_mode`` opens the reset bypass, so the shift mode has a crossing entry of
its own for ``rst_n`` (scheme other, with its reason), after which crossings
passed 6 of 6. The worst slacks of the two ports in the whole run of
``wimble_chest`` (ns):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at ss
     - Hold at ff
     - Worst endpoint
   * - ``scan_en``
     - +15.223
     - +0.271
     - scan enables of lane 3's and lane 0's flops
   * - ``test_mode``
     - +16.917 (recovery +17.403)
     - +0.296
     - test enables of the clock gates, reset pins through the bypass

The views' scan test models now carry setup and hold arcs for both ports at
every corner, which ``make views`` checks, and ``make views-check-bad`` sees a
copy without scan_en's arcs fail.

Whole runs
----------

Each level's own make target ran its own checks and then its whole run with
``--record``, one run at a time, on the layouts that ``make flow`` and
``make a1-finish`` built in this checkout (``final.def`` sha256 9895ecfb and
5b63865f, which the CI dry run of commit 7d04ac0 rebuilt equal to the byte).
Excerpts are in ``runs/signoff_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at ss
     - Hold at ff
     - Power (estimate)
     - Last check
   * - ``wimble_chest``
     - SIGNOFF PASS, 29 checks
     - +0.955 ns
     - +0.064 ns
     - 194.79 mW
     - 1,885 s
   * - ``wimble_chest_120``
     - SIGNOFF PASS, 29 checks
     - +0.029 ns
     - +0.064 ns
     - 212.24 mW
     - 1,908 s
   * - ``wimble_chest-a1``
     - SIGNOFF PASS, 30 checks
     - +0.955 ns
     - +0.064 ns
     - 194.89 mW
     - 2,025 s
   * - ``wimble_chest_120-a1``
     - SIGNOFF PASS, 30 checks
     - +0.029 ns
     - +0.064 ns
     - 212.35 mW
     - 2,034 s

Against release 1.2, A1 gains 0.06 mW at either grade (194.83 and 212.29 mW
there) and 59 cells (91,701). The runs with the release bars were not made.
