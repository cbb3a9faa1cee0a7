r29: whole sign-off of release 1.2
==================================

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
9dd068b, the release commit of 1.2, with 8 layout threads. Sign-off command
version 1.6d. It ran from 19:49 to 21:34 UTC: the flow rebuilt every stage
from synthesis to GDS in 32 minutes of stage time, and the sign-off command
took 4,614 s (77 minutes), with a CI rehearsal of a later commit beside it
for the first 41 minutes, so both are slower than alone (r25: 11 and 61
minutes). Every stage's database up to detailed routing is byte for byte
that of trial F3 in r28, built from the same flow files.

9dd068b differs from release 1.1 by the core set in one row at north and
south, the scan flops' sizes free to the repairs, the kit's hold buffers
for the hold repair at FF, a transition ECO that takes pins within 5% of
the data limit and runs again behind the hold ECO, the hand-off read-back of
shapes beyond the die, and the two recovery goals with their pending rows.
It changes no RTL and no constraint.

Verdict::

    SIGNOFF OPEN emap (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals check is open on the two recovery targets of release 1.2 alone,
which ``signoff/pending`` lists; its other 11 items pass (throughput,
latency, die area, die and core width and height)::

    OPEN  goals        11 of 13 items passed, 0 s
            fail power_mw: 172.91 (at most 165) [open: ...]
            fail cell_area_um2: 20181 (at most 18700) [open: ...]

Each check's time, in seconds from the start of the sign-off command:
size 60, placement 72, structure 86, design 89, grid 136, coverage 400,
equiv 403, bench 602, crossings 711, lvs 798, macros 829, rtl 1006,
parasitics, electrical 1276, slack 1284, corners 1285, power 1435, gatesim
1472, ir 1849, routing 2159, drc 3202, mutants 3718, exceptions 4611,
clocks, constrained 4612, sdc 4614.

Excerpts of the report::

    PASS  slack        36 of 36 items passed, 1284 s
            setup/func/SS 0.038848 ns (at least 0), u_table_writer.claim_blocked$_DFF_P_/QN to g_lane[1].u_lane.u_session_lookup.u_session_mem[2].u_ram/addr_in[5]
            hold/func/FF 0.002667 ns (at least 0), g_lane[1].u_lane.u_delay.g_bank[8].vector_q[412]$_DFF_P_/QN to g_lane[1].u_lane.u_delay.g_bank[9].vector_q[412]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed, 1276 s
    PASS  clocks       16 of 16 items passed, 4612 s
            port_skew/func/SS/clk_core 0.015802 ns (at most 0.0357), 0 of 2629 port registers over
            port_skew/func/FF/clk_core 0.010966 ns (at most 0.0357), 0 of 2629 port registers over
    PASS  ir           2 of 2 items passed, 1849 s
            drop/VDD 0.64243 % (at most 2.5); drop/VSS 0.62171 % (at most 2.5)
    PASS  drc          3 of 3 items passed, 3202 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 281633 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3718 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

The record item is not applicable because ``--record`` wrote the figures;
the committed ``runs/signoff.csv`` is that file. The project's own checks,
the model, reset-X, placed-design and scan checks and the equivalence proof
of the routed netlist (``9_8_eco_slew_last.odb``) pass::

    CHECK PASS: 0 failed
    equiv: PASS
    PASS  starting utilization 65.99% (47895 um2 of cells, taps and 24 memories in 72579 um2 of core), target 66.0% within 0.5
    PASS  SLVT 14.5% of cells in emap.odb, at most 25%
    PASS  8831 hold cells in emap.odb, 658 of 20181 um2, 3.26% of cell area, under 7%
    PASS  24 memories clocked 51.4 to 84.6 ps before the register mean; least input hold slack 44.7 ps
    PASS  memory power at least 3.909 mW, 0 of 24 below 2.5 mW
    PASS  every chain of emap.odb delivers its pattern at scan_out after its length
    OWN CHECKS PASS

One message of the equivalence target, "9_7_eco_hold.odb is missing or older
than its inputs", came from the order of its list of databases, in which the
new last stage stood before the hold ECO; the proof took the newest
database all the same. Commit f1057e5 puts that stage last in the list,
and ``make equiv`` with it on this build takes the same database without the
message.

``signoff lock`` in the project's checkout passes.

Against r25
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - r25 (release 1.1)
     - r29 (release 1.2)
   * - Verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF OPEN, 26 passed, open: goals (the two recovery targets)
   * - Power (workload, TT)
     - 173.35 mW
     - 172.91 mW (target at most 165)
   * - Cell area
     - 20,240 um2
     - 20,181 um2 (target at most 18,700)
   * - Placed cells
     - 138,635
     - 133,238
   * - Core, die
     - 220.158 x 330.210 um, core = die
     - core 220.158 x 329.670 um, die 220.158 x 330.210 um
   * - Utilization (sign-off)
     - 74.4%
     - 74.5%
   * - Setup, func SS
     - +15.0 ps
     - +38.8 ps
   * - Hold, FF
     - +5.6 ps
     - +2.7 ps
   * - Port-register skew, SS and FF
     - 15.2 ps, 16.6 ps
     - 15.8 ps, 11.0 ps (at most 35.7)
   * - Static IR drop, VDD and VSS
     - 0.61%, 0.64%
     - 0.64%, 0.62%
   * - SLVT share
     - 11.1%
     - 14.5% (at most 25%)
   * - Hold cells, share of cell area
     - 8,543, 3.39%
     - 8,831, 3.26%
   * - Clock power
     - 20.03 mW
     - 17.87 mW
   * - Wire
     - 1,608,897 um
     - 1,678,696 um
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Power and cells by class, from ``scripts/class_table.py`` on the two runs'
power tables::

    ==============================  =======  ======  ======  =======  ======  ======
    Class                           r25      um2     mW      r29      um2     mW
    ==============================  =======  ======  ======  =======  ======  ======
    Memories                        24       33,708  94.18   24       33,708  94.19
    Scan flops (SDFH*)              28,242   10,297  34.21   28,242   10,503  36.12
    Clock gates (ICG*)              78       55      0.44    78       55      0.42
    Clock tree buffers              2,921    611     19.59   2,617    552     17.45
    Electrical repair (load_slew*)  23,839   2,509   9.88    21,563   2,229   7.93
    Setup repair (rebuffer*)        26,495   1,840   5.69    22,482   1,844   6.89
    Hold cells (hold*)              8,543    685     2.05    8,831    658     1.72
    Port buffers (input*, output*)  2,062    172     0.96    2,373    203     1.39
    Scan-enable tree                2,184    207     0.00    2,184    210     0.00
    Synthesized inverters           23,523   1,189   4.07    24,160   1,256   4.59
    All other logic                 20,748   2,674   2.27    20,708   2,670   2.21
    Standard cells                  138,635  20,240  79.17   133,238  20,181  78.73
    All                             138,659  53,948  173.35  133,262  53,888  172.91
    ==============================  =======  ======  ======  =======  ======  ======

Not checked
-----------

- The hold slack at FF fell from 5.6 to 2.7 ps; the flow's own margin of 5 ps
  is unchanged, and the least is on a delay-line hop of lane 1.
- As in r25: equivalence with scan_en at 0 only, 8 compare points on random
  cycles in the rtl check, and the deck on 157 of 782 windows.
