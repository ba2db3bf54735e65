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
       switch.
     - Register map; Wide memory words; Staging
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
fail the bench, and ``make ci-bench-bad`` runs the two staging cases with
checks/bench_bad.sh.

Staging across a register reset
-------------------------------

A register reset performs no register access, so it must not delay staging.
Each read, by contrast, pauses staging while it is in progress. reset_reg
checks both with five kinds of read (none, ``ID``, staged-capture point 250
slice 0, ``CAP_STATUS`` of pin 1, and the accumulator word of pin 6 at point 3),
and with the reset after an even and after an odd count of completed
accesses.

A status read cannot place the end of staging, since every access is taken
on a ``reg_clk`` edge 10 ns apart, which is 13.5 to 14.5 core cycles, and a
read moves the end by less than that. The test therefore reads back how far
staging has got. Staging takes one point a core cycle when not paused, so the
point reached at a known core edge fixes the end to one core cycle. A trial
runs as follows:

- A new value is written into pin 0's accumulator at a chosen point k.
- Staging is started. The register reset (30 ns) falls as the bench lowers
  ``reg_req`` after the start's ``reg_ack``, or the same time passes without
  it.
- The read under test is made.
- Slice 0 of staged-capture point k is read at a probe edge. It holds the new
  value exactly when staging had taken point k before the probe.

The probe's distance from the start in core edges, less the points taken,
is staging's lag, and the end (staging's last point) is 256 + lag core edges
after the start. Each trial bounds the lag from one side. A bisection over a
range of 64 cycles finds it exactly in five to eight trials. After a reset,
trials at the lag of the same read without one, and one cycle above it,
confirm it in two or three trials for each parity.
Start and probe edges are placed at least 30 ps from every core edge, from
the measured ``ref_clk`` period, so the distance between them in core edges
is exact.

The resolution is one core cycle. The shortest pause that the test must see
is that of an ``ID`` read, which the specification bounds only by the access
itself, at least one core cycle. The measured pauses are 7 to 12 cycles
(runs/speed_grade_1_45.rst, "The staging check").

The test fails when:

- the end after a register reset differs from the end of the same read
  without one, by even one cycle (a later end prints "a register reset
  delayed the end of staging");
- any read fails to end staging later than no read;
- a lag cannot be bracketed within its range (64 cycles without a reset,
  8 early to 40 late after one).

reset_reg gave the same ends at eleven core periods from 689.6 to 740.7 ps,
with trial starts spread over the whole core period (runs/speed_grade_1_45.rst,
"The staging check").
