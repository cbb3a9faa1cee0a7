r11: memory clock lead, hold cells and cell growth on the routed design
=======================================================================

We read the routed design of a development build of commit d4641e4
(the flow and design of r09) to settle three open questions: what clock lead
the memories really need, where the 12,024 hold cells sit, and why the design
has 141,763 cells against the 82,000 that the plan estimated. No stage was run
again. Every figure below comes from ``10_final.odb`` with the extracted
``final/emap.spef``, or from the stage databases of the same build, timed as
``flow/report_stage.tcl`` times them: the stage's corner views, the functional
SDC with ``::clock_tree_built`` set, propagated clocks, one session a corner
with ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set, 4 threads. It is not a
sign-off run. The build repeats r09's own figures (worst memory lead 35.1 ps
at FF, 12,024 hold cells at 4.91% of cell area, 141,763 cells).

The three reports come from scripts of their own, each run in a session of
the layout tool (``LAYOUT_RUN``) with the Makefile's ``EMAP_*`` variables::

    EMAP_IN=build/emap/10_final.odb EMAP_PARASITICS=build/emap/final/emap.spef \
        EMAP_OUT=.../memory_paths.FF.txt SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast  flow/memory_paths.tcl
    ... EMAP_OUT=.../memory_paths.SS.txt EMAP_OTHER=.../memory_paths.FF.txt.figures \
        SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow  flow/memory_paths.tcl
    ... flow/hold_cells.tcl, SS first, then FF with EMAP_OTHER=.../hold_cells.SS.txt.cells
    EMAP_IN=build/emap/STAGE.odb EMAP_NETLIST=build/emap/1_synth.v EMAP_OUT=... flow/cell_census.tcl

Timing into and out of the memories rests on their typical-only view, so the
memory figures are estimates.

Memory clock lead
-----------------

The plan clocks every memory at least 45 ps before the register mean at FF,
to cover the memories' 50 ps input hold. At FF the memory inputs have far
more hold slack than that rule assumes, and no memory input carries a hold
cell of its own. The earliest data reach the memory inputs 27.7 to 91.7 ps
after the register mean, so the hold check needs a lead of about 50 ps of
hold plus 8 ps of uncertainty less that arrival. Against the worst memory,
lane 0 session memory 0, the report reads::

    lane 0 session_mem 0     35.1     47.0 |   29.0 wd_in[110]    29.0     0 |  371.6 addr_in[6]  |  409.0  132.9  132.9     0

The lead shows up at SS too, where it is 1.5 to 1.9 times the FF figure.
There it costs setup on the memory inputs and gains it on the read paths.
The session memories' read paths have 390 to 500 ps of room, since stage 7
registers the row beside each memory, so only their inputs pay. The list
memories' read paths run through the all-zero test into stage 10 and need
the lead::

    Startpoint: g_lane[1].u_lane.u_list_read.u_list_mem[3].u_ram
    Endpoint: g_lane[1].u_lane.u_list_read.zero_10[2]$_DFF_P_
     248.5  584.1 v g_lane[1].u_lane.u_list_read.u_list_mem[3].u_ram/rd_out[43] (fakeram_256x128)
             35.4   slack (MET)

The memory's clock to output is the typical 218 ps at every corner, while the
register tree slows by 1.7 times at SS. A lead that is large at SS therefore
lets read data beat the hold of the stage 7 registers. Lane 1 session memory
3, the memory with the largest lead, shows it::

    Startpoint: g_lane[1].u_lane.u_session_lookup.u_session_mem[3].u_ram
    Endpoint: g_lane[1].u_lane.u_session_lookup.g_candidate[3].high_7[26]$_DFF_P_
     196.2  439.0 v g_lane[1].u_lane.u_session_lookup.u_session_mem[3].u_ram/rd_out[99] (fakeram_256x128)
      46.3  485.3 v hold312100/Y (BUFx4_ASAP7_75t_R)
              5.1   slack (MET)

