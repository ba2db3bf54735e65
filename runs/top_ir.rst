Top, static IR drop
===================

The last whole sign-off of the top (layout of commit 7028b46,
runs/top_signoff_2.rst) left the static drop open::

   fail drop/VDD: 9.1826 % (at most 2), 64.3 mV at u_pll (281.312, 181.06)
   fail drop/VSS: 12.257 % (at most 2), 85.8 mV at u_pll (281.312, 185.86)

Away from the PLL the worst nodes were the pairs' centres, 3.4% on VDD and
6.4% on VSS at pair 1. The limit is 2% for the top, and the pair's own 0.94%
plus the top's must stay within 3%, so 2% binds.

Reading the drop map
--------------------

We read the voltage and current files of that run layer by layer, beside the
special nets of its DEF.

VSS against VDD. M8 had one strap of each net every 40 um (1.6 um wide), and
M9 one every 40 um (1.8 um). The VDD bump rows (centred at y = 60, 100 and
140) lay within 1 um of a VDD M8 strap, but the VSS rows (y = 40, 80, 120 and
160) lay 14 um above one VSS M8 strap (y = 25.9, 65.9, ...) and 26 um below
the next. Every VSS bump therefore reached M8 through 14 to 26 um of a single
M9 strap (0.22 ohm/um in sign-off), so VSS had more feed points (162 against
123) but all of them in series with that strap. The M9 segments carried up to
7.2 mA on VSS against 2.6 mA on VDD, and the mean drop over the net was
27.6 mV on VSS against 10.1 mV on VDD::

   VDD  Average IR drop  : 1.01e-02 V    Worstcase IR drop: 6.43e-02 V
   VSS  Average IR drop  : 2.76e-02 V    Worstcase IR drop: 8.58e-02 V

Vias to the pairs. Counted in the DEF, each pair's M6 straps were joined to
the top's M7 straps at every crossing: 350 to 385 V6 arrays of 28 cuts a net
and pair (35 M6 straps under 10 or 11 M7 straps). Above them there were only
50 to 55 V7 arrays (5 M8 straps) and 15 V8 arrays (3 M9 straps) a net and
pair, so a pair's 61 mA reached M9 over 15 crossings and up to 20 um of
0.544 um M7. The shortage was above M7, not at the pairs' pins.

The PLL. pdngen cuts every M8 strap that comes near the PLL's pins on M8.
With M8 on a 40 um pitch, the only straps within the PLL's height were the
two laid over its own VDD and VSS strips, and pdn_finish.tcl joined them again
from x = 251.75 to 316.01. M7 is obstructed over the PLL and M9 was blocked
over the whole footprint, so each strip hung on that one join, fed from its
two ends. Both joined straps were also the top M8 straps of their nets, 35 um
(VDD) and 20 um (VSS) north of the last bump rows, and nothing fed the north
strip from above. Sign-off then loads the PLL's whole 7.5 mW on VDD and on
VSS (its Liberty total, though its leakage groups give VDD 1.5 mW and VDDA
6 mW), so 10.7 mA runs to the middle of each strip, from the ends of the join
through 29.6 and 34.7 um of 1.6 um M8 (7.4 and 8.7 ohm). The join alone
accounts for 43 mV (6.1%).

The grid
--------

- M8 and M9 are meshes of alternating VDD and VSS straps over the whole die.
  M8 has a strap of each net every 9.6 um, 4.8 um apart as the PLL's strips
  are, so one strap of each net lies on its PLL strip. M9 has one every 8 um.
  M7 is unchanged, so the signal tracks are too.
- Bumps are staggered on a 40 um pitch over the whole die: rows 20 um apart,
  VDD and VSS in turn, each row offset by 20 um from its neighbours, 11 rows
  from y = 8.3 to 208.3. Every bump stands on an M9 strap of its own net, and
  its 12 um pad covers an M8 strap of that net. A bump that would come within
  2 um of the PLL moves along its row to the nearest strap of its net (four
  VDD bumps, 16 um each), and two VSS bumps on the PLL's centre line are left
  out. That gives 70 VDD and 76 VSS bumps, 210 and 215 feed points.
- M9 crosses the PLL outside the columns of its analog pins (1 um clear), a
  VSS strap on its centre line and VDD straps 20 um to either side. Their
  vias to the joined M8 straps are added after pdngen, which runs before the
  joins exist.
- M8 and M9 straps are 1.8 um wide, under the deck's 2 um.

Each pair now meets M9 over 280 to 300 V8 arrays a net (from 15), and M7 over
200 to 220 V7 arrays (from 50 to 55). The V6 arrays are as before.

Results
-------

Sign-off ``--only ir`` on each routed layout. Figures at the PLL are at its
VDD and VSS strips, and those at pair 1 at the node on its centre line. The
first column's drops are those of the whole sign-off run; its route and timing
come from the same flow rebuilt here, which gave the README's -97.0 ps again.

