r43: clock nets split behind their strongest driver, and the whole sign-off of 80cb890
======================================================================================

The specification holds clock nets to 60 ps of transition, which both SDCs
set as the clock-path limit through the long-life overlay. On 275541a's
layout, which is release 1.3's, one pin of the clock tree is over that limit
at SS. The sign-off command passes it: its electrical check judges the data
limit of 80 ps, and its clock check reads the 60 ps limit at the registers'
clock pins alone (``slew/func/TT: 33.294 ps (at most 60) ... 0 of 28242
pins over``). This run records the cause, the trials, the repair in
``flow/route_clock.tcl`` (4c8cc34), the own check that now judges the limit
(a18627e) and the whole sign-off of 80cb890.

Release 1.3's layout
--------------------

A clean clone of 275541a was built on this machine with ``make final``; its
flow's final report reads +13.7 ps of setup and +1.5 ps of hold at SS, as
r38's did. On it:

- ``signoff run signoff/emap.toml --only electrical -v`` (sign-off command
  version 1.6d): PASS, 13 of 13 items; ``slew/func/SS`` worst
  ``load_slew277040/A`` 76.24 ps, at most 80.
- The sign-off command's SS parasitics of that run, read back in the router
  with the functional SDC and its clock-path limit: ``clkbuf_2_0__f__031386_/A``
  61.00 ps, over 60; the next are ``clk_core_memory_0_2/A`` at 59.86 and
  ``clk_core_memory_0_9/A`` at 58.91 ps.
- The new own check, ``make clock-slew-check`` with ``OWN_DB`` at that
  build's final database::

      FAIL  clock transition in func at SS: 3 of 34542 pins on 3140 clock nets over 60.0 ps; worst clkbuf_2_0__f__031386_/A 62.40 ps
      PASS  clock transition in func at TT: 0 of 34542 pins on 3140 clock nets over 60.0 ps; worst clkbuf_2_0__f__031386_/A 56.34 ps
      PASS  clock transition in func at FF: 0 of 34542 pins on 3140 clock nets over 60.0 ps; worst clk_core_memory_0_2/A 54.56 ps
      FAIL  clock transition in shift at SS: 3 of 34542 pins on 3140 clock nets over 60.0 ps; worst clkbuf_2_0__f__031386_/A 62.40 ps

  with ``clk_core_memory_0_2/A`` at 61.28 and ``clk_core_memory_0_9/A`` at
  60.43 ps on the router's own extraction.

Cause
-----

``clkbuf_2_0__f__031386_/A`` is a far pin of ``clknet_0__031386_``, the root
net of the gated clock of ``g_lane[0].u_lane.u_session_lookup.u_gate_6``. Its
driver, ``clkbuf_0__031386_``, a BUFx24 (the strongest buffer) at x = 103 um,
drives five tree buffers in a row at y = 233 to 237 um, from x = 41 to
167 um. The routed net is 187 um long, 127.6 um on M6 and 60.3 um on M7, with
65 vias: it steps between M6 tracks from 232.6 to 246.3 um. The driver's own
output reads 37 ps and the far west pin 62 ps, so the slew grows along the
wire, and a stronger cell cannot help. ``route_clock`` had logged the net in
each of its three rounds as "no stronger cell" and left it.

Trials
------

Each trial ran on the routed database before ``route_clock``
(``9_4_route_repair.odb``, on which the pin reads 62.11 ps), with the
router's extraction.

==========================================  ======================================================
Trial                                       Result
==========================================  ======================================================
Non-default rule, twice the width and       72.1 ps. Every segment of the net was written as a
spacing on every layer, the net routed      taper at the default width, and the spacing took a
again in ``route_clock``                    longer way (96 vias, 72.5 um of M7)
Greatest length of 140 um for the net in    186 um of wire, 68.5 ps
the router, the net routed again
BUFx16f at (77, 234), halfway from the      31.6 ps at the far pin, 35.0 ps at the new buffer's
driver to the two west pins, taking them    input; the two branches 25 ps later (434.9 to
                                            459.7 ps); after it, setup at SS +19.9 ps and hold at
                                            SS +5.5 ps at that stage
The same buffer at (60, 234)                20.9 ps at the far pin, but 45.0 ps at its input
==========================================  ======================================================

The split halfway is kept. It is used only where a net stays over the limit
itself behind the strongest driver of its kind, since it moves those
branches' arrival; the hold ECO that follows sees the new arrival. The gate
behind ``clknet_0__031386_`` clocks no port register, so the port-register
window does not see it.

The flow with the split
-----------------------

