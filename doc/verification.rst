Millom-TXFFE verification
=========================

The bench (tb/txffe_tb.sv, module ``txffe_tb``) drives the top ``txffe``
through its ports alone. It keeps its own model of every pin and checks the
DAC codes of each core cycle against it, and it drives the register port with
the four-phase handshake of the specification. One run is chosen with
``+test=NAME``, and ``+period_ns`` sets the reference period (a core period
is one eighth of it). A run ends with ``BENCH PASS``, or with one
``BENCH FAIL`` line for each error and a count.

Sign-off's bench builds the bench in Verilator and runs all twelve runs at the
period of design.json, once for ``txffe`` and once for ``txffe_pair``, which it
tests through the top as ``u_pair0`` to ``u_pair3``. ``make sim`` runs the same
twelve in the project's simulator at the same period (tools/README.rst names
the tools).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - specification (doc/interface.rst)
   * - ``test=workload``
     - Eight pins switch among two or three profiles on segments of 8 to 40
       cycles for 3,000 core cycles, and every code is checked. Every pin
       has the pattern latency of 8, and ``PIN_STATUS`` gives the active
       profile afterwards. The run prints the figures that sign-off records.
     - Latency; Profiles and segments; Codes
   * - ``test=profiles``
     - A profile from reset with select 0, taps and offsets that switch
       together on short segments, and a rewrite and reload of the active
       profile. A profile read under a select change every cycle times out
       and sets ``PIN_STATUS.time-out``. On pin 4 a read refused 63 times is
       served and one refused 64 times times out, and on every pin a short
       hold is waited out and a long one times out.
     - Profiles and segments; Requests that meet (profile memory)
   * - ``test=gaps``
     - Pattern traffic with 30%, 50% and 90% invalid cycles, and active words
       rewritten so that a segment started by an invalid cycle's select would
       show in the codes.
     - Profiles and segments; Codes
   * - ``test=registers``
     - Reset values of the top registers, ``CYCLE`` against ``PAT_STAMP``,
       unmapped addresses, the pin registers and accumulators, staging of
       words written into the accumulators with ``STG_STATUS`` cleared only
       by a 1, all slices of the target and staged words, a read of slice 0
       that discards earlier slice writes, and the active profile after a
       switch. Then ``STG_STATUS`` and ``LMS_STATUS`` read at the end of
       staging and of a sweep (see below).
     - Register map; Wide memory words; Staging; LMS engine
   * - ``test=lms``
     - Sweeps on pins 1 and 6 over several points, passes and ranges, a main
       tap driven into saturation, a switch back to the adapted profile
       around the last update, the high range bits, a stop during a seed held
       off by the sequencer, starts refused during a long sweep that a stop
       ends, and memory accesses during a sweep.
     - LMS engine; LMS updates and the active tap set; Requests that meet
   * - ``test=capture``
     - Averagers on every pin with n and m, starts refused while running or
       for n + m over 20 (n and m kept), done cleared only by a 1, staging of
       averaged and written sums, an access waiting during staging, current
       point and passes left of an eight-pass run, and a core reset during a
       run.
     - Capture averager; Pass progress; Staging
   * - ``test=reset_core``
     - Reset values, lock and a restarted ``CYCLE`` after a core reset, codes
       of 128 from the fifth edge after ``core_rst_n`` falls, an access in
       flight ended with ``reg_ack`` and never repeated, and accesses during
       the reset held until the core is out of it.
     - Resets
   * - ``test=reset_reg``
     - Twelve writes and reads of an accumulator, each cut by a register
       reset at another ``reg_clk`` edge, none of which is repeated. Then the
       staging measurement below.
     - Resets; Staging; Requests that meet (staged-capture memory)
   * - ``test=reset_both``
     - Both resets at once during an LMS sweep, an averager run and an
       accumulator write. The status registers read 0 afterwards, and a new
       write holds.
     - Resets
   * - ``test=lock_loss``
     - A PLL lock loss during an accumulator write or a staging start. The
       access ends with read data 0, neither is repeated, and ``STATUS``
       shows lock again.
     - PLL; Resets
   * - ``test=vectors``
     - The pattern cycles of tests/cases/vectors/stimulus.hex with the
       profiles of profiles.hex. Codes are checked against expected.hex,
       which model/make_vectors.py writes, as well as against the bench's
       own model.
     - Pin data path
   * - ``test=long_average``
     - 512 passes on every pin with settle 0. ``CAP_STATUS`` is read without
       pause for passes left and current point, every sum must be exactly 512
       times the pin's sample, and the staged averages are the sums shifted
       by n + m.
     - Capture averager; Pass progress; Staging

