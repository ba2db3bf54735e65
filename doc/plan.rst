Millom-TXFFE plan
=================

Millom-TXFFE is the transmit DSP of an eight-pin PAM4 pattern generator. Every
core cycle (689.6 ps, 1.45 GHz) each pin takes 16 two-bit symbols from the
pattern sequencer, filters them with a ``TAPS``-tap FIR built as distributed
arithmetic, adds an edge offset for each symbol transition and sends 16
eight-bit codes to its DAC serializer. A capture averager per pin collects
reflected-edge samples, and a single LMS engine at the top adapts one pin's taps
at a time from those averages. The block is built in ASAP7 as four identical
hardened pairs (``txffe_pair``, ``u_pair0`` to ``u_pair3``, pair k serving pins
2k and 2k+1) and a top level (``txffe``) with the LMS engine, the PLL, clocking
and the register port.

Releases 1.0 to 1.2 were built for the 1.35 GHz grade (740.7 ps). The
1.45 GHz grade keeps the function, every latency in cycles, the outline and
the pins, and shortens the period. Figures below that were measured on a
layout or in a synthesis run are those of the 1.35 GHz grade.

Ports, registers, access rules and the arithmetic are in the interface
specification (doc/interface.rst) and are not repeated here. Figures marked
*first cut* are plan figures, derived by hand, and will be redone after the
first synthesis.

Units and data flow
-------------------

Pin pipeline
~~~~~~~~~~~~

Each pin has its own pipeline inside its pair, running north to south. The
pattern enters at the pair's north edge and the DAC codes leave at its south
edge. Pin 2k takes the west half of the lanes and pin 2k+1 the east half, in
serializer order.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - registered at that edge
   * - 1
     - input
     - ``pat_sym``, ``pat_prof``, ``pat_valid``
   * - 2
     - profile read
     - profile word, when the sequencer saw a segment start in cycle 1
   * - 3
     - tap set
     - active taps and profile tag, edge offsets, LMS update
   * - 4
     - table stage one
     - first half of the table build
   * - 5
     - tables
     - 16 entries of 12 bits for each group, offsets alongside
   * - 6
     - lookup
     - two entries a group for every lane, one for each symbol plane
   * - 7
     - sums
     - ``y``, the sum of ``2 T(a) + T(b)`` over the groups
   * - 8
     - DAC register
     - ``y`` rounded to DAC steps, plus 128 and the edge offset, saturated

Symbols registered at edge t therefore give codes after edge t + 7, which is the
specification's latency L = 8, on every pin and through every profile switch.

- The profile sequencer compares each valid cycle's select with the last valid
  select, and also starts a segment on the first valid cycle after reset and
  after a reload. It then starts the memory read in cycle 1.
- At edge 3 the tap set takes the profile's taps from the pin's last update when
  that update names the profile, and from the memory word otherwise. An LMS
  update at the same edge applies after the load when its profile is the one
  loaded.
- The offsets travel down the pipeline with the tables, and taps and offsets
  change on the same symbol.
- The table registers sit behind a clock gate and are rebuilt only when the tap
  set changes. They are copied where fanout needs it, because each entry feeds
  16 lanes and the FIR is wire-bound.
- The symbols wait in a delay line to meet their tables. At the lookup each lane
  needs two future and up to seven past symbols (at ``TAPS`` = 10). The line
  therefore holds three cycles of symbols at that point.
- An invalid cycle enters the delay line as 16 symbols of 00 and its lanes give
  code 128. Its select is ignored.

LMS engine
~~~~~~~~~~

The engine sits in the centre column. For a sweep it seeds its 24-bit
accumulators from the pin's pair (``lms_op`` seed, answered on ``lms_seed``),
then reads one point a cycle from the staged-capture and target memories. Each
tap has two multipliers, ``e * r_k`` (17 x 11 bits) and ``p_k * mu`` (28 x 8
bits), which makes 20 at ``TAPS`` = 10. The product ``e * r_k`` takes three
pipeline stages and the step ``p_k * mu`` two, the first of them ending in a
sum and a carry word. Each tap keeps its own copy of ``mu``, loaded with the
seed, so the step multipliers do not share one register across the column. The error
and the products do not depend on the accumulators. Only the saturating subtract
into ``c_k`` closes a loop, and it completes in one cycle.

The update latency is counted from the memory's read edge of a point (edge 0)
to the edge that loads the DAC register with the first code computed with that
point's update:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 1
     - data register, with ``e = x - g`` formed into it
     - top
   * - 2, 3, 4
     - product ``e * r_k``
     - top
   * - 5, 6
     - step ``p_k * mu``
     - top
   * - 7
     - accumulate ``c_k``
     - top
   * - 8
     - rounded taps into the output register
     - top
   * - 9
     - tap set
     - pair
   * - 10, 11
     - tables
     - pair
   * - 12
     - lookup
     - pair
   * - 13
     - sums
     - pair
   * - 14
     - DAC register
     - pair

