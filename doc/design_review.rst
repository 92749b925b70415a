Maladin-DPD design review
=========================

The plan was reviewed before design work by reading it against the
statement of work and working concrete cases through it. Each finding
below gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
plusargs. A second reading of the plan added findings 15 to 19. The
whitening filter of the final revision was reviewed the same way, from
the statement of work and the filter's specification alone, and added
findings 20 and 21. Both were fixed in the specification. Finding 22 is
the change of the metal revision, with the test of each case it raises.
Finding 23 is the speed grade ``dpd_fast``, finding 24 the compact
derivative ``dpd_compact`` and finding 25 the low-power revision
``dpd_lp``, each with the run or check that answers each of its risks.
The plan of the parity derivative ``dpd_parity`` was reviewed the same
way, and its six findings, numbered 15 to 20 in that review, stand
together in row 26.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At one sample a cycle the lane reads every table in every cycle, so
       an engine or APB read never finds a free cycle. Rounds aborted after
       committing, and an APB table read hung the bus.
     - high
     - The engine and APB take the entry from a lane read of the same
       address or from a cycle without a lane read. APB table reads end
       with an error after ``TBL_LIMIT``. Coefficients are committed last.
     - ``test=gaps``; ``test=fullrate`` (random data completes, a
       constant lane address aborts with cause 4, an APB table read ends
       with an error)
   * - 2
     - Eight capture macros did not fit the east region, and the outline
       ignored the macro keep-outs, so free rows started near 71%.
     - high
     - Each lane column holds its capture macros at the north edge and its
       table at the south edge. Utilization is taken outside the
       keep-outs, and regions stay at or below 65% with the whitening
       filter.
     - floorplan check in CI; placement runs in runs/
   * - 3
     - A table field passed +32767 after 16 updates at full-scale residue
       and wrapped. x = −2048 gave x² >> 7 = 32768, read as −32768.
     - high
     - Every table field saturates in the read-modify-write. X2 saturates
       at 32767 in the lane and in the engine.
     - ``test=fullscale``; model self-test
   * - 4
     - Shifting the whole sum scaled the linear term too, so x = 1000 with
       zero coefficients gave p = 1.
     - high
     - Only the nonlinear sum is shifted. The linear term enters the sum
       as 4·x·2^12.
     - ``test=fullscale`` (zero coefficients give p = 4·x)
   * - 5
     - After ``rst_n`` in mid-round the echo canceller still held
       ``frz_ack`` high, and a new start saw it high and adapted while the
       canceller resumed.
     - high
     - ``frz_req`` rises only while ``frz_ack`` is low, after every reset
       and abort.
     - ``test=freeze``
   * - 6
     - Gated register banks saw no clock edge during reset and kept their
       power-up values, so a control bit could start a round unasked.
     - high
     - Each domain's synchronized reset is ORed into every gate enable.
     - four-state run from X (``make xprop``); ``test=resets`` after
       random stimulus; gate-level runs from random states
   * - 7
     - The 2M products and the linear term were summed in one stage, about
       790 ps against 720 ps of logic budget at SS.
     - high
     - Products are reduced to carry-save in stage 6 and summed in stage 7.
       Stage 8 drives the table address straight into the macro.
     - placed timing at SS, runs/
   * - 8
     - ``apb_prdata`` and ``apb_pslverr`` came from clk registers, pairing
       an 888.8 ps clock with a 10 ns budget.
     - medium
     - The answer is loaded into pclk registers that drive every APB
       output.
     - sign-off crossings and timing of the APB outputs
   * - 9
     - A transfer started at the release of ``presetn`` fell into the
       synchronizer's lag and was lost or left waiting. Samples in the clk
       lag were dropped silently.
     - medium
     - Transfers in the pclk side's reset or lag end at once with an
       error. The lag is specified, and samples in it are ignored.
     - ``test=resets``
   * - 10
     - A capture stalled by missing ``res_valid`` held the echo canceller
       frozen, and an abort was refused outside idle.
     - medium
     - Every round has an overall cycle limit, and ``ABORT`` is accepted in
       every state.
     - ``test=freeze``
   * - 11
     - A pending table read survived ``presetn`` alone and later answered
       a transfer that had not asked.
     - high
     - The clk side's pending access is cleared by either reset, like the
       bridge toggles.
     - ``test=resets``
   * - 12
     - The pclk domain holds far fewer flops than a clk chain, so nine
       equal chains were impossible.
     - low
     - The 8 clk chains are balanced within 5%. The pclk chain holds every
       pclk flop.
     - floorplan and scan check in CI
   * - 13
     - The sizing rule picks M = 4 at the plan's estimates.
     - medium
     - None. M is chosen from the placed counts of the trial synthesis,
       which are recorded, and a deeper memory adds function.
     - runs/ (counts at each M tried)
   * - 14
     - The size check allows 1.5 times the planned cell count.
     - medium
     - None. The size is tracked on placed cells in the README.
     - README targets table
   * - 15
     - The update of E[a(0)] needs p(−1), and the updates at n = 509 to
       511 need residues beyond the capture. Correlations at n < M−1 lack
       their history.
     - high
     - Correlations use n = M−1 to 511 and table updates n = 1 to 508.
       The other samples only fill the history.
     - ``test=ends`` checks both ends exactly; ``test=vectors`` against
       the model
   * - 16
     - An APB table write during a round was overwritten by the engine's
       write-back, and an APB capture read took the single port from the
       capture or the engine.
     - high
     - Table and capture accesses end with an error and no effect unless
       the sequencer is idle. A round starts only from a register write,
       so no memory access can be in progress then.
     - ``test=ends``; ``test=registers``
   * - 17
     - A clk reset during the answer's crossing cleared the answer's data
       and error registers before the pclk side loaded them, so a read
       completed with wrong data and no error.
     - high
     - The answer's data and error registers have no reset and an enable
       that reset does not force.
     - ``test=resets`` (clk reset in each cycle of a transfer)
   * - 18
     - The glitch tables cannot be reset, so random entries reached the
       DAC from the first sample after power-up.
     - high
     - A correction enable per pair resets to 0 and forces g(n) to 0.
       Software loads all 128 entries before setting it.
     - ``test=ends`` from random table contents
   * - 19
     - After an aborted round the shadow set kept the aborted values, and
       a later single-coefficient commit made them all live.
     - high
     - Every abort copies the active coefficients back into the shadow
       set.
     - ``test=ends``, ``test=fullrate`` and ``test=freeze`` compare both
       sets after each abort
   * - 20
     - Software written for the base revision may write the reserved
       offsets 0x040 to 0x04C, which there end without error and have no
       effect in every state. A write of 0 to 0x040 in IDLE now sets
       w0 = 0, so s(n) = 0 for every n, every C(k) is 0 and the
       coefficients never move, while the tables still adapt from the
       unfiltered residues. No error or interrupt shows it. The same
       write outside IDLE now ends with ``apb_pslverr``.
     - low
     - Specification only. The register section states that zero taps
       stop the coefficient loop and that these offsets are no longer
       free to write in every state. The unit tap stays the reset value,
       so software that never writes them adapts as before.
     - ``test=whiten_control`` (zero taps leave every coefficient as it
       was after a completed round, and the tables still match the model)
   * - 21
     - The ``rst_n`` row of the interface's reset table says that the
       registers are cleared, and the base register map gives the reserved
       offsets a reset value of 0, while the filter's register section
       resets ``WHITEN_COEF0`` to 0x100. Read as written, a bench that
       expects 0 after ``rst_n`` fails against a correct block, and one
       that expects 0x100 fails against a block built from the reset
       table.
     - low
     - Specification only. The final interface's reset table says that
       ``rst_n`` sets the registers to their reset values, with the unit
       tap named, and the map's reserved row is replaced by the four taps.
     - ``test=whiten_control`` (reads after power-up, after ``rst_n`` in
       CORRELATE and after ``presetn`` alone in CORRELATE); ``test=resets``
       (reset values after each reset)
   * - 22
     - ``STATUS.CAUSE`` holds the last abort's cause until ``rst_n``. After
       an aborted round, a later round that completes leaves the old cause
       in place, so software that polls ``STATUS`` reads a completed round
       as aborted.
     - medium
     - The metal and final revisions clear ``CAUSE`` at the edge that ends
       COMMIT, and an abort sets it as before. COMMIT is one cycle and
       cannot be aborted, so the two never meet.
     - ``test=cause_clear``: an aborted then a completed round;
       an abort in a later round; ``LOOP`` over several rounds; an abort in
       the WAIT right after a COMMIT; an abort in the last UPDATE cycle,
       before COMMIT; ``rst_n`` in mid-round; ``STATUS`` reads whose
       snapshot falls in the cycle of the clear and in the one after;
       the ``ID`` value
   * - 23
     - The speed grade runs the metal revision at 800 ps. Paths that hold
       a macro's 218 ps clock to output or 50 ps setup have the least room.
       The port budgets stay in ps, so the block's own share of each port
       path shrinks by 88.8 ps. More SLVT cells and a shorter tree move
       hold at FF and SS. Power rises with the clock on the base's grid.
       The grade's settings could leak into the released levels' builds.
     - high
     - The grade has its own constraints, tree stage and settings by level,
       and the base's files stay as they are. The base's layout timed at
       800 ps gave the classes to close (plan, section Speed grade).
     - Macro paths: the grade's sign-off timing and runs/signoff-fast.rst
       (table and capture macro classes). Port paths: sign-off's port
       budgets in ``func``. Hold: sign-off at FF and SS and the hold bar of
       +5 ps. SLVT share: ``make vt-share`` on the grade. Power and drop:
       the grade's sign-off power and drop at the sustained window, and
       ``make power-estimate``. Released levels: ``make check-released``
       in ``make signoff`` compares the DEF and database of each with
       release 1.2's digests
   * - 24
     - The compact derivative puts the metal revision on a 41-row outline
       at 60.5% starting utilization, where the base's lanes route at
       about 63% from 49.3%. The lane columns carry the wires from the east
       strip to the far lanes, and only 9 µm of M2 and M4 remain between
       a column's capture macros and its table. Hold buffers and spare
       cells need rows beside the macros. The same power in 12.6% less
       area raises the static drop. The north edge keeps 227 pins on
       12.96 µm less edge. The derivative's settings could change the
       released levels' builds.
     - high
     - Each lane's capture pair stands beside its table, so no x of a
       column has both macros. The derivative has its own floorplan,
       placement and detail stages, settings on the command line and its
       own check configuration, and the base's files stay as they are
       (plan, section Compact derivative).
     - Congestion: each attempt's global route, congestion map and region
       densities (runs/signoff-compact.rst), the floorplan check's 80%
       bar, the router's markers and sign-off's routing. Rows beside the
       macros: the floorplan check's open rows and keep-outs, ``make
       compact-spares`` (480 spares in 40 kits) and hold at FF and SS in
       sign-off. Drop: sign-off's drop with the derivative's feed points
       and the 1.5% goal. North pins: the pin check of ``make
       compact-compare-def``, sign-off's pin order and the router's
       markers. Released levels: ``make check-released`` in ``make
       signoff`` against release 1.3's digests
   * - 25
     - The low-power revision takes out setup and hold buffers and changes
       the clock tree, which moves hold at FF. Smaller tree buffers and
       cells raise slew and delay, which moves setup at SS. The memories'
       clocks pass clock gates of their own, an RTL change that must keep
       every port cycle for cycle. Power falls but the grid is the base's,
       so the drop must hold. The revision's settings could change the
       released levels' builds.
     - high
     - The RTL change is limited to the memory clocks, and each changed
       wrapper is proven equal to the final revision's. The revision has
       its own tree stage and settings on the command line, and the base's
       files stay as they are (plan, section Low-power revision).
     - Hold: hold at FF and SS in sign-off and the +5 ps bar, and each
       attempt's tree and ECO reports. Setup: sign-off at SS and each
       attempt's placed, tree and routed slack. Function: the locked
       testbench, coverage and mutants in sign-off, ``make prove-lp`` and
       its bad case ``make prove-lp-bad``, and sign-off's equivalence of
       netlist and RTL. Drop: sign-off's drop with the base's feed points
       and the 1.5% goal. Released levels: ``make check-released`` in
       ``make signoff`` against release 1.4's digests
   * - 26
     - The parity derivative adds parity to every memory word. (15) The
       engine's table check aborted every round over a table that software
       had not loaded, since UPDATE runs all four pairs. (16) The base
       reserved no offsets for new registers: 0x040 to 0x04C hold the
       whitening taps. (17) The power budget used estimates of its own and
       left out the parity files' read clocks, which run with the tables'
       every cycle. (18) A parity file beside its table covered half of the
       DAC pins and pushed the correction sum and DAC port registers away,
       on a path with about 40 ps of routed slack. (19) A ``CMD.COMMIT``
       after a parity abort committed shadow coefficients computed from a
       bad word. (20) The final revision's testbench expects 0x050 and
       0x054 to be unmapped.
     - high
     - (15) A table check counts only while the pair's ``GLITCH_EN`` bit is
       set. (16, 20) ``PARITY_CTRL`` and ``PARITY_STATUS`` at 0x058 and
       0x05C, unmapped in every earlier revision. (17) The specification's
       3 and 4 mW, with 4 mW for each parity file, and the write clocks of
       the parity files gated. (18) Each parity file stands flush with the
       south edge at the east end of its column, pins west. (19) A parity
       abort copies the active coefficients back into the shadow set, as
       every abort does (interface, section Parity derivative; plan,
       section Parity derivative).
     - (15) parity test ``disabled`` and the final revision's testbench on
       the derivative. (16) parity test ``registers``. (17) sign-off's
       power and ``make power-estimate`` beside the low-power revision's,
       and ``make power-breakdown`` by macro and kind. (18) ``make
       table-paths``, the table-to-DAC paths at SS beside the low-power
       revision's, and the pictures in runs/parity. (19) parity test
       ``abort``. (20) the final revision's testbench on the derivative,
       whose patch changes only the revision it expects

Cases worked through the filter without a fault: widths and saturation
with full-scale residues and the largest taps of both signs, the exact
saturation bound, rounding of halves, the correlation's width, the depth
of its second stage, pair changes, the capture's end rules, the history at
M = 2 and 3, tap writes during a round and in the abort cycle, ``LOOP``,
``rst_n`` and ``presetn`` alone in mid-round, and latency. At M = 4 the
clearing of the history between pairs cannot be seen at the ports, since
the first correlated output s(3) takes r(0) to r(3) only. A testbench built
at M = 2 and 3 caught a filter that keeps its history, but sign-off's bench
does not override parameters, so that build is not part of the project.
