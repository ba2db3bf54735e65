Status reads at the end of staging and of a sweep
=================================================

``STG_STATUS`` and ``LMS_STATUS`` read neither busy nor done for one core
cycle at the end of staging and of an LMS sweep. The staging controller and
the LMS engine drop busy on the edge that raises their one-cycle done pulse,
and txffe_top_regs loaded that pulse into its done flag an edge later. A
status read that waits in the bus master for the last staging reads is served
in exactly that cycle. The read now takes done as the flag or the pulse
(708ac0e), so the cycle shows done. A clearing write in that cycle still
loses to the pulse, which sets the flag on the next edge. The change is in
the top alone. The pair's netlist and layout are unchanged, and its final DEF
equals release 1.3's byte for byte.

The bench
---------

Every poll of ``STG_STATUS`` or ``LMS_STATUS`` after an accepted start now
fails on a read of neither bit, and ``reset_reg`` no longer lets a probe up
to 4 edges after the end of staging read neither. The ``registers`` run
reads both registers at the end of staging and of a 7-pass sweep to the core
cycle (doc/verification.rst). On the status read of a24a374, in the project's
simulator:

.. list-table::
   :header-rows: 1

   * - check
     - 5.5168 ns
     - 5.926 ns
   * - ``STG_STATUS`` reads aimed at offsets 0 to 4 from the end
     - 10 of 10 read neither
     - 10 of 10
   * - ``LMS_STATUS`` reads aimed at the end (read 0x00000700)
     - 3 of 3
     - 3 of 3
   * - ``STG_STATUS`` polling loops
     - 0 of 16
     - 2 of 16
   * - ``LMS_STATUS`` polling loops
     - 0 of 10
     - 0 of 10
   * - ``reset_reg`` probes from the end of staging on
     - 9 of 15
     - 6 of 15

The aimed reads gave the same counts at 18 periods from 5.5168 to 5.926 ns,
and the fixed RTL passes at all of them. ``make sim`` passes all 12 runs.
ci-bench-bad runs tests/cases/bench/status_neither_at_end.patch, the fix
taken back, in ``registers`` and ``reset_reg`` at both periods. The
``registers`` run grew from 27.0 to 52.1 us of simulated time.

Durations in the interface notes were read from probes added to a scratch
copy of the RTL during the ``lms``, ``capture``, ``registers`` and
``long_average`` runs at 5.5168 ns: staging busy 262 cycles plus one for each
paused cycle (276 with 14 pauses, 280 with 18), sweeps 7 + passes x (last -
first + 18) cycles in 10 of 12 completed sweeps and 1 or 3 cycles more in the
other 2, all of them in the seed and write-back waits, and the averager's
write edge 2 edges after a point's last sample in the first pass (12,291
points) and 4 in later passes (1,053,648 points), one more for each cycle of
waiting (50 points). The probes are not part of the project.

The top's layout
----------------

The top was built again from the new netlist with the flow of release 1.3,
and its first global route stopped with GRT-0116 after 30 rounds, 15 gcell
edges short of tracks. Its congestion lay in the gap between pair 1 and the
PLL (x 239.3 to 254.4 um) and just below it, with a little in the east gap. The release's own layout, built again
from a24a374, had ended its first global route one edge short, so the gap
was already full:

.. list-table::
   :header-rows: 1

   * - build
     - nets through the west gap
     - first global route, congestion / edges short
     - tightest gcell
   * - a24a374 (release 1.3's flow and netlist)
     - 650
     - 439 / 1
     - 109% at (254.2, 182.4)
   * - 708ac0e, release 1.3's flow
     - 671
     - 546 / 15, stopped
     - 116% at (254.2, 192.7)
   * - 71a1a59, no M6 or M7 straps in the gaps
     - not counted
     - 26 / 0
     - 105% at (246.2, 149.3)
   * - d16e5ee, and eight rounds after placement
     - 666
     - 49 / 0
     - 104% at (246.2, 149.3)

Every net between the pairs' north pins and the centre column passes the
15 um gaps beside the PLL, since the pairs close M1 to M6 and the PLL M1 to M7
over their whole outlines. The LMS taps to pairs 0 and 1 (100 nets), their
seeds (about 200), the register bus both ways, staging data and the phase
codes make up the 650 to 671 nets. The gaps hold no cells, yet the core grid
ran two VDD and two VSS M7 straps of 0.544 um through each of them. In the
gcells that an M7 strap crossed, capacity fell from 27 to 21 or 22 tracks, and
to 15 or 16 where the M5 straps' via stacks stood as well. The gaps now get no
M6 or M7 straps between the PLL's south edge and the pairs' top (71a1a59).
pdngen leaves no M6 there without M7 above it, so M6 goes too. The M5 straps
stay and carry the rails of the gaps' rows. With that change the first global
route ended clean (26 of congestion, no edge short) and the route after repair
left 2 edges to detailed routing, which routed clean.

CI's placement stage check then failed at -50.0 ps (pair 3's ``pat_valid``).
The repair after placement and the moves below the PLL alternate, and the
third round ended there. In a trial build of 2422283 with the bound at eight
and the slack logged each round, the worst slack after each round went -90.1,
-110.9, -76.3, -50.0, -4.1 and -26.5 ps and was met in the seventh (+24.5 ps),
mostly at the LMS seed registers and ``pat_valid``. In a second trial with the
repair's buffer removal off, the moves fell from about 21 cells a round to 1
to 6, but the slack still went -10.4, -36.0, -64.3, -2.0, -0.6 and -36.0 ps,
so the moves are not the only cause, and that setting was not taken. The loop
now runs eight rounds at most (d16e5ee). In the development build of d16e5ee
the first global route gives 49 of congestion and the route after repair 62,
with no edge short of tracks.

