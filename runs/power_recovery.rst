Power recovery (release 1.2)
============================

Release 1.2 keeps release 1.1's function, clock, outline, pins and top
floorplan and lowers the power that sign-off reads on the locked workload.
Targets, as goals in signoff/txffe_pair.toml and signoff/txffe.toml: at most
37.5 mW a pair (release 1.1: 41.74) and 178.0 mW for the die (195.5).

Release 1.1's breakdown
-----------------------

Sign-off's power tables of the clean make signoff at 8a3ebf6 (the run that
release 1.1's figures come from), broken down by scripts/power_breakdown.py
from each run's report.json, power/instances.tsv and activity/activity.tcl:
runs/power/txffe_pair_1_1.rst and runs/power/txffe_1_1.rst. Power is at the
typical corner on the workload window that sign-off takes from the bench
(12,063 ns).

The pair's 41.74 mW:

.. list-table::
   :header-rows: 1

   * - class
     - mW
     - share
   * - four memories (instance table)
     - 15.03
     - 36.0%
   * - fixed memory load of the locked limits (power.macro_mw: 2 x 4.0 + 2 x 1.5)
     - 11.00
     - 26.4%
   * - registers (11,637, nearly all SDFHx1)
     - 8.79
     - 21.1%
   * - clock tree buffers (629)
     - 4.30
     - 10.3%
   * - logic from synthesis
     - 2.11
     - 5.1%
   * - buffers added by the flow
     - 0.48
     - 1.1%
   * - clock gates (67)
     - 0.04
     - 0.1%

The largest single line is the memories: each of the four reads 3.626 mW of
internal power, the same for all four, whatever their use. The macros' Liberty
views put 1.345 pJ on each rising and each falling edge of the clock pin with
no condition, so each memory costs 2.69 pJ a cycle at 1.35 GHz, 3.63 mW, while
the workload enables the capture memories in no cycle at all and the profile
memories in 0.84% and 0.75% of cycles (ce_in in sign-off's activity). The
pins' FIR lanes hold the next largest share: 3,200 registers that load every
cycle, 5.86 mW, which is the datapath's own work.

The die's 195.5 mW is four pairs at their own 41.74 mW (167.0, 85.4%), the
configuration's fixed 10 mW for the top's two memories, the PLL's 7.5 mW, the
top's two memories at 3.76 mW each (enabled in no cycle of the workload), and
3.6 mW of top logic, registers, buffers and clock tree.

So the memories' clock pins are 15.0 of the pair's 30.7 mW that the layout
decides, and 75.6 mW of the die's 195.5.
