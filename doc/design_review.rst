Millom-TXFFE design review
==========================

The plan was reviewed against the requirements before design work, by reviewers
who had no part in it. They worked concrete cases through it step by step (area
and pin counts against the floorplan, budgets across the boundary and the
corners, the clock and power plans and the design's own hazards) and reported
only faults that a failing case shows. A second review did the same on the
revised plan, and its cases are S1 to S5, with their fixes now in the interface
specification (doc/interface.rst). A serious finding gives wrong codes, data or
handshakes, and a minor one costs margin or flow effort.

RTL changes after the freeze
----------------------------

The RTL was frozen at commit f5ce24b. Four changes followed, each asked for by
a failing report named in its commit:

- a stage register between the pairs' phase codes and the registers at the
  PLL's pins, so a phase-code step reaches the PLL two cycles after the pair's
  code moves (top, setup at SS);
- in the LMS engine, a copy of the step size in each tap and a third product
  stage (LMS latency 14 cycles, the specification's limit), with a carry-save
  step stage (top, setup at SS);
- in the pair, the ``pat_valid`` flop without a reset gate, masked after the
  flop by a register that is 0 in reset, with no change at the ports (pair,
  hold and setup on ``pat_valid``);
- a fifth scan port pair at the top (53 scan ports), so that its 3,939
  core-domain flops share four chains of about 985 (the top's chain length).

The last RTL change is commit a8d4a04. It edits the package that both levels
read, but the pair's netlist has not changed since commit 091693c.

Review cases
------------

The top's RTL changes for setup at SS (commits 2cd1efa to 7184956: the
phase-code stage register, the taps' copies of mu, the three product stages
and the carry-save step stage) were reviewed against the specification and
the model by an engineer who had no part in them. Cases T1 to T8 hold the
questions asked and their answers. None shows a fault in the RTL. T4 and T7
found gaps in the tests, which the bench and the tap bench now close. The
fifth top scan port pair (commit a8d4a04), added because the top's three core
chains held 1,313 flops against the plan's limit, was reviewed in the same
way, as case T9.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Loading a profile as eight 32-bit register writes kept only the last
       slice, because the macros have no write mask. A target word lost its
       target and six regressors the same way.
     - serious
     - Each wide memory has a holding register. Slice writes fill it, the last
       slice commits the whole word, and reads return slices of the word that
       the read of slice 0 captured.
     - test=registers, test=profiles
   * - R2
     - With a sweep on pin 0 and a switch from profile 3 to 7, the next update
       overwrote the taps of profile 7 with taps tracking profile 3. The engine
       had no seed either, and its first update zeroed the taps.
     - serious
     - The engine adapts one named profile of one pin and seeds its accumulators
       from it. Updates carry pin and profile, the pair drops those for a
       profile that is not active, and each pass ends with a write-back.
     - test=lms
   * - R3
     - Streaming with select 0 from reset never loaded profile 0, and every code
       came from zero taps. A rewrite of the active profile never reached the
       tables.
     - serious
     - The first valid cycle after reset and the first valid cycle after a
       reload also start a segment.
     - test=profiles
   * - R4
     - Offsets loaded at edge 3 were used at edge 8. At every switch 64 codes a
       pin mixed old taps with new offsets.
     - serious
     - Offsets travel down the pipeline with the tables and change on the same
       symbol as the taps.
     - test=profiles, test=vectors
   * - R5
     - An accumulator at 2^23 - 1 rounded to 512, which is -512 in 10 bits, so
       the main tap flipped sign. Four taps of -512 also overflowed a 12-bit
       table entry.
     - serious
     - Rounded taps saturate to -511 to 511 and a stored -512 reads as -511, so
       every table entry fits 12 bits.
     - test=lms, test=vectors
   * - R6
     - A core reset alone cleared the core's toggles but not the register
       side's, so the last write repeated after the reset, and a read during the
       reset was acknowledged with stale data.
     - serious
     - Each domain's reset state is synchronized into the other. The port starts
       no access while the core is in reset, an access in flight ends with read
       data 0, and a core reset lasts at least three ``reg_clk`` periods.
     - test=reset_core, test=reset_reg, test=reset_both
   * - R7
     - A select that changed every cycle kept the profile memory busy, and with
       one access outstanding the whole port hung, the LMS stop included.
     - serious
     - Segments are at least two valid cycles long. A register access still
       waiting after 64 cycles ends with read data 0 and sets
       ``PIN_STATUS.time-out``. LMS reads and staging give way to a register
       access within the bounds that the specification gives.
     - test=registers, test=lms, test=capture
   * - R8
     - M1 to M7 were blocked over the PLL and M8 and M9 carried only the VDDA
       bumps, so nothing reached the PLL's VDD and VSS pins.
     - serious
     - The PLL's VDD and VSS pins are on M8, fed by the M8 straps laid over
       its supply strips and by M9 straps that cross the macro clear of its
       analog pins (runs/top_ir.rst).
     - grid check of the top, PLL keep-out check
   * - R9
     - The DAC budget appeared to leave out insertion delay, about 375 ps from
       the PLL pin against 238.7 ps.
     - none
     - Not a fault, because port budgets count from the mean clock arrival at
       the registers. The plan now says so, keeps the port registers within 37
       ps of the mean and balances the top to the pairs.
     - sign-off port budgets and port skew at both levels, flat timing
   * - R10
     - The PLL cuts the north strip, and about 300 nets a side had to pass a 9
       um gap beside it.
     - minor
     - The centre column is about 82 um wide with gaps of at least 14 um. The
       clock trunk and the buses start in the column, and the scan ports are
       split between the two ends.
     - global-route congestion of the top
   * - R11
     - The pair's ceiling of 120,000 cells in the sign-off limits is above the
       110,000 synthesized cells that sign-off fits on this machine.
     - minor
     - No change to the ceiling. A pair that synthesizes above 110,000 cells
       takes a lower ``TAPS``.
     - cell count at first synthesis
   * - R12
     - The kit's SRAM models merge new data into old with OR and give X while
       not enabled. Capture sums came out wrong in simulation.
     - minor
     - We write our own models for all three macros.
     - every RTL run, test=capture in particular
   * - R13
     - The code had no mid-scale, so symbols of -3 and -1 with positive taps
       gave code 0.
     - serious
     - The code is 128 plus the rounded filter output plus the edge offset,
       saturated to 0 to 255.
     - test=vectors, and the model comparison in every run
   * - S1
     - A loss of PLL lock for a few cycles reset the core, but the register side
       never saw it, so only one end of the register handshake cleared.
     - serious
     - The core reset is held for 64 core cycles after any source (pin or lock)
       releases it, and each domain's reset state is synchronized into the
       other.
     - test=lock_loss, test=reset_core
   * - S2
     - Staged captures were scaled by the number of accumulated passes.
     - serious
     - The averager runs ``2^m`` passes with ``n + m`` at most 20, and the
       staged value is the sum shifted by ``n + m``.
     - test=capture, and test=long_average for 512 passes
   * - S3
     - An LMS write-back and a register slice sequence on the same pin corrupted
       each other's profile words.
     - serious
     - The write-back has its own merge register and holds the profile memory
       from its read to its write.
     - test=lms, test=registers
   * - S4
     - A switch to the adapted profile right after the last update of a sweep,
       dropped because that profile was not yet active, loaded stale taps from
       the memory.
     - serious
     - Each pin keeps its last update with its profile tag, and a load of that
       profile takes its taps from it.
     - test=lms
   * - S5
     - The output and the FIR window were undefined for a cycle with
       ``pat_valid`` low.
     - serious
     - Every lane of an invalid cycle gives code 128, its symbols count as 00 in
       neighbouring windows, and its select is ignored.
     - test=gaps, test=vectors
   * - T1
     - Can a write of ``LMS_CTRL`` with another mu during a sweep, as a
       refused start or without the start bit, change the taps' copies of
       mu? Can a start with a new mu be missed?
     - none
     - No. ``lms_mu`` is loaded only by an accepted start, and a start is
       refused while the engine is busy or starting. Each tap copies it at
       the seed strobe, which every accepted start produces (a stop during the
       seed included) before the first point, and later passes reuse the
       copy. The copy is the value the specification latches at the start.
     - test=lms (a 40-pass sweep at mu 5 through a refused start and a plain
       write at mu 250, after a sweep at mu 255, exact final taps and
       write-back), tap bench (the copy holds while its input is inverted)
   * - T2
     - Does every new register reset, and does the reset reach the taps'
       registers on the gated clock?
     - none
     - Yes. ``phase_stage``, the partial products, the product halves,
       ``step_size``, ``step_sum``, ``step_carry`` and ``valid[7]`` take the
       synchronous reset. The datapath clock gate is enabled while ``rst_n``
       is low, so the taps' registers see reset edges.
     - ``make reset_check`` (the PLL's phase code and the LMS commands are
       among its checked signals), test=capture (phase codes 0 after a core
       reset)
   * - T3
     - Are the widths and signs of the product and step stages right at the
       corners (``|e|`` 65535, ``r`` -1024 and 1023, mu 255, negative
       products), and is the floor kept where the low bits are dropped?
     - none
     - Yes. ``|p|`` is at most 67,107,840 (below 2^26) and ``|d|`` at most
       17,112,499,200 (below 2^34), so the 36-bit words lose nothing. Bit k of
       every compressor word depends only on bits k and below of the rows, and
       carry bits 4 to 0 are 0 for all 1,024 values of ``p[4:0]`` and
       ``mu[4:0]``, so dropping ``step_sum[4:0]`` loses no carry. Bits 35 to 5
       of the sum and carry words add to ``floor(d / 32)``, and the arithmetic
       shift by 11 gives ``floor(d / 2^16)``, which rounds negative steps down
       as the specification does.
     - tap bench (561,152 steps over every mu), test=lms (sweep on rounding
       edges)
   * - T4
     - Would the bench see an error in ``d`` below 2^16, or an error of one
       in the step?
     - minor
     - Not before this review. The ports show only rounded taps, so a step
       error of one shows only where an accumulator sits on a rounding edge,
       and an error in ``d`` only where it also changes the step. With
       ``step_carry[5]`` forced to 0 the lms run still passes. That run now
       sets every accumulator so that each corner step leaves it on a
       rounding edge, which catches a truncated floor, a ceiling and a step
       off by one. The
       tap bench compares the step itself and catches the lost carry. It runs
       under pytest, so the sign-off mutants do not see it.
     - test=lms, tests/test_lms_tap.py
   * - T5
     - With the extra stage, can the write-back or the last update of a sweep
       (S3, S4) leave before the last point's taps, or meet an update?
     - none
     - No. ``empty`` includes ``valid[7]``, so the write-back goes out at
       least one edge after the last update, with the taps registered at E8.
       Updates, seed and write-back share the command registers and never
       meet, since the write-back waits for the pipeline to empty and the seed
       comes before the first read. The pair's last-update and write-back
       logic is unchanged.
     - test=lms (switch back around the last update, placed from the measured
       first change, and the write-back of every sweep)
   * - T6
     - Does the LMS latency stay within the requirement?
     - none
     - Yes, 14 cycles, which is the limit, so no cycle is left for another
       stage in the engine or in the pair's tap path. The accumulate still
       completes in one cycle (E7).
     - test=lms, ``lms_latency_cycles`` 14 on seven sweeps
   * - T7
     - Does the bench pin the phase-code latency and the settle rule?
     - minor
     - Not before this review. Its capture model answered 3 cycles after the
       PLL's pins changed and the runs used settle 4 and more, so the RTL
       passed with ``phase_stage`` removed. The earliest answer an analog side
       can give, in the cycle after the PLL takes the code, is registered at
       W + 4, so settle 3 is now the smallest that gives only new samples (it
       was 2). With that answer the bench now runs settle 3, where every
       sample is new, and settle 2, where the first sample belongs to the
       previous point. Without ``phase_stage`` the settle 2 sums fail, and
       with one more stage the settle 4 sums of the first averager run fail.
     - test=capture (settle boundary)
   * - T8
     - Do the new registers change scan or test behaviour?
     - none
     - No. They are plain flops with synchronous reset on the core clock (the
       taps' through the datapath gate, which ``scan_en`` opens), so placement
       swaps and stitches them like the others. Synthesis of commit 7184956
       keeps 785 more flops at the top (4,030), so the top's four chains are
       longer. In shift mode
       the PLL's phase-code pins toggle with the chain data, as they did
       before.
     - not run here: the shift simulation and chain check need a new layout
   * - T9
     - Does the fifth top scan port pair (TOP_CHAINS 5, 53 scan ports)
       leave a user of the port width, a chain's clock or the pair out of
       step?
     - none
     - No. The top's RTL elaborates as before except for the widths of
       ``scan_in``, ``scan_out`` and the tie-off of ``scan_out[52:48]``. The
       pair's elaborated RTL and its synthesized netlist are the same at
       e7cd9b6 and a8d4a04. The SDCs read on the new layout constrain all 53
       ports: chain 48 is on ``reg_clk`` in every mode, and the others are on
       ``core_clk`` in func and in the flow SDC and on ``scan_clk`` in shift.
       The stitching gives chain 48 the 91 register-port flops and chains 49
       to 52 the core's 984 and 985 each. The configuration and the checks
       read widths from wildcards or the netlist. The mutant draw gives the
       same survivors and scores (28 of 30, 13 of 20) as the make signoff at
       5792832. The pair's sign-off report records the package file, so the
       pair is signed off again with the top.
     - Verilator lint of the top, bench and reset check; make sim and make
       reset_check; sign-off design, bench and mutants at a8d4a04; SDCs read
       on the new layout; floorplan check on the new layout. Scan shift and
       timing: runs/top_scan_chains.rst

Changes after release 1.0
-------------------------

Release 1.0's RTL and bench are locked. Release 1.1 adds passes left to
``CAP_STATUS[31:16]`` (doc/interface.rst, Capture averager, Pass progress) as
one patch, eco/cap_passes.patch, and as gates on release 1.0's routed pair
(eco/cap_passes.tcl, runs/eco_cap_passes.rst). The specification came first
(commit 2ec1707), then the bench checks, written from it by an engineer other
than the patch's author (73c0ff2, dabc37d, runs/eco_cap_passes_bench.rst),
then the ECO (4b8a555).

An engineer with no part in the change reviewed it at commit 21a3898: the
patch against the specification in every listed state, the ECO's gates
against the patched RTL, the ECO script, the sign-off configurations, make
and CI. The reviewer rebuilt both levels and the ECO from scratch at 4
threads and got the same layouts. No fault was found in the RTL patch or in
the gates. The findings are E1 to E7, and commit db58fcd and its successor
mend them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A clean ``make finish LEVEL=top`` failed in the top's own repair
       stage (DRT-9642): eco.mk set ``ECO_REPORTS``, which the Makefile uses
       for that stage, so the router wrote its report into the ECO's
       folder. The development build had that stage up to date and did not show
       it.
     - serious
     - eco.mk's variables all start with ``CAP_ECO_``.
     - CI from a clean clone (ci-top-flow)
   * - E2
     - CI's ``--only frozen,goals`` on the ECO'd pair ended in an error:
       the locked outline goal needs the figure that only placement
       measures.
     - serious
     - CI runs frozen, placement, goals, equiv and routing.
     - CI (ci-eco-layout)
   * - E3
     - The top's configuration compared release 1.0's DEF with a byte copy
       of it, which sign-off refuses ("frozen.start is the final layout
       itself"), and which would prove nothing.
     - serious
     - The ECO checks that the pair's abstract equals release 1.0's, reads
       the top's DEF with it and writes it again. The frozen table compares
       that DEF with release 1.0's: every keep holds on every layer.
     - sign-off's frozen check of txffe-cap_passes; CI (ci-eco-layout)
   * - E4
     - Gates that read the other pin's counter would pass CI: nothing in CI
       timed or proved the ECO's netlist.
     - minor
     - CI runs sign-off's equiv and routing on the ECO'd pair. A fault swaps
       the counter inputs of the 16 OAI22 gates in the ECO's DEF
       (tests/cases/eco/swap_counter_pins.py) and equiv must fail it.
     - sign-off's faults check (gates_other_pin); CI
   * - E5
     - A later change to an input of the pair's flow would rebuild the pair
       and put the gates on that layout, and the frozen check would pass,
       since its start moves too.
     - minor
     - eco/release_1_0.sha256 holds the checksums of both levels' DEF of
       the release run; the ECO stops when its start differs.
     - ``make eco-release-check`` in CI's failing cases
       (tests/cases/eco/not_release)
   * - E6
     - Two CI steps could run the patched copy's stamp at once.
     - minor
     - The four-state runs of the patched bench wait for the ECO step.
     - CI order
   * - E7
     - The bench record and the case notes named build/eco/src, where make
       puts the copy in build/cap_passes/src. Commit 4b8a555 gave 40 cells
       and 105 nets where sign-off counts 41 cells and 113 nets rerouted.
     - minor
     - The records name make's copy, and runs/eco_cap_passes.rst gives 41
       cells (40 gates and a repair buffer) and 113 nets (8 of them moved by
       the router beside the changed ones).
     - runs/eco_cap_passes.rst

Changes after release 1.1
-------------------------

Release 1.2 lowers power with the same function, clock, outline and pins
(runs/power_recovery.rst). Release 1.1's bench is locked, and its patch is
now part of rtl/ and tb/. The RTL change is one clock gate in front of each of
the pair's four memories, enabled by the memory's chip enable, with
``scan_en`` as its test enable. The top's layout changed as well: the bus
master's registers below the PLL, no cells beside the PLL while cells are
placed, cells of nets across the PLL moved below it, and clock taps for the
bus and seed registers.

An engineer with no part in the change reviewed it at commit 864690e: the
gating claim in functional mode, scan shift and capture, reset and four-state
start, the top's placement scripts, the new frozen-layout check, the power
breakdown, make and CI. The reviewer rebuilt both levels at 4 threads and got
the same layouts, ran the simulator's 12 bench runs, the reset check,
equivalence of the pair, sign-off's bench and gate-level runs of the pair
(24 of 24) and timing queries on the new gates, and found no change of
function. The findings are P1 to P7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - flow/top/pll_sides.tcl runs before the tree, takes the core clock net
       (driven by the fixed clock mux below the PLL) for a net across the
       PLL, and moves the east-side registers above the PLL's south edge into
       the column: 21 there in release 1.1, 3 at 864690e
       (``u_lms.lms_valid[2]`` moved from (346.2, 213.8) to (244.9, 150.9)).
     - minor
     - Not mended in release 1.2. Skipping clock nets and nets driven from
       the column changed the placement, and the top's ECO then ended 109 ps
       short of setup; the layout of 2deb936 keeps the move. Mended for the
       1.45 GHz grade (019e6be): nets that reach a clock pin are skipped
       (Q8).
     - runs/power_recovery.rst; Q8
   * - P2
     - The repairs after the move put buffers and rebuilt logic on both
       sides of the PLL again: 93 nets with pins on both sides at placement
       and 85 in the final layout at 864690e (97 at 2deb936; 157 in release
       1.1), and no log line
       says so. The worst slew on them was 261 ps at SS on the flow's
       extraction.
     - minor
     - Recorded with the counts. A second move after the setup repair made
       setup worse by 35 to 110 ps and was not kept. checks/pll_crossing.py
       now counts these nets in make signoff, at most 100 (runs/pll_crossing.rst);
       the grade's final layout at 0e84380 has 100.
     - make signoff (layout_checks); make ci-cases
   * - P3
     - The blockages beside the PLL stayed to the end, so the gaps lost
       about 4,400 decaps and all fill, and the first cells of four ports whose
       pins lie in the gaps (``pat_valid``, ``ref_clk``, ``scan_clk``,
       ``test_mode``) stood 15 to 67 um from their pins.
     - minor
     - The ECO takes the blockages out before its fill (2deb936). The four
       ports' first cells stay outside the gaps; their timing closes
       (``pat_valid`` +56 ps).
     - the ECO's log line; sign-off's electrical and clocks checks
   * - P4
     - scripts/power_breakdown.py exited 0 on an instance table with a power
       of ``nan`` (tests/cases/power/nan_field).
     - serious
     - Every value must be a finite, positive number, each total the sum of
       its parts, and the table no larger than sign-off's figure (5108e28).
     - make ci-cases
   * - P5
     - checks/frozen_layout.py read only LAYER shapes, so a pin with an added
       POLYGON passed (tests/cases/frozen/pin_polygon.def).
     - minor
     - The table holds LAYER, POLYGON and VIA shapes of every port with its
       place, and an unknown field fails the check; release 1.1's tables were
       written again (5108e28).
     - make ci-cases
   * - P6
     - README, doc/integration.rst, doc/design_review.rst and tools/README.rst
       still described the ECO build, ``make handoff HANDOFF_RELEASE=1.0``
       silently built the current layouts' hand-off, and runs/signoff.csv
       holds rows of the two ECO configurations that main no longer has.
     - minor
     - The documents describe release 1.2 and say how releases 1.0 and 1.1
       build from their commits; make handoff refuses HANDOFF_RELEASE. The
       csv rows stay as the record of release 1.1's runs.
     - make -n handoff HANDOFF_RELEASE=1.0 fails
   * - P7
     - flow/top/seed_skew.tcl reused message ids of the scan stitch (FLW 933
       to 935); its comment put the later lms_seed down to the memory's
       clock gate, but that output's register sits on its own gate.
     - minor
     - New ids (FLW 940 to 946), and the comment says the cause was not
       traced.
     - flow logs

Changes for the 1.45 GHz grade
------------------------------

The 1.45 GHz grade shortens the core period from 740.7 to 689.6 ps and keeps
the function, pins and outline (doc/interface.rst). Its changes up to commit
019e6be are the grade's limits and constraints (719b01f), the top's clock
edits by register group (019e6be), the PLL crossing check, the correlation
script and its record, and the documents.

An engineer with no part in these changes reviewed them at 019e6be. Both
levels were built again from that commit at 4 threads (``make finish`` and
``make abstract`` of the pair, ``make finish`` of the top). The top's finished
layout was timed in the router's timer on the flow's extraction and final SDC
at SS and FF, and by sign-off's parasitics and slack checks (``--only
parasitics,slack``). The top's tree database was timed on placement
estimates, with and without the branch buffer's input on its net. Sign-off's
bench and the simulator's 12 bench runs were run at the grade's period. The
PLL crossing check was run on its cases, on the placed and final DEFs of
019e6be and on an earlier layout of the grade. The top does not close at this
commit (flow WNS -107.9 ps, sign-off -111.5 ps with 405 setup endpoints
failing), so the table names what the reviewed changes cause and what belongs
to the closure still to come.

Here a serious finding blocks sign-off of the grade, a minor one costs margin,
area or effort or leaves a document wrong, and a note has no effect on this
layout. The findings are Q1 to Q14. Q1, Q2, Q5, Q10, Q12 and Q13 are
proposals for flow/ and constraints/, which this review did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - flow/top/early_taps.tcl hangs the phase-code branch (a BUFx12f) on
       ``clknet_leaf_1__05021_``, the net from a BUFx2 leaf buffer to
       ``u_pair1/clk``, and places it among the phase-code registers, 137 um
       from that pin. On the flow's extraction at SS ``u_pair1/clk`` arrives
       at 443.7 ps with 246 ps of slew, against 350.7 to 363.1 ps and 20 to
       36 ps at the other pairs. On the tree database the pin reads 425.3 ps
       with the branch's input on the net and 354.8 ps without it. Sign-off
       fails all 256 of pair 1's DAC outputs (``dac_code[282]`` -46.8 ps) and
       none of the other pairs', ``u_pair1/lms_seed[73]`` into
       ``u_lms.seed_q[73]`` (-73.4 ps) and ``u_pair1/rb_rdata[18]`` into
       ``bus_rdata[18]`` (-39.5 ps), 286 failing endpoints in all.
     - serious
     - Proposed for flow/top/early_taps.tcl: leave the pairs' clock nets as
       the tree built them. Place the branch buffer at the tap pin, so that the
       pair's net gains only its input, and drive the wire to the registers from
       its output, or take the branch from a stronger net higher in the tree.
       A log line with the four pairs' clock-pin arrivals before and after the
       edit would show any change.
     - sign-off's output_setup and setup at SS; the pairs' clock-pin arrivals
       after the clock edits
   * - Q2
     - The same script's comment expects over 150 ps in hand for the PLL's
       80 ps phase-code setup, from a branch about 280 ps down the tree. On
       019e6be the branch buffer's input arrives at 478 ps with 264 ps of slew
       (flow, SS), the registers at 501.1 ps against the core registers' mean
       of 544.9 ps (sign-off, SS), and 37 ``phase_code`` pins miss setup at the
       PLL, worst ``u_pll/phase_code[37]`` at -20.1 ps (flow -12.0 ps). Hold at
       the PLL keeps +238.6 ps at FF, and the reset and phase data into the
       registers keep +115.2 ps of setup.
     - serious
     - Mending Q1 restores most of the slew. The tap should then be chosen by
       arrival: with about 100 ps from the registers' clock pin to the PLL pin,
       the registers' clock must arrive by about 540 ps at SS (689.6 + 50 - 22 -
       80 - 100, flow figures), and the comment should give the figure of the
       layout it was measured on.
     - sign-off's setup at SS; flat timing's PLL rows
   * - Q3
     - Sign-off's bench at the grade's period (``--only bench``, with the
       RTL and bench of 019e6be) fails ``test=reset_reg``: "STG_STATUS reads did
       not meet the end of staging with a read of 0000", staging busy up to -1
       edges, done from 276. The simulator gives the same at 5.5168 ns for all
       four reads, and "no read during staging moved its end". Both
       pass at 5.926 ns, and the simulator passes at 5.7 ns. The bench probes
       ``STG_STATUS`` 14 to 29 ``reg_clk`` cycles after the start, and at
       689.6 ps staging's 276 edges (190 ns) end before the first probe that
       can follow the register reset and a read. The run without a read still
       brackets the end (busy up to 261 edges, done from 275), so no fault of
       the RTL shows.
     - serious
     - The bench is locked, so its owner must widen the probe window or scale
       it with the period. Sign-off's bench fails at both levels until then,
       since both run it with ``+period_ns`` from their first clock.
     - sign-off's bench; ``make sim``
   * - Q4
     - ``make sim`` and CI ran the bench at its own default reference period,
       5.926 ns (release 1.2's grade), so CI could not see Q3.
       tb/txffe_reset_check.sv drives ``ref_clk`` at 5.926 ns with no
       plusarg.
     - minor
     - The simulator's runs take ``+period_ns`` from design.json (commit
       21791fd). The other 11 runs pass there. The reset check's period is in
       the locked bench.
     - ``make sim``, ``make ci``
   * - Q5
     - In constraints/txffe_flow.sdc, ``scan_in[0]`` to ``scan_in[47]`` get
       only ``-add_delay`` delays. The SDC is read before the tree, when
       ``at_mean_arrival`` gives a bare ``-clock scan_clk``, and again after
       it, so the first delay stays beside the one with ``-reference_pin``
       (the flow's cts.sdc has both on ``scan_in[3]``). Hold repair then works
       against the ideal clock edge. On 019e6be each of these 48 inputs has
       21 to 27 buffers before its pair pin, 1,162 in all (1 to 5 on chains 48
       to 52), and ``u_pair0/scan_in[3]`` arrives at 630 ps on the tree
       database.
     - minor
     - Proposed for constraints/txffe_flow.sdc: set the ``scan_clk`` delays
       of chains 0 to 47 without ``-add_delay`` (their only clock), and keep
       ``-add_delay`` for ``pat_*``, ``cap_*`` and chains 49 to 52. Read twice
       on the same database, that leaves one delay a port, and the hold at
       ``u_pair0/scan_in[3]`` reads +641.5 ps, so the padding is not needed.
       Each input keeps its clock: chain 48 ``reg_clk`` alone, 49 to 52
       ``core_clk`` and ``scan_clk``, 0 to 47 ``scan_clk``.
     - the flow's final.sdc (no ``scan_in`` delay without a reference pin);
       sign-off's shift hold at FF (+5.5 ps on 019e6be)
   * - Q6
     - checks/pll_crossing.py on the final DEF of 019e6be counts 135 nets
       across the PLL, 104 of them to ``u_lms.seed_q``, and an earlier
       layout of the grade had 132. ``make signoff`` fails on the ceiling of
       100, which rests on release 1.2's 97.
     - minor
     - The grade needs the seed selection below the PLL again, or a new
       ceiling with a record of why. Not changed here.
     - ``make signoff`` (layout_checks)
   * - Q7
     - The crossing check passed a net across the PLL whose port had no
       place (the port counted for neither side) and a net across the PLL
       marked ``USE POWER`` (left out as a supply net).
     - note
     - A port on a net must be placed, and a supply net must reach supply
       pins alone, or the check ends 2 (commit 462f85b, cases
       tests/cases/pll_crossing/unplaced_port.def and supply_on_signal.def).
       Release 1.2's layouts and those of 019e6be still read.
     - ``make ci-cases``
   * - Q8
     - Is the clock test of flow/top/pll_sides.tcl (any pin of LEF use
       CLOCK) right for every clock pin at the top before the tree?
     - none
     - Yes on this design. Flops, ICGs and the PLL's ``ref_clk`` and
       ``clk_out`` are of use CLOCK. The memories' ``clk``, the pairs' ``clk``
       (the abstract) and the clock mux's inputs are of use SIGNAL, but every
       clock net at the top also reaches flops or ICGs. The placed DEF of
       019e6be has two clock nets across the PLL, ``_05021_`` (81 pins west,
       74 east) and the capture gate's ``_05025_``, and the flow leaves both.
       Its first round moves 120 cells for 120 nets, where the rule of 2deb936
       moved 181 for 100. P1 is closed.
     - the flow's FLW 928 lines; the crossing check on the placed DEF
   * - Q9
     - Do the moved groups keep the clock's polarity, and what do the moves
       cost elsewhere?
     - none
     - Every path from the clock mux to the 64 phase-code, 100 seed, 32
       read-data and 66 early registers and the four pair pins holds the mux
       and buffers only. At FF on the flow's extraction hold keeps +44.1 ps
       into the seed registers, +25.4 ps into the read-data registers, +32.5
       ps from the early group into the pairs (``u_pair1/stg_point[1]``) and
       at least +13.9 ps on every scan hop into the moved groups. Setup keeps +111.1 ps out of the seed
       registers, +94.2 ps out of the read-data registers and +55.5 ps into the
       early group at SS. Sign-off's hold passes in both modes (+5.5 ps at
       worst). The early tap alone does not close the far pairs' staging
       (``stg_point[7]`` to ``u_pair0``, -85.6 ps at sign-off).
     - sign-off's hold; the flow's timing of the groups
   * - Q10
     - The pair's ``pat_valid`` budget (560 ps, 81% of the period) leaves the
       top 252 ps. On 019e6be the top's route to ``u_pair3/pat_valid`` takes
       347 ps (three hold buffers and a rebuffered wire), and sign-off reads
       -111.5 ps there, the top's worst endpoint. An earlier layout of the grade
       read -105.9 ps. The reviewed changes do not touch this path.
     - minor
     - Proposed for constraints/txffe_pair_func.sdc: move the split toward the
       top. The pair used 15 ps from pin to D (commit 44353c4), so a maximum
       of 640 ps still leaves it 27.6 ps and gives the top 332 ps.
     - sign-off's setup at SS; flat timing
   * - Q11
     - runs/correlation.rst proposes a top setup margin of 25 ps against a
       largest offset of +25.2 ps. Of the 25.2 ps on ``u_pair3/stg_point[4]``,
       14.5 ps are the launching register's clock on an early tap made on the
       routed layout, which the flow no longer does. The hold margin of 10 ps
       is weighed against the worst 100 endpoints and the 99th percentile, while
       the top's largest hold offset over every endpoint is +23.0 ps. The pair
       margin of 5 ps is proposed but flow/pair/config.mk sets none.
     - minor
     - Not changed here. The record's own open point holds: run
       scripts/correlation.py again on the grade's first routed layouts, and
       give the pair margin or the reason for none.
     - runs/correlation.rst
   * - Q12
     - Figures of 740.7 ps left in comments: constraints/txffe_pair_func.sdc
       says the ``pat_valid`` maximum "leaves the top 270 ps" (252 now) and
       that the top gives its DAC ports 480 ps (449 now).
       flow/top/place.tcl says the phase-code registers are "about 480 ps
       later in the clock" than the stage registers with "some 210 ps" for the
       wire, and that the pairs' ``phase_code`` outputs have "370 ps" (345 now;
       the stage registers now launch about 60 ps after the phase-code
       registers). signoff/txffe.limits.toml says every port budget keeps the
       1.35 GHz grade's share rounded up, where ``dac_code``'s 449 ps is 65% of
       the period (the share would give 447). doc/plan.rst still hung the
       phase-code registers at the mux output.
     - minor
     - Proposed for the two flow and constraints files: the figures above.
       The limits file is locked. doc/plan.rst now describes the branch and
       the register groups with the figures of 019e6be.
     - review
   * - Q13
     - flow/top/early_taps.tcl's new error reuses FLW 923, the phase-stage
       region's error in flow/top/place.tcl. flow/top/seed_skew.tcl names a
       variable ``LATE_TAP_STAGES`` that does not exist (the stages are in
       ``LATE_TAP_GROUPS``).
     - note
     - Proposed: a free message id and the variable's real name.
     - flow logs
   * - Q14
     - README said the block is built at 1.35 GHz with a 21.6 GS/s
       serializer, and that the routed repair keeps 285 ps, where the flow now
       aims at 280 ps.
     - minor
     - README says that the sources target the 1.45 GHz grade, not yet
       signed off, and that release 1.2 and its figures are of the 1.35 GHz
       grade.
     - review

The figures of the grade agree across the constraints, signoff/\*.toml,
design.json, designs/txffe_pair.json and doc/interface.rst: 689.6 ps,
5.5168 ns, 308, 345 and 449 ps at the top, 22 and 8 ps of uncertainty, one
period on the resets and crossings, and at the pair 358, 560 (100 minimum),
375 and 529 ps with 345 ps on the bus ports and ``rst_n``. The plan's and the
integration notes' budget tables add up. Nothing outside the records of
release 1.2 names ``seed_tap_clk_*``, ``seed_second_tap`` or ``SEED_SKEW_*``.
Not checked here: flat timing, the scan shift simulation, equivalence, power,
IR and the layout checks other than the crossing count.

After the review
~~~~~~~~~~~~~~~~

The findings were taken up in commit 0e84380, and the clean ``make signoff``
at that commit is the covering run (runs/speed_grade_1_45.rst).

- Q1 and Q2: the phase-code branch is taken from the tree net upstream of the
  nearest pair's clock pin whose arrival at SS lies nearest below 250 ps, and
  its buffer stands beside that net's driver, so the net gains only the
  buffer's input. The tree step logs the four pairs' clock-pin arrivals
  (77 to 95 ps of their registers behind the top's mean). The phase-code
  pins meet the PLL's setup at sign-off.
- Q3: the bench is locked. ``reset_reg`` and the checks that need every
  bench run (gatesim, coverage, mutants) stand in signoff/pending at both
  levels, and ``make sim`` lists ``reset_reg`` as a known miss that must fail
  as listed. For release 1.3 the staging part of the test was rewritten, with
  tb/txffe_tb.sv out of the lock for that one section, and the rows and the
  listed miss are gone (section "Staging check across a register reset").
- Q5: the pairs' chain inputs take one delay each, as proposed. The same
  cause also padded the capture and pattern inputs (100 to 130 ps of hold
  buffers) through the shift budgets and hold margins added with
  ``-add_delay``, so those are now set only once the tree exists.
- Q6: 100 nets cross the PLL on the grade's final layout, at the ceiling.
- Q10: not changed. The pair's ``pat_valid`` budget stays at 560 ps; the
  misses on the grade's last layout are on ``pat_prof`` and ``cap_data``
  into pair 0, whose route from its port buffer takes about 155 ps against
  the pair's 50 ps allowance.
- Q11: the margins stay (setup 25 ps, hold 10 ps, routed slew 280 ps), and
  the pair sets none, since its own repairs met sign-off at +4.5 ps with
  the flow at +2.5 ps. The correlation was not run again on the grade's
  layouts.
- Q12 and Q13: the comments and the message id are mended; the locked
  limits file keeps its comment.

Clock plan and cross-die paths for the 1.45 GHz grade
-----------------------------------------------------

The grade's clock plan and its cross-die RTL were reviewed at de0589c against
de3d551: the plan's section on clocks and resets with its latency budget, the
scripts that build the trunk, the pair's spine and the balance
(flow/top/clock_trunk.tcl, clock_balance.tcl, clock_edits.tcl, cts_wires.tcl,
flow/pair/clock_spine.tcl, both levels' config.mk and
flow/common/cts_timing.tcl), the pair links, reset copies and retimed cycle
counter in rtl/, and the clock balance check (checks/clock_balance.py and
.tcl, checks/flat_session.tcl, tests/cases/balance, signoff.mk and ci.mk).

Runs at de0589c: ``make sim`` (11 runs pass, ``reset_reg`` fails as listed),
``make reset_check`` (pass), ``python3 -m pytest -q tests`` (59 passed),
sign-off's ``--only lock,design,bench`` on the top (lock and design pass, the
bench is open on ``reset_reg`` alone, with 128 codes a cycle and latencies of
8 and 14 cycles), and the six balance cases as ci.mk runs them (each ends as
listed). The retimed counter was simulated in Verilator against the
de3d551 counter over 2^32 + 3 x 2^16 edges with resets in the first 400,000
edges, through the 32-bit wrap, and ``cycle``, ``pat_stamp`` and
``lms_stamp`` agreed on every edge. No layout was built here. The figures of
the integration build come from the logs of its first two top runs (the
first stopped in detailed routing, the second still running) and from its
routed pair. They are flow figures on placement estimates unless stated.
The routed pair (with its extraction) and the second run's tree database
(with the platform's wire estimates) were also timed in OpenROAD at SS and
FF.

The RTL changes hold. Staged words and points, bus accesses, the seed and
its done and the LMS latency are unchanged, as the bench shows. Every reset
copy loads ``reset_release`` (``source_good & hold_count[6]``, the old next
state of ``core_reset_n``) on the same edge, the links run on ``core_clk``
alone, so no crossing is added, and the copies sit on the scan chains like
any flop. Staging ends one cycle later (``link_wait``), and doc/plan.rst says
about two.

The derivation holds where it could be recomputed. The non-common clock of
about 375 ps a side gives 37 ps of OCV at 5%, 300 ps a side gives 30 ps, 373
ps against the PLL's edge 19 ps and about 160 ps below the spine 16 ps. The
first integration run's tree matched the plan. Its pair clock pins arrived at
203.2 to 210.0 ps, and the top's registers at 368.4 ps before the balance and
436.0 ps after three BUFx4 at the column's root, with the pairs' registers
8.6 ps behind (FLW 964 to 966). On the routed pair the registers average
237.9 ps at SS and 156.0 ps at FF, and the DAC output registers 233.7 ps at
SS, so the constant of 238 ps and the DAC row stand. The spine's main tree
drew all 11,641 clock sinks of the pair through the 71 gated trees. Its
reported skew of 89 ps includes the four memories, whose clock pins arrive at
165 to 215 ps on the routed pair, while the flops lie within 23 ps of each
other (228 to 251 ps).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - finding and failing case
     - severity
     - proposed fix
     - covering run
   * - C1
     - The balance is set once, at SS, on placement estimates, and nothing
       in the flow measures it again. The trunk is mostly wire and the
       top's tree mostly cells, so the two scale apart. On the second
       run's tree database with the platform's wire estimates, the pairs'
       registers (pin arrival plus the routed pair's own mean at that
       corner) lie 54.4 ps behind the top's mean at SS and 66.5 ps behind
       at FF. The flow's estimate on the same database read 8.8 ps at SS.
       A balance made at SS therefore leaves the pairs about 12 ps later at
       FF, and hold from the top into the pairs pays for it. In both runs
       the flow's hold repair stopped short on the capture inputs into
       pair 1 (``u_pair1/cap_data[9]`` at -18.8 ps after the tree and
       -33.8 ps at global route, ``u_pair1/cap_data[0]`` at -11.1 ps at
       global route in the second run).
     - minor
     - Log FLW 965 at FF as well, and again after global routing in
       flow/top/route_repair.tcl. Add FF rows to the balance check with a
       hold-side limit, and set the band's corner by the class that binds.
     - the balance check on the routed top at SS and FF; sign-off's hold at
       FF
   * - C2
     - flow/top/clock_balance.tcl stops after 12 buffers or at the first
       step that does not improve the offset. It keeps that last buffer even
       when it made the offset worse, and it ends on an info line. With
       BUFx4 steps of 22.5 ps (integration build), an offset of +11 ps
       becomes -11.5 ps and stays, and an offset beyond about 270 ps leaves
       the tree unbalanced while the flow goes on.
     - minor
     - Remove the buffer of a step that does not improve the offset, and
       end with ``utl::error`` when the final offset lies outside half a
       step (or the plan's 20 ps).
     - the flow log (FLW 966)
   * - C3
     - The phase-code registers now hang on the top's tree with no guard
       on its latency. The plan's "about 100 ps to spare" assumes a mean
       near 450 ps and a path of about 100 ps from the registers' clock pin
       to the PLL pin, which neither the plan nor the flow derives. At
       019e6be that path took 157 ps with 264 ps of clock slew. With 100
       ps and 5% OCV on the launch clock, a mean of 450 ps leaves about 70
       ps. If the tree builder's latency returned to the 578 ps of
       0e84380, the balance would add its buffers on the trunk, and the
       PLL's 80 ps setup would miss by 40 ps or more with no message. The
       second integration run put seven BUFx4 in series at the column's
       root (top registers at 280.1 ps before the balance, 422.3 ps
       after).
     - minor
     - Give the plan the phase-code path as measured. Have the balance
       step stop with an error above a ceiling on the top's mean (about
       495 ps at SS for a 120 ps path), or log the phase-code slack at the
       tree.
     - flat timing's PLL rows; sign-off's setup at SS
   * - C4
     - ``set_net_routing`` belongs to the router, not OpenROAD
       (tools/README.rst lists it, and OpenROAD 26Q2 has no such command).
       flow/top/clock_trunk.tcl and flow/pair/clock_spine.tcl call it
       outside tools/, so another tool set cannot run these steps.
     - minor
     - Move the layer settings to a hook under tools/hooks, named by a
       variable in each config.mk, or express them with OpenROAD's own
       means.
     - the flow under OpenROAD
   * - C5
     - The header of flow/top/clock_trunk.tcl says the root stands "beside
       the clock mux" and that the top's registers hang from "a column root
       of their own" built as ``-clk_nets`` in CTS_ARGS. The root stands
       under the PLL midway between the pins (280.4 um, 8 um from the mux),
       no column root exists until the balance adds one, and the top's
       CTS_ARGS has no ``-clk_nets``. The plan's "about 300 um of wire,
       most of it on M6 and M7" recomputes to about 287 um a pin, of which
       the last 72 um (``clock_trunk_pairs_*``) have no layer setting.
     - minor
     - Make the comments describe the trunk as built, and the plan the
       legs' layers.
     - review
   * - C6
     - Table mode of checks/clock_balance.py judges the blocks that the
       table names. A copy of good.tsv that names ``u_pair0`` alone passes
       with two offsets (exit 0). The session takes the blocks from the
       netlist, so the layout run is safe. Separately, DAC outputs launched
       from a top register are counted in ``dac_outside`` and never judged,
       and a DAC group of one register passes.
     - minor
     - Take the expected block count (4) and DAC registers per block (256)
       as arguments, and fail when ``dac_outside`` is non-zero. Add the
       one-block table as a case that must end 2.
     - ``make ci-cases``
   * - C7
     - The integration build's worst setup endpoints before repair are
       ``u_pair3/lms_prof[4]`` (-96.2 ps at the tree) and
       ``u_pair3/lms_prof[1]`` (-20.6 ps at global route). The LMS profile,
       taps, valid, op and pin still go from the centre column to all four
       pairs unregistered, and the profile lost its early tap with the
       group edits. The repairs met them in that run (+13.6 ps in the
       tree's report).
     - minor
     - Pass ``lms_profile`` through the links. It loads with the start
       pulse, two edges before the seed command reaches the pairs, so a
       cycle's delay costs no latency. The taps and commands keep their
       timing for the 14-cycle latency.
     - sign-off's setup at SS
   * - C8
     - flow/pair/clock_spine.tcl builds the gated trees with ``-clk_nets``
       on the nets behind every ``ICG*`` instance. With no such instance
       the list is empty, the first call builds every clock net, the spine
       included, and the second call builds ``clock_spine`` again. The
       script does not test for this.
     - note
     - Skip the first call, or stop with an error, when no gated net is
       found.
     - the pair's flow log (FLW 970)
   * - C9
     - The link registers (about 194 a pair, 100 of them the seed and 32
       the read data) load every cycle without a clock gate, where the pair
       gates its own seed register. Their clock power was not measured.
     - note
     - Gate the seed and read-data registers on the pair's done and
       acknowledge, as the pair does, if the top's power needs it.
     - sign-off's power
   * - C10
     - checks/flat_session.tcl keeps the port reference to the top's
       registers by wrapping ``::clock_arrival::sinks``, which the
       sign-off helper defines only for tools without OpenSTA's inner
       commands. Under OpenROAD the session stops with its own error, so it
       cannot pass silently, but the balance check and flat timing run only
       in the router.
     - note
     - Wrap ``::clock_arrival::latencies`` or ``measure`` as well when
       they exist.
     - review

Also checked, with no finding. If a pair's clock pin is not on the mux's
net, the trunk script stops (FLW 961). A clock gate added at the top falls to
the tree builder, and one in a pair is found by the spine's loop. In test
mode ``scan_clk`` takes the same mux, trunk and balance buffers, so the
balance holds in shift as in function. The reg_clk tree is unchanged (91
sinks, 86 to 91 ps, skew 5 ps in the integration build). At 0e84380
sign-off's clock-pin slew item counted the top's own flops only (4,030 pins,
3,939 core and 91 register-port flops), not the pairs' pins. The pair pins'
slew was 67 to 77 ps on the platform's estimates, and it enters only through
the pair's timing view. The ``pat_valid`` register sat 49.2 ps from the mean
at 0e84380, on a tree that also carried the pairs and the group edits. The
top's tree alone now reports a skew of 10 to 12 ps (CTS-0901), so the
port-skew item should pass, which a routed run must still show.

Not checked: routed or extracted timing of the plan's top, flat timing, the
balance check's session, sign-off's clocks, slack and power checks,
equivalence, the scan shift simulation, the OCV figures of 0e84380 in the
plan's last column, and the bus master's drain of at most 4 cycles beyond
what the bench's capture test holds.

After the clock review
~~~~~~~~~~~~~~~~~~~~~~

The findings were taken up before the layouts that the run record names
(runs/speed_grade_1_45.rst, "The third attempt"), and the covering runs are
the development builds there and the clean ``make signoff`` that follows.

- C1: the step after the tree logs the balance at FF (FLW 968), and the tree,
  trunk and balance buffers are SLVT, which brought the pairs' lateness at FF
  against SS from 31 to 37 ps down to 7 to 12 ps on the same placement.
  Hold repair meets the inputs at FF (sign-off hold +12.8 ps at FF on
  47b7deb). The balance is still set once on placement estimates. The routed
  layout put the pairs 5 to 14 ps later than the estimate, which the balance
  check measures on the flat design.
- C2: a buffer that does not bring the offset nearer the aim is taken back,
  and the step stops the flow outside the 20 ps band.
- C3: the plan derives the phase code's setup into the PLL (the top's mean
  may reach 545 ps), and the step stops the flow above 520 ps. Flat timing
  of 47b7deb reads the phase code into the PLL at +60.0 ps.
- C4: the layer settings moved into tools/hooks/net_layers.tcl.
- C5: the trunk's header and the plan were corrected.
- C6: the balance check wants four blocks and 256 registers in each DAC
  group, and DAC outputs from the top's own registers leave it unjudged;
  two cases were added.
- C7: not changed. ``lms_prof`` and the LMS taps met at sign-off on 47b7deb.
- C8: the spine skips its first tree call when there are no gated nets.
- C9 and C10: not changed, as notes.

Staging check across a register reset
-------------------------------------

The bench's ``reset_reg`` test was rewritten at 5b182c6, and its bench cases
and ``ci-bench-bad`` followed at c0d5135. The block "STAGING ACROSS A REGISTER
RESET" in tb/txffe_tb.sv (``stage_trial``, ``find_lag``,
``staging_across_reset`` and the functions they call) was reviewed at
c0d5135 against doc/interface.rst (register port, staging, ``STG_CTRL`` and
``STG_STATUS``, the staged-capture memory, the requests that meet and the
register reset) by an engineer with no part in the test or the RTL. The test
writes a new value into one point of pin 0's accumulator, starts staging and
reads that point of the staged-capture memory at a chosen core edge. Trials
at chosen points find the lag of staging in core cycles, and each kind of
read after a register reset must give the lag of the same trial without
one.

Runs at c0d5135, all in the project's simulator unless named otherwise:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - periods (ns)
     - result
   * - ``make bench_case`` of ``reset_reg``
     - 5.5168, 5.5345, 5.777, 5.8895, 5.926, 5.7142, 5.7144, 5.7146, 5.715
     - pass. Last point 260 core edges after the start without a read, 267
       (``ID``), 269 (staged memory), 271 (``CAP_STATUS``) and 272
       (accumulator), the same after a reset at both parities
   * - the same
     - 5.6, 5.8888, 5.92
     - fail on the bench's clock (B4)
   * - the same, a sweep of 122 periods: 101 from 5.5168 in steps of
       4.09 ps and 21 from 5.710 to 5.720 in steps of 0.5 ps
     - 5.5168 to 5.9258
     - 111 pass, 8 fail on the bench's clock (B4), 3 fail in the search for
       the lag (B2)
   * - ``bash checks/bench_bad.sh 5.5168,5.926`` with both staging cases, as
       ``ci-bench-bad``
     - 5.5168, 5.926
     - PASS. Both cases fail on the staging check, the clean copy passes
   * - sign-off's bench on the pair (``--only lock,design,bench``,
       Verilator)
     - 5.5168
     - ``reset_reg`` passes with the same lags. The bench check fails on
       the pending row (B5)

