r09: whole sign-off of the 2 um M9 straps
=========================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` on a clean build of commit
8e0da1f (the design of 43c16ad, the flow of abf106f), 8 layout threads, with
the pending list and the ``SIGNOFF_ARGS`` option that commit 1d71a97 then
committed; neither is an input of any layout stage. The
flow to GDS took 22 minutes and the sign-off command 71 minutes. The run wrote
``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL emap (not signed off): 25 passed; failed: drc; open: mutants, electrical

Excerpts of the report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M9.W.5: nothing fails under the pending row emap:drc:rule/M9.W.5: remove the row
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 388 pins over; worst u_cmd_queue.g_lane[1].g_slice[3].u_gate.u_cell/SE 0.1374 ns (at most 0.08)
            fail slew/func/TT: 6 pins over
            fail slew/func/FF: 1 pins over; worst load_slew221221/A 0.08136 ns (at most 0.08)
            (the same counts in mode shift)
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The deck found no M9 width marker on the 2 um straps in the windows that it
ran, so the pending row of that rule is removed; the only drc failure was that
row. The crossing row of ``rst_core_n`` was removed before the run, and
crossings passed. The recorded figures include setup slack +30.8 ps and hold
slack +3.4 ps (the command's own timing), 169.17 mW, 1,577,060 um of wire.

The project's own checks on the same database::

    PASS  starting utilization 65.88% (47896 um2 of cells, taps and 24 memories in 72698 um2 of core)
    PASS  SLVT 8.6% of cells in emap.odb, at most 25%
    PASS  12024 hold cells in emap.odb, 988 of 20130 um2, 4.91% of cell area, under 7%
    FAIL  24 memories clocked 35.1 to 105.2 ps before the register mean, least at g_lane[0].u_lane.u_session_lookup.u_session_mem[0].u_ram, at least 45.0 ps at FF
    PASS  memory power at least 3.909 mW, 0 of 24 below 2.5 mW
    PASS  every chain of emap.odb delivers its pattern at scan_out after its length
    PASS  0 of 746 clock pin and trunk nets in emap.def with wire below M6 beyond pin access, 306.5 um off their layers in all

The slew and memory clock items stay in ``signoff/pending``.
