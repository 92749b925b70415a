Runs
====

Each row is one run of the flow, from a clean build folder unless the row
names another. WNS and TNS are
setup figures in ``func`` at SS with scan flops, clock gates, 5% OCV and
the uncertainty in, and ideal clocks until the clock tree is built. Hold
is at FF. Area is the placed standard-cell area without taps. The record
of each deciding run is in the file named in the last column.

runs/signoff.csv holds the main figures of the seven levels from run
clean18, but those of ``dpd_metal1``, which come from run clean18b. The sign-off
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
   * - o1
     - before 6038fb0, 4 threads
     - 4
     - sign-off on the 2:1 outline, drop goal failed (1.59%)
     - +40.2
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,829
     - signoff-outline.rst
   * - g2
     - before 6038fb0
     - 4
     - sign-off with M7 straps of 0.544 µm, drop goal failed (1.51%)
     - +27.9
     - 0
     - +5.7 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - not kept
     - signoff-outline.rst
   * - g3
     - before 6038fb0
     - 4
     - sign-off, straps from 0.3 µm, every check but the record passed;
       lane 3 at 66.4% routed
     - +45.5
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,273
     - signoff-outline.rst
   * - g4
     - before 6038fb0
     - 4
     - layout to GDS, regions 65.4 to 66.0% routed
     - +13.6 (router)
     - 0
     - +10.0 (FF, router)
     - 0
     - not run
     - not kept
     - signoff-outline.rst
   * - g5
     - 6038fb0
     - 4
     - layout to GDS, regions 62.3 to 63.6% routed
     - +22.5 (router)
     - 0
     - +9.8 (FF, router)
     - 0
     - not run
     - 49,529
     - signoff-outline.rst
   * - clean4
     - 3a56ab1
     - 4
     - make signoff from a clean checkout, SIGNOFF PASS, record written;
       clock report failed at 415 ps
     - +34.7
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529
     - signoff-outline.rst
   * - g6
     - before c248e78
     - 4
     - root buffer beside the clock pin; stopped at global routing
       (−55 ps at ``dac_code[46]``)
     - −57.2 (router)
     - −57.2
     - +5.3 (FF, router)
     - 0
     - not run
     - not kept
     - signoff-outline.rst
   * - final-o
     - 0bdbe27, final revision
     - 4
     - sign-off of ``dpd_final``, every check but the record passed
     - +63.0
     - 0
     - +8.1 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 51,252
     - signoff-final.rst
   * - clean5
     - c248e78
     - 4
     - make signoff from a clean checkout, both revisions SIGNOFF PASS,
       record written
     - +34.7, final +63.0
     - 0
     - +7.9, final +8.1 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, final 51,252
     - signoff-release.rst
   * - clean6
     - 9a07b10, release 1.0
     - 4
     - make signoff --release from a clean checkout, both revisions
       SIGNOFF PASS, record checked
     - +34.7, final +63.0
     - 0
     - +7.9, final +8.1 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, final 51,252
     - signoff-release.rst
   * - p2, f2
     - 9f9b58d
     - 4
     - sign-off power and ir only, on clean6's layouts with the workload
       run's new window: 122.5 and 124.0 mW, VDD drop 1.24% and 1.29%
     - as clean6
     - 0
     - as clean6
     - 0
     - as clean6
     - 49,529, final 51,252
     - signoff-power.rst
   * - ct1
     - trial on a copy of clean6's base
     - 4
     - root buffer of ``clk`` moved beside its port, tree to finish:
       insertion 348 ps mean at SS, against 402; not taken
     - +19.8 (flow's own, after the ECO)
     - 0
     - +9.7
     - 0
     - not run
     - 49,529
     - clock-trees.rst
   * - clean7
     - 697b7e1
     - 4
     - make signoff --record from a clean checkout, both revisions
       SIGNOFF PASS, record written
     - +34.7, final +63.0
     - 0
     - +7.9, final +8.1 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, final 51,252
     - signoff-release.rst
   * - clean8
     - a6d1f9a, release 1.1
     - 4
     - make signoff --release from a clean checkout, both revisions
       SIGNOFF PASS, record checked
     - +34.7, final +63.0
     - 0
     - +7.9, final +8.1 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, final 51,252
     - signoff-release.rst
   * - m1-trial
     - 3d36e40, on clean8's base
     - 4
     - metal revision's ECO on the routed base, sign-off of layout and
       logic: equiv and rtl failed on the CAUSE registers until the RTL
       wrote the clear ahead of the abort
     - +34.7 (the base's)
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, 6 spares rewired
     - signoff-metal1.rst
   * - f3-trial
     - bbfbbe7, dev build
     - 4
     - final revision laid out again with the metal patch under its own,
       sign-off of layout and logic all passed
     - +25.3
     - 0
     - +8.6 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - see clean9
     - signoff-metal1.rst
   * - clean9
     - bbfbbe7
     - 4
     - make signoff --record from a clean checkout, three levels SIGNOFF
       PASS, record written
     - +34.7, metal1 +34.7, final +25.3
     - 0
     - +7.9, metal1 +7.9, final +8.6 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989
     - signoff-release.rst
   * - clean10
     - 0634709, release 1.2
     - 4
     - make signoff --release from a clean checkout, three levels SIGNOFF
       PASS, record checked
     - +34.7, metal1 +34.7, final +25.3
     - 0
     - +7.9, metal1 +7.9, final +8.6 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989
     - signoff-release.rst
   * - f1
     - af3c56a, dev build
     - 4
     - speed grade at 800 ps: synthesis, layout on the base's floorplan
       to GDS, sign-off (all but ``rebuilt`` and ``record`` passed, views
       then committed) and every own check of the grade
     - +10.3 (fast)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 47,961
     - signoff-fast.rst
   * - clean11
     - fa00a1e
     - 4
     - make signoff --record from a clean checkout, four levels side by
       side, SIGNOFF PASS, record written, released layouts unchanged
     - +34.7, metal1 +34.7, final +25.3, fast +10.3
     - 0
     - +7.9, metal1 +7.9, final +8.6, fast +8.2 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989, fast 47,961
     - signoff-release.rst
   * - clean12
     - adbf422, release 1.3
     - 4
     - make signoff --release from a clean checkout, four levels SIGNOFF
       PASS, record checked, layouts byte for byte clean11's
     - +34.7, metal1 +34.7, final +25.3, fast +10.3
     - 0
     - +7.9, metal1 +7.9, final +8.6, fast +8.2 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989, fast 47,961
     - signoff-release.rst
   * - a1
     - dev build
     - 4
     - compact derivative to global route: the base's settings on the
       41-row outline
     - +50.7 placed, −83.5 global
     - −212.2 global
     - not run
     - 4 edges over, 0 short
     - not run
     - 46,906 at detailed placement
     - signoff-compact.rst
   * - a2
     - dev build
     - 4
     - compact derivative to the tree: setup repair before the tree cut
       to failing paths changed no cell
     - −40.5 placed
     - −298.3 placed
     - not run
     - not run
     - not run
     - not run
     - signoff-compact.rst
   * - a3
     - dev build
     - 4
     - compact derivative to global route: no setup buffering before
       the tree
     - +52.2 placed, −68.2 global
     - −1,266.3 global
     - not run
     - 5 edges over, 0 short
     - not run
     - not run
     - signoff-compact.rst
   * - a4
     - dev build
     - 4
     - compact derivative, capture pairs beside the tables: global route,
       then a copy routed to GDS (a4r)
     - +45.2 placed, −45.4 global, +12.3 routed
     - 0 routed
     - +10.1 (FF, flow)
     - 26 edges over, 0 short
     - 0 router markers
     - not counted
     - signoff-compact.rst
   * - a5
     - dev build
     - 4
     - compact derivative, a4 with wires buffered at 60 µm: global route
     - +34.5 placed, −37.7 global
     - −82.9 global
     - not run
     - 12 edges over, 0 short
     - not run
     - not run
     - signoff-compact.rst
   * - d1
     - dev build of a4 with the base's ECO stage
     - 4
     - compact derivative to GDS and sign-off: slew, drop (1.56%) and
       the project's skew bound missed
     - +25.1 (sign-off)
     - 0
     - +7.5 (FF)
     - 26 edges over, 0 short
     - 0 router markers, sign-off drc pass
     - 49,243
     - signoff-compact.rst
   * - d7
     - 1d91b90 with the scan trace fix, dev build
     - 4
     - compact derivative to GDS and sign-off: every check passed but
       the record; M5 supply pins at the die's edges
     - +34.9 (sign-off)
     - 0
     - +6.8 (FF)
     - 16 edges over, 0 short
     - 0 router markers, sign-off drc pass
     - 49,487
     - signoff-compact.rst
   * - d10
     - 389a425, dev build
     - 4
     - d7's layout with the M5 shapes taken off the supply pins at the
       finish; views committed
     - +34.9
     - 0
     - +6.8 (FF)
     - 16 edges over, 0 short
     - 0 router markers
     - 49,487
     - signoff-compact.rst
   * - clean13
     - 21ff1c0
     - 4
     - make signoff --record from a clean checkout, five levels side by
       side: SIGNOFF PASS for four, the metal revision's sign-off killed
       for want of memory; record written, released layouts unchanged
     - +34.7, final +25.3, fast +10.3, compact +34.9
     - 0
     - +7.9, final +8.6, fast +8.2, compact +6.8 (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 49,529, final 51,989, fast 47,961, compact 49,487
     - signoff-release.rst
   * - clean13b
     - 21ff1c0, clean13's folder
     - 4
     - the metal revision's level alone: build, sign-off with --record
       and own checks: SIGNOFF PASS, layout byte for byte release 1.3's
     - +34.7
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, sign-off drc pass
     - 49,529, 6 spares rewired
     - signoff-release.rst
   * - clean14
     - cf6a412, release 1.4
     - 4
     - make signoff --release from a clean checkout, five levels SIGNOFF
       PASS, record checked, layouts byte for byte clean13's
     - +34.7, metal1 +34.7, final +25.3, fast +10.3, compact +34.9
     - 0
     - +7.9, metal1 +7.9, final +8.6, fast +8.2, compact +6.8 (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989, fast 47,961, compact 49,487
     - signoff-release.rst
   * - t1 to t5
     - 9a3b54d, dev build
     - 4
     - tree trials on the final revision's netlist, from detailed
       placement to the tree (runs/signoff-lp.rst, section Tree trials)
     - −31.1 to +17.5 (tree stage)
     - −
     - −5.1 to +6.7 (FF)
     - not run
     - not run
     - −
     - signoff-lp.rst
   * - L1
     - 037cc70, dev build
     - 4
     - the low-power revision to GDS and sign-off: SIGNOFF FAIL on the
       record alone; clock skew 45.0 ps at SS over the project's bound
     - +51.1 (sign-off)
     - 0
     - +7.4 (FF)
     - 26 edges over, 0 short
     - 0 router markers, sign-off drc pass
     - 51,950
     - signoff-lp.rst
   * - L2
     - 037cc70, dev build
     - 4
     - L1 with hold margin 10 ps and branch tolerance 5 ps, to GDS
     - +36.4
     - 0
     - +9.9 (FF)
     - 21 edges over, 0 short
     - 0 router markers
     - 52,449
     - signoff-lp.rst
   * - L3
     - 037cc70, dev build
     - 4
     - L1 with hold margin 3 ps, to GDS
     - +38.1
     - 0
     - +9.0 (FF)
     - 27 edges over, 0 short
     - 0 router markers
     - 51,861
     - signoff-lp.rst
   * - L4
     - 037cc70, dev build
     - 4
     - L1 with the ECO stage that pads the earliest branches; views
       committed
     - +40.7
     - 0
     - +8.9 (FF)
     - 26 edges over, 0 short
     - 0 router markers
     - 52,076
     - signoff-lp.rst
   * - p1
     - 2d59c0d, dev build
     - 4
     - parity derivative, floorplan from the base's pins, chains reordered
       by leaf, the low-power revision's back end, to GDS; sign-off: four
       slew and capacitance misses at the shared write gates
     - +32.2
     - 0
     - +7.5 (FF)
     - 74 edges over, 0 short
     - 0 router markers
     - 51,734
     - signoff-parity.rst
   * - p2
     - e65865a, dev build
     - 4
     - a write gate for each parity file, the check's offset every cycle,
       to GDS
     - +8.1 (ECO stage)
     - 0
     - +10.0 (FF, ECO stage)
     - 80 edges over, 0 short
     - 0 router markers
     - 51,826
     - signoff-parity.rst
   * - p3
     - f4ca917, dev build
     - 4
     - memory clock gates of drive 3, to GDS; sign-off: ``scan_in[2]``
       without its port buffer, drop 2.47% with the estimates
     - +31.9
     - 0
     - +8.1 (FF)
     - 89 edges over, 0 short
     - 0 router markers
     - 51,156
     - signoff-parity.rst
   * - p4
     - b1ba32c without its grid, dev build
     - 4
     - the reordered chains keep their scan input buffers, to GDS
     - +17.3 (ECO stage)
     - 0
     - +9.8 (FF, ECO stage)
     - 85 edges over, 0 short
     - 0 router markers
     - 51,171
     - signoff-parity.rst
   * - p5, d5
     - b1ba32c and ddfaece, dev build
     - 4
     - a grid of its own over each parity file, to GDS, views committed;
       sign-off d5: 27 checks passed, power, drop and drop goal open
       (tool), record not written; stand-in power 118.8 mW, drop 1.43%
     - +32.7
     - 0
     - +8.0 (FF)
     - 97 edges over, 0 short
     - 0 router markers
     - 50,996
     - signoff-parity.rst
   * - clean15
     - 184364e
     - 4
     - make signoff --record from a clean checkout, six levels, at most
       four sign-offs at a time: SIGNOFF PASS for all six; record written,
       released layouts unchanged, the low-power revision's layout byte
       for byte L4's
     - +34.7, metal1 +34.7, final +25.3, fast +10.3, compact +34.9, lp
       +51.1
     - 0
     - +7.9, metal1 +7.9, final +8.6, fast +8.2, compact +6.8, lp +7.5
       (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989, fast 47,961, compact 49,487,
       lp 52,076
     - signoff-release.rst
   * - clean16
     - b76b8aa, release 1.5
     - 4
     - make signoff --release from a clean checkout, six levels SIGNOFF
       PASS, record checked, layouts byte for byte clean15's
     - +34.7, metal1 +34.7, final +25.3, fast +10.3, compact +34.9, lp
       +51.1
     - 0
     - +7.9, metal1 +7.9, final +8.6, fast +8.2, compact +6.8, lp +7.5
       (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989, fast 47,961, compact 49,487,
       lp 52,076
     - signoff-release.rst
   * - clean17
     - 544f464
     - 4
     - make signoff --record from a clean checkout, seven levels, at most
       four sign-offs at a time: SIGNOFF PASS for the six released levels,
       SIGNOFF OPEN for dpd_parity (power, drop and drop goal pending,
       tool); record written, released layouts byte for byte, the
       derivative's byte for byte p5's; the derivative's equivalence check
       run again after e5c75bc and passed
     - +34.7, metal1 +34.7, final +25.3, fast +10.3, compact +34.9, lp
       +51.1, parity +32.7
     - 0
     - +7.9, metal1 +7.9, final +8.6, fast +8.2, compact +6.8, lp +7.5,
       parity +8.0 (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 49,529, metal1 49,529, final 51,989, fast 47,961, compact 49,487,
       lp 52,076, parity 50,996
     - signoff-release.rst
   * - r1
     - 9d93d9a and acf608e, development folder
     - 4
     - all seven levels to GDS after two stops (metal ECO's kit, parity
       chain reorder); discarded, since the new netlist moved the columns,
       macros and 64 pin places
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - signoff-abort.rst
   * - r2
     - 0555437 and c132097, development folder
     - 4
     - all seven levels to GDS on the frozen region areas; their views and
       digests committed at 786c02b
     - as clean18
     - 0
     - as clean18
     - 0 short
     - 0 router markers
     - as clean18
     - signoff-abort.rst
   * - clean18
     - 786c02b
     - 4
     - make signoff --record from a clean checkout, seven levels, at most
       four sign-offs at a time: SIGNOFF PASS for dpd, final, fast,
       compact and lp, OPEN for parity (tool rows), FAIL for metal1
       (frozen, goals); three clock reports failed; record written, every
       layout byte for byte r2's
     - +38.4, metal1 +38.4, final +37.3, fast +21.0, compact +30.6, lp
       +19.9, parity +25.3
     - 0
     - +7.6, metal1 +7.6, final +7.5, fast +8.3, compact +7.4, lp +7.3,
       parity +7.5 (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 50,205, metal1 50,205, final 52,827, fast 47,985, compact 49,891,
       lp 51,723, parity 51,136
     - signoff-abort.rst
   * - r3
     - a9e9ba8, development folder
     - 4
     - the metal revision's ECO alone on clean18's base, after six trials
     - +38.4
     - 0
     - +7.6 (FF)
     - not run
     - 0 router markers
     - 50,205, 7 spares in use
     - signoff-abort.rst
   * - clean18b
     - a9e9ba8
     - 4
     - the metal revision's level alone with --record, in a copy of
       clean18's folder: SIGNOFF OPEN (frozen, V5 and M6 pending)
     - +38.4
     - 0
     - +7.6 (FF)
     - not run
     - 0 router markers, sign-off drc pass
     - 50,205, 7 spares in use
     - signoff-abort.rst
   * - t1 to t11
     - steps of 9523c72 and 816c9f0 on their way, development folder
     - 4
     - the tree, route, ECO and finish stages of the final, low-power and
       parity levels on copies of run clean18's and run r4's databases,
       judged by the clock report and the ECO's hold
     - +1.7 to +35.8 after the ECO
     - 0
     - +6.0 to +13.9 (FF, the flow's extraction)
     - not kept
     - not run
     - not kept
     - signoff-trees.rst
   * - r4
     - 9523c72, a copy of clean18's folder
     - 4
     - ``dpd_final``, ``dpd_lp`` and ``dpd_parity`` to GDS from the tree
       stage; their views and digests committed at 76fbb51
     - as clean18c
     - 0
     - as clean18c
     - 0 short
     - 0 router markers
     - as clean18c
     - signoff-trees.rst
   * - clean18c
     - 76fbb51, the same folder
     - 4
     - the three levels built again from their sources and signed off
       with --record, one level each: SIGNOFF PASS for ``dpd_final`` and
       ``dpd_lp``, every own check passing; ``dpd_parity`` OPEN on its
       tool rows with hold at FF under the block's margin, its own checks
       stopped
     - final +46.2, lp +24.6, parity +35.5
     - 0
     - final +7.5, lp +7.4, parity +4.5 (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 52,806, lp 51,673, parity 50,756
     - signoff-trees.rst
   * - r5
     - 816c9f0, the same folder
     - 4
     - ``dpd_parity`` to GDS again, with its ECO's hold floor; the
       low-power revision laid out again with the same ECO script, byte
       for byte run r4's; views and digests committed at c526837
     - +25.8
     - 0
     - +8.0 (FF, the flow's extraction)
     - 0 short
     - 0 router markers
     - 50,765
     - signoff-trees.rst
   * - clean18d
     - c526837, the same folder
     - 4
     - ``dpd_parity`` built again from its sources and signed off with
       --record: SIGNOFF OPEN on its three tool rows, every own check passing
     - +35.5
     - 0
     - +6.6 (FF)
     - 0 short
     - 0 router markers, sign-off drc pass
     - 50,765
     - signoff-trees.rst
