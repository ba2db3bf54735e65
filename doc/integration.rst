Millom-TXFFE integration notes
==============================

``txffe`` is a hard macro of 560.5 x 216.8 um in ASAP7, with its signal pins
on M5 at the north and south edges and its supplies on an M9 bump field. It
holds four hardened pairs (``txffe_pair``, ``u_pair0`` to ``u_pair3`` from west
to east), the PLL (``u_pll``, a black box of the analog team), the LMS engine,
the two 256x128 memories, the clocking and the register port. The ports,
registers and their behaviour are given in doc/interface.rst, and these notes
add what chip integration needs beyond them.

These notes describe release 1.3 (commit f6c273c), built to the 1.45 GHz
grade. The previous release, 1.2 (commit 2deb936), was built for the 1.35 GHz
grade. Figures measured on a layout name the run they come from; those of
release 1.3 come from its clean ``make signoff`` at f6c273c
(runs/release_1_3.rst) and those of release 1.2 from its own at 2deb936
(runs/release_1_2.rst).

Release 1.3, the 1.45 GHz grade
-------------------------------

The grade keeps release 1.2's function, latencies in cycles, outline, pins and
macro places, and shortens the core period. For chip integration:

- ``ref_clk`` is 5.5168 ns (181.26 MHz) and ``core_clk`` 689.6 ps (1.45 GHz),
  where release 1.2 had 5.926 ns and 740.7 ps. Each pin's serializer then
  takes 16 symbols a core cycle at 23.2 GBd (21.6 GBd before). ``reg_clk``
  and ``scan_clk`` stay at 10 ns.
- The top's port budgets shrink with the period: 308 ps on the pattern
  inputs, 345 ps on the capture inputs and 449 ps on ``dac_code`` (330, 370
  and 480 ps in release 1.2). The register port, scan shift and the clock
  uncertainty are unchanged. The pair's budgets are given under Partition
  budgets.
- The pins, both outlines and the macro places stay those of release 1.1,
  as checks/frozen_layout.py checks in ``make signoff``.
- Every view is written again from the layouts of the new grade: the GDS,
  netlists, SPEF and effective SDC of both levels, and the pair's LEF and its
  Liberty views at SS, TT and FF, which ``make abstract LEVEL=pair`` writes one
  corner at a time from the routed pair with its own parasitics. The top is
  handed off without a Liberty view of its own. Use the views of one release
  together, since the top is timed with the pair's.
- The power goals of release 1.2 stand at the new period: 37.5 mW a pair
  and 178.0 mW for the die on sign-off's workload at TT. Power and drop
  figures are under Power.
- The PLL's figures and views are unchanged.
- The core clock reaches the four pairs over a trunk of the top's own, and
  the pair's tree hangs from a spine at its middle. The pair's registers sit
  about 231 ps at SS behind its clock pin (the pair's build writes the
  figure by pin slew beside its views, build/pair/views/txffe_pair_ss.clock),
  and the top's registers' mean, which the port budgets count from, is
  444.5 ps at SS with 50 ps of source latency. The pairs' registers lie
  -11.8 to +6.0 ps from it and their DAC output registers -15.9 to +1.9 ps,
  inside the plan's band of 20 ps, which checks/clock_balance.py holds in
  ``make signoff``. A pair used elsewhere needs its clock pin about 231 ps
  at SS ahead of the registers that it talks to.
- Staging, the register bus and the LMS seed pass a register beside each
  pair on their way to and from it, and a pin access takes two core cycles
  more. Nothing changes at the pins.
- Sign-off: the pair is SIGNOFF PASS and the top SIGNOFF OPEN on the IR
  ``tool:`` row alone, as in every release (runs/release_1_3.rst). Use
  release 1.3's views together for integration at 1.45 GHz.

Release 1.2
-----------

Release 1.2 has release 1.1's function at lower power (runs/power_recovery.rst),
at the 1.35 GHz grade. For chip integration:

- Nothing changes at the pins of ``txffe`` or ``txffe_pair``: names,
  directions, order, layers, shapes, places and both outlines equal release
  1.1's, and so do the places of the pairs, the PLL and the top's memories
  (checks/frozen_layout.py against signoff/frozen/, in make signoff).
