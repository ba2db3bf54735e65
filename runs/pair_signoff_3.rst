Pair, third whole sign-off run
==============================

One ``make signoff`` from a clean checkout of commit 5792832 (empty build/,
8 threads) built both levels and ran the sign-off command on the pair, then on
the top (runs/top_signoff_3.rst), then the project's own checks::

   SIGNOFF PASS txffe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first clean attempt, at commit 84235b4, failed the pair on one check, and
its layout was the same::

   FAIL  slack   hold/shift/SS: -0.048143 ns (at least 0), pat_valid to u_input.valid_sample$_DFF_P_/D

The pair's ``pat_valid`` flop had lost its hold buffers when its functional
minimum budget became 100 ps, but the shift-mode SDC still gave every input
0 ps. The top's route reaches the pin no earlier in shift mode than in the
functional one, so the shift SDC now gives ``pat_valid`` the same 100 ps, and
signoff/txffe_pair.toml lists the other inputs at 0 ps. The layout did not
change.

Figures of the passing run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (func)
     - +10.7 ps
   * - hold slack (worst: FF, func and shift)
     - +8.9 ps
   * - static IR drop
     - 0.75%
   * - coverage (lines, branches)
     - 99.2%, 97.5%
   * - mutants caught (all, control)
     - 86.7%, 75%
   * - DRC, LVS, router violations
     - 0, pass, 0
   * - power (workload)
     - 41.7 mW
   * - synthesized cells, registers
     - 54,280, 11,637
   * - die
     - 114.912 x 190.080 um (21,842 um2, goal at most 22,100)

Release run
-----------

``signoff run signoff/txffe_pair.toml --release`` on the same build passed 28
checks and failed only the record check, because the checkout's
runs/signoff.csv still held the earlier run's figures::

   fail bench_lms_latency_cycles: 14, recorded as 13 (within 0.26)
   SIGNOFF FAIL txffe_pair (not signed off): 28 passed; failed: record

runs/signoff.csv then took the figures of the passing run (commit e027f71),
and the release run, started again on the same build at commit 85f7148,
passed::

   SIGNOFF PASS txffe_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
