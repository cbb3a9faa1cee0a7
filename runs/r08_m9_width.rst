r08: M9 strap width
===================

The deck of the whole run r06 found 23 markers of one rule::

    fail rule/M9.W.5: 23 of 'Max. width of M9 : 2000nm' at (181.00, 163.00) in emap,
         (190.00, 166.00) in emap, (19.00, 163.00) in emap and 20 more

There was one on each M9 strap, which the grid drew 8 um wide at an 18 um
pitch to give each source point the width of a pad. The straps are now 2 um
wide at a 6 um pitch, like M8, and each pad of 16 um feeds every strap of its
net that it covers, at points 6 um apart along the strap. That gives 273
source points a rail on the same 5 x 7 pad grid, no more than 47.2 um apart.

.. list-table::
   :header-rows: 1

   * - Placed IR estimate at 250 mW, 0.70 V
     - VDD
     - VSS
   * - 8 um M9 straps (r04)
     - 0.94%
     - 1.37%
   * - 2 um M9 straps (r08)
     - 0.91%
     - 1.31%

Signals stop at M7, but the stage hashes follow the grid, so the whole flow ran
again. CI on a clean clone of commit 43c16ad passed in 17 minutes::

    ci: ci-flow PASS 513 s
    pass  0 router markers
    pass  setup slack at SS 14.0 ps
    pass  hold slack at SS 5.1 ps
    pass  hold slack at FF 5.2 ps

Setup at SS moved from +20.7 to +14.0 ps against r07. We have not traced which
paths moved. The deck and the sign-off IR check
have not yet run on the new grid.
