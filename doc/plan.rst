Maladin-DPD block plan
======================

Maladin-DPD is the transmit DAC linearizer of one 10GBASE-T port. It takes
the four pairs' 12-bit precoder samples, predistorts each with a memory
polynomial, adds a glitch correction read from a table per pair, and sends
14-bit offset-binary DAC codes. It captures lane codes and echo residues,
and a shared engine adapts the polynomial coefficients and the glitch tables
from them while the echo canceller is frozen. A 160-bit receive sample bus
crosses the block from south to north through two register stages.

The block is one flat level, ``dpd``, with top module ``dpd_top``, on ASAP7
at 1.125 GHz (period 888.8 ps). Ports and registers are specified in the
interface document (Maladin-DPD interface), and the hand-off view of pins
and budgets in the integration notes.

The sizing parameter is ``MEMORY_DEPTH`` (M), the number of current and
previous samples that the polynomial spans. It may be 2, 3 or 4.

Function
--------

Lane
~~~~

Every quantity is two's complement unless called offset binary. ``x(n)`` is
the 12-bit precoder sample of one pair.

.. list-table::
   :header-rows: 1

   * - term
     - definition
   * - square term
     - X2(n) = min(x(n)² >> 7, 32767), 16 bits, never negative
   * - cube term
     - X3(n) = sat16((X2(n) · x(n)) >> 11), arithmetic shift
   * - nonlinear sum
     - S(n) = Σ over m < M of c2,m · X2(n−m) + c3,m · X3(n−m)
   * - lane code
     - p(n) = sat14(4 · x(n) + ((S(n) + 2^11) >> 12))

The shift of the nonlinear sum is fixed at 12, so one coefficient step on a
full-scale X2 moves the code by 8 LSB and the largest single term is half of
the DAC range. The linear term is not shifted. In hardware it enters the
carry-save sum as 4 · x(n) · 2^12 together with the rounding constant 2^11,
which gives exactly the result above. x = −2048 gives x² >> 7 = 32768, which
saturates to 32767.

The 2M coefficients of each pair are 10-bit signed. The lane uses the
active set, which changes only at a commit. History terms X2(n−m) and
X3(n−m) are those of the previous valid samples, and are zero after a clk
reset.

Glitch corrector
~~~~~~~~~~~~~~~~

P(n) = p(n) XOR 0x2000 is the offset-binary lane code. The table address is
a(n) = {P(n)[13:10], P(n−1)[13:11]}, 7 bits. Entry E[a] holds four 16-bit
signed corrections in quarter LSB, c0 in bits [15:0] up to c3 in bits
[63:48].

  g(n) = E[a(n)].c0 + E[a(n−1)].c1 + E[a(n−2)].c2 + E[a(n−3)].c3

  d(n) = sat14(p(n) + ((g(n) + 2) >> 2)) when the pair's correction is
  enabled, else d(n) = p(n)

``dac_code`` carries D(n) = d(n) XOR 0x2000. The correction enable of each
pair (``CTRL.GLITCH_EN``) is 0 after reset. The table macros cannot be
reset, so software must write all 128 entries of a table before it enables
that pair's correction. The history a(n−1) to a(n−3) and P(n−1) follow the
previous valid samples. After a clk reset P(n−1) is 0x2000 (mid-scale) and
the three previous entries are zero, so g(0) = E[a(0)].c0.
Entries read while the enable is 0 still shift through the history, so
enabling the correction takes effect from the next valid sample.

A sample that is in the pipeline when a commit or a change of
``GLITCH_EN`` takes effect may use the old or the new setting. Every
sample that the pins take after the APB write has completed uses the new
one.

Saturation
~~~~~~~~~~

sat14 clips to [−8192, 8191], sat16 to [−32768, 32767] and sat10 to
[−512, 511]. No sum in the block wraps. Every table field saturates in the
engine's read-modify-write.

Pipeline and latency
--------------------

One valid bit, ``pc_valid``, qualifies all four pairs. The pipeline advances
every cycle and carries the valid bit, so latency is fixed in cycles.
Outside valid cycles ``dac_code`` holds its last value and ``dac_valid`` is
low.

.. list-table::
   :header-rows: 1

   * - stage
     - register at its end
   * - 1
     - ``pc_data`` and ``pc_valid`` port register, west edge
   * - 2
     - x² partial products, compressed to carry-save form
   * - 3
     - X2 after the carry-propagate add, shift and saturation
   * - 4
     - X2 · x partial products, compressed to carry-save form
   * - 5
     - X3, and the X2 and X3 history
   * - 6
     - the 2M coefficient products, each as two carry-save rows
   * - 7
     - sum of the products, the linear term and the rounding constant, two rows
   * - 8
     - p(n) after the add, shift and saturation; the table address goes
       straight into the macro's read address register
   * - 9
     - table entry, g(n) and the transposed partial sums
   * - 10
     - ``dac_code`` and ``dac_valid`` port register, south edge

Latency is 10 cycles on every pair, against a bound of 11. It is counted
from the clock edge that samples ``pc_valid`` high to the edge at which the
downstream logic samples ``dac_valid`` high for that sample. An eleventh
stage is held in reserve for the first path that does not close in the
layout.

The pass-through registers ``rx_in`` at the south edge and again at the
north edge, and the second register drives ``rx_out``, so its delay is
exactly 2 cycles. It has no enable and no reset, and runs whenever ``clk``
runs, including while ``rst_n`` holds the rest of the block in reset.

Adaptation
----------

A round freezes the echo canceller, captures 512 codes and 512 residues per
pair, correlates the residues of pairs 0 to 3 with their basis terms,
updates the four tables, commits the new coefficients of all pairs in one
cycle, and releases the echo canceller.

Capture
~~~~~~~