Beside the bench, ``make reset_check`` runs tb/txffe_reset_check.sv on the top
in four states from an unknown start, and tests/test_lms_tap.py runs the tap
bench tb/txffe_lms_tap_tb.sv. The bug cases of tests/cases/bench/ must each
fail the bench. ``make ci-bench-bad`` runs the four staging cases in reset_reg
and the status case in registers and reset_reg with checks/bench_bad.sh, at
5.5168 and 5.926 ns. Each case must fail its run with the message it names,
and the clean copy must pass the same runs.

Status at the end of a run
--------------------------

In ``LMS_STATUS``, ``STG_STATUS`` and ``CAP_STATUS``, done is set on the edge
at which busy falls. After an accepted start a read therefore shows busy or
done until done is cleared, and a host that polls until busy is 0 finds done
in that same read. Every poll of ``STG_STATUS`` and ``LMS_STATUS`` that the
bench makes after a start must show one of the two bits. ``CAP_STATUS`` keeps
the checks of the capture runs, and no read is aimed at an averager's end.

The reads that test this reach the core in the last cycles of a run. A read
that arrives while the last staging reads are in flight waits for them and is
served in the cycle in which busy falls. The ``reg_clk`` grid places a read
only to about 14 core cycles, so registers holds each run for a chosen number
of core edges, the hold, with a hog on pin 2's profile memory:

- staging waits for a register read of a pin 2 profile slice 0, made 8
  ``reg_clk`` cycles after the start, because staging pauses while a
  register access is in progress;
- a sweep waits for its seed, which reads the same memory.

The hog ends the hold after the held access is requested, so the run ends a
fixed number of edges after its start plus the hold. A poll taken d core
edges after the start therefore lands at offset d - hold against the end, at
any period. The start, the held read and the poll are taken on clear edges as
in reset_reg (see "Start and probe edges" below). The hold stays from 12 to 48
edges, well inside the 64 refusals that time a register access out.

For staging, and then for sweeps, registers makes:

- a bisection for the first offset at which the first poll is no longer busy;
- aimed trials from one offset before that to 5 after it for staging, twice
  each, and to 1 after it for sweeps, three times each, whose first poll must
  be busy before that offset and not busy from it on;
- polling loops, 16 for staging and 10 for sweeps, that start to poll at once
  or up to 7 ``reg_clk`` cycles after the start.

Done is cleared before each start, so every read must show busy or done
alone, with no other bit set, and a sweep's passes completed must never fall
and must be 7 with done. Each trial polls from its aimed edge until busy is
0. The sweeps run 7 passes over points 5 and 6 on profile 44 of pin 2, which
the pin never plays, so their updates do not reach the codes. The taps of the
last sweep are checked in ``LMS_TAP`` and in the profile word.

At 18 periods from 5.5168 to 5.926 ns the search ended at offset 262 for
staging and 134 for sweeps, with no trial run again. On the status case of
tests/cases/bench/, where done is set an edge after busy falls, a staging run
reads neither bit at the first 5 offsets from there and a sweep at the first
alone. All 10 aimed staging reads in that window and all 3 aimed sweep reads
at its first offset fail at each of these periods, while the polling loops
catch it in only 0 to 2 of 16 stagings and 0 or 1 of 10 sweeps. The two runs
add about 25 us to registers, which ends at 52 to 53 us.

Staging across a register reset
-------------------------------

A register reset performs no register access, so it must not delay staging.
Each read, by contrast, pauses staging while it is in progress. reset_reg
checks both with five kinds of read (none, ``ID``, staged-capture point 250
slice 0, ``CAP_STATUS`` of pin 1, and the accumulator word of pin 6 at point 3),
without a reset and with the reset after an even and after an odd count of
completed accesses.

Every access is taken on a ``reg_clk`` rise, 10 ns apart, which is 13.5 to
14.5 core cycles, and a read moves the end of staging by less than that. The
test therefore measures how far staging has got with point trials, and then
reads ``STG_STATUS`` next to the end with status trials.

Point trials
~~~~~~~~~~~~

Staging takes one point a core cycle when not paused, so the point reached at
a known core edge fixes the end to one core cycle. A point trial runs as
follows:

