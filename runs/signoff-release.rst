Release runs
============

Release 1.6, record run
-----------------------

Run clean17 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit 544f464, in 113 minutes,
with at most four sign-offs at a time. The seven levels were built,
signed off and checked side by side after the base's build. The six
released layouts equalled their digests (``make check-released``, the
low-power revision's added from run clean16), and the parity derivative's
layout was byte for byte that of attempt p5 in the development folder
(final DEF sha 59d2a9b1..., database 82007ddd...). The record was written
with a row set for ``dpd_parity``, and the rows of the other levels came
out unchanged.

::

    PASS released layouts, byte for byte release 1.5's
    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_compact signoff: SIGNOFF PASS dpd_compact: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_lp signoff: SIGNOFF PASS dpd_lp: 30 passed; not applicable: antenna, levels, faults, record
    OPEN dpd_parity signoff: SIGNOFF OPEN dpd_parity (not signed off): 27 passed; open: power, ir, goals;
         not applicable: antenna, levels, faults, record

The derivative's power, drop and drop goal stand open on their pending
rows (``tool:``, runs/signoff-parity.rst section Power and drop), and its
stand-in ``make parity-power`` passed in the same run (118.8 mW, drop
1.43%). Every own check of the six released levels passed (16, 17, 13,
14, 18 and 21 of them), and 26 of the derivative's 27: ``parity-equivalence``
failed, since the project's equivalence script read only the base's macro
views and the derivative's RTL names ``fakeram7_256x34`` and
``fakeregfile_32x46``. The script now reads the views that the level
names (commit e5c75bc), and the check was run again in the same folder:
the final netlist was proved equivalent to the derivative's RTL, with
16 boxes compared at their pins. The wrapper proof of the surviving
mutant (``make prove-parity-gate``, from commit fdb99ec) was run there
too: proved, and its bad case rejected. The release run, with ``--release``
on a clean checkout of the release commit, has not been made, so release
1.6 is not made yet.

Release 1.5
-----------

Run clean15 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit 184364e, in 109
minutes, with at most four sign-offs at a time. After the base's build
the six levels were built, signed off and checked side by side, the
low-power revision on the base's floorplan (runs/signoff-lp.rst). The DEF
and database of each released level equalled release 1.4's digests
(``make check-released``, the compact derivative's added), and the
low-power revision's layout was byte for byte that of the development
layout L4 (final DEF sha afe53f1e...). The record was written with a row
set for ``dpd_lp``, and the rows of the other levels came out unchanged.

::

    PASS released layouts, byte for byte release 1.4's
    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_compact signoff: SIGNOFF PASS dpd_compact: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_lp signoff: SIGNOFF PASS dpd_lp: 30 passed; not applicable: antenna, levels, faults, record

Every own check of the six levels passed: 14 for the base, 15 for the
metal revision, 11 for the final revision, 12 for the grade, 16 for the
derivative and 15 for the low-power revision. The low-power revision's
root distance, spare count and power breakdown, added to its own checks
after this run's commit, were run on this run's layout and passed
(``make lp-root``, ``lp-root-bad``, ``lp-spares``, ``power-breakdown``).
The figures of the README for ``dpd_lp`` come from this run.

Run clean16 was ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit b76b8aa, release 1.5,
in 94 minutes, with at most four sign-offs at a time. Sign-off applied
the release bars and compared every main figure with the record of runs
clean13, clean13b and clean15. The six layouts were byte for byte those of
clean15 (the low-power revision's DEF sha afe53f1e...), and the five
released ones equalled release 1.4's digests.

::

    PASS released layouts, byte for byte release 1.4's
    PASS dpd signoff: SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_compact signoff: SIGNOFF PASS dpd_compact: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_lp signoff: SIGNOFF PASS dpd_lp: 31 passed; not applicable: antenna, levels, faults

Every own check of the six levels passed again: 14, 15, 11, 12, 16 and
19, the low-power revision's root distance, spare count and power
breakdown now among them. CI on a clean clone of b76b8aa passed 62 of 62
steps in 27 minutes beside this run, and on a clean clone of e43bc09,
alone on the machine, in 23 minutes.

Release 1.4
-----------

Run clean13 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit 21ff1c0, in 95 minutes.
After the base's build the five levels were built, signed off and checked
side by side, the compact derivative on its own outline
(runs/signoff-compact.rst). The DEF and database of each released level
equalled release 1.3's digests (``make check-released``), and the
derivative's layout was byte for byte that of the development build d10
(final DEF sha 72da1f85...). The record was written with a row set for
``dpd_compact``, and the rows of the other levels came out unchanged.

::

    PASS released layouts, byte for byte release 1.3's
    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL dpd_metal1 signoff: Killed
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_compact signoff: SIGNOFF PASS dpd_compact: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_compact compact-compare-def
    PASS dpd_compact compact-spares
    PASS dpd_compact cell-kinds

The metal revision's sign-off was killed by the kernel when the five
sign-offs and a CI run on the same machine ran its 47 GB of memory out,
and its power estimate, drop maps and views, which read that sign-off,
failed with it; its build and its other own checks passed. Every own
check of the other four levels passed: 14 for the base, 11 for the final
revision, 12 for the grade and 16 for the derivative. The level was run
again alone in the same folder (``make signoff-out-dpd_metal1
SIGNOFF_FLAGS=--record``, run clean13b): SIGNOFF PASS for ``dpd_metal1`` (30 checks), all 15 own
checks passing, its layout again byte for byte release 1.3's, its record
rows unchanged and its worst-path lists the same. ``make signoff``
now signs off at most four levels at a time (``SIGNOFF_JOBS``). The
figures of the README come from these two runs.

Run clean14 was ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit cf6a412, release 1.4,
in 100 minutes, with at most four sign-offs at a time. Sign-off
applied the release bars and compared every main figure with the record
of runs clean13 and clean13b. The five layouts were byte for byte those
of clean13 (the derivative's DEF sha 72da1f85...), and the four released
ones equalled release 1.3's digests.

::

    PASS released layouts, byte for byte release 1.3's
    PASS dpd signoff: SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_compact signoff: SIGNOFF PASS dpd_compact: 31 passed; not applicable: antenna, levels, faults

Every own check of the five levels passed again: 14, 15, 11, 12 and 16.
CI on a clean clone of cf6a412 passed 54 of 54 steps in 32 minutes beside
this run.

Release 1.3
-----------

Run clean11 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit fa00a1e, in 60 minutes.
After the base's build the four levels were built, signed off and checked
side by side: the base, the metal revision by its ECO on the base's
routed database, the final revision on the base's grid, and the speed
grade at 800 ps on the base's floorplan (runs/signoff-fast.rst). The DEF
and database of each released level equalled release 1.2's digests
(``make check-released``), and the grade's layout was byte for byte that
of run f1. The record was written anew with a row set for ``dpd_fast``,
and the rows of the other levels came out unchanged.

::

    PASS released layouts, byte for byte release 1.2's
    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_fast fast-compare-def
    PASS dpd_fast fast-equivalence

Every own check of the four levels passed: 14 for the base, 15 for the
metal revision, 11 for the final revision and 12 for the grade. The
figures of the README come from this run.

Run clean12 was ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8
SIGNOFF_THREADS=4`` on a clean checkout of commit adbf422, release 1.3, in
63 minutes. Sign-off applied the release bars and compared every main
figure with the record of run clean11. The four layouts were byte for
byte those of clean11, and the worst-path lists the same.

::

    PASS released layouts, byte for byte release 1.2's
    PASS dpd signoff: SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_fast signoff: SIGNOFF PASS dpd_fast: 31 passed; not applicable: antenna, levels, faults

Every own check of the four levels passed again.

Release 1.2
-----------

Run clean9 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on a
clean checkout of commit bbfbbe7, in 95 minutes. It built, signed off and
checked the three levels: the base, the metal revision by its ECO on the
base's routed database (runs/signoff-metal1.rst), and the final revision
laid out again with both patches. The base's layout came out byte for
byte as in runs clean6 to clean8, and the metal revision's as in the
trial on clean8's base. The record was written anew with a row set for
``dpd_metal1``.

::

    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd_metal1 metal1-compare-def
    PASS dpd_metal1 metal1-compare-def-bad
    PASS dpd_metal1 metal1-spares
    PASS dpd_metal1 metal1-spares-bad
    PASS dpd_metal1 metal1-equivalence
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record

Every own check of the three levels passed, 14 for the base, 15 for the
metal revision and 11 for the final revision. The figures of the README
come from this run.

Run clean10 was ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` on
a clean checkout of commit 0634709, release 1.2, in about 95 minutes.
Sign-off applied the release bars and compared every main figure with the
record of run clean9. The three layouts were byte for byte those of
clean9.

::

    PASS dpd signoff: SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS dpd_metal1 signoff: SIGNOFF PASS dpd_metal1: 31 passed; not applicable: antenna, levels, faults
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 31 passed; not applicable: antenna, levels, faults

Every own check of the three levels passed again. A first start of this
run, on commit 592df2b, was stopped in the base's sign-off when CI on a
clean clone of that commit failed the metal patch's bad-base case (34
passed, 1 failed); the case was mended in 0634709 and the run started
again.

Before run clean9, a first start of the same run was stopped in the base's
sign-off, because the committed views of the final revision were still
those of release 1.1 and its ``rebuilt`` check would have failed; the
views were rebuilt from the final revision's new layout and committed
(bbfbbe7).

Release 1.1
-----------

Run clean7 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on a
clean checkout of commit 697b7e1, in 66 minutes. Since release 1.0 the
workload run starts a round at full rate and both configurations take
power over its CORRELATE phase (runs/signoff-power.rst), and the own
checks of each revision include the power estimate and the drop maps.
The RTL, the layout scripts and the views are those of release 1.0, and
both layouts came out byte for byte as in run clean6. The record was
written anew; against release 1.0 only the window's FIGURE lines and
``power_mw`` changed.

::

    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record
    PASS dpd power-estimate
    PASS dpd power-estimate-bad
    PASS dpd drop-maps
    PASS dpd_final power-estimate
    PASS dpd_final drop-maps

Every own check of both revisions passed, 14 for the base and 11 for the
final revision. The figures of the README come from this run.

Run clean8 was ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` on
a clean checkout of commit a6d1f9a, release 1.1, in 63 minutes. Sign-off
applied the release bars and compared every main figure with the record
of run clean7. Both layouts were again byte for byte those of clean6 and
clean7.

::

    PASS dpd signoff: SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 31 passed; not applicable: antenna, levels, faults

Every own check of both revisions passed again. ``bash .ci/run`` on a
clean clone of a6d1f9a with an empty ``HOME`` gave 31 passed, 0 failed,
in about 14 minutes.

Release 1.0
-----------

Run clean5 was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on a
clean checkout of commit c248e78. It built the base, signed it off, ran
the base's own checks, built the final revision from the base's grid,
signed it off and ran its own checks, in 62 minutes. It wrote
runs/signoff.csv with the rows of both revisions.

::

    PASS dpd signoff: SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 30 passed; not applicable: antenna, levels, faults, record

Every own check of both revisions passed: scan shift, four-state,
SLVT share, floorplan and outline, clock report, worst paths, views,
Liberty against the block (and its damaged case), the DEF comparison of
the two revisions and its damaged case. The base's layout was byte for
byte that of runs g5 and clean4, and every view equalled the committed
one.

Run clean6 was ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` on
a clean checkout of commit 9a07b10, release 1.0, in 57 minutes. Sign-off
applied the release bars and compared every main figure with the record
of run clean5. Since clean5, the final revision's filter vectors have six
more rounds, which caught the recoding survivor; the layouts and figures
are the same.

::

    PASS dpd signoff: SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS dpd_final signoff: SIGNOFF PASS dpd_final: 31 passed; not applicable: antenna, levels, faults

Every own check of both revisions passed again. The mutant draw of the
final revision left only the ``basis_valid`` survivor.

Worst paths
-----------

runs/worst-paths-dpd.rst, runs/worst-paths-metal1.rst,
runs/worst-paths-final.rst and runs/worst-paths-fast.rst hold the ten
worst setup paths at SS and hold paths at FF in ``func`` and the five
worst of each in ``shift``, from the timing reports of run clean12, the
release run of release 1.3, which gave the same lists as run clean11;
runs clean13 and clean13b gave the same lists again. runs/worst-paths-compact.rst
holds the compact derivative's, from run clean13. The
base's and the metal revision's lists are the same, since the ECO changed
no path among them.

.. list-table::
   :header-rows: 1

   * - class
     - worst (base and metal, final, grade)
     - what limits it
     - what would be tried next
   * - lane stage, setup
     - +34.7, +25.3, +10.3 ps
     - in the base and the final revision the compressor tree from the
       products to ``total_sum``, with the gated branch of the launching
       stage arriving later than the capturing one; in the grade a
       coefficient bit (``active_coef[29]`` of pair 2) whose flop drives a
       buffer to 16 partial-product cells, 150 ps of that path, with the
       next path at +24.7 ps
     - even out the lane's gated branches; in the grade, a stronger
       coefficient flop or the bit split over two buffers
   * - engine, setup
     - +40.2, +31.1, +30.0 ps
     - ``history`` to ``product``: a sign select and five full adders of
       the engine's multiplier, 16 loads on the launching register
     - duplicate the history register that feeds the multipliers
   * - scan, hold
     - +7.9, +8.6, +8.2 ps
     - a direct QN to SI hop between flops on different gate branches,
       padded to the ECO's 10 ps target as the router sees it
     - order the chains so that neighbours share a branch
   * - capture, hold
     - +9.0, +9.0, +8.6 ps
     - the macro's flat hold time of its typical view at the data and
       address pins
     - the macro's real hold figures before more pads
   * - port (the pass-through), hold
     - +9.1 ps (base)
     - ``stage_south`` to ``stage_north`` of the pass-through, register to
       register in the fence, padded to the ECO's target
     - nothing needed
   * - reset and APB crossing, shift setup
     - +651.5, +600.1, +496.0 ps
     - the one-period bound of ``set_max_delay`` on the crossings,
       which shift keeps from ``func`` (800 ps in the grade)
     - nothing needed

In the compact derivative the worst setup path is a lane stage
(+34.9 ps, pair 2's product sum into its total), then the engine's enable
of pair 1's residue macro (+47.8 ps) and the register decode (+51.5 ps);
the worst hold path at FF is pair 2's lane code into its glitch
corrector (+6.8 ps); the ECO stage's own timing read the worst hold at FF
as +9.2 ps.

The table read to the DAC, the final revision's worst class in release
1.1 (+63.0 ps), is no longer among the ten worst of any level
(runs/clock-trees.rst, section Final revision in release 1.2).
