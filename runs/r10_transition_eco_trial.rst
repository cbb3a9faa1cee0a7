r10: transition ECO trial on the routed design
==============================================

A trial of the stage ``flow/eco_slew.tcl`` (``make eco_slew``) on the hold ECO
database of r09, at SS, 8 threads. It is not in the chain to the final
database yet, and the sign-off command has not run on its result.

Cause, read from the 50 nets behind the pins over the limits at SS with the
case on scan_en lifted: on 40 of them the driver's own output slew is within a
few picoseconds of the worst pin's, so the driver is too weak for its load
(BUFx2 on ten flops' scan enables at 102 ps, BUFx8 on 32 flops at 83 ps); the
rest are long wires (a CKINVDCx16 driving 68 x 98 um) and five clock nets just
over 60 ps.

The stage sizes each driver to the smallest cell of its own kind and Vt whose
drive covers the worst pin's slew over 85% of the limit, and gives a driver
already at its strongest a buffer halfway along its wire. Each round routes the
changed nets again and extracts.

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over at SS (flow's extraction)
     - Nets
     - Changes
   * - 1
     - 454
     - 50
     - 44 drivers sized
   * - 2
     - 8
     - 4
     - 3 split, 1 sized
   * - 3
     - 2
     - 1
     - none left: the split clock net's new buffer input, 70.6 ps, and one memory branch buffer at 62.1 ps

After it: setup at SS +17.7 ps (r09's flow figure +14.0 ps), hold at SS +1.1 ps
(from +5.1 ps, by the buffer on the clock net), 0 router markers. Hold at FF and
the other corners were not run. The split of a clock net is the wrong repair:
the next trial leaves clock nets to the tree and splits only data nets.
