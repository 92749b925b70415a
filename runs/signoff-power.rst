Power and static drop at the sustained workload
===============================================

Release 1.0 took its power from the whole ``test=workload`` run. With no
window set, sign-off averaged 134,668 ns, of which 5,333 ns were the
sustained window that the run measured. The rest was the APB set-up of
coefficients and 2,048 table fields with the pairs idle, so ``pc_valid``
and ``dac_valid`` were high 4.1% of the run. The standard cells drew
6.1 mW, the datapath at full rate and the engine at work were hardly in
the figure, and the final revision's power came within 0.01 mW of the
base's.

The workload run now starts a round with every pair at full rate. The
window runs from the start of the last ``STATUS`` read that shows
CAPTURE to the end of the first that shows UPDATE, so the whole
CORRELATE phase lies inside it, and the throughput figure is measured in
the same window. Port activity alone bounds it, since the bench never
reaches inside the block. In the final revision the whitening filter
works with taps of 300, −120, 40 and −10 during the window. After the
window the table updates finish at the line's rate and the round is
checked against the model, coefficients and sampled table entries
included. Both configurations set ``[power]`` to the FIGURE names
``workload_from_ns`` and ``workload_to_ns``. The bench's runs take 23.9 s
together in sign-off's count (16.2 s before), within its 40 s.

CORRELATE is the busiest phase. Power runs on the layout of run clean6
with fixed windows gave:

.. list-table::
   :header-rows: 1

   * - window (base)
     - length
     - sign-off power
     - standard cells
   * - CAPTURE alone
     - 440 ns
     - 116.0 mW
     - 25.2 mW
   * - CAPTURE and CORRELATE
     - 2,390 ns
     - 121.5 mW
     - 30.7 mW
   * - CORRELATE, as now bounded
     - 2,040 ns
     - 122.5 mW
     - 31.7 mW

Before and after
----------------

Runs p2 and f2 (``signoff run --only power,ir``) used the layouts of run
clean6 with the new bench, and run clean7 (``make signoff --record``)
rebuilt both revisions from a clean checkout and gave the same figures.
Power is at TT with the activity of a run without cell delays, so glitch
power is left out. Every figure through the SRAMs is an estimate.

.. list-table::
   :header-rows: 1

   * - figure (mW unless noted)
     - ``dpd`` 1.0
     - ``dpd`` 1.1
     - ``dpd_final`` 1.0
     - ``dpd_final`` 1.1
   * - window
     - whole run, 134,668 ns
     - 2,040 ns
     - whole run, 134,668 ns
     - 2,040 ns
   * - power_mw
     - 96.1
     - 122.5
     - 96.1
     - 124.0
   * - internal
     - 51.9
     - 67.7
     - 52.0
     - 68.7
   * - switching
     - 2.6
     - 13.2
     - 2.5
     - 13.7
   * - leakage
     - 1.6
     - 1.6
     - 1.6
     - 1.6
   * - clock
     - 2.2
     - 6.4
     - 2.3
     - 6.8
   * - sequential
     - 1.9
     - 14.0
     - 1.9
     - 14.3
   * - combinational
     - 2.0
     - 11.4
     - 1.8
     - 12.0
   * - macro
     - 90.0
     - 90.8
     - 90.0
     - 90.8
   * - with the specification's SRAM estimates
     - 46.1
     - 71.7
     - 46.1
     - 73.2
   * - drop on VDD
     - 1.21%
     - 1.24%
     - 1.21%
     - 1.29%
   * - drop on VSS
     - 0.94%
     - 0.97%
     - 0.94%
     - 0.97%

::

    p2  drop/VDD pass 1.2387 % (at most 3), 8.67 mV at g_pair[0].u_glitch.u_table.u_macro (5.26, 19.104)
    p2  drop/VSS pass 0.96871 % (at most 3), 6.78 mV at g_pair[0].u_glitch.u_table.u_macro (5.26, 18.72)
    f2  drop/VDD pass 1.291 % (at most 3), 9.04 mV at _049927_ (130.248, 95.85)
    f2  drop/VSS pass 0.96729 % (at most 3), 6.77 mV at g_pair[2].u_glitch.u_table.u_macro (74.65, 18.72)

SRAM power
----------

The SRAMs' timing views carry internal power on their clock pins, about
3.2 mW a capture macro and 6.4 mW a table at the main clock, and
sign-off adds the specification's estimates of 3 mW and 4 mW to each
instance on top. Sign-off's figure therefore holds about 91 mW of SRAM
power against the specification's 40 mW. That figure, and the drop that
sign-off takes at it, err high, and they stand as the signed-off ones.
``make power-estimate`` (scripts/power_estimate.py) rebuilds sign-off's
figure from its per-instance table, fails if it cannot, and puts the
estimates in place of the views' own SRAM power. That estimate is the
figure for the top's power budget.

Drop
----

Both rails stay within the block's goal of 1.5% and the specification's
3% at the new window, so the grid was not changed. Most of the current
still goes to the SRAMs, and the tables at the south edge set the VSS
drop and the base's VDD drop, the table of pair 0 at the west edge the
most (``make drop-maps``; doc/drop_vdd.png and doc/drop_vdd_final.png
are the VDD maps of run clean7, worst bins red, macros black).

The second place on VDD in the base, and the first in the final
revision, lies in the top rows just east of pair 3's residue macro
(x ≈ 130 µm, y ≈ 96 µm): 8.42 mV in the base and 9.04 mV in the final
revision. The VDD M5 strap at x = 129.33 µm lies in that macro's halo
and ends at y = 92.75 µm, and the highest VDD M6 strap is at
y = 92.61 µm, so the rails of the top rows between the halo's edge
(x = 130.08 µm) and the next VDD M5 strap at x = 134.73 µm are fed from
their east end only. The capture's hold registers and the macro's clock
buffer sit there and switch every cycle, and the final revision adds a
few buffers to the spot. Should the block's share tighten, a VDD M5
strap at x ≈ 131.5 µm reaching the north edge, in the base's grid, would
feed those rails from both ends.

Not run or not judged: dynamic drop, current density (sign-off writes it,
no check reads it), glitch power, and the SRAMs' real power, for which
there is no view beyond the estimates.
