Clock trees of the relaid levels held to their bounds
=====================================================

Misses
------

With the abort mend every level was laid out again (run r2), and run
clean18 found three clock reports failing (``make clock-report`` and its
level counterparts, one session a corner, on each layout's own
extraction):

.. list-table::
   :header-rows: 1

   * - level
     - ``clk`` registers at SS, run clean18
     - the report's bounds
   * - ``dpd_final``
     - 331.5 to 376.5 ps, mean 351.4 ps, skew 45.0 ps
     - skew 44 ps, latest 420 ps
   * - ``dpd_lp``
     - 320.4 to 361.4 ps, mean 336.1 ps, skew 41.0 ps
     - skew 44 ps, latest 357 ps
   * - ``dpd_parity``
     - 344.4 to 371.1 ps, mean 355.5 ps, skew 26.7 ps
     - skew 44 ps, latest 348 ps; the specification's bar on the mean,
       348 ps

Causes
------

The figures below come from the databases of run clean18, read again
with scripts of the investigation that are not kept (the register
arrivals as the clock report takes them, each with its chain of
repeaters, and the tree stage run up to its balancing).

Parity derivative. Before balancing, the tree stage's estimate put the
register branches at a median of 340.0 ps at SS, and two at 400.5 and
400.3 ps: the pass-through's south stage and pair 3's glitch-table read
registers, at the south edge east of the middle. Their trunk runs from the
root beside the west pin through seven repeaters at x = 2, 68, 33, 33,
102, 68 and 103 µm to their leaves at 127 and 140 µm; two of its stages
take 61 and 69 ps at SS. Pairs 1 and 2 hang on the same trunk at 385 to 387 ps. The balancing
takes the latest register branch as its target, so every other branch was
padded to 400.5 ps, and the route stage's balancing raised that to
413.1 ps. Once extracted, the latest register came 42 ps under the route
stage's target, still 23 ps over the report's bound.

Final and low-power revisions. Their trees were balanced within 3 ps on
the global routes, but once extracted they spread by 45 and 41 ps. In the
final revision the gated registers behind more balancing pads came out
later: a mean of 344.1 ps behind two pads, 358.1 ps behind four and
370.8 ps behind six. The branches that the estimate reads earliest take
the most pads, so the pattern fits an estimate that reads the long trunks
slower than they are once routed, the effect that the low-power ECO's pad
trim already answers. In the low-power revision one branch at the route
stage lay 31 ps above the median and raised the target from the tree
stage's 370.0 to 398.4 ps; once extracted, the latest registers, behind
pair 1's stage-7 lane gate and a pad of the route stage, came at
361.4 ps.

Change
------

Commit 9523c72 adds two steps to the flow (``flow/backend.tcl``), each
taken only by a level that sets it:

- Before the tree and route stages set their balancing target, each
  register branch that lies more than a spread above the median steps the
  repeater nearest to it one threshold voltage faster: its own leaf, then
  its pads and the trunk above it, but no repeater that also drives a
  branch at or below the median. A repeater that several late branches
  share steps once a round, for up to eight rounds.
- At the start of the ECO stage, on the routed layout's extraction, the
  tree is trimmed at SS by threshold voltage alone, which needs no new
  wires. In rounds, the window of the bound's width that holds the most
  registers and memories is found; each sink after it steps the repeater
  nearest to it one threshold voltage faster, each before it one slower,
  where no sink below that repeater lies on the window's other side. The
  ECO's repair then runs on the trimmed tree.

``dpd_lp`` and ``dpd_parity`` take spreads of 30 ps at the tree stage and
10 ps at the route stage and the trim at 36 ps of late arrivals
(``flow/lp.mk``); ``dpd_final`` takes the trim alone (``flow/final.mk``).
The other levels set neither, and the final revision's tree stage, which
runs the same script as the base's, gave clean18's database byte for
byte.