That is 14 cycles, the specification's limit. The third product stage took
the cycle that was spare, since the product missed setup at SS by 50 ps in two
at 740.7 ps (runs/top_rtl_closure.rst). The ``lms_``
inputs go straight into the tap set without a port register, and the update path
is timed across the boundary with the half-period budgets below.

After the last point of each pass the engine sends a write-back. The pair reads
the profile word into its own merge register, replaces the tap field and writes
it back, and holds the profile memory from that read to that write so that no
register commit lands in between. ``lms_done`` reports completion and the next
pass starts.

Capture averager and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pin has an averager in its pair and a 256-word capture accumulator. The
averager steps the pin's phase code through points 0 to 255, waits ``settle``
cycles at each, sums ``2^n`` valid samples and writes the 32-bit sum to the
point's word, ``2^m`` times over. The accumulator needs no saturation because,
with ``n + m`` at most 20, a sum of 12-bit samples stays within 32 bits signed.

The stage controller in the centre column drives ``stg_point`` to all four pairs
and collects ``stg_data``, one point a cycle. From the 1.45 GHz grade the
request (``stg_active``, ``stg_req``, ``stg_point``) and each pair's
``stg_busy`` pass a register in a link beside each pair (``u_link0`` to
``u_link3``), and the controller waits one cycle more for each word, so the
staged words are unchanged and staging takes one cycle longer. Each pair shifts its two pins'
sums by that pin's ``n + m`` and saturates them to 16 bits before they leave.
The staged-capture word then holds the average of one sample whatever the pass
count. A full staging takes about 256 cycles.

The pair's ``phase_code`` passes a stage register in the top and then the
registers beside the PLL, which drive its ``phase_code`` pins two cycles after
the pair's code moves. ``settle`` counts at the pair, so the analog side has
``settle`` - 1 cycles after the PLL's pins change.

Register port and bus
~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``reg_clk`` at the west end of the north strip. A
request crosses into the core domain as a toggle through a two-flop
synchronizer. The address and write data are held stable by the handshake and
cross as data qualified by that toggle. The completion returns the same way, and
the read data is held in the core domain until the returning toggle has been
synchronized.

In the core domain the register bus master in the centre column decodes the
address. It serves the top registers and the two top memories itself and sends
pin accesses over ``rb_`` to the pair, one request cycle out and one completion
cycle back, registered at both ends. From the 1.45 GHz grade the request and
the completion also pass the pair's link, which adds two core cycles to a pin
access, far inside the register port's own crossing time. The bus needs no tags because only one
access is in flight.

Memories
--------

All 18 SRAMs are the kit's fakeram macros, each behind a wrapper. None has a
write mask, so every wide memory has a holding register as wide as its word for
the register slices. We write our own simulation models for all three macros
because the kit's models merge new data into old with OR and give X while the
memory is not enabled, and ``fakeram7_64x256`` has only a black-box stub.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - level
     - word
     - accessed by
   * - profile
     - ``fakeram7_64x256``
     - 8, one a pin
     - pair
     - ``TAPS`` x 10-bit taps (at most 100 bits), spare to bit 127, 16 x 8-bit
       edge offsets
     - sequencer load, which goes first, then LMS seed read or write-back, then
       register slices through a 256-bit holding register
   * - capture accumulator
     - ``fakeram7_256x32``
     - 8, one a pin
     - pair
     - 32-bit sum of one phase point
     - register read or write, which goes first, averager read and write,
       staging read
   * - target
     - ``fakeram_256x128``
     - 1
     - top
     - 16-bit target and ``TAPS`` x 11-bit regressors (at most 126 bits)
     - register slices through a 128-bit holding register, which go first, LMS
       read
   * - staged capture
     - ``fakeram_256x128``
     - 1
     - top
     - 8 x 16-bit averages of one point
     - register slices through a 128-bit holding register, which go first,
       staging write, LMS read

Every memory has one port. The specification gives the outcome of each meeting
of two requests, and every wait is bounded. The sequencer's load comes first on
the profile memory. Elsewhere a register access wins, and the LMS read, the
averager or staging waits or pauses within the bounds that the specification
gives.

Clocks and resets
-----------------

The PLL makes ``core_clk`` (8 x ``ref_clk``) with 50 ps of source latency at its
output pin. A clock mux beside it selects ``scan_clk`` when ``test_mode`` is 1,
and the tree's root is the mux output.

- A trunk of our own in the north strip feeds the four pair clock pins, one
  at the middle of each pair's north edge, over equal legs.
- Inside each pair a spine takes the clock from the pin to the middle of the
  pair, and the pair's tree hangs from it.
- The top's own registers, the phase-code and lock registers among them, are
  on one tree, balanced to the pairs' register arrival.
- ``reg_clk`` has its own tree in the register-port area at the west end.

