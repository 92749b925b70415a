First routed sign-off at M = 4
==============================

The M = 4 block with lane regions was taken through the clock tree,
routing, ECO, fill and GDS, and ``signoff run signoff/dpd.toml`` ran on it
in full (run snap1, with the GDS streamed from the same DEF and re-checked
by ``--only drc,lvs``). The figures depend on the typical-only SRAM views
and are estimates where they touch the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +31.3 / +213 / +256 ps
   * - hold slack, func, FF
     - −0.56 ps, 2 endpoints
   * - clock latency, skew, port-register skew (SS)
     - 350, 41, 20 ps
   * - placed cells, utilization
     - 46,716, 63.3% of the core
   * - SLVT share (own check)
     - 1.8%
   * - power at the workload
     - 96.0 mW
   * - static IR drop
     - 1.06% (7.5 mV)
   * - router violations, overflow
     - 0, 0
   * - die, core
     - 192.35 × 101.52 µm, 190.19 × 97.20 µm

Lines of the report::

  PASS  gatesim      18 of 18 items passed
  PASS  ir           2 of 2 items passed
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000564 ns (at least 0), residue_data[37]$_DFF_P_/QN
        to g_pair[2].u_capture.res_count[1]$_SDFFE_PP0P_/SI; 2 of 17906 endpoints miss
  PASS  mutants      3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 44 of the die's 220 windows

Every other check passed, but ``record``, for which no runs/signoff.csv
exists yet. The two hold misses are scan-input paths from a port register
to a capture counter in the same column, 0.6 ps short at FF; the ECO
stage's hold margin did not reach them, and the next ECO round takes a
larger margin at FF. The first run read a GDS streamed before the
last DEF and failed drc and lvs on the difference; the GDS streamed from
the final DEF passed both in an ``--only drc,lvs`` run.

Second run
----------

The layout of the first run was built with no hold margin before the
detailed route, and the ECO then mended 112 ends. With a margin of 5 ps
the ECO mended 33, the routed skew at SS fell from 44 to 31 ps, and the
full run close2 on that layout passed every check that applies, drc and
lvs on its own GDS included. Only ``record`` stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - snap1
     - close2
   * - setup slack at SS
     - +31.3 ps
     - +32.5 ps
   * - hold slack at FF / SS
     - −0.56 ps / −
     - +2.7 ps / +2.6 ps
   * - clock skew, latency, port registers (SS)
     - 41, 350, 20 ps
     - 27, 352, 12 ps
   * - placed cells
     - 46,716
     - 47,051
   * - SLVT share (own check)
     - 1.8%
     - 1.9%
   * - static IR drop, power
     - 1.06%, 96.0 mW
     - 1.05%, 96.0 mW

Not run here: a whole ``make signoff`` from a clean checkout, and a run
with ``--record``. Both followed in runs clean1 and clean2
(signoff-clean.rst).
