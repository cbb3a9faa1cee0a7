r24: counting bench, coverage and mutants
=========================================

``signoff run signoff/emap.toml --only bench,coverage,mutants -j 6 --out``
(a folder of its own) in the project's checkout, with the counting bench and
time-outs as commits a905016 and 5f773f0 then committed them, and with the
mutants pending row still in place. Sign-off command version 1.6d. Nothing
else ran on the machine.

The counting bench
------------------

``tb/emap_count_tb.sv`` is an extra bench of the top. It drives the ports
alone and follows the specification's sections on counters, counter reads
and the core reset, with the reference model's table and header functions.
Both lanes present a header of one locator in every cycle, so a counter gets
two events a cycle and passes 2^24 after 2^23 cycles. During the count the
inputs stay set and the bench waits in one delay, so its own work per cycle
is a cycle counter.

.. list-table::
   :header-rows: 1

   * - Run
     - What it counts
     - Checks
   * - ``test=hits``
     - Hits of locator 13 (one session, both lanes)
     - 48 output headers a lane against the model at each end; HIT_COUNT[13]
       and COUNT_HI read early, across the carry into part 1 and in a burst
       from 200 cycles before to 200 cycles after the count passes 2^24; each
       value between the headers out at the request and the headers in at the
       answer, with bit 24 set once the count has passed 2^24; the final
       count exact once the lanes stop
   * - ``test=misses``
     - Misses of locator 2 (no session)
     - The same reads before the crossing; a one-cycle core reset 6 cycles
       after the pair that takes the count to 2^24; a MISS_COUNT[2] read
       starting with the reset's release, which must get ERROR; headers
       discarded during the clear, core_ready after 256 to 272 cycles, NOLOC
       afterwards, STATUS ready, reload and the not-ready sticky bit, and the
       counter at 0

Each run simulates 8,389,380 or 8,389,388 core cycles.

.. list-table::
   :header-rows: 1

   * - Build
     - ``test=hits``
     - ``test=misses``
   * - The command's mutants build, without a mutant
     - 60.7 s, 60.4 s
     - 59.7 s, 60.5 s
   * - The command's mutants build, during the check (six runs at once)
     - 70 to 90 s
     -
   * - The bench's own build at -O1, alone
     - 177.0 s
     - 178.5 s

The bench check runs the main bench alone (59 s with its build), so the
counting runs do not count against its 40 s. The mutants check gives each
run a CPU limit of about five times its time without a mutant plus 10 s: 10
to 12 s for the main bench's runs, 314 s and 309 s for the counting runs. A
run that reaches its limit would count as a hang. The coverage check ran
both benches in 212 s of the run.

Result
------

::

    PASS  bench        15 of 15 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 212 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    FAIL  mutants      2 of 3 items passed, 782 s
            fail pending/*: nothing fails under the pending row emap:mutants: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The mutants check took 12.6 minutes. The draw over all modules now has 26
of 30 caught, the bar, and control logic 17 of 20 (bar 14). The check failed
only on the pending row, which a905016 removes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - r21
     - r24
   * - 22 (all)
     - Carry into part 2 of hit counter 13 read as 0
     - Survived
     - Caught by ``test=hits``: ``HIT_COUNT[13] read 36 after the count
       passed 16777216, bit 24 clear``
   * - 24 (all)
     - Clear of miss counter 2's part-2 carry overridden
     - Survived
     - Survived
   * - 0 (all)
     - Bit 36 of miss counter 14 read as 0
     - Survived
     - Survived
   * - 12 (all)
     - Lane 1 session copy, reserved bit 65, stuck at 0
     - Survived
     - Survived
   * - 30 (all)
     - Reset value of the locator table's late_enable inverted
     - Survived
     - Survived

What each survivor changes
--------------------------

- 24: with the clear overridden, the part-2 carry of miss counter 2 stays
  set for one cycle after the clear starts, if the clear meets the cycle in
  which the count passes 2^24. The counter is cleared as before. The carry's
  only reader is the snapshot's flag that no carry is waiting, so a counter
  read that the core is answering then is answered one core cycle later. The
  core is not ready at that time, so the answer is ERROR either way, and only
  the number of wait states can change, which the specification leaves free.
  The misses run meets the crossing with its reset, and in a scratch copy of
  the bench, with the change applied to a copy of the RTL, its read got
  ERROR after 8 wait states on both designs; a read started 3 ns before the
  reset got 9 on both, since the fabric side sampled both answers on one
  clk_ahb edge. Its last run in the check (``mutants/runs/24.log.cmd``) is
  ``test=hits``, which ends in BENCH PASS.
- 0: wrong only after 2^37 misses of locator 14, when the top part's
  increment first reads its bit 36 as 0. That takes 2^36 cycles, out of
  reach of any run.
- 12 and 30 change no port, as in r21; the prover left both undecided within
  its time limit.

What failed or was not checked
------------------------------

- The release bars count the main bench alone: 25 of 30 there, so a release
  run fails the mutants check.
- The reset's place in the misses run (6 cycles after the crossing pair) is
  fitted to where this RTL counts a header, which the specification leaves
  free. A pipeline change would move it without a failure.
- Only counters 13 and 2 are counted past 2^24.
