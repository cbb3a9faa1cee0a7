r28: power and area trials for release 1.2
==========================================

Trials of the causes that the class table of release 1.1 points to (run r25:
173.35 mW and 20,240 um2 of cells), each a full build of the frozen RTL from
synthesis on at 8 layout threads, with the core set in by one row at north
and south. Each was judged at placement and global route by cell area and
slack, and carried to the final database only while it stayed closed. Power
is the sign-off command's power check (workload activity, TT), run with
``--only`` and its own ``--out`` on the two builds that were closed. Sign-off
command version 1.6d. None of these is a whole sign-off run. Tables by class
come from ``scripts/class_table.py`` on the power check's instance table.

Trials
------

=====  ======================================================  ===============================================================
Trial  Change against the one before                           Result
=====  ======================================================  ===============================================================
A      core set in by one row at north and south; the           final: 133,287 cells, 20,121 um2, setup +1.9 ps and hold +1.2 ps
       repairs may size the scan flops to SDFHx2 and SDFHx3     at FF in the flow's report; 172.62 mW. Repair buffers behind
                                                                flops fell from 10,462 to 8,108, but 5,000 flops went to LVT
                                                                and SLVT, and the flops drew 1.95 mW more
B      A, and each register whose data comes through an         12,619 registers qualify, 6,914 turned, 13,828 inverters
       inverter of its own and whose QN drives one inverter     removed; after hold repair 120,234 cells and 19,338 um2;
       alone stores the complement (scan swap stage)            setup -46.6 ps behind the tree; detailed routing left 57
                                                                violations; stopped
C      B, the resize step's cells spread by the placer before   final: 122,205 cells, 19,616 um2, setup -23.9 ps at SS (memory
       legalizing, no SS hold repair behind the tree, the       write data), hold -7.4 ps at FF before the last hold ECO. The
       kit's hold buffers for the FF hold repair                sign-off command's equiv and rtl checks fail: 13,060 of 28,242
                                                                registers and 820 of 1,381 outputs differ from the
                                                                synthesised netlist, 13,128 registers and 820 outputs from
                                                                the RTL
G      A with the hold buffers and the placer's spreading of    detailed placement moved cells 2.4 um on average (A: 3.6), but
       the resize step's cells                                  behind the tree setup was -519.3 ps over 2,344 endpoints, TNS
                                                                -280,874 ps (A: -433.4 ps, 1,142, -79,066); stopped
H      F with the router's setting that spends slack beyond     after hold repair 128,041 cells, 19,728 um2, setup repair cells
       the repair's target on area and power                    14,792 (A: 22,482); global routing overflowed (14% of the die
                                                                over capacity, up to 151% by the east edge of lane 0's band);
                                                                stopped
F      A with the kit's hold buffers (HB1xp67 to HB4xp67) for   final: 133,216 cells, 20,170 um2, setup +25.5 ps, hold +3.8 ps
       the hold repair at FF                                    at FF; 173.00 mW. Sign-off slack passes (+33.9 ps, +2.4 ps);
                                                                electrical fails on one pin, 80.1 ps against 80, that the
                                                                flow's extraction read under the limit
I      F with the scan flops held at the Vt of synthesis        setup -212.9 ps at SS after the repair on the routes; stopped
K      F without the scan flop sizing                           after hold repair 133,625 cells and 19,398 um2, with 2,271
                                                                clock tree buffers (F: 2,617); global routing left 10% of the
                                                                die over capacity by the east edge of lane 1's band, and
                                                                detailed routing 63 violations after 24 rounds; stopped
F2     F, with the transition ECO also taking pins within 5%    final: 20,180 um2, setup +22.2 ps, hold +4.3 ps at FF; 172.92
       of the data limit by the flow's extraction               mW. Sign-off slack passes (+38.5 ps, +2.6 ps); electrical fails
                                                                on two pins of one net, 87.0 and 85.4 ps: a hold ECO cell's
                                                                input, on a route of 10.5 fF for 13 um that the hold ECO at FF
                                                                made after the transition ECO
