r42: whole sign-off of 4c6db23, with the CI flow check in scan shift
====================================================================

Commit 4c6db23 makes the CI flow check time the scan shift mode as well as
the functional mode, keys pending slack rows by check, mode and corner, and
rewrites the reset comment of the functional SDC. 7df4e87 changes only what
the CI check prints. The SDC is an input of synthesis, and
``flow/common.tcl`` of every stage, so the whole flow ran again.

Layout from a clean checkout
----------------------------

On a new machine, two clean clones were built from empty build folders at 8
layout threads: 0d24e18 (the last landed commit, release 1.3's layout
scripts) with ``make final``, and 4c6db23 with ``make signoff
SIGNOFF_ARGS="-j 6 --record"``. Every database and netlist of the two builds
is byte for byte the same (SHA-256): ``1_synth.v``, each stage database from
``2_floorplan.odb`` to ``10_final.odb``, and the final DEF, SPEF, netlists
and picture. The two GDS files differ only in their creation dates: with the
287 date records zeroed their SHA-256 is the same, and KLayout's
``strmcmp`` finds no difference. The stage times add up to 852 and 881 s.

No layout change follows, so every ECO stage of the flow stays in use as it
is, and no ECO script or patch was set aside.

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on the clean clone of 4c6db23,
sign-off command version 1.6d, from 17:07 to 18:35 UTC (5,175 s in all; the
sign-off command 4,188 s). The CI flow check's trials below ran on the other
build during the first minutes of the flow; the rest of the run was alone.
Verdict::

    SIGNOFF OPEN emap (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals run r38's, and ``--record`` wrote ``runs/signoff.csv``
unchanged. Excerpts of the report::

    OPEN  goals        12 of 13 items passed, 0 s
    setup/func/SS 0.025442 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to u_cmd_queue.g_lane[1].g_slice[3].u_gate.u_cell/ENA
    hold/func/SS 0.005115 ns (at least 0), g_lane[0].u_lane.u_session_lookup.u_session_mem[1].u_ram/rd_out[16] to g_lane[0].u_lane.u_session_lookup.g_candidate[1].low_7[7]$_DFF_P_/D
    hold/func/FF 0.000962 ns (at least 0), g_lane[1].u_lane.u_delay.g_bank[7].g_outcome.outcome_q[12]$_DFF_P_/QN to g_lane[1].u_lane.u_delay.g_bank[8].g_outcome.outcome_q[12]$_DFF_P_/D
    setup/shift/SS 0.1733 ns (at least 0), u_ahb_regs.staging_data[63]$_DFFE_PP_/QN to u_cmd_queue.g_lane[1].g_slice[0].g_session.session_held[63]$_DFF_P_/D
    hold/shift/TT 0.010106 ns (at least 0), u_cmd_queue.g_lane[1].g_slice[2].take_accept$_DFF_P_/QN to u_cmd_queue.g_lane[1].g_slice[2].take_entry[0]$_DFF_P_/SI
    hold/shift/FF 0.000962 ns (at least 0), g_lane[1].u_lane.u_delay.g_bank[7].g_outcome.outcome_q[12]$_DFF_P_/QN to g_lane[1].u_lane.u_delay.g_bank[8].g_outcome.outcome_q[12]$_DFF_P_/D
    port_skew/func/SS/clk_core 0.030597 ns (at most 0.0357); port_skew/func/FF/clk_core 0.023349 ns
    drop/VDD 0.60843 % (at most 2.5), 4.26 mV; drop/VSS 0.61214 % (at most 2.5), 4.29 mV
    power_mw 162.29579 (at most 165); cell_area_um2 19303.13 (at most 18700, open)
    note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    note: not a full proof: 10 of 89251 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_hash.hash_1_5[0], ...)
    all 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20 caught

The project's own checks, the scan check and the equivalence proof of
``9_8_eco_slew_last.odb`` pass (``OWN CHECKS PASS``, ``CHECK PASS``,
``equiv: PASS``), with the figures of r38.

CI flow check in scan shift
---------------------------

