wimble-chest specification
==========================

wimble-chest is the decision-directed channel tracker of a four-antenna V2X
roadside modem. It receives the FFT output of all seven 10 MHz ITS channels
(802.11p framing, 52 used subcarriers, 8 us symbols) on four antennas, combines
each data symbol across the antennas with the channel estimates left by the
previous symbol, and hands six 5-bit soft values per subcarrier to the decoder.
The hard decisions of every symbol are then remodulated and turned into a new
raw estimate for each antenna, which replaces the old estimate only if it
reproduces the previous symbol's decisions. Accepted estimates are smoothed
over five subcarriers and averaged with the previous symbol before they are
written back.

The block is one flat sky130hd partition clocked at 108 MHz (9.259 ns). It
holds 13 SRAM macros and about 84,000 standard cells. Port and register tables
are in the interface description (doc/interface.rst); this page describes the
function, the number formats, the pipeline, and the physical plan.

Normal operation
----------------

The FFT delivers one beat per subcarrier. A beat carries the complex sample of
all four antennas, its channel (0 to 6), its logical subcarrier index (0 to 51,
meaning subcarriers -26 to -1 and then +1 to +26) and its kind. A symbol of one
channel arrives as 52 beats in ascending subcarrier order. Idle cycles may fall
between the beats of a symbol, but no other beat. The seven channels each
deliver one symbol every 8 us (864 cycles), so at full load 364 of every 864
cycles carry a beat.

Each channel starts untrained. A training symbol (the 802.11 long training
symbol) trains the channel, and every data symbol after it is equalized with
the estimates that its predecessor left. For each data beat the block emits
one output beat with up to six soft values, exactly L cycles after the input
beat was accepted (L = 9 with four lanes). Configuration beats set the
modulation and soft-value scale of a channel and return a status word in
their output slot.

.. list-table:: Beat kinds and their output
   :header-rows: 1

   * - Input beat
     - ``fft_kind``
     - Output in its slot
   * - Data
     - 0
     - Soft-value beat (``dec_kind`` = 0); all soft values 0 if the channel is untrained
   * - Training
     - 1
     - None (bubble)
   * - Configuration
     - 2
     - Status beat (``dec_kind`` = 1)
   * - Reserved kind, channel 7, or an out-of-order beat that opens no symbol
     - any
     - None (bubble); an error bit is set

Every accepted beat occupies one slot of the pipeline and one credit (see
Back-pressure). A bubble travels to the output queue like any other beat and
returns its credit there without being presented to the decoder.

Beat order and protocol errors
------------------------------

The block tracks one open symbol at a time: its channel, its kind and the next
expected subcarrier. A beat continues the open symbol if it has the same
channel and kind and carries the expected subcarrier. Beat 51 closes the symbol
normally. Any other beat while a symbol is open breaks the order. The break
closes the open symbol, marks the open symbol's channel untrained and sets the
order error bit. The breaking beat is then judged on its own:

* a data or training beat of channels 0 to 6 with subcarrier 0 opens a new
  symbol of its own channel;
* a configuration beat of channels 0 to 6 is applied;
* a beat with subcarrier other than 0 and no symbol open (an orphan) marks its
  own channel untrained and sets the order error bit;
* a beat of channel 7 or of the reserved kind is malformed whatever its
  subcarrier, and is never an orphan. It sets the malformed bit, and the order
  error bit only when it breaks an open symbol. A reserved-kind beat of
  channels 0 to 6 also marks its channel untrained.

Orphans and malformed beats become bubbles. Subcarrier values 52 to 63 are
never expected, so a data or training beat of channels 0 to 6 that carries one
is always an orphan or a break. Breaking beats that are then applied keep
their normal output: a data beat that opens a symbol produces soft values and
a configuration beat produces its status word.

An untrained channel gives soft values of 0, and its data symbols write no
estimate, until a training symbol of that channel closes normally. The beats of a data symbol
carry the trained state that their channel had at acceptance, so the beats of
a symbol that is broken part way still produce their soft values.

Training
--------

A training symbol carries the long training sequence ``LTS(k)``, which is +1
or -1 on each of the 52 subcarriers. In logical index order ``k`` = 0 to 51 it
is::

   +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1 +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1
   +1 -1 -1 +1 +1 -1 +1 -1 +1 -1 -1 -1 -1 -1 +1 +1 -1 -1 +1 -1 +1 -1 +1 +1 +1 +1

A training beat accepts its raw estimate unconditionally, with ``LTS(k)`` as
its decision. The raw estimates of the symbol are smoothed over the
five-subcarrier window but not averaged with the previous symbol, and they are
written with the fixed write exponent 4, which holds a full-scale sample. The
decision memory receives ``LTS(k)`` as a BPSK decision. When beat 51 of the
training symbol is accepted the channel is marked trained, so the first data
symbol after it is validated against the training symbol like any other.

Number formats
--------------

All values are two's complement integers. The text below uses these helpers.

``rnd(v, n)``
   Round to nearest by shifting right: ``floor((v + 2^(n-1)) / 2^n)`` for
   ``n`` > 0, and ``v`` for ``n`` = 0. Ties go up. This is the only rounding in
   the block. Rounding rather than truncation keeps the estimates free of the
   negative bias that a plain right shift adds to every quantization
   (Aritmetica de punto fijo, section on rounding and truncation).
