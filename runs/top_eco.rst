Top, repair on global routes and an ECO on the routed layout
============================================================

Sign-off of the routed top of commit 7028b46 failed ``electrical`` on three
pins over the 320 ps slew limit at SS, all on long point-to-point wires
between the pairs and the centre column::

   slew/func/SS fail 3 pins over; worst _31214_/A1 0.465 ns (at most 0.32),
   _31234_/A1 0.3776 ns (at most 0.32)

The top repaired slew only before routing, because the repair after global
routing had once buffered nearly every net and broken setup. We looked for
the reason, set that repair to mend only what misses, and added an ``eco``
stage that repairs limits, setup and hold on the routed and extracted layout
before finish.

Why the repair on global routes touched nets that met their limits
------------------------------------------------------------------

We took a copy of the global-routed top of commit 7028b46 (``5_1_grt.odb``,
after its setup repair), estimated its wires from the global routes and ran
design repair alone, once for each setting. "Nets touched" counts the nets
whose driver or loads changed. The setup slack is the estimate's, after the
repair.

.. list-table::
   :header-rows: 1

   * - margins
     - crosstalk cures
     - wire RC
     - pins over the limit
     - nets repaired
     - nets touched
     - buffers
     - resized
     - setup (ps)
   * - 20%
     - on
     - setRC.tcl
     - 34
     - 4,834
     - 4,076
     - 5,146
     - 2,984
     - -308.3
   * - 0
     - on
     - setRC.tcl
     - 34
     - 9,232
     - 5,660
     - 10,228
     - 6,650
     - -469.4
   * - 20%
     - off
     - setRC.tcl
     - 34
     - 57
     - 57
     - 101
     - 52
     - -234.4
   * - 0
     - off
     - setRC.tcl
     - 34
     - 98
     - 98
     - 172
     - 88
     - -234.4
   * - 20%
     - off
     - extraction rules
     - 26
     - 42
     - 42
     - 69
     - 38
     - -119.4
   * - 0 (now the flow's)
     - off
     - extraction rules
     - 26
     - 66
     - 66
     - 122
     - 64
     - -119.4

Before any repair the estimate read setup at -234.4 ps with the platform's
RC and at -119.4 ps with the extraction rules. With the flow's settings (first
row) the repair gave its reasons as 1,074 nets inside the 20% slew margin,
318 long wires and 3,700 nets into or over the pairs whose edges it sharpened
against crosstalk. Only 34 pins missed a limit.

- Crosstalk cures are the main cause. The router's repair sharpens edges into
  and over hardened blocks against crosstalk, aiming at about 71 ps at the
  pairs' inputs where their limit is 283 to 320 ps. No limit of this design
  asks for that. With the cures off the same margins touch 57 nets instead
  of 4,834.
- The platform's setRC.tcl gives M2 46 ohm/um, M3 36 and M4 20, where the
  extraction rules give 30, 31 and 18 (M5 to M7 agree). On its values the
  estimate counted 34 pins over the limit and setup at -234 ps. On the rules
  it counts 26 and -119.4 ps, which is sign-off's -119.3 ps on the routed
  layout. Extraction of the routed layout finds 3 misses.
- The pair view's pin limits are not a cause. Its 286 inputs have limits of
  283 to 320 ps and its 451 outputs 320 ps and 92.16 fF, and none of the 34
  pins over a limit is a pair pin.
- With the cures off, the 20% margins add the nets within the margin. With
  no margin the repair still adds nets that it expects the detailed route to
  push over (40 of the 66), and we found no setting that leaves them out.
  Below a margin of 20% these are more than the margin's own nets, so a
  margin of 0 touches 66 nets where 20% touches 42.

``flow/top/route_repair.tcl`` now sources the repair settings kept in tools/
(estimates from the extraction rules, crosstalk cures off) and repairs slew
and load with no margin (``ROUTE_SLEW_MARGIN`` and ``ROUTE_CAP_MARGIN`` in
``flow/top/config.mk``) before it repairs setup. In the whole flow of commit
4cd8467 that step repaired 138 nets (35 over a limit on the estimate) with
196 buffers. That is more than on the copy, which had been through its setup
repair first. The routed layout had no slew miss, in extraction or in
sign-off.

ECO stage
---------

