Final revision
==============

The final revision ``dpd_final`` adds the residue whitening filter. Its
RTL, model, vectors and testbench runs are the patch in eco/, which
``make final-sources`` applies to a copy of the sources. The base's RTL,
scripts and targets are unchanged, and ``make signoff`` still builds the
base first and signs it off against its own record.

Synthesis
---------

Synthesized with the base's settings, the filter adds 2,164 cells (5.2%)
and 329 µm² (5.0% of the cell area), against about 8% in the plan. The
worst filter paths had 37 ps and 88 ps of slack in synthesis's estimate.
In the frozen core the final revision starts at 51.8% utilization by the
project's measure (synthesized cell area over the core outside the
keep-outs), against 49.3% for the base.

Layout
------

``flow/frozen.tcl`` starts from the base's grid DEF. It reads die, rows,
tracks, pins, macros, taps and supply wiring from a copy of that DEF cut
down to those sections, since a whole DEF read as a floorplan joins pins
to the base's nets and keeps the filter's blockage. The region boxes are
the base's, and the filter's cells join the east strip by the same labels.
The band that the base keeps free for the filter is dropped. The stages
from scan insertion to the GDS are the base's.

On the base of run g5, with the base netlist standing in, the grid stage
came out byte for byte equal to the base's except for the blockage, and
the stages to detailed placement equal to the base's own. With the final
netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - base (clean4)
     - final (run final-o)
   * - setup at SS
     - +34.7 ps
     - +63.0 ps
   * - hold at FF and SS
     - +7.9, +18.3 ps
     - +8.1, +29.5 ps
   * - placed cells
     - 49,529
     - 51,252
   * - routed densities, lanes and east strip
     - 62.8 to 63.6%, 62.3%
     - 62.5 to 63.3%, 61.2%
   * - static drop at the M8 crossings
     - 1.21%
     - 1.21%
   * - clock latency at the port registers
     - 407 ps
     - 303 ps

``make final-compare-def`` found both final DEFs equal in die, core, pins,
macros and supply wiring (607 pins, 12 macros, 47,444 supply wires), and
sign-off's ``frozen`` check passed. Run final-o passed every check but the
record, which it had none of yet.

Mutants
-------

The draw with the filter in it gave 96.7% of mutants and 95% of control
mutants. Besides the known ``basis_valid`` survivor, one mutant in the
filter survived: the radix-4 recoding of the fourth tap's lowest digit
stuck at its ``two`` select. That digit is −2 only when the tap's two low
bits are 10, which no run's taps had.

The model's vectors for the filter then got six more rounds, whose taps
(−478, −371, −172, −38, 169 and 374, rotated through w0 to w3) give every
three-bit group of every tap each of its values, so that each radix-4
digit takes every value in each of the ways it can be formed. A model test
changes each digit's select outputs in turn (972 faults) and requires a
coefficient to move. A mutant draw on the patched sources then caught the
survivor in ``test=whiten_full``, and only the ``basis_valid`` survivor
was left. By hand, the same fault failed ``whiten_full`` with the new
vectors (2,723 errors) and passed it with the old ones.
