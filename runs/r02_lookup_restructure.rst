r02: lookup beside the memories
===============================

The RTL was changed path by path from the placed reports of r01, and each
round was placed again. Latency stayed at 12 cycles and the bench passed
every round.

.. list-table::
   :header-rows: 1

   * - Round
     - WNS (ps)
     - TNS (ps)
     - Worst remaining paths
   * - r01
     - -497.5
     - -144,113
     - Candidate compare
   * - Per-memory candidates, table masks, queue copies
     - -670.3
     - -136,234
     - Half-select muxes placed in the strips, compare, locator, hash (11
       XOR levels from synthesis)
   * - Balanced hash trees, registered queue selects
     - -140.1
     - -3,742
     - Half-select placement, locator, queue claim, counter read
   * - Claim one gate from registers, counters cleared by a pipelined clear
     - -68.2
     - -101
     - S1 zero test, locator
   * - S1 zero test split into halves
     - -31.6
     - -404
     - Locator match only, four endpoints

In the same runs the flow fenced the port registers 6 to 11 um from their
pins, put each delay bank in a column across its lane's band in stage
order, and boxed each memory's row registers at the band under its pin edge.
Without the fences the same RTL placed at -264 ps, so the result rests on
them.

The last failing path is the locator match of lane 1, about 250 ps of
compare, 100 ps of wire and 260 ps of priority and select, with the stage-3
logic 190 um from the shared locator table. Cells grew from 71,413 to 73,179
synthesized and 129,434 to 137,281 placed, and the core from 70,797 to
72,698 um2.
