emap
====

`emap` is the SRv6 End.MAP and decapsulation engine of one 1.6 Tb/s mobile
uplink slice, on ASAP7 at 1.40 GHz. Two header lanes each take a 640-bit
header vector per cycle, look up the session behind the active SID in a
4,096-entry table, and rewrite the header from the session's SID list or tell
the payload neighbor to strip the outer headers. Tables are loaded over
AHB-Lite. The block is flat, with 24 single-port memories.

![Layout](runs/layout.png)

The placed cells are drawn without their signal wires. The session memories
of rows N and S are teal and the list memories of row M purple. The
registers of lane 0 (green) fill the band between rows N and M, and those of
lane 1 (yellow) the band between rows M and S. Other cells are grey, and the
pink lines are the M7 power straps.

The design is **signed off** at commit 5f773f0, release 1.1, by run r25:
`make signoff` on a clean clone gives SIGNOFF PASS, with all 27 checks
passing, and the project's own checks pass.

Release 1.3, commit 411118e, is **not signed off**. `make signoff` on a
clean clone of e328a66 (run r38), whose layout scripts 411118e keeps
unchanged, gives SIGNOFF OPEN: 26 checks pass, and the goals check is open
on the cell area target alone, 19,303 um2 against at most 18,700. Its
layout breaks the specification's 60 ps clock transition at one pin at SS,
clkbuf_2_0__f__031386_/A of a gated trunk in lane 0, at 61.0 ps on the
sign-off command's SS parasitics and 62.4 ps in the own clock transition
check (run r43, on 275541a, whose layout is 1.3's). The sign-off command
does not show it: its transition check judges the data limit, and its
clock check the registers' clock pins alone. Releases 1.1 and 1.2 were not
judged against the clock limit at the tree's own pins.

Commit 4c8cc34 splits a clock net that stays over the limit behind the
strongest driver of its kind, and a18627e adds the own check
`clock-slew-check`, which judges every clock pin in both modes at SS, TT
and FF. `make signoff` on a clean clone of 80cb890, which holds both (run
r43), gives SIGNOFF OPEN: 26 checks pass, and the goals check is open on
the cell area target alone, 19,309 um2 against at most 18,700, listed in
[signoff/pending](signoff/pending) after the four causes of run r37. The
power target is met by an estimate of 162.33 mW against at most 165. Every
target of the specification is met, those that rest on the memories' view
by estimates, and the project's own checks pass, the clock transition
check at 53.5 ps at SS. The table gives where each target stands at
80cb890.

The memories' Liberty view has one operating condition, typical at 0.7 V and
25 C, and the flow and sign-off read it at SS and FF alike, so the memories'
timing and power are their typical view at every corner. The figures below
that rest on that view (slack, port budgets, transition, the memories' hold
and power, power and drop) are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup, every mode, with aging | met | estimate +24.2 ps (sign-off slack, 36 of 36 items); +10.5 ps at SS in the flow's own report | r43 |
| Hold, every mode, with aging | met | estimates +1.0 ps at FF, +5.8 ps at SS (sign-off slack) | r43 |
| Header-in, header-out, AHB port budgets | 285, 355, 900 ps | in both SDCs and in both modes' port tables, met within the setup figure (estimate) | r43 |
| Port registers against the register mean | within 5% of the period (35.7 ps) | 29.7 ps at SS, 22.3 ps at FF, 0 of 2,629 over | r43 |
| Latency | at most 13 cycles | 12 | bench `workload`, r43 |
| Throughput | at least 2,800 Mpps | 2,801 | bench `workload`, r43 |
| SLVT share | at most 25% of cells | 11.5% | r43, own check |
| Hold buffers | under 7% of cell area | 2.77% (6,944 cells) | r43, own check |
| Static IR drop | 2.5% per rail | estimates 0.61% VDD, 0.61% VSS | r43 |
| Memory power against the IR figure | 2.5 mW a memory | estimate at least 3.91 mW, so the IR run is not optimistic | r43, own check |
| Maximum transition | 80 ps data, 60 ps clock | met in both modes at SS, TT and FF: data worst 76.2 ps at SS (sign-off); clock worst 53.5 ps at SS (own check), 55.1 ps on sign-off's SS parasitics; estimates at the memories' pins | r43, own check |
| Memory clock lead at FF | each memory input keeps 10 ps of hold slack (plan) | estimate least 43.8 ps of slack; leads 33.2 to 83.8 ps | r43, own check |
| Clock trunk and leaf layers | trunk on M6 and M7, leaves on M2 to M5, beyond pin access | 0 of 966 trunk nets and 0 of 2,176 leaf nets off their layers | r43, own check |
| Router DRC, deck DRC, LVS | none, none, pass | 0 router markers; deck clean on 157 windows; LVS pass; the deck's second draw (r41) was of 1.3's layout | r43 |
| Equivalence, routed netlist to RTL | proved | proved | r43 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 (25 by the main bench alone), 17 of 20 | r43 |
| Coverage | 90% lines and branches | 100%, 100% | r43 |
| Power (recovery target) | at most 165 mW | estimate 162.33 mW (1.3: 162.30, 1.2: 172.91, 1.1: 173.35), met | r43 |
| Cell area (recovery target) | at most 18,700 um2 | 19,309 um2 (1.3: 19,303, 1.2: 20,181, 1.1: 20,240), open | r43 |
| Synthesized cells | | 55,437 | r43 |
| Outline | height 1.5 x width, 66% start | die 220.158 x 330.210 um, frozen at 51e5d5e; core set in 0.27 um at north and south; 64.6% start with 1.3's smaller netlist | frozen at 51e5d5e, core from 1.2 |

Figures come from run r43, the whole sign-off (`make signoff`) on a clean
clone of commit 80cb890, with the project's own checks. Open items stand in
[signoff/pending](signoff/pending), and [runs/](runs/) holds each run's
record. Each release is named here by its commit, because a clone carries
no tags.

Release 1.3
-----------

Commit 411118e, not signed off: the goals check is open on the cell area
target. It lays out the four causes that release 1.2 left (run r37), and
keeps every specification target, the flow's margins and the derates.

- The delay banks of even stage store the complement of what they carry, so
  each bank's D takes the inverted output of the bank before it and
  synthesis drops 12,177 inverters; the ports behave as before, and the
  locked testbench, model, coverage, mutants, equivalence, rtl, scan and
  reset-X checks pass unchanged.
- Synthesis gates the clock of every register enable of 5 to 24 bits (354
  gates, mostly the locator table and the counters), which takes the scan
  flops from 36.1 to 27.6 mW. The scan swap joins each new gate's test
  enable to `scan_en`.
- Placement and the repairs price power by the ports of the bench's
  workload run, which `make` dumps at build time and never commits.
- The header-out pins of each lane may spread over 80 um of the east edge,
  past the band into the east strip; at the band's height every netlist
  change left the east edge beyond what detailed routing could finish.
  Detailed routing fell from 323 to 72 s.
- The transition ECO runs six rounds and puts a split over a memory into the
  channel beside it; the hold ECO finds setup room for endpoints near its
  margin and gives one cell to each SS hold endpoint under it.
- Not used, with the reason in r37: the memories' lead as their clock
  latency before the tree (the placement's repair gave up), and the
  router's power recovery (it took each of its repairs back).
- `signoff/emap.power.toml` was generated again from the inset floorplan and
  came out byte for byte as committed.
- The sign-off's setup slack reads about 16 ps above the flow's because the
  router's extractor reads 9% more wire capacitance; the flow keeps its
  margins on its own reading. At FF the bank hops read hold about 4 ps lower
  at sign-off than in the flow, so FF hold is +1.0 ps at sign-off; no
  chip-level flat timing was run.
- `make signoff` (run r38, clean clone of e328a66): SIGNOFF OPEN, 26 passed,
  open: goals (cell area). Its own utilization and placed-design checks
  failed there on the smaller netlist's 64.6% start and on a scan-enable
  path deeper than their trace; 411118e adjusts both checks, and they pass
  on r38's build, with the self-test's broken inputs still failing.
- `signoff run signoff/emap.toml --release` on r38's build (run r39):
  **SIGNOFF FAIL**. Goals fails on the cell area target, which a release
  does not hold open, and mutants at 25 of 30 by the main bench alone, as in
  r26 and r34; the other 26 checks pass, record included.
- `make handoff` (run r40) built every view of r38's build and read each
  back; the integration notes take their tables from it. The deck's second
  draw (`--only drc --seed 2`, run r41) passes.

Release 1.2
-----------

Commit 0fb7ac3 (tag `v1.2` where tags are kept), not signed off: the goals
check is open on the two recovery targets. Its layout is that of the first
candidate, 9dd068b (run r29), database for database. It recovers little
power and area, sets the core inside the die, and changes no RTL or
constraint.

- Power and area (run r28). Trials of each class's cause, judged at
  placement and global route: the scan flops sized by the repairs in place
  of a buffer behind a weak flop (SDFHx2 and SDFHx3, not SDFHx4); the kit's
  hold buffers for the hold repair at FF; register polarity turned in
  layout to take the inverter behind each QN-only flop away; the placer's
  spreading of the resize step's cells; and the router's setting that
  spends slack on area. The first two are kept. Turning the polarity took
  13,828 inverters away, but the sign-off's equiv and rtl checks compare
  registers from matching start states and fail on every turned register,
  so it is not used; the spreading broke timing behind the tree, and the
  router's setting overflowed global routing. The release saves 0.44 mW and
  59 um2 against 1.1, and both targets stay open with their causes.
- The core is set in from the die by one row at north and south, so the
  rails, the straps' ends and the first and last rows' cell layers, which
  reached 23 nm beyond the die in 1.1, now end inside it. The hand-off
  read-back fails on any shape of the GDS or the LEF beyond the die: it
  fails on 1.1's views and passes on 1.2's.
- The transition ECO takes pins within 5% of the data limit, since sign-off's
  extraction reads a little slower than the flow's, and runs once more
  behind the hold ECO, whose routes at FF can come out over the limit at SS.
- The routed stages' repeated steps (set-up, extraction read back, the
  overlay's limits, the parse of pins over their limits, a routed cell's
  resize and the incremental route) are procedures of `flow/common.tcl`.
  The flow with them and the flow before them, run side by side from empty
  build folders, gave the same databases and reports byte for byte.
- `make signoff` (run r33, on a clean clone of 0fb7ac3): SIGNOFF OPEN, 26
  passed, open: goals (the two recovery targets alone). Every figure equals
  r29's, on 9dd068b. The project's own checks and the equivalence proof
  pass.
- `signoff run signoff/emap.toml --release` on r33's build (run r34):
  **SIGNOFF FAIL**. Goals fails on the two recovery targets, and mutants at
  25 of 30 by the main bench alone, as in r26; the other 26 checks pass,
  record included. An earlier release run, on r29's build (r30), was cut
  off by the end of its session.
- The deck's second draw of windows (`--only drc --seed 2`) passes on r29's
  GDS (run r31) and on r33's (run r36), as the first did in r29 and r33.
- `make handoff` (run r35) built every view of r33's build and read each
  back; the integration notes take their tables from it.

Release 1.1
-----------

Commit 5f773f0 (tag `v1.1` where tags are kept), signed off by run r25. It
stays buildable from its commit, whose flow gives its own layout. It adds to 1.0 a counting
bench and longer time-outs, and changes no RTL, layout script or constraint.

- The counting bench, `tb/emap_count_tb.sv`, drives the ports alone. Both
  lanes take hit counter 13, or miss counter 2, past 2^24 in about 8.4
  million cycles, with counter reads across each carry (run r24). The
  sign-off command counts it, as an extra bench, for its coverage and
  mutants checks only, and its release bars leave it out, so
  `signoff run --release` judges the main bench alone. It catches the
  mutant that reads the carry into part 2 of hit counter 13 as 0, which
  lifts the mutant score to 26 of 30. Each of its two runs takes about 60 s
  in the mutants check's build.
- `patience = 3` gives every time-out of the sign-off command three times
  its default. The constraint audit of each mode is one single-threaded run
  of 44 to 54 minutes here (r23, r21, r25), and a clean-checkout run on
  another machine was stopped at the default 60 minutes well before its end.
- `make signoff` (run r25): SIGNOFF PASS, 27 checks passed: size,
  structure, placement, design, bench, grid, crossings, coverage,
  equivalence, macros, LVS, parasitics, electrical, slack, corners, power,
  rtl, gatesim, IR, routing, DRC, mutants, exceptions, constrained, clocks,
  SDC and goals. Not applicable: lock (`signoff lock` on the commit passes),
  frozen, antenna, rebuilt, levels, faults and record (written by
  `--record`, unchanged). The project's own checks, the model, reset,
  placed-design and scan checks and the equivalence proof pass.
- `signoff run signoff/emap.toml --release` on r25's build (run r26):
  **SIGNOFF FAIL**. Mutants fails at 25 of 30 by the main bench alone; the
  other 27 checks pass, record included.
- The deck's second draw of windows (`--only drc --seed 2`, run r27) passes,
  as the first did in r25.
- The layout was rebuilt from a clean clone, and every stage's output is
  byte for byte r21's; the GDS differs only in its creation dates. The
  hand-off views of r22 stand for this release.

Four mutants of the draw over all modules survive both benches. One reads
bit 36 of miss counter 14 as 0, which shows only after 2^37 misses. One
leaves the part-2 carry of miss counter 2 set for one cycle when a core
reset meets the count passing 2^24, which changes only the number of wait
states of an ERROR answer, and the specification leaves that free. Two
change no port (a reserved session bit of lane 1, and the reset value of
the locator table's late-enable flag), and the prover leaves both undecided.
What else stays unchecked: equivalence with scan_en at 0 only, 8 compare
points on random cycles, and the deck on 157 of 782 windows in each draw.

Release 1.0
-----------

Commit 6563b65 (tag `v1.0`). `make signoff` (run r17, on a clean clone of
e539bf9, the same design and flow) gave SIGNOFF OPEN, with 26 checks passing
and mutants open at 25 of 30; the release run r18 gave SIGNOFF FAIL on the
mutants alone; `make handoff` (run r19) built every view and read each back.
Release 1.0 is not signed off. After it, b49fa35 left the placement
blockages out of the GDS (1.0's GDS carried them on layer 31/0, up to 8 um
above the die), and the hand-off's GDS read-back fails on any layer outside
the kit; runs r21 (`make signoff`, SIGNOFF OPEN on the mutants alone) and
r22 (`make handoff`, every view read back) cover it.

Documents
---------

- [doc/interface.rst](doc/interface.rst): ports, registers, outcomes and the
  ordering of table writes, the reference for verification.
- [doc/plan.rst](doc/plan.rst): structure, clocks, floorplan and budgets.
- [doc/integration.rst](doc/integration.rst): what the chip provides around
  the block.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  what covers each.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

Building
--------

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design, the bench, coverage
and mutants (with the counting bench), the flow at full size through detailed routing with its checks,
which time the routed design at both corners in the functional mode and in
scan shift and fail on negative slack unless a row of
[signoff/pending](signoff/pending) names that check, mode and corner (such as
`emap:slack:hold/shift/FF`), the early sign-off check on the placed design, the floorplan and scan check,
and the equivalence proof of the last netlist. The sign-off command's checks of
the RTL and the benches need no layout, so they run on 6 cores beside the
layout steps, which run in order on 8. `make signoff` rebuilds every
stage from a clean checkout to GDS and runs the whole sign-off and the
project's own checks. `make own-checks` runs those checks alone on the final
database, and `make own-selftest` runs each of them once on a copy of its
input that is broken on purpose, which it must fail. The sign-off command
judges transitions against its data limit of 80 ps alone, and passes a clock
pin over the specification's 60 ps, so the own check `clock-slew-check`
stands in for the clock limit: every pin of the clock network, in both modes
at SS, TT and FF, on the router's own extraction. The scripts that break
those copies are test cases in `tests/cases/own/`. `make handoff` builds
the hand-off views into `build/emap/handoff` from the final database and GDS,
reads each of them back, and sets the timing models against the block's own
timing. [doc/integration.rst](doc/integration.rst) lists the views.
`make workload-vcd` writes `build/emap/power/workload.vcd`, the design's
ports (clocks included) over 2,048 core cycles of the workload test's
measuring window, for the layout's power estimates. The design's scope in
the file is `emap_tb/dut`. The file is rebuilt when the RTL, the bench or
the dump module in `tests/power/` change, and is never committed.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator,
ImageMagick (for the README's picture) and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` may be a link to a folder elsewhere. The
build takes about 5 GB for CI and 11 GB for `make signoff` and `make handoff`;
`make ci` stops at once with under 8 GB free on its disk. On a clean clone
of 3768e8a with an empty HOME, alone on the machine, `make ci` took 968 s
(16 minutes); the flow check's two runs in scan shift add 14 s of it to the
layout lane. On a clean clone of 411118e (release 1.3), `make ci` took
1,249 s beside the whole sign-off run r38, against 1,958 s alone for
release 1.2 and 1,287 s for release 1.1. The layout steps grew in 1.2
(about 380 s inferred for 1.1's flow against 967 s measured for 1.2's), where
the crowded east edge slowed detailed routing and its repairs; release 1.3's
layout lane took 1,247 s, with detailed routing at 72 s, and the sign-off
command's RTL checks (1,094 s) now run beside it.
