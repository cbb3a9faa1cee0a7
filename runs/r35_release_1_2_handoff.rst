r35: hand-off views of release 1.2 at 0fb7ac3
=============================================

``make -j 2 handoff HANDOFF_THREADS=3`` on the build of r33 (commit
0fb7ac3), in the same clone, beside the release run r34. It built every
view from the final database and its GDS in 1,203 s and read each back::

    PASS  emap.odb: 220.158 x 330.210 um, 373019 instances, 137785 nets, 2758 pins
    PASS  emap.def: 220.158 x 330.210 um, 373019 instances, 137785 nets, 2758 pins
    PASS  emap.gds: top emap, 373019 instances, 291 cells, 2758 pin labels, extent (0.000 0.000) to (220.158 330.210) um
    PASS  emap.lef: 220.158 x 330.210 um, 2758 pins; signal shapes north M5 92, south M7 1, west M6 486, west M4 797, east M6 517, east M4 829, south M5 34; supply shapes VDD M9 36, VDD M8 55, VSS M9 37, VSS M8 55; obstructions on ... M1 M2 M3 M4 M5 M6 M7 M8 M9
    PASS  emap.v: 2756 ports, 373019 instances, 137783 nets, linked
    PASS  emap.spef: 137783 nets, 415 drivers without a load and without parasitics
    PASS  emap_overlay.tcl: setup 38.85 ps and hold 13.40 ps unchanged, trunk layers M6 M7, leaf layers M2 M3 M4 M5
    PASS  clock_wires.txt: 0 of 762 clock pin and trunk nets in emap.def with wire below M6 beyond pin access (335.2 um off their layers in all), and 0 of 1935 leaf nets with wire off M2 to M5 beyond it (0.0 um), 2.0 um allowed a terminal
    PASS  scan_chains.txt: 16 chains, 28242 flops, 0 differ from the flow's stitching
    PASS  emap_SS.lib, emap_TT.lib, emap_FF.lib: cell emap, 2756 pins, 12 buses
    PASS  emap_func_SS.sdc: 2 clocks, setup 38.85 ps and hold 13.40 ps as with the committed constraints
    PASS  emap_func_FF.sdc: 2 clocks, setup 214.20 ps and hold 2.67 ps as with the committed constraints
    PASS  emap_shift_SS.sdc, _TT, _FF: as with the committed constraints

The same views had been built once before from a worktree build of the same
flow files, whose databases equal r33's. Every view of the two builds is the
same file, except the SPEF, whose date line differs.

Each timing model was written in a session with its corner alone, from
constraints without the BUFx8 at the clock pins. Against the block's own
timing, with the chip's derates on the clock-to-output arcs, the model is
most optimistic at ``hin_*`` setup at SS, by 6.4 ps, and reads the minimum
clock to output at FF up to 5.6 ps long at ``hout_*`` and 5.5 ps at
``core_ready``::

    corner  check              group    port                   block  no BUFx8     model   derated  difference
    SS      setup              hin      hin_valid[1]          -130.9    -110.9    -117.3    -117.3        -6.4
    FF      clock to out, min  hout     hout_data[94]          294.1     287.2     308.2     292.8        +5.6
    FF      clock to out, min  ready    core_ready             308.0     301.1     322.8     306.6        +5.5

The integration notes now take their pin table, clock insertion delays,
port-register spreads, clock wire lengths, model comparison, supply pins and
scan chains from this run, in place of release 1.0's r19.

Not checked
-----------

- No timing of a chip around the views was run: the models are compared
  only with the block's own timing on the hand-off netlist and SPEF.
