r17: whole sign-off of release 1.0
==================================

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
e539bf9 (the design of 43c16ad; the flow of r14 with the supply pins on M8
and M9 and the port-register gates of r16's trial G), 8 layout threads. The
flow to GDS took 10 minutes and the sign-off command 67 minutes; a CI
rehearsal shared the machine for part of the time. The run wrote
``runs/signoff.csv``, committed as 6563b65. Its layout stages repeat r16's
trial G: the same port-register gates (lane 1's output group from +34.0 to
+12.4 ps at SS, 45 cells to SLVT), the same ECO rounds and the same final
reports.

Verdict::

    SIGNOFF OPEN emap (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Excerpts of the report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core: 0.015157 ns (at most 0.0357), g_lane[0].u_lane.valid[1]$_DFF_P_/CLK at 0.4223, mean 0.4374; 0 of 2629 port registers over
            port_skew/func/FF/clk_core: 0.016645 ns (at most 0.0357), g_lane[1].u_lane.out_data[403]$_DFF_P_/CLK at 0.2771, mean 0.2604
    PASS  ir           2 of 2 items passed
            drop/VDD 0.60957 % (at most 2.5); drop/VSS 0.64057 %
    PASS  drc          3 of 3 items passed
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0

The lock item is not applicable in a clone outside the project's workspace:
the command found no lock to compare there. ``signoff lock`` in the project's
own checkout of 6563b65 compared it::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS
 The mutants draw and its verdicts are r14's; only the bench run that
catches each mutant differs.

The project's own checks on the same database::

    PASS  starting utilization 65.88% (47896 um2 of cells, taps and 24 memories in 72698 um2 of core), target 66.0% within 0.5
    PASS  SLVT 11.1% of cells in emap.odb, at most 25%
    PASS  8543 hold cells in emap.odb, 685 of 20240 um2, 3.39% of cell area, under 7%
    PASS  24 memories clocked 28.4 to 80.7 ps before the register mean ...; least input hold slack 30.4 ps at g_lane[1].u_lane.u_session_lookup.u_session_mem[6].u_ram (lead 31.8 ps, needs 11.4 ps), at least 10.0 ps at FF
    PASS  memory power at least 3.909 mW (g_lane[0].u_lane.u_session_lookup.u_session_mem[6].u_ram), 0 of 24 below 2.5 mW
    PASS  every chain of emap.odb delivers its pattern at scan_out after its length
    PASS  0 of 1024 clock pin and trunk nets in emap.def with wire below M6 beyond pin access (373.3 um off their layers in all), and 0 of 1977 leaf nets with wire off M2 to M5 beyond it (0.0 um), 2.0 um allowed a terminal
    OWN CHECKS PASS

The model, reset and equivalence checks of ``make signoff`` passed. The
placed-design check failed in this run::

    FAIL  pins on their interface's edge and lane half: {VDD not on M9} {VDD not on M9} ...

The check still held the supply pins to M9 alone. Commit 8bb8ffc holds them
to the M8 and M9 mesh with pins of each supply on both layers; ``make check``
with it on the same build passes, and on r14's placed database it fails with
``VDD has no pin on M8``. The release commit 6563b65 carries that check.

==================================  ================  ================
Figure                              r14               r17
==================================  ================  ================
Verdict                             FAIL              OPEN (mutants)
Port-register skew, SS              36.3 ps (35.7)    15.2 ps
Setup slack (sign-off)              +15.0 ps          +15.0 ps
Hold slack (sign-off)               +5.4 ps           +5.6 ps
Transition, clock slew at TT        all pass          all pass, 32.3 ps
Hold cells                          8,543 (3.39%)     8,543 (3.39%)
Cell area                           20,240 um2        20,240 um2
Power                               173.3 mW          173.3 mW
Static IR drop, VDD and VSS         0.61%, 0.64%      0.61%, 0.64%
Wire                                1,608,760 um      1,608,900 um
Mutants                             25 of 30          25 of 30
==================================  ================  ================

What failed or was not checked
------------------------------

- The mutant score stays at 25 of 30 against 26, for the reasons in the
  pending row; the design is not signed off.
- The equivalence proof compares with scan_en at 0 only, and the rtl check
  rests 8 of its 89,251 compare points on 20,000 random cycles, as the
  command notes.
- The deck ran on 157 of the die's 782 windows; no second draw was run on this
  GDS.
- The locked limits were not compared in this clone; ``signoff lock`` passed
  on the same commit in the project's checkout.
