r12: transition, clock and hold trials at full size
===================================================

Trials of the fixes that runs r09, r10 and r11 pointed to, each a full build
of the frozen design (RTL of 43c16ad) from synthesis to the final database at
8 layout threads, judged on the flow's own reports at SS and FF after the
ECO stages. None of them is a sign-off run. The starting point is the
development build of d4641e4 that r11 read: after the hold ECO, 454 pins over
their transition limits at SS with the case on ``scan_en`` lifted (50 nets,
5 of them clock nets), setup +14.0 ps at SS, 12,024 hold cells and 141,763
cells.

Causes
------

We read the nets behind the transition misses at each stage, with the
placement estimate and with the extracted routes of the same database.

- The scan-enable tree was built by place at global placement, as the chains
  are stitched, and then left to the repairs, which see it as constant. The
  one repair with the case lifted, behind the tree, rebuilt 751 of its 2,184
  buffers on the estimate with no margin, with cells down to BUFx2 on ten
  flops. Sized at global placement instead, its leaf nets went from 56 ps to
  146 ps by the estimate once the cells were legalized, because the buffers
  sat at the centres of their groups on top of other cells and moved up to
  40 um. The tree builder then moves the clock gates to their registers, which
  stretched the nets to the gates' test enables to 100 um and more (up to 261
  ps once routed).
- Extraction gives 1.44 times the placement estimate's wire capacitance on
  data nets and 1.36 times on the clock trunk (a sample of 2,874 data nets
  and 401 trunk nets of the r11 database), so nets that the repairs size to
  the limit before routing come out over it. A BUFx8 trunk net of 160 um that
  the tree builder sized at 53.4 ps came out at 76.3 ps.
- The memory branches are hung on the register tree after it is built, so the
  trunk nets that feed them carry load that the tree builder never saw. In
  r11's build one trunk net fed five branches and reached 70.8 ps.
- A quarter of the scan hops cross between two clock gates' branches, which
  share the tree only down to a trunk buffer 100 to 150 ps above the flops,
  and took 0.67 hold cells a hop (r11).

Trials
------

=====  ===========================================================  ==============================================================
Run    Change against the one before                                Result
=====  ===========================================================  ==============================================================
A      scan-enable tree sized in the resize step with the case        tree 70 ps later (register mean 497 ps against 416), global
       lifted, nets over 160 um buffered, tree aimed at 48 ps         route overflow of 48,754 on the first pass; stopped before
       (``-max_slew``), a slew margin in the router's repair          detailed routing
B      tree sized at global placement and held, clock drivers        after the router's repair setup -6.7 ps, and 2,382 pins over
       sized to 48 ps in one pass, margin in the router's repair     at SS on 452 nets, 31 clock pins up to 83.8 ps: the router's
                                                                     repair with a margin put in BUFx2 buffers that came out at
                                                                     100 ps, and larger clock drivers loaded the nets before them