Capture starts with the first valid lane sample after the capture state is
entered, on all pairs together. In every round, x(0) is the first valid
sample that the pins take at or after the edge five cycles before the
first edge, from the rise of ``frz_req`` on, that samples ``frz_ack`` high.
Code n (n = 0 to 511) is the word {P(n)[13:10], x(n)} of the n-th valid
lane sample from then on. Residue
samples are counted from the one that the pins sample 7 cycles after the
edge that sampled x(0), that one included. The first D valid residue
samples are dropped, and the next 512 are r(0) to r(511). D is ``DELAY``
(0 to 255). Codes and residues are stored two a word, sample 2k in bits
[15:0] and sample 2k+1 in bits [31:16] of word k, in the pair's code macro
and residue macro.

Whitening filter (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision ``dpd_final``, a four-tap FIR filter whitens the residues between the capture read and the
correlator. One filter is shared by the pairs and works on the pair that the
engine is correlating. The table update takes the residues unfiltered.

With the captured residues r(0) to r(511) of the pair, r(n) = 0 for n < 0,
and the whitening coefficients w0 to w3:

  v(n) = w0 · r(n) + w1 · r(n−1) + w2 · r(n−2) + w3 · r(n−3)

  s(n) = sat16(rnd(v(n), 8))

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - note
   * - r(n)
     - 16
     - captured residue
   * - w0 to w3
     - 10
     - ``WHITEN_COEF0`` to ``WHITEN_COEF3``
   * - w_j · r(n−j)
     - 26
     - exact
   * - v(n)
     - 28
     - exact, within ±2^26
   * - rnd(v(n), 8)
     - 20
     - (v + 2^7) >> 8, arithmetic shift, halves rounded up
   * - s(n)
     - 16
     - saturated to [−32768, 32767]

A coefficient step is a gain of 1/256, and 511 gives a gain just below 2.
s(n) can saturate only when the magnitudes of w0 to w3 add up to 256 or
more. The unit tap, w0 = 256 with w1 = w2 = w3 = 0, gives s(n) = r(n) for
every residue. It is the reset setting, so after reset the block adapts
exactly as the base revision.

The filter's history is cleared when the engine starts the correlation of
each pair, so no residue of one pair reaches another's, and the first three
outputs take zeros for the residues before r(0), for example
s(1) = sat16(rnd(w0 · r(1) + w1 · r(0), 8)). The residues r(0) to r(M−2),
which the correlation leaves out, still enter the filter's history. At
M = 4 every correlated s(n) therefore has its full history from the
capture, while at M = 2 and M = 3 the first correlated outputs take zeros
for the missing residues.

The correlation takes s(n) in place of r(n):

  C(k) = Σ over n = M−1 to 511 of s(n) · b(k)(n)

Since s(n) stays within the range of r(n), 41 bits still hold C(k). The
filter looks back only, so the capture's end rules stand: correlations use
n = M−1 to 511, and table updates n = 1 to 508 with the unfiltered r(n).

The taps shape the gradient of the coefficient loop. Taps whose response
turns the sign of the residue's correlation with the basis terms make the
coefficients move away from their optimum, so software must choose them
for the echo path at hand. The unit tap keeps the base revision's
convergence.

The filter adds no cycle to the engine. Its three registers take the place
of the three-cycle delay that lined the residue up with the cube term, so
CORRELATE takes as many cycles as in the base revision.

.. list-table::
   :header-rows: 1

   * - stage of the residue
     - register at its end
   * - 1
     - the taps r(n) to r(n−3), shifted by each residue that the engine
       takes, cleared at the start of each pair's correlation
   * - 2
     - the radix-4 partial products of the four products and the rounding
       constant, compressed to four rows
   * - 3
     - s(n), after the compression to two rows, the carry-propagate add,
       the shift and the saturation
   * - 4
     - the residue as the correlators take it, as in the base revision

The coefficients' radix-4 digits are registered at the start of each
pair's correlation, which is safe because the coefficients are locked for
the whole round. This keeps the coefficient registers and the digits'
recoding out of stage 2, which then holds the partial products and five
levels of full adders.

All-zero taps make every s(n) zero, so every C(k) is zero and the
coefficients stay as they are, while the tables still adapt from the
unfiltered residues. Software written for the base revision must therefore
leave the offsets 0x040 to 0x04C alone or write the unit tap.

Correlation
~~~~~~~~~~~

The basis terms are b(k) = X2(n−k) for k < M and b(k) = X3(n−k+M) for
M ≤ k < 2M, recomputed from the captured x(n). Correlations use only
n = M−1 to 511, so that every term has its full history from the capture:

  C(k) = Σ over n = M−1 to 511 of r(n) · b(k)(n), in 41 bits

  new c(k) = sat10(c(k) − rnd(C(k), μc))

where c(k) is the active coefficient (c2,k for k < M, c3,k−M above) and
rnd(v, μ) = (v + 2^(μ−1)) >> μ for μ > 0 and v for μ = 0. New
coefficients go to the shadow set, and become active only at the commit at
the end of the round.

Table update
~~~~~~~~~~~~

For n = 1 to 508, in order, with a(n) taken from the captured codes:

  E[a(n)].cj = sat16(E[a(n)].cj − rnd(r(n+j), μt)) for j = 0 to 3

n = 0 has no stored previous code and n > 508 lacks r(n+3), so those
samples only fill the history. The result equals these 508
read-modify-writes applied one after another, also where an entry repeats.

Sequencer and freeze
~~~~~~~~~~~~~~~~~~~~

``frz_req`` rises only while ``frz_ack`` is low, after the gap, and the
round starts only once ``frz_ack`` is high. ``frz_req`` falls at the end of
the round. The echo canceller is therefore frozen for the whole round, and
the two loops never adapt together. The states, limits and abort causes
are given in the interface document.

An abort drops ``frz_req``, raises the abort interrupt, and copies the
active coefficients back into the shadow set, so that neither the active
set nor a later software commit picks up a value of the aborted round.
Table entries already written stay, since each is a complete update step.
An update whose write would land after the cycle that takes the abort is
dropped, and in the cycle after it the engine reaches no pair's memories,
so an aborted pair keeps a prefix of its own updates and no other pair's
table changes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - count
     - contents
   * - ``dpd_top``
     - 1
     - port registers of ``pc_data``, ``res_data`` and ``frz_ack``, reset
       synchronizers, the pair multiplexers of the shared engine
   * - ``dpd_lane``
     - 4
     - stages 2 to 8, the active coefficients
   * - ``dpd_glitch``
     - 4
     - stages 9 and 10, the table read port and its sharing
   * - ``dpd_table_ram``
     - 4
     - wrapper of one ``fakeregfile_128x64``
   * - ``dpd_capture``
     - 4
     - capture control and two ``dpd_capture_ram``
   * - ``dpd_capture_ram``
     - 8
     - wrapper of one ``fakeram7_256x32``
   * - ``dpd_adapt``
     - 1
     - correlator, coefficient update and table read-modify-write
   * - ``dpd_whiten``
     - 1, final revision only
     - residue whitening filter inside ``dpd_adapt``, and its coefficient
       digits
   * - ``dpd_seq``
     - 1
     - round sequencer and freeze handshake
   * - ``dpd_regs``
     - 1
     - clk side of the APB bridge and every register
   * - ``dpd_apb``
     - 1
     - pclk side APB4 slave and interrupt
   * - ``dpd_passthru``
     - 1
     - the two 160-bit stages of the receive bus
   * - ``dpd_sync``
     - several
     - two-flop synchronizer
   * - ``dpd_clock_gate``
     - several
     - wrapper of the kit's integrated clock gate

Clocking and resets
-------------------

``clk`` clocks everything but the APB slave and the interrupt, which run on
``pclk``. The two are asynchronous. A register access crosses as a toggle
request with its address and data held in pclk registers, and returns as
a toggle answer with its data held in clk registers, each toggle through a
``dpd_sync``. Interrupt events cross as toggles in the same way.

Clock gates gate the history registers by valid, the capture and engine by
the sequencer state, and the register banks by their write enables. Each
domain's synchronized reset is ORed into every gate enable, so every gated
register sees clock edges during reset. The gates' test enable is
``scan_en``.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one. Each reset pin feeds a two-flop synchronizer in its
own domain, and each domain's synchronized reset is synchronized into the
other domain for the bridge. The reset lags and the minimum reset length
are given in the interface document (Maladin-DPD interface, section
Resets).

Test
----

The block has full scan with clock gating. Scan flops replace the plain
flops after the floorplan, and the chains are stitched by location after
the first global placement: 8 chains on ``clk``, balanced within 5% of
each other, and 1 chain that holds every ``pclk`` flop. Every chain ends on
a register that reset clears, so ``scan_out`` is known one clock into reset,
and never on a synchronizer's first stage. In scan shift both clocks run at
10 ns with ``scan_en`` high, which also opens every clock gate.

The functional constraints hold ``scan_en`` low by case analysis, which
hides the slew of its buffer tree from timing. The layout repairs and
counts electrical limits with the enable free, as sign-off checks them.

Floorplan
---------

The outline is derived from the synthesized netlist. Starting utilization
is the synthesized standard-cell area over the core area outside the
macros and their keep-outs, and it is 50%:

  core area = macro keep-out area + 2 × synthesized standard-cell area

The die is a 2:1 rectangle with its long edges north and south, since the
PHY's top places it once per port by its boundary. The die margins are
1.08 µm east and west and 2.16 µm north and south, so a core of height h
has a width of 2h + 6.48 µm. The height is the root of that area
equation, rounded up to whole rows, and the width is rounded to whole
sites.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - synthesized standard-cell area at M = 4
     - 6,537 µm²
   * - macro keep-out area (8 capture macros, 4 tables, 2 µm halos)
     - 5,409 µm²
   * - core area by the rule
     - 18,482 µm²
   * - core, rounded to rows and sites
     - 196.56 × 95.04 µm (44 rows)
   * - starting utilization
     - 49.3%
   * - die
     - 198.72 × 99.36 µm, 19,745 µm², 2.000:1

The data flow sets the floorplan. Samples enter at the west edge, each
lane runs from north to south in its own column, residues enter at the
north edge and codes leave at the south edge.

- Four lane columns, lane 0 westmost, each about 34 µm wide in proportion
  to its pair's cells, hold their
  pair's two capture macros back to back at the north edge (pins
  outward, 118 nm apart, since their obstructions count as wide M4 and need
  72 nm) and the pair's table at the south edge, with its pins facing
  the lane. The pair's residue pins lie on the north edge above its
  capture macros and its DAC pins on the south edge beside its table, so
  the path from the table read to the DAC port stays inside the column.
