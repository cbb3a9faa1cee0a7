r16: port-register skew trials
==============================

Run r14 missed the port-register skew of sign-off by 0.6 ps: at SS, 8 of the
2,629 registers on port paths stood more than 5% of the period (35.7 ps) from
the register mean, the latest ``g_lane[1].u_lane.out_data[403]`` at 474.3 ps
against 438.0 ps. These trials read the cause and tried fixes, each a
development build at 8 layout threads judged on the flow's own reports. None
of them is a sign-off run, except the timing group named at the end.

Cause
-----

The port registers were grouped by the clock gate that they hang behind, and
each group was timed against the register mean at the tree stage (placement
estimate), after the hold repair before routing, and on r14's final database
with sign-off's SS parasitics.

========================================  ======  =========  ========  =========
Gate of the group                         Flops   Tree       Before    Final,
                                                  stage      routing   SS
========================================  ======  =========  ========  =========
lane 0, delay bank 1                      640     +0.5       +1.6      -8.9
lane 1, delay bank 1                      640     -6.2       -2.3      -5.7
lane 0, output registers                  672     -4.9       -4.4      -0.2
lane 1, output registers                  672     +21.0      +22.9     +32.9
========================================  ======  =========  ========  =========

All of lane 1's output registers arrive late together (468.8 to 474.2 ps at
SS), so the group is late, not its spread. Its path at SS runs through
``clkbuf_9_57__f_clk_core`` and a long wire (53.9 ps of transition at the next
input) to ``clkbuf_leaf_48_clk_core``, which drives the gate alone, and below
the gate through three levels of buffers where lane 0's has two. The gate is
an RVT cell (``ICGx8DC_ASAP7_75t_R``); lane 0's is LVT. Before the memory
branches are hung on the tree, the same group sits 0.2 ps after the mean: the
branches of three lane 1 memories hang on the two trunk nets above the gate
(``clknet_9_56__f`` and ``clknet_9_57__f``), and their wires slow those nets
by about 20 ps.

Trials
------

=====  ==========================================================  ==============================================================
Trial  Change                                                      Result
=====  ==========================================================  ==============================================================
A      tree stage: a late gate is fed from the tree net whose      lane 1's group went from +22.3 to +40.7 and then +19.9 ps: the
       own arrival is nearest the aim, within 60 um                nets early enough were far, and their wires undid the gain;
                                                                   stopped at the tree stage
B      tree stage: each tree net within 80 um tried and timed,     +9.8 ps, on a net that feeds two memory branches; the repair
       the best kept                                               behind the tree ended at -46.4 ps (r14: +21.7), the first
                                                                   global route overflowed by 53,278 and the first detailed
                                                                   routing pass left 182,583 violations; stopped in detailed
                                                                   routing at 770
C      tree stage: no memory branch on a net above a gate of       every group within 5 ps of the mean at the tree stage, and
       port registers, then B for gates still late                 lane 1's output group +5.1 ps at the end (own extraction);
                                                                   but the memories' arrivals moved (lane 1 list memory 2 from
                                                                   338.5 to 317.1 ps), and the transition repair of the FF
                                                                   pass after detailed routing took a memory input's buffer
                                                                   from BUFx12f to BUFx3 and split its wire with five buffers:
                                                                   that path went from +111.6 to -184.7 ps at SS, and the final
                                                                   database missed setup by 118.3 ps on 6 endpoints
D      C, and no transition repair in the FF pass                  after the routed repair at SS setup +7.8 ps with 1,206 pins
                                                                   at or over limits; the transition ECO's first round left 58
                                                                   routing violations and extraction refused the layout (38
                                                                   shorts); stopped
E      r14's flow; on the routes, the buffer that drives the       +34.0 to +23.7 ps, but the gate's clock pin came to 72.3 ps
       gate alone taken out, the gate on the net before it         of transition at SS and four other clock pins over 60 ps;
                                                                   not taken
F      r14's flow; that buffer moved halfway along its wire        +31.3 to +33.7 ps; not taken
G      r14's flow; on the routes, the late gate and the 44 tree    +34.0 to +12.4 ps at SS, no wire changed; after the ECO
       buffers below it take the SLVT flavour of their cells       stages setup +9.3 ps and hold +16.3 ps at SS, hold +5.2 ps at
                                                                   FF with 5 hold ECO endpoints, the same as r14; taken
=====  ==========================================================  ==============================================================

Trials A to D change the tree stage, and everything after it moves with it:
the flow is as chaotic here as r12 found. Trials E to G change only the
routed database, so the stages before them keep r14's results. Trial G is the
flow of commit 0529327.

A run of r14's flow with the supply pins on both mesh layers (commit f6c7ede)
gave r14's reports at every stage: the same slack at SS and FF after each
repair, the same transition ECO rounds and the same hold ECO endpoints.

Read and not done
-----------------

- The memory branches still load trunk nets that the tree builder never saw;
  the port-register fix acts after routing, on the gates that come out late.
- The transition repair of the FF pass after detailed routing could rebuild
  a path at SS as in trial C. In r14's flow it did not; it was not changed.
