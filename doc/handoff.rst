Maladin-DPD hand-off
====================

Seven levels of the block are delivered, six of them on one outline. The base
revision ``dpd`` ships first. The metal revision ``dpd_metal1`` is the
base with a fix to ``STATUS.CAUSE`` made in metal with the spare cells,
and the ``ID`` revision 0x11. The final revision ``dpd_final`` takes the
same fix and adds the residue whitening filter. Each replaces the one
before it in the same slot of the PHY's top, on the same pins, macros and
power grid. The speed grade ``dpd_fast`` has the metal revision's
function with ``clk`` at 800 ps (1.25 GHz), laid out anew for the same
slot, and the compact derivative ``dpd_compact`` has that function on a
smaller outline for a smaller slot. The low-power revision ``dpd_lp`` has
the final revision's function with its memories' clocks gated and a
clock tree of its own, for the final revision's slot. The parity
derivative ``dpd_parity`` has the low-power revision's function with
parity on every memory word, 16 macros of its own and the base's pins,
for the base's slot. All seven are hardened flat. The first three are signed off against
signoff/dpd.limits.toml, the grade against the same limits with ``clk``
at 800 ps (signoff/dpd_fast.limits.toml), the derivative against them
with the compact slot's outline (signoff/dpd_compact.limits.toml), and
the low-power revision against them with a power goal
(signoff/dpd_lp.limits.toml), and the parity derivative against them
with the estimates of its new macros (signoff/dpd_parity.limits.toml).

Deliverables
------------

``make views`` builds the views of the base in ``build/views/dpd``,
``make metal1-views`` those of the metal revision in
``build/views/dpd_metal1``, and ``make final-views`` those of the final
revision in ``build/views/dpd_final``, and ``make fast-views`` those of
the speed grade in ``build/views/dpd_fast``, ``make compact-views``
those of the compact derivative in ``build/views/dpd_compact``, and
``make lp-views`` those of the low-power revision in
``build/views/dpd_lp``, and ``make parity-views`` those of the parity
derivative in ``build/views/dpd_parity``. ``make signoff`` builds each set after the
sign-off of its level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - kept in the repository
   * - GDS
     - ``dpd_top.gds``
     - the layout flow, merged with KLayout
     - no
   * - netlist
     - ``dpd_top.v``
     - the layout flow's finish stage
     - no
   * - parasitics at SS, TT and FF
     - ``dpd_top_SS.spef`` and so on
     - OpenROAD's extraction, one session a corner
     - no
   * - constraints
     - ``dpd_func.sdc``, ``dpd_shift.sdc``; for the grade
       ``dpd_fast_func.sdc``, ``dpd_fast_shift.sdc``; for the parity
       derivative ``dpd_parity_func.sdc``, ``dpd_parity_shift.sdc``
     - copies of ``constraints/``
     - as ``constraints/``
   * - abstract
     - ``dpd_top.lef``
     - ``flow/views.tcl``
     - ``views/REVISION/``
   * - timing models at SS, TT and FF
     - ``dpd_top_SS.lib`` and so on
     - ``flow/views.tcl``, one session with only that corner loaded, from
       the func SDC without ``set_driving_cell``
     - ``views/REVISION/``
   * - pin order
     - ``dpd_top_pins.csv`` (port, edge, order, position, layer)
     - ``scripts/pin_order.py`` from the final DEF
     - ``views/REVISION/``
   * - scan chains
     - ``dpd_top_scan.txt``
     - ``scripts/scan_chains.py`` from the scan trace of the netlist
     - ``views/REVISION/``
   * - sign-off report
     - ``report.json``
     - ``signoff run``
     - figures in ``runs/signoff.csv``

Sign-off compares each committed view with the one just built. The
project's Liberty check (``check-liberty``) times a sample of ports on
every interface at SS and FF, in the flat netlist with its SPEF and in a
wrapper around the model, and fails beyond 5 ps.

The six levels of release 1.5 were built and signed off by run clean15
from a clean checkout of commit 184364e, which wrote the record, and run
clean16 repeated it with ``--release`` on commit b76b8aa, release 1.5
(runs/signoff-release.rst). The first five levels' layouts and views are
those of release 1.4, byte for byte. The low-power revision and its views
are new.

