r03: first routing
==================

The clock trees, repair at SS and FF and global routing ran on the r02
design. After the tree and its repairs::

    setup WNS at SS     -25.0 ps    TNS -245 ps
    hold WNS            +20.5 ps at SS, +6.6 ps at FF
    hold cells           6.2% of cell area
    SLVT cells           9.0%
    cells              146326
    utilization          74.6%

The memory clock pins were taken off the tree before it was built and hung
back on eight buffers. At SS they arrive 76 to 102 ps before the register
mean of 508 ps. The offset at FF was not measured.

Global routing reported no overflow, but its estimate put 20% of the die over
what detailed routing can fill, up to 144% at the top edge of row M beside the
first pin channel. Detailed routing was stopped after 12.5 minutes at 7,237
violations, flat over its last four iterations, mostly spacing and shorts on
the horizontal layers (M4 about 2,500, M2 about 2,100, M6 about 1,200). The
lanes' west-to-east traffic and the pin-channel escapes compete for the
same horizontal tracks.

No repair after routing, extraction or sign-off ran on this design.