We also ran the test on scratch copies of rtl/, each with one bug planted,
which are not kept in the project:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - planted bug
     - 5.5168
     - 5.5345
     - 5.777
     - 5.926
   * - a register reset pauses staging for one core cycle
     - fails
     - fails
     - fails
     - fails
   * - the same, only when the count of accesses before the reset is odd
     - fails (odd)
     - fails (odd)
     - fails (odd)
     - fails (odd)
   * - reads of top registers neither pause staging nor wait for it
     - fails
     - fails
     - fails
     - fails
   * - reads of top registers do not pause staging but wait until it drains
     - fails
     - fails
     - fails
     - fails
   * - a register reset during staging holds its end (busy, ``stg_active``
       and done) four cycles, every point on time
     - passes
     - passes
     - passes
     - passes
   * - a register reset during staging pauses it four cycles at point 240
     - fails
     - fails
     - passes
     - passes

The one-cycle pause fails with all ten messages (five kinds of read, two
parities), and the odd-count pause with the five odd ones. The first read
variant fails as "a read of 0000 during staging did not delay its end". The
second fails as "the end of staging with a read of 0000 was not found",
because the read itself waits for the end of staging and every probe comes
too late.

Here a serious finding lets the test pass a design that breaks the property
it checks or fail a correct one at a period in 689.6 to 740.7 ps, a minor one
weakens its result or costs effort, and a note has no effect on this RTL. The
cases are numbered B1 to B7, apart from the plan review's S1 to S5 above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - finding and failing case
     - severity
     - proposed fix
     - covering run
   * - B1
     - The test measures how far staging has gone at the probe edge and
       adds 256 points to that lag. It never looks at the end itself. A
       register reset that holds staging's end for four cycles, with every
       point staged on time, passes at all four periods tried. A reset that
       pauses staging four cycles once it reaches point 240 is caught at
       5.5168 and 5.5345 ns, and only by the ``CAP_STATUS`` and accumulator
       reads, whose probes fall after point 240. It passes at 5.777 and
       5.926 ns. The old test read ``STG_STATUS``, so it looked at the end
       as the host sees it, if only to one ``reg_clk`` period. The new test
       does not.
     - serious
     - Add two measurements to every shape, each with and without a reset.
       The first aims the probe at point 255 (distance about lag + 256). The
       second finds the first core edge at which ``STG_STATUS`` reads busy 0
       and done 1, by probes at chosen edges as for the points. Both must
       agree with the trial without a reset. Add the two escaping bugs as
       cases under tests/cases/bench for ``ci-bench-bad``.
     - ``ci-bench-bad`` with the new cases; the simulator at the periods
       above
   * - B2
     - ``stage_trial`` picks the point from the last trial's distance,
       before the start edge is chosen. The probe then lands one core edge
       either way with the phase, or a whole ``reg_clk`` period later
       (``ready + 1``, 14 or 15 edges), so the target actually tried differs
       from the one ``find_lag`` asked for, and its 10 trials run out.
       At 5.7254 ns the read of ``23e8`` without a reset gave distances of
       223 and 224 edges in turn and never tried target 14 ("the end of
       staging with a read of 23e8 was not found: 269 to 270 core edges").
       At 5.7704 ns distances of 221 and 235 left four of ten trials with no
       new bound. The clean RTL fails so at 5.7049, 5.7254 and 5.7704 ns. At
       5.5168 ns the read of ``9003``, whose timing the planted bug did not
       change, ran out the same way in the first read variant's run, so the
       grade's own period is not safe from it either.
     - serious
     - Choose the start and probe edges first, a fixed number of
       ``reg_clk`` cycles ahead that leaves room for the accumulator write
       and the parity read. Then take the distance from ``edges_after``,
       set the point from it, write it and wait for the start edge. A trial
       whose measured distance differs from the prediction should be
       repeated, and ``find_lag`` should bound the lag by the target that
       was actually tried.
     - the 122-period sweep with no search failures
   * - B3
     - The start edge search gives up after 12 ``reg_clk`` cycles and starts
       anyway. At 5.7142 to 5.7146 ns (714 ps core period, ``reg_clk``
       nearly 14 core periods) trials started 2 to 24 ps from a core edge.
       The probe edge is not checked at all in the first trial of each of
       the ten shapes (``ready`` 0) or when the read ends after the planned
       probe edge. At 5.5168 ns the bench's core edges (688 ps) run up to
       10.5 ps ahead of the PLL model's (689.5 ps) by the eighth edge, where
       the register port's comment says 6 ps. Every run here passed, but
       the distance was exact only because no such edge fell between the
       two clocks.
     - minor
     - Check ``edge_clear`` on ``request_time`` of both the start and the
       probe after each trial and repeat a trial that fails it. Wait for a
       clear start up to a bound that fails the test, and correct the 6 ps.
     - the sweep's fine steps near 5.714 ns
   * - B4
     - When the simulator's rounded ``ref_clk`` period is a multiple of
       16 ps, eight of the bench's core periods (``core_half`` rounded down)
       end exactly on the next ``ref_clk`` rise. The clock block is then not
       waiting for that rise, so the bench's copy of ``core_clk`` drops every
       other reference period. The bench counts 72 core edges from the first
       start to its probe (149 at 5.8895 ns), and the run ends with over
       12,000 code mismatches. This hit 5.6, 5.8888 and 5.92 ns and 8
       periods of the sweep. There are 26 such windows, each 1 ps wide, from
       5.520 to 5.920 ns. The clock code predates 5b182c6, and every bench
       run is exposed at these periods.
     - minor
     - Take ``core_half`` from the rounded reference period and make
       sixteen halves fall at least 1 ps short of it, or place the bench's
       edges at start + n x period / 16 as the PLL model does.
     - the simulator at 5.6, 5.8888 and 5.92 ns
   * - B5
     - signoff/pending still lists ``reset_reg`` (bench, gate-level runs,
       coverage and mutants at both levels). Sign-off's bench now passes the
       run and fails the check: "nothing fails under the pending row
       txffe_pair:bench:run/test=reset_reg: remove the row".
     - minor
     - Remove the ``reset_reg`` rows and the rows that waited on it, and
       update README and runs/speed_grade_1_45.rst, which still call the
       test open.
     - sign-off's bench, gate-level runs, coverage and mutants
   * - B6
     - The test relies on staging taking exactly one point a core cycle in
       ascending order from point 0. The specification says only that
       staging takes about 256 cycles plus pauses for register accesses.
       The 256 points and the pause on every access are the specification's,
       and no pause length is assumed. Another order or rate would make the
       test fail, not pass.
     - note
     - State the rate and order in the specification's staging section, or
       have the test measure points at both ends of the memory.
     - review
   * - B7
     - A run may make up to 150 trials, about 0.5 us each (102 trials
       ended near 60 us with the four-cycle bench case). A design that makes
       every search run out therefore meets the bench's 80 us watchdog
       before the test's own messages. Separately, ``fail`` prints
       ``$realtime`` with ``%0t``, which gives picoseconds, under an "ns"
       label.
     - note
     - Give ``reset_reg`` its own watchdog bound, as ``long_average`` has,
       or stop after the first search that runs out. Print the time in ns
       with ``$timeformat``.
     - review

Also checked, with no finding. The five kinds of read and both parities of
the old test are kept, the reset falls during staging after the start has
completed, and the parity that the test tracks is the toggle state that the
reset clears. The inference from a probe holds when the probe is too early
or too late. A point at or after the one being taken at the probe follows
every pause before it, and a clamped point 0 or 255 still gives a true bound.
Unknown bits in the staged word fail the trial, and so does a word that is
neither the new nor the last staged value. The lag is resolved to one core
cycle, well below the shortest read's pause of 7 cycles (``ID``). The windows
of the search are in core cycles, and the only figures in ns are the 10 ns
``reg_clk``, the 30 ns reset and the 30 ps edge margin.

Not checked here: the test in Verilator at any period but 5.5168 ns or at the
top level, gate-level runs, the other 11 bench runs in the simulator, the
sweep on the planted bugs, and whether the fixes proposed for B1 and B2 keep
a run within the watchdog.

After the review
~~~~~~~~~~~~~~~~

The findings were taken up in the bench's staging section at 0a97ffb and
26ab93f, with two new bench cases. The covering runs are in
runs/speed_grade_1_45.rst, "The staging check": ``reset_reg`` at 18 periods
from 5.5168 to 5.926 ns in the simulator, the same test at the old commit,
the new cases at all 18 periods, ``make ci-bench-bad``, ``make sim`` and
sign-off's bench, coverage and mutants at both levels.

- B1: for each read, without a reset and after one at both parities, a
  trial reads ``STG_STATUS`` at the last probe edge before the measured end,
  which must read busy alone, and one at the first probe edge from the end
  on, which must read done alone. A probe up to 4 edges after the end is
  served in the cycle in which busy falls and must read done alone there
  too, as must every ``STG_STATUS`` read after a start. The
  point probes now take the highest point that the grid allows (about 230
  to 255). The ``reg_clk`` grid leaves each read's probes 0 to 14 edges from
  its end, and an extra read to shift the end does not fit, since the first
  probe comes 16 or 17 ``reg_clk`` cycles after the start and a read takes
  7. Across the five reads, one probe after a reset came at most 6 edges
  after its end at every period run. Both bugs are now cases
  (staging_end_held_after_reg_reset.patch and
  staging_paused_late_after_reg_reset.patch) and fail at all 18 periods,
  the first on ``STG_STATUS`` alone and the second on the lag at high
  points. ``ci-bench-bad`` runs them beside the two earlier cases.
- B2: a trial chooses its start and probe edges first, sets the point from
  their distance and then writes it. A trial that misses its edges is run
  again, and each bound on the lag comes from the point actually used. The
  clean RTL passes at 5.7049, 5.7254 and 5.7704 ns, where the test of
  c0d5135 fails in its search, with no trial run again at any period.
- B3: the test fails when no clear start is found within 32 ``reg_clk``
  cycles, and a trial whose start or probe request is not taken on its
  planned clear edge is run again. An edge is now clear 5 ps after the PLL
  model's core edge and 5 ps before the bench's next one. The flat 30 ps
  margin found no clear edge for up to 124 cycles from 5.7131 to 5.7150 ns,
  and the first rework failed at 5.7142 ns for that reason. The section's
  comment gives the bench's lead over the PLL model (up to 10.5 ps at
  5.5168 ns). The register port's comment that says 6 ps lies outside the
  section and is unchanged.
- B4: open, outside the section. The bench's core clock copy drops every
  other reference period for periods from 16m ps up to 16m + 1 ps, m = 345
  to 370, which are 26 windows from 5.520 to 5.920 ns in steps of 16 ps. The
  runs here avoid them. For a later unlock of the clock block we propose to
  place the bench's edges at start + n x period / 16 as the PLL model does,
  or to take ``core_half`` from the rounded period so that sixteen halves
  fall at least 1 ps short of it.
- B5: done at 85252a9, before these changes.
- B6: the lag of no read is measured at the highest points and again at the
  first points a probe reaches (about 140 to 160), and the two must agree.
  The specification still does not state the rate or the order.
- B7: a clean run makes 82 or 83 trials and ends at 47 to 51 us. The test
  stops with its own message after 100 trials, which the failing cases reach
  at 56 to 59 us, and after the first search without a reset that fails.
  The bench's 80 us watchdog and ``fail`` printing picoseconds under "ns"
  lie outside the section and stay open.
