Top, a fourth core scan chain
=============================

The make signoff at 5792832 failed our own chain-length check at the top::

   FAIL longest chain 1313 flops, at most 1100 (scan_chain_txffe, listed)

The closure registers had taken the top's core-domain flops from 3,154 to
3,939, and the top had four scan port pairs, one of which the register-port
flops (91, on ``reg_clk``) need for themselves. The three core chains were a
third longer than the pairs' chains of 969 and 970, so the top set the shift
length of the whole block.

Change
------

- RTL (a8d4a04): ``TOP_CHAINS`` 4 to 5, so ``scan_in`` and ``scan_out`` have
  53 bits. The top ties ``scan_out[52:48]`` low in RTL, and the stitching
  drives them. Review case T9 in doc/design_review.rst.
- Pins: ``scan_in[52]`` and ``scan_out[52]`` follow the other top scan ports
  at the west end of the north edge (flow/top/pins.tcl).
- Constraints: the func and shift SDCs loop over the scan ports that exist,
  and the flow SDC gives ``scan_in[52]`` the core chain inputs' budget.
- The stitching needs no change. It gives each clock domain one chain and the
  rest to the longest, so the core domain gets four.

First layout
------------

The pair's netlist and layout came out byte for byte as before. At the top,
the new pins moved the global placement enough that the 16 phase-code stage
registers of pair 1 went to pair 1's west edge, 157 um from the PLL. They
launch on the balanced tree into the phase-code registers on the early branch,
which leaves them about 210 ps, and the flow's final report showed::

   u_lock_phase.phase_stage[29] -> u_lock_phase.pll_phase_code[29]   -12.25 ps
   u_lock_phase.phase_stage[31] -> u_lock_phase.pll_phase_code[31]    -5.32 ps

The stage registers had met timing before only because the placer had put
most of them near the PLL. They now have a region of their own, 16 rows just
below the phase-code region (flow/top/place.tcl, ``PHASE_STAGE_CELLS``), so
the long wire from the pairs falls on the path that has the pairs' 370 ps
share of a whole cycle::

   [INFO FLW-0924] region phase_stage holds 64 cells in 272.1-288.2 x 142.6-146.9 um

Sign-off's timing group on that layout then failed ``electrical`` on one pin::

   fail slew/func/SS: 1 pins over; worst rebuffer15717/A 0.3355 ns (at most 0.32)

The net is a register-bus bit to pair 2 whose buffers lie either side of the
PLL in the top rows. Its route goes 64 um down past the PLL and back up,
180 um in all on M5 to M7. The flow's routed repair, aimed at 310 ps, had
taken it under 310 ps on the flow's extraction, so sign-off reads this net
at least 8% slower. The routed repair now aims at 285 ps
(``ECO_ROUTED_MAX_SLEW``). Placing bus buffers away from the PLL's sides
would remove the detour itself. We did not try it, since the margin closed
the check.

Result
------

Layout of commit 8f01979 in the development build (the flow at that commit;
the clean make signoff of the release is in runs/top_signoff_4.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff at 5792832
     - this layout
   * - top chains
     - 4: 91, 1,313, 1,313, 1,313
     - 5: 91, 984, 985, 985, 985
   * - scan shift (checks/scan_shift.py)
     - PASS, 52 chains
     - PASS, 53 chains, lengths 91 to 985
   * - floorplan check, top
     - chain length listed as a miss
     - 395 passed, 0 failed
   * - flow's final report, setup / hold
     - +19.7 / +22.7 ps
     - +8.5 / +20.7 ps
   * - sign-off timing, setup / hold
     - +4.1 / +13.0 ps
     - +26.4 / +11.2 ps
   * - sign-off electrical
     - 13 of 13
     - 13 of 13
   * - flat timing, func setup SS / hold FF
     - +10.0 / +9.5 ps
     - +10.0 / +9.5 ps (both inside a pair)
   * - flat timing, phase code into the PLL (setup)
     - +393.0 ps
     - +373.2 ps

Sign-off's timing group (slack, electrical, clocks, corners, parasitics,
constraints, exceptions, SDC) ran with ``--only timing``. Its layout group on
the first layout, before the slew margin, passed placement, grid, macros,
routing and power, and its IR check gave 4.25% on VDD and 2.68% on VSS at the
PLL's pins, as before. DRC and LVS were left to the whole run.
