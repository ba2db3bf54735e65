Millom-TXFFE interface
======================

Millom-TXFFE is the transmit DSP of an eight-pin PAM4 pattern generator. Every
core cycle each pin takes 16 two-bit symbols and returns 16 eight-bit DAC codes.
This document gives everything that can be seen at the ports of ``txffe`` and of
its partition ``txffe_pair``, and the register map. A bench written from it alone
must be able to predict every output code, register value and handshake.

``TAPS`` is a package parameter (``txffe_pkg::TAPS``), 10 in this build, legal
from 4 to 10. Taps 0 and 1 are pre-cursors, tap 2 is the main cursor and taps 3
to ``TAPS-1`` are post-cursors.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``ref_clk``
     - port
     - 5.5168 ns (181.26 MHz)
     - PLL reference only
   * - ``core_clk``
     - PLL output ``u_pll/clk_out``, 8 x ``ref_clk``
     - 689.6 ps (1.45 GHz)
     - all data path, register bus, LMS, pairs
   * - ``reg_clk``
     - port
     - 10 ns
     - register port, asynchronous to ``core_clk``
   * - ``scan_clk``
     - port
     - 10 ns
     - replaces ``core_clk`` when ``test_mode`` is 1

The mode ``func`` has ``test_mode`` at 0 and ``scan_en`` at 0. The mode
``shift`` has ``test_mode`` at 1 and ``scan_en`` at 1, so every core register
runs on ``scan_clk`` and the register-port registers on ``reg_clk``.

These are the clocks of the 1.45 GHz grade, to which release 1.3 is built.
With 16 symbols a core cycle, each pin runs at 16 / 689.6 ps = 23.2 GBd.

Port timing
~~~~~~~~~~~

Port budgets count from the mean arrival of the port's clock at the block's
registers, so the insertion delay lies outside them and the skew inside. Every
clock has 22 ps of setup and 8 ps of hold uncertainty, and every budget has a
minimum of 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget
   * - ``pat_sym``, ``pat_prof``, ``pat_valid`` in
     - ``func``
     - ``core_clk``
     - 308 ps input delay
   * - ``cap_data``, ``cap_valid`` in
     - ``func``
     - ``core_clk``
     - 345 ps input delay
   * - ``dac_code`` out
     - ``func``
     - ``core_clk``
     - 449 ps output delay
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - both
     - ``reg_clk``
     - 4 ns input and output delay
   * - ``scan_in[48]``, ``scan_out[48]``
     - ``shift``
     - ``reg_clk``
     - 4 ns input and output delay
   * - every other data port, ``scan_in`` and ``scan_out`` included
     - ``shift``
     - ``scan_clk``
     - 4 ns input and output delay
   * - ``core_rst_n``, ``reg_rst_n`` in
     - both
     - asynchronous
     - at most 689.6 ps to their synchronizers

