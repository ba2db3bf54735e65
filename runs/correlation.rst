Flow extraction against sign-off's extraction
=============================================

We timed the finished layouts of release 1.2 twice in the router's timer,
once on the flow's own extraction and once on sign-off's. The netlist, SDC,
libraries and derates were the same in both sessions. The difference between
the two sessions is therefore the extraction alone. The figures below give
the margins that the flow's repairs need to land at zero slack and at the slew
limit as sign-off reads them.

Method
------

``scripts/correlation.py`` drives ``scripts/correlation.tcl`` in the router's
batch session. For each level, six sessions are run on ``final.odb``, and
each one reads the SPEF before and after the SDC:

.. list-table::
   :header-rows: 1

   * - session
     - libraries
     - SDC
     - parasitics
   * - flow_SS (a)
     - the level's ``SLOW_LIB_FILES``
     - the flow's ``final.sdc``
     - the flow's ``6_final.spef``
   * - signoff_SS (b)
     - the same
     - the same
     - sign-off's ``parasitics/SS.spef``
   * - flow_FF, signoff_FF
     - the level's ``FAST_LIB_FILES``
     - ``final.sdc`` with the driving cells' ``-library`` dropped, since it
       names the SS library
     - as (a) and (b), with sign-off's ``FF.spef``
   * - func_SS, func_FF
     - as above
     - ``constraints/<design>_func.sdc``, the SDC that sign-off read
     - sign-off's SPEF

At the top, the libraries include the pair's views from the same build and the
PLL's views, exactly as the top's flow reads them. The SDC carries the 5% OCV
derates on cells and nets, and the 10% derates on the memories and the PLL,
so (a) and (b) are derated alike. The top's flow extraction is
``6_final.spef``, written by the finish stage from ``final.odb``, which is the
file that ``final.rpt`` was timed on. ``5_4_eco.spef`` is written before the
ECO's routed repair, so it does not describe the final wires.

The func sessions are compared with sign-off's own endpoint tables
(``timing/func/<corner>/sta.tsv``) to see how far own timing reproduces
sign-off's.

Sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file (ASAP7
has one set of extraction rules), and the flow writes one SPEF for both
corners. Hold at FF therefore compares the same two extractions with the fast
libraries.

Run
---

Script at commit 49ba803, run on the layouts and sign-off folders of the
clean ``make signoff`` at 2deb936 (/var/cache/txffe-rel12b). The flow
settings, constraints and views are unchanged between 2deb936 and 49ba803.
Four threads were used, and the run took 78 s::

   python3 scripts/correlation.py \
     --batch "$(make -s -f tools/tools.mk --eval 'batch: ; @echo $(PNR_BATCH)' batch THREADS=4)" \
     --build /var/cache/txffe-rel12b --out build/corr

Session (a) gives the same worst slacks as the flow's own ``final.rpt``
(pair +9.13 ps setup and +16.91 ps hold, top +4.54 and +19.52), so it is the
flow's own view. Every endpoint and every net was found in both extractions.
The only difference in annotation is the pair's ``test_mode`` input, which
sign-off's SPEF leaves out (it is held by case analysis). The 49 and 315
drivers that both files leave unannotated are unconnected outputs such as
full adders' ``CON``.

Results
-------

An offset is the flow's reading minus sign-off's for slack, and sign-off's
minus the flow's for slew. A positive offset means the flow is optimistic.
Each row covers the 100 worst endpoints or nets on sign-off's extraction (b).

.. list-table::
   :header-rows: 1

   * - level, figure (ps)
     - mean
     - median
     - max
     - min
     - std
     - p95
   * - pair, setup SS
     - +1.83
     - +1.90
     - +2.51
     - -1.09
     - 0.50
     - +2.38
   * - pair, hold FF
     - +0.44
     - +0.30
     - +1.49
     - -0.18
     - 0.40
     - +1.25
   * - pair, hold SS
     - +1.45
     - +1.24
     - +4.02
     - -0.60
     - 1.17
     - +3.53
   * - pair, slew SS
     - -5.37
     - -5.04
     - -0.55
     - -12.36
     - 2.47
     - -2.04
   * - top, setup SS
     - -0.19
     - +0.47
     - +25.20
     - -4.42
     - 4.80
     - +1.29
   * - top, hold FF
     - +4.62
     - +4.67
     - +5.17
     - +4.28
     - 0.28
     - +5.00
   * - top, hold SS
     - +0.19
     - +0.27
     - +8.04
     - -3.17
     - 1.98
     - +2.26
   * - top, slew SS
     - +2.25
     - +1.60
     - +29.57
     - -30.94
     - 11.62
     - +19.88

