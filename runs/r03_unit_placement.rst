r03: unit-aware placement and the band sizes
============================================

After r02 we gave the placer the plan: every register goes to the band and
column of its unit, and logic follows the registers. Each attempt was judged at
the end of placement by the global route (met1 to met4 with the routing
stage's layer adjustments), the regions report, the paths on estimated
parasitics and a picture of the units. All runs used the r01 netlist, in
``build/flow_pd``.

Diagnosis
---------

The first step was to count. Antenna 0's lane and smoothing unit need 192,000
um2 of cells as scan flops, but its column had 236,000 um2 of rows in the two
bands of the first floorplan, 81% before any repair. The placer could not keep
an antenna in its column, and filled the centre column with it instead. The
smoothing unit of antenna 0 ended in band 1 next to its port in band 2, which
is the -2.86 ns path of r02.

Fences alone did not cure the congestion. With the units fenced and a taller
band 2 (300 um), the global route still overflowed by 16,446 tracks, nearly
all of it vertical on met2 in the channels of the middle row::

   middle Vertical  x 0:2173  700:3434  1400:811  1500:1056  2700:2583  2800:368

Tracing each crossing net back through its buffers showed 730 nets between the
bands. Three causes stood out:

* Logic joined the first register that reached it, so the old-estimate shifter
  went with the delay line and 56 bits of ``update_old`` crossed in place of
  the 32 bits of the old estimate.
* The previous-sample delay line sat in band 1, so store B's read data crossed
  up and the delay line's output crossed down again.
* The output queue pulled combine's soft-value logic east, and 210 bits of
  ``u_combine.distance`` crossed columns 2 and 3 in band 1.

Fixes
-----

Logic now joins the unit of the register that it feeds, and the output queue
takes no logic from its inputs. The previous-sample and tag delay lines moved
to band 2, later the tag delay line to the crossing box. The strips beside the
middle row stay free of fences. The crossing nets fell to 398 and the overflow
to 3,888 tracks.

The unfenced timing-driven placement that followed the fenced one let units
drift up to a column away (``cross_2`` kept 21% of its cells), and put antenna
2's crossing into the channel of antenna 3. We dropped it: the fenced placement
is repeated once the pins are placed, and the fences go only before repair.
Each antenna got a crossing box next to its own channel, so every channel
carries one antenna.

The scheduler moved into band 2, where the smoothing units' write exponents
(112 nets) arrive, which cleared the west strip. The lane gaps grew to 80 um
for the crossings and band 1 to 220 um for the wires into combine.

Results
-------

.. list-table:: Placement of the r01 netlist
   :header-rows: 1

   * - Step
     - Bands (um)
     - Gaps (um)
     - Overflow (tracks)
     - Setup WNS (ns)
   * - r02, no unit plan
     - 165 / 165
     - 40
     - 17,837
     - 0.00 (ideal clock)
   * - fences, then unfenced timing-driven placement
     - 170 / 300
     - 60
     - 16,446
     - not read
   * - buses cut at registers, queue inputs open, middle strips free
     - 170 / 300
     - 60
     - 3,888
     - not read
   * - crossing boxes
     - 200 / 300
     - 60
     - 3,135
     - 0.00
   * - fences to the end, band 2 over the gaps
     - 200 / 340
     - 60
     - 4,331
     - -0.59
   * - 80 um gaps, output queue in band 1
     - 200 / 340
     - 80
     - 6,196
     - 0.00
   * - scheduler in band 2, band 1 at 220 um
     - 220 / 340
     - 80
     - 2,217
     - -0.09
   * - spares and respin group, calibre wire estimates
     - 220 / 340
     - 80
     - 1,169
     - 0.00

With 80 um gaps the channels themselves no longer overflowed. What was left sat
in band 1 at the edge of the centre column, where two lanes' forward products
meet the traffic to the east. In the kept floorplan every unit stays 99% inside
its box, band 2 boxes are 57 to 64% full at the start of placement and band 1
boxes 26 to 40%.

The -0.59 ns of the fifth step was ``dec_ready`` to the output queue's head,
which then stood in a 45 um strip along the whole east edge. The queue moved to
a compact box at the east end of band 1.

Not checked here: routing, which r04 covers.