C      tree sized after legalizing, in the detailed placement        hold repair at FF ran out of cells (9,835 cells at 7% of the
       stage; B's clock sizing and router margin dropped             area, 4,266 endpoints)
D      C, chains stitched by clock-gate branch, scan flops free to   9,041 flops went to SDFHx4, the tree's wire grew from 48,035
       be sized, the resize step legalized and repaired again        to 81,473 um with 106 ps at a register, setup -29.5 ps behind
                                                                     the tree; stopped
E1     D without sizing the scan flops                               the resize step's second setup repair took 286 s and rebuilt
                                                                     38,000 buffers; stopped
E2     C with the chains stitched by branch and the memory           final: setup -15.5 ps at SS on list memory inputs, hold +4.0
       branches spread over the taps                                 and +4.8 ps, 7,808 hold cells (3.3%), 11 pins over at SS
E3     E2 with the estimate's wire capacitance raised on data and     the repairs added 9,000 more buffers and detailed routing still
       clock nets                                                    had 9,544 violations in its fourth pass; stopped
F      E2 with the tree sized again behind the clock tree, the       final: setup -4.1 ps, hold +19.6 (SS) and +5.3 ps (FF), 7,713
       clock estimate alone raised, branches spread only from a      hold cells, 9 clock pins and 2 data pins over at SS
       tap's third
G      F with no spreading of the branches                           final: setup +15.0 ps, hold +15.4 and +5.3 ps, 8,538 hold
                                                                     cells (3.4%), 12 pins over at SS, all on 4 clock nets
H      G with the clock drivers over 51 ps sized in the tree stage,  setup -38.3 ps behind the tree, detailed routing still at 941
       three rounds on the raised estimate                           violations in its sixth pass; stopped
H2     H with the branches spread from a tap's third                 setup -201.7 ps and 7,928 pins at their limits after detailed
                                                                     routing, -201.4 ps after the router's repair; stopped
I      G with a stage on the routes that sizes the tree's drivers    final: setup +9.3 ps, hold +16.3 (SS) and +5.2 ps (FF), 8,543
       of clock nets over 51 ps on extracted wires                   hold cells (3.4%), 138,635 cells, 5 clock pins over at SS on 2
                                                                     nets, no data pin over
J      I with a copy of a driver at its strongest taking half of     the copies' inputs came out at 93 to 102 ps; dropped
       its loads
=====  ===========================================================  ==============================================================

Runs A to G share one pattern. Every change ahead of the clock tree moves the
placement, and the repairs behind the tree then take another course: with the
same tree, G's setup behind the tree was +7.6 ps and F's +22.7 ps, and they
finished at +15.0 and -4.1 ps. We kept only fixes whose cause we had read and
whose effect held over more than one run: the tree sized on legal places and
again behind the clock tree (B to I), the chains by branch (D to I, 3,500 to
4,300 fewer hold cells in each run), and the clock estimate raised (F to I).
The router's repair with a slew margin (B), the tree aimed lower (A), the
data estimate raised (E3), the scan flops left to the repairs (D), the
resize step legalized twice (D, E1), and clock sizing in the tree stage (H,
H2) were each dropped, for the cause given in the table.

The chain order moves no function. Each chain still runs west strip, band 0,
east strip, band 1, and within each zone the flops of one clock gate follow
one another in columns. Scan wire grew from 91,368 to 94,047 um.

Run I's reports
---------------

The tree's drivers on the routes, ``reports/route_clock.cells.txt``::

    round 1: 40 clock nets over 51.0 ps at SS
      clkbuf_8_26_0_clk_core    BUFx12f_ASAP7_75t_L  to BUFx24_ASAP7_75t_L   74.4 ps on clknet_8_26_0_clk_core
    round 2: 11 clock nets over 51.0 ps at SS
    round 3: 8 clock nets over 51.0 ps at SS
      clkbuf_3_3_0__031362_     BUFx24_ASAP7_75t_L   65.2 ps on clknet_3_3_0__031362_, no stronger cell
      clkbuf_3_2__f__031344_    BUFx24_ASAP7_75t_L   61.9 ps on clknet_3_2__f__031344_, no stronger cell

The transition ECO, ``reports/eco_slew.cells.txt``, with the case lifted::

    round 1: 663 pins over their transition limits at SS on 333 nets
    round 2: 25 pins over their transition limits at SS on 14 nets
    round 5: 2 pins over their transition limits at SS on 0 nets

========================================  ===========  ===========
Figure, the flow's own extraction         r11's build  Run I
========================================  ===========  ===========
Pins over at SS after the ECOs            454          5
Clock nets over 60 ps at SS               5            2
Setup WNS at SS                           +14.0 ps     +9.3 ps
Hold WNS at SS and FF                     +5.1, +5.2   +16.3, +5.2
Hold cells                                12,024       8,543
Cells                                     141,763      138,635
========================================  ===========  ===========

What failed or was not checked
------------------------------

- Two clock nets stay over 60 ps at SS in run I, each driven by a BUFx24, the
  strongest buffer, on a gated trunk. A copy of the driver (J) loaded the net
  before it too much, and a buffer in series would move the branch's arrival.
- The trials were judged on the flow's own extraction and reports, not by
  the sign-off command. Shift mode and TT were not timed in them.
- Growth from the repairs was not reduced: sizing the scan flops (D) and
  legalizing inside the resize step (D, E1) both made matters worse.
