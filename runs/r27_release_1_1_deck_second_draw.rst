r27: the deck's second draw on release 1.1
==========================================

``signoff run signoff/emap.toml --only drc --seed 2 --out
build/signoff-drc2`` on the build of r25 (commit 5f773f0), beside the
release run r26. Sign-off command version 1.6d. The run took 10 minutes.

The GDS streamed since b49fa35, without placement blockages, had been drawn
once (seed 1, in r21 and r25). Both draws pass:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Verdict of drc
     - Windows
     - Markers not judged
   * - Seed 1
     - r25
     - 3 of 3 items passed
     - 157 of 782
     - 263,864 in 14 rules
   * - Seed 2
     - r27
     - 3 of 3 items passed
     - 157 of 782
     - 256,974 in 14 rules

::

    PASS  drc          3 of 3 items passed, 614 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 256974 markers lie in 14 rules that stock blocks break too, and are not judged

The two draws together cover at most 314 of the 782 windows; their overlap
was not read. The judged rules found nothing in either.