F3     F2, with the transition ECO run once more behind the     final: 133,238 cells, 20,181 um2, setup +22.8 ps in the flow's
       hold ECO (stage eco_slew_last), which sized 29 drivers   report. Sign-off slack (+38.8 ps, +2.7 ps), electrical (13 of
       and split one net                                        13) and power (172.91 mW) pass. This is the layout of release
                                                                1.2
=====  ======================================================  ===============================================================

Causes, class by class
----------------------

Synthesized inverters (23,523 in 1.1). The kit's flops have QN only, and
synthesis keeps each register's polarity, so a register that feeds another
through a pipeline needs an inverter between them: in the synthesized
netlist 20,953 inverters sit on a flop's QN and 15,787 of them drive the
next flop's D alone. Synthesis without its polarity rule, and with the
register policy that allows complements, kept every register's polarity
and removed only 800 inverters. Trial B turns the polarity in layout, before
the chains are stitched, and removes 13,828 inverters, about 600 um2 and,
by the class table of 1.1, about 2.4 mW. The sign-off command's equiv and
rtl checks compare the netlist register by register from matching start
states, so a register that stores the complement differs from the first
cycle on (trial C). The sign-off has no setting that pairs a register with
the complement of its reference, so the polarity stays as synthesis gives it.

Electrical repair buffers (23,839). 10,462 of them sit right behind an
SDFHx1, which reaches the 80 ps limit at about 4.5 fF at SS, on a net to the
flop's inverter and the next flop's scan input, of 5 to 22 um. Sized instead
(trial A), the flops took 2,354 of these buffers away, and the repairs also
swapped about 5,000 flops to LVT and SLVT, which draw 1.40 to 1.67 uW each
under the workload against 1.22 for RVT. Held at RVT (trial I), setup missed
by 213 ps on the routes. In r12 the flops were free to go to SDFHx4 as
well, whose clock pin is a third heavier and which is six sites wider: 9,041
went to it and the tree's wire grew by 70%.

Setup repair cells (26,495). Behind the tree the design misses by 430 to
520 ps over 1,100 to 2,900 endpoints, mostly memory inputs and the lanes'
long buses, and the repair rebuilds 20,000 to 30,000 cells. Spreading the
resize step's cells with the placer before legalizing (trials C and G) cut
the legalizer's moves by a third, but the placer's spreading follows density
and not time: behind the tree G missed by 519 ps over twice A's endpoints.

Hold cells (8,543). The kit's hold buffers give a hold cell's delay in less
area (trial F: 8,827 cells in 658 um2 against 9,656 in 804 for A). The SS hold
repair behind the tree inserts almost nothing (one cell in r25), so dropping
it (trial C) did not change the count.

Clock tree (2,921 buffers, 19.6 mW). The tree builder's count moved between
2,271 and 2,921 with the placement alone (trials A, F, H, K and r25), on the
same settings, so no setting of the tree was changed.

The router's area and power setting (trial H) took 7,700 setup repair cells
away, and its placement then overflowed the east edge; the layout of the
other trials routed there.

F3 against r25
--------------

From ``scripts/class_table.py`` on the two power tables (r25's whole run, and
F3's ``--only slack,electrical,power``)::

    ==============================  =======  ======  ======  =======  ======  ======
    Class                           r25      um2     mW      F3       um2     mW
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

Against the targets of 165 mW and 18,700 um2, F3 saves 0.44 mW and 59 um2.
Both targets stay in ``signoff/pending`` with these figures.

What was not tried or checked
-----------------------------

- The project's own equivalence proof (``make equiv``) on trial C's routed
  netlist ended with no answer (exit 2) when its search for a relation
  between the registers ran out of its budget at 503 s, so it neither
  proves nor refutes the turned registers.
- Clock gates from synthesis: a trial synthesis that gates the registers'
  enables gave 690 gates for 4,367 bits (about 6 a gate), and was not laid
  out.
- A removal ECO for hold cells that both corners can spare.
- No trial was repeated with another placement seed, so the spread between
  trials that differ in one setting mixes that setting with the repairs'
  own course (r12 showed the same).
