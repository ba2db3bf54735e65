Top, lock and phase-code registers beside the PLL
=================================================

Run: ``make finish LEVEL=top`` with the same pair views as the first routed
run, and one change: an inclusive region 6 um high under the PLL's signal
pins holds the 65 registers of the lock and phase-code block.

In the first routed run those registers were placed in the column with the
LMS engine, five buffers from the PLL, and the phase code failed its 80 ps
setup at the PLL by up to 142.8 ps::

   u_lock_phase.pll_phase_code[31]/CLK      570.02  (clock network delay)
   u_pll/phase_code[31] (txffe_pll)         831.48  data arrival
                                            688.70  data required   -142.78

The block holds registers only, so its region keeps no logic apart from its
registers (unlike the unit regions of the first top placement).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, routed (ps)
     - -142.8
     - -106.0
   * - TNS, routed (ns)
     - -5.8
     - -3.7
   * - phase-code endpoints failing
     - most of the 64
     - none
   * - worst hold at SS, routed (ps)
     - +19.5
     - +30.5 (tree step)
   * - router violations
     - 0
     - 0

The worst paths are now inputs of the pairs from across the die, ``pat_valid``
into pair 3 (-106.0 ps) and the register bus and ``lms_taps`` into pair 3.
They wait for the clock structure of the plan: the top's registers balanced to
the pairs' register arrival and the early branch for the lock and phase-code
registers, which are not built yet.
