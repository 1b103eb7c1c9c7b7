wimble-chest interface
======================

This page lists what can be seen at the ports of ``wimble_chest`` and in its
memories, with the outcome wherever two requests meet on one address or
resource. The function behind it is in the specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Values
     - Meaning
   * - ``LANES``
     - 4 (default) or 2
     - Equalizer lanes. 3 and any other value stop elaboration, because four
       antennas do not share three lanes evenly. The define ``WC_LANES`` sets
       the default, which the two-lane derivative ``wimble_chest_l2`` takes.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 108 MHz in the functional mode, 25 MHz in scan test
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asserted asynchronously, released through a synchronizer
   * - ``fft_valid``
     - in
     - 1
     - west
     - A beat is offered
   * - ``fft_ready``
     - out
     - 1
     - west
     - The block takes the offered beat at this rising edge
   * - ``fft_data``
     - in
     - 96
     - west
     - Samples: antenna ``a`` in bits ``24a+23`` to ``24a``, Q in the upper 12
       bits and I in the lower 12. Configuration payload on configuration beats.
   * - ``fft_channel``
     - in
     - 3
     - west
     - Channel 0 to 6; 7 is malformed
   * - ``fft_subcarrier``
     - in
     - 6
     - west
     - Logical index 0 to 51 (subcarriers -26 to -1, then +1 to +26); pilots at 5, 19, 32 and 46
   * - ``fft_kind``
     - in
     - 2
     - west
     - 0 data, 1 training, 2 configuration, 3 reserved
   * - ``dec_valid``
     - out
     - 1
     - east
     - An output beat is offered
   * - ``dec_ready``
     - in
     - 1
     - east
     - The decoder takes the offered beat at this rising edge
   * - ``dec_soft``
     - out
     - 30
     - east
     - Soft values, soft value ``b`` in bits ``5b+4`` to ``5b``, unused ones 0; status word on status beats
   * - ``dec_channel``
     - out
     - 3
     - east
     - Channel of the beat
   * - ``dec_subcarrier``
     - out
     - 6
     - east
     - Subcarrier of a soft-value beat; 0 on a status beat
   * - ``dec_kind``
     - out
     - 1
     - east
     - 0 soft values, 1 status
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs; driven low until the chains are stitched in the layout
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode: forces every clock gate on and bypasses the reset synchronizer

The functional mode holds ``scan_en`` and ``test_mode`` at 0. A beat is
transferred on either stream when valid and ready are high at the same rising
edge. The FFT may change or withdraw an offered beat until it is taken.
``dec_soft``, ``dec_channel``, ``dec_subcarrier`` and ``dec_kind`` hold while
``dec_valid`` is high and ``dec_ready`` is low, and are 0 while ``dec_valid``
is low. ``fft_ready`` does not depend on ``fft_valid`` in the same cycle.

Configuration beat
------------------

.. list-table::
   :header-rows: 1

   * - ``fft_data`` bits
     - Field
     - Reset value
   * - 1:0
     - Modulation of the channel: 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM
     - 0
   * - 6:2
     - Soft-value shift ``S``, 0 to 31
     - 18
   * - 7
     - Clear the sticky error bits when this beat's status word is sampled
     - n/a
   * - 95:8
     - Ignored
     - n/a

``fft_subcarrier`` is ignored on a configuration beat. A configuration beat
of channel 7 is malformed and changes nothing.

Status word
-----------

A configuration beat returns this word in ``dec_soft`` of its status beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - Trained flag of channels 0 to 6, as before the configuration beat, so a
       break that the beat itself causes shows in the next word
   * - 7
     - Order error, sticky: a beat broke an open symbol, or an orphan beat arrived
   * - 8
     - Malformed, sticky: a beat of channel 7 or of the reserved kind arrived
   * - 9
     - Reserved, 0 in A0. In A1, pilot failure, sticky: a data beat of a trained
       channel failed validation's level comparison on a pilot subcarrier. It is
       sampled and cleared (bit 7 of the configuration beat) when combine forms
       the status beat, 8 edges after acceptance and 9 with two lanes (see the
       specification, Metal-only respin A1).
   * - 11:10
     - Modulation of the beat's channel after this beat
   * - 16:12
     - Soft-value shift of the beat's channel after this beat
   * - 29:17
     - 0

Registers seen at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Per
     - Reset
     - Written by
     - Seen at
   * - Modulation, soft-value shift
     - channel
     - BPSK, 18
     - configuration beat of the channel
     - every later beat of the channel; status word
   * - Trained flag
     - channel
     - untrained
     - set when beat 51 of a training symbol is accepted; cleared by a break,
       an orphan or a reserved-kind beat of the channel
     - soft values (0 when untrained); status word
   * - Order error, malformed
     - block
     - 0
     - set at the acceptance of the offending beat; cleared by a configuration
       beat with bit 7 set
     - status word
   * - Pilot failure (A1 only)
     - block
     - 0
     - set 18 edges after the acceptance of a data beat of a trained channel
       whose pilot fails validation's level comparison (20 with two lanes);
       cleared by a configuration beat with bit 7 set, 8 edges after its
       acceptance (9 with two lanes), where a set at the same edge wins
     - status word bit 9, sampled 8 edges after the configuration beat's
       acceptance (9 with two lanes)
   * - Read and write exponents
     - channel and antenna
     - 0
     - see the specification, Block exponents
     - soft-value scale
   * - Bank ``p(c)``
     - channel
     - 0
     - flips when a symbol of the channel closes
     - not seen

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A configuration beat and the beats around it
     - Settings change exactly between the beats ahead of the configuration beat
       and those behind it, whatever is still in flight.
   * - An error event and a clear in the same beat
     - The word shows the bits as before the beat; the set wins, so the new error
       is in the next word.
   * - Error events of beats ahead of and behind a configuration beat
     - Those ahead are in its word, those behind are not. In A1, a pilot
       failure of a data beat accepted 10 edges or less ahead of the
       configuration beat (11 or less with two lanes) is in the next word.
   * - A decoder stall and the credit pool
     - ``fft_ready`` falls once the pool is empty and stays low for as many
       cycles as the stall, unless a bubble follows the stalled beat. That
       bubble's credit comes back during the stall and shortens the low run or
       splits it in two (specification, Back-pressure and latency). The queue
       never overflows. With two lanes ``fft_ready`` is never high at two
       edges in a row, and a stall of ``s`` cycles holds it low for at most
       ``s + 1`` cycles, exactly ``s + 1`` at full rate unless a bubble
       follows the stalled beat (specification, Two-lane derivative).
   * - A read and a write of one SRAM address in one cycle
     - Never happens; the specification, Memories, shows why.
   * - Symbol store bank of a channel
     - The write goes to bank ``p(c)`` and the read to the other bank, so both
       happen in every beat without meeting.
   * - Reset and traffic
     - No beat is accepted and none is offered while reset is asserted and for
       two cycles after the synchronized release. The first cycle with
       ``fft_ready`` high accepts a beat normally.