- An 8.64 µm stretch of the north and south edges east of lane 3 holds
  the pass-through's ``rx_in`` and ``rx_out`` pins in bit order between
  the M5 and M7 straps, and both register stages lie inside a 3.78 µm
  fence at its middle. The 320 flops and their port buffers fill the
  fence to about 56% once routed, and the rows beside it belong to lane 3
  and the east strip.
- The east strip, about 57.1 µm wide, holds the engine, the registers,
  the sequencer and the APB slave, with the APB, scan, ``pclk`` and
  ``presetn`` pins on the east edge and the ``frz_`` pins on the north
  edge. A band in it is kept free for the whitening filter of the final
  revision. The plan gave the filter about 8% of the logic, and its
  synthesized cells came to 5.0% of the base's, so the band holds 5%. With
  8% the lane columns reached 65 to 66% once routed.
- Macros stand flush with the core edge, because short rows beside a
  macro get no taps, with a 2 µm halo on their other sides and at least
  5 µm of open rows on each pin side for hold buffers. They are R0 or MY,
  so their M4 pins stay horizontal.
- Placement regions keep each lane's logic in its column and the engine
  and registers in the east strip. Cells that repair and the clock tree
  add join the region of their nets.

Every region is sized to stay at or below 65% placed density with the
filter's cells counted in the east strip. The floorplan check measures it
after placement in CI and on the routed layout, without filler cells, in
``make signoff``.