``route_clock`` on the clean clone of 80cb890::

    round 1: 37 clock nets over 51.0 ps at SS
      clkbuf_0__031386_   BUFx24_ASAP7_75t_L  62.1 ps on clknet_0__031386_, no stronger cell: clock_split328745 splits it at (77.3, 234.0) for 2 pins
    round 2: 6 clock nets over 51.0 ps at SS
    round 3: 4 clock nets over 51.0 ps at SS
      clkbuf_6_9__f_clk_core  BUFx24_ASAP7_75t_L  60.0 ps on clknet_6_9__f_clk_core, no stronger cell: clock_split328746 splits it at (118.6, 228.8) for 3 pins
    round 4: 2 clock nets over 51.0 ps at SS

(the resized drivers of each round are left out here), and no clock pin is
left over the limit. The flow's final report reads +10.5 ps of setup and
+1.0 ps of hold at SS. The final database of this build equals, by SHA-256,
the one that the same scripts built in the working copy beforehand.

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of 80cb890,
sign-off command version 1.6d, from 09:20 to 10:52 UTC (5,511 s in all; the
layout stages 923 s). The CI rehearsal below ran beside it. Verdict::

    SIGNOFF OPEN emap (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Excerpts of the report::

    OPEN  goals        12 of 13 items passed
    setup/func/SS 0.024215 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to u_cmd_queue.g_lane[1].g_slice[3].u_gate.u_cell/ENA
    hold/func/SS 0.005767 ns (at least 0), g_lane[0].u_lane.u_session_lookup.u_session_mem[1].u_ram/rd_out[31] to g_lane[0].u_lane.u_session_lookup.g_candidate[1].low_7[22]$_DFF_P_/D
    hold/func/FF 0.000971 ns (at least 0), g_lane[1].u_lane.u_delay.g_bank[7].vector_q[241]$_DFF_P_/QN to g_lane[1].u_lane.u_delay.g_bank[8].vector_q[241]$_DFF_P_/D
    setup/shift/SS 0.17238 ns; hold/shift/TT 0.010219 ns; hold/shift/FF 0.000971 ns
    slew/func/SS: 0 pins over; worst load_slew277040/A 0.07624 ns (at most 0.08)
    port_skew/func/SS/clk_core 0.029745 ns (at most 0.0357), 0 of 2629 port registers over; port_skew/func/FF/clk_core 0.022262 ns
    port_skew/shift/SS/clk_core 0.037592 ns (at most 0.5), g_lane[0].u_lane.u_session_lookup.key_6[75]$_DFF_P_/CLK
    drop/VDD 0.60843 % (at most 2.5); drop/VSS 0.612 % (at most 2.5)
    power_mw 162.33 (at most 165); cell_area_um2 19309 (at most 18700, open)
    routing: 0 violations, 0 shorts, 0 of 119794 signal nets open; drc deck: clean on 157 of 782 windows
    note: not a full proof: 10 of 89251 compare points rest on 20000 random cycles
    all 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20 caught

Against r42 (1.3's layout): setup at SS +24.2 ps (+25.4), hold at FF
+0.97 ps (+0.96) and at SS +5.8 ps (+5.1), port registers 29.7 ps at SS
(30.6), power 162.33 mW (162.30), cell area 19,309 um2 (19,303), 115,257
cells (115,176), 6,944 hold cells (6,863). ``--record`` renewed
``runs/signoff.csv`` with these figures.

The project's own checks and the scan check pass (``OWN CHECKS PASS``,
``CHECK PASS``). The clock transition check::

    PASS  clock transition in func at SS: 0 of 34546 pins on 3142 clock nets over 60.0 ps; worst clkbuf_4_1_0__031322_/A 53.54 ps
    PASS  clock transition in func at TT: 0 of 34546 pins on 3142 clock nets over 60.0 ps; worst clkbuf_4_1_0__031322_/A 50.06 ps
    PASS  clock transition in func at FF: 0 of 34546 pins on 3142 clock nets over 60.0 ps; worst clkbuf_4_1_0__031322_/A 49.24 ps

and the same in scan shift. The sign-off command's SS parasitics of this run,
read back in the router, put the same pin at 55.07 ps, the worst clock pin.
The check failed as it must on the self-test's copy whose longest clock
trunk net has a BUFx2 for its driver (``make own-selftest
OWN_CHECKS=clock-slew-check``: 6 pins over, worst 232.32 ps).

CI rehearsal
------------

``.ci/run`` on a clean clone of 93e8e92 (the layout of 80cb890), with an
empty HOME, beside the sign-off run: PASS in 1,350 s (ci-flow 949 s,
signoff-ci 1,103 s, equiv 14 s).

Not run
-------

The hand-off views, the deck's second draw, the release run and the
self-test of the other own checks were not run on this layout.