``asr(v, n)``
   Arithmetic shift right, ``floor(v / 2^n)``.
``clamp(v, m)``
   ``v`` limited to the symmetric range ``[-m, m]``.
``bitlen(v)``
   Number of bits of the non-negative ``v`` (``bitlen(0)`` = 0,
   ``bitlen(1)`` = 1, ``bitlen(255)`` = 8).

.. list-table:: Stored and transported formats
   :header-rows: 1

   * - Quantity
     - Format
   * - Received sample ``Y`` (per antenna)
     - I and Q, 12 bits each; ``fft_data[24a+11:24a]`` is I and ``fft_data[24a+23:24a+12]`` is Q of antenna ``a``
   * - Estimate mantissa ``M``
     - I and Q, 16 bits each, held in ``[-32767, 32767]``
   * - Block exponent ``x``
     - 4 bits, 0 to 15, per channel and antenna; the estimate is ``H = M * 2^-x`` in units of ``Y``
   * - Smoothing values ``V`` and ``A``
     - ``H * 2^12``, held in ``[-(2^27-1), 2^27-1]``
   * - Soft value
     - 5 bits, held in ``[-15, 15]``

Each channel and antenna has a write exponent ``xw``, used by the symbol that
is being written, and a read exponent ``xr``, which describes the words that
the estimate memory holds for it. Each beat carries the read exponents that
its channel had at acceptance.

Constellations
--------------

Decisions are held as odd integer levels ``LI`` and ``LQ`` in ``{-7, ..., 7}``.
The transmitted point is ``X = K * (LI + j LQ)`` with the 802.11 normalization
``K``. BPSK uses ``LQ = 0``. The four pilots (``k`` = 5, 19, 32 and 46) are
demapped and stored as BPSK whatever the channel's modulation. The modulation
that a beat actually uses (BPSK for a pilot) is its effective modulation.

.. list-table:: Modulation constants
   :header-rows: 1

   * - Modulation
     - Code
     - ``K``
     - Soft values
     - Threshold constant ``T``
   * - BPSK
     - 0
     - 1
     - 1
     - 0 (not used)
   * - QPSK
     - 1
     - 1/sqrt(2)
     - 2
     - 0 (not used)
   * - 16-QAM
     - 2
     - 1/sqrt(10)
     - 4
     - 2591
   * - 64-QAM
     - 3
     - 1/sqrt(42)
     - 6
     - 1264

``T`` is ``2K`` with 12 fractional bits, rounded to nearest.

The raw estimate divides by ``X``. Because ``X`` takes few values, the
reciprocal ``R = 1 / (K * s)`` with ``s = LI^2 + LQ^2`` is a constant with 14
fractional bits, rounded to nearest:

.. list-table:: Reciprocal table ``R(mod, s)``
   :header-rows: 1

   * - Modulation
     - ``s`` : ``R``
   * - BPSK
     - 1 : 16384
   * - QPSK
     - 2 : 11585
   * - 16-QAM
     - 2 : 25905, 10 : 5181, 18 : 2878
   * - 64-QAM
     - 2 : 53090, 10 : 10618, 18 : 5899, 26 : 4084, 34 : 3123, 50 : 2124,
       58 : 1831, 74 : 1435, 98 : 1083

Demapping
---------

Combination and validation both demap a complex sum ``z`` against a power
measure ``Q``, with the thresholds scaled by ``Q`` instead of dividing ``z``
by the power. With ``QT = Q * T``:

* ``t1 = asr(QT, 12)``, ``t2 = asr(QT, 11)``, ``t3 = asr(3 * QT, 12)``;
* for each component ``v`` (``zI`` then ``zQ``), ``a = |v|`` and the sign is
  positive when ``v >= 0``;
* the level is ``sign * m``, where ``m`` = 1 for BPSK and QPSK, ``m`` = 1 +
  2 * [``a >= t1``] for 16-QAM, and ``m`` = 1 + 2 * ([``a >= t1``] + [``a >=
  t2``] + [``a >= t3``]) for 64-QAM;
* the soft-value distances ``d`` follow the 802.11 bit order, I bits first:

.. list-table:: Distances per modulation
   :header-rows: 1

   * - Modulation
     - ``d0`` ... ``d5``
   * - BPSK
     - ``zI``
   * - QPSK
     - ``zI``, ``zQ``
   * - 16-QAM
     - ``zI``, ``t1 - aI``, ``zQ``, ``t1 - aQ``
   * - 64-QAM
     - ``zI``, ``t2 - aI``, ``e(aI)``, ``zQ``, ``t2 - aQ``, ``e(aQ)``, where
       ``e(a) = t3 - a`` if ``a >= t2`` and ``a - t1`` otherwise

Combination and soft values
---------------------------

For a data beat of channel ``c`` and subcarrier ``k``, lane ``a`` takes the
received sample ``Y_a``, the old estimate mantissa ``M_a`` read from the
estimate memory, and the beat's read exponent ``x_a``. With ``xmin`` the
smallest of the four read exponents:

* ``uI_a = MI*YI + MQ*YQ`` and ``uQ_a = MI*YQ - MQ*YI`` (``conj(M) * Y``);
* ``q_a = asr(MI^2 + MQ^2, 2*x_a - xmin)``;
* ``z = sum over a of asr(u_a, x_a - xmin)`` (each component), and ``Q = sum
  over a of q_a``.