The trunk (flow/top/clock_trunk.tcl) is seven BUFx16f SLVT cells: a root
under the PLL midway between the four pins with one buffer beside it for
each side, one in the north strip just outside each side of the centre
column, and one midway between the two pins of each side. Each pin therefore
lies behind the same four buffers and about 300 um of wire. Each side has a
leg of its own from the root, since one net to both sides branched where the
router chose and put one side 15 ps ahead of the other. The legs keep to M6
and M7, and the last 72 um to each pin are left to the router. The trunk stands undriven while the tree
builder builds the top's tree from the mux, so the builder neither buffers it
again nor balances the top's registers against the pairs. The step after the
tree (flow/top/clock_balance.tcl) drives the trunk from the mux and then puts
delay buffers at the root of whichever side is earlier until the pairs'
registers, at their pins' arrival plus the pair's own insertion, lie within
half a buffer of the aim at SS. The pair's insertion comes from the pair's
build: its abstract step writes the mean clock arrival at its registers
behind its clock pin for slews of 0 to 120 ps at the pin, at SS, TT and FF
(build/pair/views/txffe_pair_ss.clock and the like), and the balance takes
each pair's figure at the slew that the trunk gives its pin. The mean moves
with that slew, from 223.7 ps at 0 ps to 239.2 ps at 80 ps at SS, so no
single figure fits both the pair's own constraints and the trunk. The top's tree, the trunk and the
balance buffers are SLVT like the pair's tree. With the top's tree in RVT,
the pairs balanced at SS came 31 to 37 ps late at FF, where the pattern and
capture inputs need hold, because the trunk's long wires and SLVT cells
speed up less from SS to FF than RVT cells do. All in SLVT they come 7 to
12 ps late at FF on the same placement, and hold repair takes that up. The
step stops the flow when the pairs end outside the band below, or when the
top's mean passes 520 ps.

The pair's spine (flow/pair/clock_spine.tcl) is two BUFx24 SLVT cells on M5
and M6, one below the pin and one at the pair's middle. The trees behind the
pair's 71 clock gates are built first and the main tree then hangs from the
spine's lower buffer, so the builder balances each gate's input against the
time behind it.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The budget is set at SS with 5% OCV. A path's launch and capture clocks share
the route from the PLL to the clock mux only, so the OCV cost of a path is 5%
of both clock paths from the mux output onwards. Arrivals below include the
PLL's 50 ps of source latency and are the midpoint of early and late.

.. list-table::
   :header-rows: 1

   * - point
     - budget at SS
     - as the tree was at 0e84380
   * - clock mux output
     - 77 ps
     - 77 ps
   * - pair clock pins
     - 205 to 215 ps, matched within 10 ps
     - 351 to 373 ps
   * - inside a pair, pin to registers' mean
     - 240 ps (237.8 ps routed)
     - 281 ps
   * - pair registers' mean
     - about 450 ps
     - 631 to 654 ps
   * - DAC output registers' mean
     - about 10 ps before their pair's mean
     - 619 to 642 ps
   * - top registers' mean
     - the pairs' mean, within 20 ps
     - 578 ps, 53 to 76 ps before the pairs

The band of 20 ps on the pairs' mean against the top's comes from the
classes on both sides of the offset. The pattern and capture inputs and the
paths from the top into the pairs gain what the pairs lose, and the DAC
outputs and the paths from the pairs into the top lose it. None of them can
be pipelined or retimed at the ports, and 20 ps stays inside the flow's 25 ps
setup margin. The DAC output registers are held to the same band against the
port reference, which is the top's own mean.

The aim trades the same classes. A pair d later than the top's mean gains d
on the paths into its registers (pattern and capture inputs, staging, bus,
taps and reset from the column) and loses d on the paths out of them (the
seed, read data, ``stg_busy`` and ``lms_done`` into the links, and the DAC
outputs against the port reference). At FF it also loses d of hold on the
paths in. On the layouts of 47b7deb sign-off read the worst path out at
+17.6 ps (the seed into ``u_link0``) and the worst path in at +24.8 ps (the
capture inputs), and flat timing read the DAC outputs at +30.6 ps, so the
DAC outputs no longer bind. The two sides would be equal with the pairs
3.6 ps earlier than that layout put them (flat, +4.7 to +14.2 ps). The
balance after the tree sets the offset on placement estimates, and the
routed trunk puts the pairs 19 ps (47b7deb) to 34 ps (runs/speed_grade_1_45.rst,
"PLL crossing and clock figures") later than the estimate. The aim derived
from 47b7deb is 9.8 - 3.6 - 19 = -13 ps, and from the later one -24 ps, so
that step aims at -20 ps (``CLOCK_BALANCE_AIM``). A balance buffer moves
the offset by about 21 ps and the step stops within 10 ps of its aim, and the
routed shift varies by 15 ps, so no aim on estimates alone holds the routed
pairs inside the band. The ECO on the routed layout therefore measures the
offset again on extracted wires, as the balance check does, and adds or takes
back whole buffers at the column's or the trunk's root until the pairs' mean
lies within half a buffer of ``CLOCK_BALANCE_ROUTED_AIM``, 0 ps. The
equal-margin point of +6 ps lies inside that half buffer, and with the 10 ps
spread between the west and east pairs every pair then ends within 16 ps of
the top's mean. The ECO stops the flow if a pair ends outside the band. On
the routed top of 01e04ff the ECO's measurement read the four pairs at
+22.7, +24.8, +15.0 and +14.7 ps, within 0.2 ps of the balance check, and
one buffer at the column's root brought them to +2.3, +4.4, -5.4 and
-5.7 ps. Against the earlier aim of -5 ps, the routed aim of 0 ps moves
about 5 ps of margin from the paths into the pairs to the paths out of them.