The check of 7df4e87 was run on the routed database of the 0d24e18 build
(``9_7_eco_hold.odb``, which the 4c6db23 build equals), with ``make
ci-flow``, in 34 s for all four runs. Its report lines::

    note  mode shift at SS
    pass  0 constraints that match nothing
    pass  0 unconstrained endpoints
    note  1 input ports that no cell reads: ahb_htrans[0]
    note  macros, supplies and routes are judged in the run of mode func at SS
    pass  setup/shift/SS slack 159.2 ps
    pass  hold/shift/SS slack 1.5 ps
    note  worst hold path from g_lane[0].u_lane.u_session_lookup.u_session_mem[1].u_ram to g_lane[0].u_lane.u_session_lookup.g_candidate[1].low_7[7]$_DFF_P_
    note  worst hold slack to the scan inputs 15.6 ps, from g_lane[1].u_lane.u_session_lookup.g_candidate[4].low_7[24]$_DFF_P_/QN to u_cmd_queue.g_lane[0].g_slice[2].held[30]$_DFF_P_/SI
    note  worst hold slack to the scan outputs 154.7 ps, from u_locator_table.loc_mask[29]$_DFFE_PP_/QN to scan_out[0]
    CI FLOW PASS: 0 failed
    note  mode shift at FF
    pass  setup/shift/FF slack 432.3 ps
    pass  hold/shift/FF slack 2.1 ps
    note  worst hold path from g_lane[1].u_lane.u_delay.g_bank[7].g_outcome.outcome_q[12]$_DFF_P_ to g_lane[1].u_lane.u_delay.g_bank[8].g_outcome.outcome_q[12]$_DFF_P_
    note  worst setup slack to the scan inputs 5480.7 ps, from scan_in[9] to g_lane[0].u_lane.u_delay.g_bank[10].vector_q[443]$_DFF_P_/SI
    note  worst hold slack to the scan inputs 5.5 ps, from u_cmd_queue.g_lane[1].g_slice[2].take_accept$_DFF_P_/QN to u_cmd_queue.g_lane[1].g_slice[2].take_entry[0]$_DFF_P_/SI
    note  worst hold slack to the scan outputs 96.0 ps, from u_locator_table.loc_mask[29]$_DFFE_PP_/QN to scan_out[0]
    CI FLOW PASS: 0 failed

The CI rehearsal of 3768e8a (``.ci/run`` on a clean clone with an empty
HOME, alone on the machine: PASS in 968 s, ci-flow 648 s) built its own
layout and printed the same lines at both corners in both modes; its two
shift runs took 14 s.

The functional runs gave setup +11.3 ps and hold +1.5 ps at SS, and setup
+176.4 and hold +2.1 ps at FF, all passing. What the shift mode found: no
miss. Its worst setup and hold at each corner are paths that the functional
mode times too, and the scan hops keep 5.5 ps of hold at FF and 15.6 ps at
SS in the router's timing (10.1 ps at TT by sign-off). The router's timer
checks setup and hold at a scan flop's SI in the functional mode as well,
since the case analysis on ``scan_en`` does not turn that check off: on the
database before the hold repair (``9_2_detail_route.odb``) the same scan hop,
``g_lane[0].u_lane.valid[11]`` to ``valid[8]/SI``, misses hold by 9.3 ps at
FF in both modes. So the flow's functional hold repair already repairs the
scan hops; what only the shift mode adds is the 10 ns shift period and the
paths to ``scan_out``.

The pending rows were tried on that database before the hold repair, shift
mode at FF, each row alone in a scratch copy of ``signoff/pending``:

====================================  =================================================
Row                                   Verdict
====================================  =================================================
(none)                                FAIL  hold/shift/FF slack -9.3 ps
``emap:slack:hold/func/FF``           FAIL  hold/shift/FF slack -9.3 ps
``emap:slack:setup/shift/FF``         FAIL  hold/shift/FF slack -9.3 ps
``emap:slack:hold/shift/SS``          FAIL  hold/shift/FF slack -9.3 ps
``emap:slack:hold/shift/FF``          pass  hold/shift/FF slack -9.3 ps, listed as pending
``emap:slack:hold/*/FF``              pass  hold/shift/FF slack -9.3 ps, listed as pending
====================================  =================================================

Not run: the hand-off views and the deck's second draw. Run r40's views were
written from r38's build on an earlier machine, which is not here to compare
database for database; every sign-off figure of this run equals r38's.