- The start and probe edges are chosen first, and their distance in core
  edges is computed from the measured ``ref_clk`` period.
- A new value is written into pin 0's accumulator at point k, the distance
  less the lag being tried.
- Staging is started on the chosen edge. The register reset (30 ns) falls as
  the bench lowers ``reg_req`` after the start's ``reg_ack``, or the same time
  passes without it.
- The read under test is made.
- Slice 0 of staged-capture point k is read on the probe edge. It holds the
  new value exactly when staging had taken point k before the probe.

The probe's distance from the start, less the points taken, is staging's lag,
and the last point is taken 256 + lag core edges after the start. We call this
edge the end. Each trial bounds the lag from one side, from the point actually
used. Without a reset a bisection over 64 cycles finds the lag in about six
trials. After a reset, a trial at that lag and one cycle above it confirm it
for each parity, and a search from 8 cycles early to 16 late measures any
difference. A trial that misses its planned edges is run again.

The probes take the highest point that the grid allows (about 230 to 255), so
that a pause anywhere up to that point shows in the lag. The lag with no read
is also measured at the first points a probe can reach (about 140 to 160). The
two must agree, which shows that staging takes one point a cycle in order.

Status trials
~~~~~~~~~~~~~

For each read, without a reset and after a reset at both parities, two trials
read ``STG_STATUS`` instead of a staged point. The first reads it at the last
probe edge before the end and must see busy alone. The second reads it at the
first probe edge from the end on and must see done alone. A probe up to 4
edges past the end reaches the core while the last staging reads are in
flight, waits for them and is served in the cycle in which busy falls, and it
must see done alone there too. Every ``STG_STATUS`` read that waits for the
end of a trial must show busy or done.

Resolution
~~~~~~~~~~

The lag is resolved to one core cycle, well below the shortest read's pause of
7 cycles (``ID``).

The status probes are as close to the end as the ``reg_clk`` grid allows. The
start's phase moves a probe by one edge at most, and each read fixes its own
end, so a probe lands 0 to 14 edges from the end depending on the period and
the read. The run's log gives the distances for every read. A second read to
shift the end against the grid does not fit. The start, the reset and the read
under test leave the first probe 16 or 17 ``reg_clk`` cycles after the start,
1 to 3 cycles before the end, and another read takes 7 cycles.

The five reads end staging at five places on the grid (260, 267, 269, 271
and 272 core edges after the start), 19 edges apart in all against a grid step
of about 14. At every period, therefore, some read's first probe after a reset
comes at most 6 edges after its end (we measured 0 to 6). A register reset that
holds the end as ``STG_STATUS`` shows it for longer than that fails at every
period, and one that pauses staging before the highest point probed fails on
the lag.

Start and probe edges
~~~~~~~~~~~~~~~~~~~~~

The PLL model puts rise j of a ``ref_clk`` period at floor(j x period / 8),
and the bench's own core edges lead it by 0 to 15 ps. A start or probe edge
is placed at least 5 ps after the model's rise and 5 ps before the bench's
next one, so the bench and the core count the same edges before it. A start
is sought over 32 ``reg_clk`` cycles, and the test fails if none is clear. The
longest run without a clear edge from 5.5168 to 5.926 ns is 22 cycles.

Failures
~~~~~~~~

The test fails when:

- the lag after a register reset differs from the lag of the same read
  without one, by even one cycle ("a register reset delayed the end of
  staging by ...");
- ``STG_STATUS`` after a reset reads anything but done at or after the end
  ("a register reset delayed the end of staging: STG_STATUS reads ..."), or
  reads other than busy before the end;
- ``STG_STATUS`` breaks the same rules in a trial without a reset;
- any ``STG_STATUS`` read after a start shows neither busy nor done, which
  fails with its own message ("STG_STATUS reads neither busy nor done ...");
- any read fails to end staging later than no read;
- the lag of no read differs between the high and the low points;
- a lag cannot be bracketed within its range;
- no clear start is found, three trials in a row miss their edges, or 100
  trials have been made.

A run makes 82 or 83 trials and ends at 47 to 51 us of the bench's 80 us
watchdog. The limit of 100 trials stops a failing run at about 57 us.
reset_reg gave the same ends at eighteen core periods from 689.6 to 740.7 ps
(runs/speed_grade_1_45.rst, "The staging check").