Power grid
----------

M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal straps form
the grid, which ends on M7. The M7 straps are 0.544 µm wide and the M5 and
M6 straps 0.12 and 0.288 µm. The M7 straps are the block's supply pins,
and M8 and M9 are left to the top. Macros connect from their M4 pins to
M5 straps of their own.

About 140 mA flows in 0.018 mm² (40 mW of SRAM and about 60 mW of logic at
0.7 V), about 7.6 µA/µm². A rail that feeds 0.54 µm of rows carries about
4 µA/µm, and an M2 rail fed from one end over 5.4 µm drops about 3 mV,
0.5% of the supply. Straps of each net every 5.4 µm on M5, M6 and M7 keep
every rail that close to a strap of its net, including rails cut short by
a macro halo. At 10.8 µm the table at the west edge, fed only from the M7
strap at its edge, dropped 6.7% in a trial, against the 3% limit.

The top feeds the M7 straps from M8 straps across the block, one of each
net every 10.8 µm, and only where they cross. The block takes half of the
3% limit, 1.5% (10.5 mV) from those crossings down to the cells, and leaves
the other half to the top's M8, M9 and bumps. Sign-off feeds the block at
the crossings, and a goal holds its drop to 1.5%.

Most of the current goes to the SRAMs, so the tables set the drop. With
straps of 0.288 µm the table of lane 0, flush with the west edge, dropped
1.59%, since one VDD strap crossed it and its M6 straps were fed from the
east only. The other tables dropped 1.03%. Twice as wide, the M7 straps
took it to 1.51%, and straps placed from 0.3 µm into the core put two
straps of each net over it (runs/signoff-outline.rst).

Timing budget
-------------

At SS the period of 888.8 ps loses 27 ps to uncertainty, about 95 ps to
the scan flop's clock-to-output and about 40 ps to its setup, which leaves
about 730 ps, or about 690 ps of logic after the 5% late derate. Every
stage of the lane is planned within that, with the carry-save forms
splitting the multipliers and the coefficient sum across stages 2 to 7.
The table's read data arrives about 240 ps after the clock at SS with the
10% derate of its typical-only view, which leaves stage 9 about 450 ps for
the correction sum.

Speed grade
-----------

The speed grade ``dpd_fast`` is the metal revision's function at 1.25 GHz,
with ``clk`` at 800 ps, for the same slot in the PHY. Its RTL is the
frozen base with the metal patch, so the grade is a layout job. It keeps
the base's outline, pins, pin order, macros and supply grid, and takes a
synthesis and a placement of its own at 800 ps.

The plan rests on the base's own netlist and layout timed at 800 ps with
the grade's constraints (``scripts/grade_paths.tcl``, summed by
``scripts/path_classes.py``), once on the detailed placement with ideal
clocks and once on the routed layout with its extracted parasitics and
tree. At the slow corner:

.. list-table::
   :header-rows: 1

   * - path class
     - placed: failing, worst
     - routed: failing, worst
     - cause
   * - lane stage
     - 67, −39.7 ps
     - 196, −66.1 ps
     - product and coefficient sums of stages 2 to 7, sized for 888.8 ps
   * - table logic (lane sum to table address)
     - 9, −25.4 ps
     - 63, −59.8 ps
     - the sum that addresses the table, in the same column
   * - engine
     - 8, −28.9 ps
     - 59, −56.7 ps
     - correlator products in the east strip
   * - table macro
     - 1, −8.1 ps
     - 18, −44.6 ps
     - address into the table (50 ps setup) and read data out of it
       (218 ps clock to output) with one adder level behind it
   * - capture macro
     - 0, +142.5 ps
     - 0, +12.1 ps
     - the sequencer's enable to the capture macros
   * - registers (clk side)
     - 0, +28.3 ps
     - 9, −27.0 ps
     - register decode in the east strip
   * - ports at the unchanged budgets
     - 0, +67.8 ps
     - 1, −23.9 ps
     - ``dac_code`` of pair 3, whose DAC registers clock early on the
       base's tree
   * - pass-through
     - 0, +89.6 ps
     - 0, +50.5 ps
     - one register stage at each edge
   * - APB crossing at 800 ps
     - 0, +557.8 ps
     - 0, +561.7 ps
     - data held behind a synchronized toggle
   * - total
     - 85 of 18,296 endpoints
     - 346 of 18,296 endpoints
     -

No class misses by more than 9% of the period, and none is bound by a
macro's clock to output alone, so the grade is planned to close by layout,
with no change of the RTL or the floorplan:

- Synthesis runs with the grade's constraints and the base's settings.
  Its estimate at 800 ps missed by 53 ps on the engine, against 78 ps on
  the register decode for the base at 888.8 ps.
- Placement, repair and the tree run the base's stages with the grade's
  constraints, so repair sizes the failing classes at their own period.
- SLVT cells are taken by repair only, on the cells of paths that still
  miss after sizing in LVT and RVT: the lane sums, the table address and
  the engine's products. The base took 1.8% of its cells in SLVT and the
  final revision 2.6%, and the grade is planned at under 10%, well within
  the specification's 25%.