Commit 816c9f0 adds a third step, which ``dpd_parity`` alone takes: after
the ECO's route, each hold end under 8 ps at FF gets a hold buffer ahead
of its pin, and only the nets of those buffers are routed again (section
Run r5).

Trials
------

Each trial ran the changed stages on a copy of a database of run clean18
or, from t8 on, of run r4, the project's clock report judging the result
at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - trial
     - levels and settings
     - result
   * - t1
     - ``dpd_parity``, spreads 30 and 10 ps stepping any repeater above a
       late branch
     - the tree stage's target from 400.5 to 368.6 ps (18 steps), the
       route stage's 374.5 ps; registers 298.9 to 336.9 ps, mean 320.4 ps,
       skew 38.0 ps; setup after the ECO +21.3 ps
   * - t2
     - ``dpd_lp`` and ``dpd_final``, the same
     - skew 45.6 and 49.8 ps, both failing; in the low-power revision the
       route stage stepped 111 repeaters, shared trunks among them, and
       its median fell from 373.1 to 336.1 ps, so that the extracted
       branches spread further. The steps were then kept to repeaters
       that no branch at or below the median uses.
   * - t3
     - ``dpd_final``, a trim of registers only, each late or early one
       against the median
     - 193 repeaters in one round; registers 338.0 to 372.6 ps, skew
       34.6 ps; setup after the ECO +35.7 ps
   * - t4
     - ``dpd_lp`` and ``dpd_parity``, spreads kept to late-only repeaters
       and the trim of t3
     - ``dpd_parity``: registers 299.9 to 335.5 ps, mean 324.3 ps, skew
       35.6 ps, every check passing; ``dpd_lp``: registers 316.3 to
       348.7 ps, skew 32.5 ps, but a capture RAM's clock pin 47.9 ps from
       the register mean, over the report's 44 ps. The trim now takes the
       memories too.
   * - t5
     - ``dpd_lp``, the trim of t4 with the memories
     - 918 repeaters in three rounds, since every sink on the early side of
       the median stepped; stopped. The trim now steps only the sinks
       outside the densest window.
   * - t6
     - ``dpd_final`` and ``dpd_lp``, the committed steps
     - the layouts of run r4, byte for byte
   * - t7
     - ``dpd_lp`` and ``dpd_final``, a trim with windows at both the slow
       and the fast corner
     - ``dpd_lp`` did not converge in eight rounds (644 repeaters, 340.3
       to 400.3 ps of late arrivals at SS); dropped
   * - t8
     - ``dpd_lp`` on run r4's routed database, the trim stepping late sinks
       faster only
     - 179 repeaters; skew 41.6, 36.9 and 42.0 ps at SS, TT and FF;
       dropped
   * - t9
     - ``dpd_lp`` on run r4's routed database, the trim stepping each sink's
       chain once only
     - 166 repeaters; skew 40.5, 33.1 and 43.3 ps at SS, TT and FF;
       dropped
   * - t10
     - ``dpd_parity`` on run r4's routed database, the ECO's hold margin
       raised from 10 to 14 ps
     - hold at FF +13.9 ps by the flow's extraction, but 362 ends repaired
       against 138 and setup at SS down from +25.8 to +1.7 ps; dropped
   * - t11
     - ``dpd_parity`` on run r4's routed database, hold ends under 8 ps at
       FF after the ECO's route buffered (commit 816c9f0)
     - nine ends took a ``BUFx2_ASAP7_75t_R``, their nets alone routed
       again; hold at FF +8.0 ps, setup at SS +25.8 ps; run r5

Run r4
------

Run r4 laid out the three levels again from the tree stage with commit
9523c72 (``make final-layout lp-layout parity-layout``) in a copy of run
clean18's folder; the three took 13 minutes side by side. The tree and
route stages of ``dpd_parity`` stepped 18 and 9 repeaters and set targets
of 368.6 and 377.4 ps (400.5 and 413.1 ps before); ``dpd_lp``'s stepped 1
and 4 and set 357.2 and 393.1 ps (370.0 and 398.4 ps). The ECO's trim
stepped 77 repeaters in ``dpd_final``, 254 in ``dpd_lp`` and 5 in
``dpd_parity``. The clock reports:

