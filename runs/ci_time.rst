CI time
=======

``make ci`` (called by ``.ci/run``) took 31.1 minutes from a clean clone at
commit 8b38f9c, with every step one after the other. We moved the steps
under ``make -j`` with a fixed share of the machine each, dropped no check,
and measured it again from a clean clone: 23.6 minutes, every step passed.

Where the time went
-------------------

The serial run, from the times of the files that each step wrote:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - model tests, PLL views, simulator runs, reset check and its failing case
     - 0.3
   * - pair bench (sign-off)
     - 1.4
   * - top bench, coverage and mutants (sign-off), mutants 8.5 of it
     - 10.3
   * - pair flow to the finished layout, views, top flow, pictures
     - 5.0
   * - slack, router and floorplan checks, pair shift simulation
     - 2.0
   * - equivalence of both levels
     - 0.5
   * - macros, grid and routing (sign-off), pair and top
     - 6.9
   * - early sign-off of both placed levels
     - 4.8

Only the flows depend on each other. The benches need the sources alone, and
each level's early run needs only its placement.

What changed
------------

- ``make ci`` runs ``ci-steps`` with ``-j 5`` and output kept per step. Each
  flow job runs with ``THREADS=4``, each sign-off run with ``-j 4``, and the
  top's bench, coverage and mutants with ``-j 6``. ``CI_JOBS``,
  ``CI_THREADS``, ``CI_CORES`` and ``CI_MUTANT_CORES`` set these.
- The flows form one chain: pair placement, pair finish with its views and
  picture, top placement, top finish and picture. Every make call on a level
  rewrites that level's stage stamps, and the top's flow brings the pair's
  views up to date itself, so no two make calls on one level run at once.
- Each level's early sign-off starts at its placement. Its layout sign-off,
  equivalence and slack checks start when it is finished, and the pair's
  shift simulation with them.
- The top's bench run (with the mutants) and the flow chain start first.
- Placement hold is no longer judged (hold is not repaired there). Hold is
  judged on the tree's report of each level instead, which adds two quick
  checks. The failing cases of the slack check run with the other failing
  cases.

Measurement
-----------

Commit 726b878, cloned to a new folder with a new build folder, run as
``env -i HOME=/nonexistent PATH=$PATH FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT
CI=true bash .ci/run``:

::

   ci started at 04:51:11
   ...
   ci-top-bench done at 05:14:41
   ci: every step passed at 05:14:41

   real    23m33.147s
   user    126m27.340s
   sys     6m37.045s

.. list-table::
   :header-rows: 1

   * - step
     - done at
     - sign-off items (s)
   * - failing cases of the own checks
     - 04:51:16
     -
   * - pair placement
     - 04:52:48
     -
   * - pair bench
     - 04:53:44
     - bench 150
   * - pair flow, views, picture
     - 04:57:57
     -
   * - top placement
     - 05:00:11
     -
   * - pair equivalence
     - 05:01:23
     -
   * - pair slack, router, floorplan and shift checks
     - 05:03:16
     -
   * - pair early sign-off
     - 05:05:01
     - sdc 729
   * - top early sign-off
     - 05:06:20
     - sdc 181
   * - top flow, picture
     - 05:07:11
     -
   * - top slack, router and floorplan checks
     - 05:07:14
     -
   * - top equivalence
     - 05:07:28
     -
   * - pair macros, grid, routing
     - 05:07:55
     - routing 592
   * - top macros, grid, routing
     - 05:10:54
     - routing 216
   * - top bench, coverage, mutants
     - 05:14:41
     - bench 190, coverage 209, mutants 1,407

The machine was shared during the run. Other sign-off runs and a routing job
held the load average between 9 and 35 on its 15 cores. The flows took three
to four times as long as in the serial run, whose load was not recorded.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - serial (8b38f9c)
     - side by side (726b878)
   * - wall time
     - 31.1 min
     - 23.6 min
   * - CPU time (user)
     - 121 min
     - 126 min
   * - longest step
     - top bench with mutants, 10.3 min
     - top bench with mutants, 23.4 min
   * - flow chain to the last layout check
     - 26.2 min after the start
     - 19.7 min after the start

Open points
-----------

- The mutants now set the run's length. Under this load they took 1,407 s
  with six cores, against about 8.5 minutes in the serial run. ``make ci
  CI_MUTANT_CORES=10`` gives them more, which was not measured.
- Four cores make the pair's early sign-off (729 s, 190 s before) and the
  pair's routing check (592 s) slow, but both end well before the mutants.
- One measurement only, on a loaded machine. On an idle one both chains
  should end sooner.

Release 1.1 steps
-----------------

Release 1.1 adds three steps: the patched bench through sign-off
(ci-eco-bench), the ECO on CI's own pair with its checks (ci-eco-layout, after
the top's flow) and the patched bench in four states with the reset check
(ci-eco-sim, after the ECO). At d8cd9dd, beside the top's release run and the
hand-off, CI took 29.1 minutes; the ECO's step started at 22:49:38, when the
top's flow ended, and ended at 23:00:31; only the four-state runs came after
it (runs/release_1_1.rst). The margin to 30 minutes is small under such load,
and CI alone was not timed.

Release 1.2 steps
-----------------

Release 1.2 drops the three ECO steps, which main no longer builds, and adds
the frozen-layout check on both finished levels, the frozen-layout and power
breakdown cases, and checks the new cases of the review (a NaN power, a pin
with a POLYGON shape). From clean clones with an empty HOME, each beside the
first 17 to 23 minutes of a clean ``make signoff``:

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - result
   * - 864690e
     - 23.2 min (1,389 s)
     - rc 0
   * - 2deb936
     - 16.5 min (988 s)
     - rc 0

Later commits change documents, records and runs/signoff.csv only. CI alone
was not timed.

Release 1.3 steps
-----------------

Release 1.3 adds flat timing on CI's own build (``ci-flat-timing``), the
clock balance check, the timer-settings case of flat timing, the scan chain
cases of the floorplan check, and four staging cases of the bench
(``ci-bench-bad``), and ``make sim`` has no listed miss. From clean clones
with an empty HOME:

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - result
   * - 7093e46
     - stopped at 13 minutes by the top's placement stage check (-117.4 ps)
     - rc 2
   * - f6c273c
     - 9.6 min (578 s), its last minutes beside the start of the clean
       ``make signoff``
     - rc 0

After release 1.3
-----------------

The status-read change adds the status case to ``ci-bench-bad``
(``registers`` and ``reset_reg`` on the patched copy, 27 s) and doubles the
``registers`` run's simulated time. From clean clones with an empty HOME:

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - result
   * - 2422283
     - failed on the top's placement stage check (-50.0 ps), ended at 22
       minutes beside a clean ``make signoff``
     - rc 2
   * - d16e5ee
     - failed at 12 minutes on the top's layout targets (SLVT 30.54%), then
       stopped by hand
     - not recorded
   * - f8377ef
     - 18.1 min (1,087 s), beside a clean ``make signoff`` from its start
     - rc 0
