Top, static drop at the PLL's digital pins
==========================================

Sign-off's ``ir`` check of the top fails only at the PLL's own VDD and VSS
pins (4.26% and 2.69% against 2%, make signoff at commit 5792832,
runs/top_signoff_3.rst). The cause is the load, not the grid. Sign-off's
instance table of that run (power/instances.tsv) gives the PLL its Liberty
total::

   u_pll  txffe_pll  0.0  6.897585649312532e-7  0.007500000298023224  0.007500689942389727

and the ir step draws that whole figure from VDD and returns it again on VSS.
Its current files show it entering the PLL's strips at one node each::

   VDD.current.csv  M8,260.9610,181.8430,M8,280.0780,181.3300,5.445e-03
                    M8,280.0780,181.3300,M8,299.5930,181.3870,5.270e-03
   VSS.current.csv  M8,280.4480,186.1300,M8,280.5050,186.6430,6.873e-03
                    M8,280.4480,186.1300,M9,280.4480,185.6300,1.493e-03
                    M8,280.4480,186.1300,M9,280.4480,186.4300,2.349e-03

That is 10.715 mA on each net, 7.5007 mW at 0.70 V. The PLL's view
(views/txffe_pll_tt.lib) splits its 7,500 uW by ``related_pg_pin``: 6,000 uW
on VDDA and 1,500 uW on VDD. So the digital strips carry five times the
current that the view gives them. The views and the grid stay as they are.

The check
---------

checks/ir_drop.py (with checks/ir_drop.tcl) solves VDD and VSS of the final
DEF with OpenROAD's ``analyze_power_grid``. Its inputs are the following:

- every instance at its ``total_w`` in the top's sign-off table, the two
  256x128 memories with the 5 mW of ``macro_mw`` added, and each pair at the
  41.741 mW of its own sign-off report, as sign-off's ir step loads them;
- the PLL at 1.5007 mW on VDD (the view's VDD leakage group plus the table's
  0.0007 mW at its pins), and the same current returned on VSS;
- the feed points of signoff/txffe_power.toml, each a square as wide as the
  M9 strap it lands on (1.8 um);
- resistances set on the technology's layers, M1 to M7 and the vias from
  the platform's setRC.tcl (kilohms a micron at the tech LEF's minimum
  width, kilohms a cut), and M8 and M9 at M7's 0.401 ohm a square.

It fails above the top's 2% anywhere, and where a pair's centre plus the
pair's own drop (0.715% on VDD, 0.754% on VSS) exceeds 3%. It refuses to run
when the DEF, the pair's report or the pair's LEF differs from the one that
the sign-off report lists among its inputs. Under ``--pll-power whole`` it
loads the PLL at the table's 7.5007 mW and compares its worst drops, and the
drops at the PLL's and the pairs' pins, with sign-off's report and voltage
files. It then ends 1 when the limit fails and everything matches within
0.05 percentage points, and 2 on any difference. ``make signoff`` runs both
cases after the top's sign-off (target ``ir_drop``) and fails unless the
first passes and the second ends 1.

Runs
----

``make -o signoff-top ir_drop`` at commit e263964, on the clean build of
commit 5792832 (its final DEF, the pair's LEF and both sign-off folders
linked into this build). Four threads, 150 s and 140 s, 4 min 50 s in all.
The first case::

   pass VDD worst drop 9.67 mV (1.3811% of 0.70 V) at u_pair1 (181.872, 100.257), at most 2.0%
   pass VDD at u_pll's own pin (280.448, 181.330): 0.8654%, at most 2.0%
   pass VDD at u_pair1's centre (181.872, 100.257): 1.3811%, with the pair's own 0.7150% 2.0961%, at most 2.0% and 3.0%
   pass VSS worst rise 11.04 mV (1.5779% of 0.70 V) at u_pair1 (181.872, 99.873), at most 2.0%
   pass VSS at u_pll's own pin (280.448, 186.130): 0.5627%, at most 2.0%
   pass VSS at u_pair1's centre (181.872, 99.873): 1.5779%, with the pair's own 0.7539% 2.3317%, at most 2.0% and 3.0%
   PASS static drop, PLL at 1.501 mW: worst 1.38% on VDD and 1.58% on VSS, within 2.0%

