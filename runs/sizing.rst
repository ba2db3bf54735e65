Sizing: the first synthesis and TAPS
====================================

We synthesized both levels at full size at SS (0.63 V, 100 C) with the
project's constraints, LVT flops and RVT and SLVT logic allowed, first at the
planned TAPS = 8 and then at the top of the range.

.. list-table::
   :header-rows: 1

   * - TAPS
     - pair cells
     - pair registers
     - top cells (pairs as black boxes)
     - all levels
   * - 8
     - 44,423
     - 10,050
     - 20,319
     - 198,000
   * - 10
     - 49,205
     - 11,398
     - about 24,000 (two more LMS taps at about 1,860 cells each)
     - about 221,000

The planned total is 270,000 (60,000 a pair and 30,000 at the top). Every TAPS
in the range falls short of it, and 10 comes nearest, so the design is built at
TAPS = 10. Each level stays far below the 110,000 cells that sign-off fits on
this machine.

The planned sizes were estimates. With TAPS set, the plan's figures are
corrected to about 49,000 cells a pair and 24,000 at the top. Nothing was added
to reach the estimate and no function was cut.

Not checked here: the top's count at TAPS = 10 is an estimate from the count at
8 and the size of one LMS tap; the top synthesis of the placed run gives the
measured figure (see the run table).
