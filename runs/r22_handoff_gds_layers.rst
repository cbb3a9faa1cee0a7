r22: hand-off views from r21's final database
=============================================

``make -j 2 handoff HANDOFF_THREADS=4`` in the clone of run r21 (commit
b49fa35), after r21 had ended. It built every view from r21's final database
and GDS and read each back, in 16 minutes. No layout stage ran again.

The read-back (``readback.txt``), for the GDS::

    PASS  emap.gds: top emap, 380232 instances, 280 cells, 2758 pin labels, extent (0.000 -0.023) to (220.158 330.233) um

The GDS read-back now also fails on any shape on a layer that neither the
kit's cell layouts nor the technology's layer map use. On r17's GDS it fails
with ``shapes on layers outside the kit: 31/0``; on this one it passes. The
other 19 lines equal r19's, and so do the LEF, the three Liberty files, the
model comparison, the pin table, the scan chains and the clock-wire report,
byte for byte. The integration notes' figures therefore stand for both runs.

The views' functional timing without the BUFx8 at the clock pins, read in
this run's hand-off work folder, moves the latest register ahead of
``hout_*`` from 452.4 to 429.8 ps at SS, with the mean (437.4 to 414.9 ps);
the spread of those registers stays 18.4 ps. This answers the first item
left open in r19 (see its correction).

Not checked
-----------

- The GDS still reaches 23 nm beyond the north and south edges of the die:
  the M5 strap ends (23 nm), the cells' own layers at the first and last rows
  (22 nm), M3 (17 nm) and the rails and M9 (9 nm). The LEF's obstructions
  cover them; the core fills the die, so no margin keeps them inside.
