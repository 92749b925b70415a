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
