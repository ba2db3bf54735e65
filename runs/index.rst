Runs
====

One row a run that decided something. Times and slacks are at SS (0.63 V,
100 C) with the SDC's OCV derates and uncertainty; placed figures use ideal
clocks, routed figures the flow's extracted parasitics (the flow's report, not
the sign-off command's). "-" is a stage the run did not reach. The routed rows
come from the flow at commit 760a66a, run again from a clean checkout with the
same figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - TAPS
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - pair, top
     - 8, 10
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,586 (pair, TAPS 8)
     - sizing.rst
   * - pair place 1
     - pair
     - 8
     - placement
     - -177.7
     - -241.8
     - +40.8
     - 5 edges (trial route)
     - -
     - 11,747
     - pair_place_1.rst
   * - top place 1
     - top
     - 8
     - global route
     - -1276
     - -349.5
     - +34
     - 150,605
     - -
     - 109,778 die
     - top_place_1.rst
   * - pair place 2
     - pair
     - 10
     - placement
     - +10.7
     - 0
     - +32.6
     - -
     - -
     - 13,026
     - pair_place_2.rst
   * - both routed
     - pair
     - 10
     - finished layout
     - +7.9
     - 0
     - +29.4
     - 0
     - 0
     - 13,339
     - top_route_1.rst
   * - both routed
     - top
     - 10
     - finished layout
     - -142.8
     - -5.8
     - +19.5
     - 0
     - 0
     - 97,535 (macros included)
     - top_route_1.rst
   * - top region under the PLL
     - top
     - 10
     - finished layout
     - -106.0
     - -3.7
     - +18.1
     - 0
     - 0
     - 97,535 (macros included)
     - top_route_2.rst
   * - pair sign-off 1
     - pair
     - 10
     - whole sign-off run
     - +11.8
     - 0
     - +12.6 (FF)
     - 0
     - 0 (DRC deck passes)
     - 21,842 die
     - pair_signoff_1.rst
   * - region taken out, pair with margins
     - top
     - 10
     - finished layout
     - -92.9
     - -6.9
     - +26.3
     - 0
     - 0
     - 97,577 (macros included)
     - top_route_2.rst
   * - pair sign-off 2
     - pair
     - 10
     - whole sign-off run
     - +17.8
     - 0
     - +7.0 (FF)
     - 0
     - 0 (DRC deck passes)
     - 21,842 die
     - pair_signoff_1.rst
   * - top clock runs 1 to 7
     - top
     - 10
     - finished layout
     - -498.7 to -102.1
     - -54.8 to -0.74
     - -33.0 to +34.6
     - 351 (run 2, stopped)
     - 0
     - 
     - top_clock.rst
   * - stitching after final placement (e49a5f7)
     - top
     - 10
     - finished layout
     - -93.0
     - -6.11
     - -2.4
     - 0
     - 0
     - 
     - top_clock.rst
   * - pair sign-off 3
     - pair
     - 10
     - whole sign-off run
     - +12.2
     - 0
     - +9.3 (FF)
     - 0
     - 0 (DRC deck passes)
     - 21,852 die
     - pair_signoff_2.rst
   * - pair sign-off 4
     - pair
     - 10
     - whole sign-off run, SIGNOFF PASS
     - +13.4
     - 0
     - +9.0 (FF)
     - 0
     - 0 (DRC deck passes)
     - 21,852 die
     - pair_signoff_2.rst
   * - top sign-off 1
     - top
     - 10
     - whole sign-off run
     - -68.5
     - 
     - -44.7 (shift, SS)
     - 0
     - 0 (DRC deck passes)
     - 121,702 die
     - top_signoff_1.rst
   * - top sign-off 2 (stopped)
     - top
     - 10
     - whole sign-off run, stopped before DRC
     - -105.6
     - 
     - -22.0 (shift, SS)
     - 0
     - not run
     - 121,702 die
     - top_signoff_2.rst
   * - top sign-off 3
     - top
     - 10
     - whole sign-off run
     - -109.3
     - -3.18 (flow -3.83)
     - -26.7 (shift, SS)
     - 0
     - 24 (M9.W.5)
     - 121,702 die
     - top_signoff_2.rst
   * - top sign-off 4
     - top
     - 10
     - whole sign-off run
     - -119.3
     - -3.20 (flow -4.06)
     - -36.7 (shift, SS)
     - 0
     - 0 (DRC deck passes)
     - 121,702 die
     - top_signoff_2.rst
   * - pair ``pat_valid`` flop without reset gate, budget 510 ps (12c9b08)
     - pair
     - 10
     - finished layout
     - +18.6
     - 0
     - +23.8
     - 0
     - 0
     - 13,327
     - pair_pat_valid.rst
   * - top closure runs 1 to 20 (phase-code region and early branch, hold in
       both modes, pair budgets, routed repair)
     - top
     - 10
     - finished layout
     - +19.7
     - 0
     - +22.7
     - 0
     - 0
     - 121,526 die
     - top_closure.rst
   * - top RTL for setup (phase stage, LMS step copies and stages)
     - top
     - 10
     - finished layout
     - -0.9 (LMS stages)
     - -
     - -
     - -
     - -
     - -
     - top_rtl_closure.rst
   * - top power grid (meshes, bump field)
     - top
     - 10
     - sign-off IR
     - -
     - -
     - -
     - -
     - 0
     - -
     - top_ir.rst
   * - top repair on global routes and ECO stage
     - top
     - 10
     - sign-off slack and electrical
     - -120.9
     - -
     - +18.5 (func)
     - 0
     - 0
     - -
     - top_eco.rst
   * - pair sign-off 3 (clean make signoff, 5792832)
     - pair
     - 10
     - whole sign-off run
     - +10.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 21,842 die
     - pair_signoff_3.rst
   * - top sign-off 5 (clean make signoff, 5792832)
     - top
     - 10
     - whole sign-off run
     - +4.1
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 121,526 die
     - top_signoff_3.rst
   * - top with a fifth scan port pair (development build, 8f01979)
     - top
     - 10
     - sign-off timing group
     - +26.4
     - 0
     - +11.2 (FF)
     - 0
     - -
     - 121,526 die
     - top_scan_chains.rst
   * - clean make signoff, 399cec0 (SLVT 31.9% at the top)
     - pair, top
     - 10
     - whole sign-off runs; layout targets failed
     - +10.7, +26.4
     - 0
     - +8.9, +11.2 (FF)
     - 0
     - 0
     - 121,526 die
     - release_1_0.rst
   * - pair sign-off 4 (clean make signoff, ed225ae)
     - pair
     - 10
     - whole sign-off run
     - +10.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 21,842 die
     - pair_signoff_4.rst
   * - top sign-off 6 (clean make signoff, ed225ae)
     - top
     - 10
     - whole sign-off run
     - +10.8
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 121,526 die
     - top_signoff_4.rst
   * - ECO of release 1.1 on the routed pair (4b8a555; clean run 8a3ebf6)
     - pair
     - 10
     - routed, extracted
     - +12.8 (new paths +14.8)
     - 0
     - +18.5 (new paths +51.1 FF)
     - 0
     - 0
     - 21,842 die
     - eco_cap_passes.rst
   * - release 1.1 sign-off (clean make signoff, 8a3ebf6)
     - pair, top
     - 10
     - whole sign-off runs of the ECO'd pair and top
     - +11.8, +11.0
     - 0
     - +8.9, +13.4 (FF)
     - 0
     - 0
     - 21,842, 121,526 die
     - release_1_1.rst
   * - release 1.2, first clean make signoff (864690e)
     - pair, top
     - 10
     - whole sign-off runs; top failed
     - +19.6, -5.3
     - 0, -0.013
     - +7.1, +2.3
     - 0
     - 0
     - 21,842, 121,526 die
     - release_1_2.rst
   * - release 1.2 sign-off (clean make signoff, 2deb936)
     - pair, top
     - 10
     - whole sign-off runs and every own check
     - +19.6, +1.5
     - 0
     - +7.1 (FF), +4.4 (shift SS)
     - 0
     - 0
     - 21,842, 121,526 die
     - release_1_2.rst
   * - 1.45 GHz grade (clean make signoff, 0e84380)
     - pair, top
     - 10
     - whole sign-off runs and every own check
     - +4.5, -31.1
     - 0, -0.625
     - +9.9 (FF), -1.6 (shift FF)
     - 0
     - 0
     - 21,842, 121,526 die
     - speed_grade_1_45.rst
   * - 1.45 GHz grade, third attempt (clean make signoff, 1e46db0)
     - pair, top
     - 10
     - whole sign-off runs and every own check
     - +9.3, +17.6
     - 0, 0
     - +4.8 (FF), +12.8 (FF)
     - 0
     - 0
     - 21,842, 121,526 die
     - speed_grade_1_45.rst
   * - 1.45 GHz grade, fourth round (development build, f6c273c)
     - pair, top
     - 10
     - finished, sign-off's top timing and the own checks
     - +9.3, +8.6
     - 0, 0
     - +4.8 (FF), +8.4 (FF)
     - 0
     - 0
     - 21,842, 121,526 die
     - speed_grade_1_45.rst
   * - release 1.3 (clean make signoff, f6c273c)
     - pair, top
     - 10
     - whole sign-off runs and every own check
     - +9.3, +8.6
     - 0, 0
     - +4.8 (FF), +8.4 (FF)
     - 0
     - 0
     - 21,842, 121,526 die
     - release_1_3.rst
   * - status read, top laid out again (708ac0e)
     - top
     - 10
     - global route, stopped 15 gcell edges short of tracks
     - -
     - -
     - -
     - 546
     - -
     - 
     - status_read.rst
   * - status read (clean make signoff, f8377ef)
     - pair, top
     - 10
     - whole sign-off runs and every own check
     - +9.3, +9.1
     - 0, 0
     - +4.8 (FF), +7.7 (FF)
     - 0
     - 0
     - 21,842, 121,526 die
     - status_read.rst

