Top RTL changes for setup at SS
===============================

The routed top of commit 7028b46 misses setup at SS on the PLL's phase code
and in the LMS engine. We changed the RTL of the top in two places to give
those paths room, and looked at a third, the seed and read data from the
pairs, which needs no change on the present reports. The pair is not touched.
Each part below names the report that asked for it, what moved in latency and
what was run. The trial layouts at the end use the project's flow unchanged,
so they show the new logic and not yet the placement and clock work that the
changes need.

Phase code to the PLL
---------------------

Asked by the flow's timing report of the routed top of commit 7028b46 (flow
SDC, extracted parasitics; 29 of the 64 PLL pins failing) and by flat timing
of the same layout, build/flat/func_setup_ss.rpt::

   u_pll/phase_code[17] (txffe_pll)      688.70  785.73  -97.03 (VIOLATED)
   -92.63  core_clk  u_pll/phase_code[17] <- u_lock_phase.pll_phase_code[17]$_DFF_P_/QN

The early-clocked registers beside the PLL carried the whole wire from the
pairs. ``u_lock_phase`` now has a stage register bank, ``phase_stage`` (64
bits), on the normal tree between the pairs' ``phase_code`` and
``pll_phase_code``, which keeps its name and still drives the pins. The lock
register is unchanged. Commit 2cd1efa.

A pair's phase-code step at edge W now reaches the PLL's pins at edge W + 2
instead of W + 1, and the PLL takes it at W + 3. The averager in the pair is
unchanged, so its rule still holds as written: the first eligible sample is the
one registered at W + ``settle`` + 1. What moves is the time the analog side
gets after the code reaches the PLL's pins, ``settle`` - 1 cycles instead of
``settle``. With ``settle`` at 2 or less the first samples are now registered
no later than the edge at which the PLL takes the new code, so they belong to
the previous point (before the change this held for ``settle`` at 1 or less).
Giving the cycle back needs the averager to count from ``settle`` + 2, which is
a change to the signed-off pair, so we did not make it. doc/interface.rst now
states the latency (2 core cycles to the pins) and the analog side's window.
The bench's capture model answers 3 cycles after the pins change and the bench
runs the averager with ``settle`` 4 and 5, so it still passes.

LMS step size and product stages
--------------------------------

Asked by the same two reports::

   -67.88  u_lms.gen_tap[8].u_tap.step_high[30]$_DFF_P_/D <- u_top_regs.lms_mu[7]$_DFFE_PP_/QN
   -49.59  u_lms.gen_tap[0].u_tap.product_low[20]$_DFF_P_/D <- u_lms.gen_tap[0].u_tap.regressor_q[3]$_DFF_P_/QN

The flow's report lists 87 step endpoints fed from ``lms_mu`` and 50 product
endpoints. Three commits change ``txffe_lms_tap``:

- ffcd4f6: each tap keeps its own ``step_size`` (8 bits), loaded with the
  seed. ``lms_mu`` only changes on an accepted start and a start is refused
  while the engine is busy, so every point of a sweep still uses the mu written
  with its start. The product ``e * r`` is cut on ``r[3:0]``, ``r[7:4]`` and
  ``r[10:8]`` at E2 and summed over E3 and E4, which takes the recurrence's
  spare cycle.
- 07157b9: the trial layout of ffcd4f6 showed that the step stage misses on its
  own logic once the wire from ``lms_mu`` is gone (-69.2 ps from
  ``step_size[2]`` to ``step_low[31]`` of tap 7, 44 endpoints). The report of
  7028b46 gives each step endpoint only with its worst path, which started at
  ``lms_mu``, so this part could not be seen there. E5 now reduces the eight
  rows of ``p * mu`` to a sum and a carry word with four levels of 3:2
  compressors, and E6 keeps the one 36-bit add it had before.
- 7184956: ``step_sum`` holds bits 35 to 5 only, like ``step_carry``, since
  synthesis removed the five low bits as registers without a load.
- 15344bb renames a section label only.

The arithmetic is that of the specification. A stand-alone test of the tap,
not committed, compared ``step_shifted`` with ``floor(e r mu / 2^16)`` for
119,970 points at six values of mu, corners of ``e`` and ``r`` included, with
no difference. The LMS latency goes from 13 to 14 cycles, the specification's
limit, and doc/interface.rst lists the new stages. The Python model's
``LMS_LATENCY`` is 14.

Seed and read data from the pairs
---------------------------------

No report of the layout of 7028b46 shows a miss on ``lms_seed`` or on the
register read data. Flat timing, queried on the same netlists, parasitics and
SDC as build/flat/func_setup_ss.rpt for the paths through each pair's pins,
gives the worst of each:

