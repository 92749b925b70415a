Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` was run as one
command in a fresh clone with an empty build folder: synthesis, the
layout to GDS, ``signoff run signoff/dpd.toml`` in both modes at SS, TT
and FF, and the project's own checks. Figures that touch the SRAMs rest
on their typical-only views and are estimates.

First run (clean1)
------------------

Run clean1 on commit a1e1205 rebuilt everything in 24 minutes and failed
two sign-off checks::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 80 pins over; worst u_regs.g_shadow[2].coefficients[75]$_SDFFE_PP0P_/SE
        0.3591 ns (at most 0.32)
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row dpd:record: remove the row

The 80 pins were scan-enable inputs in the register bank, the APB slave
and the pass-through, behind one BUFx2 with 40 loads. The functional
constraints hold ``scan_en`` at 0 by case analysis, and with a constant
net the router reports no slew, so neither the repairs nor the stage
reports saw it; sign-off measures the tree as it is. The router's own
marker list also held 4 spacing faults on M4 between the two capture
macros of each pair, which stood 64 nm apart where wide M4 needs 72 nm.
Hold at FF was +1.9 ps. A trial of the flow with the macro spacing
widened (run s3) then put lane 3's region density at 65.8%, over the 65%
limit, where clean1 had passed just under it.

Fixes, each its own commit:

- the repairs at detailed placement, global route and the ECO, and the
  limit counts of every stage report, run with the scan enable free
  (8b7efcb);
- the capture macros of a pair stand 118 nm apart, the first site
  position past 72 nm (5329244);
- the pass-through fence is 4.32 µm wide inside the 8 µm channel, whose
  width the 320 pins need, and the rows beside it go to lane 3 and the
  east strip (f2af0e7);
- hold repair pads to 10 ps before the detailed route and the ECO to
  8 ps at FF, since flat timing at a top reads a block's hold a few
  picoseconds worse than the block alone (0b1993b);
- the record row left the pending list (45b21c4).

Second run (clean2)
-------------------

Run clean2 on commit 45b21c4 rebuilt everything in 25.5 minutes and
wrote runs/signoff.csv::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      3 of 3 items passed
  SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` counts as not applicable in the run that writes the file. The
project's own checks passed: scan shift through 9 chains, the four-state
run (6 control outputs known after reset), SLVT share, the floorplan
check and the clock report at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - close2 (5c859d9)
     - clean1 (a1e1205)
     - clean2 (45b21c4)
   * - setup slack at SS
     - +32.5 ps
     - +37.2 ps
     - +48.0 ps
   * - hold slack at FF / SS
     - +2.7 / +2.6 ps
     - +1.9 ps / −
     - +6.9 / +11.8 ps
   * - electrical limits
     - pass
     - 80 slew misses
     - pass
   * - router markers after the ECO
     - 16
     - 4
     - 0
   * - region densities at placement, lanes, fence, east
     - 63.3 to 64.3%, 19.8%
     - under 65% (figures not kept)
     - 62.3 to 63.5%, 36.3%
   * - clock skew, latency, port registers (SS)
     - 27, 352, 12 ps
     - −
     - 35, 338, 15 ps
   * - placed cells, cell area
     - 47,051
     - −
     - 48,725, 7,810 µm²
   * - SLVT share of cells (own check)
     - 1.9%
     - −
     - 3.3% (1.9% of area)
   * - static IR drop, power
     - 1.05%, 96.0 mW
     - −
     - 0.87%, 95.8 mW

Chains end on registers that reset clears, each moved at most 58 µm from
the snake's last flop; chain 7 of the engine's products had none and took
one from chain 5, so the chains hold 1,074 to 1,077 flops.

Third run (clean3)
------------------

Run clean3 repeated ``make signoff`` (without ``--record``) on a clean
checkout of commit be39940, which added only the record file and the
documents. It took 24.4 minutes and checked the record::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record came out equal to clean2's, to the last digit,
so the rebuild repeats exactly at 8 threads.
