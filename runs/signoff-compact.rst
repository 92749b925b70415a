Compact derivative dpd_compact
==============================

The compact derivative is the metal revision's function and synthesized
netlist laid out on a 2:1 die three rows lower than the base's
(``make compact-layout``, doc/plan.rst section Compact derivative): core
183.6 × 88.56 µm in 41 rows, die 185.76 × 92.88 µm, 17,253 µm², with the
base's constraints, pins in the base's order and the base's grid widths
and pitches. It is signed off by ``signoff/dpd_compact.toml`` against the
derivative's locked limits. Its layouts were first built in a development
folder (attempts a1 to a5 and layouts d1 to d10). Run clean13 repeated
the chosen one from a clean checkout with ``--record``, and run clean14
with ``--release`` (runs/signoff-release.rst).

Area accounting
---------------

Cells that layout adds to the synthesized netlist, from
``make cell-kinds`` on the routed layouts (``scripts/cell_kinds.py``,
whose totals equal sign-off's ``synth_cells`` and ``placed_cells``). The
base's and the grade's are release 1.3's:

.. list-table::
   :header-rows: 1

   * - kind
     - base ``dpd``
     - grade ``dpd_fast``
     - derivative ``dpd_compact``
   * - synthesized
     - 41,260
     - 41,700
     - 41,279
   * - spare cells
     - +480
     - +480
     - +480
   * - clock tree: buffers, memory buffers
     - +682, +12
     - +727, +12
     - +671, +12
   * - clock tree: balancing pads (placed tree, global routes, routed)
     - +259, +166, −
     - +261, +169, −
     - +352, +213, +4
   * - port buffers
     - +581
     - +577
     - +583
   * - repair buffers: slew, capacitance, fanout, long wires
     - +1,496
     - +1,692
     - +1,456
   * - repair buffers: setup
     - +1,377
     - 0
     - +1,214
   * - hold buffers
     - +2,386
     - +1,883
     - +2,773
   * - ties
     - +442
     - +442
     - +441
   * - logic of rebuilt cones, net of the cells they replace
     - +406
     - +29
     - +29
   * - other removed cells
     - −18
     - −11
     - −20
   * - placed
     - 49,529
     - 47,961
     - 49,487

The grade adds about 2,000 cells fewer than the base. The base's setup
repair at placement met the clock by sizing alone (``1s`` in
``build/pnr/logs/4_place.log``: 3 ends left at −4.3 ps, then 0) and then
buffered 1,411 nets and rebuilt 877 cones for the placement's extra aim;
at 800 ps the grade's buffering step made the worst path worse and was
taken back (``2bx``), so the grade closed by 10,225 resizes, 8,376 of them
threshold-voltage swaps. Every one of the base's 1,377 setup buffers has
at least 58.6 ps of setup slack at SS in its routed layout, with a median
of 194 ps. The grade's tree, with its root beside the port, is about
80 ps shorter, and hold repair after it padded 1,077 ends against the
base's 1,367, 380 fewer of them on scan links.

The derivative leaves out the buffering step of setup repair before the
tree. Repair still buffered in its other steps, 673 cells at placement
and 541 at detailed placement, so 1,214 setup buffers stand against the
base's 1,377, and the rebuilt cones fell from 877 to 92 at placement. Its
hold buffers came to 2,773 against 2,386: the tree stage padded about as
many ends as the base's (2,100 against 2,095), but the route stage padded
603 against 198 on the global routes, whose estimate reads the crowded
lanes' wires slower than they are routed (section Attempts).

Attempts
--------

Each attempt was judged at detailed placement and on the global routes
(``make compact-global``, which runs the route stage's global steps alone
and keeps the guides) before any detailed route. The pictures are under
``runs/compact/`` (``make compact-pictures``): the placed layout, and the
congestion map of the global route, which colours each gcell by the
guided wires that cross it over its tracks, with the router's full edges
in white. Slacks are the flow's at SS, with scan, clock gates, OCV and
uncertainty in.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - placed slack
     - global route: edges over, short; tightest spot
     - global route: setup after repair
     - outcome
   * - a1
     - the base's stages and settings on the 41-row outline, without the
       filter band
     - +50.7 ps
     - 4, 0; 137% at (108, 26) µm
     - −83.5 ps, 4 ends
     - a commit net from the register bank to lane 1, 31 µm long, routed
       166 µm round the north edge (``runs/compact/a1_congestion.png``)
       behind two INVx1 that setup repair had put on it at placement
   * - a2
     - setup repair before the tree cut to the cells of failing paths
     - −40.5 ps
     - not routed
     - −
     - the repair changed no cell (−59.0 ps at global placement)
   * - a3
     - setup repair before the tree without its buffering step
     - +52.2 ps
     - 5, 0; 140% at (108, 28) µm
     - −68.2 ps, 29 ends
     - the readback of lane 0's coefficients into the register bank, over
       140 µm, missed; tree target 432 ps at SS
   * - a4
     - a3, with each capture pair beside its table instead of above it
     - +45.2 ps
     - 26, 0; 142% at (108, 26) µm
     - −45.4 ps, 1 end
     - routed: +12.1 ps after the detailed route, 0 markers; taken
   * - a5
     - a4, with wires buffered at 60 µm at placement
     - +34.5 ps
     - 12, 0; 140% at (108, 33) µm
     - −37.7 ps, 5 ends
     - tree target 445 ps at SS, 44 ps later than a4, and −73.5 ps after
       the tree; not taken

Region densities at detailed placement were 68.7 to 71.6% in every
attempt, with the fence at 45.6 to 46.3%. The congestion maps show the
same hot spot in each: the pin edge of lane 3's table and the rows above
it, where the east strip's wires to lanes 0 to 2 pass lane 3's own
logic, and the pass-through's vertical band. Stacked macros (a1, a3) leave
M2 and M4 only in the 9 µm between a column's capture pair and its table
wherever both lie at the same x; side by side (a4, a5) every x of a
column has the height of one macro free on those layers. The global
estimate read the long east-west paths 45 to 57 ps worse than the
extraction of their detailed routes, so the derivative's route stage
stops only below −60 ps.

Back end
--------

Layouts d1 to d8 carried a4 to GDS and sign-off, with these fixes, each
from a report:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - d1
     - a4 to GDS with the base's ECO stage
     - sign-off: setup +25.1 ps, hold +7.5 ps; 8 pins over the slew limit
       at SS (worst 361 ps against 320); VDD drop 1.56% in the top rows
       east of lane 3's residue macro; clock skew 45.1 ps at SS against
       the project's 44 ps (the east strip 30 ps earlier than lane 0)
   * - d2
     - an ECO stage that evens out every branch again on the extraction
     - 822 cells and 1,062 nets changed; the router left 932 markers.
       Stopped
   * - d2'
     - pads on the earliest branches alone, repair with a 10% slew margin,
       two rounds
     - 18 pads, 322 nets; 31 markers, and extraction refused the shorts.
       Stopped
   * - d3, d4
     - the grid's M5 straps run to the core's edges; one ECO round, then
       faster threshold voltages in place for what it leaves
     - 4 pads, 121 cells, 225 nets, 0 markers; setup +27.0 ps, hold +13.0
       ps SS and +9.2 ps FF; one pin 3.3 ps over the slew limit by the
       flow's estimate, which sign-off passed (``--only electrical,slack``)
   * - d5
     - d4 with a second round for the limits alone
     - a rerouted 150 µm net of pair 0's write data detoured, 391 ps slew.
       Not taken
   * - d6
     - one round with a 20% slew margin
     - 206 cells, 367 nets; the router left 59 markers after two calls.
       Not taken
   * - d7
     - d4's stage as committed
     - sign-off passed every check; VDD drop 1.33%; but the grid had run
       the M5 straps to the die's edges and made them supply pins there,
       which ``compact-compare-def`` refused
   * - d8
     - the M5 straps cut back to their last vias in the grid stage
     - the global route missed by 165 ps on pair 3's DAC ports, beyond the
       floor. Stopped
   * - d9
     - the M5 shapes taken off the supply pins in the grid stage
     - the ECO's detailed route left 17 markers. Stopped
   * - d10
     - d7's layout, with the M5 shapes taken off the supply pins in the
       finish stage, which moves no wire
     - the layout of this record, final DEF sha 72da1f85...

Results
-------

Sign-off of the derivative's layout in run clean13 (``signoff run
signoff/dpd_compact.toml``) and the project's own checks on it. Figures
through the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - bar
     - ``dpd_compact``
   * - die area and aspect
     - 16,400 to 17,300 µm², 2:1 within 1%
     - 17,253 µm², 2.000:1
   * - setup at SS, ``func``, 888.8 ps
     - ≥ 0 ps
     - +34.9 ps (estimate)
   * - hold at FF and at SS
     - ≥ +5 ps
     - +6.8 ps at FF, +11.1 ps at SS (estimate)
   * - scan shift, setup at SS
     - ≥ 0 ps at 10 ns
     - +546.1 ps
   * - SLVT share of placed cells
     - ≤ 25%
     - 2.77% (1,373 of 49,487)
   * - routed region density
     - ≤ 80%
     - lanes 73.3, 74.3, 74.4, 74.3%, fence 58.5%, east strip 72.4%
   * - global route
     - no gcell edge short of tracks
     - 0 short; 17 tracks over on 16 edges, tightest spot 140% at lane
       3's table pins
   * - router markers
     - none
     - 0 after the route and after the ECO
   * - spare cells
     - the base's 480, spread as in the base
     - 480 in 40 kits, none in use (``make compact-spares``): 7 kits a
       lane column, 8 in the east strip, 4 by the fence
   * - static drop per rail
     - ≤ 3%, 1.5% the block's
     - VDD 1.33%, VSS 1.03% (estimate)
   * - scan shift simulation, four-state check
     - pass
     - pass
   * - mean ``clk`` insertion delay at SS
     - below 407 ps
     - 345 ps (368 ps at most), skew 39.7 ps
   * - port registers
     - within 44 ps of the mean
     - 17.8 ps
   * - placed cells
     - about 49,000
     - 49,487