The same offsets over every endpoint and every net:

.. list-table::
   :header-rows: 1

   * - level, figure (ps)
     - count
     - mean
     - p95
     - p99
     - max
     - min
   * - pair, setup SS
     - 24,396
     - -3.85
     - -0.41
     - +1.30
     - +4.68
     - -17.30
   * - pair, hold FF
     - 24,396
     - +1.07
     - +3.22
     - +4.30
     - +7.03
     - -2.27
   * - pair, slew SS
     - 64,497
     - -1.31
     - -0.13
     -
     - +8.72
     - -14.37
   * - top, setup SS
     - 10,545
     - -3.57
     - +3.09
     - +8.25
     - +25.20
     - -47.34
   * - top, hold FF
     - 10,539
     - +0.95
     - +4.68
     - +8.05
     - +22.99
     - -21.45
   * - top, slew SS
     - 37,668
     - -1.00
     - +0.80
     -
     - +29.57
     - -40.01

Sign-off's slew over the flow's on the 100 slowest nets of the top has a
mean ratio of 1.011 and a maximum of 1.143 (p95 1.104). On the 13 nets at
240 ps or more on sign-off's extraction, the maximum ratio is 1.110. On the
pair the ratio stays below 1.

Outliers
--------

The five largest offsets in each group of the top:

.. list-table::
   :header-rows: 1

   * - group
     - endpoint or net (start or pin)
     - flow
     - sign-off
     - offset
   * - setup SS
     - ``u_pair3/stg_point[0]`` (``u_stage_ctrl.stg_point[0]``)
     - +27.54
     - +2.34
     - +25.20
   * -
     - ``u_pair3/stg_point[1]`` (``u_stage_ctrl.stg_point[1]``)
     - +26.15
     - +3.42
     - +22.73
   * -
     - ``u_pair3/stg_point[4]`` (``u_stage_ctrl.stg_point[4]``)
     - +23.64
     - +1.06
     - +22.58
   * -
     - ``u_bus_master.bus_rdata[29]`` D (``u_pair0/rb_rdata[29]``)
     - +19.74
     - +10.60
     - +9.15
   * -
     - ``dac_code[798]`` (``u_pair3/dac_code[30]``)
     - +6.24
     - +10.66
     - -4.42
   * - hold FF
     - ``dac_code[891]`` (``u_pair3/dac_code[123]``)
     - +9.38
     - +4.21
     - +5.17
   * -
     - ``dac_code[796]``, ``dac_code[794]``, ``dac_code[829]``
     - +8.94, +9.76, +8.18
     - +3.85, +4.68, +3.11
     - +5.08 each
   * -
     - ``dac_code[803]``
     - +7.87
     - +2.83
     - +5.04
   * - slew SS
     - ``net8389`` (``rebuffer8525/A``)
     - 206.94
     - 175.99
     - -30.94
   * -
     - ``net9243`` (``rebuffer11593/A``)
     - 219.21
     - 189.58
     - -29.63
   * -
     - ``net9489`` (``rebuffer3881/A``)
     - 268.48
     - 298.05
     - +29.57
   * -
     - ``net10479`` (``remap12030/B``)
     - 186.24
     - 212.80
     - +26.56
   * -
     - ``net1764`` (``remap11306/A``)
     - 246.63
     - 221.05
     - -25.58

Outside the worst 100, the next largest setup offset at the top is pair 0's
LMS seed (``u_lms.seed_q[23]`` from ``u_pair0/lms_seed[23]``, +42.48 against
+20.27, +22.21). The largest pessimistic one is a scan hop
(``u_clocking.u_reg_state_sync.q`` SI, -47.34, with 178 ps of slack). The
register bus's slowest net is ``net3195`` at 279.46 ps on sign-off's
extraction and 267.30 on the flow's (ratio 1.046), which is the 279.5 ps in
the README.