CI's layout targets then failed on the top's SLVT share, 30.5% of cells
against the 25% allowed (release 1.3: 19.1%). In CI's build of d16e5ee the
share was 6.8% after placement and 13.0% after the tree, and the setup repair
on global routes took it to 31.8%. A trial build of 71a1a59, with three rounds
after placement, came to 26.0% after routing, so the rounds were not the
cause. That repair now swaps no threshold voltage and only sizes and buffers
(f8377ef). In a trial build of f8377ef's flow it went from -43.3 ps to +19.4
ps on the same global routes, the share stayed at 13.0%, and the finished top,
whose DEF equals the clean run's below, read +17.5 ps setup and +34.4 ps hold
in the flow's report, with 12.6% SLVT cells. The ECO's own repairs still swap.

Results
-------

``make -k signoff`` in a clean checkout of f8377ef with an empty build folder,
8 threads, 06:13 to 07:31 by the machine's clock with CI running beside it
for its first 18 minutes, exit 0. The pair's final DEF equals release 1.3's,
and the top's equals that of CI's build of the same commit, byte for byte.

::

   SIGNOFF PASS txffe_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS clock balance: 0 of 8 offsets outside their limits
   PASS frozen layout build/top/final.def: outline, 1629 pins in order and 7 macros as in signoff/frozen/txffe.tsv
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS PLL crossing build/top/final.def: 1 nets across u_pll, at most 100
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (19 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 999
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 0.95% on VDD and 1.09% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW          (the whole-load case, which must fail)

The top's only open row is the IR ``tool:`` row, tried again here: sign-off
1.6d reads 4.2741% on VDD and 2.7134% on VSS at the PLL's pins, where the
drop stand-in gives 0.87% and 0.57%, and its whole-load case gives sign-off's
figures within 0.001 points. CI at f8377ef (clean clone, empty HOME) passed,
with equivalence of both finished netlists on layouts equal to these.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (f6c273c)
     - f8377ef
   * - pair, all figures
     - setup +9.3 ps (SS), hold +4.8 ps (FF), 28.76 mW
     - the same
   * - die power
     - 139.7 mW
     - 139.6 mW (goal at most 178.0)
   * - top setup, SS / TT / FF
     - +8.6 / +87.1 / +104.5 ps
     - +9.1 / +95.8 / +115.2 ps
   * - top hold, func FF / shift FF
     - +11.5 / +8.4 ps
     - +7.7 / +7.7 ps
   * - top clock slew, port skew
     - 41.7 ps, 25.0 ps
     - 45.7 ps, 16.9 ps
   * - flat timing, func setup / hold SS / hold FF
     - +4.0 / +21.9 / +8.5 ps
     - +9.8 / +23.4 / +7.8 ps
   * - flat timing, shift setup / hold FF
     - +153.9 / +7.0 ps
     - +146.0 / +7.8 ps
   * - PLL phase code setup / hold FF, lock at FF
     - +51.6 / +243.3, +25.1 ps
     - +44.7 / +248.2, +134.4 ps
   * - clock balance, pairs / DAC registers against the top's mean
     - -11.8 to +6.0 / -15.9 to +1.9 ps
     - +0.3 to +5.2 / -3.9 to +1.0 ps
   * - nets across the PLL
     - 0 (ceiling 100)
     - 1, a clock net of the bus master's registers (ceiling 100)
   * - longest scan chain, pair / top
     - 970 / 995
     - 970 / 999
   * - top SLVT cells
     - 19.1%
     - 12.6%
   * - top static drop at the PLL's pins (stand-in; sign-off, tool row)
     - 0.86% / 0.56%; 4.26% / 2.69%
     - 0.87% / 0.57%; 4.27% / 2.71%
   * - coverage pair / top (lines, branches)
     - 99.6, 99.0 / 98.6, 97.6%
     - the same
   * - mutants pair / top (all, control)
     - 86.7, 85 / 90.0, 80%
     - the same
   * - bench time, pair / top (sign-off's simulation)
     - not recorded
     - 42.0 / 47.7 s
   * - synthesized cells, top
     - 27,211
     - 26,465

The top's worst setup paths at SS are now the LMS seed from pair 0 into its
link register (+9.1 ps) and the register read data from pair 3 into its link
(+12.3 ps), and the capture inputs into pair 1 follow at +30.8 ps. Its worst
hold at FF is a register-bus write-data register into the next one on its
chain (+7.7 ps). The net across the PLL is a clock net towards the bus master's
registers (``clknet_3_1_0__05799_``, one pin west and two east in the check's
terms). The flow's moves below the PLL leave clock nets alone, and the check
counts them.

Not run here: ``make handoff`` and the release bars (``signoff run
--release``), since no release is declared from this commit.
