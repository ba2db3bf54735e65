Top, fifth whole sign-off run
=============================

Run by the same clean ``make signoff`` at commit 5792832 as the pair's
(runs/pair_signoff_3.rst), on the layout whose closure runs/top_closure.rst
records::

   SIGNOFF OPEN txffe (not signed off): 27 passed; open: mutants, ir;
                not applicable: frozen, antenna, rebuilt, faults, record

Slack, electrical, clocks, DRC and LVS pass. The two open checks stand in
signoff/pending:

- ``ir``: 4.26% on VDD and 2.69% on VSS at the PLL's own digital supply pins,
  against the top's 2%; everywhere else the top stays within 2%
  (runs/top_ir.rst)::

     fail drop/VDD: 4.2569 % (at most 2), 29.8 mV at u_pll (280.448, 181.33)
     fail drop/VSS: 2.6893 % (at most 2), 18.8 mV at u_pll (280.448, 186.13)

- ``mutants:control``: 13 of 20 caught (65%, bar 70%), since sign-off no longer
  tries its survivor proof on a design this large (a ``tool:`` row;
  runs/mutant_survivors.rst gives the own check that stands in)::

     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
     note: survivors were not tried for differences that no output uses: the design is too large

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +4.1 ps
     - +83.2 ps
     - +119.8 ps
   * - hold, func
     - +31.2 ps
     - +22.2 ps
     - +13.0 ps
   * - setup, shift
     - +163.0 ps
     -
     -
   * - hold, shift
     - +23.6 ps
     - +21.2 ps
     - +13.0 ps

Other figures: coverage 98.4% of lines and 96.9% of branches, mutants 93.3%
over all, power 195.6 mW in the workload (192.0 mW of it in the macros: the four
pairs, the PLL and the memories), 23,178 synthesized cells and 4,030 registers, die 560.520 x 216.810 um
(121,526 um2, goal at most 124,000), DRC 0, router violations 0.

The project's own checks of the same ``make signoff`` passed: flat timing in
func and shift (setup +10.0 ps at SS, hold +18.5 ps at SS and +9.5 ps at FF,
phase code into the PLL +393.0 ps setup and +54.3 ps hold at FF), PLL keep-out,
VDDA drop (0.0006%), layout targets, the scan shift through every chain and the
reset check.