.. list-table::
   :header-rows: 1

   * - level, corner
     - ``clk`` registers, run r4
     - run clean18
   * - ``dpd_final`` SS
     - 338.0 to 374.9 ps, mean 351.9 ps, skew 36.9 ps
     - 331.5 to 376.5 ps, mean 351.4 ps, skew 45.0 ps
   * - ``dpd_final`` TT
     - 245.2 to 269.3 ps, skew 24.2 ps
     - 243.8 to 269.3 ps, skew 25.5 ps
   * - ``dpd_final`` FF
     - 191.9 to 217.3 ps, skew 25.5 ps
     - 191.7 to 217.3 ps, skew 25.6 ps
   * - ``dpd_lp`` SS
     - 309.8 to 346.1 ps, mean 326.5 ps, skew 36.3 ps
     - 320.4 to 361.4 ps, mean 336.1 ps, skew 41.0 ps
   * - ``dpd_lp`` TT
     - 223.5 to 259.2 ps, skew 35.7 ps
     - 233.4 to 255.6 ps, skew 22.2 ps
   * - ``dpd_lp`` FF
     - 173.7 to 215.0 ps, skew 41.3 ps
     - 179.1 to 208.4 ps, skew 29.3 ps
   * - ``dpd_parity`` SS
     - 300.0 to 336.4 ps, mean 325.3 ps, skew 36.3 ps
     - 344.4 to 371.1 ps, mean 355.5 ps, skew 26.7 ps
   * - ``dpd_parity`` TT
     - 216.2 to 244.1 ps, skew 27.9 ps
     - 244.8 to 266.8 ps, skew 21.9 ps
   * - ``dpd_parity`` FF
     - 168.7 to 192.3 ps, skew 23.6 ps
     - 187.1 to 209.7 ps, skew 22.6 ps

Every check of the three reports passed: the memories lie within 18.7,
25.4 and 9.0 ps of the register mean at SS, and the port registers within
19.2, 19.0 and 13.1 ps. The low-power revision's skew at TT and FF grew
by 13.5 and 12.0 ps: the trim works at SS, and a step of threshold voltage
moves a branch by less at FF than at SS, so the branches that it made
slower at SS lie earliest at FF (pair 1's glitch entry gate, behind three
RVT repeaters, at 173.7 ps) and those it made faster latest. t7 tried to
hold both corners and did not converge; t8 and t9, which stepped fewer
repeaters, left more skew at SS and at FF.

Commit 76fbb51 took the three levels' views (only their Liberty changed)
and digests from run r4; the metal revision, built again in the same
folder at 9523c72, gave run r3's digests.

Sign-off
--------

Run clean18c signed off the three levels of run r4 in that folder at
commit 76fbb51, each with ``make signoff-level-LEVEL
SIGNOFF_FLAGS=--record`` (``TOOL_THREADS`` 4, ``SIGNOFF_THREADS`` 4, the
three side by side beside a CI run). Each level's build made its sources,
netlist and layout again from the start, and each layout came out byte for
byte run r4's. ``dpd_final`` and ``dpd_lp`` gave SIGNOFF PASS (30 checks;
the sign-off command took 48 and 49 minutes), and every own check of both
passed, the clock reports among them:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dpd_final``, run clean18c
     - run clean18
     - ``dpd_lp``, run clean18c
     - run clean18
   * - setup at SS
     - +46.2 ps
     - +37.3 ps
     - +24.6 ps
     - +19.9 ps
   * - hold at FF and SS
     - +7.5, +14.1 ps
     - +7.5, +14.1 ps
     - +7.4, +7.5 ps
     - +7.3, +14.0 ps
   * - sign-off's ``clk`` skew, mean insertion, port registers
     - 35.7, 358.9, 17.7 ps
     - 42.4, 358.5, 20.6 ps
     - 44.2, 335.1, 21.9 ps
     - 36.8, 344.1, 18.2 ps
   * - power, with the SRAM estimates
     - 124.4 mW, 73.6 mW
     - 124.4 mW, 73.6 mW
     - 90.2 mW, 72.6 mW
     - 90.3 mW, 72.7 mW
   * - drop, VDD and VSS
     - 1.23%, 0.97%
     - 1.23%, 0.97%
     - 0.98%, 0.99%
     - 0.89%, 0.92%
   * - placed cells, SLVT share
     - 52,806, 2.2%
     - 52,827, 2.2%
     - 51,673, 3.2%
     - 51,723, 2.7%