Other records: flat_timing.rst (flat timing of both levels and its fidelity),
review_top_rtl.rst (review of the top's RTL changes and the bench's new
checks), mutant_survivors.rst (the own check that stands in for sign-off's
survivor proof), handoff.rst (the hand-off build), ci_time.rst (CI time),
scan.rst (scan chains and the shift simulation), top_ir_standin.rst (the own
check that judges the top's static drop at the PLL's digital pins),
bench_long_average.rst (the bench's run of 512 averager passes),
top_scan_chains.rst (the top's fourth core scan chain),
eco_cap_passes_bench.rst (the bench of release 1.1's passes left in
``CAP_STATUS``, and its bug cases), power_recovery.rst (release 1.2's power
work, with the breakdowns in power/), pll_crossing.rst (the own check that
counts the top's nets across the PLL, on release 1.2's layouts),
correlation.rst (the flow's extraction against sign-off's on release 1.2's
layouts, and the margins that follow), speed_grade_1_45.rst (the 1.45 GHz
grade: release 1.2's layouts timed at 689.6 ps, the attempts on the top, the
clean make signoff at 0e84380, and the third attempt with its clean make
signoff at 1e46db0, and the fourth round's flat timing arcs, staging check, scan links,
PLL crossing and integration), status_read.rst (the status reads at the end
of staging and of a sweep, the top laid out again for them, and the probes
behind the durations in the interface notes).