.. list-table::
   :header-rows: 1

   * - figure
     - 7028b46
     - 59f97e4 (meshes, bump field)
     - 9fd22b8 (M9 across the PLL)
     - 5b9edb8 (M8 1.8 um)
   * - drop at the PLL, VDD / VSS
     - 9.18% / 12.26%
     - 6.15% / 6.67%
     - 4.83% / 2.88%
     - 4.35% / 2.72%
   * - drop at pair 1, VDD / VSS
     - 3.45% / 6.41%
     - 1.40% / 1.66%
     - 1.40% / 1.66%
     - 1.36% / 1.60%
   * - mean drop of the top's cells, VDD / VSS
     - 1.29% / 3.86%
     - 0.15% / 0.14%
     - 0.16% / 0.14%
     - 0.15% / 0.13%
   * - VDDA, VSSA
     - pass
     - pass
     - pass
     - pass
   * - global route, edges over capacity (tracks)
     - 328 (1,527)
     - 328 (1,525)
     - 328 (1,525)
     - 312 (1,513)
   * - M7 used
     - 4.00%
     - 3.97%
     - 3.97%
     - 4.06%
   * - router violations
     - 0
     - 1 short
     - 1 short
     - 0
   * - setup WNS / TNS (flow report)
     - -97.0 ps / -4.06 ns
     - not extracted
     - not extracted
     - -121.0 ps / -6.34 ns

The last run reports::

   fail drop/VDD: 4.3469 % (at most 2), 30.4 mV at u_pll (281.312, 181.06)
   fail drop/VSS: 2.723 % (at most 2), 19.1 mV at u_pll (281.312, 185.86)
   pass drop/VDDA: 0.00071429 %, pass drop/VSSA: 0.00071429 %

Everywhere but the PLL's strips the top now stays within 2%, with the worst
nodes at the pairs' centres (1.36% and 1.60% at pair 1) and no top cell over
0.78%. Sign-off feeds each pair's current into its M6 straps on the pair's
centre line, 4.3 and 6.5 um from the nearest M7 straps at pair 1, and about
0.8% of the 1.4% lies in that piece of 0.288 um M6. An M7 pair on each
pair's centre line would remove it, but the M7 pattern passes within 0.7 um
of pair 0's centre, so those straps would need positions of their own a pair.
We left that out, since the pairs pass.

The PLL's strips stay open. With 10.7 mA at the middle of each strip, the VSS
strip is fed by an M9 strap on its centre line and reaches 2.7%. The VDD strip
is fed from 20 um away, since only one strap fits between the analog pin
columns, and reaches 4.3%. Scaled to the 1.5 mW that the Liberty view puts on
VDD (a fifth of the current), and taking the rest as the surrounding mesh's
drop (at most 0.8%), both strips would sit near 1.5% (VDD) and 1.1% (VSS).
That is an estimate, not a sign-off figure. Even the VSS strap that lands on
the middle of its strip leaves 2.7% at 10.7 mA, so closing the strips at
7.5 mW would need a feed point far closer to the PLL's centre than the
analog bumps leave room for on the 40 um pitch.

Routing and timing
------------------

M8 and M9 carry no signals, and M7 keeps its straps, but the placement still
moved with the new grid, most likely through the M7 capacity that the global
router's estimates see (0.09% less, from the new via arrays), so each grid was
routed on a placement of its own. The M9 change alone left the placement as
it was. The first two grids shared one whose
detailed route left one short between two signal nets on M6 in the 1 um
strip above the PLL (282.7, 216.3), and the flow's extraction then stopped::

   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Their IR figures come from the routed database regardless. The last grid
routed with no violation. Its worst setup path is the PLL's phase code, as
before, at -121.0 ps against -97.0 ps, through a longer buffer chain from
``u_lock_phase`` to the PLL's pins. Nothing in the grid lies on that path; we
read the 24 ps as the placement's spread, not as a cost of the grid, but we
did not rerun the old grid to show the spread.

Checks
------

- ``signoff run --only grid``: 11 of 11 items pass.
- checks/pll_keepout.py: PASS, no cell and no M1 to M7 wire in the footprint
  or its ring.
- checks/vdda_drop.py: PASS, 0.0006% on VDDA and VSSA.
- ``make power_sources LEVEL=top``: signoff/txffe_power.toml equals the
  floorplan's.
- Sign-off takes each pair's 41.6 mW from the pair's own report only when
  the pair's GDS is the one that report was made from. A GDS streamed again
  from the same layout (new timestamps) left the pairs unloaded in the first
  IR run of the new grid, which is therefore not in the table.

DRC
---

``signoff run --only drc`` on the GDS of commit 5b9edb8, 60 minutes beside
other runs::

   PASS  drc          3 of 3 items passed, 3624 s
         note: the deck ran on 251 of the die's 1254 windows; --seed draws others
         note: 176980 markers lie in 13 rules that stock blocks break too, and are not judged

No marker lies on the new M8 and M9 straps. The raw output's only M8.W.5 and
M9.W.5 markers lie inside one of the PLL's 10 um VDDA pins (269.3 to 275.3,
168.5 to 174.5 after the deck's shrink), which sign-off takes from the black
box's abstract, as in the last whole run. The unjudged
markers rose from 119,796, most of them V7.M8.AUX.2 on the new V7 arrays, a
class that stock blocks break too. The deck samples windows, so 80% of the die
went unchecked in this run. LVS and the routing check were not run on the new
grid.
