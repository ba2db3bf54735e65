Top closure: clock, phase code and hold in both modes
=====================================================

The first full pass left the routed top 97 ps short of setup at SS, and flat
timing 92.6 ps short, with the PLL's phase code worst. The registers that drive
the PLL's ``phase_code`` pins launched on the balanced tree, about 600 ps after
the PLL's own edge, and stood 170 to 180 um from its pins, because the placer
pulled each one towards the pair whose code it carries::

   slack -92.63 start u_lock_phase.pll_phase_code[17]$_DFF_P_/QN end u_pll/phase_code[17]
          launch_at 601.04 capture_latency 50.00 margin 80.00 data top=180.29

Shift-mode hold into pair 0's capture inputs missed by 36.7 ps at SS in
sign-off, and the flow never saw it, since it repaired hold on the functional
clock only.

Changes
-------

Phase code
  The RTL gained a stage register (``u_lock_phase.phase_stage``) between the
  pairs' phase codes and the registers at the PLL's pins, so a step reaches the
  pins two cycles after the pair's code moves (doc/interface.rst, PLL). The
  pin registers and the lock register stand in a region of 16 rows under the
  stretch of the PLL's south edge that holds its ``phase_code`` pins
  (flow/top/place.tcl), 16 x 4.3 um, about a third full. The earlier region of
  52 x 20 um under the whole PLL overflowed global routing at the PLL's west
  edge. This one gave no overflow in any run below.

Early branch
  After the tree is built, the 64 pin registers leave their leaves for one
  BUFx12f driven from the clock mux output (flow/top/early_taps.tcl), so they
  launch about 130 ps after the source instead of 600. The mux itself stands
  fixed beside the PLL's clock output: in the first run the test clock's new
  pin pulled it 65 um north and behind a long wire. The registers shift as one
  run in their chain (``SCAN_GROUP`` in flow/common/scan_stitch.tcl), placed
  where it lengthens the chain least, so hold repair pads one hop out of the
  branch rather than one per register.

Lock register
  On the early branch its hold padding (about 450 ps at SS) fell into the
  reset counter's setup paths (-174 ps at ``u_clocking.hold_count``). It stays
  on the balanced tree, inside the region, and the padding sits on the PLL's
  lock net alone.

Test clock and pattern valid
  ``scan_clk`` entered at the die's west end and took about 290 ps of wire to
  the mux. The late and early derates on that wire cost the capture inputs
  their hold in shift mode. It now enters the gap east of the PLL, with
  ``test_mode``. ``pat_valid``, which feeds all four pairs, moved from above
  pair 1 to beside ``ref_clk``, midway between the outer pairs.

Hold in both modes
  The flow SDC (constraints/txffe_flow.sdc) now also creates ``scan_clk`` and
  gives the pattern, capture and DAC ports their shift-mode budgets on it, with
  the two core clocks physically exclusive. Hold repair then pads for both
  modes in one pass at the slow and fast corners. Flat timing read hold into
  the pairs 5 to 10 ps worse than the pair's view, so the flow SDC asks for
  10 ps more minimum delay on the pattern and capture inputs.

Wire estimates at the tree
  The tree step and the repair after it take the routed stages' repair
  settings (tools/hooks/repair_settings.tcl through flow/top/cts_wires.tcl):
  estimates follow the extraction rules, and the router's crosstalk cures are
  off.

Runs
----