``z`` is the antenna sum in units of ``2^xmin``, and ``Q`` is the estimate
power in the same units, so the demapping above finds the levels of
``z / (power)`` without a divider. The hard decision is the pair of levels.

The soft values are ``sb = clamp(rnd(db, xmin + S), 15)`` for ``b`` below the
modulation's count, where ``S`` is the channel's soft-value shift (0 to 31).
Soft value ``b`` goes to ``dec_soft[5b+4:5b]``, and unused soft values are 0.
Pilots give one BPSK soft value. A beat whose channel was untrained at
acceptance gives all soft values 0.

Raw estimate and validation
---------------------------

The decisions go back to the lanes. For decision ``(LI, LQ)`` of effective
modulation ``mod`` and each antenna:

* ``gI = YI*LI + YQ*LQ`` and ``gQ = YQ*LI - YI*LQ`` (``Y * conj(L)``);
* ``r = g * R(mod, LI^2 + LQ^2)`` for each component;
* the validation estimate is ``Hv = clamp(rnd(r, 12), 32767)``, in units of
  ``Y / 4``;
* the smoothing input is ``Vraw = clamp(rnd(r, 2), 2^27 - 1)``.

Validation recombines the previous symbol's received samples ``P_a`` (same
channel and subcarrier) with ``Hv``: ``z' = sum of conj(Hv_a) * P_a`` and
``Q' = sum of asr(|Hv_a|^2, 2)``. This is the combination rule with every
exponent equal to 2. ``z'`` and ``Q'`` are demapped with the modulation that
the previous symbol's decision memory word holds for that subcarrier. The raw
estimate is accepted when the I level equals the stored I level and, for any
modulation other than BPSK, the Q level equals the stored Q level. One accept
bit serves all four antennas. Training beats are accepted unconditionally.

Estimate update and smoothing
-----------------------------

Each antenna's smoothing unit turns its inputs into the common scale
``H * 2^12``:

* ``Vraw`` from the lane;
* ``Vold = M * 2^(12 - xr)`` for ``xr <= 12`` and ``rnd(M, xr - 12)``
  otherwise, from the old mantissa and the beat's read exponent.

The update value of subcarrier ``j`` is ``U(j) = Vraw(j)`` if ``j`` was
accepted and ``Vold(j)`` otherwise. The window of centre ``k`` covers the
subcarriers ``j`` of the same symbol with ``|j - k| <= 2`` and ``0 <= j <=
51``, so it has ``n`` = 3 entries at ``k`` = 0 and 51, 4 at ``k`` = 1 and 50,
and 5 elsewhere. Logical indices 25 and 26 are neighbours. The window mean is
``W = rnd(sum of U * Dn, 16)`` with ``D3 = 21845``, ``D4 = 16384`` and ``D5 =
13107``.

The new value of centre ``k`` is:

* training: ``A = W``;
* data, ``k`` accepted: ``A = rnd(W + Vold(k), 1)``, the mean of the window
  and the previous symbol;
* data, ``k`` rejected: ``A = Vold(k)``, so the old estimate stands and is only
  rescaled to the new exponent.

The mantissa written is ``M = clamp(rnd(A, 12 - xw), 32767)`` for ``xw <= 12``
and ``clamp(A * 2^(xw - 12), 32767)`` otherwise. Neighbours that were rejected
enter the window with their old estimate, so a faded subcarrier never pulls a
new value out of its neighbours alone.

Block exponents
---------------

The write exponent of a symbol is chosen once, when its subcarrier 0 reaches
the final smoothing stage:

* a training symbol uses ``xw = 4``;
* a data symbol uses ``xw = min(max(26 - bitlen(peak), 0), 15)``, where ``peak`` is the largest ``|AI|`` or ``|AQ|`` of the channel
  and antenna's previous writing symbol.

Because the smoothing unit handles beats strictly in order, the previous
symbol's last value is in the peak register by then, whatever the spacing of
the symbols. A data symbol directly behind training therefore uses the
training symbol's peak, never an older packet's. The peak leaves one bit of
headroom above the largest value, so the next symbol can grow by 6 dB before
its mantissas saturate. Mantissas are held within ``[-32767, 32767]`` and the
exponent moves by any amount from one symbol to the next (A New Approach for
Block-Floating-Point Arithmetic, section 2.2: the scale follows the redundant
sign bits of the whole block).

When beat 51 of a writing symbol (training, or data of a trained channel) is
accepted, the channel's read exponents take that symbol's write exponents. The
next symbol's beats then read words of one exponent only. Symbols that write
nothing (untrained data) leave both exponents alone.

Configuration and status
------------------------

A configuration beat of channel ``c`` sets the channel's settings from
``fft_data`` (see the interface description) for every beat accepted after it.
Its output slot carries a status word, sampled when the configuration beat is
accepted, so it reports every event of the beats ahead of it and none behind
it. The sticky error bits are set when the offending beat is accepted. A
configuration beat with its clear bit set clears them in the same cycle in
which it samples them. If the same beat also sets an error bit (a
configuration beat that breaks an open symbol), the set wins: the word shows
the bits as they were before the beat, and the new error stays set for the
next word. Respin A1 adds a sticky bit 9 that is sampled and cleared later, when
combine forms the status beat (Metal-only respin A1).