.. list-table:: Non-common clock by path class at SS
   :header-rows: 1

   * - path class
     - non-common clock (budget)
     - OCV cost (budget)
     - OCV cost at 0e84380
   * - top to pair and pair to top (staging, bus, taps, seed, reset)
     - about 375 ps on each side
     - 37 ps
     - 46 ps
   * - pattern and capture inputs into the pairs
     - the port reference against the pair's registers, as above
     - 37 ps
     - 46 ps
   * - DAC outputs
     - the DAC registers against the port reference
     - 37 ps
     - 45 ps
   * - top to top in the centre column
     - the top's tree below its first branches, up to 300 ps a side
     - up to 30 ps
     - up to 40 ps
   * - phase code into the PLL
     - the top's tree from the mux, against the PLL's own edge
     - 19 ps
     - 7 ps on the early branch
   * - inside a pair
     - the pair's tree below the spine, about 150 ps a side
     - 15 ps
     - 20 ps

The lower insertion saves 8 to 9 ps of OCV on every cross-die class. The
larger gain is the balance itself: flat timing of 0e84380 put the pairs'
registers 53 to 76 ps behind the top's mean and the DAC output registers 41 to
64 ps behind the port reference, which is where the flat DAC misses came
from. checks/clock_balance.py measures both offsets on the flat design with
extracted parasitics at SS in make signoff and CI, and fails outside the
band.

The phase-code registers hang on the top's tree. The PLL takes its code
80 ps before its own edge, at 637.6 ps at SS with the uncertainty, counted
as the means are. Clock-to-output and the wire from the region under the
pins take about 65 ps, and 5% OCV on the launch clock about 25 ps, so the
top's mean may reach 545 ps. The flow stops above 520 ps. The paths into the
phase-code registers from the reset copy and the phase stage are on the same
tree.

``core_clk`` and ``reg_clk`` are asynchronous. Every crossing is a two-flop
synchronizer or data qualified by one. We bound each crossing path with
``set_max_delay`` of one core period (689.6 ps) and set no false path. A
qualifier needs at least two destination edges to pass its synchronizer, and the
bound is shorter than both periods, so the data always settle before they are
used, in either direction.

``core_rst_n`` and ``reg_rst_n`` are asynchronous at the pins and pass through
reset synchronizers in their own domains. Every flop then uses a synchronous
reset. The core reset is also asserted while the PLL reports no lock, and after
both the pin is high and lock is reported it is held for 64 more core cycles
(44.1 ns), whatever its source. From the 1.45 GHz grade the core reset register
has copies, one for each region of the top (phase code, register bus, LMS,
staging) and one in each pair's link, all loaded from the same next state.
Every block leaves reset on the same edge as before, and no reset reaches
across the die from one register.

The stretch is there because each domain's reset state is synchronized into the
other, so that both ends of the register handshake clear together. The register
side must see every core reset, including a lock loss of a few cycles. A level
that lasts three ``reg_clk`` periods (30 ns) is sampled cleanly by at least two
``reg_clk`` edges, and the synchronizer cannot miss it. 30 ns is 43.5 core
cycles, and we take the next power of two, 64, which a six-bit counter holds and
which leaves about 14 ns in hand. The same three periods are the minimum length
of either pin reset. The register side's reset, synchronized into the much
faster core domain, needs no stretch.

Test
----

The design has full scan. The kit's scan flops are swapped in after the
floorplan and the chains are stitched by placement after global placement.

- Chains hold about 1,000 flops or fewer. A pair has 12 chains and the top 5,
  which is 53 in all. A pair can then hold about 12,000 flops and the top 5,000.
  The first synthesis checks this.
- No chain mixes clock domains. One of the top's chains therefore holds the
  register-port flops, which shift on ``reg_clk``. No chain ends on a
  synchronizer's first stage.
- The scan ports of pairs 0 and 1 are at the west end of the north edge, and
  those of pairs 2 and 3 at the east end, so no chain crosses the PLL.
- The registers of a pair's link at the top extend that pair's own chains,
  between the pair's ``scan_out`` pins and the top's ports. A link register
  beyond the PLL's middle from its pair stays on the top's own chains, so no
  link hop crosses the PLL.
- In shift mode every core-domain register runs on ``scan_clk`` through the mux,
  and the register-port registers on ``reg_clk``, both at 100 MHz.
- Clock gates are the kit's ICG behind a wrapper, with ``scan_en`` as the test
  enable to keep every gated flop shifting.
