Parity derivative dpd_parity
============================

The parity derivative has the low-power revision's function with odd parity
on every memory word (Maladin-DPD interface, section Parity derivative),
laid out on the base's outline, pins, pin order and M7 supply with 16
macros of its own (doc/plan.rst section Parity derivative, ``make
parity-layout``). Its RTL change is ``eco/dpd_parity.patch``, applied after
the three revision patches. It is signed off by ``signoff/dpd_parity.toml``
against the locked limits. Attempts p1 to p5 were built in a development
folder and judged after the tree, at the global route and routed; p5 is
the chosen one, signed off in run d5 of the same folder. Run clean17
rebuilt it from a clean checkout of commit 544f464 with ``--record``, byte
for byte (final DEF sha 59d2a9b1...), and its sign-off figures equal d5's
(runs/signoff-release.rst).

Function
--------

The final revision's testbench runs on the derivative with one line
changed, the revision it expects (``REVISION = 8'h13``), and passes its
twelve runs. Nine parity tests written from the specification
(``tb/dpd_parity_tb.sv``) run in sign-off's coverage and mutants as an
extra bench and, as ``make parity-tests``, in the simulator from a random
start. ``make prove-parity`` proves each wrapper's read data equal to the
low-power revision's from equal contents, and its checkers silent on every
word written without injection and raised on every injected one, by
k-induction (four tasks, about 3 minutes); ``make prove-parity-bad`` gets a
counterexample for each of seven broken copies, among them an inverted
parity bit and a parity mask that ignores the table's write mask. ``make
parity-same-rtl`` holds the tree to the low-power revision's outside the
files that the patch names. The model's parity layer has 18 self-tests
(``tests/test_parity_model.py`` in the derivative's tree).

Trial synthesis and regions
---------------------------

The trial synthesis gave 44,363 cells against the low-power revision's
43,632, with 9,026 registers (76 more) and 94 clock gates; the chosen RTL,
with a write gate of its own for each parity file, gives 44,380. The lanes
grow by 26 to 33 µm² of parity trees and checkers each and the east strip
by 39 µm². The floorplan shifts the pass-through fence 3.24 µm east and
shares the lane area by cells (plan, section Parity derivative). Estimated
before layout and routed in p5:

.. list-table::
   :header-rows: 1

   * - region
     - synthesized density
     - routed, estimated
     - routed, p5
   * - lanes 0 to 3
     - 57.4%
     - about 70%
     - 68.2 to 68.9%
   * - pass-through fence
     -
     - about 53%
     - 52.0%
   * - east strip
     - 56.4%
     - about 66%
     - 65.1%

Attempts
--------

Each attempt ran from the floorplan or the tree to the routed ECO. Slacks
are the ECO stage's own at SS (setup) and FF and SS (hold); insertion and
skew are the clock report's on the extracted layout at SS; scan-link hold
buffers are counted by ``scripts/scan_hold.py`` on the routed netlist. The
pictures after the tree and the congestion maps of the global route are
``runs/parity/pN_tree.png`` and ``pN_congestion.png``.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup, hold FF / SS
     - ``clk`` mean, latest, skew
     - hold buffers, on scan links
     - result
   * - p1
     - floorplan, chains reordered by leaf after the tree, the low-power
       revision's back end
     - +16.5, +8.9 / +19.8 ps
     - 361.3, 382.5, 39.1 ps
     - 2,158, 409
     - One write gate clocked both the table and its parity file, a column
       apart: the gates reached the macros 612 to 647 ps after the root
       before balancing, the tree's target rose to 386 ps, and sign-off
       found four slew (0.586 ns) and capacitance (55.3 fF) misses on
       them.
   * - p2
     - a write gate for each parity file; the check's offset taken every
       cycle (it missed setup at global route from the far end of the
       read port)
     - +8.1, +10.0 / +14.6 ps
     - 351.2, 383.1, 67.8 ps
     - 1,798, 340
     - The memory gates, of drive 1 on 25 fF pins, came about 100 ps
       after the registers, and balancing moved them onto the trunks:
       every register came 45 ps later on average and the skew doubled.
   * - p3
     - memory clock gates of drive 3
     - +21.0, +9.9 / +13.6 ps
     - 318.3, 339.5, 39.0 ps
     - 1,164, 237
     - Sign-off found ``scan_in[2]`` driving a flop directly: the
       reordering had linked a chain's new first flop to the port and
       removed its input buffer. With the estimates the VDD drop was
       2.47% at pair 1's parity file (17.3 mV).
   * - p4
     - the reordered chains keep their scan input buffers
     - +17.3, +9.8 / +13.3 ps
     - 318.1, 339.6, 39.3 ps
     - 1,162, 225
     - The drop is p3's.
   * - p5
     - a grid of its own over each parity file: M5 straps 0.216 µm wide at
       1.2 µm and M6 straps of its own, tied to the M7 straps above
     - +22.2, +9.9 / +21.8 ps
     - 318.8, 332.9, 30.4 ps
     - 1,081, 174
     - Chosen. The layout's own drop estimate at the worst parity file fell
       from 18.0 to 4.7 mV, and the stand-in's drop to 1.43% on VDD.

Power and drop were measured for p3 and p5 alone, by the stand-in run (below);
p1, p2 and p4 were judged by timing, clocks and hold buffers, since their
changes touch no power beyond the tree's.

Every attempt's global route ended with a few dozen gcell edges one or two
tracks over, none short of tracks by more, at the code macro pins of lane
3 as in the low-power revision (124 to 127% of what the router can fill
there), and detailed routing left no marker.

Sign-off of p5
--------------

Run d5 signed off p5 in the development folder (``signoff run
signoff/dpd_parity.toml``, commit ddfaece): 27 checks passed, the record
was not written (the run had no ``--record``), and power, drop and the drop
goal stood open on their pending rows. From its report:

.. code-block:: text

   slack setup/func/SS 0.032697 ns (at least 0), g_pair[0].u_capture.res_count[9]$_SDFFE_PP0P_/QN
         to g_pair[0].u_capture.u_res_ram.u_macro/wd_in[32]
   slack hold/func/FF 0.007965 ns (at least 0), g_pair[2].u_capture.res_count[9]$_SDFFE_PP0P_/QN
         to g_pair[2].u_capture.u_res_ram.u_macro/ce_in
   slack hold/func/SS 0.016898 ns (at least 0)
   clocks port_skew/func/SS/clk 0.01145 ns (at most 0.04444), 0 of 507 port registers over
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
   coverage lines 100 %, 886 of 886; branches 100 %, 374 of 374
   SIGNOFF FAIL dpd_parity (not signed off): 27 passed; failed: record; open: power, ir, goals

The mean ``clk`` insertion at SS is 324.0 ps against the bar of 348 ps, the
skew 29.8 ps, 50,996 cells are placed with 2.2% SLVT, and the ``clk`` root
stands 2.3 µm from its port. The worst setup path ends at a capture
macro's parity bit: the residue write counter feeds the address and, through
the write data's parity tree after the port registers, bit 32 of the word.
The worst hold at FF is a capture enable.

Of the two surviving mutants, 92 is the ``basis_valid`` survivor of every
level (``make prove-basis``). Mutant 19 holds pair 3's parity write gate
open, so the parity file's write port is clocked in every cycle and still
writes only with its write enable; ``make prove-parity-gate`` proves the
table wrapper so changed equal to the one as written at every port.

Scan-link hold buffers
----------------------

The chains are stitched by location before the tree. The tree stage then
reorders each chain by clock leaf (``flow/restitch.tcl``): each chain keeps
its flops, its ports and its last flop, and takes the leaves in a snake over
its stripe with each leaf's flops in a snake. Links across leaves fall from
3,899 to 969 over the nine chains in p5. Counted as a hold buffer that drives a
scan input, or another hold buffer on a scan link:

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - on scan links
   * - low-power revision, run clean16
     - 2,717
     - 1,410 (51.9%)
   * - parity derivative, p5
     - 1,081
     - 174 (16.1%)

``make parity-scan-hold`` holds the derivative's count below the low-power
revision's, and ``make scan-hold-bad`` refuses a case with two scan-link
hold buffers against a bound of one.

Table-to-DAC paths
------------------

``make table-paths`` times the worst path from each table's read pins and
each parity file's at SS with sign-off's extraction, on run d5's layout and
on the low-power revision's of run clean16:

.. list-table::
   :header-rows: 1

   * - pair
     - low-power revision, table
     - derivative, table
     - derivative, parity file
   * - 0
     - +153.5 ps, to ``correction[17]``
     - +121.2 ps, to ``partial_1[17]``
     - +182.2 ps, to its check
   * - 1
     - +120.9 ps, to ``correction[17]``
     - +37.3 ps, to ``partial_2[15]``
     - +180.4 ps
   * - 2
     - +103.1 ps, to ``partial_1[11]``
     - +108.6 ps, to ``correction[17]``
     - +176.4 ps
   * - 3
     - +138.4 ps, to ``correction[17]``
     - +101.6 ps, to ``partial_1[16]``
     - +162.8 ps

Pair 1's path is the one to watch. Its logic is the low-power revision's,
an inverter and ten gates of the partial sum's carry, but the table's read
clock reaches the macro at 350.9 ps and the endpoint's at 307.6 ps, so 43
ps of the period go to skew; the macro clock pins are balanced to the
registers' mean, and this register hangs on an early leaf. The parity
files' reads end at their own checks' flops, 163 to 182 ps early, and each
table read bit gains one load, its check's XOR input. The DAC ports keep
+88.2 ps of output setup at SS.

Power and drop
--------------

Sign-off's power and drop checks stop on the locked estimate of
``fakeram7_256x32``, a macro that the derivative replaces ("power.macro_mw:
fakeram7_256x32 must be a macro of the layout, with a power above zero"),
so they stand in signoff/pending with ``tool:`` reasons. ``make
parity-power`` runs them from a copy of the configuration whose limits
leave out that one line, with the bench beside them for the window's
figures. At the sustained window, TT (estimates, SRAMs by their
typical-only views and the specification's figures):

.. list-table::
   :header-rows: 1

   * - figure
     - low-power revision, clean15
     - derivative, p3
     - derivative, p5
   * - sign-off's power, SRAMs counted twice
     - 90.4 mW
     - 118.9 mW
     - 118.8 mW
   * - with the specification's SRAM estimates (``make power-estimate``)
     - 72.7 mW
     -
     - 88.3 mW
   * - static drop VDD, VSS
     - 0.93%, 0.75%
     - 2.47%, 1.75%
     - 1.43%, 1.29%
   * - standard cells at SS, TT, FF (``make parity-power-corners``)
     - 26.3, 32.7, 42.7 mW
     -
     - 25.8, 32.4, 42.1 mW

The estimate rises by the specification's 16 mW for the four parity files
(4 mW each, an upper figure) and falls 0.3 mW in the standard cells, where
the parity trees and checkers add less than the hold buffers that the
reordered chains save. Sign-off's figure rises by those 16 mW and by the
parity files' own view power, their read clocks running with the tables'
every cycle. The worst drop of both rails lies at a parity file: in p3
17.3 mV on VDD at pair 1's, under the base's macro grid of two 0.12 µm M5
straps, in p5 9.99 mV at pair 3's with its own grid. ``doc/drop_vdd_parity.png``
is p5's VDD map.

What failed on the way
----------------------

- The floorplan check first found lane 3's column from a tie cell named
  after a parity file's pins that stood in the east strip; it now takes a
  region's pair from its registers.
- The power and drop checks of sign-off cannot run with the locked
  limits (above).
- The four-state simulator leaves the contents of unloaded tables unknown,
  and their parity too, so the parity test ``disabled`` fails there from
  an unknown start; ``make parity-tests`` runs the tests from a random
  two-state start, as sign-off's bench does.
