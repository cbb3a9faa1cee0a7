r18: the release run of release 1.0
===================================

``signoff run signoff/emap.toml --release -j 6 --out build/signoff-release``
on the build of run r17, in the same clone brought to the release commit
6563b65 (r17's commit e539bf9 with the placed-design check's rule for the M8
supply pins and r17's figures record). Nothing was rebuilt. The run took 64
minutes.

Verdict::

    SIGNOFF FAIL emap (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Excerpts of the report::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       18 of 18 items passed
            0 figures are not in runs/signoff.csv (--record writes them)
            0 recorded figures were not measured
    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed

The release run allows no open item, so the mutants check, open in r17 under
its pending row, fails here. Every other check passes as in r17, and the
record check now compares the figures of r17's record and finds them all
within its bounds. Each figure of the report equals r17's, except the RTL
simulation time (2.6 s against 2.0 s).

The lock item is not applicable, as in r17: the clone holds no lock to
compare. ``signoff lock`` on the release commit in the project's checkout
passed (r17).

Release 1.0 is therefore not signed off: the mutant score of 25 of 30 is
below the bar of 26, for the reasons in the pending row.