Release 1.2 was built for the 1.35 GHz grade: ``core_clk`` at 740.7 ps
from a 5.926 ns (168.75 MHz) reference, 21.6 GBd a pin, 330 ps on the pattern
inputs, 370 ps on the capture inputs, 480 ps on ``dac_code`` and 740.7 ps on
the resets. The register port, scan shift, the uncertainty, the PLL's figures,
every latency in cycles and the function are the same in both grades.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ref_clk``
     - in
     - 1
     -
     - PLL reference
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pat_sym``
     - in
     - 256
     - core
     - pin p symbols at ``[32p+31:32p]``, symbol i of the cycle at ``[32p+2i+1:32p+2i]``, symbol 0 first in time
   * - ``pat_prof``
     - in
     - 48
     - core
     - pin p profile select at ``[6p+5:6p]``
   * - ``pat_valid``
     - in
     - 1
     - core
     - the cycle's symbols and selects are valid on every pin
   * - ``dac_code``
     - out
     - 1024
     - core
     - pin p, lane j (symbol j) at ``[128p+8j+7:128p+8j]``, unsigned
   * - ``cap_data``
     - in
     - 96
     - core
     - pin p capture sample at ``[12p+11:12p]``, two's complement
   * - ``cap_valid``
     - in
     - 8
     - core
     - pin p sample is valid
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg
     - request (four-phase)
   * - ``reg_we``
     - in
     - 1
     - reg
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` for the core
   * - ``scan_in``
     - in
     - 53
     - scan
     - chain inputs, ``[12k+11:12k]`` pair k, ``[52:48]`` the top's own
   * - ``scan_out``
     - out
     - 53
     - scan
     - chain outputs, same order. The RTL ties them low, and the layout
       drives them from the chains, which are stitched after placement.
       Each scan flop passes its QN on, so a chain inverts once for each flop

Pair ports
----------

A pair serves pins 2k and 2k+1. Its local pin 0 is the even pin. The pattern,
DAC and capture ports carry the two pins' slices of the top ports in the same
bit order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset from the top (active low)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains
   * - ``pat_sym``, ``pat_prof``, ``pat_valid``
     - in
     - 64, 12, 1
     - pattern input
   * - ``dac_code``
     - out
     - 256
     - DAC codes
   * - ``cap_data``, ``cap_valid``
     - in
     - 24, 2
     - capture input
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 1, 13, 32
     - register bus request, one cycle
   * - ``rb_ack``, ``rb_rdata``
     - out
     - 1, 32
     - register bus completion, one cycle
   * - ``lms_valid``, ``lms_op``, ``lms_pin``, ``lms_prof``, ``lms_taps``
     - in
     - 1, 2, 1, 6, 10 x TAPS
     - LMS command
   * - ``lms_done``, ``lms_seed``
     - out
     - 1, 10 x TAPS
     - LMS seed and write-back completion
   * - ``stg_active``, ``stg_req``, ``stg_point``
     - in
     - 1, 1, 8
     - staging control and point read
   * - ``stg_data``, ``stg_busy``
     - out
     - 32, 1
     - staged averages of both pins, averager running
   * - ``phase_code``
     - out
     - 16
     - capture phase codes, pin 0 at ``[7:0]``

Every pair port is registered inside the pair, except ``lms_*`` into the tap
set (see the LMS latency below), and ``stg_req`` and ``stg_point`` into the
accumulator address. ``rst_n`` is registered into several copies, so the pair
enters and leaves reset one edge after its port, except for the pattern input
register, which takes its reset from the port so that the first valid cycle
after the reset reaches the pair at the edge that ``PAT_STAMP`` records. Its
``pat_valid`` flop has no reset of its own, and a register that is 0 in reset
masks its output, with the same result at the ports.

The register bus carries one access at a time. ``rb_req`` is a one-cycle pulse
with ``rb_we``, ``rb_addr`` (bit 12 the pin of the pair, bits 11 to 0 the local
address) and ``rb_wdata``. The pair answers with a one-cycle ``rb_ack``, with
``rb_rdata`` valid in that cycle and 0 otherwise. A register access is
acknowledged 2 edges after the pair registers the request, a read of slice 0 or
of an accumulator word after 3, plus any wait for the memory, and an unlisted
address at once with 0.

An LMS seed or write-back is one command at a time per pair. A seed returns the
effective taps on ``lms_seed`` with a one-cycle ``lms_done``; a write-back pulses
``lms_done`` on the edge that writes the word. Operation code 3 is ignored.

For a staging read registered at the top at edge S (``stg_req`` with
``stg_point``), ``stg_data`` is valid from the pair's output register loaded at
edge S+2 and holds until the next read. ``stg_busy`` is registered, so it lags
the averagers by one edge.

Pin data path
-------------

Symbols
~~~~~~~

A symbol ``v`` (two bits) is coded as ``s = 2a + b`` with ``a = +1`` when
``v[1]`` is 1 and ``-1`` otherwise, and ``b = +1`` when ``v[0]`` is 1 and ``-1``
otherwise. So 00, 01, 10 and 11 are the levels -3, -1, +1 and +3.

Symbol n of a pin is symbol ``n mod 16`` of pattern cycle ``n div 16``. A cycle
with ``pat_valid`` at 0, and every cycle before the first valid cycle after a
core reset, counts as 16 symbols of 00.

Codes
~~~~~

For symbol n the filter output is

.. math::

   y_n = \sum_{k=0}^{TAPS-1} t_k \, s_{n+2-k}

where ``t_k`` is a 10-bit signed tap in quarter DAC steps. A stored tap of -512
is read as -511. The code is

.. math::

   code_n = \mathrm{sat}_{0..255}\left(128 + \left\lfloor \frac{y_n + 2}{4} \right\rfloor + o(v_{n-1}, v_n)\right)

where ``o`` is the signed 8-bit edge offset at index ``{v_{n-1}, v_n}`` (4 bits,
previous symbol in the high bits) of the profile. The code of every lane in an
invalid cycle is 128, and so is every code while the core is in reset.

Taps and offsets of a code are those of the profile active for the cycle that
holds symbol n. A profile switch therefore changes taps and offsets together on
the first symbol of the new segment, even though that symbol's window reaches
back into the old segment.

Distributed arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The taps are cut into groups of four from tap 0 (the last group may be
shorter). Group g has a table ``T_g(x) = sum t_k x_k`` over its taps, for each
sign pattern ``x`` in {+1, -1}. Each entry fits 12 bits signed, because taps lie
in -511 to 511. Each lane adds ``2 T_g(a) + T_g(b)`` over the groups. This is
exactly ``y_n`` above; the tables are an implementation and are not visible.

Latency
~~~~~~~

The pattern latency L is 8. Symbols sampled at core edge t (the pair's input
register) give DAC codes that appear after edge t + 7. All pins and lanes have
the same latency, switches included. Internally the pipeline is: input register
(edge 1), profile read (edge 2), tap set (3), table stage one (4), tables (5),
lookup (6), sums (7), DAC register (8).

Profiles and segments
~~~~~~~~~~~~~~~~~~~~~

Each pin has 64 profiles in its profile memory. A profile word is 256 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[10k+9:10k]``
     - tap k, k from 0 to TAPS-1
   * - ``[127:10 TAPS]``
     - spare, stored and read back
   * - ``[128+8i+7:128+8i]``
     - edge offset i, i = ``{previous symbol, current symbol}``

A valid cycle starts a segment when any of these holds, and the pin then loads
the selected profile:

- it is the first valid cycle after the core reset;
- its select differs from the select of the last valid cycle;
- it is the first valid cycle after a reload command for that pin
  (``PIN_CTRL.reload``).

The select of an invalid cycle is ignored. A reload or a register commit whose
register access has been acknowledged applies to every pattern cycle that reaches
the input register after the acknowledgement. While no profile has been loaded
since the reset, ``PIN_STATUS`` reports active profile 0. Segments must be at least two valid
cycles long so that a register or LMS access to the profile memory waits at most
one cycle. Shorter segments still play correctly, but see the time-out below.

LMS updates and the active tap set
----------------------------------

The active tap set of a pin is the taps in use and the profile they belong to.
An LMS update names a pin, a profile and all TAPS taps. It replaces the active
taps only if that profile is active on that pin at that edge, and is otherwise
dropped. An update and a load at the same edge: the load happens and then the
update applies if its profile is the one loaded.

Every update is also kept per pin, with its profile, as the pin's last update.
A profile load of profile P takes its taps from the last update when it names
P, and from the memory otherwise. The last update is cleared when an LMS
write-back or a register commit writes the profile word that it names, and by the
core reset. A stored tap of -512 is read as -511 here too, and by the LMS seed.
In effect a load always sees the newest taps that the LMS engine has computed
for that profile.

Edge offsets are never changed by the LMS engine.

LMS engine
----------

A sweep adapts profile P of pin p over points ``first`` to ``last`` of the target
and staged-capture memories, ``passes`` times over.

1. Seed. The engine asks the pin's pair for the effective taps of P (the last
   update if it names P, otherwise the memory word) and sets
   ``c_k = t_k * 2^14`` (24 bits signed).
2. Points. For each point the engine reads the point's word from both memories:
   the staged average ``x`` of pin p (16 bits signed), the target ``g``
   (16 bits signed) and the regressors ``r_k`` (11 bits signed). It forms
   ``e = x - g``, ``p_k = e r_k``, ``d_k = p_k mu`` with ``mu`` an 8-bit
   unsigned step, and
   ``c_k <- sat24(c_k - floor(d_k / 2^16))``. Each point then sends one update
   with ``t_k = sat511(floor((c_k + 2^13) / 2^14))``.
3. Write-back. After the last point of each pass, once its update has been sent,
   the engine sends a write-back with the same taps. The pair replaces only the
   tap field of the profile word, keeping offsets and spare bits, and reports
   completion. The next pass starts after that.

The engine's arithmetic is one point per cycle, and consecutive points use the
accumulators as updated by the point before (the recurrence is one cycle). A
point read that a register access delays gives no update in that cycle.

A sweep is busy for 7 + ``passes`` x (``last`` - ``first`` + 18) core cycles
(``passes`` 0 counts as 1): 7 for the seed, and per pass one a point and 17 for
the drain and the write-back. A point read that a register access delays adds
one cycle, as does each cycle in which the seed or a write-back waits for the
profile memory.

LMS latency is the number of core edges from the memory's read edge of a point
(the edge at which the macro registers the point onto its output, which
``LMS_STAMP`` records) to the edge that loads the DAC register with the first
code computed with that point's update. The read edge itself is edge 0. The
latency is 14 cycles: data register with the error subtract (1), product
stages (2, 3 and 4), step stages (5, 6), accumulate (7), top output register
(8), tap set in the pair (9), tables (10, 11), lookup (12), sums (13), DAC (14).

The target memory word holds the target and the regressors, and the
staged-capture word the eight pins' averages:

.. list-table::
   :header-rows: 1

   * - memory
     - bits
     - field
   * - target
     - ``[15:0]``
     - target g, signed
   * - target
     - ``[16+11k+10:16+11k]``
     - regressor r_k, signed, k from 0 to TAPS-1
   * - target
     - above ``16+11 TAPS``
     - spare, stored and read back
   * - staged capture
     - ``[16p+15:16p]``
     - average x of pin p, signed

Capture averager
----------------

Each pin has its own averager and 256-word capture accumulator. When started with
``n``, ``m`` and ``settle`` it runs ``2^m`` passes over points 0 to 255. For each
point it sets the pin's phase code to the point number, waits ``settle`` cycles,
and then adds the next ``2^n`` samples whose ``cap_valid`` is 1 (12-bit signed,
sign-extended) to a 32-bit sum. The first pass starts each sum at 0, later passes
at the accumulator word. The sum is written back to the point's word. ``n + m``
must be at most 20, so a sum cannot overflow; a start with ``n + m > 20`` is
refused.

A start while the averager runs is refused. ``n``, ``m`` and ``settle`` are
latched when a start is accepted; ``CAP_CTRL`` reads back the last written
fields. ``CAP_STATUS`` current point equals the phase code. Each point ends with
one write in the first pass, or a read and a write in later passes, and the
phase code moves to the next point on the write edge. With no register access
to the accumulator, the write edge comes 2 edges after the edge that registers
the point's last sample in the first pass, and 4 in later passes. Each cycle in
which a register access takes the accumulator adds one. A register write that
lands between the averager's read and write of a point makes it read again.

The phase code changes at one edge and stays until the next point. A sample is
eligible from the ``settle + 1``-th cycle after the phase code changed, counted
at the pair's capture input register. After the last point the phase code keeps
its last value.

For a step at edge W the PLL's pins carry the new code from edge W + 2 (see
PLL), and the first eligible sample is the one registered at edge
W + ``settle`` + 1. The analog side must therefore answer within ``settle`` - 1
cycles of the code reaching the PLL's pins. With ``settle`` at 2 or less the
first eligible samples are registered no later than the edge at which the PLL
takes the new code, so they belong to the previous point.

Pass progress (from release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CAP_STATUS[31:16]``, passes left, is the averager's pass counter: the number of
passes still to run after the current one. It is read in the same cycle as the
other ``CAP_STATUS`` fields, so one read gives a matching pass and point. Passes
completed are ``2^m - 1 -`` passes left while busy is 1, with the ``m`` of the
accepted start (``CAP_CTRL`` reads the last written ``m``, which a later write
may have changed). The field reads:

- after the core reset: 0;
- from the edge that accepts a start (the read in the cycle after it sees busy 1
  and current point 0): ``2^m - 1``;
- in pass k, k from 0 to ``2^m - 1``: ``2^m - 1 - k``. It steps down by one on
  the write edge of point 255 of each pass but the last, the edge at which the
  current point goes from 255 to 0;
- in the last pass (the only pass when ``m`` is 0): 0;
- after done: 0, until the next accepted start;
- after a refused start: unchanged, so it goes on counting when the start was
  refused because the averager runs, and stays 0 when it was refused while idle;
- after a core reset in mid-average: 0, with busy 0 and current point 0.

While busy is 0 it therefore always reads 0. Writes to the field are ignored. In
release 1.0 these bits read 0.

Staging
-------

Staging copies point 0 to 255 of all eight accumulators into the staged-capture
memory. Word i holds pin p's value at ``[16p+15:16p]``, which is
``sat16(floor(sum / 2^(n+m)))`` with that pin's ``n`` and ``m`` from its last
averager start (0 and 0 after reset). ``STG_STATUS`` busy lasts 262 core cycles
from the edge at which the start is taken when no register access meets
staging. Each cycle in which a register access pauses staging before the last
point is issued adds one cycle.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid (0 after a write).
The host then lowers ``reg_req``, and the block lowers ``reg_ack`` one or two
``reg_clk`` cycles later. The host must keep ``reg_req`` high until ``reg_ack``
rises and must not raise it again before ``reg_ack`` has fallen. One access is
in flight at a time.

The request crosses to ``core_clk`` by a toggle and a two-flop synchronizer, the
completion returns the same way, and the read data is held stable in the core
domain while the returning toggle is synchronized, so it needs no synchronizer of
its own.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n`` low
     - 30 ns (three ``reg_clk`` periods)
     - every core-domain register, the pairs, the LMS engine; memories keep their contents
   * - PLL lock low
     - any
     - as ``core_rst_n``
   * - ``reg_rst_n`` low
     - 30 ns
     - the register-port registers

The core reset is synchronized to ``core_clk`` and held internally for 64 core
cycles (44.1 ns) after ``core_rst_n`` is high and the PLL reports lock, whatever
its source. The core reset state is synchronized into the ``reg_clk`` domain, and
the register-port reset state into the core domain.

While the core is in reset, or the register side has not yet seen the core leave
reset, the port starts no access: a request waits, without ``reg_ack``, and starts
once the core is out of reset. An access in flight when the core reset starts is
ended with ``reg_ack`` and ``reg_rdata`` = 0 once the register side sees the
reset, by the third ``reg_clk`` edge after the reset reaches the core domain's
registers. A write ended so may or may not have taken effect; it is never repeated.

While the register side is in reset ``reg_ack`` is 0. The host is reset with
the port, so ``reg_req`` must be low while ``reg_rst_n`` is low, and a request
raised after ``reg_rst_n`` rises is served normally. An access that the core was
performing for it completes inside the core, but its completion is discarded and
no later access repeats it. The core accepts no request until it has seen the
register side leave reset.

Every pattern and capture input is ignored while the core is in reset, and every
DAC code is 128. The first valid pattern cycle after the reset starts a segment.
The first access after either reset ends is served normally.

Register map
------------

Addresses are word addresses. A read of an address that is not listed returns 0
and a write to it does nothing.

.. list-table::
   :header-rows: 1

   * - address
     - region
   * - ``0x0000`` to ``0x00FF``
     - top registers
   * - ``0x1000 + 4i + s``
     - target memory, point i, slice s (0 to 3)
   * - ``0x2000 + 4i + s``
     - staged-capture memory, point i, slice s (0 to 3)
   * - ``0x8000 + 0x1000 p + a``
     - pin p (0 to 7), local address a below

Top registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``[31:8]`` 0x7FFE00, ``[7:0]`` TAPS
   * - ``0x001``
     - ``STATUS``
     - RO
     - ``[0]`` PLL lock
   * - ``0x002``
     - ``CYCLE``
     - RO
     - core cycles since the core reset ended, wraps at 2^32
   * - ``0x003``
     - ``PAT_STAMP``
     - RO
     - ``CYCLE`` at the first valid pattern cycle after the core reset (as registered at the pairs' input)
   * - ``0x004``
     - ``LMS_STAMP``
     - RO
     - ``CYCLE`` at the edge that registered the first point of the last sweep out of the staged-capture memory
   * - ``0x010``
     - ``LMS_CTRL``
     - WO
     - ``[0]`` start, ``[1]`` stop, ``[6:4]`` pin, ``[13:8]`` profile, ``[23:16]`` mu, ``[31:24]`` passes (0 counts as 1)
   * - ``0x011``
     - ``LMS_RANGE``
     - RW
     - ``[7:0]`` first point, ``[15:8]`` last point (last at least first)
   * - ``0x012``
     - ``LMS_STATUS``
     - RO, W1C
     - ``[0]`` busy, ``[1]`` done, ``[2]`` refused, ``[15:8]`` passes completed in
       the current or last sweep (0 from an accepted start)
   * - ``0x020 + k``
     - ``LMS_TAP``
     - RO
     - ``[9:0]`` the engine's current rounded tap k
   * - ``0x018``
     - ``STG_CTRL``
     - WO
     - ``[0]`` start
   * - ``0x019``
     - ``STG_STATUS``
     - RO, W1C
     - ``[0]`` busy, ``[1]`` done, ``[2]`` refused

Pin registers, at ``0x8000 + 0x1000 p``:

.. list-table::
   :header-rows: 1

   * - local address
     - name
     - access
     - fields
   * - ``0x000``
     - ``PIN_CTRL``
     - WO
     - ``[0]`` reload
   * - ``0x001``
     - ``PIN_STATUS``
     - RO, W1C
     - ``[0]`` time-out, ``[13:8]`` active profile
   * - ``0x002``
     - ``CAP_CTRL``
     - RW
     - ``[0]`` start (reads 0), ``[11:8]`` n, ``[15:12]`` m, ``[23:16]`` settle
   * - ``0x003``
     - ``CAP_STATUS``
     - RO, W1C
     - ``[0]`` busy, ``[1]`` done, ``[2]`` refused, ``[15:8]`` current point,
       ``[31:16]`` passes left (from release 1.1; reads 0 in release 1.0)
   * - ``0x400 + 8q + s``
     - profile memory
     - RW
     - profile q (0 to 63), slice s (0 to 7), bits ``[32s+31:32s]`` of the word
   * - ``0x800 + i``
     - capture accumulator
     - RW
     - point i (0 to 255), the 32-bit sum

W1C bits are cleared by writing 1, and only so: a new start leaves them as they
are, and an event that sets a bit wins over a clearing write in the same cycle.
In ``LMS_STATUS``, ``STG_STATUS`` and ``CAP_STATUS``, done is set on the edge at
which busy falls, so after an accepted start a read shows busy or done until
done is cleared. Start, stop and reload bits act once and read 0. Every write
returns read data 0, and unused register bits read 0.

``CYCLE`` is 0 while the core is in reset and counts every core edge after it.
``PAT_STAMP`` is the value that ``CYCLE`` takes at the edge where the pairs'
input registers capture the first valid cycle after the reset. ``LMS_STAMP`` is
the value that ``CYCLE`` takes at the read edge of a sweep's first point; a sweep
stopped during its seed leaves it unchanged.

The LMS engine latches pin, profile, mu, passes and the range when a start is
accepted, so a write to ``LMS_RANGE`` during a sweep applies to the next one. A
stop acts only while the engine is busy, so start and stop written together on an
idle engine start a sweep. A stop during the seed still writes back the seeded
taps. A stopped pass does not count in passes completed. A start while staging
runs, and a staging start while staging or the LMS engine or any averager runs,
are refused.

Wide memory words
~~~~~~~~~~~~~~~~~

The memories have no write mask, so each wide memory has a holding register as
wide as its word. A write to slice s stores into the holding register; a write to
the last slice (7 for a profile, 3 for the target and staged memories) stores it
and then commits the whole holding register to the addressed word. A read of
slice 0 loads the whole word into the holding register and returns slice 0; a
read of any other slice returns that slice of the holding register without a
memory access. A read of slice 0 between slice writes therefore discards them.
The capture accumulator is 32 bits wide and is read and written directly.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - profile memory
     - sequencer load, LMS seed or write-back, register read of slice 0 or commit
     - The sequencer always wins. The LMS seed read, or the write-back's read and
       write, come next and keep the memory from the read to the write, so no
       register commit lands between them. A register access waits. A register
       access refused for 64 cycles in a row ends at the next edge with ``rb_ack``,
       read data 0, no write and no change to the holding register, and sets
       ``PIN_STATUS.time-out``.
   * - active tap set
     - profile load, LMS update
     - See "LMS updates and the active tap set".
   * - capture accumulator
     - averager read and write, staging read, register read or write
     - The register access wins and the averager waits. Staging and the averager
       exclude each other: a staging start while any averager runs, and an
       averager start while staging runs, are refused.
   * - staged-capture memory
     - staging write, LMS read, register access
     - The register access wins. Staging pauses while a register access is in
       progress, and a register access waits at most 4 cycles for staging reads
       already in flight. A word that staging writes while the register port
       writes or reads it holds, or returns, either the register's word or
       staging's, each whole. The order is otherwise free. An LMS read in the
       same cycle as a register access waits one cycle. LMS and staging exclude
       each other: a start of either while the other runs is refused.
   * - target memory
     - LMS read, register access
     - The register access wins, the LMS read waits one cycle. A target written
       during a sweep is used from the next read on; the order is otherwise free.
   * - LMS engine
     - start, stop
     - A start while busy is refused. A stop ends the sweep after the point in
       progress, with a write-back, and sets done.

PLL
---

``txffe_pll`` has ``ref_clk`` in, ``phase_code[63:0]`` in (pin p at
``[8p+7:8p]``), ``clk_out`` and ``lock`` out. ``clk_out`` runs at 8 x
``ref_clk``; when unlocked it still runs, but the core is held in reset. The
lock register that feeds the core reset is cleared by the synchronized
``core_rst_n`` alone, since the core reset itself waits for lock. The
phase code must meet 80 ps of setup and 20 ps of hold to ``clk_out``, and lock
is valid 150 ps after the ``clk_out`` edge.

The phase code passes two registers in the top on its way from a pair's
``phase_code`` to the PLL: a stage register, and the register beside the PLL
that drives the pins. A step of a pair's ``phase_code`` at edge W is on the
PLL's ``phase_code`` pins from edge W + 2, a latency of 2 core cycles, and the
PLL takes it at edge W + 3.
