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

Taken out again
---------------

With the pair rebuilt under its 10% repair margins, its views changed a little,
and the same region then left the top's global route with 2,731 overflows,
the tightest spot at the PLL's south-west corner (147% of what detailed
routing can fill), and the route stopped (GRT-0116). The 64 phase-code nets
come from all four pairs, and the region drew those of pairs 0 and 1 through
the west gap to the middle of the PLL's south edge. Without the region, the
same netlist and views route with no violation and a worst slack of -92.9 ps
(TNS -6.9 ns), again on the phase code and on one LMS product stage
(-80.1 ps). The region is dropped until the lock and phase-code registers get
their early branch and a place that does not crowd the gap.
