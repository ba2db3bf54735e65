Review of the top's RTL changes for setup at SS
===============================================

We reviewed the top's RTL changes of commits 2cd1efa to 7184956 (phase-code
stage register, the taps' copies of mu, three product stages, carry-save step
stage) against doc/interface.rst and model/txffe_model.py. The questions and
answers stand as cases T1 to T8 in doc/design_review.rst. None shows a fault
in the RTL, so no test is left failing and rtl/ is unchanged.

Bench
-----

The bench expected an LMS latency of 13 and failed its lms run with ``LMS
latency 14, expected 13``. It now expects 14, the specification's figure.

Two gaps were found in what the bench could see. A step error of one, or an
error in ``d`` below 2^16, shows at the ports only where it moves a rounded
tap. The lms run therefore gained a one-pass sweep on pin 7 whose points put
every accumulator where the following corner step (``|e|`` 65535, ``r`` from
-1024 to 1023, mu 255, both signs of ``d``) leaves it exactly on a rounding
edge. The phase-code latency was not pinned either, since the bench's capture
model answered 3 cycles after the PLL's pins changed and the runs used settle
4 or more. The capture run now ends with two averager runs in which the
capture answers in the cycle after the PLL takes the code and every sample is
valid, with settle 3 (all samples new) and settle 2 (the first sample is the
previous point's).

The lms run also gained a 40-pass sweep at mu 5 that a refused start and a
plain ``LMS_CTRL`` write, both at mu 250, must not disturb, after the sweep at
mu 255. A tap bench (tb/txffe_lms_tap_tb.sv, run by tests/test_lms_tap.py in
Verilator) compares ``step_shifted`` with ``floor(e r mu / 2^16)`` over all
256 values of mu, 561,152 steps in all.

We ran changed copies of the RTL, kept outside the work tree, in the
four-state simulator. "Run alone" is a temporary copy of the bench that ran
only that sweep:

.. list-table::
   :header-rows: 1

   * - change
     - check
     - result
   * - ``pll_phase_code`` fed straight from the pairs (latency 1)
     - capture, settle 2
     - fail, e.g. ``sum with settle 2 at 8800 reads fffff000, expected fffffcf3``
   * - one more phase-code stage (latency 3)
     - capture
     - fail in the first averager run (settle 4), before the new checks
   * - ``step >>> 11`` as a truncation toward 0, as a ceiling, plus 1, minus 1
     - lms, rounding edges (run alone)
     - each fails at the first corner point (update 11)
   * - ``step_carry[5]`` forced to 0
     - lms, reset_both, rounding edges (run alone), tap bench
     - the bench runs pass, the tap bench fails (``TAP FAIL mu 3: step -2,
       expected -1``)
   * - ``step_size`` loaded only while it is 0, so a later start's mu is
       missed
     - lms
     - fail in the second sweep, before the new checks
   * - ``lms_mu`` loaded by every ``LMS_CTRL`` write and ``step_size`` at
       every edge
     - lms, mu held (run alone)
     - fail, ``codes ... match no LMS update from 398 of 961``

Results
-------

.. list-table::
   :header-rows: 1

   * - run (commit)
     - before (ced7eba)
     - after (bench of dfc5f9d, unchanged since)
   * - ``python3 -m pytest -q tests``
     - 58 passed
     - 59 passed
   * - ``make sim``
     - lms fails on the latency, 10 runs pass
     - all 11 runs pass
   * - ``make reset_check``
     -
     - RESET CHECK PASS
   * - sign-off lock, design, bench
     - bench 15 of 16
     - PASS, 16 of 16
   * - ``lms_latency_cycles``
     - 14 (measured), 13 expected
     - 14 on seven sweeps
   * - simulated time of lms, capture (watchdog 80 us)
     - 45 us, 55 us
     - 59 us, 66 us
   * - mutants, all and control (bars 85%, 70%)
     - 100%, 85% (last whole run, older RTL)
     - 93.3% (28 of 30), 65% (13 of 20), fail

The figures before come from runs/top_rtl_closure.rst, and the simulated times
and mutants before from the last whole sign-off of the top. We ran the rest
after. The sign-off runs were ``signoff run signoff/txffe.toml --only
lock,design,bench --out build/so_bench`` and ``--only mutants --out
build/so_mut``. The simulated times are Verilator's in the sign-off bench.

Mutants
-------

The mutant check fails on control logic, 13 of 20 caught against 14 needed::

   FAIL  mutants      1 of 2 items passed, 397 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

The draw is the one of the last whole run, and every mutant that the
simulations decide has the same verdict as there. What changed is that the
sign-off command no longer runs its proof that a survivor changes nothing at
the outputs. It writes the flattened design as spread.blif and gives up above
40,000,000 bytes, and the RTL of ced7eba, with its 785 new flops, writes
40,082,435. The last whole run proved survivors 5 and 20 (all) and 97, 105
and 106 (control) equivalent and set 108 aside, and redrew them. Here they
count as survivors. The other three, 91, 96 and 100, survived there too. 91
and 100 only change ``count_low_zero`` and ``pass_low_zero`` where the next
point or the next start reloads them, and 96 needs an averager run of 512
passes (about 0.6 ms of simulated time), far past the bench's watchdog. No
test can reach any of the seven within the runs' time, so the bar needs a
``tool:`` row in signoff/pending or a smaller design for the proof, both
outside this review.

Not checked
-----------

- The tap bench runs under pytest, outside the sign-off bench, so the sign-off
  mutants cannot count on it.
- Scan shift, equivalence, gate-level simulation, coverage and timing of the
  changed RTL were not run. The top's chains hold 785 more flops and need a new
  layout before the chain check can run.
- The capture run now ends 14 us before its watchdog and the lms run 21 us.
