Runs
====

One row for each run of the flow that decided something. The record of each
run sits beside this table. Slack figures are the layout tool's own, on
estimated parasitics, unless the note names a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - Router DRC
     - Cell area (um2)
     - Note
   * - r01
     - 118ef3a
     - synthesis
     - +0.11 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 815,770
     - LANES = 4 chosen: 82,283 cells against 64,401 at LANES = 2
   * - r02
     - 8de6126
     - GDS
     - -3.43
     - -796
     - 0.00
     - 17,837 at placement
     - 0
     - 815,770 synthesized
     - first pass; placement met timing, routing did not; whole sign-off run on it
