emap
====

`emap` is the SRv6 End.MAP and decapsulation engine of one 1.6 Tb/s mobile
uplink slice, on ASAP7 at 1.40 GHz. Two header lanes each take a 640-bit
header vector per cycle, look up the session behind the active SID in a
4,096-entry table, and rewrite the header from the session's SID list or tell
the payload neighbor to strip the outer headers. Tables are loaded over
AHB-Lite. The block is flat, with 24 single-port memories.

![Layout](runs/layout.png)

The design is **not signed off**. The table below gives where it stands.

TARGETS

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
project's own checks. `make handoff` builds the hand-off views.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts. `build/` may be a link to a
folder elsewhere.
