Flat timing across both levels
==============================

``make flat_timing`` (checks/flat_timing.py driving checks/flat_timing.tcl in
the router's timer) reads the top's finished netlist and the pair's, links
them flat, reads the top's extracted parasitics and the pair's once for each
of ``u_pair0`` to ``u_pair3`` by instance path, and times each mode with
propagated clocks: setup at SS, hold at SS and at FF, one session each. The
PLL is timed by its own Liberty view. The SDC files of each mode are the ones
that the sign-off configuration of each level names (signoff/txffe.toml for
the top, signoff/txffe_pair.toml for the pair). The whole report is written
to build/flat/.

Results
-------

The layouts of commit bbf7c73, in which the top was built against the pair's
new views (see below). The pair's finished layout is the signed-off one, byte
for byte. Each session took 21 to 26 s.

::

   mode   corner check        WNS         TNS  failing  PLL code  PLL lock  status
   func   ss     setup    -111.68    -9651.06      404    -75.48    432.55  open (flat_setup_func_ss)
   func   ss     hold       13.64        0.00        0    464.97     56.00  pass
   func   ff     hold        7.49        0.00        0    235.64     78.72  pass
   shift  ss     setup     249.34        0.00        0         -         -  pass
   shift  ss     hold      -22.86     -340.19       35         -         -  open (flat_hold_shift_ss)
   shift  ff     hold      -14.80    -3285.32      374         -         -  open (flat_hold_shift_ff)

   parasitics: 0 loaded nets without, 266 dangling outputs without
   check_setup: 0 unconstrained endpoints, 0 unclocked register pins

Times in ps. The PLL columns give the worst slack of the phase code into the
PLL and of the lock out of it.

- Setup: the LMS step stage now leads (-111.7 ps from
  ``u_top_regs.lms_mu[6]`` into ``u_lms.gen_tap[8]``), ahead of the phase code
  (-75.5 ps), and the pairs' outputs into the top miss by up to 19.4 ps.
- Hold: func hold is met at both corners. In shift mode inputs into all four
  pairs miss, by up to 22.9 ps at SS and 14.8 ps at FF, the worst on the D
  pins behind the capture and pattern inputs, which the flow's hold repair
  does not see since it times the functional clock only.
- Port budgets of the top count from
  ``u_lms.gen_tap[8].u_tap.step_high[26]$_DFF_P_/CLK`` at SS and
  ``u_lms.gen_tap[8].u_tap.step_low[15]$_DFF_P_/CLK`` at FF.

Against sign-off
----------------

On the same layouts we ran sign-off's slack check of the top alone
(``signoff run signoff/txffe.toml --only slack``, 204 s), which times the pairs
by their new views. It ends open on four of 36 items:

.. list-table::
   :header-rows: 1

   * - item
     - sign-off, pairs as views
     - flat timing
   * - setup func SS
     - -105.67 (299)
     - -111.68 (404)
   * - hold shift SS
     - -22.49 (35)
     - -22.86 (35)
   * - hold shift TT
     - -19.28 (96)
     - not timed
   * - hold shift FF
     - -16.05 (381)
     - -14.80 (374)

Worst slack in ps, failing endpoints in brackets. Func hold passes at every
corner in both. Most shift hold misses are the capture and pattern inputs
into the pairs. With the new views sign-off also times the 48 chain hops into
the pairs, which the old views left out: they meet hold at SS (+11.7 ps at
worst), and miss at TT (1, -3.3 ps) and FF (18, -11.9 ps at
``u_pair3/scan_in[0]``).

Fidelity fixes
--------------

Three differences from sign-off were found and removed. The first two were
measured on the layouts of commit 7028b46, which a fresh build at commit
eb6ab09 reproduced exactly (same summary as the earlier flat run).

Memory derates. The flat session read only the top's SDC, so the pair's
memories (``fakeram7_64x256``, ``fakeram7_256x32``) had the global 5% where
the pair's own SDC, and so its sign-off, gives them 10%. The session now runs
each block SDC in a child interpreter that records only ``set_timing_derate``,
and sets the block's derates on library cells again on the block's own
instances of them (an early and a late derate on the 4 memories of each pair).
A global derate of the block that differs from the top's stops the session.
The worst paths do not pass through the memories, so the summary did not move.
A probe of the read path out of ``u_pair0``'s profile memory showed the
effect:

.. list-table::
   :header-rows: 1

   * - ``u_pair0/g_pin[0].u_pin.u_profile_mem.u_ram``
     - 5% (before)
     - 10% (commit 0295c87)
   * - late read data arrival (``rd_out[3]``)
     - 767.28 ps
     - 778.18 ps
   * - setup slack of its worst path
     - 124.26 ps
     - 113.36 ps
   * - hold slack of its worst path
     - 132.95 ps
     - 122.05 ps

Port budgets. ``at_mean_arrival`` averaged the clock arrival over every
register of the flat design, 46,544 of them in the pairs against 3,154 in
the top. Sign-off of the top reads the pairs as macros and averages over the
top's own registers. The session now cuts the helper's list of tree sinks to
the registers outside the blocks each time the SDC loads it, reports the
chosen reference pin of each clock, and fails if one lies inside a block. At
SS in func mode the core clock's reference moved from
``u_pair3/g_pin[0].u_pin.u_tap_set.last_taps[62]`` at a mean of 531.01 ps to
``u_lms.gen_tap[8].u_tap.step_high[26]`` at 511.14 ps. Sign-off's own
reference on the same layout (its effective SDC) is ``step_low[26]`` of the
same tap, whose arrival in the flat session is 511.03 ps. At FF the two differ
by 0.31 ps, and the register-port clock by 0.25 ps at SS.

View scan arcs (below) changed the top's layout, so the last column is a new
top built against the new views.

.. list-table::
   :header-rows: 1

   * - session
     - before (eb6ab09)
     - derates (0295c87)
     - port budgets (8586d9e)
     - new views, new top (bbf7c73)
   * - func setup SS
     - -92.63 (198)
     - -92.63 (198)
     - -92.63 (246)
     - -111.68 (404)
   * - func hold SS
     - +19.94
     - +19.94
     - +6.58
     - +13.64
   * - func hold FF
     - +1.84
     - +1.84
     - +0.25
     - +7.49
   * - shift setup SS
     - +181.58
     - +181.58
     - +181.58
     - +249.34
   * - shift hold SS
     - -15.30 (13)
     - -15.30 (13)
     - -32.57 (61)
     - -22.86 (35)
   * - shift hold FF
     - -11.48 (97)
     - -11.48 (97)
     - -20.28 (218)
     - -14.80 (374)

Worst slack in ps, failing endpoints in brackets. With the port budgets
counted as sign-off counts them, the top's inputs arrive 20 ps earlier, so
hold on the capture and pattern inputs loses that much, and the outputs lose
setup. Flat shift hold at SS (-32.6 ps) now comes close to the top's sign-off
run on the same layout (-36.7 ps, runs/top_signoff_2.rst).

The pair's views
----------------

The pair's Liberty views are written one corner a session, from the pair's
functional SDC without its driving cells (``PAIR_VIEW=1``). We checked both
points. With the driving cells kept, and with a ``BUFx2_ASAP7_75t_R`` set on
``clk`` alone, the SS view came out byte for byte the same as without, so the
25 ps of a clock port's driver does not reach these views. With the derates
unset, the view did not change either.

Every output has two clock-to-output arcs. The one with an ``sdf_cond`` holds
the early times and the other the late ones, as the view's header says.
``lms_seed[57]`` comes from ``u_lms_port.lms_seed[57]$_DFF_P_``, behind the
clock gate ``u_lms_port.u_seed_gate.u_icg``, through an inverter and its
output buffer. The same flop's QN feeds ``scan_out_buffer_8``, which is why
``scan_out[8]`` carries ``same_signal : "!lms_seed[57]"``. Its arcs at SS, at
the smallest input slew and load:

.. list-table::
   :header-rows: 1

   * - arc of ``lms_seed[57]``
     - cell_rise
     - cell_fall
   * - early (with ``sdf_cond``)
     - 443.81 ps
     - 440.18 ps
   * - late
     - 468.68 ps
     - 465.21 ps

The 268 ps gap between the two arcs recorded in runs/top_clock.rst (705
against 437 ps) does not appear on the current pair. Over all 452 outputs the
late arc lies at most 32.3 ps above the early one (``scan_out[9]``), and none
of the older pair views kept in the build caches shows a gap above 28 ps on
``lms_seed[57]``. An assigned delay of 268 ps on ``scan_out_buffer_8`` moved
``scan_out[8]``'s arcs by 223 ps and left ``lms_seed[57]``'s as they were, so
the shared flop does not pass one output's delay to the other. The cause of
that old arc is therefore not found, and the layout that gave it is no longer
at hand.

One real fault was found. The functional SDC holds ``scan_in[*]`` and
``scan_en`` by case analysis, and the writer leaves constant inputs without
arcs. ``scan_in[0..11]`` and ``scan_en`` had no setup or hold arc in any view,
so the top's shift mode, which reads these views at sign-off, timed no chain
hop into a pair. flow/common/abstract.tcl now releases every input's case
analysis before the view is written, since the parent sets the mode. The
views differ only in those 13 pins, at all three corners (commit bbf7c73).
``scan_in[0]`` at SS:

::

   before:  pin("scan_in[0]") { direction : input; capacitance : 9.1055; ... max_transition : 309.92398; }

   after:   timing() { related_pin : "clk"; timing_type : hold_rising;
              rise_constraint ... values("214.75,213.04,211.34, ...
            timing() { related_pin : "clk"; timing_type : setup_rising;
              rise_constraint ... values("-135.23,-133.35,-131.46, ...

A chain hop into a pair therefore needs about 215 ps from the pair's clock
pin at SS. The top's hold repair now sees that too. The top built against
the new views ends with 375 more buffers and ties than the previous top
(6,630 against 6,255), -111.7 ps setup at SS in the flow's report (it was
-97.0 ps, with the LMS step stage now worst) and +13.6 ps hold (it was
+1.3 ps).

Checks
------

The check was seen to fail on a hand-written input. With the sign-off
configurations of tests/cases/flat, whose pair SDC adds a global late cell
derate of 1.08, every functional session stopped ("the block's derate
'-late -cell_delay 1.08' is global and the top's SDC has no equal one") and
the run ended ``FAIL flat timing: 3 problems`` with exit 1. The earlier case,
the pair's parasitics cut short by 200 nets, was not run again.

Not checked:

- The pending rows ``flat_setup_func_ss``, ``flat_hold_shift_ss`` and
  ``flat_hold_shift_ff`` still name the figures of the old top.
- The top's whole sign-off was not run on the new top, only its slack
  check. The chain hops that miss hold at TT and FF fall under the
  ``txffe:slack`` row of signoff/pending, whose text does not name them.
- 266 dangling adder outputs have no parasitics. They drive nothing.

Final layout
------------

The ``make signoff`` run at commit 5792832 (runs/top_signoff_3.rst) gave::

   mode   corner check        WNS         TNS  failing  PLL code  PLL lock  status
   func   ss     setup      10.03        0.00        0    392.95    119.08  pass
   func   ss     hold       18.46        0.00        0    130.31    272.72  pass
   func   ff     hold        9.51        0.00        0     54.26    166.11  pass
   shift  ss     setup     128.72        0.00        0         -         -  pass
   shift  ss     hold       18.46        0.00        0         -         -  pass
   shift  ff     hold        9.51        0.00        0         -         -  pass

The pending rows of flat timing are gone. There is still no TT session.