Back-pressure and latency
-------------------------

``fft_ready`` and ``dec_valid`` come from registers. A beat moves on either
stream when valid and ready are both high at a rising edge. A beat accepted at
rising edge ``t`` appears at the output register at edge ``t + L``, or at the
edge at which the decoder takes the beat ahead of it, if that is later. L is 9
with four lanes and 10 with two.

Every accepted beat takes a credit from a pool at the west edge. A soft-value
or status beat returns its credit when the decoder takes it, and a bubble one
cycle after it reaches the queue, at the edge at which a beat taken at once
returns its own. Returns that meet leave one per cycle, and each travels back
to the west edge through registers. The pool equals the full-rate round trip,
13 credits with four lanes (a 13-cycle round trip) and 7 with two (Ports at
two lanes), so the block accepts a beat in every cycle (every other cycle with
two lanes), bubbles or not. The rates hold with ``dec_ready`` held high. Under
decoder stalls only the stall rule below is given.

The pool is not larger, because a larger pool lets a decoder stall leave a
backlog that never drains at full rate. With a pool of exactly the round trip,
a stall of ``s`` cycles holds ``fft_ready`` low for ``s`` cycles once the pool
runs dry, and beats accepted after that leave at ``t + L`` again. The exception
is a bubble accepted behind the stalled beat. Its credit comes back during the
stall, so it shortens the low run or splits it in two. Beats that were already
inside during the stall leave up to ``s`` cycles late. The queue holds 16
entries, more than the pool, so it never overflows.

The table gives the low runs of ``fft_ready`` at full rate when bubbles follow
a beat stalled for ``s`` cycles. Either one orphan or malformed beat follows it
with data behind, or a training symbol, whose 52 beats are all bubbles. At two
lanes the single low cycles of the alternation are left out.

.. list-table:: Low runs of ``fft_ready`` with a bubble behind the stalled beat
   :header-rows: 1

   * - ``s``
     - Two lanes, orphan or malformed beat
     - Two lanes, training symbol
     - Four lanes, orphan or malformed beat
     - Four lanes, training symbol
   * - 1
     - 2
     - 2
     - 1
     - 1
   * - 2
     - 3
     - 3
     - 1
     - 1
   * - 3
     - 3
     - 3
     - 1, then 1
     - 1
   * - 4
     - 3
     - 3
     - 1, then 2
     - 1
   * - 5
     - 3, then 2
     - 3
     - 1, then 3
     - 1
   * - 6
     - 3, then 3
     - 3
     - 1, then 4
     - 1

Reset
-----

