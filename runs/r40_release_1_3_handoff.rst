r40: hand-off views of release 1.3
==================================

``make -j 2 handoff HANDOFF_THREADS=3`` on run r38's build (clean clone of
e328a66), beside the end of r38's sign-off: 915 s. Every view was built and
read back::

    PASS  emap.gds: top emap, 384478 instances, 287 cells, 2758 pin labels, extent (0.000 0.000) to (220.158 330.210) um
    PASS  emap.lef: 220.158 x 330.210 um, 2758 pins; signal shapes north M5 92, south M7 1, west M4 794, west M6 489, east M4 839, east M6 507, south M5 34; ...
    PASS  clock_wires.txt: 0 of 964 clock pin and trunk nets in emap.def with wire below M6 beyond pin access (388.8 um off their layers in all), and 0 of 2176 leaf nets with wire off M2 to M5 beyond it (0.0 um), 2.0 um allowed a terminal
    PASS  scan_chains.txt: 16 chains, 28242 flops, 0 differ from the flow's stitching
    PASS  emap_func_SS.sdc: 2 clocks, setup 25.44 ps and hold 5.11 ps as with the committed constraints
    PASS  emap_func_FF.sdc: 2 clocks, setup 221.26 ps and hold 0.96 ps as with the committed constraints
    PASS  emap_FF.lib: cell emap_FF/emap, 2756 pins, 12 buses

The views' timing equals r38's sign-off slack at SS and FF. The integration
notes take their tables from these views and from r38: the pin table (the
header-out pins of lane 0 now span 45.7 um and those of lane 1 63.2 um of the
80 um that the flow allows), the clock insertion delays (448.6 ps for
``clk_core`` at SS, 27 ps more than 1.2), the port-register spreads (40.8 and
30.6 ps at SS ahead of ``hout``), the clock wires and the timing model
against the block.
