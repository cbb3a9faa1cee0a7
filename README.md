emap
====

`emap` is the SRv6 End.MAP and decapsulation engine of one 1.6 Tb/s mobile
uplink slice, on ASAP7 at 1.40 GHz. Two header lanes each take a 640-bit
header vector per cycle, look up the session behind the active SID in a
4,096-entry table, and rewrite the header from the session's SID list or tell
the payload neighbor to strip the outer headers. Tables are loaded over
AHB-Lite. The block is flat, with 24 single-port memories.

![Layout](runs/layout.png)

The design is **not signed off**: the whole sign-off run has not given SIGNOFF PASS. The table below gives where it stands.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup, every mode, with aging | met | +14.0 ps at SS | r08, flow check on extracted routes |
| Hold, every mode, with aging | met | +5.1 ps at SS, +5.2 ps at FF | r08, flow check on extracted routes |
| Header-in, header-out, AHB port budgets | 285, 355, 900 ps | in both SDCs, met within the setup figure | r07 |
| Latency | at most 13 cycles | 12 | bench `workload`, r07 CI |
| Throughput | at least 2,800 Mpps | 2,801 | bench `workload`, r07 CI |
| SLVT share | at most 25% of cells | 8.6% | r07, own check |
| Hold buffers | under 7% of cell area | 4.91% | r07, own check |
| Static IR drop | 2.5% per rail | 0.59% VDD, 0.66% VSS with the 8 um M9 straps; own estimate 0.91% and 1.31% with the 2 um straps | r06 whole sign-off; r08 estimate |
| Memory power against the IR figure | 2.5 mW a memory | 3.91 to 3.97 mW, so the IR run is not optimistic | r06, own check |
| Maximum transition | 80 ps data, 60 ps clock | **441 pins over at SS** (pending) | r07, own count |
| Memory clock lead at FF | at least 45 ps (plan) | **34.4 ps** (pending) | r07, own check |
| Clock trunk layers | M6 and M7 only beyond pin access | 0 trunk nets below M6 beyond pin access (25,939 um on M6 and M7, 305 um below at pins) | r07, clock wire report |
| Router DRC, deck DRC, LVS | none, none, pass | 0 router markers; deck: 23 M9 width markers, fixed in r08 but not rechecked; LVS pass | r07; r06, r08; r06 |
| Equivalence, routed netlist to RTL | proved | proved in 16 s | r07 CI |
| Mutants | 26 of 30, 14 of 20 | **24 of 30** (pending), 17 of 20 | r07 CI |
| Coverage | 90% lines and branches | 100%, 100% | r07 CI |
| Placed cells | about 82,000 (estimate) | 141,770 | r07 |
| Outline | height 1.5 x width, 66% start | 220.158 x 330.210 um, 65.9% start | frozen at 51e5d5e |

Figures come from commit 3e97460 (run r07) unless the source names r06, the
whole sign-off run on the design of commit f8b2535, or r08, the narrower M9
straps of commit 43c16ad. The CI run of r08 passed with setup at SS +14.0 ps
and hold +5.1 ps at SS and +5.2 ps at FF, 0 router markers. No whole sign-off run has
passed, and every open item stands in [signoff/pending](signoff/pending).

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
input that is broken on purpose, which it must fail. `make handoff` builds
the hand-off views.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts. `build/` may be a link to a
folder elsewhere.