The block has one clock domain, so its reset always acts on the whole block.
``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Reset empties the pipeline and the queue, refills the credit
pool, closes the open symbol, marks every channel untrained, clears the sticky
bits and returns every channel to its default settings (BPSK, soft-value shift
18). The memories keep their contents, which no trained channel reads before a
training symbol has rewritten them. ``fft_ready`` and ``dec_valid`` stay low
during reset and until two cycles after the synchronized release. Beats inside
the pipeline when reset is asserted are lost. In test mode the synchronizer is
bypassed, so scan controls reset directly.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
     - Use
   * - Symbol store A and B, per antenna
     - 512x32
     - ``{c, k}``
     - ``{8'b0, YQ, YI}``
     - Port 0 only. The current symbol is written to bank ``p(c)`` and the
       previous one is read from the other bank, one access per macro and beat.
   * - Estimate, per antenna
     - 512x32
     - ``{c, k}``
     - ``{MQ, MI}``
     - Port 1 reads the old estimate at acceptance of a data beat of a trained
       channel; port 0 writes the new one
       once its window closes.
   * - Decisions
     - 1024x8
     - ``{bank, c, k}``
     - ``{mod, Q index, I index}``
     - Port 0 writes the current symbol's decisions in bank ``p(c)``; port 1
       reads the previous symbol's from the other bank.

The level index is ``(L + 7) / 2``; a BPSK decision stores Q index 0.
``p(c)`` flips each time a symbol of channel ``c`` closes, normally or by a
break. Idle ports are deselected (``csb`` high), and the symbol stores' port 1
is tied off.

Each port in use has its own clock gate in the wrapper. The macro's Liberty
charges the same energy on every edge of ``clk0`` and ``clk1``, selected or
not, and the macro clocks its address and data latches on every edge, so a
port's clock runs only in a cycle that accesses the port and in the cycle
after it. The macro latches ``csb`` on the rising edge and keeps the port's
word line on while the clock stays low, so the edge after an access must find
the port deselected, or the row would stay open into the other port's
accesses. Reset runs every port's clock. The gate's enable is the port's select
or the register that holds the select for one cycle.

The macros' read data leave the macro after the falling edge, about 3 ns
later in the models. Each wrapper registers its read data at the next rising
edge, beside the macro.

A read and a write never meet on one address in one cycle, because the
macro's result is undefined then. The symbol stores see one access per macro
and cycle. The decision memory is read in the cycle in which the same beat's
decision is written, at the same address with the bank bit inverted, so the
two never meet. The estimate memory's write of subcarrier ``k`` of channel
``c`` trails the acceptance of beat ``k + 2`` by a fixed D cycles (D = 26 with
four lanes, 28 with two, and one or two cycles after beat 51 for ``k`` = 50
and 51). The next read of that address comes with the channel's next symbol,
at least 49 beats after beat ``k + 2``. Only data beats of trained channels
read the estimate memory, because they alone use the old estimate. A symbol
that breaks into a writing symbol of its own channel therefore reads nothing,
since the break has marked the channel untrained, and the broken symbol's last
writes cannot meet a read. An assertion in each memory
wrapper checks the rule in every simulation.

Pipeline
--------

The stage numbers count rising edges after acceptance at edge ``t``.

.. list-table:: Forward path (four lanes)
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - t
     - west input register
     - beat captured; tags checked; addresses, bank and exponents selected
   * - t+1
     - every macro
     - addresses latched; current sample written to the symbol store
   * - t+2
     - beside each macro
     - read data registered
   * - t+3, t+4
     - lane
     - ``conj(M) Y`` and ``|M|^2`` in two multiply stages
   * - t+5
     - centre
     - lane products aligned to ``xmin`` and registered after the crossing
   * - t+6
     - centre
     - antenna sums ``z`` and ``Q``
   * - t+7
     - centre
     - ``QT``, ``3 QT`` and the magnitudes
   * - t+8
     - centre
     - levels and distances; decisions leave for the lanes and the decision memory
   * - t+9
     - east output register
     - soft values scaled, rounded and saturated on the way across
       (the output register is the head of the queue)

The return path carries as many stages as placement needs, because it is not
on the latency bound. The decisions reach the lanes at t+9. The raw estimate
is formed by t+12, the validation products by t+14, the validation sum and
demapping reach the accept bit at t+18, and the smoothing units take the accept
bit at t+19. The received samples and old estimates wait for it in delay
registers. The window closes two beats later, and the estimate write follows
within the D cycles given above.

With two lanes each lane serves antennas ``l`` and ``l + 2`` on alternate
cycles, ``fft_ready`` is high at most every other cycle, and both crossings
take one more cycle.

Clocks and test
---------------

One clock, ``clk``, runs the whole block: ``core_clk`` at 9.259 ns in the
functional mode and ``scan_clk`` at 40 ns in the scan test mode, which times
``scan_en`` and ``test_mode`` from their ports for shift and capture. The tree is
rooted at the south edge below the centre column and reaches every register,
clock gate and the 18 SRAM clock pins in use. Clock gates (the kit's
``sdlclkp``, behind ``wc_clock_gate``) sit on the validation, update and
smoothing stages and on the per-channel register banks, each enabled by the
beat's valid bit, and on each SRAM port (see Memories). The smoothing units'
delay lines to the update stage have one gate each, on while a writing beat is
in one of their stages or enters them, so a stage that holds no writing beat
keeps its old word, which the update stage never takes. ``test_mode`` forces
every gate on.

Every flip-flop becomes a scan flop, and 16 chains are stitched by location
after the first global placement. ``scan_en`` is buffered as a tree. The chains
share one clock, so no lockup latches are needed.

Floorplan
---------

The macros stand in three rows of four lane columns, antennas 0 and 1 west of
a centre column and antennas 2 and 3 east of it. The north row holds symbol
store A of each antenna with port 0 facing down into band 1, and in the centre
column the decision memory, level with the stores' top edges and mirrored, so
its read port faces down to validate's read registers in band 1 and its write
port faces the north edge. The read port drives only 0.03 pF, while combine's
writes can be buffered round the macro. The middle row holds the estimate memories, and
the south row symbol store B, mirrored so that port 0 faces up into band 2. No
macro is rotated, because their met4 supply bars must cross the horizontal met5
straps.

Each antenna's logic stays in its own column. Band 1 holds the forward path,
which store A and the estimate read port feed, and band 2 the return path and
the smoothing unit, which read store B and write the estimate memory. Only
delay-line registers cross between the bands, each antenna through the channel
of the middle row beside its column. Antennas 1 and 2 reach 200 um into the
centre column's band rows. Combine takes the centre of the middle row, where
the forward products of all four lanes meet. Validate and the accept register take the upper half of the centre
column's south row and the centre of band 2, next to the return paths. The
scheduler and the output queue share the lower half of that row, except for
the scheduler's 96 input registers, which stay in a 40 um strip of band 2 at
the west edge, by the sample pins.

The outline follows from the requirements' goal of at most 5.77 mm2 at about
2:1. The three macro rows take 1,250 um of the height, so the bands get about
405 um, split 255 um to band 2 and 150 um to band 1 in the ratio of an
antenna's logic there (128,000 and 64,000 um2 as scan flops, the delay lines
counted in band 1). The lane gaps are 60 um, which leaves 40 um of rows
between the halos and about 130 tracks of met2 and met4 for one antenna's
crossings, and the centre column is the decision memory and its halos::

   width   20 + 4 x 683.1 + 2 x 60 + 495.3 + 20            = 3387.44 um on the site grid
   height  15 + 3 x 416.54 + 255 + 150 + 15                 = 1700.00 um with row lifts

The die is 5.76 mm2 (1.99:1), and the cells, spares and taps fill 54.3% of its
rows at the start of placement. Band 2 of the outer antennas is the fullest
part, at 86 to 91% after repair, and the placement stage's global route leaves
5,600 to 9,000 tracks over the adjusted capacity there, all with free tracks
beneath it, which detailed routing absorbs (r18 to r22). Every macro keeps a
10 um halo and at least 15 um to the die edge, and each macro row's top edge
lies 0.8 um above a multiple of 6.9 um, where the router reaches the SRAM pins
cleanly.