Every level was laid out again with the abort mend (commit 9d93d9a) and
built, signed off and checked by run clean18, from a clean checkout of
commit 786c02b with ``--record``; the views are those of that run, but
for the metal revision's, which run clean18b made again with its ECO of
commit a9e9ba8 (runs/signoff-abort.rst), and for the final, low-power and
parity levels', whose clock trees run r4 built again within the bounds of
their clock reports and run clean18c signed off (runs/signoff-trees.rst). The floorplan keeps release 1.5's columns, macros and pins, so the LEF and
pin order file of every level are byte for byte those of release 1.5,
and the parity derivative's equal them too. The Liberty views and the
scan-chain files are new. When the top takes the new layouts it reads the
new netlists, GDS, parasitics and Liberty, and runs its flat timing, DRC
and LVS again; its floorplan, pins and power grid stay as they are.
Release 1.6 is not made yet. The figures in the sections below name the
run that made them; a figure of a run before clean18 is of release 1.5's
layouts and was not measured again on the new ones, and the README's
Targets table holds each level's sign-off figures of runs clean18,
clean18b and clean18c.

Metal revision in place of the base
-----------------------------------

The metal revision's layout is the base's routed database with seven spare
gates of kit ``spare_east_420`` in the east strip rewired and 14 nets routed
again (runs/signoff-metal1.rst, and runs/signoff-abort.rst for the present
ECO). Cells, fill, the clock tree and pins are the base's. The masks M1 to
M5 and V1 to V4 change, and so do V5 and M6 for one net, COMMIT's new
branch, which has two vias on V5 and a 5.2 µm wire on M6 where M2 and M4
are full; every layer from V6 up is the base's. That is open against the
revision's own bound of V4 (signoff/pending). Its LEF, pin order and
scan-chain file equal the base's byte for byte, since no pin, cell or chain
moved. Its timing models are made from its own extraction, with the
base's clock tree.

When the top takes the metal revision in place of the base, it reads the
new netlist, GDS and parasitics, and runs its flat timing, DRC and LVS
again. Its clock tree, floorplan and power grid stay as they are.
Software sees ``ID`` revision 0x11, and ``STATUS.CAUSE`` reads 0 after a
round completes (Maladin-DPD interface, section Metal revision). The
integration notes' spare-cell list loses seven gates of kit
``spare_east_420``: both INV, both NAND2, one NOR2, the OAI21 and the AO22,
with the inputs that the change does not use still on the kit's tie.

Speed grade in place of the base
--------------------------------

The speed grade's layout is new: the metal revision's netlist synthesized
and placed at 800 ps on the base's floorplan, with its own clock tree,
routing and fill (runs/signoff-fast.rst). Its outline, pins, pin order,
macros and M5 to M7 supply straps are the base's, checked by
``fast-compare-def`` and sign-off's ``frozen`` check, so the top places it
in the base's slot with the same M8 crossings. Its LEF and pin order equal
the base's byte for byte. Its scan-chain file differs, since the chains
are stitched by the new placement: the same nine chains and ports, other
flops in another order. Scan shift through the new file passes
(``make scan-shift``).

When the top takes the grade in place of the base, it changes:

- ``clk`` to 800 ps at the block's pin, with the same 27 ps of setup and
  8 ps of hold uncertainty, and crossings between ``clk`` and ``pclk``
  bounded by 800 ps.
- Its clock tree to the grade's models. At a 20 ps edge the grade's
  ``clk`` registers lie 296 to 337 ps after the pin at SS, 220 to 244 ps
  at TT and 170 to 197 ps at FF, against the base's 336 to 380, 248 to
  275 and 194 to 224 ps, so the grade is clocked 40 to 43 ps earlier at
  SS, 28 to 31 ps at TT and 24 to 27 ps at FF. Its ``pclk`` registers lie
  110 to 122, 86 to 94 and 71 to 78 ps after the pin, 3 to 5 ps earlier
  than the base's. Sign-off's mean ``clk`` insertion, with a ``BUFx2`` on
  the pin, is 321, 235 and 187 ps at SS, TT and FF (run clean18).
