r38: whole sign-off of release 1.3 at e328a66
=============================================

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
e328a66 with an empty build folder, 8 layout threads. Sign-off command
version 1.6d. It ran from 06:12 to 07:36 UTC (5,032 s in all): the flow
rebuilt every stage from synthesis to GDS in 882 s of stage time (release
1.2: 22 minutes), and the sign-off command took 4,047 s, with a CI
rehearsal and the hand-off views (run r40) beside it for part of that time.
Every database up to the transition ECO is byte for byte that of trial T5 of
run r37.

Verdict::

    SIGNOFF OPEN emap (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals check is open on the cell area target alone, which
``signoff/pending`` lists; the power target passes::

    OPEN  goals        12 of 13 items passed, 0 s
            pass power_mw 162.3 (at most 165)
            fail cell_area_um2 19303 (at most 18700)

Each check's time, in seconds from the start of the sign-off command:
size 38, design 39, structure 68, placement 94, grid 164, equiv 373, bench
491, macros 494, crossings 549, coverage 551, lvs 609, rtl 1050, electrical
1120, parasitics 1120, corners 1126, slack 1126, power 1218, ir 1489, gatesim
1725, routing 1856, drc 2923, mutants 3503, exceptions 4044, clocks 4044,
constrained 4044, sdc 4047.

Excerpts of the report::

    setup/func/SS 0.025442 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to u_cmd_queue.g_lane[1].g_slice[3].u_gate.u_cell/ENA
    hold/func/SS 0.005115 ns (at least 0), g_lane[0].u_lane.u_session_lookup.u_session_mem[1].u_ram/rd_out[16] to g_lane[0].u_lane.u_session_lookup.g_candidate[1].low_7[7]$_DFF_P_/D
    hold/func/FF 0.000962 ns (at least 0), g_lane[1].u_lane.u_delay.g_bank[7].g_outcome.outcome_q[12]$_DFF_P_/QN to g_lane[1].u_lane.u_delay.g_bank[8].g_outcome.outcome_q[12]$_DFF_P_/D
    port_skew/func/SS/clk_core 0.030597 ns (at most 0.0357), g_lane[1].u_lane.valid[12]$_DFF_P_/CLK at 0.5015, mean 0.4709; 0 of 2629 port registers over
    port_skew/func/FF/clk_core 0.023349 ns (at most 0.0357), g_lane[1].u_lane.valid[12]$_DFF_P_/CLK at 0.3059, mean 0.2825; 0 of 2629 port registers over
    drop/VDD 0.60843 % (at most 2.5), 4.26 mV; drop/VSS 0.61214 % (at most 2.5), 4.29 mV
    total 162.3 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed, 2923 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 280390 markers lie in 14 rules that stock blocks break too, and are not judged
    all 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20 caught

The mutants' draw and survivors are r33's (0, 12, 24 and 30 over all
modules, 91, 97 and 108 in control logic); the main bench alone catches 25
of 30. ``--record`` wrote ``runs/signoff.csv`` with this run's figures.

Own checks
----------

The model, reset-X and scan checks and the equivalence proof of the routed
netlist (``9_8_eco_slew_last.odb``, 11 s) pass in this run. Two checks
written for the frozen netlist failed here, so ``make signoff`` ended with
exit 2: the own utilization check and the placed-design check held the
starting utilization to 66.0% within 0.5, and release 1.3's smaller netlist
starts at 64.6% in the frozen outline; and the placed-design check followed
each scan input to ``scan_en`` through at most 64 cells, where the setup
repair now strings more on the way to the clock gates' test enables.
Commit 411118e accepts a start under the target in the frozen outline and
finds the scan inputs on the scan-enable tree from the port. It changes no
layout script. Rerun on this build at 411118e, ``make own-checks check`` and
``make own-selftest`` pass::

    PASS  starting utilization 64.60% (46885 um2 of cells, taps and 24 memories in 72579 um2 of core), target 66.0% within 0.5, or under it in the frozen outline
    PASS  SLVT 11.6% of cells in emap.odb, at most 25%
    PASS  6863 hold cells in emap.odb, 530 of 19303 um2, 2.74% of cell area, under 7%
    PASS  24 memories clocked 32.1 to 84.0 ps before the register mean ...; least input hold slack 43.7 ps ...
    PASS  memory power at least 3.909 mW ..., 0 of 24 below 2.5 mW
    PASS  every chain of emap.odb delivers its pattern at scan_out after its length
    OWN CHECKS PASS
    CHECK PASS: 0 failed
    selftest  utilization-check  FAIL as expected: starting utilization 68.47% ...
    SELFTEST PASS: 7 checks failed on their bad inputs

The placed-design check at 411118e was also run on two broken inputs from the
CI rehearsal's build of 411118e: with one scan flop's SE cut from the tree
(``tests/cases/own/scan_enable_cut.tcl``) it fails on "every scan enable pin
is driven from scan_en through buffers", and with the outline report's memory
area raised to 35,730 um2 it fails on "utilization at the floorplan 67.4% in
the frozen outline".

Against r33 (release 1.2)
-------------------------

=================================  ===========  ===========
Figure                             r33          r38
=================================  ===========  ===========
Power (workload, TT)               172.91 mW    162.30 mW
Cell area                          20,181 um2   19,303 um2
Placed cells                       133,238      115,176
Synthesized cells                  73,155       55,437
Utilization                        74.5%        73.3%
Setup, sign-off (flow)             +38.8 ps     +25.4 ps (+13.7)
Hold at FF, sign-off               +2.7 ps      +1.0 ps
Hold at SS, sign-off               +13.4 ps     +5.1 ps
Port-register skew, SS and FF      15.8, 11.0   30.6, 23.3 ps
IR drop, VDD and VSS               0.64, 0.62%  0.61, 0.61%
SLVT share                         14.5%        11.6%
Hold cells, share of cell area     3.26%        2.74%
Wire                               1,678,696    1,633,611 um
=================================  ===========  ===========

By class, from ``scripts/class_table.py`` on the two power tables::

    ==============================  =======  ======  ======  =======  ======  ======
    Class                           r33      um2     mW      r38      um2     mW
    ==============================  =======  ======  ======  =======  ======  ======
    Memories                        24       33,708  94.19   24       33,708  94.19
    Scan flops (SDFH*)              28,242   10,503  36.12   28,242   10,449  27.64
    Clock gates (ICG*)              78       55      0.42    432      302     0.78
    Clock tree buffers              2,617    552     17.45   2,706    569     16.69
    Electrical repair (load_slew*)  21,563   2,229   7.93    24,257   2,411   10.73
    Setup repair (rebuffer*)        22,482   1,844   6.89    22,520   1,968   6.32
    Hold cells (hold*)              8,831    658     1.72    6,863    530     1.37
    Port buffers (input*, output*)  2,373    203     1.39    2,435    212     1.18
    Scan-enable tree                2,184    210     0.00    1,433    173     0.00
    Synthesized inverters           24,160   1,256   4.59    9,581    509     1.28
    All other logic                 20,708   2,670   2.21    16,707   2,181   2.11
    Standard cells                  133,238  20,181  78.73   115,176  19,303  68.11
    All                             133,262  53,888  172.91  115,200  53,011  162.30
    ==============================  =======  ======  ======  =======  ======  ======

What stands thinner than in 1.2: hold at FF (+1.0 ps, on a hop between two
delay banks, which has no cell of its own; chip-level flat timing was not
run), and the port-register skew at SS (30.6 of 35.7 ps).
