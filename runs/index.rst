Runs
====

One row a run that decided something. Times and slacks are at SS (0.63 V,
100 C) with the SDC's OCV derates and uncertainty; placed figures use ideal
clocks. "-" is a stage the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - TAPS
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - pair, top
     - 8, 10
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,586 (pair, TAPS 8)
     - sizing.rst
   * - pair place 1
     - pair
     - 8
     - placement
     - -177.7
     - -241.8
     - +40.8
     - 5 edges (trial route)
     - -
     - 11,747
     - pair_place_1.rst
   * - top place 1
     - top
     - 8
     - global route
     - -1276
     - -349.5
     - +34
     - 150,605
     - -
     - 109,778 die
     - top_place_1.rst