- Its interface timing to the grade's models. The port budgets are the
  base's in ps, so the top's paths outside the block keep their delays,
  and the block's side of each port path takes the shorter period. The
  models are written from the grade's constraints, one corner a session,
  and ``fast-check-liberty`` found them within 0.6 ps of the flat block
  on 192 arcs at SS and FF.
- Its power budget. At the sustained workload at 1.25 GHz sign-off gives
  132.0 mW, with the SRAMs counted twice, and the power with the
  specification's SRAM estimates is 75.7 mW (estimate). The block's
  static drop is 1.39% on VDD and 1.04% on VSS, within its 1.5%.

Software sees the metal revision's behaviour and ``ID`` revision 0x11.

Compact derivative in a smaller slot
------------------------------------

The compact derivative ``dpd_compact`` has the metal revision's function
and synthesized netlist, laid out anew on a smaller outline
(runs/signoff-compact.rst). Its views are built by ``make compact-views``
and kept under ``views/dpd_compact``. When the top takes it in place of
the base, it changes:

- The slot. The die is 185.76 × 92.88 µm (17,253 µm², 2:1), against the
  base's 198.72 × 99.36 µm, with the same 1.08 µm and 2.16 µm core
  margins.
- The pin positions. Every pin stays on the base's edge and in the base's
  order along it (``make compact-compare-def`` and sign-off's
  ``pin_order``), but the positions follow the narrower lane columns and
  the lower west edge. The pin order file's port, edge and order columns
  equal the base's, and its positions and the LEF give the new places. Each pair's 16 residue pins lie
  in 1.2 to 4.9 µm of the north edge, and the 160 pass-through bits keep
  their 8.64 µm stretches between the supply straps.
- The M8 crossings. The top's M8 straps keep their pitch of 10.8 µm and
  their heights above the die's south edge, so 9 VSS and 8 VDD straps
  cross the block and feed its 34 M7 straps of each net at 578 points
  (``signoff/dpd_compact.sources.toml``). The M7 straps are the supply
  pins, as in the base. The block's M5 supply straps run to the die's
  north and south edges as wires, so the top keeps its own M5 off the
  block's boundary there.
- The insertion delays. At a 20 ps edge the derivative's ``clk``
  registers lie 354 to 409 ps after the pin at SS, 260 to 296 ps at TT and
  201 to 242 ps at FF, against the base's 336 to 380, 248 to 275 and 194 to
  224 ps; its ``pclk`` registers lie 108 to 117, 82 to 90 and 66 to 74 ps
  after the pin, 7 to 10 ps earlier than the base's. Sign-off's mean
  ``clk`` insertion with a ``BUFx2`` on the pin is 380, 277 and 218 ps at
  SS, TT and FF (run clean18).
- The power per area. At the sustained workload sign-off gives 123.0
  mW with the SRAMs counted twice, and 72.1 mW with the
  specification's SRAM estimates (estimate), about the base's power in
  12.6% less area: 4.18 W/mm² against the base's 3.63 W/mm² with
  the estimates. The block's static drop is 1.33% on VDD and 1.03% on
  VSS, within its 1.5%.

The LEF differs from the base's in its size, pin places, obstructions and
M7 supply pins (34 of each net), with the same pin names. The scan-chain
file differs, since the chains are stitched by the new placement: the same
nine chains and ports, other flops in another order, and scan shift
through it passes (``make scan-shift``). Software sees the metal
revision's behaviour and ``ID`` revision 0x11.

Low-power revision in place of the final revision
-------------------------------------------------

The low-power revision ``dpd_lp`` has the final revision's function,
cycle for cycle at every port, on the base's outline, pins, macros and
supply grid (runs/signoff-lp.rst). Its views are built by ``make
lp-views`` and kept under ``views/dpd_lp``. The top takes it in the final
revision's place unchanged and gains:

- The power. At the sustained workload sign-off gives 90.2 mW, with the
  SRAMs counted twice, against the final revision's 124.4 mW, and 72.6 mW
  with the specification's SRAM estimates against 73.6 mW (estimates,
  run clean18c). The memories' view power falls from 50.8 to 17.6 mW,
  since their clocks now run only with their enables; the
  specification's estimates do not follow the clocks, so the top's
  budget gains 1.0 mW. In release 1.5's layouts (run clean15, not
  measured again) the standard cells drew 26.3, 32.7 and 42.7 mW at SS,
  TT and FF (the final revision's 26.5, 33.1 and 43.1 mW, ``make
  power-corners``), 3.68 W/mm² with the estimates (3.70 for the final
  revision), and over the whole workload run sign-off gave 62.1 mW
  against 98.4 mW. The static drop falls to 0.99% on the worst rail (run
  clean18c).
- The insertion delays. The ``clk`` root buffer lies 3.4 µm from its port
  (the final revision's 2.0 µm, run clean18). At a 20 ps edge the ``clk``
  registers lie 307 to 356 ps after the pin at SS, 224 to 273 ps at TT and
  178 to 230 ps at FF, against the final revision's 334 to 385, 246 to 281
  and 196 to 229 ps, so the top balances its tree again with these models;
  the spread at FF is the wider, since the tree is trimmed at SS
  (runs/signoff-trees.rst). The ``pclk`` registers lie 108 to 117, 83 to
  90 and 68 to 74 ps after the pin, up to 2 ps earlier than the final
  revision's. Sign-off's mean
  ``clk`` insertion with a ``BUFx2`` on the pin is 335, 251 and 204 ps at
  SS, TT and FF, against the final revision's 359, 265 and 211 ps (run
  clean18c).
- The memories' clocks. Each capture RAM's clock passes a clock gate that
  follows the RAM's enable, and each table's write clock one that follows
  its write enable. The gates' test pins take ``scan_en``, so the macros
  clock every cycle in scan shift as before.

The Liberty views carry timing alone, as every level's do: they hold no
internal or leakage power tables, so the top takes the block's power from
the figures here and in runs/signoff-lp.rst rather than from the models.
The LEF, the pin order file and the constraints equal the final
revision's byte for byte. The scan-chain file differs, since the chains
are stitched by the revision's own placement: the same nine chains and
ports, other flops in another order, and scan shift through it passes
(``make scan-shift``). Software sees the final revision's behaviour and
``ID`` revision 0x12.

Parity derivative in the base's slot
------------------------------------

The parity derivative ``dpd_parity`` has the low-power revision's
function and adds odd parity to every capture word and table entry, with
the registers, checks and injection of the interface specification
(Maladin-DPD interface, section Parity derivative). It is laid out on the
base's outline, pins, pin order and M7 supply with macros of its own
(runs/signoff-parity.rst). Its views are built by ``make parity-views``
and kept under ``views/dpd_parity``. The top takes it in the base's slot
and gains or changes:

- The registers. ``PARITY_CTRL`` (0x058) and ``PARITY_STATUS`` (0x05C),
  both writable in every state, reset by ``rst_n`` and kept by
  ``presetn`` alone. ``irq`` now also rises while ``IRQ_EN`` is set and a
  status bit is set, through a synchronizer, about three ``pclk`` cycles
  after the error; the interrupt handler reads ``PARITY_STATUS`` beside
  ``IRQ_STATUS`` and clears its bits by writing 1. A round that reads a
  word with bad parity aborts with ``CAUSE`` 6. ``ID`` reads revision
  0x13. Software of the final revision runs unchanged while no error is
  found.