- From release 1.2 each of the pair's memories takes its clock through such a
  gate, enabled by the memory's own chip enable. The memory's views charge
  energy on every clock edge whether it is enabled or not, and the workload
  enables the capture memories in no cycle and the profile memories in under
  1% of cycles (runs/power_recovery.rst). The gate delays the memory's clock
  by about 30 ps at SS, which its read paths carry.

As built, a pair has 12 chains of 969 and 970 flops. The top first had four
chains. Its closure registers took its core-domain flops from 3,154 to 3,939,
and three core chains of 1,313 were then a third over the aim, so the top got
a fifth scan port pair after the RTL freeze (doc/design_review.rst, T9). Its
3,939 core-domain flops now share four chains of 984 and 985, and its 91
register-port flops make the fifth. The top's own scan ports are at the west
end, so its east chains run back along the column. The flow's placement, tree and repair steps read a
flow SDC that releases ``scan_en`` and ``scan_in`` from their case analysis, so
repair builds the scan-enable buffer tree and sees every chain hop for hold.
Synthesis, the pair's timing views and sign-off read the functional and shift
SDCs.

From the 1.45 GHz grade the pair links add 772 core-domain registers at the
top, 193 beside each pair. On the top's own chains they made four chains of
1,179 and 1,180 flops, 18% over the aim, and a fifth core chain would have
needed a scan port on the frozen pins. They now extend the pairs' chains
(flow/common/scan_stitch.tcl, ``SCAN_LINKS`` in flow/top/config.mk). Each
pair's registers are cut into one sector around its ``scan_out`` pins for
each of its 12 chains, and each segment is ordered by nearest neighbour from
the pin or back from the port, whichever is shorter. On the integration build of
7093e46, whose flow inputs the release builds:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - 12 through pair 0
     - 984 to 986 (segments of 15 and 16)
   * - 12 through pair 1
     - 983 to 985 (segments of 14 and 15)
   * - 12 through pair 2
     - 985 and 986 (segments of 16)
   * - 12 through pair 3
     - 984 to 986 (segments of 15 and 16)
   * - 4 top core
     - 994 and 995
   * - 1 register port
     - 91

The other 34 link registers lie beyond the PLL's middle and stay on the top's
core chains, most of them seed registers of link 1 (23) and read-data
registers of link 3 (5). The chain file gives each chain through a pair its
length in the pair and in its segment, and lists the segment's flops.

Floorplan
---------

The floorplan follows the data flow. Patterns enter at the north edge, DAC codes
and captures use the south edge, and each pair runs from north to south between
them. All sizes below are first cuts at 0.14 um2 a cell.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - die
     - about 555 x 216 (2.57:1)
     -
   * - pairs
     - 4 x about 114 x 190, in a row on the south side, all R0
     - two pins each
   * - channels P0-P1 and P2-P3
     - 8
     - top buffers and power only
   * - centre column
     - about 82 wide, between P1 and P2
     - PLL with its ring at the north edge centre, clock mux, lock and
       phase-code registers, register bus master, LMS engine, stage controller,
       both 256x128 memories
   * - north strip
     - about 20 high, two halves joined through the gaps beside the PLL
     - pattern feed-through, register bus, tap and staging buses, clock trunk,
       register port at the west end
   * - south strip
     - about 6 high, full width
     - one buffer for each DAC and capture port

The pattern ports of pins 0 to 3 lie west of the PLL and those of pins 4 to 7
east of it, each above its own pair. The DAC ports run in bit order from west to
east, with each pin's capture ports beside its DAC group. The register port,
``core_rst_n`` and the west scan ports are at the west end of the north edge,
and ``ref_clk`` beside the PLL.

Inside a pair
~~~~~~~~~~~~~

- The profile memories sit at the pair's north corners and the capture
  accumulators below them along the side edges, all flush with the edge and with
  their pins facing inward. The kit puts the pins on the macro's west side, so
  the copies on the west edge are mirrored.
- The table registers form a band above their lanes.
- The DAC flops sit along the south edge, each over its own pin, because the DAC
  path has only about 139 ps inside the pair (see the budgets).

PLL
~~~

The PLL is 36 x 48 um with an 8 um keep-out ring. We write its LEF at 52 x 64 um
so that the ring belongs to the abstract. Its signal pins sit on the ring's
south edge, facing the column, and M1 to M7 are obstructed over the whole
footprint. No cell or M1 to M7 wire of ours can then enter the keep-out, and a
script proves it on the final layout.

Everything that crosses between the halves of the north strip and the column
passes beside the PLL through the two gaps, about 300 nets in each (first cut).
The clock trunk, the register bus and the tap, staging and phase-code buses
therefore start in the column.

A net with pins in the north strip on both sides of the PLL must route down
one gap, under the PLL and up the other, about 130 um more than the straight
line. The repairs on placement estimates put a buffer at each end of such a
detour, where the gaps give way to the strip, and at caff796 103 of the 108
nets across the PLL were driven by such buffers. The top's flow therefore
takes these nets apart below the PLL after every step that places or repairs
cells (flow/top/pll_sides.tcl):

