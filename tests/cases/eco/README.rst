Pass progress bug cases
=======================

Each patch plants one bug in the ``CAP_STATUS[31:16]`` field (passes left) of
release 1.1. A case applies with ``patch -p1`` to a copy of rtl/ and tb/ that
already carries eco/cap_passes.patch, and touches rtl/ only. Its first line
says what it breaks. The bench of eco/cap_passes.patch must fail each one,
and it passes all 12 runs without them.

``make eco-src`` makes the patched copy in build/cap_passes/src, and a case
goes on top of it:

.. code-block:: sh

   make eco-src
   patch -p1 --fuzz=0 -d build/cap_passes/src < tests/cases/eco/copy_point_late.patch

Sign-off's faults check plants passes_completed.patch so on every whole run
of txffe_pair-cap_passes. swap_counter_pins.py is a case for the ECO's
gates, not for the RTL: it swaps the counter inputs of the 16 OAI22 gates in
the ECO'd pair's DEF, so each pin reads the other pin's counter, and sign-off's
equiv check must fail it (the fault gates_other_pin).

.. list-table::
   :header-rows: 1

   * - case
     - bug
     - failing runs
     - first failure
   * - passes_completed.patch
     - the field gives the passes completed, ``2^m - 1 -`` passes left
     - capture, long_average
     - ``averager run: pin 0 CAP_STATUS 00005501, passes left 0 at point 85,
       expected pass.point 0.84 to 0.94 of 4 passes``
   * - copy_point_late.patch
     - the field comes from a copy of the pass counter taken at each
       accumulator write, so it steps down one point late, at the end of
       point 0
     - long_average, and capture in Verilator
     - ``long_average: pin 0 CAP_STATUS 01cc0001, passes left 460 at point 0,
       expected pass.point 51.255 to 52.15 of 512 passes``
   * - step_point_early.patch
     - the field shows the next pass's count during point 255, one point
       early
     - long_average
     - ``long_average: pin 1 CAP_STATUS 01f5ff01, passes left 501 at point
       255, expected pass.point 9.253 to 10.13 of 512 passes``
   * - other_pin.patch
     - each pin of a pair reads the other pin's counter
     - capture, long_average
     - the same as passes_completed
   * - kept_through_reset.patch
     - the core reset leaves the pass counter as it was
     - capture; registers and the reset check in the project's four-state
       simulator
     - ``CAP_STATUS after a core reset: pin 2 CAP_STATUS 00070000, passes
       left 7 while not busy``
   * - refused_start_loads.patch
     - every start loads the pass counter, also one that is refused
     - capture
     - ``CAP_STATUS, start while running: pin 3 CAP_STATUS 00038805, passes
       left 3 at point 136, expected pass.point 0.135 to 0.143 of 2 passes``

The messages are those of the sign-off bench (Verilator, seed 1). The
project's simulator gives the same failing runs with points one or two
apart, because its random ``cap_valid`` differs. A message gives the pass
and point as ``pass.point``, counted from the accepted start, between the
positions that the PLL model showed when the read was requested and when it
was acknowledged. runs/eco_cap_passes_bench.rst has the runs.

Notes on the cases:

- passes_completed and other_pin fail with the same first message, because
  pin 1 runs a single pass in that run, so both read 0 in pin 0's first pass.
  Their later messages differ.
- copy_point_late and step_point_early are wrong only during one point of
  each pass, about 5 of the 1,280 cycles of a pass in long_average. Only
  reads that land in that point catch them (27 reads at point 0 and 24 at
  point 255 in that run), and the run fails when fewer than 8 of either
  kind are made.
- kept_through_reset leaves the counter without a reset value. In the
  four-state simulator the first read after power-up gives unknown bits
  (registers, and the reset check on ``reg_rdata``). Verilator starts it at
  0, so there only the capture run's reset in mid-average catches it.
- refused_start_loads also changes how many passes the averager runs, so
  the bench of release 1.0 catches it too, by the capture run's sums. The
  other five pass the bench of release 1.0.