- The clock tree takes the root fix of trial ct1 (runs/clock-trees.rst),
  in the grade's own tree stage: a root buffer that the builder leaves
  more than 20 µm from its port moves beside it. The target is a mean
  insertion delay at SS near the 348 ps of ct1, below the base's 407 ps,
  with skew under 44 ps and the port registers within the base's 44 ps of
  the mean. A root beside the port also removes the early clock of pair 3's
  DAC registers that costs the base's port paths at 800 ps.
- Regions and macros stay as they are. Every failing class lies inside a
  lane column or the east strip, the macro paths miss by their logic and
  not by their distance, and the capture macros keep 12 ps even on the
  base's tree. A change of outline, pins or macros would also change what
  the top sees.

Hold is repaired with the base's 10 ps margin, at the fast and the slow
corner. Power rises about in proportion to the clock, and the grid is the
base's, so the static drop is expected near 1.4% against the block's 1.5%.

Compact derivative
------------------

The compact derivative ``dpd_compact`` is the metal revision for a smaller
slot in the PHY: the same function and the same synthesized netlist at
888.8 ps, with the base's constraints, on a 2:1 die three rows lower than
the base's. It is a layout job with a floorplan of its own.

Outline
~~~~~~~

By the outline rule the metal revision's netlist needs the base's
outline: its standard cells take 6,548.9 µm² and the macro keep-outs
5,427.6 µm², so a core of 18,525 µm², which rounds to the base's 44 rows.
The slot is three rows lower, and the die stays 2:1 with the base's
margins:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - derivative
   * - core
     - 196.56 × 95.04 µm (44 rows)
     - 183.6 × 88.56 µm (41 rows)
   * - die
     - 198.72 × 99.36 µm, 19,745 µm²
     - 185.76 × 92.88 µm, 17,253 µm²
   * - starting utilization
     - 49.3%
     - 60.5%

The synthesized cells over the core outside the keep-outs give the 60.5%
(6,548.9 over 16,259.6 − 5,427.6 µm²). The 12.6% of area that the slot
saves comes out of the rows around the macros, which keep their size.

Floorplan
~~~~~~~~~

The data flow is the base's, and so is the order of the regions from west
to east: four lane columns, the pass-through fence in its 8.64 µm stretch
of the north and south edges, and the east strip. The floorplan stage
shares the free area so that every region reaches the same density, from
its own cells:

.. list-table::
   :header-rows: 1

   * - region
     - width
     - cells at synthesis
     - placed density, planned
   * - lane 0 (table flush with the west edge)
     - 32.64 µm
     - 972.3 µm²
     - about 70%, 75% routed
   * - lanes 1, 2, 3
     - 33.43, 33.41, 33.58 µm
     - 971.5, 970.5, 980.0 µm²
     - about 70%, 75% routed
   * - pass-through fence
     - 3.78 µm
     - 100.3 µm² (320 flops)
     - about 46%, 57% routed
   * - east strip
     - 46.76 µm
     - 2,540.2 µm²
     - about 70%, 73% routed

The planned routed density of about 75% comes from the layout's own
growth: scan flops add 634.7 µm² to the synthesized area, and the tree,
hold buffers, port buffers and spares about 6% more (section Area
accounting). It stays below the 80% bar, which leaves room for ECO buffers.
The final revision's filter band is not needed, since the function is the
metal revision's, so its 5% of the cells goes to all regions alike: the
east strip is 46.76 µm wide where the base's is 57.1 µm, and the lanes
lose no width to it.

The 41-row core leaves 9 µm between a column's capture macros (42 µm tall)
and its table (33.6 µm tall), against 15.4 µm in the base. The wires from
the east strip to lanes 0 to 2 cross the columns on M2, M4 and M6, and the
macros block M1 to M4. Stacked as in the base, the macros left M2 and M4
only in those 9 µm wherever both lie at the same x, and global routing sent
such wires round the north edge (a 31 µm connection took 166 µm in attempt
a1). Each column therefore holds its table at its west edge, as in the
base, and its capture pair beside it, from the table's east edge on.
No x then has both, so M2 and M4 stay open over the height of the capture
pair or of the table at every point of a column. The capture pair's pins
still face outward: the code macro's pins face west over the table, and the
residue macro's pins face east into the open rows of the column.

Halos and open rows are derived again:

- The halo stays 2 µm on every macro side within the core, for the taps
  that short rows beside a macro would lack and for the M4 pin vias. The
  table's and the capture pair's halos no longer meet, since the two lie at
  different heights.
- The open rows on each pin side drop from 5 to 4 µm. The base's routed
  layout put hold buffers on 15 nets into macro pins, at most 9 on one
  macro, and 4 µm beside a 42 µm pin edge holds about 60 µm of row length,
  room for several times that number with the lane's logic. With 5 µm the
  lane 3 residue macro's open rows would reach into the pass-through fence.

Pins
~~~~

The pins are the base's, on the same edges and in the same order, spread
by the base's rules over the shorter edges. Each pair's residues lie on the
north edge east of its capture pair, now 1.2 to 4.9 µm of edge for 16 pins
between the supply straps (3.3 to 6.0 µm in the base). The 160
pass-through bits keep their 8.64 µm stretch between the M5 and M7 straps,
in bit order. The west edge keeps its pins between lane 0's table and its
capture macros, in 6.5 µm less edge.

Supply grid
~~~~~~~~~~~

The grid keeps the base's widths and pitches: rails on M1 and M2, straps
of each net every 5.4 µm on M5, M6 and M7, the M7 straps 0.544 µm wide. On
the narrower outline there are 34 M7 straps of each net (36 and 37 in the
base). The top feeds them from its M8 straps, one of each net every 10.8 µm
at the base's heights above the die's south edge, only where they cross:
9 VSS and 8 VDD rows over the 92.88 µm die, 578 feed points against 657.
The same power in 12.6% less area raises the current density by about 14%,
so the drop is planned near 1.4% against the block's 1.5%, with the tables
setting it as in the base.

