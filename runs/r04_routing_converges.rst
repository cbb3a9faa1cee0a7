r04: detailed routing converges
===============================

The global router of r03 reported no overflow because it counted every track
as free. Its own forecast of detailed routing said otherwise::

    52274 violations ... 24% of the die asks for over 100%,
    what passes 115% adds up to 3844 tracks

Forty percent of the forecast violations sat at the pin-channel mouths, and
the congestion map showed the delay-bank columns as dark stripes across both
bands. Three more causes made it worse:

- The electrical repair on the global routes buffered every net that met its
  limit narrowly (15,601 buffers), which overflowed the east strip.
- The pins were placed before the grid, so 371 of the last markers were
  header pins running into M4 to M6 straps at the die edges.
- The incremental global route was opened after the repair instead of
  before it.

We set layer adjustments (M2 0.5, M3 and M4 0.3, M5 to M7 0.2) from global
placement on, so that the placer's routability mode sees the real capacity,
and placed with it. The repair on the global routes was dropped, the grid is
built before the pins, the M6 straps went from a 2.7 to a 5.4 um pitch (the
placed IR estimate rose from 0.79% and 1.17% to 0.94% and 1.37%), the delay
bank columns were loosened from 0.8 to 0.65 density, the channel-mouth soft
blockages grew from 4 to 8 um, and the east strip beside row M was held to
50% density. Each memory got a BUFx8 beside its clock pin, which cleared every
memory clock-pin slew miss. Repair after routing runs at FF for hold and then
at SS. The clock ports are now driven by a BUFx8 in both SDCs, since a BUFx2
gave 117.5 ps at the pin.

.. list-table::
   :header-rows: 1

   * - Try
     - Reached
     - Setup WNS at SS (ps)
     - Hold SS / FF (ps)
     - Forecast at global route
     - Router DRC
   * - r03
     - Detailed route, stopped
     - -25.0 after the tree
     - +20.5 / +6.6
     - 24% of the die over 100%
     - 7,237 after 12.5 min
   * - 1
     - Global route stopped
     - -135
     - +17.1 / +7.0
     - 21% over 100%, 149% peak
     -
   * - 4 (pins after the grid not yet)
     - Detailed route
     - -51.2 at global route
     -
     - 7% over 100%
     - 371, all at pins
   * - 6 (grid before pins)
     - Final
     - -241 after repairs (SS first)
     - +6.4 / +3.2
     - 5% over 100%
     - 0 in 43 s
   * - 7 (repair FF then SS)
     - Final, GDS, picture
     - +6.7
     - +6.2 / -7.2
     - 6% over 100%, 118% peak
     - 0 in 62 s

The routed design of try 7 has 140,948 cells at 74.2% utilization, 8.4% SLVT
and hold cells at 4.9% of the cell area. It leaves 55 slew misses at SS and 4
at FF, hold at FF 7.2 ps short (TNS -69.5 ps), and the worst memory clock
only 33.7 ps ahead of the register mean at FF, against 45 ps. The stages up to
placement of this database came from try 6 and the later ones from try 7, so
the CI run from a clean checkout is the one that counts (r05).