- a driver with no load on its own side moves below the PLL, where the
  detour passes anyway
- a fixed driver, one below the PLL, or one with loads on its own side keeps
  its place, and its loads on the far side get a buffer below the PLL
- after global placement, each pair link's registers that stand across the
  PLL's middle line go to the mirror place on their pair's side, with the
  gate before D that feeds them alone

The repairs on global routes and in the ECO estimate the detour, and at
ee85e1f they made no new net across the PLL. Sign-off keeps the ceiling of
100 nets (signoff.mk) from release 1.2.

Derivation of the sizes
~~~~~~~~~~~~~~~~~~~~~~~

Pair area (first cut). A pair holds 60,000 cells and four macros:

- cells: 60,000 x 0.14 = 8,400 um2
- macros: 2 x (33.25 x 46.8) + 2 x (8.36 x 42.0) = 3,814 um2
- at 56% utilization: (8,400 + 3,814) / 0.56 = 21,800 um2

We take about 114 x 190 um (21,660 um2, 56.4%). The height of 190 um brings the
die close to 2.5:1 once the strips are added, and the 114 um south edge carries
the 282 DAC and capture pins of a pair at about 0.4 um pitch.

Die (first cut):

- width: 4 x 114 + 2 x 8 + 82 = 554 um, about 555 um
- height: 6 + 190 + 20 = 216 um

Centre column. The PLL with its ring is 52 um wide, and each gap beside it must
be at least 14 um, which gives about 82 um. Below the PLL the column is about 82
x 146 um. With the two 256x128 memories (2 x 16.72 x 84 = 2,809 um2) taken out,
that leaves about 9,160 um2, and the top's 30,000 cells (4,200 um2) would fill
it to under 50%. The column's width is therefore set by the PLL gaps, not by
area.

PLL gaps. The nets in a gap run north to south on M3, M5 and M7 (M1 belongs to
the cells). A 14 um gap offers 389 + 292 + 219 = 900 tracks at pitches of 36, 48
and 64 nm, or 675 after a 25% reduction for the global router. The built top
sends 650 to 671 nets through the west gap (runs/status_read.rst), more than
twice the 300 first estimated, so the gap is nearly full. Every net in it also
turns onto the north strip's horizontal layers there, and it carries the clock
trunk. The gaps therefore carry no M6 or M7 power straps (see Power).

North strip. The densest horizontal cut is just outside each gap, where the
gap's nets and the clock trunk fan out to the two pairs on that side. A 20 um
strip offers 416 tracks on M4 and 312 on M6, 546 after the router's reduction,
with M2 left to the cells and the pattern buffers. About 300 nets use 55% of
them. The pattern nets cross the strip vertically in about 50 ps, which is the
top's share of the pattern budget.

Net count. The figure of 300 nets a gap is the weakest of these first cuts.
Counted from the pair ports, each pair has 310 bus nets to the column (``rb_``
80, ``lms_`` 171, ``stg_`` 43, ``phase_code`` 16). If the 147 request nets are
shared by the two pairs on one side, a gap carries about 470 nets. That fills
about 70% of the usable tracks in a 14 um gap and 87% of those on M4 and M6 in a
20 um strip. The first global route of the top decides whether the gaps or the
strip must grow, and the die grows with them.

South strip. The strip holds one buffer for each of the 1,128 DAC and capture
ports. At 6 um the wire from a pair pin to its die pin stays short enough for
the 30 ps that the top keeps on the capture paths. The DAC paths have 80 ps,
which also cover the pairs' clock arriving 25 to 35 ps after the top's mean.

Channels. 8 um holds the top's buffers and power straps and stays within the
specification's limit of 12 um for plain channels.

Power
-----

- Pairs use M1 to M6, with their supply pins on M6 straps. The top routes
  signals on M1 to M7, and M8 and M9 carry power only.
- M8 and M9 are meshes of alternating VDD and VSS straps over the whole die,
  1.8 um wide (the deck allows 2 um on both). M8 has a strap of each net every
  9.6 um, 4.8 um apart as the PLL's own VDD and VSS strips are, and M9 one
  every 8 um. The top's M7 straps (0.544 um, a pair every 10.8 um) join M8 to
  the pairs' M6 straps, with vias at every crossing.
- VDD and VSS come from a bump field over the whole die: rows 20 um apart,
  VDD and VSS in turn, and bumps 40 um apart along a row, offset by 20 um from
  the rows beside them. Each bump stands on an M9 strap of its own net, and its
  12 um pad covers an M8 strap of that net too. Sign-off takes each bump as
  three feed points along its M9 strap.
- M7 stops at the PLL's footprint, and M9 keeps 1 um clear of the columns of
  its analog pins. The gaps beside the PLL have no M6 or M7 straps from the
  PLL's south edge to the pairs' top, and the M5 straps carry the rails of
  the gaps' rows. The M8 straps over the PLL's VDD and VSS strips are joined
  across the macro, and the M9 straps that cross the PLL (VSS on its centre
  line, VDD 20 um to either side) are tied to them. A bump that would come
  within 2 um of the PLL moves along its row to the nearest strap of its net
  outside it.
