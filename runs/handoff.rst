Hand-off views and the VDDA drop check
======================================

Build and hand-off
------------------

Both levels were built in a build folder of their own from commit eb6ab09
(``make finish``, ``abstract`` and ``gds`` for the pair, ``gds`` for the top,
then ``make flat_timing``, 4 threads). The finished DEFs of both levels, the
pair's LEF and its SS Liberty come out byte for byte the same as the files
that the fourth top sign-off run read (runs/top_signoff_2.rst). The two GDS
files differ in 1,500 and 1,782 bytes, starting at the date in the library
header, and were not compared shape by shape against that run's.

``make handoff THREADS=4`` then ran on a clean tree at commit 718e175, in
11.5 minutes, most of it in the two sign-off parts (``--only
parasitics,slack``, 3 minutes for the top and 6 for the pair) and flat timing::

   PASS  parasitics   3 of 3 items passed, 178 s
   OPEN  slack        30 of 36 items passed, 178 s
   figures: period_ns=5.926 setup_slack_ns=-0.11934 hold_slack_ns=-0.03667
   PASS handoff GDS: the top holds the txffe_pair GDS, equal on every layer
   handoff netlist: 30 physical-only masters left out of build/handoff/netlist/txffe.v
   manifest: 50 files of commit 718e1750e447, tree clean, in build/handoff/MANIFEST.txt
   PASS handoff manifest: 50 files of commit 718e1750e447 (clean tree), every sha256 matches, every part present

The slack of both sign-off parts equals the whole runs of the same layouts:
setup +13.4 ps and hold +9.0 ps for the pair, and -119.3 ps and -36.7 ps
(shift, SS) for the top, on the pending list. Flat timing gave the figures of
runs/flat_timing.rst again and passed with its listed rows open.

.. list-table::
   :header-rows: 1

   * - part
     - files
     - size
   * - GDS
     - 2
     - 226 MB
   * - SPEF (SS, TT, FF of each level, three copies of one extraction)
     - 6
     - 513 MB
   * - netlists
     - 4
     - 29 MB
   * - SDC, committed and effective
     - 19
     - 6.1 MB
   * - LEF, Liberty, PLL views, flat timing, pin maps
     - 19
     - 7 MB
   * - in all
     - 50
     - 780 MB

The first try stopped in the pin map of the pair, whose DEF gives the supply
straps as pins across the block; the map now leaves supply pins out. The GDS
check first compared shape counts and failed: the stream step merges cells of
one name from the kit's GDS and the pair's, so 244 of the 250 library cells in
the top hold every shape twice over. It now compares the pair's own cell
shape by shape and each library cell by the area of every layer, which is
equal.

Failing inputs, each seen to fail:

- the hand-off with ``lib/txffe_pair_tt.lib`` removed (a linked copy):
  ``FAIL lib/txffe_pair_tt.lib: listed but missing``;
- tests/cases/handoff/missing_file (``make handoff-cases``): the listed file
  is missing and 45 parts are absent;
- checks/handoff_gds.py with the pair's GDS given as the top (wrong top cell,
  no placement of the pair) and with a missing file.

VDDA drop
---------

Before this change the check printed the drop and a note that the bumps and
package were left out, but not which metal the analysis held, so a reader
could not tell whether the M8 and M9 between the four analog bumps and the
PLL's pins were in the figure. It now lists the top's VDDA and VSSA wiring by
layer and the distance from each bump to the nearest pin of its net, and names
what it leaves out. On the DEF of the layout of commit 7028b46::

   vdda_drop: covered VDDA wire M9 count 2 length 20.000 narrowest 1.800
   vdda_drop: bump VDDA at (272.312, 171.460), 0.000 um from the nearest PLL pin of its net
   vdda_drop: bump VDDA at (290.312, 195.460), 0.000 um from the nearest PLL pin of its net
   VDDA worst drop 0.0043 mV (0.0006% of 0.70 V), average 0.0003 mV, limit 2.0%
   left out: the PLL's own wiring from its pins inward, the bumps and the package
   PASS VDDA drop 0.0043 mV (0.0006%), within 2.0%

The top has no M8 on either analog net, and each bump lands on its pin, so
the figure is the pin metal under the bump: the case without any strips gives
the same 0.0043 mV. The new case tests/cases/layout/vdda_m8_feed.def moves the
only VDDA bump 35 um west of the PLL and feeds the pin over M8, and the check
follows the metal:

.. list-table::
   :header-rows: 1

   * - input
     - metal listed
     - VDDA drop
     - result
   * - layout of commit 7028b46
     - two M9 strips of 10 x 1.8 um on the pins
     - 0.0043 mV (0.0006%)
     - PASS
   * - vdda_pll_only.def, bumps on the pins
     - none
     - 0.0043 mV (0.0006%)
     - PASS
   * - vdda_m8_feed.def, one bump 35 um off the PLL
     - 40.9 um of 1.8 um M8, a 10 um M9 pad, 100 V8 cuts
     - 57.8 mV (8.3%)
     - FAIL, as it must

Not checked: the check uses the grid script's M8 and M9 resistance (0.34 and
0.36 ohm a square at the minimum width of 0.04 um), not sign-off's 0.40. The
PLL's own pin metal and wiring, the bump resistance and the package are not
modelled. ``make ci`` does not yet run the new VDDA case or the manifest case.
