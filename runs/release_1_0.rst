Release 1.0
===========

Release 1.0 is the first state that a clean ``make signoff`` runs through with
every own check passing and nothing open at the top but the ``tool:`` row on
the static drop at the PLL's pins. This record holds the clean runs that led
to it, the release bars of both levels, the hand-off and CI.

First clean run, commit 399cec0
-------------------------------

``make signoff`` in a clean checkout with an empty build folder, 8 threads.
Both sign-off runs gave the wanted verdicts::

   SIGNOFF PASS txffe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing, the PLL keep-out and the VDDA drop passed, and then the layout
targets failed at the top::

   top: cells by threshold, counted over placed standard cells without tap, filler and decap cells
       SLVT      10108 cells  31.92%       1154.1 um2  26.10%
   FAIL top: SLVT 31.92% of cells (26.10% of cell area), at most 25%

so make stopped (exit 2) before the scan shift, the reset check and the drop
check. The drop check, run on the same build afterwards, passed with the PLL at
its view's 1.5 mW, and with the whole 7.5 mW it gave sign-off's figures within
0.001 points at the PLL's pins and 0.006 points at the pairs' centres.

The development build had reached the same layout and had been checked by
sign-off's timing, layout and deck groups (runs/top_scan_chains.rst), but we
had not run the layout targets on it. The threshold share came from the
repair after the clock tree. Its last gasp, which closes near misses, resized
13,256 cells, 9,830 of them to another threshold, to take the worst slack from
-4.1 ps to +23.4 ps::

   [INFO RSZ-0051] Resized 13256 instances: 3372 up, 0 up match, 54 down, 9830 VT

for 4.25% more cell area.

The layout of commit 5792832 had met the share (11.95%) with the same
settings, from a placement that differs only by the fifth scan port's pins, so
the share was not under the flow's control. We tried the repair without its
last gasp at the top in two ways, each from the same placement:

.. list-table::
   :header-rows: 1

   * - run
     - flow setup / hold (ps)
     - SLVT cells
   * - last gasp everywhere (commit 8f01979)
     - +8.5 / +20.7
     - 31.92%
   * - no last gasp at the tree only (trial build, not committed)
     - -29.5 / +19.8
     - 10.26%
   * - no last gasp at the top (``SKIP_LAST_GASP``, commit ed225ae)
     - +8.5 / +20.4
     - 10.22%

With the last gasp left out only at the tree, the later stages' last gasps did
not win the slack back. Left out at every stage of the top, the flow ends as
before. Sign-off's timing group on that layout passed (setup +10.8 ps, hold
+13.4 ps, electrical 13 of 13, clocks 16 of 16).

Second clean run, commit ed225ae
--------------------------------

``make signoff`` in a new clean checkout with an empty build folder, 8
threads, 76 minutes (CI ran beside it for 21 of them), exit 0. The pair's
routed DEF is the same as at 399cec0 and 5792832, and the top's is the same as
the development build's on which sign-off's timing group had passed::

   SIGNOFF PASS txffe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN txffe (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: 0 problems, summary in build/flat/summary.txt
   PASS PLL keep-out: no cell and no M1 to M7 wiring in the footprint or its ring
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%
   layout targets: 12 passed, 0 failed (21 s)
   scan shift pair: PASS, 12 chains traced, 12 shifted, lengths 969 to 970
   scan shift top: PASS, 53 chains traced, 53 shifted, lengths 91 to 985
   reset_check: RESET CHECK PASS
   PASS static drop, PLL at 1.501 mW: worst 1.38% on VDD and 1.58% on VSS, within 2.0%
   FAIL static drop, PLL at 7.501 mW
   signoff: both runs and the project's own checks are done

The second drop run is the check's failing case: with the PLL's whole 7.5 mW
it must fail the limit and give sign-off's own figures within 0.05 points,
which it did::

   match VDD at u_pll: sign-off 4.2573%, this solve 4.2570%
   match VSS at u_pll: sign-off 2.6899%, this solve 2.6889%

With the view's 1.5 mW the PLL's pins read 0.87% on VDD and 0.56% on VSS, and
pair 1's centre 1.38% and 1.58%, 2.10% and 2.33% with the pair's own drop.
The top's threshold share is 10.22% SLVT cells (6.69% of cell area). Flat
timing:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - WNS (ps)
     - PLL phase code (ps)
     - PLL lock (ps)
   * - func, SS, setup
     - +10.0
     - +371.5
     - +97.1
   * - func, SS, hold
     - +18.5
     - +176.0
     - +269.4
   * - func, FF, hold
     - +9.5
     - +75.5
     - +182.9
   * - shift, SS, setup
     - +179.3
     - 
     - 
   * - shift, SS and FF, hold
     - +18.5, +9.5
     - 
     - 

The make run wrote runs/signoff.csv, which commit 964fac5 holds, so that the
release bars' record check compares against this run.

Release bars, hand-off and CI
-----------------------------

From the same build, with the checkout at commit 964fac5 (the run's figures
in runs/signoff.csv, nothing else changed):

- ``signoff run signoff/txffe_pair.toml --release``, 21.4 minutes::

     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS txffe_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/txffe.toml --release``, 25.2 minutes. The release bars
  allow nothing open, so the ``tool:`` row on the drop at the PLL's pins fails
  the run, and nothing else does::

     FAIL  ir           2 of 4 items passed, 751 s
             fail drop/VDD: 4.2573 % (at most 2), 29.8 mV at u_pll (280.448, 181.33)
             fail drop/VSS: 2.6899 % (at most 2), 18.8 mV at u_pll (280.448, 186.13)
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF FAIL txffe (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

- ``make handoff``, 10.0 minutes, beside the pair's release run::

     PASS handoff GDS: the top holds the txffe_pair GDS, equal on every layer
     manifest: 52 files of commit 964fac542943, tree clean, in build/handoff/MANIFEST.txt
     PASS handoff manifest: 52 files of commit 964fac542943 (clean tree), every sha256 matches, every part present

- CI (``bash .ci/run`` from a clean clone of ed225ae, empty HOME), beside the
  clean ``make signoff``: 21.1 minutes, every step passed. The commits after
  ed225ae change documents, runs/ and runs/signoff.csv only.
