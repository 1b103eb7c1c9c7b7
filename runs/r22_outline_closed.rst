r22: the outline floorplan closed
==================================

r22 is r21 with the scheduler's status bit 9 register by the sample pins (A1
feeds it from ``fft_data[7]``, which from the centre missed setup by 4.8 ns in
a trial of A1 on r21). Its clock tree came out at 7 to 11 levels, latency 3.32
to 3.92 ns and 0.60 ns of skew at the slow corner. The ECO's two rounds were
then changed three times on the same routed layout, each judged by sign-off's
slack and electrical checks:

.. list-table:: ECO variants on r22's routed layout (sign-off, restricted runs)
   :header-rows: 1

   * - Variant
     - ECO change
     - Setup at ss
     - Electrical
   * - r22a (``build/signoff/r22``)
     - as r21
     - +0.016 ns
     - 1 pin over: ``gen_antenna[2].u_store.u_bank_b.u_macro/dout0[11]``
       30.18 fF against 27.56 fF
   * - r22b (``build/signoff/r22b``)
     - 15% of every load limit kept in both rounds
     - -0.176 ns, ``dec_ready`` to ``u_out_queue.head[31]``
     - pass
   * - r22c (``build/signoff/r22c``)
     - as r22b, and area priced at 10% a per cent of period
     - -0.225 ns, antenna 1's exponent to the scheduler's minimum
     - pass
   * - r22d (``build/signoff/r22d``)
     - 15% of the load limits in the second round only
     - +0.017 ns, hold +0.078 ns at ff
     - pass

The SRAM output that r22a overloaded carries an antenna diode that the router
added, because the kit's LEF gives the macros' outputs no diffusion. The
layout tool's own extraction had it within the limit, so only the margin could
catch it. The misses of r22b and r22c are long wires between the antennas and
the centre column's south row, which the repair buffers for slew but does not
speed up, and the extra buffers of each variant moved them over the edge.

r22d is what the committed flow builds (``make finish`` on it reran nothing).
Sign-off's clocks and antenna checks passed on r22a, whose tree and routing
r22d keeps apart from the ECO's cells (clock latency 3.91 ns at ss, skew 0.37
ns, port skew 0.19 ns). The whole sign-off runs of A0 and A1 on r22d are in
``runs/signoff.csv`` and the README.