- Power on sign-off's workload at TT: 26.81 mW a pair (41.74 in release 1.1)
  and 136.1 mW for the die (195.5). Each of the pair's memories takes its
  clock through a clock gate that opens only in a cycle that enables the
  memory. The top's two memories are not gated. Sign-off's static drop in the pair
  fell from 0.75% to 0.38%. At the top its IR row still reads 4.25% on VDD
  and 2.68% on VSS at the PLL's pins, the ``tool:`` row of both earlier
  releases, and the project's stand-in gives 0.86% and 0.56% there and 0.89%
  and 1.01% at worst.
- New views of both levels: the pair's LEF (same pins and obstructions as
  before) and Liberty at SS, TT and FF, GDS, netlists and SPEF, from the
  layouts of 2deb936. The pair's ``lms_seed`` clock-to-output is about 32 ps
  longer at light load, and its memories' read paths carry the gate's delay
  inside the pair. Use the views of release 1.2 together; the top is timed
  with them.
- The top's layout changed inside its outline: the register bus's registers
  stand below the PLL, and clock taps move the bus, staging and seed
  registers by a buffer on the tree. The scan chains, their ports and their
  lengths are release 1.1's.

Release 1.1
-----------

Release 1.1 adds passes left to ``CAP_STATUS[31:16]`` of every pin
(doc/interface.rst, Capture averager, Pass progress); in release 1.0 those
bits read 0. The change lies inside the pair and was made as an ECO on the
pair's routed layout of release 1.0 (runs/eco_cap_passes.rst). For chip
integration:

- Nothing changes at the pins of ``txffe`` or ``txffe_pair``: names, order,
  shapes, layers and the outlines are release 1.0's. The top's own layout,
  its netlist and its constraints are release 1.0's.
- The pair's GDS and netlist hold 41 more cells (40 gates and a buffer) near
  its register slave, and the top's GDS holds the new pair four times.
- The pair's LEF is release 1.0's byte for byte. Its Liberty views hold the
  same arcs; some clock-to-output delays near the ECO moved by up to 17 ps at
  SS, since new wires couple to their nets (views of the make signoff at
  8a3ebf6, equal to those of the ECO at 4b8a555). Use the views of release
  1.1.
- At its commit (9673a48), ``make handoff`` builds release 1.1 and ``make
  handoff HANDOFF_RELEASE=1.0`` release 1.0's views from its own layouts.

Hand-off views
--------------

``make handoff THREADS=4`` rebuilds every view from the sources into
build/handoff/ and fails when an input is missing. It builds both levels to
GDS, the pair's abstract views and the flat timing, runs the sign-off command
on each level for its parasitics and timing only (``--only
parasitics,slack``), and then copies and writes the files below. It ends with
two checks: checks/handoff_gds.py on the GDS before it is copied, and
checks/handoff_manifest.py on the finished folder. For release 1.2 (commit
d9d9fe4) it took 11.5 minutes and wrote 52 files (runs/release_1_2.rst). The
first hand-off, at commit 718e175, wrote 780 MB, of which 513 MB are SPEF
(runs/handoff.rst).

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - made from
   * - ``gds/``
     - ``txffe.gds``, ``txffe_pair.gds``
     - the flow's final GDS of each level
   * - ``netlist/``
     - ``txffe.v``, ``txffe_pair.v`` without taps, fillers and decaps;
       ``txffe_physical.v``, ``txffe_pair_physical.v`` with them
     - the routed database of each level, written by the router's
       ``write_verilog`` (scripts/handoff_netlist.tcl)
   * - ``sdc/``
     - ``<design>_func.sdc``, ``<design>_shift.sdc`` and the files they source
     - constraints/, as the sign-off configurations name them by mode
   * - ``sdc/effective/``
     - ``<design>_<mode>_<corner>.sdc``
     - the constraints as the sign-off timer read them on the finished layout
   * - ``lef/``, ``lib/``
     - ``txffe_pair.lef``; ``txffe_pair_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the pair's abstract, one Liberty view a corner from the routed pair
       and its parasitics (``make abstract LEVEL=pair``)
   * - ``spef/``
     - ``<design>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the sign-off command's extraction of each level
   * - ``pll/``
     - ``txffe_pll.lef``, ``txffe_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       ``txffe_pll_model.sv``, ``make_pll_views.py``
     - views/, with the script that wrote them
   * - ``timing/``
     - ``<mode>_setup_ss.rpt``, ``<mode>_hold_ss.rpt``,
       ``<mode>_hold_ff.rpt``, ``summary.txt``
     - ``make flat_timing``
   * - ``pins/``
     - ``txffe_pins.csv``, ``txffe_pair_pins.csv``
     - the routed DEF of each level (scripts/pin_map.py)
   * - ``scan/``
     - ``txffe_chains.json``, ``txffe_pair_chains.json``
     - each chain's port, clock, length, parity and flops in shift order, as
       the stitching wrote them (flow/common/scan_stitch.tcl)
   * - ``MANIFEST.txt``
     - every file above with its size and sha256
     - scripts/handoff_manifest.py