Four other arrangements were placed at the outline (runs r11 to r14): the
centre units in the centre column with narrower crossing boxes, and wider lane
gaps and ends whose rows beside the north and south macros take antenna logic
under shorter bands. Those with shorter bands filled band 1 to 85 to 99% and
overflowed by 43,000 to 63,000 tracks. The first floorplan (r02) had 55% on a
5.73 mm2 die without the unit plan, and missed the clock by 3.4 ns. Before the
outline became a goal, the layout used a 6.84 mm2 die (r10, bands of 340 and
220 um) at 34% of its rows.

Power and clock plan
--------------------

The grid has met1 rails along the rows, met4 straps in pairs on a 54.9 um
pitch (a pair on the centre of every lane gap) and horizontal met5 straps
3.2 um wide on a 108.8 um pitch across the whole block, crossing every macro's
met4 supply bars. The met5 straps belong to the chip grid and are fed at both
ends on the block edge. The clock enters at the south edge below the centre
column and reaches every register, clock gate and the 18 SRAM clock pins in
use through one tree. Port budgets count from the tree's mean arrival, so its
depth costs no slack at the ports.

Metal-only respin A1
--------------------

A1 changes only the mcon, met1 to met4 and via1 to via3 masks. Its two changes
are built from spare cells that A0 already places, ties off and hangs on clock
leaves and scan chains, and from A0 registers whose inputs are moved to new
nets. Stage numbers count rising edges after a beat's acceptance at edge ``t``
(Pipeline) and follow the stage functions of the RTL: combine registers ``Q``
at stage 6 and forms a status beat's word at stage 8, and validation loads the
accept register at stage 18. With two lanes these are stages 7, 9 and 20.

The first change adds a power term to the accept bit. A data beat is accepted
only if the A0 rule accepts it and the antenna-summed power of its old
estimate ``H = M * 2^-x`` is at least ``2^6`` (64) in units of ``H``. ``Q``
(Combination and soft values) counts that power in units of ``2^-xmin``, so
the term is ``Q >= 2^(6 + xmin)``, and the threshold stays fixed in units of
``H`` whatever exponent the estimate is stored with. For a beat that reads a
training symbol's words (exponent 4) it is ``Q >= 1024``. The comparison reads
the stage-6 register of ``Q`` and is registered at stage 7 as the flag
``Q < 2^(6 + xmin)``, which ten more registers carry to the accept register at
stage 18. Training beats stay accepted unconditionally. A data beat rejected
by the power term behaves exactly as a beat rejected by validation does in A0,
so its centre keeps the old estimate, rescaled to the new exponent, and its
neighbours take its ``Vold``.

The second change turns status bit 9, reserved and 0 in A0, into a sticky
pilot-failure bit. Like the order error and malformed bits it is one bit for
the whole block. It is set when a data beat of a trained channel on a pilot
subcarrier (``k`` = 5, 19, 32 or 46) fails the level comparison of validation,
at the edge that loads that beat's accept register (``t_d + 18``). The power
term never sets it. Data beats of untrained channels do not count, because
they read no old estimate, so their decisions and their comparison are not
defined.

A configuration beat's status word samples the bit at the edge at which
combine forms the status beat (``t_s + 8``), not at acceptance as bits 0 to 8.
A configuration beat with its clear bit set (``fft_data`` bit 7) clears the bit
at that same edge. A set at that edge wins, so the word shows the value from
before the edge and the bit is 1 after it. A status word therefore includes the
pilot failures of data beats with ``t_d + 18 < t_s + 8``, which is
``t_s - t_d >= 11``, and a failure found later stays for the next word. Reset
clears the bit.

The clear bit reaches combine in bit 9 of the tag's status field, whose
scheduler register is tied low in A0. Combine loads the pilot-failure flag into
bit 9 of its stage-8 tag register in place of the clear bit, and only a status
beat reads that bit there. The pilot subcarrier is decoded from antenna 1's
smoothing tag at stage 17, whose register stands at the north end of the
channel beside the decision memory.

.. list-table:: Registers of A1
   :header-rows: 1

   * - Register
     - Stage
     - Cell
     - Holds
   * - ``u_scheduler.tag_fields[9]``
     - 0
     - A0 register, input moved from its tie to ``fft_data[7]``
     - clear bit of a configuration beat
   * - ``u_combine.min_exponent_pipe[3]`` to ``[6]``
     - 3 to 6
     - 16 spare scan flops, behind lane 2's ``min_exponent_pipe[2]``
     - the beat's ``xmin``, one stage each
   * - ``u_combine.power_low``
     - 7
     - spare scan flop
     - ``Q < 2^(6 + xmin)``
   * - ``u_validate.power_low_pipe[8]`` to ``[17]``
     - 8 to 17
     - 10 spare scan flops
     - the same flag, one stage each
   * - ``u_validate.accept``
     - 18
     - A0 register, input moved to a spare multiplexer
     - accept bit with the power term
   * - ``u_combine.pilot_failure``
     - sticky
     - spare scan flop
     - pilot-failure bit
   * - ``u_combine.tag_pipe[8][9]``
     - 8
     - A0 register, input moved from stage 7 to the flag
     - status word bit 9

