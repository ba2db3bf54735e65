Bench run long_average
======================

The longest averager start in the bench was 2^2 passes, although the
specification allows ``m`` up to 20 - ``n``. Mutants 96 and 100 keep the
pass count from borrowing into its upper byte, so a start with ``m`` of 9 or
more never finishes, and both survived (runs/mutant_survivors.rst). The new
run ``+test=long_average`` closes that hole. It is the bench's twelfth run,
the most that sign-off allows.

The run
-------

The run starts the averager of all eight pins with ``n`` 0, ``m`` 9 and
``settle`` 0, which is 512 passes over the 256 points. It was written from
the specification (Capture averager, Staging and the pin registers), not from
the RTL.

With ``settle`` at 2 or less the specification gives the first eligible
sample to the previous point. The run therefore makes each pin answer one
fixed value whatever its phase code, with every sample valid. Each sum is
then exactly 512 times the pin's value, whatever the timing. The values are
-2048, 2047, -1, 1, -1371, 999, 1234 and -700 on pins 0 to 7, so both ends of
the sample range are used.

- Before the start, six words of each pin are written with stale values,
  which the first pass must replace.
- Every 8,192 core cycles the run reads ``CAP_STATUS`` of every pin (busy or
  done, never refused) and the word of pin 0 at point 128. That word must
  always hold a whole number of passes, which never falls and never exceeds
  512. At least one poll must find it between 256 and 512 passes.
- At the end ``CAP_STATUS`` must read done with current point 255, the phase
  codes at the PLL must be 255, and seven words of each pin must hold 512
  times its value. Done is then cleared and read back.
- Staging follows, and seven staged words must hold ``sat16(floor(sum /
  2^9))`` for every pin, which is the pin's value.

``CAP_STATUS`` has no pass count in the specification (busy, done, refused
and the current point), so passes are read from the partial sums instead.

The run has its own bound of 760,000 core cycles from the start, 15% above
the finish on the RTL. Past it, the run fails with ``BENCH FAIL ...
long_average: the averagers are not done ...``. The bench's watchdog is
700 us for this run alone and stays at 80 us for the others.

Results on the RTL
------------------

The figures below are from commit 086118c, whose RTL is unchanged. Later
commits change documents and the pair's list of runs only.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated
     - wall time
   * - ``signoff run signoff/txffe.toml --only bench`` (Verilator), twice
     - 17 of 17 items pass, ``test=long_average`` BENCH PASS
     - 502 us
     - 23.7 s, 24.0 s
   * - ``make build/sim/long_average.log`` (the project's four-state
       simulator)
     - BENCH PASS
     - 502 us
     - 4.2 s

Every run printed ``bench: long_average done within 660206 core cycles of
the start``, from the poll that found all eight pins done. The poll before
it came about 9,000 cycles earlier.

The bench's total ``rtl_simulation_s`` as sign-off reports it:

.. list-table::
   :header-rows: 1

   * - sign-off run
     - runs
     - ``rtl_simulation_s``
     - bench check (s)
   * - last whole run, /var/cache/txffe-final/signoff/txffe/report.json
     - 11
     - 13.6
     - 96
   * - ``--only bench``, 086118c, first
     - 12
     - 42.4
     - 95
   * - ``--only bench``, 086118c, second, machine otherwise idle
     - 12
     - 41.9
     - 105

An earlier run of the same passing path (before the failure exits were
moved forward) gave 34.6 s, with 20.2 s for the new run. Sign-off now adds
the note::

   note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The 40 s is an aim of the sign-off command, not a bar, and the check passes.
The new run is more than half of the bench's time. Its 655,000 cycles are
set by 512 passes of 256 points at about 5 cycles each, and we found nothing
in the bench to take out. Running with the output check off (every DAC code
is 128 while no pattern runs) was no faster.

The failing case
----------------

Two copies of rtl/ outside the project, each built with the same Verilator
command as the sign-off bench, had the averager's borrow flag tied low:

- as mutant 100, ``pass_low_zero`` set to 0 at the end of each pass;
- as mutant 96, also set to 0 at the start.

Each copy was built with the committed bench and run as sign-off runs it
(``+verilator+seed+1 +test=long_average +period_ns=5.926``). Both fail, and
the real RTL passes in the same build (the sign-off bench runs above):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
     - at
   * - copy as mutant 100
     - ``BENCH FAIL ... long_average: pin 0 point 128 at 517 passes after
       510``
     - 493 us
   * - copy as mutant 100, start of all ones
     - the same
     - 493 us
   * - copy as mutant 96
     - the same
     - 493 us
   * - rtl/
     - BENCH PASS
     - 502 us

The pass-count poll catches the fault before the run's own bound, because
pin 0 goes on past 512 passes. The bound fails the run where the mutated
pin is not pin 0, as with sign-off's mutant 96 below.

