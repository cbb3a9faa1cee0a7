r37: power and area trials for release 1.3
==========================================

Trials of the four causes that r28 left, each a full build from synthesis on
at 8 layout threads on release 1.2's flow (0fb7ac3) unless the table says
otherwise, judged at placement and global route by the setup repair's cell
count, the legalizer's moves and the router's forecast, and carried to the
final database only while it stayed routable. Power, slack and the other
sign-off figures come from ``signoff run --only`` with its own ``--out``
(version 1.6d). None of these is a whole sign-off run. Tables by class come
from ``scripts/class_table.py`` on the power check's instance table.

Trials
------

=====  ==========================================================  ===============================================================
Trial  Change                                                      Result
=====  ==========================================================  ===============================================================
T1     banks of even stage in ``emap_delay`` store the complement  synthesis: 61,026 cells against 73,179, 12,177 fewer INVx1.
       (cause 1), flow of 1.2                                      Behind the tree the setup repair inserted 21,200 buffers
                                                                   (1.2: 11,429). At global route 125,521 cells against 137,306,
                                                                   but global routing took 569 s (1.2: 72 s) and detailed routing
                                                                   left 596 violations after 6 rounds, 535 of them within 10 um
                                                                   of (215, 95), by the east pins of lane 1; stopped
T2     T1 and clock gates from synthesis, at least 5 and at most   354 gates for 4,361 bits (locator table 2,544, counters 1,536,
       24 bits a gate (cause 4)                                    table writer 223, the rest in the fabric registers), 55,461
                                                                   cells. The router's forecast at global route: 128,317
                                                                   violations (1.2: 10,345), up to 1,374 in one spot at the east
                                                                   pins of lane 1; detailed routing left 3,216; extraction refused
                                                                   the layout (RCX-0577); stopped
T3a    T2, the port register columns sized for the port buffers     global routing failed: 14% of the die over capacity, up to 149%
       and the inverters behind the QN pins as well (13 and 15 um  near (216.6, 94.6), and 3,592 nets to cross lane 0's band by
       deep against 10 and 11)                                     the list memories on 3,558 tracks; stopped
T3b    T3a, the memories' lead at SS (115 ps) as their clock        the resize step's setup repair stopped at -361.8 ps over 194
       latency before the tree (cause 2), power priced by the       endpoints (T3a: closed at +32.6), because the memory inputs
       workload's port dump (cause 3), and power recovery on the    made it take the target as out of reach (RSZ-9960); behind the
       global routes                                               tree the repair inserted 20,328 buffers (T3a: 8,436). The
                                                                   recovery on the global routes changed nothing: each of its
                                                                   steps was taken back. Detailed routing was clean in 92 s, but
                                                                   the transition ECO's routes left 41 violations and extraction
                                                                   refused them; stopped
T4     T2, the east pins spread over 80 um in place of the band's   the forecast's tightest spot moved off the east edge (118% at
       44, and power priced by the workload; no lead, no deeper    (83.2, 123.1), 7% of the die over 100%); detailed routing clean
       columns, no recovery step                                   in 66 s. Final: 115,105 cells, 19,297 um2, 162.27 mW. Sign-off
                                                                   slack passes (setup +24.7 ps, hold +2.1 ps at SS and +0.4 ps at
                                                                   FF); equiv, rtl and crossings pass; electrical fails on 3 pins
                                                                   of two nets between the lanes (111.5 and 105.8 ps against 80)
                                                                   that the last transition ECO left at its round limit. The
                                                                   flow's own SS hold read -0.4 ps at memory outputs after that
                                                                   ECO
T5     T4, six rounds of the transition ECO in place of four, a    the flow's databases are T4's up to the clock drivers on the
       split over a memory put into the nearest channel beside     routes. The transition ECO's splits between the lanes now stand
       it, and the hold ECO finding setup room for endpoints up to  in the channels, and the last ECO leaves no data pin over the
       10 ps above its margin and giving one cell to each SS hold  limit in the flow's reading. Final: 115,176 cells, 19,303 um2,
       endpoint under it                                           162.30 mW. Sign-off slack (setup +25.4 ps, hold +5.1 ps at SS,
                                                                   +1.0 ps at FF) and electrical (13 of 13) pass. This is the
                                                                   layout of release 1.3
T5b    T5 with the hold ECO aiming at 9 ps at FF in place of 5,     the flow's FF hold rose from +5.1 to +7.6 ps, but the sign-off's
       rerun from the transition ECO on T5's database              stayed at +1.1 ps, on another hop of the same banks, for 520
                                                                   more cells, 40 um2, 0.27 mW and 6.5 ps of setup; not kept
=====  ==========================================================  ===============================================================

Causes
------

Inverters between the banks (cause 1). The bank hops now run from one
bank's QN straight to the next bank's D, so the RTL takes away 12,177
inverters before layout. Each QN then drives the whole hop and the next
scan input, and the electrical repair puts 2,700 buffers back (T4 against
1.2), about a fifth of what the inverters cost. This is why trial B of r28
missed setup behind the tree. Hold at FF binds on these hops now: a hop
has no cell of its own, so the skew between two banks' gated branches is the
whole margin, and the hold ECO takes lane 1's bank 8 as its worst. On these
hops the sign-off reads FF hold 4 to 6 ps under the flow, whose extractor
reads more wire capacitance on the long hop wires (T5: +1.0 against +5.1
ps), and aiming the ECO further (T5b) moved the flow's figure and not the
sign-off's.