On this outline the top's last VDD strap lies 83.7 µm above the die's
south edge, 7 µm below the core's north edge (2.7 µm in the base), so the
top rows take their VDD current along the M5 straps from the M6 strap
below. The grid stage left two VDD M5 straps beside the residue macros of
lanes 1 and 3 ending at their last M6 crossing, 3.4 µm short of the north
edge, and the first layout dropped 1.56% on VDD in the top rows east of
lane 3's residue macro. The derivative's M5 straps therefore run through
the core, with the base's width and pitch. The grid stage can only run
them to the die's edges, where it makes them supply pins, so their M5
shapes are taken off the pins at the finish: the supply pins stay the M7 straps, as in
the base, and the M5 wires end at the die's north and south edges.

Area accounting
~~~~~~~~~~~~~~~

Layout adds cells to the synthesized netlist. By kind, from the routed
layouts of release 1.3 (``scripts/cell_kinds.py``, ``make cell-kinds``,
whose totals equal sign-off's ``synth_cells`` and ``placed_cells``):

.. list-table::
   :header-rows: 1

   * - kind
     - base ``dpd``
     - grade ``dpd_fast``
   * - synthesized
     - 41,260
     - 41,700
   * - spare cells
     - +480
     - +480
   * - clock tree: buffers, memory buffers, balancing pads
     - +682, +12, +425
     - +727, +12, +430
   * - port buffers
     - +581
     - +577
   * - repair buffers: slew, capacitance, fanout, long wires
     - +1,496
     - +1,692
   * - repair buffers: setup
     - +1,377
     - 0
   * - hold buffers
     - +2,386
     - +1,883
   * - ties
     - +442
     - +442
   * - logic of cones rebuilt for setup, net of the cells they replace
     - +406
     - +29
   * - other removed cells
     - −18
     - −11
   * - placed
     - 49,529
     - 47,961

The grade adds about 2,000 cells fewer at the shorter period for two
reasons. Setup repair before the tree, which sizes every cell at once,
met the base's clock by sizing alone and then still added 1,382 buffers
and rebuilt 877 cones for 0.7 ps; at 800 ps the same buffering made the
worst path worse, was taken back, and the grade closed by threshold-voltage
swaps. In the routed base every one of those buffers has at least 58.6 ps
of setup slack at SS, and half have more than 194 ps. The grade's tree,
with its root beside the port, is about 80 ps shorter, so the derated
spread between launch and capture clocks is smaller, and hold repair after
the tree padded 1,077 endpoints against the base's 1,367, mostly on the
scan links.

The derivative's settings leave out the buffering step of that repair
(``-skip_buffering`` in its placement stages), since those buffers go to
paths that met, and on the compact outline two weak ones on a 30 µm wire
missed by 84 ps on the global routes. Repair still buffers in its other
steps, so the setup buffers fall from 1,377 to 1,214, and the cones
rebuilt at placement from 877 to 92 (runs/signoff-compact.rst). The 10 ps hold margin stays: it is
the reserve for flat timing at the top, which reads hold inside the block
a few picoseconds worse than the block alone.

Clock tree
~~~~~~~~~~

The tree takes the speed grade's tree stage, with the root move, so a
root that the builder leaves more than 20 µm from its port moves beside
it. The mean insertion delay at SS is planned below the base's 407 ps,
with the port registers within 44 ps of the mean.

The branches are evened out on the placement and on the global routes, as
in the base. With the root at the west edge, the long trunks to the east
strip read slower on the global routes than they are once routed, and the
first routed layout had the east strip's registers about 30 ps earlier
than lane 0's, a skew of 45.1 ps at SS against the 44 ps bound. The
derivative's ECO stage therefore pads the earliest branches once more on
the routed layout's extraction, each with one pad cell, until every
register lies within 36 ps of the latest.

Low-power revision
------------------

The low-power revision ``dpd_lp`` carries the final revision's function,
cycle for cycle at every port, on the base's outline, pins, macros and
supply grid, so the top can take it in the final revision's place. Its
goal is 121.2 mW at the sustained window by sign-off's figure, the final
revision's 123.8 mW less 8% of its 33.0 mW outside the SRAM macros, and
70.5 mW with the specification's SRAM estimates.

Power breakdown
~~~~~~~~~~~~~~~

The breakdown is taken from the final revision's released layout and its
sign-off run (``make power-breakdown``, scripts/power_breakdown.py), at TT
over the sustained window of the workload (129,982 to 132,022 ns). A
combinational cell goes to the unit that holds most of the registers,
macros and output ports that its output reaches.

.. list-table:: Power by unit, final revision (mW)
   :header-rows: 1

   * - unit
     - cells
     - total
   * - lanes
     - 22,919
     - 13.762
   * - glitch correctors
     - 2,676
     - 1.831
   * - capture
     - 2,520
     - 0.480
   * - engine
     - 13,314
     - 7.152
   * - whitening filter
     - 2,168
     - 0.989
   * - registers and sequencer
     - 4,524
     - 0.228
   * - pass-through
     - 1,062
     - 1.206
   * - clock tree and clock gates
     - 1,260
     - 6.617
   * - port buffers, spares, scan outputs
     - 1,094
     - 0.812
   * - capture RAMs, timing views
     - 8
     - 25.352
   * - glitch tables, timing views
     - 4
     - 25.375
   * - SRAM estimates that sign-off adds
     - 12
     - 40.000
   * - block
     - 52,001
     - 123.803

.. list-table:: Power by kind of cell, final revision (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - total
   * - clock tree buffers and pads
     - 1,180
     - 3.081
     - 3.404
     - 6.489
   * - clock gates
     - 80
     - 0.065
     - 0.062
     - 0.127
   * - flops
     - 8,950
     - 11.822
     - 2.361
     - 14.186
   * - logic
     - 34,601
     - 4.319
     - 5.083
     - 9.414
   * - slew, capacitance and fanout repair
     - 1,171
     - 0.063
     - 0.348
     - 0.414
   * - setup buffers and rebuilt cones
     - 2,157
     - 0.124
     - 0.945
     - 1.072
   * - hold buffers
     - 2,338
     - 0.448
     - 0.124
     - 0.572
   * - port buffers
     - 580
     - 0.146
     - 0.600
     - 0.746
   * - ties and spares
     - 932
     - 0.055
     - 0.000
     - 0.055
   * - macros, timing views
     - 12
     - 48.450
     - 0.730
     - 50.727

Leakage is 1.574 mW, of which the macros draw 1.547 mW. The standard
cells leak 0.027 mW: 6,139 LVT cells 0.007 mW, 44,500 RVT cells 0.006 mW
and 1,350 SLVT cells 0.014 mW. Threshold voltage therefore has no leakage
to recover at TT. It does not move internal power either: the final
revision's 642 tree buffers taken from LVT to RVT changed the clock
group by less than 0.001 mW.

Of the 8,950 flops, 8,165 (91.2%) take their clock from one of the 80
clock gates. In the window the gates of the lane stages and of the glitch
correctors are open every cycle, since every pair runs at full rate, and
the engine's accumulator and stream gates are open 91% of the time, so
the flops' clock pins draw most of their 11.8 mW of internal power. Of the
4,621 flops clocked every cycle, 1,015 (1.306 mW) see data that does not
change in the window. For 842 of them (1.101 mW) that is the data's doing:
bits of the lanes' carry-save products (``product_carry``,
``product_sum``) and of the engine's accumulators that the workload's
coefficients leave at zero, whose other bits toggle. Only 173 flops
(0.205 mW) belong to registers that hold still as a whole, led by the
lanes' ``valid`` pipeline (28 flops), the table wait counter, the round
counter and the update index. Gating them would save at most 0.2 mW,
less the gates' own power.

The macros' own clocks are counted apart. Every macro clock pin runs at
the clock's full rate, 3.03 mW of clock pin power for each clock pin. The
capture RAMs are enabled 12.7% of the window (``ce_in``), and the
tables' write ports are never enabled in it (``wen_in``), while their
read ports read every cycle. The specification's estimates of 3.0 and
4.0 mW for each macro do not move with these clocks, but sign-off's
timing views do.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - cause
     - saving planned
     - timing cost
     - tested by
   * - memory clocks running while the memories are idle
     - about 33 mW of the macros' view power (8 × 3.03 mW × 87% and
       4 × 3.03 mW); none in the estimate
     - the memory's clock passes its gate, and the gate's enable must meet
       its setup half a leaf earlier than a register
     - RTL patch with its proof, in every layout
   * - setup buffering before the tree on paths that meet
     - about 0.5 mW of the 1.07 mW of setup buffers (their switched load
       stays on the drivers)
     - placed slack, bar −40 ps at SS before the tree
     - tree trial t1, attempt L1
   * - tree leaves of eight-fold buffers
     - about 0.9 mW (the final's tree with four-fold leaves in place of its
       eight-fold ones: clock group 6.59 to 5.68 mW)
     - clock slew under 45 ps at the registers, more leaves
     - tree trials t2 and t3
   * - twelve-fold trunk buffers, 437 balancing pads
     - about 0.3 mW
     - insertion delay, skew
     - tree trial t4, attempts L2 and L4
   * - hold padding to a 10 ps margin before routing
     - about 0.1 mW of the 0.57 mW of hold buffers
     - hold at FF after the ECO, bar +5 ps
     - tree trial t4, attempts L1 to L3
   * - cells sized up beyond what their paths need
     - up to 0.3 mW
     - setup at SS
     - power recovery of the repair on t2's tree
   * - leakage by threshold voltage
     - 0.0 mW: cells leak 0.027 mW
     - none
     - no attempt
   * - registers that never change, clocked every cycle
     - at most 0.2 mW
     - a gate for each
     - not taken: below the gates' own cost in area and tree branches