- VDDA and VSSA (0.7 V) come from four bumps over the PLL on M8 and M9, straight
  to its pins.

The bump pitch sets the drop. We sized it for release 1.1's 195 mW (136 mW
in release 1.2, both at 1.35 GHz), 1.6 W/mm2 or
2.3 A/mm2 at 0.7 V, so each bump of a net feeds 40 x 40 um, about 3.7 mA. The
meshes give each net about 0.40 x 9.6 / 1.8 = 2.1 ohm a square along M8 and
0.40 x 8 / 1.8 = 1.8 ohm along M9. A square cell fed at its corners then drops
about 3.7 mA x 2 ohm x ln(40 / 12) / 2 pi, under 2 mV (0.3%), well inside
the top's 2%. What remains is local. Sign-off feeds each pair's current into
its M6 straps on the pair's centre line, a few micrometres from the nearest
M7 strap, and the PLL's strips carry their current from the join's ends or
from the M9 straps that cross them.

The static IR drops of the two levels add, and the limit is split between them:

.. list-table::
   :header-rows: 1

   * - supply
     - pair
     - top
     - in all
   * - VDD
     - 1%
     - 2%
     - 3%
   * - VDDA
     -
     - 2%
     - 2%

VDDA carries only the PLL's 6 mW, about 8.6 mA at 0.7 V, so 2% (14 mV) allows
about 1.6 ohm from bump to pin on each of VDDA and VSSA. The PLL also draws 1.5
mW from VDD. The sign-off drop analysis loads the PLL's whole 7.5 mW on each
of its supply nets, so it sees 10.7 mA at the PLL's VDD and VSS strips where
2.1 mA flow. The IR runs load each SRAM with a fixed figure. Those of the
1.35 GHz grade are scaled by the clock (740.7 / 689.6) and rounded up to
10 uW:

.. list-table::
   :header-rows: 1

   * - macro
     - load at 1.35 GHz
     - load at 1.45 GHz
     - count
     - total at 1.45 GHz
   * - ``fakeram7_64x256``
     - 4 mW
     - 4.30 mW
     - 8
     - 34.40 mW
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 1.62 mW
     - 8
     - 12.96 mW
   * - ``fakeram_256x128``
     - 5 mW
     - 5.38 mW
     - 2
     - 10.76 mW

That is 11.84 mW of SRAM load a pair and 10.76 mW at the top (11 and 10 mW at
1.35 GHz). The logic's activity comes from the testbench's sustained workload
run.

Budgets
-------

Every clock has 22 ps of setup and 8 ps of hold uncertainty. Both stay at
1.45 GHz, because the jitter does not shrink with the period. OCV is 5%, and
10% on the SRAMs, which have a typical view only. Every SRAM timing figure is
therefore an estimate. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF.

Port budgets count from the mean clock arrival at the block's registers, because
the serializer's and the sequencer's clocks are balanced to it. Insertion delay
is therefore outside them but skew is not, so the port registers must sit within
37 ps of the mean, and the top's registers are balanced to the pairs'.

The pattern and capture budgets keep the share of the period that they had at
1.35 GHz, rounded up: 330 and 370 ps of 740.7 ps become 308 and 345 ps of
689.6 ps. The DAC output delay is 65% of the period rounded up, 449 ps. The
same share as 480 ps of 740.7 ps would have given 447 ps.

.. list-table::
   :header-rows: 1

   * - path
     - external
     - inside the block
   * - DAC output
     - 449 ps output delay (480 ps at 1.35 GHz)
     - 689.6 - 449 - 22 = 218.6 ps, less OCV, for clock-to-Q, the pair's output
       buffer, the pin wire and the top buffer
   * - capture input
     - 345 ps input delay (370 ps)
     - 689.6 - 345 - 22 = 322.6 ps to the capture flop
   * - pattern input
     - 308 ps input delay (330 ps)
     - 689.6 - 308 - 22 = 359.6 ps, of which the north strip takes about 50 ps
   * - register port
     - 4 ns in and out
     - 10 - 4 = 6 ns less 22 ps
   * - PLL phase code
     - 80 ps setup, 20 ps hold to the PLL output pin
     - launched on the top's tree, whose mean may reach 545 ps at SS (Clock
       latency budget). The flow stops above 520 ps.
   * - PLL lock
     - valid 150 ps after the PLL edge
     - captured on the balanced tree, with delay cells for hold on the lock net

Pair budgets
~~~~~~~~~~~~

The pair budgets are ours. constraints/txffe_pair_func.sdc and
signoff/txffe_pair.toml hold them, and flat timing over both levels with
extracted parasitics decides whether the split works. At 1.45 GHz each budget
leaves the top the same room beside its own port budget as at 1.35 GHz, except
on ``pat_valid``, and the bus ports take half the period, rounded.