The spare flops have no reset pin. Reset clears the pilot-failure flag through
its hold term, while the smoothing unit's writing pipe, which gates the set,
is held in reset. The power flags and the ``xmin`` stages need no reset,
because a beat reaches the accept register only after its flag has passed
every stage.

.. list-table:: Spare cells of A1
   :header-rows: 1

   * - Change
     - Scan flops
     - NAND2
     - NOR2
     - INV
     - MUX2
     - Placed
   * - Power term
     - 27
     - 17
     - 29
     - 10
     - 41
     - ``xmin`` stages along the way from lane 2's exponent register to
       ``Q``, comparator and stage-7 flop beside ``u_combine.sum_power``,
       stages 8 to 17 in the respin group, multiplexer beside the accept
       register
   * - Pilot-failure bit
     - 1
     - 3
     - 3
     - 0
     - 17
     - pilot decode beside antenna 1's stage-17 tag, clear decode beside
       combine's stage-7 tag, flag with its set and hold gates beside the
       accept register

The comparator inverts each bit of ``Q`` first, on an INV or a NOR2 beside
its register, because those registers are weak flops that already drive the
scale stage. It then shifts the bits below 21 down by ``xmin`` through three
levels of MUX2 and admits, for each bit of ``xmin`` that is low, the bits that
its shift would pass over.

The accept register's input had 0.44 ns of setup slack at the slow corner in
the r10 sign-off, and the flag's set comes from the same comparison, so the
multiplexer, the flag and its gates must stand in the spare cluster beside the
accept register.

Two-lane derivative
-------------------

``wimble_chest_l2`` is the same block built with ``LANES = 2``. It has the
same function, ports, memories, modes and constraints, runs at 108 MHz, and
stands on an outline of its own. The lane count is set by the define
``WC_LANES`` (2), which gives ``LANES`` its default, so that the derivative
builds from the sources with no parameter override. Respin A1 on it makes
the same two changes by the same metal-only rules.

Each lane serves antennas ``l`` and ``l + 2`` on alternate cycles, so a beat
takes two cycles and a symbol period at full load has 728 busy cycles of 864.
The derivative's own first synthesis counted 64,312 cells at 9.259 ns (run
l2-r01) against 91,667 for the four-lane layout r54 at 8.333 ns. The
project's first synthesis (r01) had counted 64,401 cells at two lanes. The
requirements' estimate, a third below 84,000 or about 56,000 cells, is
corrected to about 64,000 for the derivative. The lanes hold 38% of the
cells and the smoothing units 43%.

Ports at two lanes
~~~~~~~~~~~~~~~~~~

The latency L is 10 edges. A beat accepted at edge ``t`` appears at the
output register at edge ``t + 10`` whenever the queue in front of the decoder
is empty.

``fft_ready`` is never high at two edges in a row. It first rises two edges
after the synchronized release, as with four lanes, and while credits remain
it is high at every other edge, whether or not a beat is offered. The credit
pool holds 7 credits, because the round trip is 14 cycles and a lane pair
takes one beat every other cycle. With ``dec_ready`` held high the pool never
runs dry, so ``fft_ready`` alternates high and low from its first rise.

A decoder stall of ``s`` cycles (cycles with ``dec_valid`` high and
``dec_ready`` low) shows at ``fft_ready`` once the pool runs dry. It then
holds ``fft_ready`` low for at most ``s + 1`` cycles in a row: the ``s``
cycles of the stall and the low cycle of the alternation that follows every
high one. At full rate, with a beat offered at every high edge, a stall that
reaches ``fft_ready`` holds it low for exactly ``s + 1`` cycles, unless a
bubble was accepted behind the stalled beat. Such a bubble returns its credit
while the stall still holds the beats ahead of it, so it can end the low run
early or split it in two. A 2-cycle stall with a bubble right behind the
stalled beat holds ``fft_ready`` low for 3 cycles, as without the bubble, and
the later acceptances keep their edge parity. From a 3-cycle stall on, such a
bubble ends the first low run after 3 cycles (Back-pressure and latency). A
low run of one cycle is the alternation and needs no stall. Beats accepted
after the run leave at ``t + 10`` again, and beats that were inside during the
stall leave up to ``s`` cycles late. The queue's 16 entries still exceed the
pool.

Pipeline at two lanes
~~~~~~~~~~~~~~~~~~~~~

Both crossings take one more cycle, and the return path two. The forward
path's stages after acceptance at edge ``t`` are:

.. list-table:: Forward path (two lanes)
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - t
     - west input register
     - beat captured, as with four lanes
   * - t+1, t+2
     - every macro
     - addresses latched, read data registered beside each macro
   * - t+3 to t+5
     - lane
     - the two multiply stages, antenna ``l + 2`` one cycle behind antenna ``l``
   * - t+6
     - centre
     - lane products aligned to ``xmin`` and registered after the crossing
   * - t+7
     - centre
     - antenna sums ``z`` and ``Q``
   * - t+8, t+9
     - centre
     - ``QT``, levels and distances; decisions leave for the lanes and the
       decision memory at t+9
   * - t+10
     - east output register
     - soft values, the head of the queue

