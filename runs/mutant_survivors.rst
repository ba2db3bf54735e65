Mutant survivors at their units
===============================

Sign-off's mutant check no longer tries its proof that a survivor changes no
output. It flattens the whole top for that proof and stops above 40,000,000
bytes, and the top of RTL 7184956 (unchanged at 7e41334), with the 785 flops
added for timing closure, writes 40,082,435. The review's run therefore
counted every survivor against the bar, and control logic scored 65% (13 of
20) against 70%::

   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   note: survivors were not tried for differences that no output uses: the design is too large

The last whole run at dd184a4, with the same draw on the smaller design,
proved survivors 5, 20, 97, 105 and 106 equivalent and set 108 aside.
checks/mutant_survivors.py stands in for that proof, unit by unit.

The check
---------

For each survivor of a mutants.csv the check reads the design with Yosys
(``read_slang`` with the hierarchy kept, so each instance is a module of its
own with its own parameters) and takes the unit that holds the mutated logic.
The unit is flattened and cleaned up with the same light passes as the draw,
so that a cell, a pin and a bit width in the change line name the same cell.
The check then finds every cell in the logic of the line's target that sits
on the line's source line and matches its text, operand and pin, builds a
copy of the unit with that fault, and compares the two copies:

- Both copies share every input. ``scan_en`` is held low.
- A flop behind the kit's clock gate becomes a flop with the gate's enable on
  the unit's clock.
- A macro inside a unit is compared at its pins (none of the nine units has
  one).
- Registers start at zero, and ``rst_n`` is low for the first 4 cycles. After
  that a reset can come at any time and lasts 4 cycles or more. The design's
  core reset lasts at least 65 cycles, so this covers it, and a register that
  a fault keeps from resetting still shows what the unit had loaded before.
- Every output of the unit must be equal in every cycle after the first
  reset.

A bounded run of 24 cycles (sby, ``abc bmc3``) finds short differences and
writes a trace. If it finds none, ABC's ``dprove`` works on the same model
for up to 600 seconds. A gold-against-gold run of each unit must also be
proved, which shows that the harness leaves no freedom of its own.

A line that matches one cell per loop pass (``copy[i] <= 8'h80`` is 16 cells,
one per element, and the line does not say which) is proved for every one,
and the verdict holds only if all of them agree. An unread line, a line that
matches no cell, a crash, a missing tool or an undecided proof is a FAIL. So
is any survivor that is not proved equivalent.

The check proves the unit's outputs, not the design's. Its inputs are free,
so a difference it finds may be one that the rest of the design never
produces. A fault proved harmless at the unit is harmless in the design too,
from the same zero start and with scan off.

Results
-------

The run was ``python3 checks/mutant_survivors.py --csv
build/checks/review_mutants.csv`` at commit 3d2b3cc, with 4 jobs. It took
766 s (36 minutes of processor time), of which the three averager proofs took
about 620 s each before they gave up. The csv is the one of the review's
mutant run. Its folder was removed during this work, so the run read a copy,
whose nine survivor lines are the same, word for word, as in the run at
dd184a4. The check printed::

   draw all: 28 of 30 caught, 0 survivors proved equivalent, 2 left
   draw control: 13 of 20 caught, 2 survivors proved equivalent, 5 left
   differ at their unit's outputs: 5, 20, 106, 108
   mutant_survivors: FAIL, 2 of 9 survivors proved equivalent at their unit's outputs, 766 s

.. list-table::
   :header-rows: 1

   * - survivor
     - unit
     - cells
     - result
     - time (s)
     - in the design
   * - 5 (all)
     - txffe_edge_shaper
     - 16
     - differs, ``bias`` right after the reset
     - 118
     - masked
   * - 20 (all)
     - txffe_lms_port
     - 1
     - differs, ``lms_done`` right after the reset
     - 1
     - masked
   * - 91 (control)
     - txffe_averager
     - 1
     - undecided
     - 654
     - equal by reading, unproved
   * - 96 (control)
     - txffe_averager
     - 1
     - undecided
     - 623
     - differs after 512 passes
   * - 97 (control)
     - txffe_edge_shaper
     - 16
     - proved equivalent
     - 117
     - equal
   * - 100 (control)
     - txffe_averager
     - 1
     - undecided
     - 618
     - differs after 512 passes
   * - 105 (control)
     - txffe_table_builder
     - 16
     - proved equivalent
     - 147
     - equal
   * - 106 (control)
     - txffe_table_builder
     - 1
     - differs, ``tables`` after a second reset
     - 2
     - masked
   * - 108 (control)
     - txffe_edge_shaper
     - 1
     - differs, ``bias`` right after the reset
     - 8
     - masked

Times are the sum over a survivor's cells. The traces lie in
``build/checks/mutant_survivors/unit*/mutant*/bmc/engine_0/trace.vcd``.

