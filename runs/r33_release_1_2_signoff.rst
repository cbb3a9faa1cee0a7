r33: whole sign-off of release 1.2 at 0fb7ac3
=============================================

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
0fb7ac3 on a new machine with an empty build folder, 8 layout threads.
Sign-off command version 1.6d. It ran from 23:55 to 01:25 UTC: the flow
rebuilt every stage from synthesis to GDS in 22 minutes of stage time, with
the hand-off views of a worktree build beside it, and the sign-off command
took 4,080 s (68 minutes), with a CI rehearsal beside it for its first 20.

0fb7ac3 differs from r29's commit 9dd068b by the GDS read-back in whole
database units, the equivalence target's list of databases, records, and the
routed stages' repeated steps moved into procedures of ``flow/common.tcl``
(the routed stage's set-up, the extraction read back, the overlay's
transition limits, the parse of pins over their limits, a routed cell's
resize and the incremental route that follows). Before this run, the flow
of that change and the flow of 9e19220 were run side by side from empty
build folders: every database from global routing to the final one, the
final DEF and the ECO stages' reports were byte for byte the same. This
run's final database has the same hash again.

Verdict::

    SIGNOFF OPEN emap (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

As in r29, the goals check is open on the two recovery targets alone::

    OPEN  goals        11 of 13 items passed, 0 s
            fail power_mw: 172.91 (at most 165) [open: ...]
            fail cell_area_um2: 20181 (at most 18700) [open: ...]

Each check's time, in seconds from the start of the sign-off command:
size 32, structure 77, placement 80, design 102, grid 137, crossings 175,
bench 226, equiv 333, coverage 593, lvs 654, macros 808, parasitics 832,
electrical 833, slack 841, corners 842, rtl 974, power 988, ir 1447, routing
1689, gatesim 1692, drc 2845, mutants 3326, exceptions, clocks 4078,
constrained 4079, sdc 4080.

Excerpts of the report::

    PASS  slack        36 of 36 items passed, 841 s
            setup/func/SS 0.038848 ns (at least 0), u_table_writer.claim_blocked$_DFF_P_/QN to g_lane[1].u_lane.u_session_lookup.u_session_mem[2].u_ram/addr_in[5]
            hold/func/FF 0.002667 ns (at least 0), g_lane[1].u_lane.u_delay.g_bank[8].vector_q[412]$_DFF_P_/QN to g_lane[1].u_lane.u_delay.g_bank[9].vector_q[412]$_DFF_P_/D
    PASS  clocks       16 of 16 items passed, 4078 s
            port_skew/func/SS/clk_core 0.015802 ns (at most 0.0357), 0 of 2629 port registers over
            port_skew/func/FF/clk_core 0.010966 ns (at most 0.0357), 0 of 2629 port registers over
    PASS  ir           2 of 2 items passed, 1447 s
            drop/VDD 0.64243 % (at most 2.5); drop/VSS 0.62171 % (at most 2.5)
    PASS  drc          3 of 3 items passed, 2845 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 281633 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3326 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

``--record`` wrote ``runs/signoff.csv`` with the same content as the
committed file, which came from r29. The project's own checks, the model,
reset-X, placed-design and scan checks and the equivalence proof of the
routed netlist (``9_8_eco_slew_last.odb``, 12 s) pass::

    CHECK PASS: 0 failed
    equiv: PASS
    PASS  SLVT 14.5% of cells in emap.odb, at most 25%
    PASS  8831 hold cells in emap.odb, 658 of 20181 um2, 3.26% of cell area, under 7%
    PASS  24 memories clocked 51.4 to 84.6 ps before the register mean ...; least input hold slack 44.7 ps ...
    PASS  memory power at least 3.909 mW ..., 0 of 24 below 2.5 mW
    PASS  every chain of emap.odb delivers its pattern at scan_out after its length
    OWN CHECKS PASS

Against r29
-----------

Every figure of the report equals r29's: power 172.91 mW, cell area 20,181
um2, 133,238 placed cells, utilization 74.5%, setup +38.8 ps, hold +2.7 ps at
FF, port-register skew 15.8 and 11.0 ps, IR drop 0.64% and 0.62%, 1,678,696
um of wire. ``scripts/class_table.py`` on this run's power table gives r29's
table by class row for row. The table against release 1.1 stands in the r29
record.

Not checked
-----------

- r29's own items stand: the hold slack at FF is 2.7 ps against the flow's
  margin of 5 ps; equivalence with scan_en at 0 only, 8 compare points on
  random cycles in the rtl check, and the deck on 157 of 782 windows.
