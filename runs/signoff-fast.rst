Speed grade dpd_fast
====================

The speed grade is the metal revision's function with ``clk`` at 800 ps
(1.25 GHz), laid out anew on the base's outline, pins, pin order, macros
and supply grid (``make fast-layout``, doc/plan.rst section Speed grade).
It is signed off by ``signoff/dpd_fast.toml`` against the grade's locked
limits. Run f1 was the first build of the grade in a development folder,
from the files of commit af3c56a: the whole flow to GDS, sign-off, and
every own check of the grade. Run clean11 repeated it from a clean
checkout with ``--record``, and run clean12 with ``--release`` on
release 1.3, commit adbf422; both gave the same layout byte for byte
(runs/signoff-release.rst). The layout of f1 met every bar, so no second
attempt was made.

Path classes at 800 ps
----------------------

The base's own layout timed with the grade's constraints
(``make grade-report``) against the grade's layout, at SS with 5% OCV and
27 ps of uncertainty. The base's columns are the project's own timing
sessions, with ideal clocks at placement and the flow's extraction when
routed. The grade's figures are sign-off's where marked, and otherwise the
same session on the grade's routed layout.

.. list-table::
   :header-rows: 1

   * - path class
     - base placed, failing and worst
     - base routed, failing and worst
     - grade routed, worst
   * - lane stage
     - 67, −39.7 ps
     - 196, −66.1 ps
     - +2.6 ps (sign-off: +10.3 ps, the block's worst)
   * - engine
     - 8, −28.9 ps
     - 59, −56.7 ps
     - +23.9 ps
   * - table logic (lane sum to table address)
     - 9, −25.4 ps
     - 63, −59.8 ps
     - +46.5 ps
   * - table macro (address in, read data out)
     - 1, −8.1 ps
     - 18, −44.6 ps
     - +69.6 ps
   * - registers, clk side
     - 0, +28.3 ps
     - 9, −27.0 ps
     - +26.9 ps
   * - capture macro
     - 0, +142.5 ps
     - 0, +12.1 ps
     - +49.1 ps
   * - ports at the unchanged budgets
     - 0, +67.8 ps
     - 1, −23.9 ps
     - +57.3 ps
   * - pass-through
     - 0, +89.6 ps
     - 0, +50.5 ps
     - +112.2 ps
   * - APB crossing, 800 ps bound
     - 0, +557.8 ps
     - 0, +561.7 ps
     - +563.8 ps
   * - failing endpoints of 18,296
     - 85
     - 346
     - 0

The grade's repair sized the lane sums, the table address and the
engine's products at their own period, and the macro paths ended with the
most room of the data classes. The port paths kept 57 ps with the budgets
in ps, since the root now stands beside the ``clk`` pin and pair 3's DAC
registers no longer clock early.

Stages of run f1, at SS with the flow's estimates (the stage reports of
``build/fast/pnr/reports``)::

    4_place     worst slack max 48.1      (ideal clocks)
    6_detail    worst slack max 31.4      (ideal clocks, scan stitched, ports buffered)
    7_cts       slow setup: worst 6.9 ps, fast hold: worst 2.6 ps
    8_route     slow setup: worst 2.8 ps, fast hold: worst 0.3 ps
    9_eco       slow setup: worst 2.8 ps, slow hold: worst 20.0 ps, fast hold: worst 9.6 ps

Placed timing was +31.4 ps before the tree, against the bar of 5% of the
period (−40 ps). Global routing ended with 21 tracks over on 21 gcell
edges and no edge short of tracks, as the base (23), and detailed routing
left no marker.

Threshold voltages
------------------

Repair takes LVT, RVT and SLVT cells (``ASAP7_USE_VT``) and synthesis LVT
and RVT, as in the base. SLVT went only to cells that repair swapped on
failing paths. The share is the project's check (``make vt-share``) on
the routed layout, without fill and taps.

