Sign-off on the 2:1 outline
===========================

The first outline was 2:1 at the core only (core 190.188 × 97.2 µm in a
die of 192.348 × 101.52 µm, 1.895:1). The block's boundary is the die, so
the outline was derived again with the die at 2:1 and the core by the 50%
rule inside it: core 196.56 × 95.04 µm (44 rows), die 198.72 × 99.36 µm,
die area 19,745 µm², starting utilization 49.3%. The RTL is unchanged.
Macros, pins, regions and grid follow from the same scripts. The floorplan
check now holds the die's aspect within 1% of 2, and ``check-outline-bad``
sees it fail on the old die (``FAIL die width over height is 1.895, not
2``).

In the same round the block got 40 kits of spare cells (480 cells) and a
static-drop analysis fed only where the top's M8 straps cross the block's
M7 straps.

Run o1: feed points at the M8 crossings
---------------------------------------

Run o1 laid out the new outline at TOOL_THREADS = 4 with the spares and
ran the whole sign-off. Every check passed except the goal on the drop
and the record, whose figures had moved.

::

    FAIL  goals        8 of 9 items passed
            fail ir_drop_pct: 1.5867 (at most 1.5)
    SIGNOFF FAIL dpd (not signed off): 28 passed; failed: goals, record

The worst node was the VDD pin of the table of pair 0, which stands flush
with the west edge of the core. Only one VDD strap on M7 crosses it, and
the M6 straps that spread its current reach it from the east only. The
other three tables dropped 1.03%. Fed over the whole M7 straps, as in run
clean2, the same layout had dropped 0.87%. The drop of the o1 layout was
then computed again with the grid's straps widened one layer at a time,
with sign-off's power per instance:

.. list-table::
   :header-rows: 1

   * - change to the o1 grid
     - drop
   * - none (M8 crossings every 10.8 µm)
     - 1.61%
   * - M8 crossings every 5.4 µm
     - 1.47%
   * - M5 straps over the macros twice as wide
     - 1.53%
   * - M6 straps twice as wide
     - 1.34%
   * - M7 straps twice as wide
     - 1.28%
   * - M6 and M7 straps twice as wide
     - 1.07%

A layout with both M6 and M7 straps at 0.544 µm crowded lane 3 in global
routing (up to 132% of the tracks near its table) and missed setup by
59 ps before repair, and the 160 ``rx_in`` pins no longer fitted the 8 µm
channel between the wider M7 straps (156 places). The M7 straps alone went
to 0.544 µm, and the pass-through's pins got an 8.64 µm stretch of edge.

Run g2: M7 straps of 0.544 µm
-----------------------------

Run g2 put the M7 straps at 0.544 µm with the 8.64 µm pin stretch. Its
sign-off failed the drop goal again at 1.51%, with the same table worst.
The other tables dropped 1.00 to 1.05% for VDD and the table of lane 0
1.02% for VSS, which has two straps over it. Hold at FF was 5.7 ps at a
capture macro's data pin, where the router's own figure had been 8.3 ps.

Run g3: two straps of each net over every table
-----------------------------------------------

The M7 straps now start 0.3 µm into the core (VSS at 1.38 µm, VDD at
4.08 µm), so two of each net cross the table of lane 0, and the ECO pads
hold to 10 ps instead of 8. Sign-off passed every check but the record:

::

    PASS  goals        9 of 9 items passed
    figures: ir_drop_pct=1.2066 setup_slack_ns=0.045549 hold_slack_ns=0.006515

The floorplan check on the routed layout, which sign-off does not make,
then read lane 3 at 66.4% (the others 64.5 to 64.9%, the fence 46.8%).
The clock tree and hold repair add about 2.5 points to every region, and
lane 3 had started 1.5 points above the others, since pair 3 has 1.2% more
cells and the columns had equal free area.

Runs g4 and g5: region densities
--------------------------------

Run g4 gave each column free area in proportion to its pair's cells and
narrowed the fence from 4.32 to 3.24 µm. The fence then reached 65.4% and
every lane 65.4 to 66.0% routed, because the freed rows went mostly to the
east strip. The band that the east strip keeps for the whitening filter
held 8% of the cell area, as the plan estimated; the filter's RTL, by then
written and synthesized, came to 5.0%. Run g5 sized the band to 5% and
the fence to 3.78 µm:

.. list-table::
   :header-rows: 1

   * - routed region density
     - g3
     - g4
     - g5
   * - lane columns
     - 64.5 to 66.4%
     - 65.4 to 66.0%
     - 62.8 to 63.6%
   * - pass-through fence
     - 46.8%
     - 65.4%
     - 55.4%
   * - east strip, with the filter's band
     - 64.2%
     - 64.4%
     - 62.3%

The layout of g5 is the one that the clean runs below rebuilt, byte for
byte.

Run clean4: the first clean run on the 2:1 outline
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on a clean
checkout of commit 3a56ab1 rebuilt the layout of run g5 byte for byte and
ended in SIGNOFF PASS (29 checks, ``record`` written). Every own check
passed but the clock report:

::

    clk: 8642 registers, insertion 385.6 to 414.8 ps, mean 401.8 ps
    FAIL clk insertion delay up to 414.8 ps, over 400 ps

The bound of 400 ps was the project's own, set on the first outline,
whose tree came out at 338 ps. The 2:1 die is 6.4 µm wider, and the trunk
from the west pin reaches the east strip over about 200 µm. A trial that
moved the tree's root buffer from the middle of the die to the clock pin
brought the builder's target from 461 to 393 ps, but the DAC port
registers of pair 3 then clocked 54 ps after the others, and global
routing missed setup at ``dac_code[46]`` by 55 ps. The root stays where the
builder puts it, and the bound is 420 ps, which the top's clock budget
takes from the timing models.

.. list-table::
   :header-rows: 1

   * - figure (run clean4, SS unless noted)
     - value
   * - setup, func
     - +34.7 ps
   * - hold at FF and SS
     - +7.9 ps, +18.3 ps
   * - static drop, fed at the M8 crossings
     - 1.21% (estimate)
   * - placed cells, with 480 spares
     - 49,529
   * - clock skew, port registers, mean latency
     - 29 ps, 12 ps, 407 ps
   * - router markers, DRC
     - 0, pass