The layout causes add up to about 2.0 mW of the 2.6 mW that the estimate
bar needs, so that bar may stay out of reach without changes to the
datapath, which the function does not allow. The locked goal of 121.2 mW
is met by the memory clocks alone.

Parity derivative
-----------------

The parity derivative ``dpd_parity`` has the low-power revision's function
and adds odd parity to every memory word, for products that must detect
memory errors. It is laid out on the base's outline, pins, pin order and
M7 supply, so the top takes it in the base's slot. Its register, word and
error rules are those of the interface specification (Maladin-DPD
interface, section Parity derivative). The RTL change is a patch of its
own, applied after those of the final and low-power revisions.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size
     - count
     - use
     - orientation
   * - ``fakeram7_256x34``
     - 8.93 × 42.0 µm
     - 8
     - capture, two a pair; bits 33 and 32 hold the parity of the halves
     - code macro R0 with its pins west, residue macro MY with its pins
       east, back to back at the north edge
   * - ``fakeregfile_128x64``
     - 8.36 × 33.6 µm
     - 4
     - glitch table, as before
     - MY, pins east, at the south-west corner of its column
   * - ``fakeregfile_32x46``
     - 6.08 × 16.8 µm
     - 4
     - table parity, one a pair, 16 of its 46 bits used
     - R0, pins west, at the south-east corner of its column

Every macro keeps its M4 pins horizontal, since R0 and MY only mirror
east and west. The capture pair grows from 16.89 to 17.95 µm between its
outer edges (the residue macro stands 9.018 µm, a whole number of sites,
east of the code macro) and the parity files add four keep-outs of 8.08 ×
18.8 µm, lane 3's 10.08 µm wide since its east halo lies inside the column.
A parity file stands flush with its column's east edge, so its east halo
falls in the next column's table halo. The keep-outs grow from 5,427.6 to
6,196.9 µm².

