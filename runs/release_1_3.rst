Release 1.3
===========

Release 1.3 is commit f6c273c: release 1.2's function, latencies in cycles,
outline, pins and macro places at the 1.45 GHz grade (``core_clk`` 689.6 ps,
``ref_clk`` 5.5168 ns). The work that led to it is in
runs/speed_grade_1_45.rst. This record holds its clean run, its release bars,
the hand-off and CI.

Clean run, commit f6c273c
-------------------------

``make -k signoff`` in a clean checkout of f6c273c with an empty build folder,
8 threads, 17:40 to 18:31 by the machine's clock, exit 0. Both levels' final
DEF equal those of the development build of the same flow inputs byte for
byte, and the pair's equals the third attempt's (1e46db0).

::

   SIGNOFF PASS txffe_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS clock balance: 0 of 8 offsets outside their limits
   PASS frozen layout build/pair/final.def: outline, 739 pins in order and 4 macros as in signoff/frozen/txffe_pair.tsv
   PASS frozen layout build/top/final.def: outline, 1629 pins in order and 7 macros as in signoff/frozen/txffe.tsv
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS PLL crossing build/top/final.def: 0 nets across u_pll, at most 100
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (18 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 995
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 0.95% on VDD and 1.09% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW          (the whole-load case, which must fail)

The top's only open row is the IR ``tool:`` row, tried again here: sign-off
1.6d reads 4.2563% on VDD and 2.6884% on VSS at the PLL's pins, where the
drop stand-in gives 0.86% and 0.56%, and its whole-load case gives sign-off's
figures within 0.001 points.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (2deb936, 740.7 ps)
     - third attempt (1e46db0, 689.6 ps)
     - release 1.3 (f6c273c, 689.6 ps)
   * - pair power on sign-off's workload
     - 26.81 mW
     - 28.76 mW
     - 28.76 mW (goal at most 37.5)
   * - die power
     - 136.1 mW
     - 139.6 mW
     - 139.7 mW (goal at most 178.0)
   * - pair setup, SS / TT / FF
     - +19.6 / +54.2 / +68.2 ps
     - +9.3 / +50.6 / +61.8 ps
     - +9.3 / +50.6 / +61.8 ps
   * - pair hold, worst (FF)
     - +7.1 ps
     - +4.8 ps
     - +4.8 ps
   * - top setup, SS / TT / FF
     - +1.5 / +89.1 / +112.3 ps
     - +17.6 / +98.3 / +111.6 ps
     - +8.6 / +87.1 / +104.5 ps
   * - top hold, func FF / shift FF
     - +13.8 / +4.4 ps (shift SS)
     - +12.8 / +12.8 ps
     - +11.5 / +8.4 ps
   * - top clock slew, port skew
     -
     - 47.0 ps, 15.6 ps
     - 41.7 ps, 25.0 ps
   * - flat timing, func setup / hold SS / hold FF
     - +3.6 / +24.4 / +3.5 ps
     - -10.4 / +24.0 / +8.9 ps
     - +4.0 / +21.9 / +8.5 ps
   * - flat timing, shift setup / hold FF
     - +140.4 / +3.6 ps
     - +123.9 / +8.9 ps
     - +153.9 / +7.0 ps
   * - PLL phase code setup / hold FF, lock
     - +408.1 / +53.5, +235.3 ps
     - +60.0 / +235.4, +66.5 ps
     - +51.6 / +243.3, +25.1 ps (FF)
   * - clock balance, pairs / DAC registers against the top's mean
     -
     - +4.7 to +14.2 / +0.5 to +10.0 ps
     - -11.8 to +6.0 / -15.9 to +1.9 ps
   * - nets across the PLL
     - 97
     - 108 (ceiling 110)
     - 0 (ceiling 100)
   * - longest scan chain, pair / top
     - 970 / 985
     - 970 / 1,180
     - 970 / 995
   * - pair static drop (sign-off)
     - 0.38%
     - 0.52%
     - 0.52%
   * - top static drop at the PLL's pins (stand-in; sign-off, tool row)
     - 0.86% / 0.56%; 4.25% / 2.68%
     - 0.86% / 0.56%; 4.26% / 2.69%
     - 0.86% / 0.56%; 4.26% / 2.69%
   * - coverage pair / top (lines, branches)
     - 99.6, 99.0 / 98.6, 97.6%
     - not judged
     - 99.6, 99.0 / 98.6, 97.6%
   * - mutants pair / top (all, control)
     - 86.7, 85 / 93.3, 75%
     - not judged
     - 86.7, 85 / 90.0, 80%
   * - bench runs pair / top
     - 15 / 17
     - 14 of 15 / 16 of 17
     - 15 / 17
   * - synthesized cells, pair / top
     - 54,117 / 23,396
     - 53,924 / 27,211
     - 53,924 / 27,211

Flat timing used sign-off's own extraction of both levels (its SPEF per
corner), since each sign-off report lists the same final DEF. The top's setup
margin at SS fell from the third attempt's +17.6 ps to +8.6 ps. Its worst
paths are the pattern and capture inputs into the pairs, from
``pat_sym[121]`` into pair 1 (+8.6 ps) to ``cap_data`` into pairs 0, 2 and 3
within 0.9 ps of it (sign-off's SS timing). Port skew rose from 15.6 to
25.0 ps, inside its limit.

Release bars, commit 09cf569
----------------------------

``signoff run --release`` at 09cf569 (f6c273c with the run's figures in
runs/signoff.csv and the records) on the same build, the pair and then the
top, 18:33 to 19:12 by the machine's clock::

   SIGNOFF PASS txffe_pair: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL  ir           2 of 4 items passed, 639 s
   SIGNOFF FAIL txffe (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The pair's record check passed 19 of 19 and its goals 2 of 2; the top's record
check passed 20 of 20 and its goals 5 of 5. The top's bars fail on the IR
``tool:`` row alone, as releases 1.0 to 1.2's did, since the bars allow
nothing open.

Hand-off, commit 09cf569
------------------------

``make handoff`` in the same checkout at 09cf569, on the same build after the
release bars, 19:13 to 19:18 by the machine's clock, exit 0::

   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS handoff GDS: the top holds the txffe_pair GDS, equal on every layer
   PASS handoff manifest: 52 files of commit 09cf56924099 (clean tree), every sha256 matches, every part present

Flat timing in the hand-off read sign-off's extraction of both levels, from
the release bars' runs, and gave the figures above.

CI
--

From a clean clone with an empty HOME at f6c273c, its last minutes beside
the clean run's start: exit 0 in 9.6 minutes (runs/ci_time.rst).