Setup behind the tree (cause 2). On 1.2's own database the resize step
closes setup on ideal clocks at +38.9 ps, and legalizing its 38,000 new
cells moves cells by 3.6 um on average, grows wire by 32% and takes setup to
-231.7 ps (TNS -31,852 ps) before any tree. Legalizing between the
electrical and the setup repair, and repairing setup on legal places, ended
at +0.7 ps, but the electrical repair that has to follow put chains of
BUFx2 and BUFx3 cells at 40 to 74 ps each on the lanes' long buses and took
it to -350.5 ps, and a further setup repair was taken back (RSZ-9930). The
memories' lead as their clock latency (T3b) made the repair give up instead.
The setup repair behind the tree stays where 1.2 has it.

The layout tool's power features (cause 3). Power priced by the workload's
port dump runs in every timed stage from T3b on; its part in T4's figures is
not separated from the netlist's, since no T4 was built without it.
``repair_timing -recover_power`` was tried on 1.2's routed databases: before
the transition ECO (9_4) and after it (9_8), with and without
``-match_cell_footprint``, at 50 and 100 percent and with ``-sequence
vt_swap``. Each run reached 1.3 to 1.6% less area with the worst slack at
2.4 to 4.7 ps, under the 5 ps margin, and took its whole repair back; the
threshold swaps alone changed nothing. No recovery step is in the flow.

The 16 ps between the flow's final setup slack (+22.8 ps on 1.2) and the
sign-off's (+38.8 ps) is extraction alone: the router's extractor reads 9%
more wire capacitance than the sign-off's (353.6 against 323.1 pF), which
moves the worst slack by 15.2 ps; derates, uncertainty, libraries and the
SDC read the same. The flow's margins stay on its own, more pessimistic,
reading.

Clock gates (cause 4). A gate's clock pin loads the tree as 4.6 scan flops
do (2.19 against 0.48 fF at TT) and its area pays for itself from three
enable multiplexers on, so a gate needs five bits; at most 24 bits stand
behind one, the tree builder's leaf cluster. The scan flops' power fell
from 36.1 to 27.6 mW, because the locator table and the counters hold
their clocks while they are not written. Synthesis ties each inferred
gate's test enable low; the scan swap stage joins it to scan_en, as the
source's own gates have it. The project's equivalence proof passes on the
synthesized netlist and on the stitched placement (11 and 14 s), and fails
(no answer, exit 2) on a copy whose gate enable is tied high. The sign-off's
equiv, rtl and crossings checks pass on T4.

Routability. Every netlist change moved the router's worst crowding to the
east pins of one lane, where 705 output pins a lane stood on 44 um, with
their registers, inverters and port buffers. Spread over 80 um, past the
band into the east strip, whose tracks above and below the band were free,
the pins took the worst spot off the east edge, and detailed routing fell
from 323 s (1.2) to 66 s.

T4 against 1.2 (r33)
--------------------

From ``scripts/class_table.py`` on r33's and T4's power tables::

    ==============================  =======  ======  ======  =======  ======  ======
    Class                           r33      um2     mW      T4       um2     mW
    ==============================  =======  ======  ======  =======  ======  ======
    Memories                        24       33,708  94.19   24       33,708  94.19
    Scan flops (SDFH*)              28,242   10,503  36.12   28,242   10,449  27.64
    Clock gates (ICG*)              78       55      0.42    432      302     0.78
    Clock tree buffers              2,617    552     17.45   2,706    569     16.69
    Electrical repair (load_slew*)  21,563   2,229   7.93    24,257   2,411   10.72
    Setup repair (rebuffer*)        22,482   1,844   6.89    22,520   1,968   6.32
    Hold cells (hold*)              8,831    658     1.72    6,794    525     1.36
    Port buffers (input*, output*)  2,373    203     1.39    2,435    212     1.18
    Scan-enable tree                2,184    210     0.00    1,433    173     0.00
    Synthesized inverters           24,160   1,256   4.59    9,581    509     1.28
    All other logic                 20,708   2,670   2.21    16,705   2,181   2.11
    Standard cells                  133,238  20,181  78.73   115,105  19,297  68.08
    All                             133,262  53,888  172.91  115,129  53,005  162.27
    ==============================  =======  ======  ======  =======  ======  ======

Also in this round
------------------

- ``signoff/emap.power.toml`` was generated again by ``flow/ir.tcl`` from the
  inset floorplan: the new file is byte for byte the committed one, because
  the source points lie on the M9 straps, which the inset did not move.

What was not tried or checked
-----------------------------

- No trial was repeated with another placement seed, and no T4 was built
  without the power pricing, so the spread between trials mixes each change
  with the repairs' own course.
- Recovery by threshold voltage with the project's own script, cell by cell
  against the slack, was not written.
- Area recovery by smaller cells on the routes was not tried beyond the
  router's own recovery, which took itself back.
