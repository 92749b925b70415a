Maladin-DPD integration notes
=============================

The block is hardened flat as ``dpd`` and delivered as GDS, LEF, Liberty,
netlist, SPEF and SDC. It sits in the transmit path of one port, between
the precoder (west), the DAC (south), the echo canceller (north) and the
port's APB interconnect (east), and the front end's receive sample bus
crosses it from south to north.

Pins
----

Pins are placed by the floorplan script from the data flow, in bit order
along each edge. Pair p's bits of every bus lie together, so that each
lane column meets its own precoder, residue and DAC pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
   * - west
     - ``clk``, ``rst_n``, ``pc_valid``, ``pc_data[0]`` to ``pc_data[47]``
       from north to south
     - M4 and M6 on the west and east edges, M5 and M7 on the north and
       south edges, following each layer's direction
   * - south
     - per pair, west to east: ``dac_code[14p]`` to ``dac_code[14p+13]``
       beside that pair's table; ``dac_valid`` beside pair 0; ``rx_in[0]``
       to ``rx_in[159]`` in the pass-through channel east of lane 3
     -
   * - north
     - per pair, west to east: ``res_data[16p]`` to ``res_data[16p+15]``
       beside that pair's capture macros; ``res_valid``; ``rx_out[0]`` to
       ``rx_out[159]`` in the pass-through channel, in the order of
       ``rx_in``; ``frz_req``, ``frz_ack`` at the east strip
     -
   * - east
     - ``pclk``, ``presetn``, the APB4 inputs, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``, ``irq``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     -

The pin order is written by the floorplan and checked against the DEF by
the floorplan check of the layout flow.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - use
   * - ``clk``
     - 888.8 ps
     - main
     - data path, capture, engine, registers, pass-through
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk``
     - APB slave and interrupt
   * - both in scan shift
     - 10 ns
     - ``scan_en`` = 1
     - 8 chains on ``clk``, 1 chain on ``pclk``

Every crossing between the clocks goes through a two-flop synchronizer or
is data held stable by a synchronized toggle. Its delay is bounded by one
``clk`` period, counted without clock latency, and it has no hold check.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded
with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``pc_data``, ``pc_valid``
     - ``clk``
     - 355 ps
     -
   * - ``res_data``, ``res_valid``, ``frz_ack``
     - ``clk``
     - 490 ps
     -
   * - ``frz_req``
     - ``clk``
     -
     - 490 ps
   * - ``rx_in``, ``rx_out``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``dac_code``, ``dac_valid``
     - ``clk``
     -
     - 445 ps
   * - APB inputs, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - every port in scan shift
     - both
     - 4 ns
     - 4 ns

``rst_n`` and ``presetn`` are asynchronous and may be driven from any
clock. Each must stay low for at least 8 ``pclk`` cycles with both clocks
running.

Supplies
--------

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, 0.544 µm
wide, one of each net every 5.4 µm (``VSS`` centred 1.38 µm and ``VDD``
4.08 µm east of the die's west edge, then every 5.4 µm), which run
vertically over the whole core. The block assumes the following grid from the top.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - place
   * - M8
     - horizontal
     - 1.6 µm
     - 10.8 µm
     - ``VSS`` centred 2.7 µm and ``VDD`` 8.1 µm above the die's south
       edge, then every 10.8 µm
   * - M9
     - vertical
     - 1.6 µm
     - at most 21.6 µm
     - to the bumps, with vias to every M8 strap of its net

A V7 array joins each M8 strap to every M7 strap of its net that it
crosses, and nowhere else does current enter the block. The block's share
of the 3% static-drop limit is 1.5% (10.5 mV) from those crossings down to
the cells, and the top's M8, M9 and bumps must keep within the other 1.5%.
Sign-off measures the block with its feed points at the crossings
(signoff/dpd.sources.toml, generated from the final DEF by
scripts/power_sources.py).

Sign-off takes power and drop over the sustained window of the workload
run, with every pair at full rate while a round correlates. Its figure
counts the SRAMs twice, because the macros' timing views carry internal
power on their clock pins (about 3.2 mW a capture macro and 6.4 mW a
table at the main clock) and sign-off adds the specification's estimates
of 3 mW and 4 mW to each instance on top. The signed-off power and drop
therefore err high. The top's power budget takes the block's power with
the estimates in place of the views' own SRAM power, which ``make
power-estimate`` computes from sign-off's per-instance table.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off power
     - with the SRAM estimates
     - drop on VDD, VSS
   * - ``dpd``
     - 123.3 mW
     - 72.5 mW
     - 1.23%, 1.11%
   * - ``dpd_metal1``
     - 123.3 mW
     - 72.5 mW
     - 1.23%, 1.11%
   * - ``dpd_final``
     - 124.4 mW
     - 73.6 mW
     - 1.23%, 0.97%

All are estimates, at TT without glitch power, from run clean18 (for
``dpd_metal1`` run clean18b, for ``dpd_final`` run clean18c, with the same
figures as in run clean18); the README's Targets table gives those of the
other levels.

Spare cells
-----------

Forty kits of spare cells stand in the layout for metal-only ECOs, 480
cells in all (about 1% of the placed cells, and counted in that figure).
A kit holds two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``,
an ``AOI21x1``, an ``OAI21x1``, an ``AO22x1`` and an ``SDFHx1``, all RVT,
and a ``TIELOx1`` that holds every gate input low. The library has no
two-input multiplexer, and the ``AO22x1`` with an inverter makes one.
The gates are ``dont_touch`` and their outputs are open. The flop's clock
is on ``clk`` through the clock tree, its data input is tied low and it
sits in a scan chain like any other register.

.. list-table::
   :header-rows: 1

   * - region
     - kits
     - cells
   * - lane columns 0, 1 and 2
     - 7 each
     - 84 each
   * - lane column 3, with 2 kits at its edge beside the pass-through fence
     - 9
     - 108
   * - east strip, with 2 kits at its edge beside the pass-through fence
     - 10
     - 120

Instance names are ``spare_REGION_N_K_CELL``, and the layout flow writes
each kit's place to its spares report.
