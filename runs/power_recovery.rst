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

Changes
-------

Memory clock gates (RTL, 2599c80, a924e35)
  Each of the pair's four memories takes its clock through a
  ``txffe_clock_gate`` whose enable is the memory's own chip enable and whose
  test enable is ``scan_en``. A memory does nothing in a cycle whose chip
  enable is low (sim/fakeram*.sv; the macros' Liberty has no other function),
  so the function at every port and register is unchanged. The locked bench,
  equivalence, the four-state reset check and sign-off's gate-level runs are
  the judges of that, and all pass. Expected saving from the table: 3.63 mW
  a memory times the share of cycles without an enable, about 14.4 mW a pair.
  Sign-off read 26.81 mW on the first layout with the gates (a partial run,
  power and timing only, on the development build of 2599c80), against
  41.74; the clean runs of 864690e and 2deb936 built the same pair.

  The top's two 256x128 memories got the same gate first. The top's tree
  then put the core registers 65 to 80 ps later at FF relative to the pairs'
  clock pins (the DAC outputs' reference moved from 372 to 445-452 ps at FF),
  hold repair padded the DAC outputs with two or three buffers, and their
  setup missed by 4.8 to 6.3 ps in the flow. We did not find the cause in the
  tree builder, and the top's memories stay ungated in this release
  (a924e35). That leaves about 7.5 mW of the die's figure where it was.

Top layout (1fbb578, 2deb936)
  Release 1.1's bus master placed its output registers and buffers in the
  north strip on both sides of the PLL, and a bus bit whose cells stood on
  both sides routed down round the PLL and back up (335 ps of slew at
  sign-off on one such net, which is why the routed repair aims at 285 ps).
  Now the bus master's registers take a band of rows across the centre
  column below the PLL, the gaps beside the PLL hold no cell while cells are
  placed (a blockage in each row between its taps, taken out again before
  the ECO's fill), and after global placement the cells of nets with pins on
  both sides of the PLL move below it (flow/top/pll_sides.tcl, 206 cells).
  Every output bit of the bus master now leaves the column on two branches,
  one up each gap, and no such net has cells in both halves of the north
  strip.

  The cause is removed for the bus master's outputs only. The repairs after
  placement estimate wires straight across the PLL and put buffers and
  rebuilt logic on both sides again: release 1.1's final layout had 157 nets
  with pins on both sides above the PLL's south edge; the layout of 2deb936
  has 93 after placement and 97 in the final layout, most of them the LMS
  seed selection (76) and eleven rb_wdata branches that split west of the
  PLL (counted on the clean run's place.odb and final.odb; 864690e had 93
  and 85). A second move after
  the setup repair at placement, and one before it, both made setup worse by
  35 to 110 ps later in the flow and were not kept. The move also treats the
  core clock net, before the tree exists, as a net across the PLL and so
  moves the east-side registers above the PLL's south edge into the column
  (21 in release 1.1, 3 now); skipping clock nets changed the placement and
  the ECO then ended 109 ps short, so this release keeps it. The routed
  repair's slew target therefore stays at 285 ps.

  The LMS seed registers take their clock through one more buffer on each
  leaf net after the tree (flow/top/seed_skew.tcl), and a second one on the
  routed layout. The pair's views of release 1.2 give ``lms_seed`` 32 ps more
  at light load than release 1.1's (459 against 427 ps at SS); the seed
  register behind that pin sits on its own clock gate, not on a memory's, and
  we did not trace the difference. The tree had put the seed registers about
  60 ps ahead of the core registers' mean, and their paths onward keep about
  100 ps.

Closing on the routed layout (2deb936)
  Sign-off of the make signoff at 864690e read the far pairs' paths 5 to
  10 ps later than the flow's extraction: stg_point to pair 3 -5.3 ps, pair
  0's seed -0.9 ps, rb_wdata to pair 3 -0.5 ps, and a port with no buffer
  (setup repair after the tree had folded reg_wdata[21]'s buffer into an
  AO32). The top now keeps a buffer on every port through its repairs, and
  the ECO stage moves the staging and bus registers one buffer earlier on the
  routed tree (flow/top/bus_taps.tcl; the paths into them keep 121 ps) and
  gives the seed registers' late tap a second buffer
  (flow/top/seed_second_tap.tcl). On that layout sign-off's slack and
  electrical checks passed at +1.45 ps setup and +4.4 ps hold (a partial run
  on a development build whose top DEF equals the one the clean run of
  2deb936 then built).

What did not work
-----------------

Each line is a development run of the flow with one change on the sources
of the time (between 2599c80 and 2deb936, with the top flow's changes before
they were committed), none of them committed. Each is judged by the flow's
final report (setup at SS on the flow's extraction) and, where given, by
sign-off's slack and electrical checks on it.

.. list-table::
   :header-rows: 1

   * - change
     - result
     - kept
   * - the top's two memories gated too
     - the top's core registers 65 to 80 ps later at FF against the pairs,
       DAC outputs padded for hold, setup -4.8 to -6.3 ps
     - no
   * - the pair's profile-memory gates (and the capture-memory gates) fed
       one level up the pair's tree, to give the read paths the gate's delay
       back
     - pair +2.6 (+3.1) ps against +9.1; the top's tree then built 70 to 80 ps
       later and the phase-code registers missed by up to 74 ps; cause not
       found
     - no
   * - a buffer beside each of the 400 lms_seed pins at the top
     - tree moved again, the reset register's paths to the phase-code
       registers -38 ps
     - no
   * - the move across the PLL again after the setup repair at placement
     - setup -36.6 ps at the end of the flow
     - no
   * - the move across the PLL before the setup repair at placement
     - flow +8.8 ps, but sign-off read 330 ps of slew on two rebuilt cells, a
       port without a buffer and -2.3 ps on ``pat_valid`` to pair 3
     - no
   * - port buffers marked do-not-touch after placement
     - the ECO ended at -141 ps; the repairs' own setting that keeps port
       buffers replaced it
     - no
   * - the move across the PLL skipping clock nets (review finding P1)
     - the ECO ended at -109 ps after its second round
     - no
   * - the bus registers' early taps at the tree instead of the routed
       layout
     - 400 ps of slew on rebuilt cells after routing, the ECO started at
       -82 ps
     - no, moved to the ECO stage

Result
------

Sign-off's power in the clean make signoff at 2deb936, broken down as before
(runs/power/txffe_pair_1_2.rst, runs/power/txffe_1_2.rst). The memories'
clock pins now toggle 0 to 23 times a microsecond, against 2,696.

.. list-table:: The pair, by class
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - memories (instance table)
     - 15.03
     - 0.58
   * - fixed memory load of the locked limits
     - 11.00
     - 11.00
   * - registers
     - 8.79
     - 8.79
   * - clock tree buffers
     - 4.30
     - 3.82
   * - logic from synthesis
     - 2.11
     - 2.12
   * - buffers added by the flow
     - 0.48
     - 0.45
   * - clock gates
     - 0.04
     - 0.05
   * - pair in all (goal at most 37.5)
     - 41.74
     - 26.81

.. list-table:: The pair, largest units (both pins together)
   :header-rows: 1

   * - unit
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - profile memories with their logic
     - 7.59
     - 0.40
   * - capture memories with their logic
     - 7.57
     - 0.32
   * - cells without hierarchy (flattened logic, tree, flow buffers)
     - 6.89
     - 6.40
   * - FIR lanes
     - 5.86
     - 5.86
   * - pin top level, edge shaper, averager, DAC stage
     - 2.16
     - 2.16

.. list-table:: The die, by class
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - four pairs at their own figure
     - 166.97
     - 107.23
   * - PLL and the top's two memories (instance table)
     - 15.01
     - 15.01
   * - fixed memory load of the top's limits
     - 10.00
     - 10.00
   * - top registers, tree, logic and buffers
     - 3.56
     - 3.89
   * - die in all (goal at most 178.0)
     - 195.53
     - 136.13

The top's own cells draw 0.33 mW more, from the buffers and taps of its new
layout. The top's memories (7.5 mW) and the pair's registers (8.8 mW, 5.9
of it in the FIR lanes, which load every cycle) are what remains to gain.
