r36: the deck's second draw on release 1.2 at 0fb7ac3
=====================================================

``signoff run signoff/emap.toml --only drc --seed 2 --out
build/signoff-drc2`` on the build of r33 (commit 0fb7ac3), beside the
release run r34 and ``make handoff`` (r35). Sign-off command version 1.6d.
The run took 752 s.

::

    PASS  drc          3 of 3 items passed, 750 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 272957 markers lie in 15 rules that stock blocks break too, and are not judged

The draw takes the same windows as r31 on r29's GDS and gives the same
counts: 272,957 unjudged markers in 15 rules, among them the one
GATE.ACTIVE.S.4 marker at (17.400, 115.722) um. The first draw (seed 1, in
r33) found 281,633 unjudged markers in 14 rules, as in r29. The judged rules
found nothing in either draw.

Not checked
-----------

- The two draws together cover at most 314 of the 782 windows; their
  overlap was not read. The GATE.ACTIVE.S.4 marker was not looked at in the
  layout.
