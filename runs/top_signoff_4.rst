Top, sixth whole sign-off run
=============================

Run by the same clean ``make signoff`` at commit ed225ae as the pair's
(runs/pair_signoff_4.rst), on the layout with the fifth scan port pair
(runs/top_scan_chains.rst) and the repairs without their last gasp
(runs/release_1_0.rst)::

   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Slack, electrical, clocks, mutants, DRC and LVS pass. The one open check is
the static drop at the PLL's own digital supply pins, a ``tool:`` row in
signoff/pending::

   fail drop/VDD: 4.2573 % (at most 2), 29.8 mV at u_pll (280.448, 181.33)
   fail drop/VSS: 2.6899 % (at most 2), 18.8 mV at u_pll (280.448, 186.13)

The PLL draws its whole 7.5 mW from VDD there and returns it on VSS, where its
view gives VDD 1.5 mW. checks/ir_drop.py judges those pins in the same
``make signoff`` (runs/release_1_0.rst).

The control mutant row has gone: the bench's long_average run catches 96 and
100, so control logic reads 15 of 20 (75%, bar 70%) without the survivor proof
that sign-off skips on a design this large.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +10.8 ps
     - +86.4 ps
     - +125.3 ps
   * - hold, func
     - +33.2 ps
     - +22.4 ps
     - +13.4 ps
   * - setup, shift
     - +201.5 ps
     - +380.0 ps
     - +469.5 ps
   * - hold, shift
     - +33.2 ps
     - +22.4 ps
     - +13.4 ps

Other figures: coverage 98.6% of lines and 97.6% of branches, mutants 93.3%
over all and 75% in control logic, bench time on RTL 40.3 s, power 195.5 mW in
the workload (192.0 mW of it in the macros: the four pairs, the PLL and the
memories), 23,671 synthesized cells and 4,030 registers, 31,600 placed cells,
die 560.520 x 216.810 um (121,526 um2, goal at most 124,000), DRC 0, router
violations 0.

Synthesis gave 23,671 cells where the layout of commit 5792832 had 23,178,
with the same 4,030 registers. The top's RTL changed only by the fifth scan
port pair, so the difference is in how synthesis mapped the logic.