The whole-load case::

   fail VDD worst drop 29.80 mV (4.2566% of 0.70 V) at u_pll (280.448, 181.330), at most 2.0%
   fail VSS worst rise 18.82 mV (2.6884% of 0.70 V) at u_pll (280.448, 186.130), at most 2.0%
   match VDD worst: sign-off 4.2569% at u_pll, this solve 4.2566% at u_pll
   match VSS worst: sign-off 2.6893% at u_pll, this solve 2.6884% at u_pll
   match VSS at u_pair1: sign-off 1.5847%, this solve 1.5787%
   FAIL static drop, PLL at 7.501 mW

.. list-table::
   :header-rows: 1

   * - figure (% of 0.70 V)
     - sign-off
     - this solve, 7.5 mW
     - this solve, 1.5 mW
   * - PLL's VDD pin
     - 4.2569
     - 4.2566
     - 0.8654
   * - PLL's VSS pin
     - 2.6893
     - 2.6884
     - 0.5627
   * - pair 1's centre, VDD
     - 1.3840
     - 1.3816
     - 1.3811
   * - pair 1's centre, VSS
     - 1.5847
     - 1.5787
     - 1.5779
   * - worst, VDD / VSS
     - 4.26 / 2.69 (PLL)
     - 4.26 / 2.69 (PLL)
     - 1.38 / 1.58 (pair 1)

With the PLL at its view's share, the worst nodes are the pairs' centres, as
runs/top_ir.rst found, and pair 1 with its own drop reaches 2.10% on VDD and
2.33% on VSS, within 3%.

Tolerance and what moved the figure
-----------------------------------

The largest difference from sign-off under the whole load is 0.006
percentage points (pair centres on VSS), and 0.001 at the PLL. Sign-off
rounds the layer values to three digits (M6 0.38 against 0.3796); with its
values set exactly, pair 1 on VDD came within 0.0014. The tolerance is 0.05
points, eight times that residue and well under every model change that we
saw move the figure:

.. list-table::
   :header-rows: 1

   * - change to the whole-load solve
     - PLL's VDD / VSS pin
   * - as the check runs
     - 4.2566 / 2.6884
   * - M8 and M9 at the grid script's values (0.336 and 0.356 ohm a square)
     - 3.5980 / 2.3187
   * - a kit Liberty read for its units, as checks/vdda_drop.tcl does
     - 4.99 / 3.74, and 18.8% on the rails of a few buffers near
       (112, 199)
   * - the router's own analysis in place of OpenROAD's
     - 2.11 / 1.66

The grid script's M8 and M9 values are the first thing we found. Sign-off
takes M8 and M9 at M7's sheet resistance whatever ``set_layer_rc`` says, and
flow/top/pdn.tcl gives them the extraction rules' lower values, which read
0.66 points lower at the PLL. The check takes sign-off's values by default,
which are the higher, so a pass holds under both. ``--m8-m9 flow`` runs it on
the grid script's values: 0.73% and 0.49% at the PLL's pins, 1.33% and 1.51%
at pair 1. The pair's current enters where sign-off puts it (the voltage files
give the same pin nodes on the pairs' centre lines), and the feed squares
matched at 1.8 um, so neither needed a change. The router's figures are in
tools/README.rst.

CI and what is not covered
--------------------------

The check needs the top's sign-off files and final DEF, which CI does not
build. Its failing cases in CI use tests/cases/ir: a small layout with the
PLL and four pair stubs whose strips are fed 10 to 14 um away fails the limit
(3.07% and 2.77% at the PLL, exit 1), and its whole-load run differs from the
sign-off figures it is given (exit 2). Both run in under a second. Missing
files, a table without ``u_pll``, a short table line, a DEF without
``u_pair3``, a time-out and a crashed solver were each seen to end 2 by hand.
On the real layout, the whole-load case in ``make signoff`` is its seen
failure.

The figure is static. It leaves out the PLL's own wiring inward of its M8
pins, the bumps and the package, and a dynamic drop. The PLL's split comes
from its typical view, which is the block team's estimate.
