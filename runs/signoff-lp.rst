Low-power revision dpd_lp
=========================

The low-power revision is the final revision's function, cycle for cycle
at every port, laid out on the base's outline, pins, macros and supply
grid (``make lp-layout``, doc/plan.rst section Low-power revision). Its
one RTL change, ``eco/dpd_lp.patch``, gates each capture RAM's clock with
the RAM's enable and each glitch table's write clock with its write
enable. It is signed off by ``signoff/dpd_lp.toml`` against the locked
limits with the power goal of 121.2 mW. Attempts were judged in a
development folder (tree trials t1 to t5 on the final revision's netlist,
attempts L1 to L4 on the revision's own). Run clean15 repeated the chosen
one from a clean checkout with ``--record`` (runs/signoff-release.rst).

Breakdown and budget
--------------------

doc/plan.rst section Low-power revision gives the breakdown of the final
revision's release layout and the budget. In short: 33.0 mW of the
123.8 mW lie outside the SRAM macros, and the macros' timing views draw
50.7 mW, of which 36.4 mW is clock pin power of memories that are idle
most of the window. Outside the macros, flops draw 14.2 mW, most of it
their clock pins behind gates that are open every cycle at full rate, the
clock tree 6.6 mW, logic 9.4 mW and the buffers that repair adds 2.1 mW.
Leakage outside the macros is 0.027 mW.

Function
--------

The RTL change is proven, not only simulated. ``make prove-lp`` builds a
harness (``tests/formal/lp_rams.sv``) that holds each wrapper of the
final revision beside the revision's, both with the locked macro model
and the locked clock gate model, and proves by k-induction with ``clk``
as a free signal that the read data stay equal in every step, for any
input sequence, from equal memory contents. The capture RAM's proof takes
65 s and the table's 112 s, both at depth 3. ``make prove-lp-bad`` gates
each wrapper on the wrong enable and gets a counterexample at step 1 (a
read missed by the capture RAM, a write missed by the table).
``make lp-same-rtl`` holds the revision's tree to the final revision's
outside the four files that the patch names, so the rest of the block is
the same text. The locked testbench passes unchanged, and coverage and
mutants meet the base's bars in sign-off.

The synthesized netlist holds the 12 new clock gates (92 against 80) and
the same 8,950 registers. Synthesis maps the logic anew, so the other
cells differ in kind and count across the block: 43,620 cells against the
final revision's 43,658.

Tree trials
-----------

Before the revision's netlist existed, the tree stage was tried on the
final revision's netlist, whose sign-off activity fits it pin for pin.
Each trial ran from detailed placement to the tree, and was judged there
(``scripts/stage_power.tcl``: standard-cell power at TT with the final
revision's activity at the sustained window and placement parasitics;
slacks are the tree stage's at SS and FF, before the route stage's
repair). The pictures are ``runs/lp/t1_tree.png`` to ``t5_tree.png``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - standard cells
     - setup SS, hold FF
     - tree target at SS, balancing steps
   * - final revision
     - as released
     - 33.18 mW
     - +12.8 ps, −2.0 ps
     - 388.8 ps, 412
   * - t1
     - setup repair before the tree without buffering, root beside its port
     - 33.36 mW
     - +17.5 ps, +6.2 ps
     - 403.3 ps, 612
   * - t2
     - t1 with four-fold buffers at the sink clusters
     - 32.23 mW
     - −31.1 ps (1 end), +4.3 ps
     - 343.4 ps, 402
   * - t3
     - t2 with clusters of 32 sinks and four-fold buffers in the tree
     - 32.31 mW
     - +14.7 ps, +6.7 ps
     - 349.7 ps, 322
   * - t4
     - t2 with six- and eight-fold buffers above the clusters, hold margin
       6 ps before routing
     - 31.99 mW
     - +11.9 ps, −0.4 ps (2 ends)
     - 337.8 ps, 387
   * - t5
     - t4's tree on the final revision's own placement, setup buffering kept
     - 32.35 mW
     - +6.3 ps, −5.1 ps (4 ends)
     - 356.1 ps, 454

Two further checks found nothing to take. Repair's power recovery
(``repair_timing -recover_power``) on t2's tree changed no cell's size,
and the standard cells stayed at 32.23 mW. On the final revision's tree,
its 642 LVT buffers swapped to RVT changed the clock group by less than
0.001 mW, while its 627 eight-fold buffers swapped to four-fold ones took
it from 6.59 to 5.68 mW.

Attempts
--------

Each attempt ran on the revision's netlist from its detailed placement.
It was judged after the tree and on the global routes (``make lp-global``,
the route stage's global steps alone), then carried to the routed layout,
by power with the activity of L1's sign-off run, which fits this netlist
pin for pin (``make lp-stage-power``), and by the clock report at SS.
Pictures: ``runs/lp/L*_tree.png`` (placement after the tree) and
``runs/lp/L*_congestion.png`` (the global route's guided wires over each
gcell's tracks, with full edges in white).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - after the tree
     - global route
     - routed
   * - L1
     - t4's settings on the revision's netlist: no setup buffering before
       the tree, four-fold cluster buffers, six- and eight-fold ones above,
       hold margin 6 ps before routing; gated memories joined by their
       gates
     - 32.73 mW; −15.2 ps, −1.0 ps (1 end)
     - setup +20.2 ps, hold +1.6 ps FF; 26 edges over by one track, none
       short
     - 33.02 mW; setup +40.7 ps, hold +9.9 ps FF; the ECO mended 360
       ends; skew 45.0 ps at SS, over the 44 ps bound. Sign-off: power
       90.25 mW, standard cells 32.57 mW, setup +51.1 ps, hold +7.4 ps,
       every check but the record passed
   * - L2
     - L1 with hold margin 10 ps before routing and a branch tolerance of
       5 ps
     - 32.78 mW; +25.7 ps, +1.9 ps
     - setup +12.7 ps, hold −2.4 ps FF (1 end); 21 edges over, none short
     - 33.19 mW; 3,116 hold buffers against L1's 2,663; skew 43.9 ps.
       Not taken
   * - L3
     - L1 with hold margin 3 ps before routing
     - 32.66 mW; −55.9 ps (1 end), +0.3 ps
     - setup +30.6 ps, hold −6.2 ps FF (2 ends); 27 edges over, none short
     - 32.96 mW; 2,570 hold buffers, but the ECO mended 586 ends and
       rerouted 1,145 nets; skew 49.1 ps. Not taken
   * - L4
     - L1 with an ECO stage that pads the earliest branches on the
       extraction, each pad cell's delay measured there (13.5, 17.1 and
       23.4 ps)
     - as L1
     - as L1
     - 33.15 mW; 66 pads bring every register within 36 ps of the latest;
       skew 38.7 ps at SS; taken

With the base's hold margin of 10 ps before routing (L2, which also
widened the branch tolerance) the layout took 453 more hold buffers than
L1 with 6 ps, since the ECO's own 10 ps margin pads only the ends that
the routed layout still needs. At
3 ps the ECO stage had to pad so much after routing that it rerouted
1,145 nets for 93 fewer buffers, and the skew grew. The placement is the
same in every attempt, so the congestion maps differ only by the tree's
buffers and show the same hot spots as the final revision's: lane 3's
table edge and the pass-through's band.

Result
------

Run clean15 rebuilt L4 from a clean checkout byte for byte (final DEF
sha afe53f1e...) and signed it off: SIGNOFF PASS, 30 checks. The
figures below are its own, beside the final revision's of release 1.4
(run clean14), at TT and the sustained window unless noted. Figures
through the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dpd_final``
     - ``dpd_lp``
     - bar
   * - sign-off power (SRAMs counted twice)
     - 123.80 mW
     - 90.39 mW
     - at most 121.2 mW, met
   * - with the specification's SRAM estimates
     - 73.08 mW
     - 72.72 mW
     - at most 70.5 mW, missed by 2.2 mW
   * - standard cells
     - 33.08 mW
     - 32.72 mW
     - −
   * - standard cells at SS and FF (``make power-corners``)
     - 26.47 and 43.15 mW
     - 26.32 and 42.67 mW
     - −
   * - over the whole workload run, sign-off and with the estimates
       (``make power-whole``, layout L4)
     - 98.35 and 48.27 mW
     - 62.07 and 48.11 mW
     - given as an estimate
   * - setup at SS, hold at FF and SS
     - +25.3 ps, +8.6 ps, +13.7 ps
     - +51.1 ps, +7.5 ps, +10.0 ps
     - ≥ 0, ≥ +5 ps
   * - mean ``clk`` insertion at SS, TT and FF (sign-off)
     - 357, 257 and 200 ps
     - 331, 242 and 192 ps
     - below 357 ps at SS
   * - clock skew and port registers at SS (clock report)
     - 26 ps, 13 ps
     - 38.7 ps, 14.5 ps
     - ≤ 44 ps
   * - ``clk`` root buffer from its port
     - 35.3 µm
     - 3.1 µm
     - ≤ 10 µm
   * - static drop, worst rail
     - 1.23%
     - 0.93%
     - ≤ 1.5%
   * - SLVT share of placed cells
     - 2.6%
     - 3.0%
     - ≤ 25%
   * - routed density, lanes, fence, east strip
     - 62.8 to 63.6%, 54.9%, 61.6%
     - 62.9 to 63.6%, 53.0%, 61.5%
     - ≤ 65%
   * - placed cells, spares
     - 51,989, 480 unused
     - 52,076, 480 unused
     - the base's 480

The saving of each cause against the budget, from the two runs' power
tables by kind:

.. list-table::
   :header-rows: 1

   * - cause
     - budget
     - saved
     - what happened
   * - memory clocks
     - about 33 mW of view power
     - 33.05 mW of view power, and 0.21 mW of memory clock buffers, less
       0.03 mW for the 12 gates
     - the capture RAMs' clocks run 12.8% of the window and the tables'
       write clocks almost never
   * - setup buffering before the tree
     - 0.5 mW
     - 0.09 mW
     - setup buffers −0.47 mW, but the flops that now drive the longer
       nets directly switch 0.38 mW more
   * - eight-fold cluster buffers
     - 0.9 mW
     - 0.53 mW
     - 808 four-fold leaves against 619 eight-fold ones
   * - trunk buffers and balancing pads
     - 0.3 mW
     - −0.28 mW (more power)
     - the trunk is as before (+0.05 mW), and 571 pads against 437
       (+0.24 mW), 66 of them put in by the ECO to bring the skew within
       bounds
   * - hold padding
     - 0.1 mW
     - −0.20 mW (more power)
     - 2,717 hold buffers against 2,338; about two in three drive a scan
       input or another hold buffer on a scan link, and their data toggle
       in the functional mode too
   * - cells sized down
     - up to 0.3 mW
     - 0
     - the repair's power recovery changed no cell
   * - threshold voltage
     - 0
     - 0
     - −

The locked goal is met by the memory clocks. The estimate's bar of
70.5 mW is missed: the standard cells came to 32.72 mW against the
30.4 mW that it needs. Of the layout causes of the budget, the tree's
leaves gave what was planned in part, and the pads and hold buffers that
a tree of weaker buffers needs took back about half of it. What remains
is the flops' clock pins (11.8 mW of internal power behind gates that a
full-rate workload keeps open) and the data path's logic, which only a
change of the datapath could reach. The miss stands in signoff/pending.

Worst paths
-----------

runs/worst-paths-lp.rst lists the worst paths of run clean15 by class
(``make worst-paths``). Setup is led by the whitening filter's output
stage in the engine, from one partial sum to the filtered residue's bits,
at +51.1 ps at SS. The lanes, which led the final revision's list at
+25.3 ps, are not among the ten worst. Hold at FF is led by
scan links at +7.5 ps (a correlation bit into the scan input of a
register bank flop), then a capture RAM's write data at +8.3 ps and a port
register at +8.8 ps. The shift mode's setup is set by the APB crossing at
+661.4 ps.

What failed on the way
----------------------

- The stage power script first took the activity of the final revision's
  sign-off for every pin of the revision's netlist, whose flat instance
  names mean other cells; it now takes only registers, gates, macros and
  ports from another netlist (``STAGE_ACTIVITY_PINS=registers``), and the
  revision's attempts were judged with the activity of its own L1 run.
- Setup repair without buffering also in the tree, route and ECO stages
  gave a layout byte for byte L1's: those stages added no setup buffers.
- L1's clock skew at SS, 45.0 ps, failed the project's clock report; the
  ECO stage of L4 mends it on the extraction.
