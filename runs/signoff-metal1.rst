Metal revision dpd_metal1
=========================

The metal revision changes ``STATUS.CAUSE`` and the ``ID`` revision of the
base in metal only (Maladin-DPD interface, section Metal revision). Its
layout is the base's routed database of release 1.1 with six spare gates
rewired by ``flow/metal1.tcl`` (``make metal1-layout``), and it is signed
off by ``signoff/dpd_metal1.toml``. Figures below come from the trial runs
on the layout of run clean8 and from run clean9 where marked; the two
layouts are the same, byte for byte.

This record is of the ECO that releases 1.1 to 1.5 carried. The base laid
out again with the abort mend takes a different ECO, seven gates of one
kit by their functions and 14 nets (runs/signoff-abort.rst, section Metal
revision).

The change
----------

``scripts/metal1_query.py`` finds the logic in the base's final netlist.
The CAUSE registers, the COMMIT register and bit 12 of the decoded read
value are found by name, each data net's driver by connection, and the
net that is low only for the ``ID`` address by evaluating every net of the
address registers' cone over all 1,024 addresses.

.. list-table::
   :header-rows: 1

   * - register
     - data input in the base
     - in the metal revision
   * - ``u_seq.cause[0]``
     - ``_12830_``, an OA21 (hold or new cause)
     - the OA21 through NAND2 with the COMMIT complement, then INV
   * - ``u_seq.cause[1]``, ``[2]``
     - INV of ``_12831_``, ``_12833_``
     - NOR2 of the same net and ``commit`` (``_45545_``)
   * - ``u_regs.current_value[12]``
     - INV of ``net21858``
     - NAND2 of ``net21858`` and the not-ID decode ``_12084_``

The COMMIT complement comes from a spare INV on ``_45545_``, the inverter
output of the ``commit`` register. Its own QN net also feeds a scan chain
and runs on M5 and M6, so it is not touched. The old inverters stay in
place with their outputs unconnected.

Spare cells
-----------

The stage takes the kit nearest to the middle of the four registers, 2.2
µm away in the east strip, and uses six of its eleven gates.
``make metal1-spares`` counts them from the netlist.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - region
     - place (µm)
   * - ``spare_east_420_1_invx2``
     - INVx2, COMMIT complement
     - east
     - 148.18, 70.74
   * - ``spare_east_420_2_invx2``
     - INVx2, CAUSE bit 0
     - east
     - 147.85, 70.47
   * - ``spare_east_420_4_nand2x1``
     - NAND2x1, CAUSE bit 0
     - east
     - 148.07, 70.47
   * - ``spare_east_420_5_nand2x1``
     - NAND2x1, ID bit 12
     - east
     - 148.39, 70.20
   * - ``spare_east_420_6_nor2x1``
     - NOR2x1, CAUSE bit 1
     - east
     - 148.39, 70.47
   * - ``spare_east_420_7_nor2x1``
     - NOR2x1, CAUSE bit 2
     - east
     - 148.01, 71.01

The kit's buffer, AOI21, OAI21, AO22 and scan flop stay tied, and the flop
stays in its chain. 474 of the 480 spare cells remain.

Nets and layers
---------------

Thirteen nets change their pins, and only they are routed again: the
three CAUSE data nets, the two nets into the NOR gates, ``commit``, three
new nets of bit 0 (OA21 to NAND2, NAND2 to INV, the COMMIT complement), the
ID bit's data net and its two inputs, and the kit's tie. This is the
``nets_rerouted`` goal of 13. A comparison of the NETS sections of the two
DEF files finds these 13 and no other net changed.

The global route is held to M2 to M4. The router put all 13 nets on M1 to
M3, 7 on M4 and 2 on M5 (``_12834_`` and ``commit``). The masks that change
are therefore M1 to M5 and V1 to V4. V5 and everything above it, the cells
and the fill are the base's, which sign-off's ``frozen`` check confirms
with ``layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]``.

Timing at the change
--------------------

Slack at the four data inputs, in ps, by the flow's timer: before on the
base's own extraction, after on the metal revision's.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS
     - hold FF
     - hold SS
   * - ``u_seq.cause[0]/D``
     - 313.3 → 273.1
     - 64.3 → 76.2
     - 146.6 → 177.7
   * - ``u_seq.cause[1]/D``
     - 258.9 → 238.3
     - 54.1 → 63.9
     - 121.9 → 143.0
   * - ``u_seq.cause[2]/D``
     - 237.5 → 204.1
     - 44.3 → 58.7
     - 100.2 → 129.7
   * - ``u_regs.current_value[12]/D``
     - 165.5 → 141.9
     - 36.1 → 41.8
     - 72.4 → 85.8

The worst path through the change keeps 141.9 ps, so the block's worst
setup and hold paths stay the base's.

Sign-off
--------

Run clean9 built the metal revision from a clean checkout in ``make
signoff`` and gave SIGNOFF PASS with 30 checks. Its DEF came out byte for
byte as in the trial. Lines of its report:

::

    PASS  frozen       13 of 13 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS dpd_metal1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``dpd``
     - ``dpd_metal1``
   * - setup at SS, func
     - +34.7 ps
     - +34.7 ps
   * - hold at FF, at SS
     - +7.9 ps, +18.3 ps
     - +7.9 ps, +17.2 ps
   * - scan shift setup at SS
     - +651.5 ps
     - +651.5 ps
   * - power, VDD and VSS drop
     - 122.5 mW, 1.24%, 0.97%
     - 122.5 mW, 1.24%, 0.97%
   * - cells added, removed, moved, resized
     - −
     - 0, 0, 0, 0
   * - nets rerouted
     - −
     - 13
   * - spare cells used
     - 0
     - 6

The worst hold path at SS is the same in both, ``pc_data[41]`` into its
sample register, and reads 1.1 ps less on the metal revision's
extraction; the cause was not traced further. The bench of the
patched copy passes on the ECO's netlist from three random starts and
from all ones (``gatesim``), and the project's own checks all pass:
scan shift, four-state, SLVT share, clocks, the DEF comparison with
every cell, the spare count, the equivalence run and the Liberty check
of the new views.

What failed on the way
----------------------

- ``detailed_route`` limited to M4 stopped with no access point for 142
  ports, because the ports stand on M4 to M7. The limit went to the global
  route instead, and the router was left free above it.
- Routing the 13 nets first, without timing, put four of them on M5 to M7
  and moved two other nets, so it was dropped.
- OpenROAD, reading the base's routed DEF, refused to route nets that
  already had wires (``DRT-0415``), so the router of the flow runs the ECO
  (tools/README.rst, section Metal-only ECO).
- The first RTL set ``CAUSE`` on an abort ahead of the clear. Sign-off's
  ``equiv`` and ``rtl`` then failed on the three CAUSE registers: the ECO
  gates the old next state with the COMMIT complement, which differs from
  that RTL only when COMMIT and an abort meet, which they never do. The
  RTL now writes the clear first, and both checks pass.
- The project's equivalence run with the base's synthesis as hints paired
  no registers and gave no verdict (exit 2). With the patched RTL's
  synthesis as hints it proves the ECO's netlist equal to the patched RTL.
- In the trial, power and drop ran the base's bench, which stopped at the
  ``ID`` read (44501104 where it expects 44500104), as the change should.