The manifest names the commit of the checkout (``git rev-parse HEAD``) and
whether its tree was clean, and gives that commit on every file line. The
stages are rebuilt whenever the content of their inputs changes, so a file
built under an earlier commit with the same inputs is the same file. The
manifest check fails on a missing, changed or unlisted file, a missing part, a
netlist with the wrong cells, and a tree with uncommitted changes
(``HANDOFF_DRAFT=1`` accepts one, for a trial). ``make handoff-cases`` shows it
failing on tests/cases/handoff/missing_file, a manifest that names a file the
folder lacks.

GDS
~~~

The flow streams the top with the pair's own GDS merged in
(``ADDITIONAL_GDS`` in flow/top/config.mk). checks/handoff_gds.py reads both
files with KLayout and requires that the top places ``txffe_pair`` four times
and that this cell equals the pair's GDS: its own shapes and placements one for
one, and the area of every layer in each of the 250 cells below it. The stream
step merges cells of one name from the kit's GDS and from the pair's, so 244
library cells in the top hold each of their shapes twice over. The geometry is
the same, and DRC and LVS passed on that GDS.

``txffe_pll``, ``fakeram_256x128``, ``fakeram7_64x256`` and
``fakeram7_256x32`` are empty cells in both files. The kit has no layout for
its memories, and the PLL's layout comes from the analog team, so these cells
must be replaced at the chip level. Sign-off's DRC and LVS took them as their
LEF pins.

Netlists
~~~~~~~~

Both netlists are the routed databases, with the scan chains stitched and the
clock trees and repair buffers in place. The top names each pair by its module,
``txffe_pair``, and the PLL and the memories by theirs. Taps
(``TAPCELL*``), fillers (``FILLER*``) and decaps (``DECAP*``) appear only in
the ``_physical`` netlists. Supply pins are not written.

Constraints
~~~~~~~~~~~

The committed SDCs count port budgets from the mean clock arrival at the
block's registers through the sign-off command's ``at_mean_arrival``, which is
only defined on a machine with that command. The effective SDCs carry the same
constraints as the timer read them, with each budget tied by
``-reference_pin`` to a register at the mean arrival of that corner, in ns.
Use the effective set outside this project.

Parasitics
~~~~~~~~~~

