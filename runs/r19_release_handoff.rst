r19: hand-off views of release 1.0
==================================

``make -j 2 handoff HANDOFF_THREADS=4`` in the clone of runs r17 and r18, at
the release commit 6563b65, after the release run had ended. It built every
view from r17's final database and GDS into ``build/emap/handoff`` and read
each back in a fresh session, in 17 minutes. No layout stage ran again.

The views and their read-back (``readback.txt``)::

    PASS  emap.odb: 220.158 x 330.210 um, 380232 instances, 143185 nets, 2758 pins
    PASS  emap.def: 220.158 x 330.210 um, 380232 instances, 143185 nets, 2758 pins
    PASS  emap.gds: top emap, 380232 instances, 280 cells, 2758 pin labels, extent (0.000 -0.023) to (220.158 338.168) um
    PASS  emap.lef: 220.158 x 330.210 um, 2758 pins; signal shapes north M5 92, south M7 1, west M6 491, west M4 792, east M4 831, east M6 515, south M5 34; supply shapes VDD M9 36, VDD M8 55, VSS M9 37, VSS M8 55; obstructions on ... M1 M2 M3 M4 M5 M6 M7 M8 M9
    PASS  emap.v: 2756 ports, 380232 instances, 143183 nets, linked
    PASS  emap.spef: 143183 nets, 412 drivers without a load and without parasitics
    PASS  emap_overlay.tcl: setup 15.05 ps and hold 17.53 ps unchanged, trunk layers M6 M7, leaf layers M2 M3 M4 M5
    PASS  clock_wires.txt: 0 of 1024 clock pin and trunk nets in emap.def with wire below M6 beyond pin access (373.3 um off their layers in all), and 0 of 1977 leaf nets with wire off M2 to M5 beyond it (0.0 um), 2.0 um allowed a terminal
    PASS  scan_chains.txt: 16 chains, 28242 flops, 0 differ from the flow's stitching
    PASS  emap_SS.lib: cell emap_SS/emap, 2756 pins, 12 buses
    PASS  emap_TT.lib: cell emap_TT/emap, 2756 pins, 12 buses
    PASS  emap_FF.lib: cell emap_FF/emap, 2756 pins, 12 buses
    PASS  emap_func_SS.sdc: 2 clocks, setup 15.05 ps and hold 17.53 ps as with the committed constraints
    PASS  emap_func_TT.sdc: 2 clocks, setup 189.95 ps and hold 14.63 ps as with the committed constraints
    PASS  emap_func_FF.sdc: 2 clocks, setup 227.26 ps and hold 5.56 ps as with the committed constraints
    PASS  emap_shift_SS.sdc: 2 clocks, setup 473.85 ps and hold 27.38 ps as with the committed constraints
    PASS  emap_shift_TT.sdc: 2 clocks, setup 561.41 ps and hold 18.05 ps as with the committed constraints
    PASS  emap_shift_FF.sdc: 2 clocks, setup 602.26 ps and hold 5.94 ps as with the committed constraints

The slack of each mode and corner equals r17's sign-off figures (setup
+15.05 ps at SS, hold +5.56 ps at FF). The abstract now carries the supply
pins on M8 and M9. The timing models, the model comparison
(``liberty_vs_timing.txt``), the clock wire report, the scan chains and the
pin table came out byte for byte as on the development build of r16's trial
G, which has the same layout but the supply pins on M9 alone. The
integration notes take their figures from this run.

Noticed and not read
--------------------

- The functional timing written from the models' constraints, without the
  BUFx8 at the clock pins, moves the register mean by 22 ps at SS, but the
  latest register ahead of ``hout_*`` by only 0.7 ps (451.7 ps against
  452.4 ps); a lane 1 output register timed alone moves by 22.5 ps. Which
  register that latest one is, and why it stays, has not been read; the
  integration notes give the port-register figures with the drivers, as
  sign-off times them.
- The GDS reaches 23 nm below the die and 8 um above it (the M5 strap ends and
  the soft placement blockages of the memory channels), as in r13.

Correction
----------

The first item above compared two different layouts. The 451.7 ps came from
the views' timing of a development build made before the port-register fix
(its hout registers spread over 40.3 ps), not from this run. In this run's
own files (``timing_func_SS.txt`` and ``timing_views_SS.txt`` in the hand-off
work folder), the latest register ahead of ``hout_*`` moves from 452.4 ps to
429.8 ps, by 22.6 ps, as the mean moves from 437.4 to 414.9 ps, and the
spread of those registers stays 18.4 ps. Nothing in the models is left to
explain. The second item is answered by run r21, whose GDS holds no
placement blockages.
