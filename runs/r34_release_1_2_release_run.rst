r34: the release run of release 1.2
===================================

``signoff run signoff/emap.toml --release -j 6 --out build/signoff-release``
on the build of r33, in the same clone of commit 0fb7ac3. Sign-off command
version 1.6d. Nothing was rebuilt, and the run took 3,948 s (66 minutes),
with ``make handoff`` (r35) beside it for its first 20 minutes and the deck's
second draw (r36) for 13.

Verdict::

    SIGNOFF FAIL emap (not signed off): 26 passed; failed: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Excerpts of the report::

    FAIL  mutants      1 of 2 items passed, 2601 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  goals        11 of 13 items passed, 0 s
            fail power_mw: 172.91 (at most 165) [open: ...]
            fail cell_area_um2: 20181 (at most 18700) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    PASS  sdc          23 of 23 items passed, 3928 s

Both failures are the ones that were expected. At a release the pending list
does not hold an item open, so the two recovery goals that r33 gives as open
fail here. The mutant bars count the main bench alone, as in r26: the
counting bench is left out, mutant 22 (the carry into part 2 of hit counter
13) survives, and the draw over all modules gives 25 of 30 against the bar
of 26. The survivors are r26's: 0, 12, 22, 24 and 30, and in control logic
91, 97 and 108, where 17 of 20 passes.

Every other check passes with r33's figures, and the record check finds
them within its bounds of the committed ``runs/signoff.csv``. The lock item
is not applicable in the release clone, which holds no lock folder beside
it; ``signoff lock`` in the project's checkout passes.

Release 1.2 is therefore not signed off: ``make signoff`` (r33) leaves the
two recovery goals open, and the release run fails them with the mutant bar
of the main bench. Release 1.1 (5f773f0, r25) stays the signed-off release.
