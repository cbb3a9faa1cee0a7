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

Release 1.2, commit 0fb7ac3, is **not signed off**. `make signoff` on a
clean clone of it (run r33) gives SIGNOFF OPEN: 26 checks pass, and the
goals check is open on the release's two recovery targets alone, power at
most 165 mW (172.91 mW) and cell area at most 18,700 um2 (20,181 um2), both
listed in [signoff/pending](signoff/pending). Every target of the
specification is met, the project's own checks pass, and every shape of the
GDS and the LEF lies inside the die. The release run on the same build (run
r34) gives SIGNOFF FAIL on the two goals, which a release does not hold
open, and on the mutants, whose bar counts the main bench alone. The table
gives where each target stands in 1.2, and the release sections below what
each run judged.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup, every mode, with aging | met | +38.8 ps (sign-off slack, 36 of 36 items); +22.8 ps at SS in the flow's own report | r33 |
| Hold, every mode, with aging | met | +2.7 ps at FF, +13.4 ps at SS (sign-off slack) | r33 |
| Header-in, header-out, AHB port budgets | 285, 355, 900 ps | in both SDCs and in both modes' port tables, met within the setup figure | r33 |
| Port registers against the register mean | within 5% of the period (35.7 ps) | 15.8 ps at SS, 11.0 ps at FF, 0 of 2,629 over | r33 |
| Latency | at most 13 cycles | 12 | bench `workload`, r33 |
| Throughput | at least 2,800 Mpps | 2,801 | bench `workload`, r33 |
| SLVT share | at most 25% of cells | 14.5% | r33, own check |
| Hold buffers | under 7% of cell area | 3.26% (8,831 cells) | r33, own check |
| Static IR drop | 2.5% per rail | 0.64% VDD, 0.62% VSS | r33 |
| Memory power against the IR figure | 2.5 mW a memory | at least 3.91 mW, so the IR run is not optimistic | r33, own check |
| Maximum transition | 80 ps data, 60 ps clock | met in both modes at SS, TT and FF | r33 |
| Memory clock lead at FF | each memory input keeps 10 ps of hold slack (plan) | least 44.7 ps of slack; leads 51.4 to 84.6 ps | r33, own check |
| Clock trunk and leaf layers | trunk on M6 and M7, leaves on M2 to M5, beyond pin access | 0 of 762 trunk nets and 0 of 1,935 leaf nets off their layers | r33, own check |
| Router DRC, deck DRC, LVS | none, none, pass | 0 router markers; deck clean on 157 windows; LVS pass | r33 |
| Equivalence, routed netlist to RTL | proved | proved | r33 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 (25 by the main bench alone), 17 of 20 | r33 |
| Coverage | 90% lines and branches | 100%, 100% | r33 |
| Power (release 1.2 target) | at most 165 mW | 172.91 mW (1.1: 173.35), open | r33 |
| Cell area (release 1.2 target) | at most 18,700 um2 | 20,181 um2 (1.1: 20,240), open | r33 |
| Synthesized cells | | 73,155 | r33 |
| Outline | height 1.5 x width, 66% start | die 220.158 x 330.210 um; core 220.158 x 329.670 um, set in 0.27 um at north and south; 66.0% start | frozen at 51e5d5e, core from 1.2 |

Figures come from run r33, the whole sign-off (`make signoff`) on a clean
clone of commit 0fb7ac3. Open items stand in
[signoff/pending](signoff/pending), and [runs/](runs/) holds each run's
record. Each release is named here by its commit, because a clone carries
no tags.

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
the early sign-off check on the placed design, the floorplan and scan check,
and the equivalence proof of the last netlist. The sign-off command's checks of
the RTL and the benches need no layout, so they run on 6 cores beside the
layout steps, which run in order on 8. `make signoff` rebuilds every
stage from a clean checkout to GDS and runs the whole sign-off and the
project's own checks. `make own-checks` runs those checks alone on the final
database, and `make own-selftest` runs each of them once on a copy of its
input that is broken on purpose, which it must fail. The scripts that break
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
of 0fb7ac3 (release 1.2) with an empty HOME, `make ci` took 2,143 s
(36 minutes) beside the whole sign-off run r33, 829 s of it in the sign-off
command's checks, and 1,958 s alone on 3378ed5, which adds only records,
against its limit of 180 minutes; for release 1.1 it took
1,483 s beside r25 and 1,287 s alone.
