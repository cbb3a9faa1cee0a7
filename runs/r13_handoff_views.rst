r13: hand-off views on a development build
==========================================

``make -j 4 handoff HANDOFF_THREADS=1`` on a copy of a development build of
the final database of commit d4641e4, whose chain of stages is that of r09.
The build was the flow's own ``make final`` at 8 threads, and the hand-off ran
with at most four sessions of one thread each. Every view was built and read
back in 9 minutes 39 seconds, and a second ``make handoff`` rebuilt nothing
(4 seconds). The sign-off command did not run on this database. Timed with the
committed constraints as sign-off times them, its worst setup and hold slack
are r09's (30.77 ps at SS, 3.42 ps at FF).

Parasitics
----------

The final stage writes a SPEF from the router's own extraction, and sign-off
extracts afresh in OpenROAD with the cut resistances set, which the kit's
rules lack. On the same layout the two differ::

    total capacitance   325.9 pF (final stage)   298.3 pF (as sign-off)
    total resistance    56.26 Mohm               57.20 Mohm
    per net             capacitance 0.913 of the final stage's (median), resistance 1.019

The hand-off SPEF is now extracted as sign-off extracts it, from the DEF. The
kit has one set of rules, so it serves SS, TT and FF.

Constraints
-----------

The first hand-off SDCs were written by the router, on the extracted design.
Their port budgets named the reference registers that the router's own timing
picked, and at FF these were not sign-off's:

.. list-table::
   :header-rows: 1

   * - ``emap_func_FF.sdc`` read back in OpenROAD
     - Setup (ps)
     - Hold (ps)
   * - Committed constraints, as sign-off times them
     - 218.01
     - 3.42
   * - Written by the router
     - 218.67
     - 3.42
   * - Written in OpenROAD where the committed ones are timed
     - 218.01
     - 3.42

The SDC of each mode and corner is now written in the OpenROAD session that
times the committed constraints, and each reads back to the same slack within
0.1 ps.

Timing models
-------------

Each model was written with its corner alone, from that corner's functional
constraints without the BUFx8 at the clock pins. The model came out the same
byte for byte with and without the drivers. Its setup and hold arcs carry the
session's derates, and its clock-to-output and clock tree arcs carry none, so a
top must derate the instance as its own cells. Set against the block's worst
path of each port group, with the top's derates on the clock-to-output arcs,
the models differ by -9.0 to +4.4 ps. The optimistic ones are setup at
``hin_*`` at SS (-9.0 ps, a clock gate's enable) and the minimum clock to
output at FF (+4.4 ps, where the block's 3% clock aging derate meets the top's
5% data derate). The full table is ``liberty_vs_timing.txt`` in the hand-off
folder, and the integration notes carry the summary.

Read-back
---------

All 18 read-backs passed, for example::

    PASS  emap.lef: 220.158 x 330.210 um, 2758 pins; ...; supply shapes VDD M9 36, VSS M9 37; obstructions on ... M1 M2 M3 M4 M5 M6 M7 M8 M9
    PASS  emap.spef: 146311 nets, 412 drivers without a load and without parasitics
    PASS  emap_func_FF.sdc: 2 clocks, setup 218.01 ps and hold 3.42 ps as with the committed constraints
    PASS  emap_SS.lib: cell emap_SS/emap, 2756 pins, 12 buses
    PASS  clock_wires.txt: 0 of 746 clock pin and trunk nets in emap.def with wire below M6 beyond pin access
          (306.5 um off their layers in all), and 0 of 1909 leaf nets with wire off M2 to M5 beyond it (0.0 um), ...
    PASS  scan_chains.txt: 16 chains, 28242 flops, 0 differ from the flow's stitching

Clean checkout
--------------

A clean clone of commit 99a99c6 then ran ``make THREADS=4 final`` (12 minutes
35 seconds) and ``make -j 4 THREADS=4 HANDOFF_THREADS=1 handoff`` (10 minutes
37 seconds). Its 18 read-backs passed, and its LEF, models, SDC, SPEF and
chain table equal those above but for dates.

Open and unchecked
------------------

- The block's supply pins are the M9 straps alone, as the plan has them. M8
  carries the mesh below them and is an obstruction in the LEF, not a pin.
- The layout reaches 23 nm beyond the north and south edges, and the GDS's
  placement blockage layer 8 um beyond the north edge.
- No chip top reads the models yet. The comparison covers the worst path of
  each port group at each corner, not every pin.
- Power, IR drop and the scan flush were not run again. The integration notes
  take those figures from r09.
- The clock wire verdict now also holds leaf wire to M2 to M5. Its self-test
  breaks only a trunk net.
