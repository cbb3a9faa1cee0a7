r14: whole sign-off of the transition and hold fixes
====================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` on a clean clone of commit
72ddede (the design of 43c16ad, the flow of r12's run I), 8 layout threads.
The flow to GDS took 13 minutes and the sign-off command 77 minutes, on a
machine shared with a CI rehearsal for part of the time. The run wrote
``runs/signoff.csv``. Its layout stages repeat r12's run I exactly: the same
clock-driver rounds, the same ECO rounds and the same final reports.

Verdict::

    SIGNOFF FAIL emap (not signed off): 24 passed; failed: clocks, electrical; open: mutants

Excerpts of the report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row emap:electrical:slew/*: remove the row
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.036274 ns (at most 0.0357), g_lane[1].u_lane.out_data[403]$_DFF_P_/CLK at 0.4743, mean 0.438; 8 of 2629 port registers over
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0

Every transition and capacitance item passed, in both modes at SS, TT and FF:
the only electrical failure is the pending row that nothing fails under any
more, which is removed. The sign-off extraction found the two clock nets that
the flow's own extraction still put at 62 and 65 ps (r12) inside the limit.

The tree now misses the port-register window. Eight header-out registers of
lane 1 are clocked up to 36.3 ps after the mean, against 35.7 ps. r09 passed
this item (its report shows no clocks failure) with the tree built on the
kit's estimate and no clock-driver stage. The new pending row carries the figure; the cause has not been read.

The memory-clock-lead row is removed: the clock check now judges each memory
by its own inputs' hold slack at FF, and passes.

The project's own checks on the same database::

    PASS  starting utilization 65.88% (47896 um2 of cells, taps and 24 memories in 72698 um2 of core)
    PASS  SLVT 11.1% of cells in emap.odb, at most 25%
    PASS  8543 hold cells in emap.odb, 685 of 20240 um2, 3.39% of cell area, under 7%
    PASS  24 memories clocked 28.6 to 80.9 ps before the register mean ...; least input hold slack 30.2 ps at g_lane[1].u_lane.u_session_lookup.u_session_mem[6].u_ram (lead 31.8 ps, needs 11.6 ps), at least 10.0 ps at FF
    PASS  memory power at least 3.909 mW (g_lane[0].u_lane.u_session_lookup.u_session_mem[6].u_ram), 0 of 24 below 2.5 mW
    PASS  every chain of emap.odb delivers its pattern at scan_out after its length
    PASS  0 of 1024 clock pin and trunk nets in emap.def with wire below M6 beyond pin access (373.3 um off their layers in all), and 0 of 1977 leaf nets with wire off M2 to M5 beyond it
    OWN CHECKS PASS

==================================  ================  ================
Figure                              r09               r14
==================================  ================  ================
Verdict                             FAIL              FAIL
Transition items failed             6 of 13           none (stale row)
Pins over at SS, each mode          388               0
Setup slack (sign-off)              +30.8 ps          +15.0 ps
Hold slack (sign-off)               +3.4 ps           +5.4 ps
Port-register skew                  passed            36.3 ps (35.7)
Hold cells                          12,024 (4.91%)    8,543 (3.39%)
Cell area                           20,130 um2        20,240 um2
Power                               169.2 mW          173.3 mW
Static IR drop, VDD and VSS         0.63%, 0.62%      0.61%, 0.64%
Wire                                1,577,060 um      1,608,760 um
Mutants                             25 of 30          25 of 30
==================================  ================  ================

A second draw of the deck's windows
-----------------------------------

``signoff run signoff/emap.toml --only drc --seed 2`` on the same GDS, with
its own folder, ran the deck on another 157 windows::

    PASS  drc          3 of 3 items passed

What failed or was not checked
------------------------------

- The port-register skew item fails by 0.6 ps; the next run reads the tree
  at those registers.
- The mutant score stays at 25 of 30 for the reasons in the pending row.
- The equivalence proof compares with scan_en at 0 only, and the rtl check
  rests 8 of its 89,251 compare points on 20,000 random cycles, as the
  command notes.
- ``signoff run --release`` was not run on this build.
- ``make own-selftest`` on this database first passed on the hold-area
  check's broken input (hold cells at twice their width gave 6.55%, under
  7%), and could not break the scan check's input (the flow now holds the
  scan-enable nets) or match the clock check's new failure line. With the
  inputs and runner fixed, every one of the 7 checks fails on its broken
  input::

      SELFTEST PASS: 7 checks failed on their bad inputs