Floorplan
~~~~~~~~~

The pins are the base's, copied from the base's floorplan, and the M7
straps are the base's as the grid script and outline are. The lanes need
the room of the new keep-outs, and the lane columns can only grow east,
because the tables and the DAC pins between them are fixed to within a few
µm. The pass-through fence therefore moves 3.24 µm east of the base's,
still under its pins' 8.64 µm stretch (its west edge at 139.97 µm, the
pins from 134.3 to 142.9 µm), and the columns share the area west of it so
that each gets free area in proportion to its pair's cells. Lane 3's pair
then has 7.25 µm of rows west of it, where its pin room needs 7 µm, so the
shift cannot grow much further while the residue pins stay east of the
pair. The rx nets reach the fence with a jog of about 3 µm.

The trial synthesis (44,363 cells against the low-power revision's
43,632, 9,026 registers, 94 clock gates) gives the regions below. The
low-power revision's routed densities came out 1.22 times its
synthesized densities in the lanes and 1.17 times in the east strip, from
scan flops, the tree, hold buffers, port buffers and spares, and the
estimates take the same growth.

.. list-table::
   :header-rows: 1

   * - region
     - width
     - cells at synthesis, low-power revision
     - cells at synthesis, derivative
     - synthesized density
     - routed density, estimated
   * - lane 0
     - 33.97 µm
     - 973.8 µm²
     - 1,000.5 µm²
     - 57.4%
     - about 70%
   * - lanes 1, 2, 3
     - 34.70, 34.72, 35.49 µm
     - 973.6, 973.9, 986.7 µm²
     - 999.3, 1,000.4, 1,020.8 µm²
     - 57.4%
     - about 70%
   * - pass-through fence
     - 3.78 µm
     - 100.3 µm²
     - 100.3 µm²
     - 
     - about 53%, as the low-power revision's
   * - east strip
     - 53.89 µm
     - 2,852.0 µm²
     - 2,888.6 µm²
     - 56.4%
     - about 66%

All regions stay below the 75% bar with about 5 points to spare, the
margin at which the compact derivative closed. The lanes grow by 26 to
34 µm² of parity trees and checkers each, the east strip by 37 µm² of
registers and engine checks. The spare kits keep the base's count and
spread, seven a lane column, eight in the east strip and two on each side
of the fence; a column's lattice of kit places is made finer only where
the parity file leaves too few open places on the base's.

Table-to-DAC path
~~~~~~~~~~~~~~~~~

Each table's read data leave its east pins for the correction sum and the
DAC port registers, which stand in the open rows between the table's pins
and the parity file's. The DAC pins of each pair lie 0.6 to 2.5 µm east of
the table's east edge and end 6.6 to 8.2 µm west of the parity file, so
the parity file covers none of them and the path keeps the low-power
revision's shape. The parity file's read data go west to the 17-input XOR
of each correction, registered beside its pins, and each table read bit
gains one load, its check's XOR input, beside the DAC adder. The read
address reaches the parity file from the same registers as the table's.

Power budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - low-power revision
     - derivative, budget
   * - capture macros, timing views
     - 4.2 mW
     - about 4.4 mW, two more bits a word
   * - tables, timing views
     - 13.4 mW
     - 13.4 mW
   * - parity files, timing views
     - 
     - about 12 mW, their read clocks at full rate with the tables' (about
       3 mW each); their write clocks are gated by the tables' write enables
   * - macro estimates that sign-off adds
     - 40.0 mW
     - 56.0 mW (3 mW a capture macro, 4 mW a table and a parity file)
   * - clock tree and gates
     - 6.2 mW
     - about 6.3 mW, four more macro clock pins and the checkers' flops
   * - logic, flops and buffers
     - 26.5 mW
     - about 27.3 mW, the parity trees of every write and the checkers of
       every read, which toggle with the lanes' table reads at full rate
   * - sign-off's figure
     - 90.4 mW
     - about 119 mW
   * - with the specification's SRAM estimates (``make power-estimate``)
     - 72.7 mW
     - about 90 mW

The derivative has no power goal of its own. Sign-off's figure counts the
SRAMs twice, by their views and by the estimates, and the figure with the
estimates alone is the one to compare with the specification.

RTL freeze
----------

The RTL of the base revision is frozen at commit 797c45f, at
``MEMORY_DEPTH`` = 4. The outline was fixed from its synthesized netlist by
the 50% rule. The first outline (core 190.188 × 97.2 µm, die
192.348 × 101.52 µm) was 2:1 at the core only. It was derived again at 2:1
on the die, with the RTL unchanged: core 196.56 × 95.04 µm, die
198.72 × 99.36 µm, die area 19,745 µm². This outline is frozen for the
final revision too. A later change of the RTL needs a reason from a
report, a review or a failing test, given in its commit.

Status
------

The parity derivative ``dpd_parity`` is built and signed off by run
clean17 with its power and drop standing in on their pending rows, towards
release 1.6, which is not made yet (runs/signoff-parity.rst). Release 1.5
adds the low-power revision ``dpd_lp``, the final revision's function with
gated memory clocks and its own clock tree on the base's floorplan
(runs/signoff-lp.rst). The other five levels are those of
release 1.4, commit cf6a412, rebuilt byte for byte: the base revision
``dpd``, the metal revision ``dpd_metal1`` and the final revision
``dpd_final`` of release 1.2, the speed grade ``dpd_fast`` of release 1.3
(runs/signoff-fast.rst) and the compact derivative ``dpd_compact`` of
release 1.4 (runs/signoff-compact.rst). Power and static drop are taken
at the sustained workload (runs/signoff-power.rst). Release 1.3 was
commit adbf422, release 1.2 commit 0634709, release 1.1 commit a6d1f9a and
release 1.0 commit 9a07b10.