All runs are ``make finish LEVEL=top`` on 8 threads in the project's build.
Setup and hold are the flow's report at SS on extracted parasitics; flat
timing is ``make flat_timing`` on the same layout (before the flat session's
fidelity fixes up to run 7).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup (ps)
     - flat func setup (ps)
     - flat hold SS / FF, shift SS / FF (ps)
     - result
   * - before
     - layout of commit 7028b46
     - -97.0
     - -92.6
     - +19.9 / +1.8, -15.3 / -11.5
     - phase code worst
   * - 1
     - region, early branch (BUFx16f), pins moved, shift budgets in the flow
     - -167.6
     - -163.4
     - +19.6 / -4.4, +19.6 / -4.4
     - phase code into the PLL +299; the mux was pulled 65 um north, and
       the pairs' registers came 75 to 85 ps after the top's
   * - 2
     - run 1 with the mux fixed beside the PLL
     - -317.3
     - -150.8
     - +5.3 / -5.9, -3.1 / -10.3
     - phase code into the PLL +428; pairs' codes into the pin registers
       miss until the stage register exists
   * - 3
     - run 2 with the RTL's phase stage and LMS stages, lock on the branch
     - -173.9
     - -172.8
     - +20.2 / +9.1, +15.2 / +9.1
     - every hold met; the lock's padding breaks the reset counter
   * - 4
     - lock back on the tree, 10 ps of extra input hold padding
     - -62.4
     - -60.8
     - +14.8 / -0.3, +14.9 / +0.5
     - DAC outputs and inputs into pair 3
   * - 5
     - clock wires estimated as M5 at the tree
     - -62.4
     - -60.8
     - as run 4
     - the tree builder prices its wires by layer: nothing changed
   * - 6
     - routed stages' repair settings at the tree; ECO stage
     - -33.8
     -
     -
     - DAC outputs of pair 0
   * - 7
     - run 6 with the pairs' views writing every input's arcs, flat session
       with its own registers as the port reference
     - -27.0
     - -30.0
     - +20.2 / +9.1, +20.2 / +9.1
     - ``pat_valid`` into pairs 3 and 0, DAC outputs of pairs 2 and 3
   * - 8
     - run 7 with the tree evened out against the data paths after the early
       branch (``repair_clock_tree -judge_by worst_slack``)
     - -54.7
     -
     -
     - worse: the second round was kept at -96 ps estimated; taken out

Later runs
----------

The pair's ``pat_valid`` flop lost its reset gate (runs/pair_pat_valid.rst),
and its minimum budget became 100 ps, since the top's route to any pair is
longer than that: the hold buffers in front of the flop went, and the pin
reaches D in 15 ps. The maximum budget became 600 ps. The pair's DAC output
budget went from 510 to 560 ps, since the pairs' registers come after the
top's mean. The top's setup repair keeps 20 ps in hand: the flow times both
corners in one session, where the sign-off helper refers the port budgets to a
register up to 19 ps later than a session at SS alone does. The power grid of
runs/top_ir.rst came in at run 16.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - flat func setup (ps)
     - result
   * - 10
     - pair ``pat_valid`` 100 to 600 ps without hold buffers, DAC 560 ps
     - +1.5 / +31.0
     - -15.9
     - flat timing refers the DAC outputs to a register 19 ps earlier
   * - 11
     - setup repair keeps 20 ps in hand
     - +22.2 / +31.8
     - +7.1
     - flat timing passes in every session; sign-off's slack passes
       (+5.8 ps setup, +8.5 ps hold); three slews of 335 to 347 ps
   * - 12, 13
     - ECO repairs slew from 15% and from 5% below the limit
     - -105.4, -89.6
     -
     - 2,200 nets rebuffered and routed again a round; taken out
   * - 15
     - nets of 120 um or more on M5 to M7
     - +19.6 / +24.7
     -
     - only ten nets qualified, two slews left; taken out
   * - 16
     - run 11 with the new power grid
     - -55.1 / +22.9
     - -54.0
     - pair 0's LMS seed over 480 ps of wire, ``rb_addr`` into pair 3
   * - 17
     - the outer pairs' register bus and seed on M5 to M7 from placement
     - -218 (before the ECO)
     -
     - stopped; taken out
   * - 19
     - run 16 with the router's repair on extracted wires at the end of the
       ECO
     - +19.7 / +22.8
     - +10.0
     - flat timing passes; sign-off's slack passes, two slews of 321 and
       323 ps

Clock arrival
-------------

Flat timing gives the registers' late arrival at SS. The tree builder
balances the top's registers against each pair's clock pin plus the insertion
that the pair's view gives, and the pairs' registers still come 25 to 35 ps
after the top's mean::

   run 7   core_clk top registers 3939  late_mean 597.72
           core_clk u_pair0 registers 11636  late_mean 633.29
           core_clk u_pair3 registers 11636  late_mean 628.40

This costs the DAC outputs (-17.9 ps on pair 3's at run 7), and helps the
pattern and capture inputs by as much. Pricing the clock wires as M5 changed
nothing (the tree builder prices by layer), and evening the tree out against
the data paths (run 8) made it worse.

What is left
------------

- The pairs' registers still come 25 to 35 ps after the top's mean. The pair's
  DAC budget takes that up.
- Sign-off's whole-run figures for the final layout are in
  runs/top_signoff_3.rst.