Differences at the unit
-----------------------

Four survivors differ at their unit's outputs, and in each case the rest of
the design hides the difference:

- 5 stops one element of a shaper copy from taking 0x80 in reset, and 106
  stops a table copy from being clocked in reset, so both keep what they held
  before. 108 inverts the reset in a copy's gate enable, so that copy is not
  reset either, and after reset it is clocked in every cycle. In the traces
  the stale value reaches ``bias`` or ``tables`` in the first cycles after a
  reset. In the design these feed the lanes only while every cycle is invalid
  and the DAC codes are held at 128. The first valid cycle after a reset loads
  a profile, and the copies take the new values through ``changed_late`` in
  time for that cycle's symbols, which wait four edges to meet their tables.
  A copy clocked in every cycle takes the same values as one clocked by
  ``changed_late``, because ``biased`` only changes in the cycle before
  ``changed_late``.
- 20 lets ``lms_done`` follow ``seed_ready`` and ``write_back_done`` in
  reset. The trace raises
  ``write_back_done`` in the last reset cycle. In the design it comes from
  the pins' profile memories, which are in reset from the same core reset, so
  it is low from the second reset cycle on.

By this reasoning none of the four reaches a pin of the top, so no bench test
can catch them.

Undecided
---------

91, 96 and 100 are in the averager, whose 16-bit sample and pass counters
keep ``dprove`` from an answer in 600 s. Register correspondence leaves the
miter's registers as they are, and PDR reached frames 316 (91) and 225 (96,
100) before its time ran out. The gold-against-gold run of the same
units is proved in 5 s.

96 and 100 differ. Both leave ``pass_low_zero`` low (96 always, 100 from the
first point on), so the pass count never borrows into its upper byte. That
matters only when ``pass[7:0]`` reaches 0 with passes left, which needs
``start_m`` of 9 or more, that is 512 passes of 256 points. We checked this
with a bench kept outside the project, which ran the units of the check's
run (gold and each mutant, written out by Yosys) in Verilator with
``start_n`` 0, settle 0, every sample valid and every grant at once:

.. list-table::
   :header-rows: 1

   * - survivor
     - ``start_m`` 9
     - ``start_m`` 8
   * - 96
     - first difference 654,848 cycles after reset (``finished`` rises in
       the original only)
     - no difference in 3,000,000 cycles
   * - 100
     - the same as 96
     - no difference in 3,000,000 cycles
   * - 91
     - no difference in 3,000,000 cycles
     - no difference in 3,000,000 cycles

After the 512th pass the mutant goes on averaging and never ends, so a bench
run would see the capture that never finishes. The shortest such run is about
655,000 core cycles, 0.49 ms, against the 66 us that the capture run takes now
within its 80 us watchdog, so no test reaches them inside the bench's 40 s.
The earlier review took 100 to be harmless, and it is not.

91 forces ``count_low_zero`` low when a point starts with ``n`` = 0. The flag
only decides whether a taken sample borrows into ``count[15:8]``. With ``n`` =
0 the first sample taken is the point's last, and the next point or start
reloads ``count``, so no output changes. This is a reading of the RTL and the
runs above, not a proof.

Failing cases
-------------

Two cases under tests/cases/mutants must fail:

- ``caught.csv`` lists mutant 92 (``start && accept`` stuck at 0 in the
  averager), caught by the capture run, as a survivor. The check fails in 16
  s: ``shift`` and the other outputs differ from step 5.
- ``unparsed.csv`` lists mutant 16, whose line (``... at pin CLK of ...``)
  the check does not read. It fails at once.

::

   ! python3 checks/mutant_survivors.py --csv tests/cases/mutants/caught.csv --out build/checks/mutant_case_caught
   ! python3 checks/mutant_survivors.py --csv tests/cases/mutants/unparsed.csv --out build/checks/mutant_case_unparsed

What remains
------------

- 97 and 105 are proved and would be redrawn by sign-off. The check draws no
  replacements, so the bar's figure with them replaced is not known.
- 5, 20, 106 and 108 differ at their units and are equal in the design only by
  the reasoning above. A proof needs the design around them (the pin for 5,
  106 and 108, the pair for 20), which the check does not build.
- 96 and 100 are caught since the bench's long_average run, which takes the
  averager through 512 passes (runs/bench_long_average.rst). Control mutants
  then read 15 of 20 (75%) with no survivor proof, so the pending row for the
  control draw has gone. 91 still needs a stronger proof than ``dprove`` in
  600 s.
- The check reads the change lines this run printed, with their cell, pin and
  text. Other forms (a pin of an instance, a case match) are refused as
  unread, and the check needs extending when sign-off prints them.
- The all draw passes its bar (28 of 30, 93%) without the two survivors.
