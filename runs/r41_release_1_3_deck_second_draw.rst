r41: the deck's second draw on release 1.3
==========================================

``signoff run signoff/emap.toml --only drc --seed 2 -j 4`` with its own
``--out`` on run r38's GDS, beside r38's last checks and the release run.
Sign-off command version 1.6d::

    PASS  drc          3 of 3 items passed, 1510 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 274292 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL emap (not signed off): 1 passed; ...

The first draw (r38) passed on 157 other windows, with 280,390 unjudged
markers in 14 rules. Together the two draws cover at most 314 of the 782
windows; the rest of the die was not checked by the deck.