The raw estimate is formed by t+14, the validation products by t+16, the
accept register loads at t+20, and the smoothing units take the accept bit at
t+21. The estimate write trails the acceptance of beat ``k + 2`` by D = 28
cycles (Memories). Combine registers ``Q`` at stage 7 and forms a status
beat's word at stage 9.

Floorplan at two lanes
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the four-lane arrangement of three macro rows and a
centre column with the decision memory, because the twelve stores and
estimate memories set the width either way. The columns change order. Lane 0
serves antennas 0 and 2 and lane 1 antennas 1 and 3, so antennas 0 and 2 stand
west of the centre column and antennas 1 and 3 east of it, and each lane takes
the inner column of its pair, next to combine and validate. Its samples and
old estimates come from the memories of both columns, and its raw estimates go
to both smoothing units.

The synthesis netlist of l2-r01 holds 763,181 um2 of cells as scan flops:
an antenna's smoothing unit and store about 97,500 um2, each lane about
114,000 um2 and the centre units 142,000 um2 (combine 51,000, output queue
40,000, validate 36,000, scheduler 15,000). An inner column thus carries about
twice the logic of an outer one. The inner columns' units reach 150 um past
the lane gap into the outer columns, and 200 um into the centre column as with
four lanes. The lanes' delay lines between the bands cross in the outer
columns, whose band 1 holds only the stores' and estimate reads' registers,
and those crossing boxes are 450 um wide against 380 um in the inner columns.
The antennas' smoothing delay lines grew to about 24,000 um2 each at two lanes,
which overfilled crossing boxes of 250 and 300 um (placement trials l2-r02a
and l2-r02b).

The outline keeps the four-lane arrangement and lowers the bands. The rows
must hold the cells, the taps (about 1.7% of the rows) and the spare clusters
(2.6%) at 55%, which asks for about 1,505,000 um2 of rows. Every um of band
height gives about 3,350 um2, so the bands could lose about 77 um of their
405 um. They lose 84 um, to the heights that the placement trials below
settled, and the west end grows to 35 um::

   width   35 + 4 x 683.1 + 2 x 60 + 495.3 + 20            = 3402.62 um on the site grid
   height  15 + 3 x 416.54 + 193 + 128 + 15                 = 1610.24 um with row lifts

The west end is wider because the scheduler's sample registers stand at the
west edge in band 2 and drive the write data of antenna 0's store A, whose
wires run round the west end of the middle row. With the four-lane end of
20 um no rows stood there, and the repairs' buffers on those wires left slews
of up to 2.8 ns (l2-r04). At 35 um a strip of rows 20 um wide stands beside
each macro row.

The die is 5.48 mm2 (2.11:1), within the derivative's 5.5 mm2. The rows hold
1,493,113 um2, which the cells, taps and spares fill to 55.4% at the start of
placement. Band 1 carries the forward products and all crossings on its way to
the centre, and a first outline with bands of 115 and 200 um overflowed the
placement's global route by 15,172 tracks, most of them in band 1; bands of
130 and 191 um left 10,137 tracks, all with free tracks beneath them, at the
same setup slack (l2-r02c and l2-r03). The pins, the grid, the halos and the
row lifts are those of the four-lane block.

Respin A1 at two lanes
~~~~~~~~~~~~~~~~~~~~~~

A1's registers move with the stages. The power flag ``Q < 2^(6 + xmin)`` is
registered at stage 8 (``u_combine.power_low``) and carried by eleven
registers (``u_validate.power_low_pipe[9]`` to ``[19]``) to the accept
register at stage 20. ``xmin`` comes from lane 0's stage-3 exponent register
and takes stages 4 to 7, so the change takes 28 spare scan flops for the power
term and one for the pilot-failure bit. The pilot subcarrier is decoded from
antenna 1's smoothing tag at stage 19. On the derivative's layout the clear
bit's register clocks about 0.3 ns after the port's reference, and two power
flag stages on different clock leaves missed hold by 0.01 ns, so the clear
bit's branch starts at a spare MUX2 beside the port buffer and each power flag
stage takes its input through a spare MUX2. A1 on l2-r05 uses 163 spares (29
scan flops, 20 NAND2, 32 NOR2, 10 INV and 72 MUX2) against 148 on r54. The
pilot-failure bit is set at ``t_d + 20`` and sampled and cleared at
``t_s + 9``, so a status word includes the failures of data beats with
``t_s - t_d >= 12``, and a failure found later stays for the next word.

Two consequences for the cases follow. Without a stall a beat is accepted only
at every other edge, so every acceptance falls on one edge parity and
``t_s - t_d`` is even. The boundary at which a set and a clear meet at one
edge (``t_s - t_d = 11``) can then be reached only after a decoder stall of
odd length. A low run of ``fft_ready`` moves the later acceptances to the
other parity when it lasts an even number of cycles, and an even stall keeps
the parity, bubbles or not. At full rate, stalls of 2, 4 and 6 cycles kept it
with a bubble right behind the stalled beat (Back-pressure and latency) and
with a malformed beat one to six status beats behind it. A bubble can also
keep the parity after an odd stall, as one right behind a 3-cycle stall does.
And with beats back to back, a configuration beat that follows pilot 46 after
beats 47 to 51 comes 12 edges after it, so a failure of pilot 46 is in that
configuration beat's own word, where with four lanes (6 edges) it is in the
next.
