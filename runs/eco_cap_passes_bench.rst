Bench of the pass progress change (release 1.1)
===============================================

Release 1.1 adds passes left, the averager's pass counter, to
``CAP_STATUS[31:16]`` (doc/interface.rst, Capture averager, Pass progress).
rtl/ and tb/ of release 1.0 stay as they are, and the change lives as one
patch, eco/cap_passes.patch, with the RTL hunks first and the bench hunks
after them. The bench checks were written from the specification alone,
before the RTL hunks were read. Every run below applied the patch with
``patch -p1`` to a fresh copy of rtl/ and tb/ under build/eco/src, at commit
73c0ff2.

The checks
----------

The bench adds no run. The field is checked in the reads of ``CAP_STATUS``
that the runs already make, and long_average reads it while it waits, which
costs no simulated time.

Each read of ``CAP_STATUS`` on a pin that has had an accepted start is placed
between two positions, the pin's pass and phase code as the PLL model shows
them when the request is taken and when ``reg_ack`` comes. The read's pass,
``2^m - 1 -`` passes left with the ``m`` of the accepted start, and its
current point must fall between them, and passes left must be below ``2^m``.
A read with busy 0 must give 0. A field that steps a point early or late
therefore fails any read that lands in that point.

.. list-table::
   :header-rows: 1

   * - state
     - run and read
     - expected
   * - after the core reset
     - registers: ``CAP_STATUS`` of every pin before any start; the reset
       check reads pin 1 after each reset, for unknown bits
     - 0
   * - first read after an accepted start
     - capture: pin 3 (``m`` 1); long_average: every pin (``m`` 9)
     - ``2^m - 1``, busy 1
   * - every pass, across each pass boundary
     - capture: the polls of both averager runs (``m`` 0 to 2) and of the
       ``m`` 1 runs; long_average: reads without pause through all 512
       passes
     - within the two positions
   * - last pass, ``m`` 0
     - capture: runs with ``m`` 0, and the settle runs
     - 0
   * - after done, and after clearing done
     - capture and long_average, every pin
     - 0
   * - refused while busy
     - capture: pin 3, a start with ``m`` 2 during its ``m`` 1 run, and six
       reads after it
     - goes on counting from the first start
   * - refused while idle
     - capture: pin 3, ``n + m`` = 21
     - 0
   * - write to the field
     - capture: pin 3, the clearing write carries ``0xFFFF`` in bits 31:16
       during its run
     - ignored
   * - core reset in mid-average
     - capture: pin 2, ``m`` 3 (was 0), in its first pass
     - 0, busy 0, point 0

In long_average the pins start from pin 7 down to pin 0, and each start is
followed by its ``CAP_CTRL`` check and its first ``CAP_STATUS`` read, so that
pins 0 and 1 are read from their first pass on. Between the polls, two reads
of every three go to pins 0 and 1 and the third to the other pins in turn,
and the poll reads pins 0 and 1 between the others. The run fails unless
pins 0 and 1 were read in every one of the 512 passes, and unless at least 8
reads met point 255 of a pass before the last and 8 met point 0 of a pass
after the first. Once every pin has read done, the next poll comes at once
instead of after the rest of its 8,192 cycles, which gives back the time
that the extra reads at the start take.

From the long_average log of the sign-off run::

   bench: long_average done within 655660 core cycles of the start
   bench: long_average read pin 0 CAP_STATUS in 512 of 512 passes
   bench: long_average read pin 1 CAP_STATUS in 512 of 512 passes
   bench: long_average read pin 2 CAP_STATUS in 381 of 512 passes
   bench: long_average read pin 7 CAP_STATUS in 378 of 512 passes
   bench: long_average read point 255 before a pass boundary 24 times, point 0 after one 27 times

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the 12 runs in the project's simulator, as ``make sim`` runs them,
       with the file list pointed at build/eco/src
     - BENCH PASS in all 12
   * - the reset check in the project's simulator, on the patched copy
     - RESET CHECK PASS
   * - ``signoff run build/eco/txffe_eco.toml -j 4 --only design,bench``
       (signoff/txffe.toml with ``design`` pointed at a copy of design.json
       whose rtl/ and tb/ paths are build/eco/src)
     - design 14 of 14, bench 17 of 17, SIGNOFF PARTIAL
   * - ``signoff run build/eco/txffe_pair_eco.toml -j 4 --only design,bench``
       (signoff/txffe_pair.toml, pointed the same way)
     - design 14 of 14, bench 15 of 15, SIGNOFF PARTIAL
   * - the release 1.0 bench on the patched RTL, project's simulator
     - BENCH PASS in all 12, since it masks bits 31:16

Bench time
----------

Before is the release 1.0 RTL and bench (commit 2ec1707, ``signoff run
signoff/txffe.toml -j 4 --only design,bench``, and the same for
signoff/txffe_pair.toml), after is the patched copy with the same commands
on configurations pointed at it. The pair's bench is the same bench through
the top. The machine had a load of 3 to 14 from other work during these
runs.

