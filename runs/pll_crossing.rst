Nets across the PLL
===================

No signal wire crosses the PLL, so a top-level net with pins west and east of
it, above its south edge, routes down round that edge and back up, while the
placer and the repairs estimate it straight across. Release 1.2 gave these
nets as counted by hand on the databases. checks/pll_crossing.py now counts
them on a DEF of the top and fails above a ceiling. ``make signoff`` runs it
on the final layout with a ceiling of 100.

Definition
----------

The check takes a pin's side as flow/top/pll_sides.tcl does:

- An instance pin is placed by the centre of the bounding box of its LEF
  shapes, moved to the instance's place and orientation, in DEF units.
- A port counts only when its whole shape lies west or east of the PLL's
  x-extent.
- Both must lie above the PLL's south edge. A pin inside the PLL's x-extent
  counts for neither side.

A net counts when it has at least one pin on each side. Supply nets are left
out (the SPECIALNETS section, and any net in NETS with use POWER or GROUND).
Clock nets are counted and listed apart from the others. A net is a clock
when its DEF use is CLOCK or it connects to a LEF pin of use CLOCK, so the
core clock net before the tree, which the placed DEF still writes as a
signal, is a clock too.

The list (net, use, pins west, pins east, driver) names each net's group by
what it reaches forward through logic: the registers, clock gates, macro pins
and ports at the end, with bus indices and the cells' type suffixes taken
out. Net names give no group here, since the repairs named most of these nets
themselves (``net10334``, driven by ``rebuffer10469``).

The check ends 0 at or below ``--max``, 1 above it, and 2 when it cannot count:
a missing file, a missing or miscounted section, a DEF that ends early, a
statement or pin field it does not read, no PLL instance, a master without a
LEF or a pin without a shape, an unplaced instance on a net, or no nets.

Release 1.2
-----------

We ran the check at 4a02eaf on the clean make signoff at 2deb936, on its
placed DEF (the place stage's output, after the move below the PLL, the
repairs and detailed placement) and its final DEF, with the pair's LEF from
the same run. Each run took under 6 seconds. The final run printed (with
the DEF's path shortened):

.. code-block:: text

   u_pll (txffe_pll) x 254.448 to 306.448 um, south edge at y 151.730 um
   read 37668 nets, 117248 components and 1629 ports; left out 4 special nets and 0 supply nets in NETS
   97 nets across the PLL: 97 signal, 0 clock (clock nets are counted, and listed below)
   PASS PLL crossing final.def: 97 nets across u_pll, at most 100

.. list-table::
   :header-rows: 1

   * - group (what the nets reach)
     - placed
     - final
   * - LMS seed registers (``u_lms.seed_q[*]/D``)
     - 67
     - 76
   * - register-bus write data (``rb_wdata``) of pairs 2 and 3
     - 12
     - 10
   * - ``rb_wdata`` of all four pairs
     - 0
     - 1
   * - bus read-back registers with the pairs' ``lms_taps`` (one final net
       also reaches ``scan_out``)
     - 3
     - 4
   * - ``lms_taps`` of the pairs alone
     - 2
     - 0
   * - ``scan_out`` alone
     - 1
     - 0
   * - LMS tap accumulators
     - 2
     - 0
   * - ``lms_valid`` registers
     - 0
     - 1
   * - ``stg_refused`` and ``stg_start``
     - 2
     - 2
   * - ``pat_valid``, ``test_mode``, ``stg_point``, one each
     - 3
     - 3
   * - core clock net before the tree (``_05021_``, 58 pins west, 2 east)
     - 1
     - 0
   * - total
     - 93
     - 97

In the final layout 94 of the 97 nets have one pin on each side. The other
three are a ``pat_valid`` input buffer's net, an ``lms_valid`` net and a
read-back net with two or three pins west and one east. No clock net crosses
the PLL in the final layout.

Both counts equal the ones recorded for release 1.2 (93 and 97, 76 of them the
seed selection and eleven ``rb_wdata`` branches). Those came from scripts run
on the place and final databases, which took instance pins alone, no ports,
and only nets that the database calls signals. We listed the nets of that
rule on both databases and they are the same nets by name as the check's. The
two differences of rule change nothing on these layouts. No port adds a net,
and the only clock net across the PLL is the core clock net before the tree,
which the placed database still calls a signal, so both counts hold it. A
variant of that script that placed standard-cell pins at their cells' centres
also gave 93 and 97.

The clock net at placement is the net that flow/top/pll_sides.tcl takes for a
net across the PLL (review finding P1). The check lists it as a clock. It is
not in the final count.

Ceiling
-------

A commit builds the same layout every time, so the ceiling of 100 leaves
three nets for small changes of the flow. A layout with four more nets than
release 1.2 fails ``make signoff`` and needs either fewer nets or a new
ceiling with a record of why.

Cases
-----

The cases in tests/cases/pll_crossing/ run in ``make ci-cases`` with their
exit codes asserted. We ran those four commands alone.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``three_across.def``, ceiling 2
     - exit 1, three nets across (a cell pair, a west port to an east cell,
       and a clock from a west port to a flop on each side)
   * - ``three_across.def``, ceiling 3
     - exit 0, the net between two cells below the PLL and the net on the
       east side alone are not counted
   * - ``no_pll.def``
     - exit 2, no instance ``u_pll``
   * - ``truncated.def``
     - exit 2, the file ends inside NETS

We also saw exit 2 on the final DEF without the pair's LEF (no LEF for
``txffe_pair``), on the synthesized DEF (no SPECIALNETS section), on the
placed DEF cut at 2 MB (no COMPONENTS section) and with its NETS count raised
by one.

Not run
-------

We did not run ``make ci`` or ``make signoff``, and the check has not seen a
layout of the 1.45 GHz grade. It reads rectangles only from LEF pins, and a
pin whose shapes are all polygons stops it with exit 2 (none in the kit's,
the pair's or the PLL's LEF). A port with a VIA shape stops it too. The
group trace stops after 20 cells and names such a net ``(too deep)``. No net
of these layouts went that deep.
