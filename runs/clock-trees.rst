Clock insertion delay of the two revisions
==========================================

The ``clk`` tree of the final revision comes out about 105 ps earlier at SS
than the base's, although both revisions share pins, grid, macros and
outline. The figures below are from the routed layouts of run clean6
(the same, byte for byte, as clean7's), timed as ``make clock-report``
times them, with each register's arrival midway between early and late.

Cause
-----

The tree builder placed the base's root buffer ``clkbuf_0_clk`` in the
middle of the die, at (104.0, 53.3) µm, and the final's beside the clock
pin, at (2.6, 51.2) µm. The wire from the west pin to the base's root is
103.7 µm of M6 without a buffer (15.3 fF, 1.24 kΩ extracted). The
constraints drive every input from a BUFx2_ASAP7_75t_R, which charges that
wire slowly, so the root's input arrives at 61.8 ps with a 139 ps edge and
the root itself takes 45.6 ps. In the final revision these are 5.5 ps and
26.6 ps. Port wire and root account for 75 of the 105 ps at SS, 49 of 68 ps
at TT and 35 of 48 ps at FF.

The rest follows from the same trunk. The base's first branch is the
level-2 buffer beside the root, whose 178 µm of wire reach back west to
lanes 0 and 1, so its branches spread further and the balancing step pads
them 19 ps more at SS. Tree depth, buffer sizes, clock gates (all
ICGx1_ASAP7_75t_L) and the memories' rejoined buffers are alike in both
trees. The builder's own estimate already shows the gap, before any
balancing (344 to 394 ps against 258 to 309 ps).

The root's place is the builder's choice and flips with small changes of
the netlist. Bounding the distance between the builder's cells moved the
base's root to the pin at 80 µm but gave the final revision one more level
and 39 ps more delay, and at 90 µm it moved the final's root into lane 2.

.. list-table::
   :header-rows: 1

   * - SS, mean over registers
     - base
     - final
   * - root buffer
     - BUFx12_ASAP7_75t_L, middle of the die
     - BUFx12_ASAP7_75t_L, beside the pin
   * - port wire to the root
     - 103.7 µm
     - 4.2 µm
   * - ``clk`` pin capacitance (hand-off views)
     - 16.4 fF
     - 1.6 fF
   * - arrival at the root's output
     - 107.5 ps
     - 32.1 ps
   * - trunk from the pin to the first branch
     - 282.8 µm
     - 171.0 µm
   * - builder's buffers, depth, clock wire
     - 669, 6 to 8, 17,102 µm
     - 740, 6 to 8, 17,279 µm
   * - balancing pads (CTS and route stages), their delay
     - 259 and 166, 61.9 ps
     - 300 and 125, 43.2 ps
   * - clock gates, their mean CLK arrival
     - 76, 308.7 ps
     - 80, 206.8 ps
   * - memory clock pins, farthest from the mean
     - 11.5 ps
     - 12.2 ps

The clock reports of run clean6 at SS, base first::

         clk: 8642 registers, insertion 385.6 to 414.8 ps, mean 401.8 ps
    ok   clk skew 29.3 ps

::

         clk: 8886 registers, insertion 285.8 to 311.1 ps, mean 297.3 ps
    ok   clk skew 25.3 ps

The tree timing at the root ``clkbuf_0_clk`` at SS, base first::

    arrival at root input 61.8 ps (slew 138.7), output 107.5 ps, root cell 45.6 ps

::

    arrival at root input 5.5 ps (slew 17.9), output 32.1 ps, root cell 26.6 ps

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - corner
     - base, mean and max
     - final, mean and max
     - base with the fix below, mean and max
   * - SS
     - 401.8, 414.8 ps
     - 297.3, 311.1 ps
     - 348.1, 359.6 ps
   * - TT
     - 285.1, 295.2 ps
     - 217.1, 227.3 ps
     - 255.2, 264.6 ps
   * - FF
     - 219.5, 230.0 ps
     - 171.3, 181.8 ps
     - 201.6, 212.7 ps

Fix
---

The fix below was tried in trial ct1, on a copy of run clean6's base from
its detailed placement through the tree, route, ECO and finish stages. It
is not in release 1.1: the drop at the sustained workload needed no new
base layout, and the base's layout stands as signed off. It waits for the
base's next layout.

After the builder has run, ``flow/cts.tcl`` would move a root buffer that
lies more than ``CTS_ROOT_DISTANCE`` (20 µm, in ``flow/backend.mk``) from
its clock port to beside the port, and into the region nearest to the pin.
The region must change with it, because the builder files the root under
the lane region where it placed it, and the legalizer otherwise pulls the
root back (102 µm in a trial). The final revision's root and ``pclk``'s
root lie within 5 µm of their pins, so neither changes, and the final's
tree stage came out byte for byte the same.

On the base, the move gave 54 ps less at SS, with setup at +19.8 ps after
the ECO (+22.5 ps before) and hold at FF at +9.7 ps. Every check of the
clock report passed at the three corners. The DAC registers of pair 3
clocked 2.0 ps before the register mean. Before the stage's repair, setup
at ``dac_code[47]`` read −55.6 ps, as in the trial of run g6, and the
repair closed it. The remaining 51 ps to the final's tree is the trunk,
which still turns in the middle of the die. The bound of 420 ps could then
go back to 400 ps.

Not checked: sign-off and the hand-off views on the fixed layout, other
placement seeds, and a clock pin on another edge.

Final revision in release 1.2
-----------------------------

Laid out again with the metal patch under its own, the final revision
lost setup margin at SS, from +63.0 ps (run clean8, release 1.1) to
+25.3 ps (run clean10, release 1.2), and its mean ``clk`` insertion delay
at SS rose from 303.4 to 356.8 ps (sign-off's arrivals; 297.3 and 350.7 ps
in the clock report). The layout scripts were the same in both releases,
and a rebuild of one netlist gives the same layout byte for byte, so the
change came from the new netlist, which was synthesized, placed and
repaired again. Figures below are from the signed-off layouts of both
runs, timed with sign-off's SS parasitics in sessions that reproduce
sign-off's slacks.

The slack went in the lane compressor trees and the engine, not in the
patched logic. The worst path moved from the table read to the DAC
(+63.0 ps) to a lane stage (+25.3 ps), and the table read to the DAC
improved to +95.7 ps. Over the 194 lane endpoints under 150 ps in both
releases the slack fell by 23.9 ps, of which 17.2 ps is data and 7.3 ps
clock, and over 101 engine endpoints by 33.9 ps, of which 30.9 ps is data.
Synthesis rearranged the adder trees, and the routed layout holds about
1,000 fewer LVT cells (6,139 against 7,182). A chain of 14 OR2 cells in
the engine's wait counter, LVT in release 1.1, is RVT in release 1.2. The
worst lane path's launching branch also ends 16 ps later than its capture
branch, below the point that they share. The patch's read decode in
``u_regs`` slowed from +101.6 to +56.8 ps, but none of the 17 endpoints
under 50 ps passes through it.

The root buffer ``clkbuf_0_clk`` went from 4.2 µm to 35.3 µm from the
``clk`` pin, on 35.6 µm of M6 without a buffer (4.57 fF extracted).
The arrival at its input rose from 5.6 to 20.8 ps and at its output from
32.1 to 55.4 ps, so port wire and root give 23.3 ps of the 53.4 ps rise.
Balancing pads give 27.3 ps more, and the tree stands one level deeper
(8 to 12 cells from the pin to a flop, against 7 to 11). The builder's
own estimate was already 293.6 to 334.4 ps before balancing. Delay ahead
of the first branch is common to launch and capture, so the root costs no
setup slack.

.. list-table::
   :header-rows: 1

   * - final revision, SS
     - release 1.1 (clean8)
     - release 1.2 (clean10)
   * - root from the ``clk`` pin
     - 4.2 µm
     - 35.3 µm
   * - arrival at the root's input, output
     - 5.6, 32.1 ps
     - 20.8, 55.4 ps
   * - insertion mean, max (sign-off)
     - 303.4, 315.6 ps
     - 356.8, 367.5 ps
   * - worst setup and its class
     - +63.0 ps, table read to DAC
     - +25.3 ps, lane stage
   * - worst lane stage, engine
     - +65.1, +96.2 ps
     - +25.3, +31.1 ps
   * - setup endpoints under 50, 75, 100 ps
     - 0, 4, 23
     - 17, 66, 205
   * - LVT and SLVT cells in the layout
     - 7,182 and 1,453
     - 6,139 and 1,350

The margin is therefore the outcome of a repair that aims at zero slack
(``SETUP_SLACK_MARGIN`` = 0 in ``flow/config.mk``), and release 1.1's
+63.0 ps was not a margin that the flow holds. Both revisions met every
target, and no layout script was at fault in the setup loss. The root's
distance is the builder's known weakness described above. The move of
trial ct1 would cure it and take back up to about 23 ps of insertion
delay, an estimate not tried on this netlist, but it would not restore
setup. The released final revision stays as signed off and rebuilds byte
for byte, so the move waits for its next layout, as for the base. The
speed grade takes it in its own tree stage (runs/signoff-fast.rst).

Not measured: how the data path's loss splits between synthesis and
repair, since release 1.1's synthesized netlist and stage logs were not
kept.

Swapping revisions at the top
-----------------------------

The top balances its tree to the models' clock tree paths, which at SS with
a 20 ps edge run from 319.0 to 358.6 ps in the base and from 282.3 to
317.0 ps in the final. The branch to the block therefore needs 37 to 42 ps
more latency at SS when the final replaces the base, and 24 to 33 ps more
at TT and FF. The ``clk`` pin's load also falls from 16.4 to 1.6 fF, which
speeds up the top's own driver. The latency to balance against must therefore be taken anew at
every corner from the new models, not carried over as one offset. Port
budgets count from the block's mean arrival, and ``pclk`` grows by 18 ps at
SS (110.6 to 128.5 ps), so the top's I/O timing to the block must also be
checked again.
