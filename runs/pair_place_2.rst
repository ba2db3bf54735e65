Pair, placement at TAPS = 10 after the timing fixes
===================================================

Run: ``make place LEVEL=pair`` at TAPS = 10, first with the RTL as it stood
and then with the fixes below, on the fixed TAPS = 8 outline; then once more
with the outline computed from the synthesized area.

.. list-table::
   :header-rows: 1

   * - figure
     - before the fixes
     - after the fixes
     - after, outline from the area
   * - WNS (ps)
     - -136.8
     - +2.1
     - +10.7
   * - TNS (ns)
     - -378.7
     - 0
     - 0
   * - failing endpoints
     - 9,519
     - 0
     - 0
   * - worst hold at SS (ps)
     - +43.3
     - +8.5
     - +32.6
   * - placed cells
     - 55,416
     - 57,806
     - 57,688
   * - SLVT share
     - 14.0%
     - 7.1%
     - 8.1%
   * - utilization
     - -
     - 69%
     - 61%

The path groups before and after, in ps:

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - ``rst_n`` to the lane registers
     - -136.8
     - +60.3
   * - lane lookup to lane sum
     - -101.5
     - +74.0
   * - averager sample count
     - -93.3
     - +112.0
   * - tap set to the first table stage
     - -91.0
     - +14.1
   * - capture memory read to staging value
     - -52.1
     - +53.0
   * - ``stg_req`` into the averager
     - -34.4
     - gone

Fixes: the reset registered into 28 copies inside the pair; the lane sums kept
in carry-save form with the edge offset and the rounding constant, and one
final add in the DAC stage; split carry-select adders in the table build; the
averager's counters counting down with their end flags a cycle early;
``stg_req`` on the memory enable alone; ``phase_code`` from its own register.
Synthesis builds a plain ``+`` as a ripple chain here, so each fix shortens or
removes a carry chain.

The floorplan check then failed on the old outline (synthesized cells filled
63.3% of the core against the planned 56%), so the floorplan script now
computes the outline from the synthesized area: 114.9 x 190.1 um.

Left: ``lms_prof`` into the tap set has the least slack (+2.1 ps in the second
column), a path the specification leaves unregistered.