The flow extracts one corner (``6_final.spef`` under each level's results).
ASAP7 has one set of RC rules, so the sign-off command's SPEF files for SS, TT
and FF are the same extraction written three times. The hand-off takes those,
with the via resistance that sign-off sets.

Pin map
-------

Every signal pin is on M5, 0.024 x 0.288 um, on the north or the south edge,
and none on the west or east edge. The DAC codes run in serializer order from
west to east: pin p, lane j at ``dac_code[128p+8j+7:128p+8j]``, so the south
edge carries pins 0 to 7 in order, each pin's lanes 0 to 15 from west to
east, with each pair's capture ports on the outer side of its two DAC groups.
The pattern ports of pins 0 to 7 sit on the north edge straight above their
pairs, pins 0 to 3 west of the PLL and 4 to 7 east of it. The register port,
resets, test controls and the scan ports of pairs 0 and 1 and of the top are at
the west end of the north edge, and the scan ports of pairs 2 and 3 at the east
end. flow/top/pins.tcl places them.

The table below gives each run of a bus in edge order, with the x position of
its first and last pin. scripts/pin_map.py writes it from the routed DEF
(``python3 scripts/pin_map.py --def build/top/final.def --table
doc/pin_map.inc``), and every pin with its position is in
build/handoff/pins/txffe_pins.csv.

.. include:: pin_map.inc

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - notes
   * - ``ref_clk``
     - ``ref_clk``
     - 5.5168 ns (181.26 MHz)
     - PLL reference only
   * - ``core_clk``
     - made by the PLL
     - 689.6 ps (8 x ``ref_clk``)
     - 50 ps source latency at the PLL's output. The top's registers take
       the clock at 427.9 ps at SS on average, source latency included, on
       the development build of 47b7deb (flat timing, not signed off), and at
       577.6 ps by the same measure on the layout of 0e84380
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - register port, asynchronous to ``core_clk``
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - replaces ``core_clk`` while ``test_mode`` is 1

The functional mode (``func``) holds ``test_mode`` and ``scan_en`` at 0. The
shift mode (``shift``) holds both at 1, and every core register then shifts on
``scan_clk`` and the register-port registers on ``reg_clk``.

The block has 53 scan chains. ``scan_in[12k+11:12k]`` and
``scan_out[12k+11:12k]`` are pair k's 12 chains: each runs through the pair's
969 or 970 flops and then through 14 to 16 of the registers of the pair's
link at the top, 983 to 986 flops in all. ``scan_in[48]`` holds the top's 91
register-port flops and shifts on ``reg_clk``, and ``scan_in[49]`` to
``scan_in[52]`` hold the rest of the top's core flops in chains of 994 and
995 on ``scan_clk``. Each scan flop passes on its QN, so a chain inverts its
data once per flop. The hand-off's ``scan/`` files give each chain's flops in
shift order with its length and parity, and for a chain through a pair its
length inside the pair (``block_length``) and in the link (``link_length``).
The longest chain takes 995 ``scan_clk`` cycles, 9.95 us at 100 MHz.

``test_mode`` must be static. The clock mux in front of the core tree is a
plain gate mux (one AO22 with an inverter, rtl/txffe_clock_mux.sv), which is
free of glitches only while ``test_mode`` holds still. Change it only with
``scan_clk`` stopped and ``core_rst_n`` low, and keep ``core_rst_n`` low for at
least 30 ns after the change, so that every core register is reset again on
clean edges. The PLL's clock keeps running through the change, so a runt
pulse at the mux cannot be ruled out. A shift leaves the contents of every
memory undefined, because ``scan_en`` opens each memory's clock gate while the
memory's chip and write enables come from flops that are shifting. Write the
memories again after test mode.

Resets
------

Both reset pins are asynchronous and active low, and each enters a two-flop
synchronizer of its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n`` low
     - 30 ns (three ``reg_clk`` periods)
     - every core-domain register, the pairs and the LMS engine; the memories
       keep their contents
   * - PLL lock low
     - any length
     - as ``core_rst_n``
   * - ``reg_rst_n`` low
     - 30 ns
     - the register-port registers

The power-up sequence is:

- run ``ref_clk`` and ``reg_clk``, with ``test_mode`` and ``scan_en`` at 0;
- hold ``core_rst_n`` and ``reg_rst_n`` low for at least 30 ns each;
- release them in either order. The core leaves reset 64 core cycles
  (44.1 ns) after ``core_rst_n`` is high and the PLL reports lock;
- read ``STATUS`` (lock) and ``CYCLE`` over the register port. A request made
  while the core is still in reset waits without ``reg_ack`` and is served
  once the core is out of reset.

A loss of lock holds the core in reset for as long as it lasts and then for
64 more core cycles, as a core reset would, while ``clk_out`` keeps running.
The register side sees that reset through its synchronizer: a register access
in flight ends with ``reg_ack`` and ``reg_rdata`` = 0 by the third ``reg_clk``
edge after the reset reaches the core registers, and a write ended so may or
may not have taken effect. The lock register itself is cleared only by
``core_rst_n``. Pattern and capture inputs are ignored during the reset, every
DAC code is 128, and the first valid pattern cycle afterwards starts a segment.

Partition budgets
-----------------

The pair is timed alone against the budgets below, which are its share of the
top's. They count from the mean clock arrival at the pair's registers, with 22
ps of setup and 8 ps of hold uncertainty and a minimum of 0 ps on every port
but ``pat_valid``, whose minimum is 100 ps in both modes.
constraints/txffe_pair_func.sdc and constraints/txffe_pair_shift.sdc are their
executable form, and flat timing over both levels (runs/flat_timing.rst) checks
the split.

.. list-table::
   :header-rows: 1

   * - mode
     - pair ports
     - pair's external delay (ps)
     - left inside the pair (ps)
     - left for the top (ps)
   * - func
     - ``pat_sym``, ``pat_prof`` in
     - 358
     - 309.6
     - 50, the north strip (top port budget 308)
   * - func
     - ``pat_valid`` in
     - 560
     - 107.6
     - 252, one top port to all four pairs (top port budget 308)
   * - func
     - ``cap_data``, ``cap_valid`` in
     - 375
     - 292.6
     - 30, the south strip (top port budget 345)
   * - func
     - ``dac_code`` out
     - 529
     - 138.6
     - 80, the south strip and the pairs' later clock (top port budget 449)
   * - func
     - ``rb_*``, ``lms_*``, ``stg_*``, ``rst_n`` in
     - 345
     - 322.6
     - 345, clock-to-output and the route through the column, gap and strip
   * - func
     - ``rb_*``, ``lms_*``, ``stg_*``, ``phase_code`` out
     - 345
     - 322.6
     - 345
   * - func
     - ``scan_in`` in, ``scan_out`` out
     - held at 0; false path
     -
     -
   * - shift
     - every data port, in and out, on ``scan_clk``
     - 5,000
     - 4,978
     - 5,000 (top port budget 4,000)

In release 1.2 the pair's functional budgets were 380 ps on the pattern
ports, 600 ps on ``pat_valid``, 400 ps on the capture ports, 560 ps on
``dac_code`` and 370 ps on the bus ports and ``rst_n``, against top port
budgets of 330, 370 and 480 ps. Flat timing of both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 740.7 ps (2deb936)
     - 1.45 GHz grade, 689.6 ps
   * - func setup, SS
     - +3.6 ps
     - -43.8 ps (the pairs' DAC outputs) (0e84380)
   * - func hold, SS and FF
     - +24.4 and +3.5 ps
     - +20.8 and +10.0 ps (0e84380)
   * - shift setup, SS, and hold, FF
     - +140.4 and +3.6 ps
     - +125.7 and +3.3 ps (0e84380)
   * - PLL phase code setup and hold, FF
     - +408.1 and +53.5 ps
     - +131.7 and +193.5 ps (0e84380)
   * - PLL lock
     - +235.3 ps
     - +32.3 ps (0e84380)

Power
-----

.. list-table::
   :header-rows: 1

   * - net
     - supply
     - carries
   * - ``VDD``, ``VSS``
     - 0.70 V (0.63 V at SS)
     - all logic, the pairs, the memories, and 1.5 mW of the PLL
   * - ``VDDA``, ``VSSA``
     - 0.70 V
     - the PLL alone, 6 mW

VDD and VSS come from a staggered bump field over the whole die, on a 40 um
pitch with rows 20 um apart, VDD and VSS in turn, each row offset by 20 um
from its neighbours. Every bump stands on an M9 strap of its own net. A bump
that would come within 2 um of the PLL moves along its row to the nearest
strap of its net, and two VSS sites on the PLL's centre line are left out,
which gives 70 VDD and 76 VSS bumps. The four analog bumps sit on the PLL's own
VDDA and VSSA pins, with the PLL placed R0 at (254.448, 151.730):

.. list-table::
   :header-rows: 1

   * - net
     - bumps at (um)
   * - ``VDDA``
     - (271.448, 171.730), (289.448, 195.730)
   * - ``VSSA``
     - (289.448, 171.730), (271.448, 195.730)

signoff/txffe_power.toml holds the feed points, written by the grid step of
the flow (flow/top/pdn_finish.tcl). Each VDD and VSS bump is up to three points 5.1 um
apart along its strap, which stand for the width of its pad (210 VDD and 215
VSS points), and each analog bump one point. ``make power_sources LEVEL=top`` fails when the committed table
differs from the current floorplan's.

The top's grid runs M1 and M2 rails, M5 to M7 straps, and M8 and M9 meshes of
alternating VDD and VSS straps over the whole die (M8 a strap of each net
every 9.6 um, M9 every 8 um), both 1.8 um wide (the deck allows 2 um). M7
stops at the PLL. The M8 straps lined up with the PLL's own M8 supply strips
are joined across the macro, and M9 crosses it outside the columns of its
analog pins, which is how the PLL's VDD and VSS are fed (runs/top_ir.rst). The
analog nets have no grid: an M9 strip 1.8 um wide lies across the middle of
each analog pin, and the bump lands on it.

Workload power
~~~~~~~~~~~~~~

Sign-off's power check runs the bench's sustained workload in func mode at TT.
Each pair's figure includes the stated load of its four memories (11.84 mW at
1.45 GHz, 11 mW at 1.35 GHz). The top counts each pair at its own sign-off
figure, each 256x128 memory at its Liberty's power on the workload's activity
plus the stated 5.38 mW (5 mW at 1.35 GHz), the PLL at its Liberty's 7.5 mW
(6.0 mW on VDDA, 1.5 mW on VDD) and its own cells from simulated activity
without glitches.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.2, 740.7 ps (2deb936)
     - 1.45 GHz grade, 689.6 ps
   * - a pair
     - at most 37.5 mW
     - 26.81 mW
     - 28.66 mW (0e84380)
   * - the die
     - at most 178.0 mW
     - 136.1 mW
     - 145.4 mW (0e84380)
   * - each 256x128 memory
     -
     - 8.76 mW (3.76 from its Liberty)
     - 9.40 mW (4.02 from its Liberty, 0e84380)
   * - the PLL
     -
     - 7.5 mW
     - 7.5 mW
   * - the top's own cells
     -
     - 3.9 mW
     - 4.5 mW (0e84380)

runs/power/ breaks release 1.2's figures down by cell class, master and unit.

VDD and VSS drop
~~~~~~~~~~~~~~~~

Sign-off's IR check draws the PLL's whole 7.5 mW from VDD and returns it on
VSS, five times the 1.5 mW that the PLL's view puts on VDD, and reads more
than the top's 2% at the PLL's own supply pins. The top's drop at the PLL's
digital pins is therefore judged by checks/ir_drop.py (signoff/pending,
``txffe:ir``).

The check solves VDD and VSS of the final DEF in OpenROAD with sign-off's own
instance powers, each pair at its own sign-off figure and the PLL at its
view's VDD share, fed at the points of signoff/txffe_power.toml. M8 and M9
take M7's resistance a square, as sign-off does, which is above the grid
script's values. With the PLL at its whole 7.5 mW the same solve gives
sign-off's figures within 0.05 percentage points, and ``make signoff`` fails
if it does not (runs/top_ir_standin.rst). The memories are loaded as in
Workload power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 740.7 ps (2deb936)
     - 1.45 GHz grade, 689.6 ps
   * - sign-off, PLL at 7.5 mW, at the PLL's VDD and VSS pins
     - 4.25% and 2.68%
     - 4.26% and 2.69% (0e84380)
   * - checks/ir_drop.py, PLL at 1.5 mW, at the PLL's VDD and VSS pins
     - 0.86% and 0.56%
     - 0.86% and 0.56% (0e84380)
   * - checks/ir_drop.py, worst on VDD and VSS (pair 1's centre)
     - 0.89% and 1.01%
     - 0.95% and 1.09% (0e84380)
   * - the same with the pair's own drop
     - 1.25% and 1.39%
     - 1.42% and 1.48% (0e84380)
   * - the pair's own drop (sign-off)
     - 0.38%
     - 0.47% on VDD, 0.40% on VSS (0e84380)

The top's drop must stay within 2%, and a pair's centre with its own drop
within 3%. The figures are static, and leave out the PLL's own wiring inward of
its pins, the bumps and the package. The PLL's split between VDD and VDDA is
that of its typical view.

VDDA drop
~~~~~~~~~

checks/vdda_drop.py analyses VDDA and VSSA on the final DEF with the PLL's
6 mW from its Liberty, fed at the four analog bumps, with the M8 and M9
resistance of the grid script and the via resistance of the platform. It lists
the top's VDDA and VSSA wiring that the analysis holds, layer by layer, and the
distance from each bump to the nearest PLL pin of its net, so the figure shows
the metal it covers. On the layout of commit 7028b46 that metal is the two M9
strips of each net, 10 um long and 1.8 um wide, on which the bumps land
directly: there is no M8 of the top on either net, and every bump is 0 um from
its pin. The worst drop is 0.0043 mV (0.0006% of 0.70 V) on VDDA and the same
rise on VSSA, against 2%, and release 1.2's run gives the same figure. The
grade changes neither the PLL's load nor this metal. The analysis gives the
same figure with no strips at all (tests/cases/layout/vdda_pll_only.def),
because the current enters the pin where the bump lands, so the figure is the
pin metal under each bump. It grows only when the grid puts metal between a
bump and its pin: the case tests/cases/layout/vdda_m8_feed.def feeds one VDDA
bump 35 um away over 40.9 um of 1.8 um M8 and 100 V8 cuts, and the check lists that metal and fails at
57.8 mV (8.3%). The figure leaves out the PLL's own wiring from its pins
inward, the bumps and the package.

PLL views
---------

The PLL's views are the block team's, written by views/make_pll_views.py from
the figures stated for the macro, and are to be replaced by the analog team's
views when they exist. views/check_pll_views.py checks the files against the
same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - view
   * - macro, with its keep-out ring
     - 36 x 48 um inside an 8 um ring, written as 52 x 64 um
     - LEF
   * - obstructions
     - M1 to M7 over the whole footprint
     - LEF
   * - signal pins
     - M5 on the ring's south edge: ``ref_clk``, ``phase_code[63:0]``,
       ``lock``, ``clk_out``
     - LEF
   * - supply pins
     - VDDA and VSSA as two 10 x 10 um squares each on M8 and M9; VDD and VSS
       as 1.6 um M8 strips across the macro
     - LEF
   * - ``phase_code`` to ``clk_out``
     - 80 ps setup, 20 ps hold
     - Liberty
   * - ``lock`` after ``clk_out``
     - 150 ps
     - Liberty
   * - ``clk_out`` source latency
     - 50 ps
     - the top's SDC (``set_clock_latency -source``)
   * - power
     - 6 mW on VDDA, 1.5 mW on VDD, as leakage
     - Liberty
   * - corners
     - the same figures at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), so the top's SDC derates the PLL by 10% like a
       typical-only view
     - Liberty
   * - behaviour
     - ``clk_out`` at 8 x ``ref_clk``, lock after 8 reference cycles and
       150 ps after a ``clk_out`` edge; it reads the bench's package for its
       unlock control
     - txffe_pll_model.sv

Not checked
-----------

- Release 1.2's top is not signed off. Its run in the ``make signoff`` at
  commit 2deb936 ended SIGNOFF OPEN with one item open, sign-off's static drop
  at the PLL's own digital pins (4.25% on VDD, 2.68% on VSS), a ``tool:`` row
  that checks/ir_drop.py judges (0.86% and 0.56%), as in releases 1.0 and 1.1.
  Its pair is signed off.
- Flat timing runs setup at SS and hold at SS and FF, and not TT, which only
  the sign-off timing covers.
- Timing, power and IR of the memories and the PLL rest on typical-only or
  stated views and are estimates. The PLL views are not the analog team's.
- The memories and the PLL have no layout in the GDS, so DRC and LVS saw only
  their LEF pins. ASAP7 has no LVS deck: sign-off traced metal and vias to the
  cells' pins and extracted no device, and at the top the pairs were traced to
  their pins only. Sign-off's DRC ran on 251 of the top's 1,254 windows and
  48 of the pair's 240, and ASAP7 has no antenna rules.
- One RC rule set serves every corner, so the SPEF files do not differ between
  corners.
- Equivalence and sign-off's comparison of the final netlist with the RTL
  held ``scan_en`` and ``test_mode`` at 0 and left out ``scan_out``.
- The shift simulation checks the chains' connectivity and polarity without
  cell timing. Shift timing is covered by the sign-off shift mode.
- Power leaves out glitches, since the activity comes from a simulation
  without cell delays, and counts each pair at its own run's figure.
- The clock-domain crossings were searched in func mode only, and by
  structure; data stability is left to the bench.
- The VDDA figure leaves out the PLL's own wiring, the bumps and the package.