The pair's largest offsets are small. Setup is +2.4 to +2.5 ps on
``dac_code[190]``, ``[223]``, ``[222]``, ``[228]`` and ``[104]``. Hold at FF
is +1.25 to +1.49 ps on ``u_input.sym[1]``, ``[10]``, ``[27]``, ``[26]`` and
``[3]`` from ``pat_sym``. Slew is -10 to -12 ps on ``_015633_``,
``_015611_``, ``_017442_``, ``_009712_`` and ``_015777_``, so there the flow
reads the slower slew.

Cause
-----

The flow is optimistic only on long wires, and mostly at the top: the
staging pointers and the seed between the centre column and the outer
pairs, and some register-bus nets. On ``u_pair3/stg_point[4]``, sign-off's
extraction puts the launching register's clock 14.5 ps later (the long
clock nets of its early tap) and the data 9.5 ps slower. The capture clock
is 2.7 ps later, which gives back part of that. The last data net
(``net5905``) carries the same totals in both files, 15.89 fF and 1,103 ohm
in the flow's against 15.94 fF and 1,108 ohm in sign-off's. Sign-off's file
describes it with 6 resistors, one of them 913 ohm, where the flow's has 24,
and the wire delay to the pair's pin reads 14.3 ps against 9.2. We think the
coarser network, with the wire's capacitance at fewer nodes, is what reads
long wires slower. We checked this on this one net only. Over the 100 slowest
top nets the resistance agrees within 2.2% (sign-off's is 0.7% higher on
average) and the total capacitance within -21% to +14%. Sign-off also grounds
coupling below 0.1 fF (its extraction log), so the split between ground and
coupling capacitance differs as well.

The top's hold offset at FF is an even +4.3 to +5.2 ps on the DAC outputs of
pairs 2 and 3 (54 and 46 of the worst 100). This is the shape a clock-latency
shift between the pairs' clock pins and the port budget's reference register
would give. It was not traced further.

Own timing against sign-off's
-----------------------------

The func sessions (b with the functional SDC) reproduce sign-off's tables on
register paths. Over sign-off's 100 worst endpoints, the offset is -0.95 to
+1.20 ps (mean +0.96) for pair setup, within 0.24 ps for pair hold at FF,
within 1.3 ps for top setup apart from the paths below, and within 0.02 ps
for top hold at FF. The worst top setup endpoint is the same on both sides
(``u_pair3/stg_point[4]``, +1.06 own, +1.45 sign-off).

Own timing reads three kinds of path more pessimistically than sign-off does:

- Ports budgeted against a ``-reference_pin``: own timing is 28 ps worse on
  the pair's DAC outputs, 38 to 54 ps worse on the top's DAC outputs at SS,
  and 38 ps worse at FF. On the pair's ``dac_code[138]``, sign-off's +42.21
  ps equals the required time from the reference register's late clock
  arrival with no reconvergence credit. Own timing uses its early arrival
  (0.95 derate) with 21.25 ps of credit, and gets +13.88. Because of this,
  own worst slacks on ports (pair +13.88 setup, top -1.29 hold at FF) are
  below sign-off's (+19.64, +13.82).
- Paths launched from a pair's Liberty view at the top:
  ``u_bus_master.bus_rdata[29]`` from ``u_pair0/rb_rdata[29]`` reads 11.0 ps
  worse (+10.60 against +21.64). ``bus_rdata[5]``, ``[10]``, ``[8]`` and
  ``[7]`` read 9.9, 8.7, 4.1 and 1.7 ps worse, and ``u_lms.seed_q[48]`` and
  ``[54]`` from ``u_pair0/lms_seed`` read 6.7 and 6.1 ps worse.
- Pair hold at SS on three tap inputs from the ``lms_taps`` ports:
  ``taps[72]`` reads 17.6 ps worse, and ``taps[99]`` and ``taps[91]`` read
  11.2 and 9.8 ps worse.

Every difference between the timers that we found puts own timing on the
safe side.