Sign-off's skew of ``dpd_lp``, 44.2 ps, has no bound in sign-off; the
project's clock report, which holds each corner's registers to 44 ps,
read 36.3, 35.7 and 41.3 ps. The low-power revision's hold at SS fell from
+14.0 to +7.5 ps, within the block's +5 ps.

``dpd_parity`` gave SIGNOFF OPEN on its three ``tool:`` rows, as before,
with a mean ``clk`` insertion of 331.6 ps and setup of +35.5 ps at SS, but
hold at FF of +4.5 ps, under the block's own +5 ps: a scan link from the
engine's leaf into the register bank's step-gate branch, whose clocks lie
34 ps apart, which the ECO's route had left at +6.0 ps by the flow's
extraction. Its own checks were stopped, and the layout made again.

Run r5
------

Run r5 made the parity derivative's layout again in the same folder with
commit 816c9f0 (``make parity-layout``): its tree and route stages gave
run r4's databases, and its ECO, as in trial t11, buffered the nine hold
ends that its route left under 8 ps at FF, each with a
``BUFx2_ASAP7_75t_R`` ahead of its pin, and routed only their nets again:
six scan links into the register bank and the sequencer, and the D pins of
three of pair 3's ``code_word`` registers. The flow then read hold at FF
as +8.0 ps and setup at SS as +25.8 ps. The clock report read the same
trees as run r4's, to 0.1 ps. The low-power revision, laid out again
with the same ECO script, which it runs without the floor, gave run r4's
layout byte for byte. Commit c526837 took the derivative's views and
digests from run r5.

Run clean18d signed off the parity derivative of run r5 in the same
folder at commit c526837 (``make signoff-level-dpd_parity
SIGNOFF_FLAGS=--record``), after its build had made the sources, netlist
and layout again from the start, byte for byte run r5's layout:

SIGNOFF OPEN on the same three ``tool:`` rows as before (power, drop
and the drop goal, with ``make parity-power`` standing in), 27 checks
passed. Setup at SS is +35.5 ps, hold at FF and SS +6.6 and +21.8 ps,
sign-off's mean ``clk`` insertion 331.6 ps against the bar of 348 ps
(361 ps in run clean18), its skew 36.4 ps and the port registers within
12.3 ps; 50,765 cells are placed. All 27 own checks passed: the clock report
as in run r5, the stand-in of ``make parity-power`` with 118.8 mW and a
drop of 1.43% on VDD and 1.28% on VSS (119.0 mW, 1.43% and 1.28% in run
clean18), 88.3 mW with the SRAM estimates (88.5 mW), the scan-link hold
buffers below the low-power revision's, and the views against the flat
block. It wrote the derivative's rows of runs/signoff.csv.

``make table-paths`` on the layouts and extractions of runs clean18c and
clean18d: the derivative's table reads reach the DAC path with 95.8 to
115.9 ps of setup at SS (pair 1 95.8 ps), its parity reads their error
registers with 192.5 to 235.3 ps, and the low-power revision's table
reads have 99.9 to 116.8 ps.

CI (``bash .ci/run`` with an empty HOME) passed 74 of 74 steps on a clean
clone of 76fbb51 in 63 minutes, beside run clean18c at low priority.
