r23: time of the constraint audit
=================================

``signoff run signoff/emap.toml --only sdc,exceptions,clocks,constrained
--out`` (a folder of its own) on r21's build, commit b49fa35, with
``patience = 4`` set for this run alone so that no time-out could cut it
short. Sign-off command version 1.6d. Nothing else ran on the machine but a
testbench simulation on one or two cores.

Why
---

A clean-checkout ``make signoff`` of commit 0e53e06 on another machine of
the same kind failed the sdc, exceptions, clocks and constrained checks:
both audits (func and shift at SS) were stopped at the default time-out of
60 minutes, each having written all its rows before the exceptions and about
300 of its 2,736 rows after them. The record check then failed because four
of its figures were not measured. Every other figure equalled r21's.

What the audit does
-------------------

Each audit is one single-threaded timer run. It reads the design and SPEF,
records the timed paths between every two clocks and at every port with the
exceptions held back, replays the exceptions and records the same again. In
both phases it searches the paths of each port on its own, so its time grows
with the 2,753 ports. The log's 1,001 STA-1010 warnings ("no common period"
between clk_core and clk_ahb, whose periods of 0.714 and 2.0 ns the timer
does not relate) stop at the message limit. The crossings between the two
clocks are bounded by set_max_delay, and the sdc check passes with them.

Measured
--------

The audits' tables were sampled every minute.

.. list-table::
   :header-rows: 1

   * - Run
     - Audit start
     - Rows before the exceptions done
     - 300 rows after them
     - Audit end (func, shift)
   * - r21, within a whole sign-off at ``-j 6``
     - 13 min into the run
     -
     -
     - 54 min, about the same
   * - r23, alone
     - 9 min
     - after 25 min
     - after 27 min
     - 44.4 min, 40.5 min
   * - Clean-checkout run of 0e53e06
     - 23 min
     - before 60 min
     - at 60 min
     - stopped at 60 min

The port rows do not come at an even pace: the first 1,100 in each phase
took about 60 rows a minute, and the rest a few minutes in all. The whole
``--only`` run took 3,223 s and passed::

    PASS  constrained  19 of 19 items passed, 3222 s
    PASS  clocks       16 of 16 items passed, 3222 s
    PASS  exceptions   3 of 3 items passed, 3222 s
    PASS  sdc          23 of 23 items passed, 3223 s
    figures: timed_endpoints=1.2247e+05 exceptions=24 excepted_endpoints=7488 max_delays_ns=12.714

The clean-checkout run stood after 60 minutes where r23 stood after 27, so
its audit ran about 2.2 times slower and would have needed about 100 minutes.

Fix
---

``signoff/emap.toml`` sets ``patience = 3``, which gives every time-out of
the command three times its default, 180 minutes for the audit: 1.8 times
the slowest audit estimated and 4 times r23's. No constraint was changed.
Patience only lengthens time-outs, so a verdict that was reached before is
reached again.

Not checked
-----------

Why the other machine ran slower was not found; its load and its processor
were not seen.
