r07: scan-enable tree and hold ECO
==================================

Two changes followed r06:

- After the repairs behind the clock tree, the case analysis on ``scan_en``
  is lifted for one electrical repair and then set again, so that the
  scan-enable tree is buffered to the 80 ps limit that sign-off holds it to.
- A hold ECO stage on the routed design lists the FF hold endpoints under a
  5 ps margin, checks their setup room at SS, puts a BUFx2 at each one with
  room, legalizes, routes the touched nets again and extracts, for up to three
  rounds.

A quick count with the case lifted on the routed design, against the same
count on r05::

    r05  13695 pins over the transition limit at SS
    r07    441 pins over the transition limit at SS

Most of the 441 left are the test-enable pins of clock gates, up to 147 ps.

CI ran on a clean clone of commit 3e97460 with an empty home folder and passed
in 16 minutes::

    ci: signoff-ci PASS 235 s
    ci: ci-flow PASS 461 s
    ci: equiv PASS 16 s
    pass  0 router markers
    pass  setup slack at SS 20.7 ps
    pass  hold slack at SS 5.1 ps
    pass  setup slack at FF 191.3 ps
    pass  hold slack at FF 5.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup WNS at SS
     - +6.7 ps
     - +20.7 ps
   * - Hold WNS at SS / FF
     - +6.2 / -7.2 ps
     - +5.1 / +5.1 ps
   * - Router markers
     - 0
     - 0
   * - Slew misses at SS, constant nets counted
     - 13,695
     - 441

`make final` and the clock wire report then ran on the same clone. Wire in um
by kind and layer::

    kind      M1       M2       M3       M4       M5       M6       M7
    pin      0.0      0.0      0.0      0.0      0.1      1.3     91.3
    trunk    0.0     49.5     46.6     93.7    115.7  12202.9  13736.5
    leaf     0.0  11456.7  12748.3   3091.1    258.0      0.0      0.0

    0 trunk nets with wire below M6 beyond pin access

The 305 um of trunk wire below M6 is the vias' landing at the pins of 745
trunk nets. Note that this report prints no verdict of its own, and make's
hand-off target reads its last line.

The whole sign-off has not run on r07. Its clock-gate test-enable slews stay
open, and the memory clock lead at FF is still about 34 ps against 45. A trial
that clocked the far memories earlier reached 57.7 ps at FF after the tree but
lost 51.9 ps of setup at SS on their address inputs after routing, and was
dropped.