.. list-table::
   :header-rows: 1

   * - pair
     - ``lms_seed`` to ``u_lms.seed_q`` (ps)
     - ``rb_rdata`` to ``u_bus_master.bus_rdata`` (ps)
   * - 0
     - +73.8
     - +42.1
   * - 1
     - +92.9
     - +56.7
   * - 2
     - +157.6
     - +140.0
   * - 3
     - +64.8
     - +76.5

The sign-off report, build/signoff/txffe/timing/func/SS/setup.rpt, agrees:
``bus_rdata[5]`` from ``u_pair0/rb_rdata[5]`` meets by 36.8 ps and ``seed_q``
by 71.0 ps. We left both paths as they are, with no new latency. The second
trial layout below misses by 9.3 ps at one read-data bit of pair 0, so this
should be looked at again on the next real layout.

What changed in latency
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - pair ``phase_code`` step to the PLL's pins (cycles)
     - 1
     - 2
   * - analog answer window after the PLL's pins (cycles)
     - ``settle``
     - ``settle`` - 1
   * - LMS latency, bench ``lms_latency_cycles``
     - 13
     - 14
   * - pattern latency, bench ``pattern_latency_cycles``
     - 8
     - 8
   * - top synthesis, cells and flops
     - 23,433 and 3,245
     - 23,500 and 4,030

The synthesis figures are those of the top before the changes (commit
eb6ab09) and of commit 7184956, both against the same pair views. The 785 new
flops are ``phase_stage`` (64), the copies of mu (80), the E2 partial products
(620), 20 more bits in the step words and one more valid bit. The cell count
barely moves because the step stage lost its two carry-propagate adders.

Trial layouts
-------------

Both trials ran ``make finish LEVEL=top THREADS=4`` in this work tree, with
the flow as it stands at eb6ab09. Its early-tap script matches every register
of ``u_lock_phase``, so ``phase_stage`` took the early clock too, and
``pll_phase_code`` was not placed beside the PLL (its clock arrives at 551 ps
and five buffers follow it). The phase-code figures of the trials therefore
say nothing about the change. The trials' LMS figures come from timing queries
on each finished database with the flow's SDC and extracted parasitics, worst
path into each register group. The figures of 7028b46 are from its flow
report, which lists failing endpoints only.

.. list-table::
   :header-rows: 1

   * - stage (ps)
     - 7028b46, report
     - ffcd4f6 trial
     - 07157b9 trial
   * - E2 partial products
     - -49.6 (50 endpoints)
     - -0.8 (2 endpoints)
     - -0.9 (1 endpoint)
   * - E3, E4 product sums
     - met (one stage)
     - +64.1, +44.7
     - +38.7, +52.8
   * - step rows, from ``lms_mu`` or ``step_size``
     - -67.9 (87 endpoints)
     - -69.2 (44 endpoints)
     - +23.1
   * - step rows, from the product
     - not listed
     - -48.0
     - +65.0
   * - step add, E6
     - -16.7 (1 endpoint)
     - +46.4
     - +54.3
   * - accumulate
     - met
     - +58.8
     - -3.4 (1 endpoint)
   * - whole top, WNS and TNS
     - -97.0, -4.1 ns
     - -116.7, -27.9 ns
     - -96.3, -2.0 ns

In the 07157b9 trial the worst path is the staged-capture memory's address
(``u_staged_mem.u_ram/addr_in[7]``, -96.3 ps), then ``pat_valid`` into pair 3
and the phase code, and the worst hold is +24.9 ps. Its RTL differs from
7184956 only by the five unloaded ``step_sum`` bits, which synthesis removed in
both, so the netlists are the same size (23,500 cells, 4,030 flops).

What was run
------------

- ``python3 -m pytest -q tests``: 58 passed.
- ``make sim``: every run passes but ``lms``, whose only failures are the
  bench's check that the LMS latency is exactly 13 (``LMS latency 14,
  expected 13``, six sweeps); every tap, write-back and code check of that run
  passes. The bench needs its expected LMS latency set to 14 from the
  specification.
- ``make reset_check``: RESET CHECK PASS.
- ``signoff run signoff/txffe.toml --only lock,design,bench --out
  build/so_bench`` on commit 7184956: lock and design pass, bench passes 15 of
  16 items and fails ``run/test=lms`` on the same latency check.
  ``lms_latency_cycles`` is 14 and ``pattern_latency_cycles`` 8.
- ``make abstract LEVEL=pair`` once, ``make synth LEVEL=top`` on each commit,
  and the two trial layouts above.

Not run: equivalence, gate-level simulation, coverage and mutants, flat timing
of the new netlist, the shift mode, and any sign-off of timing, so the slack
figures above are the flow's and the queries', not sign-off's.
