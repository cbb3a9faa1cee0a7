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
passing, and the project's own checks pass. The release run r26 of the
sign-off command on the same build gives SIGNOFF FAIL on the mutants check
alone. Its bars count the main bench alone, which catches 25 of 30 mutants
against the bar of 26, and leave out the counting bench that catches the
26th. The table gives where each target stands, and the release sections
below what each run judged.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup, every mode, with aging | met | +15.0 ps (sign-off slack, 36 of 36 items); +9.3 ps at SS in the flow's own report | r25 |
| Hold, every mode, with aging | met | +5.6 ps (sign-off slack); +16.3 ps at SS, +5.2 ps at FF in the flow's own report | r25 |
| Header-in, header-out, AHB port budgets | 285, 355, 900 ps | in both SDCs and in both modes' port tables, met within the setup figure | r25 |
| Port registers against the register mean | within 5% of the period (35.7 ps) | 15.2 ps at SS, 16.6 ps at FF, 0 of 2,629 over | r25 |
| Latency | at most 13 cycles | 12 | bench `workload`, r25 |
| Throughput | at least 2,800 Mpps | 2,801 | bench `workload`, r25 |
| SLVT share | at most 25% of cells | 11.1% | r25, own check |
| Hold buffers | under 7% of cell area | 3.39% (8,543 cells) | r25, own check |
| Static IR drop | 2.5% per rail | 0.61% VDD, 0.64% VSS | r25 |
| Memory power against the IR figure | 2.5 mW a memory | at least 3.91 mW, so the IR run is not optimistic | r25, own check |
| Maximum transition | 80 ps data, 60 ps clock | met in both modes at SS, TT and FF | r25 |
| Memory clock lead at FF | each memory input keeps 10 ps of hold slack (plan) | least 30.4 ps of slack; leads 28.4 to 80.7 ps | r25, own check |
| Clock trunk and leaf layers | trunk on M6 and M7, leaves on M2 to M5, beyond pin access | 0 of 1,024 trunk nets and 0 of 1,977 leaf nets off their layers | r25, own check |
| Router DRC, deck DRC, LVS | none, none, pass | 0 router markers; deck clean on two draws of 157 windows; LVS pass | r25, r27 |
| Equivalence, routed netlist to RTL | proved | proved | r25 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 (25 by the main bench alone), 17 of 20 | r25 |
| Coverage | 90% lines and branches | 100%, 100% | r25 |
| Power | | 173.3 mW | r25 |
| Synthesized cells | | 73,155 | r25 |
| Outline | height 1.5 x width, 66% start | 220.158 x 330.210 um, 65.9% start; die = core | frozen at 51e5d5e |

Figures come from run r25, the whole sign-off (`make signoff`) on a clean
clone of commit 5f773f0. They equal those of r17 (release 1.0) and r21, and
the final database, netlist and SPEF are byte for byte theirs.
Every open item would stand in [signoff/pending](signoff/pending), which is
empty, and [runs/](runs/) holds each run's record. Each release is named here
by its commit, because a clone carries no tags.

Release 1.1
-----------

Commit 5f773f0 (tag `v1.1` where tags are kept). It adds to 1.0 a counting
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
and the equivalence proof of the last netlist. `make signoff` rebuilds every
stage from a clean checkout to GDS and runs the whole sign-off and the
project's own checks. `make own-checks` runs those checks alone on the final
database, and `make own-selftest` runs each of them once on a copy of its
input that is broken on purpose, which it must fail. The scripts that break
those copies are test cases in `tests/cases/own/`. `make handoff` builds
the hand-off views into `build/emap/handoff` from the final database and GDS,
reads each of them back, and sets the timing models against the block's own
timing. [doc/integration.rst](doc/integration.rst) lists the views.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator,
ImageMagick (for the README's picture) and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` may be a link to a folder elsewhere. The
build takes about 5 GB for CI and 11 GB for `make signoff` and `make handoff`;
`make ci` stops at once with under 8 GB free on its disk. On a clean clone
of 5f773f0 with an empty HOME, `make ci` took 1,483 s (25 minutes) beside a
whole sign-off run, 709 s of it in the sign-off command's checks, and on a
clean clone of the records commit f421e82, alone, 1,287 s (643 s).
