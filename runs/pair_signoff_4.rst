Pair, fourth whole sign-off run
===============================

One ``make signoff`` from a clean checkout of commit ed225ae (empty build/,
8 threads) built both levels and ran the sign-off command on the pair, then on
the top (runs/top_signoff_4.rst), then the project's own checks
(runs/release_1_0.rst)::

   SIGNOFF PASS txffe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pair's routed DEF is byte for byte that of commit 5792832: the package file
that both levels read changed (the top's fifth scan port), but the pair's
netlist did not. Its bench now also runs long_average, 512 averager passes
(runs/bench_long_average.rst), which catches pair mutant 113 as well.

.. list-table::
   :header-rows: 1

   * - figure
     - 5792832
     - ed225ae
   * - setup slack at SS (func)
     - +10.7 ps
     - +10.7 ps
   * - hold slack (worst: FF, func and shift)
     - +8.9 ps
     - +8.9 ps
   * - static IR drop
     - 0.75%
     - 0.75%
   * - coverage (lines, branches)
     - 99.2%, 97.5%
     - 99.6%, 99.0%
   * - mutants caught (all, control)
     - 86.7%, 75%
     - 86.7%, 80%
   * - bench time on RTL (``rtl_simulation_s``)
     - 
     - 45.0 s (CI ran beside it)
   * - power in the workload
     - 41.7 mW
     - 41.7 mW
   * - synthesized cells, registers
     - 54,280, 11,637
     - 54,280, 11,637
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The bench's runs take longer than sign-off's 40 s aim for them, which it
prints as a note. The twelfth run alone takes about 24 s, since it simulates
the 512 passes in full.
