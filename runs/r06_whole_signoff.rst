r06: whole sign-off of the r05 design
=====================================

`make final` and then `signoff run signoff/emap.toml -j 4` ran on the clean
clone of commit f8b2535, the design of r05. It was the first whole run. The
checks that had finished when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, placement, structure, grid, macros, parasitics, corners
     - Pass
   * - equiv (final netlist against synthesis), rtl (final netlist against the RTL)
     - Pass
   * - lvs
     - Pass
   * - bench (11 runs), gatesim (22 items), coverage
     - Pass
   * - routing (router checker, opens, shorts)
     - Pass
   * - power
     - Pass, each memory 3.91 to 3.97 mW
   * - ir
     - Pass, 0.59% on VDD and 0.66% on VSS
   * - slack
     - Open: hold at FF -7.6 ps in both modes (40 of 58,842 endpoints, scan
       inputs of the command queue)
   * - electrical
     - Fail: 13,609 pins over 80 ps at SS, 4,414 at FF
   * - crossings
     - Fail: the entry for ``rst_core_n`` in the shift mode matched nothing,
       because the shift mode is not searched
   * - lock
     - Not judged, the clone had no lock folder beside it

The slew misses were nearly all on the ``scan_en`` tree (12,184 scan-enable
pins of flops, 717 scan-enable buffers and 655 cells that setup repair had
put on the tree), and 53 on data nets::

    scan_enable_0_1360/A                    0.080000    0.295475   -0.215475 (VIOLATED)
    rebuffer277206/Y                        0.080000    0.304038   -0.224038 (VIOLATED)

Each mode holds ``scan_en`` constant by case analysis, so the flow's repair
passed over the tree, and setup repair had even rebuffered it with a BUFx2
driving 18 BUFx8 inputs. The flow's own count of 55 slew misses left the
constant nets out, which is why this was first seen here. r07 lifts the case
for one electrical repair after the tree, removes the crossing entry that
matched nothing, and adds the hold ECO.

The DRC deck, the mutants, the clock and constraint checks had not finished
when this record was written, and the run's verdict is not recorded here.
