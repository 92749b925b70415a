Runs
====

Each row is one run of the flow from a clean build folder. WNS and TNS are
setup figures in ``func`` at SS with scan flops, clock gates, 5% OCV and
the uncertainty in, and ideal clocks until the clock tree is built. Hold
is at FF. Area is the placed standard-cell area without taps. The record
of each deciding run is in the file named in the last column.

runs/signoff.csv holds the main figures of run clean2. The sign-off
command writes it in ``make signoff SIGNOFF_FLAGS=--record`` and checks
every later whole run against it within 2%.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - M
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed cells
     - record
   * - sizing-m2
     - 0bc2bd8, control RTL in progress
     - 2
     - detailed placement
     - +40.7
     - 0
     - not run
     - not run
     - not run
     - 31,475
     - sizing.rst
   * - sizing-m3
     - 0bc2bd8, control RTL in progress
     - 3
     - detailed placement
     - +45.1
     - 0
     - not run
     - not run
     - not run
     - 38,540
     - sizing.rst
   * - sizing-m4
     - 0bc2bd8, control RTL in progress
     - 4
     - detailed placement
     - +45.0
     - 0
     - not run
     - not run
     - not run
     - 45,581
     - sizing.rst
   * - regions-m4
     - e1777d9
     - 4
     - detailed placement
     - +38.4
     - 0
     - not run
     - not run
     - not run
     - 43,690
     - regions.rst
   * - route-m4
     - 5c859d9
     - 4
     - routed, filled, GDS
     - +32.5
     - 0
     - +2.7 (FF)
     - 0
     - 16 router markers, macro to macro; sign-off drc pass
     - 47,051
     - signoff-m4.rst
   * - clean1
     - a1e1205
     - 4
     - make signoff from a clean checkout
     - +37.2
     - 0
     - +1.9 (FF)
     - 0
     - 4 router markers, macro to macro; 80 scan-enable slew misses
     - not kept
     - signoff-clean.rst
   * - clean2
     - 45b21c4
     - 4
     - make signoff from a clean checkout, SIGNOFF PASS
     - +48.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 48,725
     - signoff-clean.rst
   * - clean3
     - be39940
     - 4
     - make signoff from a clean checkout, record checked, SIGNOFF PASS
     - +48.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 48,725
     - signoff-clean.rst
