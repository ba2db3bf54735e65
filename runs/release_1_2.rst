Release 1.2
===========

Release 1.2 is commit 2deb936: release 1.1's function at lower power, with the
same outline, pins and top floorplan (runs/power_recovery.rst). This record
holds its clean run, its release bars, the hand-off and CI, and the first
clean run at 864690e, which failed at the top.

Clean run, commit 2deb936
-------------------------

``make signoff`` in a clean checkout with an empty build folder, 8 threads,
95 minutes, exit 0. CI ran beside its first 17 minutes. Both levels'
DEF equal those of the development build of the same commit byte for byte.

::

   SIGNOFF PASS txffe_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS frozen layout build/pair/final.def: outline, 739 pins in order and 4 macros as in signoff/frozen/txffe_pair.tsv
   PASS frozen layout build/top/final.def: outline, 1629 pins in order and 7 macros as in signoff/frozen/txffe.tsv
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (24 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 985
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 0.89% on VDD and 1.01% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW          (the whole-load case, which must fail)

The drop stand-in gives 0.86% on VDD and 0.56% on VSS at the PLL's own pins
(0.87% and 0.56% in release 1.1), and its whole-load case gives sign-off's
4.2526% and 2.6830% against sign-off's 4.2529% and 2.6839%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (8a3ebf6)
     - release 1.2 (2deb936)
   * - pair power on sign-off's workload
     - 41.74 mW
     - 26.81 mW (goal at most 37.5)
   * - die power
     - 195.5 mW
     - 136.1 mW (goal at most 178.0)
   * - pair setup, SS / TT / FF
     - +11.8 / +46.0 / +58.0 ps
     - +19.6 / +54.2 / +68.2 ps
   * - pair hold, worst (FF)
     - +8.9 ps
     - +7.1 ps
   * - top setup, SS / TT / FF
     - +11.0 / +86.6 / +125.4 ps
     - +1.5 / +89.1 / +112.3 ps
   * - top hold, func FF / shift SS
     - +13.4 / +33.2 ps
     - +13.8 / +4.4 ps
   * - flat timing, func setup / hold SS / hold FF
     - +10.0 / +18.5 / +9.5 ps
     - +3.6 / +24.4 / +3.5 ps
   * - flat timing, shift setup / hold FF
     - +179.3 / +9.5 ps
     - +140.4 / +3.6 ps
   * - PLL phase code setup / hold FF, lock
     - +371.5 / +75.5, +97.1 ps
     - +408.1 / +53.5, +235.3 ps
   * - pair static drop (sign-off)
     - 0.75%
     - 0.38%
   * - top static drop at the PLL's pins (sign-off, tool row)
     - 4.26% / 2.69%
     - 4.25% / 2.68%
   * - coverage pair / top (lines, branches)
     - 99.6, 99.0 / 98.6, 97.6%
     - 99.6, 99.0 / 98.6, 97.6%
   * - mutants pair / top (all, control)
     - 86.7, 85 / 93.3, 75%
     - 86.7, 85 / 93.3, 75%
   * - top SLVT share
     - 10.2%
     - 16.6%
   * - synthesized cells, pair / top
     - 54,300 / 23,671
     - 54,117 / 23,396
   * - register bus's worst slew (scripts/register_bus_slew.tcl on
       sign-off's SS parasitics)
     - 279.8 ps
     - 279.5 ps

The top's setup margin is thin: +1.5 ps at SS, after the ECO's clock taps on
the routed layout. The register bus's worst slew is on one of the eleven
rb_wdata nets that still have cells on both sides of the PLL (rebuffer3191 in
the east half of the north strip, driven from the west half), so the routed
repair keeps its 285 ps target.

Release bars, commit d9d9fe4
----------------------------

``signoff run --release`` at d9d9fe4 (2deb936 with the run's figures in
runs/signoff.csv) on the same build, both levels side by side with the
hand-off, about 65 minutes::

   SIGNOFF PASS txffe_pair: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL  ir           2 of 4 items passed, 1497 s
   SIGNOFF FAIL txffe (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top's record check passed 20 of 20 and its goals 5 of 5; its bars fail
on the IR ``tool:`` row alone, as release 1.0's and 1.1's did.

Hand-off, commit d9d9fe4
------------------------

``make handoff`` in the same checkout at d9d9fe4 (2deb936 with the run's
figures in runs/signoff.csv), on the same build, 11.5 minutes, exit 0::

   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS handoff GDS: the top holds the txffe_pair GDS, equal on every layer
   PASS handoff manifest: 52 files of commit d9d9fe407977 (clean tree), every sha256 matches, every part present

CI
--

From clean clones with an empty HOME, beside the clean runs: 864690e 23.2
minutes and 2deb936 16.5 minutes, both exit 0 (runs/ci_time.rst).

First clean run, commit 864690e
-------------------------------

The first clean run (8 threads, started 00:41) built the same pair, which
signed off (29 passed, 26.81 mW), and a top that failed: setup -5.3 ps (stg_point
to pair 3, six endpoints, 12.7 ps in all) and one port with no buffer
(reg_wdata[21]); power 136.03 mW and every other check passed, the IR row
open. make stopped there. Commit c3545c7 keeps the top's port buffers
through repair, and 2deb936 mends the setup misses on the routed layout
(runs/power_recovery.rst).