.. list-table::
   :header-rows: 1

   * - pair port
     - pair constraint
     - left inside the pair
     - left for the top
     - at 1.35 GHz
   * - ``pat_sym``, ``pat_prof``
     - 358 ps input delay
     - 309.6 ps
     - 50 ps (north strip)
     - 380 ps
   * - ``pat_valid``
     - 560 ps input delay, 100 ps minimum
     - 107.6 ps
     - 252 ps, one top port to all four pairs
     - 600 ps, 100 ps minimum
   * - ``cap_*``
     - 375 ps input delay
     - 292.6 ps
     - 30 ps (south strip)
     - 400 ps
   * - ``dac_code``
     - 529 ps output delay
     - 138.6 ps
     - 80 ps, the south strip's buffer and wire (about 25 ps) and the pairs'
       clock, 25 to 35 ps after the top's mean
     - 560 ps
   * - ``rb_*``, ``lms_*``, ``stg_*``, ``phase_code``, ``rst_n``
     - 345 ps (half a period) in or out
     - 322.6 ps
     - 345 ps, clock-to-Q and the route through the column, gap and strip
     - 370 ps

``pat_valid`` enters its flop beside the pin with no gate ahead of D. With a
minimum input delay of 0 ps, hold repair put about 100 ps (at SS) of buffers in
front of that flop, which held its budget to 510 ps (runs/pair_pat_valid.rst).
The port reaches all four pairs from one top port over 100 um or more of the
north strip, so it never arrives before 100 ps after the mean. With 100 ps as
the minimum, repair put no hold buffers ahead of the flop (15 ps from pin to D
on the routed pair of commit 44353c4), and the maximum rose to 600 ps at
1.35 GHz. At 1.45 GHz it is 560 ps, about the same share of the period (81%),
which leaves the top 252 ps for its route where it had 270 ps.

Sizing parameter TAPS
---------------------

``TAPS`` (``txffe_pkg::TAPS``) is planned at 8 and may range from 4 to 10. It is
set after the first synthesis to bring the total nearest 270,000 cells. It
changes:

- the number of groups, ``(TAPS + 3) / 4``, and with it the tables, the lookups
  and the sums in every lane (1 group at 4 taps, 3 at 9 or 10)
- the LMS engine's multipliers, two a tap
- the width of ``lms_taps`` and ``lms_seed`` (10 x ``TAPS``), the tap field of a
  profile word and the regressors of a target word
- the FIR window, two future and ``TAPS`` - 3 past symbols

The pipeline depth, both latencies, the memories and the throughput stay as they
are. At 4 taps the FIR and the LMS engine roughly halve and the block shrinks by
about a third.

Cell estimates
--------------

.. list-table::
   :header-rows: 1

   * - level
     - estimate (first cut)
     - count
     - ceiling in the sign-off limits
   * - pair
     - 60,000
     - 4
     - 120,000
   * - top
     - 30,000
     - 1
     - 60,000
   * - in all
     - 270,000
     -
     -

Sign-off on this machine fits about 110,000 synthesized cells in one level. The
pair's ceiling is above that, so a pair that synthesizes above 110,000 cells
takes a lower ``TAPS``.

Sizes after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (runs/sizing.rst) gave 44,423 cells a pair and 20,319 at
the top at ``TAPS`` = 8, 198,000 in all. No value in the range reaches the
estimate, and 10 comes nearest, so the design is built at ``TAPS`` = 10. After
the timing fixes of the first placements, synthesis gives:

.. list-table::
   :header-rows: 1

   * - level
     - planned size, corrected
     - synthesized cells at TAPS = 10
     - registers
   * - pair
     - 54,000
     - 54,302
     - 11,636
   * - top
     - 23,000
     - 23,332
     - 3,245
   * - in all
     - 240,000
     - 240,540
     -

These are the planned sizes from now on. At release 1.0 (commit ed225ae),
after the RTL changes for timing and scan, synthesis gives 54,280 cells and
11,637 registers a pair and 23,671 cells and 4,030 registers at the top,
240,791 in all. The estimate of 0.14 um2 a cell also
moves: synthesis gives 8,050 um2 of standard cells a pair, 0.148 um2 a cell.
Nothing was added to reach the first estimate and no function was cut.
Release 1.1 (passes left in ``CAP_STATUS``) adds 41 cells to each routed pair
by ECO, and the patched RTL synthesizes to 54,300 cells a pair (same
registers), 240,871 in all (sign-off's synth_cells in the make signoff at
8a3ebf6, runs/release_1_1.rst). Release 1.2 (memory clock gates) gives
54,117 cells a pair and 23,396 at the top with the same registers, 239,864 in
all (the make signoff at 2deb936, runs/release_1_2.rst). Every synthesis in
this section ran at 740.7 ps.

The pair's outline is now computed from the synthesized area at 56% by the
floorplan script, which gives 114.9 x 190.1 um at ``TAPS`` = 10, and the top
follows it at 560.5 x 216.8 um (2.59:1).
