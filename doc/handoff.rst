Maladin-DPD hand-off
====================

Two revisions of the block are delivered on one outline. The base
revision ``dpd`` ships first. The final revision ``dpd_final`` adds the
residue whitening filter and replaces it in the same slot of the PHY's
top, on the same pins, macros and power grid. Both are hardened flat and
signed off against the same limits (signoff/dpd.limits.toml).

Deliverables
------------

``make views`` builds the views of the base in ``build/views/dpd``, and
``make final-views`` those of the final revision in
``build/views/dpd_final``. ``make signoff`` runs both after the sign-off
of each revision.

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
     - ``dpd_func.sdc``, ``dpd_shift.sdc``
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

Both revisions of release 1.1 come from commit a6d1f9a. Run clean7 built
and signed them off from a clean checkout of 697b7e1 and wrote the
record, and run clean8 repeated it on a6d1f9a with ``--release``
(runs/signoff-release.rst). The layouts and views
are those of release 1.0 (commit 9a07b10), byte for byte. Release 1.1
changed the workload over which power and drop are taken, and the notes
on power and clocks.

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
     - ``dpd``
     - ``dpd_final``
   * - ``clk``
     - SS
     - 319 to 359 ps
     - 282 to 317 ps
   * - ``clk``
     - TT
     - 238 to 268 ps
     - 207 to 236 ps
   * - ``clk``
     - FF
     - 190 to 217 ps
     - 160 to 193 ps
   * - ``pclk``
     - SS
     - 106 to 114 ps
     - 122 to 132 ps
   * - ``pclk``
     - TT
     - 80 to 88 ps
     - 93 to 102 ps
   * - ``pclk``
     - FF
     - 65 to 73 ps
     - 77 to 83 ps

Sign-off reads more, because its constraints drive each clock port from
a ``BUFx2``: the mean ``clk`` insertion delay at SS, TT and FF is 407,
291 and 226 ps in the base and 303, 223 and 178 ps in the final
revision, and ``pclk``'s is 113, 84 and 68 ps and 131, 98 and 80 ps (run
clean7). The base's ``clk`` root buffer lies 104 µm from its port, so
its ``clk`` pin carries 16.4 fF against the final revision's 1.6 fF, and
a weak driver loses most of the difference there (runs/clock-trees.rst).

When the top swaps the base for the final revision, the final revision's
``clk`` registers are clocked 37 to 42 ps earlier at SS for the same edge
at the pin, 31 to 33 ps at TT and 24 to 30 ps at FF, and its ``pclk``
registers 10 to 19 ps later. The top must balance its tree again with the
final revision's models at every corner, rather than carry one offset
over, and time its interfaces to the block again.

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
(122.5 mW for the base, 124.0 mW for the final revision, at the
sustained workload) counts the SRAMs twice, the views' own SRAM power and
the specification's estimates on top, so it and the drop taken at it err
high. The top's power budget takes 71.7 mW and 73.2 mW, the power with
the specification's SRAM estimates in place of the views' own (``make
power-estimate``, integration notes, section Supplies).

Pins. The pin order file gives each pin's edge, order and layer as the
floorplan places it. Both revisions have the same pins, checked by
``final-compare-def`` and by sign-off's ``frozen`` check.

Spares. Each revision carries 40 kits of spare cells (480 cells), listed
by region in the integration notes, section Spare cells. The gates are
``dont_touch`` with their inputs tied low.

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
- One control mutant (``basis_valid`` clear) survives in both revisions,
  shown unobservable by the proof of ``make prove-basis``.

Rebuilding the views
--------------------

From a clean checkout, ``make signoff`` rebuilds both revisions, signs
them off, and builds their views. For one revision on an existing layout,
``make views`` or ``make final-views``. ``make views-install`` and ``make
final-views-install`` copy the LEF, Liberty, pin order and chain file into
``views/`` for a commit.