- The macros, all with their M4 pins horizontal:

  .. list-table::
     :header-rows: 1

     * - pair
       - capture, ``fakeram7_256x34`` (R0 and MY)
       - table, ``fakeregfile_128x64`` (MY)
       - parity, ``fakeregfile_32x46`` (R0)
     * - 0
       - 9.072 and 18.090, 55.2 µm
       - 1.080, 2.16 µm
       - 28.944, 2.16 µm
     * - 1
       - 43.416 and 52.434, 55.2 µm
       - 37.098, 2.16 µm
       - 63.666, 2.16 µm
     * - 2
       - 77.706 and 86.724, 55.2 µm
       - 71.766, 2.16 µm
       - 98.388, 2.16 µm
     * - 3
       - 111.834 and 120.852, 55.2 µm
       - 106.488, 2.16 µm
       - 131.868, 2.16 µm

  The places are the macros' lower left corners in the die, the residue
  macro of each pair 9.018 µm east of its code macro. The pass-through
  fence stands 3.24 µm east of the base's, still under its pins.
- The power. With the specification's estimates (3 mW a capture macro,
  4 mW a table and a parity file) the block draws 88.3 mW at the
  sustained workload, against the low-power revision's 72.6 mW, and
  sign-off's figure, which counts the SRAMs twice, is 118.8 mW
  (estimates, the stand-in run of ``make parity-power`` in run clean18d).
  On its first layout the standard cells drew 25.8, 32.4 and 42.1 mW at
  SS, TT and FF (the low-power revision's 26.3, 32.7 and 42.7 mW, ``make
  parity-power-corners``, run clean17); that was not measured again. The
  static drop is 1.43% on VDD and 1.28% on VSS, worst at the parity
  files (run clean18d).
- The insertion delays. On the extracted layout (``make
  parity-clock-report``, run r4) the ``clk`` registers lie 300 to 336 ps
  after the pin at SS, 216 to 244 ps at TT and 169 to 192 ps at FF,
  against the low-power revision's 310 to 346, 224 to 259 and 174 to
  215 ps by the same report, and the ``pclk`` registers 119 to 122, 87 to
  90 and 69 to 71 ps against 112 to 116, 83 to 87 and 66 to 70 ps. The
  mean at SS, 325.3 ps, and sign-off's, 331.6 ps with a ``BUFx2`` on the
  pin (run clean18d), meet the derivative's bar of 348 ps, and so does
  every register. The top balances its tree again with the derivative's
  models.

The LEF and the pin order file equal the low-power revision's byte for
byte, since the abstract covers the whole die and the pins are the base's.
The scan-chain file differs: the same nine chains and ports, other flops
in another order, since the chains are reordered by clock leaf after the
tree. The production test uses injection to test every checker: with
``INJECT_CODE``, ``INJECT_RES`` or ``INJECT_TABLE`` set it writes words of
each pair through ``CAP_DATA`` or ``TBL_DATA``, clears the bit, reads the
words back and expects the status bit of exactly that class and pair,
then writes the words again without injection and expects no bit. The
same sequence with ``IRQ_EN`` set tests the interrupt.

Integration assumptions
-----------------------

Clocks. Port budgets count from the mean clock arrival at the port
registers, and the models carry the block's own insertion delay. The top
balances its tree to the models' clock pins, not to the block's clock
ports. The models give the earliest and latest register of each clock at
the end of its clock tree path. At a 20 ps edge on the clock pin:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - ``dpd`` and ``dpd_metal1``
     - ``dpd_final``
   * - ``clk``
     - SS
     - 336 to 380 ps
     - 334 to 385 ps
   * - ``clk``
     - TT
     - 248 to 275 ps
     - 246 to 281 ps
   * - ``clk``
     - FF
     - 194 to 224 ps
     - 196 to 229 ps
   * - ``pclk``
     - SS
     - 115 to 127 ps
     - 110 to 118 ps
   * - ``pclk``
     - TT
     - 90 to 98 ps
     - 84 to 91 ps
   * - ``pclk``
     - FF
     - 74 to 81 ps
     - 68 to 75 ps

Sign-off's constraints drive each clock port from a ``BUFx2``: with it the
mean ``clk`` insertion delay at SS, TT and FF is 359, 263 and 208 ps in
the base and 359, 265 and 211 ps in the final revision, and ``pclk``'s is
125, 94 and 77 ps and 117, 87 and 71 ps (run clean18, and run clean18c
for the final revision). The ``clk`` root
buffer of both lies 2.0 µm from its port; in release 1.5 the base's lay
104 µm away and put 16.4 fF on the ``clk`` pin (runs/clock-trees.rst,
which compares the trees of release 1.1).