``make eco LEVEL=top`` runs ``flow/top/eco.tcl`` on ``build/top/route.odb``
and saves ``build/top/eco.odb``, its DEF, report and router report
(``eco_drc.rpt``). The stage has its own content stamp (the routed database,
the flow scripts and the level's constraints), and ``make finish`` at the top
starts from its database. A level without an ``eco.tcl`` (the pair) goes from
route to finish as before. The steps:

1. The routed database is read with both corners' libraries, the flow's
   constraints and the repair settings, and its wires are extracted with the
   flow's rules and read back as SPEF. Fillers are removed.
2. An incremental global route is opened.
3. ``repair_design`` (no margin), then ``repair_timing`` for setup and then
   for hold with the flow's 10 ps margin, on both corners.
4. Cells that kept their master are locked, so that ``detailed_placement``
   moves only new and resized cells.
5. Every net whose pins changed, moved or were resized loses its wires
   (``odb::dbWire_destroy``), the incremental global route is closed, and
   ``detailed_route`` wires them again. The stage fails if the router leaves
   a violation.
6. The layout is extracted again. While limits still fail, steps 2 to 6 run
   again, up to ``ECO_ROUNDS`` (3) times. Fillers go back at the end.

The repairs are judged on the flow's extraction rather than on estimates from
the global routes, since those counted 26 to 34 slew misses where extraction
and sign-off found 3, and on the platform's RC they read setup 115 ps worse.
New buffers are placed by estimate, so a buffer on a long wire can still see
a miss once routed. That happened on the old layout, where the first round
left 2 of the 3 misses on the new buffers' inputs and the second round
cleared them. With every touched net's wires destroyed, the detailed route
never stopped on a pin without access point, so the fallback of destroying
the wires of the nets named in such a stop and routing again is not written.

Results
-------

All figures are sign-off's (``signoff run signoff/txffe.toml --only
slack,electrical``). "Before" is the layout of commit 7028b46. "ECO alone"
runs the stage on that layout. "Route" is the whole flow of commit 4cd8467
without the stage (its routed DEF judged in place of the final one), and
"route and ECO" is its finished layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ECO alone
     - route
     - route and ECO
   * - pins over the slew limit (SS), worst
     - 3, 465.0 ps
     - 0, 313.3 ps
     - 0, 281.9 ps
     - 0, 281.6 ps
   * - func setup SS / TT / FF (ps)
     - -119.3 / +68.8 / +118.9
     - -117.9 / +70.0 / +119.0
     - -121.0 / +28.3 / +88.4
     - -120.9 / +28.5 / +88.5
   * - func setup endpoints missing at SS, TNS
     - 143, -3.20 ns
     - 143, -3.19 ns
     - 83, -3.16 ns
     - 85, -3.16 ns
   * - func hold SS / TT / FF (ps)
     - +1.1 / -0.8 / -3.1
     - +19.8 / +9.7 / +4.0
     - -1.0 / -1.6 / -3.9
     - +18.5 / +8.8 / +3.3
   * - shift setup SS / TT / FF (ps)
     - +216.9 / +365.5 / +450.0
     - +216.9 / +365.5 / +449.9
     - +196.8 / +360.1 / +446.5
     - +196.8 / +360.1 / +446.5
   * - shift hold SS / TT / FF (ps)
     - -36.7 / -27.0 / -23.4
     - -5.4 / +5.0 / +2.9
     - -39.5 / -28.7 / -24.9
     - -10.5 / -0.4 / +0.8
   * - router violations
     - 0
     - 0
     - 0
     - 0

In the flow's own timing at the slow and fast corners, the stage took the
layout of commit 4cd8467 from a worst setup of -102.3 ps and hold of +0.1 ps
(slow) and -3.2 ps (fast) to -102.1, +19.1 and +3.2 ps. It repaired no limit
there, since the route had none left, resized 492 cells and added 1,222 hold
buffers, and sent 2,907 nets back to the router. The stage took 14 s on 4
threads, and the whole top flow from synthesis to finish 3 minutes. On the
layout of commit 7028b46 it took 20 s for two rounds: 3 and then 2 nets
repaired for slew, 1,176 and then 84 hold buffers, 2,898 and then 338 nets
routed again.

Setup at SS stays where it was, on the PLL's phase code
(``u_lock_phase.pll_phase_code[17]`` to ``u_pll/phase_code[17]``). The repair
on global routes now aims at the estimate of -119 ps instead of -234 ps, and
it spends less there: the worst path is the same, fewer endpoints miss, and
setup at TT has 28 ps left instead of 69.

Taken out again
---------------

We also had the stage repair hold a second time under the shift-mode
constraints, in a mode of their own after the functional rounds. Sign-off's
shift hold then passed at every corner (+26.6, +20.9 and +13.8 ps), but that
repair knows only the shift mode's 10 ns clocks, and it padded the DAC
outputs and the pattern inputs of the pairs. Functional setup fell to
-144.3 ps at SS (``pat_valid`` into pair 3), 536 DAC outputs missed by up to
66 ps, and setup at TT failed.

A second try repaired hold in the shift mode only on paths from the capture
ports (``cap_*``), with every other path's hold set false for that repair.
It added 160 hold buffers, and sign-off's shift hold passed (+16.0, +8.8 and
+2.4 ps) with functional hold and the worst setup unchanged. The capture
inputs then missed functional setup instead: 132 endpoints failed at SS
instead of 85, and TNS went from -3.16 to -4.04 ns, with our own timing
showing 32 capture inputs of the pairs at up to -14.8 ps. These inputs have
almost no room between functional setup and shift hold, which the port
budgets and the clock arrival at the pairs in the two modes set, so buffers
alone do not cure them. The stage does not repair shift hold.

Open points
-----------

- Sign-off reports ``electrical`` as failing only because the pending row
  ``txffe:electrical`` has nothing left under it. The row must go.
- Shift hold into the pairs' capture inputs is open: -10.5 ps at SS
  (``cap_data[87]`` into pair 3, 14 endpoints) and -0.4 ps at TT. The flow's
  hold repair times the functional clocks only.
- On the finished layout of commit 4cd8467, sign-off's drc, lvs, macros,
  grid, routing and placement checks pass, and equivalence to the RTL passes
  (``make equiv LEVEL=top``). A first drc run ended in an error when the disk
  filled up, and passed when run again (40 minutes). IR drop, clocks and the
  other checks were not run on the new layout.
- The table of repair settings comes from one layout, and the stage was run
  on two. The router's stop on a pin without access point, seen on other
  designs after an ECO, never came up, so its cure is untried.