Each memory's window follows from its own slacks, with 10 ps of margin on
every check (twice the repairs' 5 ps). A lead change at FF is taken to move
the SS lead by that memory's ratio of the two leads.

- Floor from input hold at FF: lead less the worst input hold slack, plus
  the margin.
- Floor from read setup at SS: SS lead less the read slack, plus the margin,
  over the ratio. It binds only on the list memories.
- Ceiling from input setup at SS: SS lead plus the input setup slack, less
  the margin, over the ratio.
- Ceiling from read hold at SS: the same with the read paths' hold slack
  taken without their hold cells, since those cells are what an excess lead
  costs.

Slacks are in ps. Cells are the hold cells on the input paths and on the read
paths. Read hold without its hold cells is in parentheses.

================  =======  =======  ==========  ===========  =======  ============  =======  =============
Memory            Lead FF  Lead SS  Hold in FF  Setup in SS  Read SS  Read hold SS  Cells    Window FF
================  =======  =======  ==========  ===========  =======  ============  =======  =============
lane 0 list 0     84.0     146.1    76.3        29.1         188.6    24.8          0 / 0    17.7 to 92.5
lane 0 list 1     68.9     124.6    64.2        70.9         175.6    61.1          0 / 0    14.6 to 97.1
lane 0 list 2     71.1     127.0    71.2        31.7         76.6     57.9          0 / 0    33.8 to 83.3
lane 0 list 3     75.6     131.3    81.3        21.3         44.7     46.7          0 / 0    55.6 to 82.1
lane 0 session 0  35.1     67.4     29.0        133.5        390.2    71.2          0 / 0    16.1 to 67.1
lane 0 session 1  81.9     144.4    68.4        72.8         491.6    26.1          0 / 0    23.5 to 91.0
lane 0 session 2  83.7     146.3    76.2        61.9         486.5    27.4          0 / 0    17.5 to 93.7
lane 0 session 3  82.6     144.9    90.2        38.3         488.1    27.2          0 / 0    2.4 to 92.4
lane 0 session 4  69.3     124.9    61.1        39.5         466.4    27.9          0 / 0    18.2 to 79.2
lane 0 session 5  71.1     126.9    71.1        26.5         486.9    36.0          0 / 0    10.0 to 80.3
lane 0 session 6  44.7     79.1     39.3        31.1         426.8    91.9          0 / 0    15.4 to 56.6
lane 0 session 7  42.6     77.2     52.4        29.0         436.2    75.7          0 / 0    0.1 to 53.0
lane 1 list 0     82.3     139.4    78.2        56.0         217.0    21.7          1 / 0    14.1 to 89.2
lane 1 list 1     79.4     128.8    105.7       34.9         222.8    18.9          1 / 0    -16.3 to 84.9
lane 1 list 2     80.8     129.8    96.7        26.3         60.0     35.8          0 / 0    49.7 to 90.9
lane 1 list 3     76.6     125.5    117.5       24.3         35.4     22.9          0 / 0    61.1 to 84.4
lane 1 session 0  77.3     134.7    49.5        49.0         487.5    30.7          0 / 0    37.8 to 89.2
lane 1 session 1  75.2     132.6    47.6        52.7         491.3    24.8          0 / 0    37.6 to 83.6
lane 1 session 2  52.3     92.4     32.7        83.7         460.2    68.5          0 / 0    29.6 to 85.5
lane 1 session 3  105.2    174.3    104.0       39.3         456.9    5.1 (-36.8)   0 / 159  11.2 to 77.0
lane 1 session 4  81.6     130.5    76.7        51.1         497.2    5.8 (3.8)     0 / 2    14.9 to 77.7
lane 1 session 5  80.3     129.5    80.8        40.5         501.4    6.0 (4.3)     0 / 1    9.6 to 76.8
lane 1 session 6  47.2     71.1     78.9        27.1         454.1    75.3          0 / 0    -21.8 to 58.5
lane 1 session 7  48.1     72.5     85.5        30.9         458.6    71.7          0 / 0    -27.4 to 62.0
================  =======  =======  ==========  ===========  =======  ============  =======  =============

The one input hold cell of lane 1 list memories 0 and 1 is the same cell
(``hold314896``). It serves a scan hop from ``hold_data[82]`` that shares the
net with the memories' ``wd_in[82]``.

Our conclusion is that the current tree meets a derived lead with margin, and
the uniform 45 ps rule does not describe it.

- The lead each memory needs at FF is its window's floor. Input hold asks
  for -30.9 to 37.8 ps, and the read paths of list memories 2 and 3 for 33.8
  to 61.1 ps. Every memory's lead lies above its own floor, by 15.5 ps at the
  least (lane 1 list memory 3). Lane 0 session memory 0 is 19.0 ps above its
  floor.
- A single floor for every memory would be 61.1 ps, set by the read paths of
  lane 1 list memory 3, and it would exceed the ceilings of lane 0 session
  memories 6 and 7 and lane 1 session memory 6 (56.6, 53.0 and 58.5 ps). No
  uniform lead fits all 24 memories, so the check should take each memory's
  window, not one figure.
- Three memories of lane 1 lie above their ceiling. Session memory 3 is 28 ps
  over and needs 159 hold cells on its read paths, and session memories 4 and
  5 need three more. A tap about 28 ps later at FF for session memory 3 keeps
  76 ps of input hold slack and would free its read paths.
- Lane 0 session memory 0 fails the 45 ps rule at 35.1 ps with 29.0 ps of
  input hold slack and no hold cell. Moving it to 45 ps would cost 19 ps of
  input setup at SS and gain nothing.

The tree's tap choice charges a late tap three times its miss and looks only
60 um far, and lane 1 session memory 3 took a tap 47 ps before its aim at SS
(``reports/cts.memory_branch.txt``).

Following this reading, the plan's Hold section, design review row 15 and the
clock check now hold each memory to its own need: every memory input keeps at
least 10 ps of hold slack at FF, and the check reports each memory's lead and
the lead that it needs. On this database the check passes, with the least
slack 29.0 ps at lane 0 session memory 0 (lead 35.1 ps, need 16.1 ps). The
read-path floors of list memories 2 and 3 are left to the setup check at SS,
which sign-off makes.

Hold cells
----------

Each hold cell is judged by the worst hold path through it at FF and at SS,
whichever has less slack (FF for 11,862 cells, SS for 162), and is classed by
that path's endpoint and start. Hold cells on the worst paths into a
memory's inputs or out of its read data are classed by the memory.

================================  ======  =====  =========  ============  =======
Class                             Cells   um2    Cell area  Across gates  Surplus
================================  ======  =====  =========  ============  =======
Ports                             4,948   440.3  2.19%      0             1,061
Scan shift (SI pins)              4,817   374.7  1.86%      4,782         2,498
Functional register to register   2,097   158.7  0.79%      2,097         1,565
Memory read paths                 162     14.0   0.07%      162           7
Memory inputs                     0       0      0          0             0
Crossings and synchronisers       0       0      0          0             0
All                               12,024  987.7  4.91%      7,041         5,131
================================  ======  =====  =========  ============  =======

Of the port cells, 4,945 (440.1 um2) sit on header-in and 3 on AHB inputs.
Of the functional cells, 1,756 sit on the delay line's bank-to-bank paths.
"Across gates" counts cells whose path starts and ends on registers behind
different clock gates. "Surplus" counts cells whose removal
leaves the worst path through them at least 5 ps of hold slack at both
corners, taking the cells of one endpoint as lying in series. It is an
estimate, since removing a cell also changes its wire.

Every scan and functional hold cell but 35 sits on a path between two
clock-gate branches. The tree builder gives each of the 79 branches
(78 gates and the ungated flops) a subtree of its own, and two flops on
different branches share the tree only down to a trunk buffer 100 to 150 ps
above them. The long-life early derate (0.92 against 1.05 late at FF) applies
to that unshared part, while the data path of a scan hop or a delay-line bank
is one clock to QN of about 35 ps and an inverter. The branch means
themselves lie within -9.7 to +15.6 ps of the register mean at FF. One
delay-line bit at FF::

    233.4 ^ g_lane[0].u_lane.u_delay.g_bank[9].vector_q[275]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    298.8 v g_lane[0].u_lane.u_delay.g_bank[10].vector_q[275]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    298.1 ^ g_lane[0].u_lane.u_delay.g_bank[10].vector_q[275]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -23.0  283.1   clock reconvergence pessimism
     11.5   slack (MET)

The scan hops show the cause directly.

==========  ======  ==========  ===========  ==============
Sharing     Hops    Hold cells  Cells a hop  Skew FF (ps)
==========  ======  ==========  ===========  ==============
Same leaf   7,840   0           0.00         -4.7 to 5.8
Same gate   12,777  34          0.00         -12.2 to 16.1
Other gate  7,246   4,831       0.67         -24.2 to 27.4
==========  ======  ==========  ===========  ==============

The chains are stitched by place, in serpentines of 10 um columns, before the
tree exists and without regard to gates, so a quarter of the hops cross
branches. Stitching by branch first and by place within each branch would
leave about 95 crossing hops (79 branches and the chains' ends), and so could
remove about 4,700 cells, 1.8% of cell area. A crude serpentine within each
branch gives 108,000 um of scan wire against today's 91,400 um, so the change
costs about 1% of the design's wire (estimate).

The delay line carries the vector from bank to bank with no logic between,
each bank behind its own gate, so it has the same cause. Lane 0 bank 9 to
bank 10 takes 548 cells and lane 1 bank 2 to bank 3 takes 261, although
bank 3's mean is 5.4 ps earlier than bank 2's. Driving consecutive banks'
gates from one clock net would extend the shared path to the gates. These
paths have 286 ps (lane 0 bank 10) and 375 ps (lane 1 bank 3) of setup room
at SS, so any hold cells that remain cost nothing in timing.

The header-in class has a cause of its own. The input delay of 0 ps counts
from the early arrival at the mean's reference register, and the capture
register's late arrival is taken without any pessimism removed against it::

    236.0 ^ u_cmd_queue.g_entry[2].stored[256]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    271.8 ^ g_lane[0].u_lane.u_delay.g_bank[1].vector_q[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     25.9   slack (MET)

About 36 ps of clock difference plus 8 ps of uncertainty and the flop's hold
leave each of the 1,280 data bits about 4 BUFx2 cells behind its input
buffer. The limit's minimum of 0 ps cannot move. Two things could reduce the
class: removing the surplus (1,061 cells, one a bit on most bits), and
freeing the kit's HB delay cells for hold repair alone. An HB4xp67 gives about
34 ps at FF in 0.102 um2, where three BUFx2 take 0.219 um2. The flow bars
them with the ``*xp*`` pattern.

The surplus comes from the repairs themselves. Right after the FF repair of
``8_3_hold_fast``, on placement parasitics, the worst paths through the hold
cells already kept a median 18.6 ps of slack at FF against the 5 ps margin
(2,987 endpoints missed by -2.9 ps on average and took 8,120 cells), and the
cells placed at SS in ``8_2_cts_repair`` add 11 ps each at FF. On the final
database the median is 23.2 ps at FF and 75.9 ps at SS. An ECO that removes
surplus cells where both corners keep the margin could recover about 2% of
cell area.

Cell growth
-----------

Synthesis gives 73,155 cells. The plan's 82,000 rested on about 50,000
synthesized cells, and the gap starts there: 21,614 inverters sit on a flop's
QN, because the scan flop has only QN and synthesis keeps every register's
polarity. Counts below leave out the 24 memories, the 5,908 tap and edge cells
and the fillers. "After a flop" means that the cell's only input comes from a
flop's QN, directly or through buffers.

===================================  =======  =======  =======  =======  =======  =======  =======
Class                                Synth    6_4      7_1      8_2      8_3      9_4      10_final
===================================  =======  =======  =======  =======  =======  =======  =======
Flops                                28,242   28,242   28,242   28,242   28,242   28,242   28,242
Clock gates                          78       78       78       78       78       78       78
Inverters after a flop (synthesis)   21,614   21,601   21,250   17,508   17,508   17,508   17,508
Other synthesized inverters          2,720    2,733    2,955    5,831    5,831    5,831    5,831
Other synthesized logic              20,500   20,500   19,946   19,328   19,328   19,328   19,328
Tie cells                            1        1        3        3        3        3        3
Scan-enable tree (scan_enable_*)     0        2,184    2,184    1,433    1,433    1,433    1,433
Port buffers, input                  0        0        1,355    1,355    1,355    1,355    1,355
Port buffers, output                 0        0        1,397    725      725      725      725
load_slew buffers                    0        0        23,631   22,207   22,207   22,726   22,726
of which after a flop                0        0        13,062   11,717   11,717   11,905   11,905
rebuffer buffers                     0        0        1,026    7,575    7,575    7,575    7,575
rebuffer inverters                   0        0        1,452    20,832   20,832   20,832   20,832
rebuffer gates                       0        0        3        12       12       12       12
remap gates and inverters            0        0        989      1,484    1,484    1,484    1,484
wire buffers                         0        0        0        1        1        32       32
Clock tree buffers (clkbuf*, clk_*)  0        0        0        2,575    2,575    2,575    2,575
Hold cells                           0        0        0        3,852    11,972   12,023   12,024
Total                                73,155   75,339   104,511  133,041  141,161  141,762  141,763
Cell area (um2)                      11,957   14,270   17,488   19,438   20,076   20,130   20,130
===================================  =======  =======  =======  =======  =======  =======  =======

The clock tree buffers come in at ``8_1_cts`` (107,086 cells). The 2,167
synthesized cells fewer at the end were removed or rebuilt by the repairs.
On the final database the load_slew buffers take 2,262 um2, the rebuffer
cells 1,861 um2, the hold cells 988 um2 and the clock tree 508 um2.

Three causes stand out.

- The scan flops are never sized. ``dont_use`` keeps ``SDF*`` out of every
  repair, because the flops come in by the swap, so all 28,242 keep their
  synthesized drive (26,650 are SDFHx1 in RVT). At SS the SDFHx1 output
  reaches the 80 ps limit at about 4.5 fF, and the repair aims 15% lower. The
  electrical repair therefore puts a buffer behind 10,812 flops, one for
  10,184 of them. Most are delay-line and rewrite registers, whose QN nets
  hold three pins over a median of 6 to 12 um, and the locator masks. SDFHx2 costs
  0.015 um2 more than SDFHx1 where the buffer costs 0.073 um2. Lifting
  ``dont_use`` for the scan flops after the swap would let the repairs size
  them instead.
- Detailed placement undoes the resize step's repair. The resize step adds
  29,000 cells on the global placement and does not legalize them. The
  detailed placer then moves cells by 3.1 um on average and up to 80 um, and
  wire grows by 27%. Timed at SS on placement parasitics, the slew misses go
  from 163 to 10,852 and setup from +32.6 to -650 ps (-705 ps behind the
  tree). ``8_2_cts_repair`` then inserts 9,628 slew buffers and its setup
  repair removes 19,498 buffers and inserts 31,460. The stage adds 25,938
  rebuffer cells that way, 28,419 in all. Legalizing inside the resize step and repairing
  again before detailed placement should avoid most of this.
- Hold cells, 12,024, with the causes of the section above.

The rest follows the design: 2,575 clock buffers, 2,080 port buffers (input
and output), 1,433 scan-enable buffers and 1,484 remapped gates.

Before and after
----------------

=====================================  ===============  ==========================================
Figure                                 This database    Estimate after the fixes named above
=====================================  ===============  ==========================================
Memories under their own lead floor    0 of 24          0 of 24
Memories over their read-hold ceiling  3 (162 cells)    0, with a later tap for lane 1 session 3
Scan hold cells                        4,817            about 100, with chains stitched by branch
Surplus hold cells                     5,131            0, after a removal ECO
Cells, flow-added                      68,608           not estimated
=====================================  ===============  ==========================================

What failed or was not checked
------------------------------

- None of the fixes was tried on this database. The estimates above are read
  off it, and the surplus count takes one endpoint's cells as a chain. Run
  r12 tries the chain order, the scan flops' sizing and the legalized resize
  step.
- The memory windows treat a tap change as a shift of the whole lead, scaled
  from FF to SS by each memory's own ratio. The routed leads at SS are about
  21 ps above the tree stage's estimate, because the register mean moved from
  416.1 ps to 437.0 ps while the memories' arrivals stayed, so every memory
  ends up earlier against the registers than the tree stage aimed.
- Shift mode and the TT corner were not timed. The scan hops' skews were
  taken in the functional mode, where SI hold is still checked.
- The hop census covers the 15 core chains. The fabric chain (364 flops on
  ``clk_ahb``) has no hold cell on its hops and was left out of the skew
  figures.
- The cause of the 20,832 rebuffer inverters was traced to the setup repair
  of ``8_2_cts_repair`` and its starting point, not path by path.
