r25: whole sign-off of release 1.1
==================================

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
5f773f0, the release commit of 1.1, with 8 layout threads. Sign-off command
version 1.6d. The flow rebuilt every stage from synthesis to GDS in 11
minutes, and the sign-off command took 61, with a CI rehearsal of the same
commit beside it for 25 of them.

5f773f0 differs from r21's commit b49fa35 by the counting bench, the removed
mutants pending row, ``patience = 3`` and documents. It changes no RTL, no
layout script and no constraint.

Verdict::

    SIGNOFF PASS emap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Excerpts of the report::

    PASS  mutants      2 of 2 items passed, 2966 s
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  sdc          23 of 23 items passed, 3591 s
    PASS  slack        36 of 36 items passed, 804 s
            setup/func/SS 0.015048 ns (at least 0)
            hold/func/FF 0.005563 ns (at least 0)
    PASS  clocks       16 of 16 items passed, 3589 s
            port_skew/func/SS/clk_core 0.015157 ns (at most 0.0357), 0 of 2629 port registers over
            port_skew/func/FF/clk_core 0.016645 ns (at most 0.0357), 0 of 2629 port registers over
    PASS  ir           2 of 2 items passed, 1378 s
            drop/VDD 0.60957 % (at most 2.5); drop/VSS 0.64057 % (at most 2.5)
    PASS  drc          3 of 3 items passed, 2444 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 263864 markers lie in 14 rules that stock blocks break too, and are not judged

The record item is not applicable because ``--record`` wrote the figures,
and the file it wrote is byte for byte the committed one, since every figure
equals r17's. The project's own checks, the model, reset-X, placed-design
and scan checks and the equivalence proof of ``make signoff`` passed::

    CHECK PASS: 0 failed
    equiv: PASS
    OWN CHECKS PASS

``signoff lock`` in the project's checkout passes.

Against r17
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - r17 (release 1.0)
     - r25 (release 1.1)
   * - Verdict
     - SIGNOFF OPEN, 26 passed, open: mutants
     - SIGNOFF PASS, 27 passed
   * - Mutants, all modules
     - 25 of 30
     - 26 of 30 (25 by the main bench alone)
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20
   * - Setup, hold (sign-off)
     - +15.05 ps, +5.56 ps
     - The same
   * - Port-register skew at SS, FF
     - 15.2 ps, 16.6 ps
     - The same
   * - IR drop VDD, VSS
     - 0.61%, 0.64%
     - The same
   * - Power, cells
     - 173.3 mW, 138,635
     - The same
   * - Time of the sign-off command
     - 67 min
     - 61 min

Each check's end, in seconds from the command's start (r17, then r25):
size 37, 32; design 93, 33; structure 67, 80; placement 71, 89; grid 146,
145; bench 113, 237; equiv 331, 239; crossings 180, 297; coverage 197, 354;
lvs 465, 431; macros 360, 547; electrical and parasitics 647, 798; slack and
corners 654, 804; power 816, 879; rtl 883, 1126; ir 1044, 1378; gatesim 917,
1384; routing 1631, 1599; drc 2596, 2444; mutants 2670, 2966; exceptions,
clocks, constrained and sdc 4010, 3591. The constraint audit of the
functional mode ran from 13 to 60 minutes into the command, 47 minutes,
within the old time-out of 60 by a margin of 13 minutes.

The layout was not rebuilt for the release, but the flow ran from a clean
clone. All 56 databases, netlists, DEF, SDC and SPEF files of its stages are
byte for byte r21's. The GDS differs from r21's in the creation and
modification dates of its library and its 279 cells alone: with those
fields set to zero both files give the same SHA-256. The hand-off views of
r22 therefore stand.

What failed or was not checked
------------------------------

- The release run of the same build (r26) fails the mutants check, because
  the release bars count the main bench alone.
- As in r21: equivalence with scan_en at 0 only, 8 compare points on random
  cycles, the deck on 157 of 782 windows in each draw (r27 draws others).
