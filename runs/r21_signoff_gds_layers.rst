r21: whole sign-off with the GDS on the kit's layers
====================================================

``make signoff SIGNOFF_ARGS="-j 6"`` on a clean clone of commit b49fa35, 8
layout threads, without ``--record``, so that the record check compares the
run with ``runs/signoff.csv`` (r17's figures). The flow to GDS took 7 minutes
and the sign-off command 68, with a CI rehearsal beside it for 18 of them.

b49fa35 streams the GDS without placement blockages and regions (r17's GDS
held the channels' blockages on layer 31/0, up to 8 um above the die), and
the CI flow check shows its log's end when it fails (r20). Nothing else
changed since r17's commit e539bf9 but the placed-design check's rule for
the M8 supply pins (8bb8ffc) and documents.

- The final DEF and the routed netlist are byte for byte r17's.
- The GDS differs from r17's on layer 31/0 alone: 35 blockage shapes gone,
  every other layer with the same shape count and extent. Its extent is now
  (0.000, -0.023) to (220.158, 330.233) um, against 338.168 um at the top
  before.

Verdict::

    SIGNOFF OPEN emap (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Excerpts of the report::

    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core 0.015157 ns (at most 0.0357), g_lane[0].u_lane.valid[1]$_DFF_P_/CLK at 0.4223, mean 0.4374; 0 of 2629 port registers over
            port_skew/func/FF/clk_core 0.016645 ns (at most 0.0357), g_lane[1].u_lane.out_data[403]$_DFF_P_/CLK at 0.2771, mean 0.2604; 0 of 2629 port registers over
    PASS  ir           2 of 2 items passed
            drop/VDD 0.60957 % (at most 2.5); drop/VSS 0.64057 %
    PASS  drc          3 of 3 items passed
            gds/wires: 0 wires, vias or pins of the database are missing from the GDS
            gds/cells: 0 cells differ between the GDS and the database
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 263864 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       18 of 18 items passed

The record check now runs (r17 wrote the record and so was not compared) and
passes: each main figure lies within 2% of r17's. The figures equal r17's:
setup +15.05 ps at SS, hold +5.56 ps at FF, power 173.3 mW, drop 0.61% and
0.64%, port-register skew 15.2 ps at SS and 16.6 ps at FF, mutants 25 of 30
(the same survivors).

The deck's unjudged markers fell from 272,885 to 263,864, by about 3% in
each of its rules alike, and they lie at other places (the first listed at x
= 197.9 um in r17 and at 74.4 um here), so the deck drew other windows of the
changed GDS. How the command draws them has not been read. The judged rules
found nothing in either run.

The project's own checks on the same database passed, as did the model,
reset-X, placed-design and equivalence checks of ``make signoff``::

    CHECK PASS: 0 failed
    equiv: PASS
    OWN CHECKS PASS

``signoff lock`` in the project's checkout of b49fa35::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS

What failed or was not checked
------------------------------

- Mutants, as in r17: the design is not signed off.
- The equivalence proof holds scan_en at 0 only; the deck ran on 157 of 782
  windows.