Mutants
-------

``signoff run signoff/txffe.toml -j 3 --only mutants`` at 086118c gave::

   PASS  mutants      2 of 2 items passed, 1023 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

96 and 100 are now caught by ``test=long_average``. 100 sits in pin 0
(``u_pair0.g_pin[0]``) and fails at the pass-count poll (517 passes after
510 at 493 us). 96 sits in pin 5 (``u_pair2.g_pin[1]``) and fails at the run's own bound (768,744 cycles at 574 us). The
survivors are 5, 20, 91, 97, 105, 106 and 108.

.. list-table::
   :header-rows: 1

   * -
     - last whole run
     - 086118c, ``--only mutants``
   * - control mutants caught
     - 13 of 20 (65%)
     - 15 of 20 (75%)
   * - all mutants caught
     - 28 of 30
     - 28 of 30

The check builds its own mutated bench, which ran ``test=long_average`` in
31 s. It runs the new run twice with no mutant on, and then for each mutant
that no shorter run catches, which were nine. Those eleven runs took 395 s
of processor time (the mutated runs 31 to 47 s each on a machine with a
load of about 8). The whole check took 1,023 s with 3 jobs.

The pair
--------

The pair is tested inside the same bench (designs/txffe_pair.json), and the
run was added to its list too, in a commit of its own. At that commit
``signoff run signoff/txffe_pair.toml --only bench`` passed (15 of 15 items,
``rtl_simulation_s`` 31.8 against 13.0 in the last whole run), and ``-j 4
--only mutants`` gave::

   PASS  mutants      2 of 2 items passed, 818 s
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (5 others proved equivalent)

Control went from 75% to 80%: 113 (``pass_low_zero`` held at 0 after a
redone read) now fails at the pass-count poll. 109, which compares
``pass[7:0]`` with 0 instead of 1, survives. It sets the flag one pass late,
so the count borrows one pass late and gains one pass at 0xFF in each block
of 256, which gives the same number of passes for every ``m``. We take it
to be equivalent, by this reading and not by proof.

Coverage
--------

``signoff run signoff/txffe.toml -j 2 --only coverage`` at 086118c passed in
136 s (119 s in the last whole run). The new run covers lines 164 and 165
of rtl/txffe_averager.sv, the borrow into the upper byte of the pass count,
and three more of its branches.

.. list-table::
   :header-rows: 1

   * -
     - last whole run
     - 086118c
   * - lines
     - 98.39% (975 of 991)
     - 98.59% (977 of 991)
   * - branches
     - 96.86% (401 of 414)
     - 97.58% (404 of 414)

Gate-level simulation
---------------------

The whole gatesim check was not run. Instead the bench of this commit was
built with the same Verilator command as the check, on copies of the check's
flattened netlists of the last whole run (``gatesim/synth/flat.sv`` and
``gatesim/final/flat.sv`` of /var/cache/txffe-final/signoff/txffe/), and
``test=long_average`` ran from the check's four starts. The RTL is unchanged
since that build.

.. list-table::
   :header-rows: 1

   * - netlist
     - seed1, seed2, seed3, ones
     - wall time each
   * - synthesized
     - BENCH PASS from all four
     - 26 to 32 s
   * - final
     - BENCH PASS from all four
     - 48 to 52 s

Those eight runs took 314 s of processor time, which is what the new run
adds to the gatesim check. The whole check took 368 s in the last whole run.

Cost in CI
----------

``make ci`` took 23.6 minutes in the last measurement (runs/ci_time.rst),
and its longest step is the top's bench, coverage and mutants with 6 cores.
The new run adds to that step:

- bench: one run of about 24 s, which runs beside the shorter ones;
- coverage: one instrumented run of 19 s;
- mutants: two clean runs of 31 s each, one after the other, before any
  mutant starts, and then 332 s of processor time over nine mutants, about
  55 s on six cores.

That is about 2 minutes on the longest step with an idle machine. Under the
load of the last measurement, where the step took 2.3 times as long as in
the serial run, it becomes about 5 minutes, so ``make ci`` should take about
28 minutes against the limit of 30. This was not measured. If it comes
closer, ``CI_MUTANT_CORES`` can be raised. ``make sim`` grows by 4.2 s,
beside the longer steps.

Not checked
-----------

- The whole gatesim check was not run on either level, and neither was
  ``make ci``. The CI figure above is an estimate, and it leaves out the
  pair's bench step, which grows by about 20 s beside the longer steps.
- Only ``m`` 9 with ``n`` 0 and ``settle`` 0 is run. Longer runs (``m`` 10
  and more, or ``n`` and ``m`` together near 20) would take the bench far
  over its time budget.
- The fixed answer checks the number of passes and the sums, but not which
  point a sample lands on. The capture run checks that.
- The throw-away copies tie the flag low in every pin, where sign-off's
  mutants change one instance.
