r39: release run of release 1.3
===============================

``signoff run signoff/emap.toml --release -j 6`` with its own ``--out`` on run
r38's build, from the checkout at 411118e (same RTL, constraints and layout
scripts as e328a66), beside the deck's second draw for its first minutes.
Sign-off command version 1.6d, 3,482 s::

    SIGNOFF FAIL emap (not signed off): 26 passed; failed: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

As in r26 and r34, the release bars judge the main bench alone and hold no
pending row open::

    FAIL  mutants      1 of 2 items passed, 2404 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 19303 (at most 18700) [open: ...]
    PASS  record       18 of 18 items passed, 0 s

The mutants' draw is r38's, and so are its survivors over all modules (0,
12, 22, 24 and 30 without the counting bench); the RTL change in the delay
banks did not change the draw. Every other check passes with r38's figures,
and ``record`` holds them within 2% of ``runs/signoff.csv``. Power passes at
162.3 mW. The deck ran on r38's 157 windows with 280,390 unjudged markers,
as in r38.
