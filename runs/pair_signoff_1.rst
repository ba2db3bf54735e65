Pair, first whole sign-off run
==============================

Run: ``signoff run signoff/txffe_pair.toml`` on the routed pair built by the
flow of commit 760a66a (the pair's stages stay the same up to commit 9f35064,
which adds the 10% repair margins), with its GDS from ``make gds LEVEL=pair``.
It took 24 minutes.

The verdict lines::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 12 constant outputs ... scan_out[0], scan_out[10], ...
           fail unread_input: 13 unread inputs ... scan_in[0], scan_in[10], ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 17 pins over; worst rebuffer1304/A 0.3356 ns (at most 0.32)
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 6 exceptions match no path in any mode: set_false_path at constraints/txffe_pair_func.sdc:47
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL txffe_pair (not signed off): 24 passed; failed: structure, electrical, exceptions, record

Main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (SS, func)
     - +11.8 ps
   * - hold slack (FF, func)
     - +12.6 ps
   * - clock latency, skew, slew
     - 285 ps, 33.7 ps, 28.8 ps
   * - port skew
     - 13.8 ps
   * - power (workload)
     - 41.4 mW, of which 26.0 mW the memories
   * - static IR drop
     - 0.73% (5.1 mV), against the pair's 1%
   * - synthesized cells
     - 54,298
   * - router violations
     - 0

Causes and what follows:

- structure and exceptions: the scan chains are not stitched yet, so the scan
  outputs are constant, the scan inputs unread, and the func-mode false path on
  ``scan_out`` matches nothing. Stitching by placement is the next flow step.
- electrical: 17 slews, 16 ps over the 320 ps limit at SS, after the repair had
  aimed at the limit itself on estimated parasitics. The pair's repairs now keep
  10% of the slew and capacitance limits in hand.
- record: runs/signoff.csv does not exist yet; it is written with ``--record``
  once the run passes.

Second run, with the margins
----------------------------

Run: the same command on the pair built at commit 7dff97b, with the 10% repair
margins, in a clean checkout (16 minutes). Verdict ``SIGNOFF OPEN`` with every
failure on the pending list: 23 checks pass, setup +17.8 ps at SS and hold
+7.0 ps at FF.

The margins did not cure the slews::

   fail slew/func/SS: 17 pins over; worst rebuffer1304/A 0.3449 ns (at most 0.32),
        u_regs.timeout_flag[0]$_DFFE_PP_/SE 0.3448 ns (at most 0.32)

The second pin is a scan-enable input. The repairs leave nets under case
analysis alone, and ``scan_en`` is held by case analysis in both modes' SDC, so
the first diagnosis (estimates against routed parasitics) was wrong for these
pins. The scan-enable net gets its own buffer tree with the scan stitching.
