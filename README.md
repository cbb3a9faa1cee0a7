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

The design is **not signed off**. Release 1.0 (tag `v1.0`, commit 6563b65)
is judged by the whole sign-off r17 (`make signoff`), which gives SIGNOFF OPEN:
26 checks pass, and the mutant score, 25 of 30 against the bar of 26, stays
open. The release run r18 of the sign-off command on the same build gives
SIGNOFF FAIL: its bars allow no open item, so the mutants check fails there,
and the other 27 checks pass. The table gives where each target stands, and
the release section below what is signed off and what is open.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup, every mode, with aging | met | +15.0 ps (sign-off slack, 36 of 36 items); +9.3 ps at SS in the flow's own report | r17 |
| Hold, every mode, with aging | met | +5.6 ps (sign-off slack); +16.3 ps at SS, +5.2 ps at FF in the flow's own report | r17 |
| Header-in, header-out, AHB port budgets | 285, 355, 900 ps | in both SDCs and in both modes' port tables, met within the setup figure | r17 |
| Port registers against the register mean | within 5% of the period (35.7 ps) | 15.2 ps at SS, 16.6 ps at FF, 0 of 2,629 over | r17 |
| Latency | at most 13 cycles | 12 | bench `workload`, r17 |
| Throughput | at least 2,800 Mpps | 2,801 | bench `workload`, r17 |
| SLVT share | at most 25% of cells | 11.1% | r17, own check |
| Hold buffers | under 7% of cell area | 3.39% (8,543 cells) | r17, own check |
| Static IR drop | 2.5% per rail | 0.61% VDD, 0.64% VSS | r17 |
| Memory power against the IR figure | 2.5 mW a memory | at least 3.91 mW, so the IR run is not optimistic | r17, own check |
| Maximum transition | 80 ps data, 60 ps clock | met in both modes at SS, TT and FF | r17 |
| Memory clock lead at FF | each memory input keeps 10 ps of hold slack (plan) | least 30.4 ps of slack; leads 28.4 to 80.7 ps | r17, own check |
| Clock trunk and leaf layers | trunk on M6 and M7, leaves on M2 to M5, beyond pin access | 0 of 1,024 trunk nets and 0 of 1,977 leaf nets off their layers | r17, own check |
| Router DRC, deck DRC, LVS | none, none, pass | 0 router markers; deck clean on 157 windows; LVS pass | r17 |
| Equivalence, routed netlist to RTL | proved | proved | r17 |
| Mutants | 26 of 30, 14 of 20 | **25 of 30** (pending), 17 of 20 | r17 |
| Coverage | 90% lines and branches | 100%, 100% | r17 |
| Power | | 173.3 mW | r17 |
| Synthesized cells | | 73,155 | r17 |
| Outline | height 1.5 x width, 66% start | 220.158 x 330.210 um, 65.9% start; die = core | frozen at 51e5d5e |

Figures come from run r17, the whole sign-off (`make signoff`) on a clean
clone of commit e539bf9. The release commit 6563b65 adds to it only the
placed-design check's rule for the new M8 supply pins (rerun on r17's build,
passing) and r17's figures record. Run r21, the same sign-off on a clean clone
of b49fa35, which streams the GDS on the kit's layers alone, gave the same
verdict and figures, with the same final database and netlist; 27 checks
passed there, one more than in r17, since the record check now compares the
run with r17's figures (each within 2%).
Every open item stands in [signoff/pending](signoff/pending), and
[runs/](runs/) holds each run's record.

Release 1.0
-----------

Tag `v1.0` names commit 6563b65. On it:

- `make signoff` (run r17, on a clean clone of e539bf9, the same design and
  flow): SIGNOFF OPEN. Signed off by the command: size, structure,
  placement, design, bench, grid, crossings, coverage, equivalence, macros,
  LVS, parasitics, electrical, slack, corners, power, rtl, gatesim, IR,
  routing, DRC, exceptions, constrained, clocks, SDC and goals (26 checks).
  Open: mutants, 25 of 30 caught against 26 (17 of 20 in control logic
  against 14 passes); the pending row gives the five survivors and why no
  bench reaches them. Not applicable: lock (``signoff lock`` on the commit
  passes), frozen, antenna, rebuilt, levels, faults and record.
- `signoff run signoff/emap.toml --release` on r17's build (run r18):
  SIGNOFF FAIL. The same 26 checks pass, and record as well (every figure
  within its bound of r17's record). Mutants fails, since the release bars
  allow no pending row. Not applicable: lock, frozen, antenna, rebuilt,
  levels and faults.
- The project's own checks pass on r17's database (utilization, SLVT share,
  hold cells, memory clock lead, memory power, scan chains, clock layers), as
  do the model, reset and equivalence checks. The placed-design check failed
  in r17 on the new M8 supply pins and passes with the release commit's rule.
- `make handoff` (run r19) built every view from r17's final database and
  read each back: GDS, the routed database and its DEF, the LEF abstract
  (pins on the edges, supply pins on M8 and M9, obstructions on M1 to M9),
  the routed netlist, the SPEF, Liberty at SS, TT and FF, the SDC of each
  mode at each corner, the long-life overlay, the clock-wire report with its
  verdict, the scan chains, the model comparison and the pin table, all
  passing their read-back. [doc/integration.rst](doc/integration.rst) takes
  its figures from r19.

After the release, b49fa35 leaves the placement blockages out of the GDS
(release 1.0's GDS carried them on layer 31/0, up to 8 um above the die), and
the hand-off's GDS read-back fails on any layer outside the kit. Runs r21
(`make signoff`, SIGNOFF OPEN on the mutants alone) and r22 (`make handoff`,
every view read back, all but the GDS byte for byte r19's) cover it.

The design is not signed off, because the mutants check is open: three of the
five surviving mutants change counter values that no bench run reaches (after
2^24 or more events), and the simulator that the check uses cannot preset the
counters. What stays open beyond that check is listed in the runs' records:
equivalence with scan_en at 0 only, 8 compare points on random cycles, and
the deck on 157 of 782 windows.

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

It runs the sign-off command on the lock, the design and the bench (with
mutants), the flow at full size through detailed routing with its checks,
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
`make ci` stops at once with under 8 GB free on its disk.
