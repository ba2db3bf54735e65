Release 1.1
===========

Release 1.1 is release 1.0 with passes left in ``CAP_STATUS[31:16]``, made as
an ECO on release 1.0's routed pair (runs/eco_cap_passes.rst). This record
holds the clean run that builds both releases, the step that it stopped at and
its mend, the release bars of both ECO configurations, the hand-off and CI.

Clean run, commit 8a3ebf6
-------------------------

``make signoff`` in a clean checkout with an empty build folder, 8 threads,
147 minutes, exit 2 at its last step (below). Release 1.0's part gave what it
gave at ed225ae, and the ECO found both levels' DEF equal to release 1.0's
checksums::

   SIGNOFF PASS txffe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (17 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 985
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 1.38% on VDD and 1.58% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW          (the whole-load case, which must fail)
   pair/final.def: OK
   top/final.def: OK
   eco_cap_passes: the pair and the top are in build/cap_passes

Release 1.0's figures are those of ed225ae: pair setup +10.7 ps and hold
+8.9 ps, top setup +10.8 ps and hold +13.4 ps, top ``ir`` 4.2573% on VDD
and 2.6899% on VSS. The ECO's DEF, summary, resynthesized netlist and the
pair's LEF and Liberty views equal those of the development build at 4b8a555
byte for byte. Then the ECO's runs and own checks::

   SIGNOFF PASS txffe_pair-cap_passes: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN txffe-cap_passes (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   PASS flat timing: 0 problems, summary in build/cap_passes/flat/summary.txt
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (21 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 985
   reset_check: RESET CHECK PASS
   FAIL cannot compute the drop: build/cap_passes/top/final.def is not the build/top/final.def that build/signoff/txffe-cap_passes/report.json was made from

``record`` is not applicable in the ECO runs because ``--record`` wrote their
first rows of runs/signoff.csv (committed as d8cd9dd).

.. list-table::
   :header-rows: 1

   * - figure
     - txffe_pair-cap_passes
     - txffe-cap_passes
   * - setup, func, SS / TT / FF
     - +11.8 / +46.0 / +58.0 ps
     - +11.0 / +86.6 / +125.4 ps
   * - hold (worst, FF)
     - +8.9 ps
     - +13.4 ps; shift at SS +33.2 ps
   * - frozen
     - ports, clock tree, placement, pins, pin order, outline: 0 changes;
       cells added 41, moved 0, removed 0, resized 0, nets rerouted 113
     - ports, netlist, logic, clock tree, placement, base layers, pins, pin
       order, outline and M1 to M9 with their vias: 0 changes
   * - goals
     - die area 21,842 of 22,100 um2, cells added 41 of 60, cells moved 0,
       nets rerouted 113 of 150
     - (locked goals only)
   * - bench, coverage
     - 35.3 s; lines 99.6%, branches 99.0%
     - 37.3 s; lines 98.6%, branches 97.6%
   * - mutants
     - 86.7% of 30, 85% of 20 in control logic
     - 93.3% of 30, 75% of 20
   * - faults
     - 2 of 2 caught (passes_completed in the bench, gates_other_pin in
       equiv)
     -
   * - levels
     -
     - txffe_pair-cap_passes's report says PASS
   * - ir
     - 0.75%
     - 4.2573% VDD, 2.6899% VSS at u_pll (tool row)
   * - power
     - 41.74 mW
     - 195.5 mW

The flat timing of the ECO'd design: func setup +10.04 ps (SS), hold +18.46
ps (SS) and +9.51 ps (FF), shift setup +179.29 ps, PLL phase code +371.47 ps
setup and +75.50 ps hold (FF), lock +97.09 ps. Its layout targets give the
pair 6.10% SLVT cells and the top 10.22%, as release 1.0.

The last step
-------------

make's ``eco-ir_drop`` gave the drop check the ECO's DEF and sign-off folder
but not the ECO's configuration, so the check took release 1.0's
(signoff/txffe.toml), whose DEF the report does not name, and refused to
compute (exit 2). The check did what it should; make's arguments were wrong.
Commit 9673a48 adds ``--config signoff/txffe_cap_passes.toml``. It changes no
input of a layout or of a sign-off run.

At d8cd9dd (9673a48 and the run figures), in the same checkout and build,
``make signoff`` with the four sign-off runs marked as done (``-o
signoff-pair -o signoff-top -o signoff-eco-pair -o signoff-eco-top``) ran
every own check of both releases again, 39.7 minutes, exit 0 (release 1.0's
lines first, then the ECO's)::

   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (27 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 985
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 1.38% on VDD and 1.58% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW
   PASS flat timing: 0 problems, summary in build/cap_passes/flat/summary.txt
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (20 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 985
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 1.38% on VDD and 1.58% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW
   signoff: the runs of release 1.0 and of its ECO, and the project's own checks on both, are done

On the ECO's top the drop check gives 0.87% on VDD and 0.56% on VSS at the
PLL's own pins, 1.38% and 1.58% at worst (pair 1's centre; 2.10% and 2.33%
with the pair's own 0.72% and 0.75%), and with the PLL's whole 7.5 mW it gives
sign-off's figures (``match VDD worst: sign-off 4.2573% at u_pll, this solve
4.2570% at u_pll``), as its failing case must.

A full clean ``make signoff`` at 9673a48 was not run: it takes about two and
a half hours, and the release bars and the hand-off needed that time.

IR row, tried again
-------------------

Sign-off 1.6d's ``ir`` on release 1.0's top (``--only ir`` on the release
build of 964fac5) gave the same 4.2573% on VDD and 2.6899% on VSS at the
PLL's pins, so the ``tool:`` row stays, for both tops.

Release bars
------------

``signoff run --release`` on both ECO configurations, one after the other,
in the same checkout and build at d8cd9dd (which holds the clean run's
figures in runs/signoff.csv), each with its own ``--out``::

   SIGNOFF PASS txffe_pair-cap_passes: 31 passed; not applicable: antenna, rebuilt, levels      (26.7 min)
   SIGNOFF FAIL txffe-cap_passes (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults      (38.1 min)

The pair's release run adds the record check (19 of 19 figures within 2% of
runs/signoff.csv) to the whole run's 30. The top's fails on ``ir`` alone,
the ``tool:`` row, since the release bars allow nothing open, as release
1.0's top did (runs/release_1_0.rst); its record check passes (20 of 20) and
its levels check reads the ECO'd pair's PASS.

Hand-off
--------

``make handoff THREADS=4`` (release 1.1, the default) in the same checkout at
d8cd9dd, beside the top's release run, 16.6 minutes, exit 0::

   PASS handoff GDS: the top holds the txffe_pair GDS, equal on every layer
   manifest: 52 files of commit d8cd9ddd7c96, tree clean, in build/handoff/MANIFEST.txt
   PASS handoff manifest: 52 files of commit d8cd9ddd7c96 (clean tree), every sha256 matches, every part present

Its views come from build/cap_passes: the ECO'd pair's GDS, netlists, LEF
(release 1.0's byte for byte) and Liberty, the top's GDS with the ECO'd pair,
release 1.0's top netlist, sign-off's SPEF and effective SDC of the ECO
configurations, and the ECO'd design's flat timing reports.

CI
--

``.ci/run`` from a clean clone with an empty HOME:

- at db58fcd, beside the development build's whole sign-off run of
  txffe-cap_passes: 24.1 minutes, exit 0;
- at d8cd9dd, beside the top's release run and the hand-off: 29.1 minutes,
  exit 0 (``ci: every step passed at 23:00:37``). The ECO's step started when
  the top's flow ended (22:49:38) and took 10.9 minutes, most of it in
  sign-off's routing check of the ECO'd pair; the patched bench's four-state
  runs and reset check followed in 6 seconds.

Neither run had the machine to itself, so CI alone should take less; that was
not measured. The ECO's whole sign-off runs (bench with coverage, mutants and
gate simulation, DRC, LVS, timing, power) are not in CI: they take about 25
and 38 minutes a level on this machine.