The SDC matters as well. On the same extraction, the flow's ``final.sdc``
(which leaves ``scan_en`` and ``test_mode`` free) and the functional SDC
differ on register paths by up to 4.8 ps of setup on the pair and 5.5 ps at
the top. On the pair's FIR lanes, ``final.sdc`` reads up to 28.7 ps more hold
slack at SS and 14.9 ps more at FF (``g_lane[7]`` and ``g_lane[13]``
partial-sum registers). This was not traced. The offsets (a) against (b) are
unaffected, since both sessions read ``final.sdc``.

Proposed margins
----------------

These values follow from the figures above. The flow settings were not
changed in this work.

.. list-table::
   :header-rows: 1

   * - setting
     - now
     - proposed
     - reason
   * - top setup margin of the tree's repair and the ECO
       (``SETUP_SLACK_MARGIN``, ``ECO_SETUP_MARGIN``)
     - 20 ps
     - 25 ps
     - The flow reads at most 25.2 ps optimistic, on the far-pair staging
       paths that limit the top. The 95th percentile over the worst 100
       (+1.3 ps) and the 99th over every endpoint (+8.3 ps) would leave those
       paths failing. With 20 ps, sign-off ended at +1.45 ps.
   * - pair setup margin
     - none
     - 5 ps
     - The maximum is +2.5 ps over the worst 100 and +4.7 ps over every
       endpoint.
   * - ECO routed slew target (``ECO_ROUTED_MAX_SLEW``)
     - 285 ps
     - 280 ps
     - Sign-off reads up to 1.143 times the flow's slew on the 100 slowest top
       nets, and 320 / 1.143 = 280. On the nets at 240 ps or more the ratio
       is at most 1.110, for which 285 leaves 3.6 ps. The largest absolute
       gap is 29.6 ps (``net9489``).
   * - ``HOLD_SLACK_MARGIN`` (both levels)
     - 10 ps
     - 10 ps
     - The flow reads at most +5.2 ps optimistic on the worst 100 at FF (top
       DAC outputs), and +8.0 ps at SS (``u_pair0/pat_sym[13]``). The 99th
       percentile over every endpoint is +8.1 ps (top) and +4.3 ps (pair).

The setup margin is aimed at long wires, so a margin kept only on nets above
some length would cost less repair at 689.6 ps. That was not tried.

Open points
-----------

- The cause of the long-wire offset was checked on one net. A second
  extraction of the flow's layout with sign-off's settings in the flow would
  confirm it. That was not run.
- The top's uniform +4.6 ps hold offset on the DAC outputs, and own timing's
  pessimism on paths from the pair's views, were not traced.
- The figures come from one layout per level. The 1.45 GHz layouts will have
  other long nets, so the margins should be checked again with this script
  on their first routed layouts.
- The script was seen to fail on a sign-off table with an unreadable slack, a
  missing FF SPEF and a batch command that exits with an error (``CORRELATION
  FAILED``, exit 1). Those inputs are not kept as test cases.

On the 1.45 GHz layouts
-----------------------

The script was run again, with its slew step written as one procedure for
pins and ports, on the layouts of the clean ``make signoff`` at 0e84380 (4
threads, exit 0). Offsets are the flow's extraction less sign-off's, over the
worst 100 endpoints or nets by sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - pair
     - top
   * - setup at SS: mean, max
     - +1.8, +3.2 ps
     - +5.3, +16.7 ps (``u_pair3/stg_point[4]``; +15.9 ps on
       ``u_lms.seed_q[3]``)
   * - hold at FF: mean, max
     - +0.4, +2.6 ps
     - +4.5, +8.2 ps (``u_pair0/pat_sym[2]``)
   * - slew at SS: sign-off over flow, max
     - 0.993
     - 1.135 (``net16204``, 328 ps at sign-off, 303 ps in the flow)

The top's setup and hold offsets lie inside the 25 ps and 10 ps margins, and
the slew ratio inside the 1.143 that sets the 280 ps target. The six slew
misses at sign-off on this layout are nets that the flow itself reads above
280 ps (``net10204``: 324 ps in the flow, 349 ps at sign-off), so the routed
repair left them, rather than the extraction hiding them.
