Runs
====

Each run is at full size (two lanes, 24 memories) at SS for setup and at SS
and FF for hold, with the long-life overlay, 5% OCV and the specification's
uncertainty. Slack figures before the clock tree use ideal clocks.
Records from r23 on name the version of the sign-off command that made them,
which is the first line of its log, because a new version can change a
check's time or verdict. The logs of r17, r18 and r21 show version 1.6d.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Routing
     - Router DRC
     - Cells
     - Utilization
   * - `r01 <r01_first_placement.rst>`_
     - 199ea9e, c85648e
     - Detailed placement
     - -497.5
     - -144,113
     -
     -
     -
     - 126,026
     - 71.9%
   * - `r02 <r02_lookup_restructure.rst>`_
     - 51e5d5e, f8919ed
     - Detailed placement
     - -31.6
     - -404
     -
     -
     -
     - 137,281
     - 73.0%
   * - `r03 <r03_first_route.rst>`_
     - 51e5d5e, f8919ed
     - Detailed routing, stopped
     - -25.0 after the tree
     - -245 after the tree
     - +6.6 (FF)
     - No overflow, 20% of the die over capacity
     - 7,237, not converging
     - 146,326
     - 74.6%
   * - `r04 <r04_routing_converges.rst>`_
     - 51e5d5e, f9d54cf
     - Final, GDS
     - +6.7
     - 0
     - +6.2 (SS), -7.2 (FF)
     - 6% of the die over 100% in the forecast
     - 0
     - 140,948
     - 74.2%
   * - `r05 <r05_ci_clean_checkout.rst>`_
     - f8b2535
     - Repair after routing, in CI
     - +6.7
     - 0
     - +6.2 (SS), -7.2 (FF)
     - As r04
     - 0
     - As r04
     - As r04
   * - `r06 <r06_whole_signoff.rst>`_
     - f8b2535
     - Whole sign-off of r05
     - Met at SS
     -
     - -7.6 (FF)
     - Router checker clean
     - 0
     - As r04
     - As r04
   * - `r07 <r07_scan_enable_and_hold_eco.rst>`_
     - 3e97460
     - Hold ECO after routing, in CI
     - +20.7
     - 0
     - +5.1 (SS), +5.1 (FF)
     - As r04
     - 0
     - 141,770
     - 74.3%
   * - `r08 <r08_m9_width.rst>`_
     - 43c16ad
     - Hold ECO after routing, in CI
     - +14.0
     - 0
     - +5.1 (SS), +5.2 (FF)
     - As r04
     - 0
     -
     -
   * - `r09 <r09_whole_signoff.rst>`_
     - 8e0da1f
     - Whole sign-off, recorded
     - +30.8 (sign-off), +14.0 (flow)
     - 0
     - +3.4 (sign-off)
     - Router checker clean
     - 0
     -
     -
   * - `r10 <r10_transition_eco_trial.rst>`_
     - 8e0da1f and the trial stage
     - Transition ECO trial on r09's routes
     - +17.7
     - 0
     - +1.1 (SS)
     - As r09
     - 0
     -
     -
   * - `r11 <r11_memory_lead_hold_cells_growth.rst>`_
     - d4641e4
     - Reading of a development build's routed design
     - +14.0 (flow)
     - 0
     - +5.1 (SS), +5.2 (FF)
     - As r09
     - 0
     - 141,763
     - 74.3%
   * - `r12 <r12_transition_clock_hold_trials.rst>`_
     - d4641e4 and the trial flows
     - Final database, nine trials
     - see the record
     -
     -
     -
     -
     -
     -
   * - `r13 <r13_handoff_views.rst>`_
     - d4641e4 and the hand-off rules
     - Hand-off views of a development build
     - +30.8 (sign-off's timing)
     - 0
     - +3.4 (FF)
     - As r09
     -
     -
     -
   * - `r14 <r14_whole_signoff.rst>`_
     - 72ddede
     - Whole sign-off, recorded
     - +15.0 (sign-off), +9.3 (flow)
     - 0
     - +5.4 (sign-off)
     - Router checker clean
     - 0
     - 138,635
     - 74.3%
   * - `r15 <r14_whole_signoff.rst>`_
     - 72ddede
     - Deck on a second draw of windows (seed 2)
     -
     -
     -
     - As r14
     - Deck clean on its 157 windows
     - As r14
     - As r14
   * - `r16 <r16_port_register_skew_trials.rst>`_
     - 72ddede to 0529327
     - Trials A to G; G to the final database
     - +9.3 (flow, G)
     - 0 (G)
     - +16.3 SS, +5.2 FF (flow, G)
     - As r14 (G)
     - 0 (G)
     -
     -
   * - `r17 <r17_release_signoff.rst>`_
     - e539bf9
     - Whole sign-off of release 1.0, recorded
     - +15.0 (sign-off), +9.3 (flow)
     - 0
     - +5.6 (sign-off)
     - Router checker clean
     - 0
     - 138,635
     - 74.3%
   * - `r18 <r18_release_run.rst>`_
     - 6563b65
     - Release run on r17's build
     - As r17
     - 0
     - As r17
     - As r17
     - As r17
     - As r17
     - As r17
   * - `r19 <r19_release_handoff.rst>`_
     - 6563b65
     - Hand-off views from r17's final database
     - +15.05 (hand-off timing)
     -
     - +5.56 (hand-off timing, FF)
     -
     -
     -
     -
   * - `r20 <r20_ci_full_disk.rst>`_
     - 3bfe040
     - CI, stopped in the flow check on a full disk
     - +9.3 (flow, rehearsal)
     - 0
     - +16.3 SS (flow, rehearsal)
     - As r17
     - 0
     - As r17
     - As r17
   * - `r21 <r21_signoff_gds_layers.rst>`_
     - b49fa35
     - Whole sign-off, GDS on the kit's layers
     - +15.0 (sign-off), +9.3 (flow)
     - 0
     - +5.6 (sign-off)
     - Router checker clean
     - 0
     - 138,635
     - 74.3%
   * - `r22 <r22_handoff_gds_layers.rst>`_
     - b49fa35
     - Hand-off views from r21's final database
     - +15.05 (hand-off timing)
     -
     - +5.56 (hand-off timing, FF)
     -
     -
     -
     -

   * - `r23 <r23_constraint_audit_time.rst>`_
     - b49fa35
     - Constraint audit alone on r21's build, timed
     - As r21
     -
     - As r21
     -
     -
     -
     -

   * - `r24 <r24_counting_bench_mutants.rst>`_
     - a905016, 5f773f0
     - Counting bench, coverage and mutants alone
     -
     -
     -
     -
     -
     -
     -
   * - `r25 <r25_release_1_1_signoff.rst>`_
     - 5f773f0
     - Whole sign-off of release 1.1, SIGNOFF PASS
     - +15.0 (sign-off), +9.3 (flow)
     - 0
     - +5.6 (sign-off)
     - Router checker clean
     - 0
     - 138,635
     - 74.3%
   * - `r26 <r26_release_1_1_release_run.rst>`_
     - 5f773f0
     - Release run on r25's build, SIGNOFF FAIL (mutants)
     - As r25
     - 0
     - As r25
     - As r25
     - As r25
     - As r25
     - As r25
   * - `r27 <r27_release_1_1_deck_second_draw.rst>`_
     - 5f773f0
     - Deck, second draw of windows, on r25's build
     -
     -
     -
     -
     -
     -
     -
   * - `r28 <r28_power_area_trials.rst>`_
     - 9dd068b and trial branches
     - Power and area trials, to the final database where closed
     - +22.8 (F3, flow)
     - 0
     - +2.7 (F3, sign-off)
     - Router checker clean (F3)
     - 0
     - 133,238 (F3)
     - 74.5%
   * - `r29 <r29_release_1_2_signoff.rst>`_
     - 9dd068b
     - Whole sign-off of release 1.2, SIGNOFF OPEN (goals)
     - +38.8 (sign-off), +22.8 (flow)
     - 0
     - +2.7 (sign-off)
     - Router checker clean
     - 0
     - 133,238
     - 74.5%
   * - r30
     - 9dd068b
     - Release run (``--release``) on r29's build, cut off by the end of its session with no verdict; no record
     -
     -
     -
     -
     -
     -
     -
   * - `r31 <r31_release_1_2_deck_second_draw.rst>`_
     - 9dd068b
     - Deck, second draw of windows, on r29's build
     -
     -
     -
     -
     -
     -
     -
   * - `r32 <r32_release_1_2_handoff.rst>`_
     - 9dd068b, read back by 0fa9df0
     - Hand-off views of r29's build, each read back
     -
     -
     -
     -
     -
     -
     -
   * - `r33 <r33_release_1_2_signoff.rst>`_
     - 0fb7ac3
     - Whole sign-off of release 1.2, SIGNOFF OPEN (goals); every figure as r29
     - +38.8 (sign-off), +22.8 (flow)
     - 0
     - +2.7 (sign-off)
     - Router checker clean
     - 0
     - 133,238
     - 74.5%
   * - `r34 <r34_release_1_2_release_run.rst>`_
     - 0fb7ac3
     - Release run (``--release``) on r33's build, SIGNOFF FAIL (goals, mutants by the main bench alone)
     - As r33
     - As r33
     - As r33
     - As r33
     - As r33
     - As r33
     - As r33
   * - `r35 <r35_release_1_2_handoff.rst>`_
     - 0fb7ac3
     - Hand-off views of r33's build, each read back
     -
     -
     -
     -
     -
     -
     -
   * - `r36 <r36_release_1_2_deck_second_draw.rst>`_
     - 0fb7ac3
     - Deck, second draw of windows, on r33's build
     -
     -
     -
     -
     -
     -
     -
   * - `r37 <r37_power_area_second_round.rst>`_
     - 0fb7ac3 and the trials' changes
     - Power and area trials of release 1.3, T1 to T5b; T5 final with slack, electrical and power passing
     - +25.4 (sign-off, T5)
     - 0
     - +1.0 at FF (sign-off, T5)
     - T1 596 router violations, T2 3,216, T3a overflow, T4 and T5 clean
     - 0 (T4, T5)
     - 115,176 (T5)
     - 73.3% (T5)
   * - `r38 <r38_release_1_3_signoff.rst>`_
     - e328a66 (own checks again at 411118e)
     - Whole sign-off of release 1.3, SIGNOFF OPEN (goals: cell area)
     - +25.4 (sign-off), +13.7 (flow)
     - 0
     - +1.0 (sign-off, FF)
     - Router checker clean
     - 0
     - 115,176
     - 73.3%
   * - `r39 <r39_release_1_3_release_run.rst>`_
     - 411118e
     - Release run (``--release``) on r38's build
     - As r38
     - As r38
     - As r38
     - As r38
     - As r38
     - As r38
     - As r38
   * - `r40 <r40_release_1_3_handoff.rst>`_
     - e328a66
     - Hand-off views of r38's build, each read back
     -
     -
     -
     -
     -
     -
     -
   * - `r41 <r41_release_1_3_deck_second_draw.rst>`_
     - e328a66
     - Deck, second draw of windows, on r38's build
     -
     -
     -
     -
     -
     -
     -
   * - `r42 <r42_shift_mode_ci_signoff.rst>`_
     - 4c6db23 (CI check of 7df4e87)
     - Whole sign-off, SIGNOFF OPEN (goals: cell area); databases equal a
       clean build of 0d24e18; CI flow check in scan shift passes
     - +25.4 (sign-off), +11.3 (CI check, SS)
     - 0
     - +1.0 (sign-off, FF)
     - Router checker clean
     - 0
     - 115,176
     - 73.3%
   * - `r43 <r43_clock_split_signoff.rst>`_
     - 80cb890 (275541a's layout for the clock check)
     - Whole sign-off, SIGNOFF OPEN (goals: cell area); two clock nets
       split in route_clock; own clock transition check passes (fails on
       275541a's layout at SS, 62.4 ps)
     - +24.2 (sign-off), +10.5 (flow, SS)
     - 0
     - +1.0 (sign-off, FF)
     - Router checker clean
     - 0
     - 115,257
     - 73.3%

Layout picture
--------------

The README's picture, ``layout.png``, is a copy of
``build/emap/final/emap.png`` that ``make picture`` scales down after
``make final``. The drawing is made by ``flow/picture.tcl``. The current copy
comes from the final database of run r38, release 1.3, scaled with the
same command as ``make picture`` uses. The final database of run r42 gives the same
copy byte for byte.
