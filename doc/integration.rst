emap integration notes
======================

The block is one flat hard macro with two header lanes, an AHB-Lite slave for
table maintenance and 16 scan chains. The chip carries four of them, one for
each 1.6 Tb/s uplink slice. The ports and registers are specified in the
interface document. These notes give what the chip must provide around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``clk_core``
     - 1.40 GHz, 100 MHz in scan shift
     - Pin on M7 at the middle of the south edge
   * - ``clk_ahb``
     - 500 MHz, 100 MHz in scan shift
     - Asynchronous to ``clk_core``. Pin on the north edge

The two clocks need no phase relation. ``clk_core`` must run while
``rst_core_n`` is asserted, because the reset is synchronised. The port
budgets count from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver the block's clock pin early by the block's
insertion delay, which the timing views give. The block is timed with each
clock pin driven by a BUFx8, and the chip must drive it at least that
strongly, because a weaker driver breaks the 60 ps clock transition at the
pin.

Resets
------

- ``rst_core_n`` may be asserted and released without regard to either
  clock. It clears the tables, so software must watch the reload flag in
  STATUS.
- ``ahb_hresetn`` is HRESETn of the AHB-Lite bus, released synchronously to
  ``clk_ahb``. It is timed as an AHB input.

Header lanes
------------

- The parser on the west edge abuts the block. It gets 40% of the period
  (285 ps) before ``hin_*`` are sampled, and it must hold ``hin_valid`` low
  or accept the loss of headers while ``core_ready`` is low.
- The rewrite stage beyond the east edge sits across a channel. It gets 50%
  of the period (355 ps) after ``hout_*`` leave the block's registers.
- The payload neighbor receives the command beside every header. For STRIP
  it removes the outer IPv6 header and the SRH, whose length in 8-byte units
  the command gives. For MAP2 it makes room for the SRH grown by 16 bytes and
  adds 16 to the IPv6 payload length. The latency from ``hin_*`` to
  ``hout_*`` is always 12 core cycles, so the neighbor delays the payload by
  a fixed amount.

Table maintenance
-----------------

Software keeps a shadow copy of the tables. It computes both hashes,
chooses the candidate, relocates entries to make room, and writes whole
session rows. To change a locator, it deletes the locator's sessions first.
After every core reset it clears the reload flag and reloads all tables.

Power
-----

- The block's supply pins are on M9. Our estimate is about 250 mW at the
  functional workload.
- The static IR drop inside the block is held within 2.5% of the supply,
  with the grid fed at points on M9 no more than 50 um apart in each
  direction. The chip's bumps or its grid above the block must give at least
  that. The chip's own drop above the block adds to it, so the chip's budget
  for the levels above is what is left of its total.

Scan
----

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the
``clk_ahb`` flip-flops and chains 0 to 14 the ``clk_core`` flip-flops. Both
clocks run at 100 MHz in shift, with ``scan_en`` high. The scan flops have
only an inverted output, so a chain may invert. The chain lengths and
inversions are given with the hand-off views.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty for each corner, the final
netlist, SPEF, the SDC for each mode, the technology overlay, and the report
of clock wire length by layer.
