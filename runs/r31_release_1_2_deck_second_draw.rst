r31: the deck's second draw on release 1.2
==========================================

``signoff run signoff/emap.toml --only drc --seed 2 --out
build/signoff-drc2`` on the build of r29 (commit 9dd068b), beside the
release run, which did not finish, and ``make handoff`` (r32). Sign-off command version 1.6d.
The run took 15 minutes.

The GDS of release 1.2, with the core set in from the die, was drawn once
in r29 (seed 1). Both draws pass:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Verdict of drc
     - Windows
     - Markers not judged
   * - Seed 1
     - r29
     - 3 of 3 items passed
     - 157 of 782
     - 281,633 in 14 rules
   * - Seed 2
     - r31
     - 3 of 3 items passed
     - 157 of 782
     - 272,957 in 15 rules

::

    PASS  drc          3 of 3 items passed, 915 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 272957 markers lie in 15 rules that stock blocks break too, and are not judged

The second draw's fifteenth unjudged rule is GATE.ACTIVE.S.4, which the
sign-off command counts among the rules that stock blocks break too and
does not judge; it has one marker, at (17.400, 115.722) um, and neither draw of
release 1.1 had it. The two draws together cover at most 314 of the 782
windows; their overlap was not read. The judged rules found nothing in
either.