.. list-table::
   :header-rows: 1

   * - cells
     - base
     - grade
   * - RVT
     - 44,614
     - 39,310
   * - LVT
     - 4,023
     - 7,365
   * - SLVT
     - 892 (1.8%)
     - 1,286 (2.68%)
   * - leakage of the standard cells at TT, sign-off
     - 0.020 mW (SLVT 0.009)
     - 0.031 mW (SLVT 0.017)
   * - leakage of the block at TT, sign-off
     - 1.567 mW
     - 1.577 mW

The Vt mix adds 0.011 mW of leakage at TT, 0.7% of the block's leakage
and 0.008% of its power, since the SRAM views' own leakage (1.547 mW) is
most of it. Leakage at SS was not measured.

Clock tree
----------

The grade's tree stage (``flow/cts_fast.tcl``) is the base's with the root
move of trial ct1 (runs/clock-trees.rst, section Fix). In run f1 the
builder put the ``clk`` root ``clkbuf_0_clk`` at (2.16, 53.19) µm, 2.0 µm
from the pin, so the move was not needed and nothing moved. The clock
report (``make clock-report``, extracted, one corner a session) gives:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion, mean (min to max)
     - skew
     - port registers from the mean, worst
   * - SS
     - 313.4 ps (295.2 to 332.0)
     - 36.8 ps
     - 18.7 ps (``g_pair[0].u_glitch.dac_valid``)
   * - TT
     - 228.6 ps (215.9 to 236.7)
     - 20.9 ps
     - 7.6 ps
   * - FF
     - 180.3 ps (170.8 to 192.0)
     - 21.3 ps
     - 6.3 ps

The mean at SS is 313.4 ps, against the bar of the base's 407 ps and the
348 ps of ct1 on the base. The report holds the port registers to 5% of
the grade's period (40 ps), tighter than the base's 44 ps. Sign-off's mean
arrival at SS is 319.4 ps, and its ``pclk`` arrival 116.3 ps.

Power and drop
--------------

Power at the sustained window (every pair at full rate while a round
correlates), at TT from the bench at 800 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - base at 888.8 ps
     - grade at 800 ps
   * - sign-off power (SRAM views' power and the specification's
       estimates both counted)
     - 122.5 mW
     - 132.0 mW
   * - with the specification's SRAM estimates in place of the views'
       (``make power-estimate``)
     - 71.7 mW
     - 75.7 mW
   * - clock network
     - 6.4 mW
     - 7.4 mW
   * - static drop, VDD
     - 1.24%
     - 1.39%
   * - static drop, VSS
     - 0.97%
     - 1.04%

All power figures are estimates, since the SRAMs have typical views only.
The grid is the base's and met the block's share of 1.5%, so it was not
changed. The worst VDD drop, 9.73 mV, lies in the top rows east of pair
3's residue macro (130.3, 96.9 µm), the spot that the base's record
(runs/signoff-power.rst) names as fed from one end, and the tables follow
at 9.3 mV. ``doc/drop_vdd_fast.png`` is the VDD map (``make drop-maps``).

Views
-----

The LEF and the pin order equal the base's byte for byte, since the
outline, pins and obstructions are the base's. The scan-chain file
differs: chains are stitched by placement, so each chain holds other flops
in another order, with the same 9 chains, 8 of 1,079 to 1,082 flops on
``clk`` and 104 on ``pclk``. Liberty is modelled with the grade's
constraints (doc/handoff.rst).

What failed on the way
----------------------

The first sign-off of run f1 failed ``rebuilt``, since the views were not
yet committed, and ``record``, since runs/signoff.csv had no row for the
grade. Every other check passed, and the two were settled by committing
the views and by run clean11. It also noted that the design file named the
base's constraints as the flow's, which ``eco/revision_design.py --sdc``
now replaces with the grade's.

Not checked: other placement seeds, hold with the grade at a top, and the
root move acting on the grade (it acted on the base in trial ct1).