The derivative's worst setup path is a lane stage (+34.9 ps, pair 2's
product sum into its total), followed by the engine's enable of pair 1's
residue macro (+47.8 ps) and the register decode (+51.5 ps). The class
that limits the speed grade, a coefficient bit that drives 16 cells
through one buffer, does not lead here, so the derivative's settings
leave it as it is. The worst hold path at FF is pair 2's lane code into
its glitch corrector (+6.8 ps). runs/worst-paths-compact.rst lists the ten
worst of each.

Power and drop
--------------

At the sustained window (every pair at full rate while a round
correlates), sign-off gives 123.0 mW at TT with the SRAMs counted twice,
against the base's 122.5 mW, and ``make power-estimate`` gives 72.1 mW
with the specification's SRAM estimates (estimate), against 71.7 mW. The
block's power per area rises with the smaller die: 4.18 W/mm² with the
estimates, against the base's 3.63 W/mm².

The drop is 1.33% on VDD and 1.03% on VSS (``doc/drop_vdd_compact.png``,
``make drop-maps``). The worst VDD place is the top row east of lane 3's
residue macro (9.3 mV), then the four tables (7.0 to 8.7 mV), as in the
base. Before the grid's M5 straps ran through the core, the same place
dropped 10.9 mV (1.56%, layout d1), over the block's 1.5%.

What failed on the way
----------------------

- Attempts a1 to a3 and a5 missed on the global routes or raised the tree,
  and layouts d1 to d9 are listed above. Every attempt is kept in the
  development folder, and its pictures under ``runs/compact/``.
- The first CI run of the derivative (54 of 56 steps) failed the DEF
  comparison and its bad case, since the grid had made M5 supply pins at
  the north and south edges. The finish stage now takes them off
  (commit 389a425), but the placed DEF that CI builds still has them, and
  the second CI run failed the same two steps. CI no longer compares the
  placed DEF; ``make signoff`` compares the routed one, and its bad case,
  among the derivative's own checks.
- The scan trace of the views stopped at a CKINVDCx16 that repair had put
  on chain 0's way to ``scan_out[0]``; the trace now takes clock
  inverters (commit 43706a5).
- Cutting the grid's M5 straps back in the grid stage (d8) changed the
  routing so that the global route missed by 165 ps on pair 3's DAC ports;
  a layout with the M5 pins taken off in the grid stage instead (d9) left
  17 router markers in its ECO. Neither was taken.

Not checked: the derivative's timing inside a top, and its static drop
with the top's own M8, M9 and bumps.