.. list-table::
   :header-rows: 1

   * -
     - top, before
     - top, after
     - pair, before
     - pair, after
   * - ``rtl_simulation_s`` (all 12 runs)
     - 44.1
     - 43.4
     - 37.3
     - 41.1
   * - bench check
     - 113 s
     - 117 s
     - 115 s
     - 119 s
   * - long_average, simulated
     - 502 us
     - 500 us
     - 502 us
     - 500 us
   * - long_average, wall time in the sign-off run
     - 24.1 s
     - 26.2 s
     - 20.5 s
     - 23.0 s
   * - long_average, sign-off's binaries run in turn, five times each
     - 25.9, 25.2, 26.4, 24.3, 28.8 s
     - 26.1, 25.4, 23.1, 22.2, 23.4 s
     - 21.0, 24.6, 22.7, 25.0, 28.2 s
     - 22.8, 25.5, 23.5, 26.8, 29.4 s
   * - capture, simulated
     - 66 us
     - 66 us
     - 66 us
     - 66 us

The other ten runs simulate the same time as before. In long_average the
reads cost some speed (in the two quietest pairs of top runs, 19.1 and 19.7
us/s against 19.4 and 19.9), and the early end of the wait takes 2 us off
the run. Run in turn, the wall times of the two benches differ by less than
the spread of either, which is up to 20% on this machine, so we cannot give
the change in bench time closer than that. It is a few percent at most.
Sign-off noted ``the runs took 43 s in all; over 40 s makes gatesim and
mutants slow`` for the top after the change (44 s before), and 41 s for the
pair after the change, where the run before stayed under 40 s.

Bug cases
---------

Six bugs in the field, each a small patch on top of the patched copy
(tests/cases/eco/). Each was run through ``signoff run ... --only bench``
with its own copy of the configuration, as above. Each fails, and the correct
patch passes all 12 runs.

.. list-table::
   :header-rows: 1

   * - case
     - failing runs (sign-off, Verilator)
     - first message
   * - passes_completed
     - capture, long_average
     - ``averager run: pin 0 CAP_STATUS 00005501, passes left 0 at point 85,
       expected pass.point 0.84 to 0.94 of 4 passes``
   * - copy_point_late
     - capture, long_average
     - capture: ``averager run: pin 1 CAP_STATUS 00010001, passes left 1 at
       point 0, expected pass.point 2.255 to 3.8 of 4 passes``;
       long_average: ``pin 0 CAP_STATUS 01cc0001, passes left 460 at point 0,
       expected pass.point 51.255 to 52.15 of 512 passes``
   * - step_point_early
     - long_average
     - ``long_average: pin 1 CAP_STATUS 01f5ff01, passes left 501 at point
       255, expected pass.point 9.253 to 10.13 of 512 passes``
   * - other_pin
     - capture, long_average
     - the same as passes_completed, since pin 1 runs a single pass there and
       both read 0 in pin 0's first pass (152 and 1,597 errors against 263
       and 6,915)
   * - kept_through_reset
     - capture
     - ``CAP_STATUS after a core reset: pin 2 CAP_STATUS 00070000, passes
       left 7 while not busy``
   * - refused_start_loads
     - capture
     - ``CAP_STATUS, start while running: pin 3 CAP_STATUS 00038805, passes
       left 3 at point 136, expected pass.point 0.135 to 0.143 of 2 passes``

In the project's four-state simulator the same cases fail in the same runs,
but copy_point_late passes capture there (its reads missed point 0), and
kept_through_reset also fails registers, where the counter without a reset
reads unknown bits. The reset check fails kept_through_reset as well
(``RESET CHECK u_pair0.rb_rdata is unknown at 289000 ps, 16 bits X or Z``),
and passes it without the new read.
The release 1.0 bench passes five of the six cases. It fails
refused_start_loads only by the sums of the capture run, because that bug
also changes how many passes the averager runs.

Not checked
-----------

- The bench cannot place a read in the cycle after the start. The first read
  after a start comes 100 to 300 core cycles later, so the check of
  ``2^m - 1`` at the start does not see point 0, and a field loaded a few
  cycles after the start would pass it.
- The position check finds a step that is a whole point early or late. A step
  one or two cycles off inside a point of about 5 cycles is caught only by a
  read sampled in those cycles, and none is aimed at them.
- The reads at the pass boundaries depend on the register bus timing against
  the averager's 5 cycles a point. With seed 1 there were 24 and 27 of them,
  and the run fails below 8. A change in the bus latency or in the
  averager's cycles a point moves these figures.
- Pins 2 to 7 are read in about three passes of four in long_average. Every
  pass is read on pins 0 and 1 only, the two pin positions of a pair.
- ``m`` goes no higher than 9, so bits 25 to 31 of the register are only
  ever seen at 0.
- The core reset in mid-average comes only from ``core_rst_n``, in the first
  pass of an ``m`` 3 run. A lock loss during a run is not checked, and
  reset_core starts no averager and was not changed.
- A write to the field is tried once, during a run, and not while idle.
- The reset check tests the field for unknown bits only, not for 0.
- The runs in the project's simulator and the reset check were started by
  hand with file lists pointed at build/eco/src, not through make, since
  ci.mk read rtl/ and tb/ at the time. make now has ``eco-sim`` and
  ``eco-reset_check``, which make the same runs on build/cap_passes/src;
  both passed at commit 21a3898 (all 12 runs, RESET CHECK PASS).
- Sign-off's coverage, mutants and gatesim checks were not run on the patched
  copy for this record, and neither was ``make ci``. The whole sign-off runs
  of release 1.1 are in runs/release_1_1.rst.
