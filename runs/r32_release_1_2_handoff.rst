r32: hand-off views of release 1.2
==================================

``make handoff`` on the build of r29 (commit 9dd068b), in the same clone,
beside the release run and the deck's second draw (r31), with 4 threads a
session. It built every view from the final database and its GDS.

The first call, with 9dd068b's read-back, ended on the GDS::

    FAIL  emap.gds: shapes beyond the die on 17 layers: 98/0 by 0 nm, 80/251 by 0 nm, 80/0 by 0 nm, 60/251 by 0 nm, 60/0 by 0 nm, 40/251 by 0 nm, 40/0 by 0 nm, 235/0 by 0 nm

The new check compared the layers' extents with the die in floating-point
microns, so that pins and the outline on the die's edge read as beyond it
by less than a nanometre. Commit 0fa9df0 compares in whole database units.
With that script copied into the clone, a second call rebuilt the timing
views and read every view back::

    PASS  emap.odb: 220.158 x 330.210 um, 373019 instances, 137785 nets, 2758 pins
    PASS  emap.def: 220.158 x 330.210 um, 373019 instances, 137785 nets, 2758 pins
    PASS  emap.gds: top emap, 373019 instances, 291 cells, 2758 pin labels, extent (0.000 0.000) to (220.158 330.210) um
    PASS  emap.lef: 220.158 x 330.210 um, 2758 pins; signal shapes north M5 92, south M7 1, west M6 486, west M4 797, east M6 517, east M4 829, south M5 34; supply shapes VDD M9 36, VDD M8 55, VSS M9 37, VSS M8 55; obstructions on ... M1 M2 M3 M4 M5 M6 M7 M8 M9
    PASS  emap.v: 2756 ports, 373019 instances, 137783 nets, linked
    PASS  emap.spef: 137783 nets, 415 drivers without a load and without parasitics
    PASS  emap_overlay.tcl: setup 38.85 ps and hold 13.40 ps unchanged, trunk layers M6 M7, leaf layers M2 M3 M4 M5
    PASS  clock_wires.txt: 0 of 762 clock pin and trunk nets in emap.def with wire below M6 beyond pin access
    PASS  scan_chains.txt: 16 chains, 28242 flops, 0 differ from the flow's stitching
    PASS  emap_SS.lib, emap_TT.lib, emap_FF.lib: cell emap, 2756 pins, 12 buses
    PASS  emap_func_SS.sdc: 2 clocks, setup 38.85 ps and hold 13.40 ps as with the committed constraints
    PASS  emap_func_FF.sdc: 2 clocks, setup 214.20 ps and hold 2.67 ps as with the committed constraints
    PASS  emap_shift_SS.sdc, _TT, _FF: as with the committed constraints

The read-back of shapes beyond the die, shown failing once on release 1.1's
views (the hand-off views of r22, built from the same database as r25)::

    FAIL  emap.gds: shapes beyond the die on 16 layers: 50/0 by 23 nm, 10/0 by 22 nm, 30/0 by 17 nm, 45/0 by 12 nm, 40/0 by 12 nm, 35/0 by 12 nm, 90/251 by 9 nm, 90/0 by 9 nm
    FAIL  emap.lef: pin VSS has a shape beyond the macro's size on M9; obstructions beyond the macro's size: LVTN by 23 nm, ... M1 by 23 nm, ... M9 by 23 nm

and passing on release 1.2's GDS and LEF above.

Not checked
-----------

- The integration notes' tables that come from the hand-off views (clock
  latencies, the model against the block's timing, the pin table) still
  give release 1.1's figures; this build's ``liberty_vs_timing.txt`` and
  ``pins.rst`` were not copied into them.
