Pair, pat_valid flop without a reset gate
=========================================

One top port, ``pat_valid``, feeds all four pairs, and flat timing of the
layouts of commit 7028b46 (build/flat/func_setup_ss.rpt) failed it into the
outer pairs::

   slack -29.13 start pat_valid end u_pair0/u_input.valid$_SDFF_PP0_/D ... data top=157.17,u_pair0=144.84
   slack -6.77 start pat_valid end u_pair2/u_input.valid$_SDFF_PP0_/D ... data top=145.67,u_pair2=139.48

Inside the pair the pin passed an input buffer, the synchronous-reset AND
gate and two hold buffers before D, about 135 ps at SS. We took the gate out
of that path and raised the pair's budget on the port by what the routed pair
then gave.

Change
------

Commit 091693c. In ``txffe_pair_input``, ``valid_sample`` takes ``pat_valid``
with no reset, and ``running`` samples the port reset (0 in reset, 1 from the
first edge after it). ``valid`` is their AND, so the gate now sits after the
flop, in front of the next stage's registers. The worst path out of either
register has +121.5 ps at SS on the routed pair (+86.4 ps from ``valid``
before). A cycle sampled while the core reset is asserted still counts as
invalid, and the pair's ``valid`` is the same as before, edge for edge. A
side-by-side Verilator run of the old and new module over 2 million random
cycles with random resets showed no difference, and a copy with the AND left
out differed in 67,071 cycles. Neither run is committed. The pattern latency
stays 8 cycles, and ``make equiv LEVEL=pair`` proves the finished netlist equal
to the new RTL.

Commit 12c9b08 raises the budget in constraints/txffe_pair_func.sdc from 500
to 510 ps, and sign-off's port entry with it. The shift and flow SDCs do not
name the port by itself.

Hold repair fills the room
--------------------------

With the gate gone, the flow still puts hold buffers ahead of D. The minimum
input delay is 0 ps from the mean clock arrival. At FF the reference pin's
early arrival is 150.4 ps and the flop's late arrival is 178.7 ps, so with 8
ps uncertainty, the flop's 7.6 ps hold time and the flow's 10 ps hold margin
the path needs about 44 ps at FF. Most of that is the 5% derate on both sides
of the clock, not the flop's place in the tree, since the flop clocks only
about 5 ps after the mean. The same buffers cost 2.4 to 2.5 times as much at SS.
The flop itself sits in the top row, about 5 um from the pin.

We ran the flow at three budgets with the new RTL. Each hold chain comes out
differently, so we kept the one that left 20 ps of margin.

.. list-table::
   :header-rows: 1

   * - budget (ps)
     - ahead of D
     - pin to D at SS (ps)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - 500
     - input buffer, three BUFx4 hold buffers
     - 140.0
     - +15.92
     - +15.36
   * - 510
     - three hold buffers (BUFx2, BUFx2, BUFx4), input buffer
     - 123.2
     - +23.30
     - +7.75
   * - 513
     - four hold buffers, input buffer
     - 130.8
     - +5.22
     - +13.26

Setup is timed as in the flow's report of the routed pair. Hold at FF was timed
on the same database, SPEF and SDC with the fast libraries loaded. 513 ps was
the figure that the 510 ps run gave with 20 ps of margin, but there the chain
came out slower and left 5 ps. The budget stays at 510 ps.

Results
-------

Both columns come from our own builds with 4 threads. Two separate builds of
the pair at ced7eba gave the same report, byte for byte. The top figures come
from the top's flow SDC and parasitics on its final layout, with each
commit's own pair views.

.. list-table::
   :header-rows: 1

   * - figure
     - ced7eba
     - 12c9b08
   * - pair setup slack, worst (SS)
     - +15.91 ps, ``u_input.valid``
     - +18.57 ps, ``u_tap_set.last_prof[1]``
   * - pair hold slack, worst (SS)
     - +20.15 ps
     - +23.80 ps
   * - ``pat_valid`` path in the pair, setup at SS
     - +15.91 ps at 500 ps
     - +23.30 ps at 510 ps
   * - setup constraint at ``pat_valid`` in the pair's SS view, smallest slew
     - -114.6 ps
     - -128.9 ps
   * - pair die
     - 115.128 x 189.810 um
     - 114.912 x 190.080 um
   * - top, ``pat_valid`` into pairs 0, 1, 2, 3 (setup, SS)
     - -38.3, +10.7, -18.2, -77.6 ps
     - +46.0, +113.3, +9.3, -16.4 ps
   * - top, worst setup slack and TNS
     - -173.9 ps, -11.87 ns
     - -88.0 ps, -6.84 ns

The pair's own share of the top's gain on ``pat_valid`` is the setup credit in
its view, which grew by 14 to 30 ps at the four pins (with each pin's own
slew). The rest came from differences between the two top layouts. Into pair
3, the route from the port was 24.8 ps shorter, the pair's clock 6.0 ps later,
and the launching reference 8.1 ps earlier. The top's worst paths moved as well
(``u_clocking.hold_count`` before, ``bus_rdata`` and ``seed_q`` after), and
they have nothing to do with this change. Pair 3 still misses by 16.4 ps.

The die changed by one width step and one row, because the outline follows
the synthesized area. The top took the new view and routed.

What was run
------------

- ``make finish``, ``make abstract`` and ``make gds`` of the pair, then ``make
  finish LEVEL=top``, all at 4 threads. The same pair and top flow ran at
  ced7eba in a separate build folder.
- ``signoff run signoff/txffe_pair.toml --only lock,design,bench,slack``
  passes lock, design and slack (36 of 36 items). Setup at SS is +20.7 ps on
  ``lms_valid``, and ``pat_valid`` has +28.2 ps. Hold at FF is +7.2 ps on
  ``pat_valid`` to ``valid_sample``, which is now the pair's worst hold (the
  last whole sign-off of the pair, on commit 5e9816d, had +9.0 ps).
- The bench fails one run of 14 (``lms``, "LMS latency 14, expected 13"). The
  bench's ``LMS_LATENCY`` is still 13, though the top's LMS stages give 14
  since the changes in runs/top_rtl_closure.rst. The same run fails the same
  way with the RTL of ced7eba. Every other bench run passes, with
  ``pattern_latency_cycles`` 8.
- ``make sim`` passes 10 of 11 runs, and ``lms`` fails the same way.
  ``make reset_check`` passes, and ``python3 -m pytest -q tests`` passes 58
  tests.
- ``make equiv LEVEL=pair`` finds the finished pair equivalent.

Not run: flat timing over both levels, a whole sign-off run of either level,
and any sign-off item of the top. The top's figures are the flow's report
only.

A larger budget would need the hold check changed rather than the RTL. The
route from the top port to each pair takes 100 to 205 ps at SS in the layout
above, and a minimum input delay that credited part of it would remove most of
the hold buffers. Sign-off's port entry for the pair (``input_ns``) allows a
minimum of 0 ps only, so that is a change to the budgets and not made here.
