r20: a CI run that stopped on a full disk
=========================================

CI on a clean checkout of 3bfe040, the landing after release 1.0, failed after
883 s. Every step up to the CI flow passed, and the flow itself ran through
the hold ECO (``9_7_eco_hold`` in 14 s), but the check of the routed design at
SS printed only its note on unread inputs and stopped without a verdict::

    note  1 input ports that no cell reads: ahb_htrans[0]
    make[1]: *** [Makefile:273: ci-flow] Error 1

The check's own lines were hidden: the recipe showed only its ``FAIL``, note
and verdict lines, and the log stayed in the CI's checkout.

Cause
-----

The machine's disk had 239 MB free after that run. Six clones of earlier CI
rehearsals under ``/tmp`` (5 GB each) and old trial builds had filled it, so
the check's writes failed part way (its parasitics file alone is about
200 MB). After they were removed the disk had 75 GB free.

- A rehearsal of the same commit on a clean clone with an empty HOME then
  passed in about 850 s, with the same figures as before (setup +9.3 ps and
  hold +16.3 ps at SS in the check).
- The check ran again six times in a row on that clone's routed database,
  and passed each time.

Changes
-------

- a87e055: the CI flow check writes its log, shows its ``FAIL``, note and
  verdict lines as before, and on a non-zero exit also the end of the log. It
  passes only on its own ``CI FLOW PASS`` line. Seen to fail on a stand-in
  that printed a note and a crash message and exited 139, and on one that
  printed a note and exited 0.
- a87e055: ``make ci`` first reads the free space on the build's disk and
  fails under 8 GB (the build takes about 5 GB). Seen to fail with the bound
  set to 100,000 GB.