The metal revision's clock tree is the base's, untouched, and its models'
clock tree paths differ from the base's by at most 0.02 ps. When the top swaps the base
or the metal revision for the final revision, the final revision's earliest
``clk`` register is clocked 2 ps earlier at SS and its latest 5 ps later for
the same edge at the pin, 2 ps earlier and 6 ps later at TT, and 2 ps later
and 5 ps later at FF, and its ``pclk`` registers 5 to 9 ps, 6 to 7 ps and
6 ps earlier. The top must balance its tree
again with the final revision's models at every corner, rather than
carry one offset over, and time its interfaces to the block again.

Resets. ``rst_n`` and ``presetn`` are asynchronous and must stay low for at
least 8 ``pclk`` cycles with both clocks running.

Hold. Flat timing at a top reads hold inside a block a few picoseconds
worse than the block alone, so the block keeps at least 5 ps of hold at FF
and SS.

Supplies. The block's pins are its M7 straps. It assumes the top's M8
straps across it, one of each net every 10.8 µm, 1.6 µm wide, ``VSS``
centred 2.7 µm and ``VDD`` 8.1 µm above the die's south edge, with V7
arrays at each crossing with an M7 strap of the same net, and M9 straps at
most 21.6 µm apart (Maladin-DPD integration notes, section Supplies). The
block's share of the 3% static-drop limit is 1.5%, and the top's grid must
keep the drop at the crossings within the other 1.5%. Sign-off's power
(123.3 mW for the base and the metal revision, 124.4 mW for the final
revision, at the sustained workload, run clean18) counts the SRAMs twice,
the views' own SRAM power and the specification's estimates on top, so it
and the drop taken at it err high. The top's power budget takes 72.5 mW,
73.6 mW and, for the low-power revision, 72.6 mW, the power with the
specification's SRAM estimates in place of the views' own (``make
power-estimate``, integration notes, section Supplies).

Pins. The pin order file gives each pin's edge, order and layer as the
floorplan places it. The five levels on the base's outline have the same
pins, checked by ``final-compare-def``, ``metal1-compare-def``,
``fast-compare-def``, ``lp-compare-def`` and sign-off's ``frozen``
check.

Spares. Each revision carries 40 kits of spare cells (480 cells), listed
by region in the integration notes, section Spare cells. The gates are
``dont_touch`` with their inputs tied low. The metal revision uses seven
gates of kit ``spare_east_420``, so 473 remain for its next change. The
speed grade places its own 40 kits by the same rules, all unused, at
places of its own placement.

Scan. Nine chains (eight on ``clk``, one on ``pclk``) shift with
``scan_en`` high at 100 MHz. The chain file gives each chain's ports,
clock, length, the order of its flops and whether each holds the scan-in
bit true or inverted. ``make scan-shift-views`` flushes a netlist by it.

Estimates and weaknesses
------------------------

The SRAM macros have typical-only timing views and estimated power, so
every figure on a path or a supply through them is an estimate: setup and
hold at the macro pins, the power and the static drop. Sign-off's power
and drop hold the views' SRAM power and the specification's estimates
together, and err high.

- The register bank ``dpd_regs`` is kept out of sign-off's mutant draw
  (tool: the flattened bank's out-of-range part-select is evaluated wrongly
  by Verilator). Twenty-four faults planted in it as written stand in
  (``make regs-faults``).
- At M = 4 the clearing of the filter's history between pairs cannot be
  seen at the ports.
- One control mutant (``basis_valid`` clear) survives in every level,
  shown unobservable by the proof of ``make prove-basis``.

Rebuilding the views
--------------------

From a clean checkout, ``make signoff`` rebuilds the seven levels, signs
them off, and builds their views. For one level on an existing layout,
``make views``, ``make metal1-views``, ``make final-views``, ``make
fast-views``, ``make compact-views``, ``make lp-views`` or ``make
parity-views``. The ``-views-install`` target of
each copies the LEF, Liberty, pin order and chain file into ``views/``
for a commit.
