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

The design is **not signed off**. The whole sign-off run r14 gives SIGNOFF
FAIL: the port-register skew misses by 0.6 ps on 8 of 2,629 registers, the
mutant score is 25 of 30 against 26, and the only other failure is a pending
row that nothing failed under, since removed. The table gives where each
target stands.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup, every mode, with aging | met | +15.0 ps (sign-off slack, 36 of 36 items); +9.3 ps at SS in the flow's own report | r14 |
| Hold, every mode, with aging | met | +5.4 ps (sign-off slack); +16.3 ps at SS, +5.2 ps at FF in the flow's own report | r14 |
| Header-in, header-out, AHB port budgets | 285, 355, 900 ps | in both SDCs and in both modes' port tables, met within the setup figure | r14 |
| Port registers against the register mean | within 5% of the period (35.7 ps) | **36.3 ps**, 8 of 2,629 over (pending) | r14 |
| Latency | at most 13 cycles | 12 | bench `workload`, r14 |
| Throughput | at least 2,800 Mpps | 2,801 | bench `workload`, r14 |
| SLVT share | at most 25% of cells | 11.1% | r14, own check |
| Hold buffers | under 7% of cell area | 3.39% (8,543 cells) | r14, own check |
| Static IR drop | 2.5% per rail | 0.61% VDD, 0.64% VSS | r14 |
| Memory power against the IR figure | 2.5 mW a memory | at least 3.91 mW, so the IR run is not optimistic | r14, own check |
| Maximum transition | 80 ps data, 60 ps clock | met in both modes at SS, TT and FF | r14 |
| Memory clock lead at FF | each memory input keeps 10 ps of hold slack (plan) | least 30.2 ps of slack; leads 28.6 to 80.9 ps | r14, own check |
| Clock trunk and leaf layers | trunk on M6 and M7, leaves on M2 to M5, beyond pin access | 0 of 1,024 trunk nets and 0 of 1,977 leaf nets off their layers | r14, own check |
| Router DRC, deck DRC, LVS | none, none, pass | 0 router markers; deck clean on two draws of 157 windows; LVS pass | r14, r15 |
| Equivalence, routed netlist to RTL | proved | proved | r14 |
| Mutants | 26 of 30, 14 of 20 | **25 of 30** (pending), 17 of 20 | r14 |
| Coverage | 90% lines and branches | 100%, 100% | r14 |
| Power | | 173.3 mW | r14 |
| Synthesized cells | | 73,155 | r14 |
| Outline | height 1.5 x width, 66% start | 220.158 x 330.210 um, 65.9% start; die = core | frozen at 51e5d5e |

Figures come from run r14, the whole sign-off (`make signoff`) on a clean
clone of commit 72ddede, and r15, the deck on a second draw of its windows on
the same GDS. Commits after 72ddede change only records, documents and the
pending list. Every open item stands in [signoff/pending](signoff/pending),
and [runs/](runs/) holds each run's record. No release has been made: the
release run of the sign-off command has not been run on any build, and no
release tag exists.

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
OpenROAD-flow-scripts. `build/` may be a link to a folder elsewhere.
