Maladin-DPD interface
=====================

This document specifies what is seen at the ports and registers of
``dpd_top``. The function and the numbers of the data path and of the
adaptation are given in the block plan (Maladin-DPD block plan, sections
Function and Adaptation).

Ports
-----

Pair p occupies bits [W·p+W−1 : W·p] of each bus of width 4·W.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk domain reset, active low
   * - ``pc_data``
     - in
     - 48
     - clk
     - precoder samples x, 12 bits a pair, two's complement
   * - ``pc_valid``
     - in
     - 1
     - clk
     - qualifies all four samples
   * - ``dac_code``
     - out
     - 56
     - clk
     - DAC codes, 14 bits a pair, offset binary
   * - ``dac_valid``
     - out
     - 1
     - clk
     - qualifies all four codes
   * - ``res_data``
     - in
     - 64
     - clk
     - echo residues, 16 bits a pair, two's complement
   * - ``res_valid``
     - in
     - 1
     - clk
     - qualifies all four residues
   * - ``frz_req``
     - out
     - 1
     - clk
     - freeze request to the echo canceller
   * - ``frz_ack``
     - in
     - 1
     - clk
     - echo canceller frozen
   * - ``rx_in``
     - in
     - 160
     - clk
     - receive sample bus from the front end
   * - ``rx_out``
     - out
     - 160
     - clk
     - ``rx_in`` two cycles later
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - pclk domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer refused or failed
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs; low until the chains are stitched in the layout

``pc_valid`` and ``res_valid`` have no back-pressure. Every sample that
arrives with its valid high while the clk domain is out of reset is
processed. Outside valid cycles ``dac_code`` holds its last value.

Resets
------

Each reset pin feeds a two-flop synchronizer in its own domain. Every flop
has a synchronous reset or none. At every synchronizer of the block, a
change inside the setup window of its first flop can take one edge more
than this document gives.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - the clk domain's flops take their reset values at the third ``clk``
       edge after the pin falls: the pipeline's valid bits, the sequencer,
       the capture and engine control, the registers and both coefficient
       sets are cleared. ``dac_valid`` and ``frz_req`` are low,
       ``dac_code`` is 0x2000 on every pair, and ``pc_valid`` and
       ``res_valid`` are ignored.
   * - ``rst_n`` rises
     - a sample taken at the first or second ``clk`` edge after the pin
       rises is ignored. From the third edge on, every valid sample is
       processed.
   * - ``presetn`` low
     - 2 to 3 ``pclk`` cycles later the pclk side is in reset: the APB
       slave, the interrupt status and enable are cleared.
   * - ``presetn`` rises
     - the pclk side leaves reset 2 to 3 ``pclk`` cycles later.
   * - either reset
     - the request and response toggles of the bridge on both sides, and
       the clk side's pending access, are cleared. Each domain's
       synchronized reset reaches the other domain through a further
       two-flop synchronizer.

The pass-through, the table macros and the capture macros are not reset.
The glitch correction is disabled by reset, so the tables' contents are
not seen at ``dac_code`` until software has loaded them and set
``CTRL.GLITCH_EN``.

Each reset must stay low for at least 8 ``pclk`` cycles (80 ns) while both
clocks run. That covers the pin synchronizer, the cross-domain
synchronizer of the other side and the 10-stage pipeline. Both resets may
be asserted together or apart, in any order.

``presetn`` alone leaves the clk domain's registers, coefficients and any
running round as they are. An APB access that was pending when
``presetn`` fell either took effect in full or not at all, and its answer
is never given to a later transfer. ``rst_n`` alone leaves ``IRQ_STATUS``
and ``IRQ_ENABLE`` as they are. It ends a running round without an
interrupt, and the first round after it waits for ``frz_ack`` low before
``frz_req`` rises.

APB transfers
-------------

The slave handles one transfer at a time. A transfer's setup phase starts
a request that is synchronized into the clk domain, the access is done
there, and the answer is synchronized back, so ``apb_pready`` stays low
for about five ``pclk`` cycles. Every APB output is driven by a ``pclk``
register. The answer's data and error flag are held in clk registers that
have no reset and change only when a new answer is issued.

Every transfer other than one to ``IRQ_STATUS`` or ``IRQ_ENABLE`` crosses
into the clk domain, including those to unmapped offsets and those that are
refused. It ends in its fifth access cycle, with ``apb_pready`` low for
four ``pclk`` cycles. A ``TBL_DATA`` read takes longer, up to
``TBL_LIMIT`` clk cycles more, and a transfer refused in reset ends at
once. ``IRQ_STATUS`` and ``IRQ_ENABLE`` are pclk registers and end in the
first access cycle. These counts hold at the rated clocks, and other clocks
with a ``pclk`` period of more than four ``clk`` periods can change them. A
setup phase sampled while a transfer is still pending breaks the APB
protocol and is ignored.

The transfer ends at once, in its first access cycle, with
``apb_pslverr`` high and no effect, when its setup phase is sampled while
the pclk side is in reset (its lag included) or while the clk domain is in
reset as seen through the cross-domain synchronizer. Otherwise it ends
with ``apb_pslverr`` high and no effect when the address is not mapped,
when it writes a read-only register, when it writes a register that the
sequencer uses while the sequencer is not idle, when it accesses a table
or capture memory while the sequencer is not idle, when a memory data
write has ``apb_pstrb`` other than 4'b1111, or when a table read runs out
of ``TBL_LIMIT``. Register writes take each byte whose strobe is high. A write to a locked
register outside IDLE is refused whatever its strobes. ``apb_prdata`` is
0 on writes and on refused reads.

A transfer that a reset of either side meets after its setup phase ends
with its own answer if that answer had already crossed into the pclk
domain, and otherwise with ``apb_pslverr``. A write takes effect in full
or not at all, and no transfer ever receives the answer of another. The
pclk side accepts an answer, or an interrupt event, one ``pclk`` cycle
after its toggle is seen, so that the clearing of the clk-side toggles by
a clk reset is never taken for one. An event raised within about three
``pclk`` cycles of a clk reset, or while the pclk side is in reset, can
therefore be lost. The ordering at the release of ``presetn`` assumes a
``pclk`` period of more than four ``clk`` periods, which the 10 ns and
888.8 ps clocks give.

A ``TBL_DATA`` read takes the entry from the first read of that address
that the table's port makes in access cycles 0 to ``TBL_LIMIT``. With the
lane idle the port's own read answers in cycle 1, so a ``TBL_LIMIT`` of 0
succeeds only when the lane has just read that entry. The engine counts
its wait in the same way. ``TBL_ADDR`` and ``CAP_ADDR`` increment over all
11 bits, into the next pair, and wrap from 0x7FF to 0.

Register map
------------

Addresses are byte offsets. Reset values are given in hexadecimal.
"Locked" registers are those that the sequencer uses: they can be written
only while ``STATUS.STATE`` is IDLE. Bits outside the listed fields read 0
and take no write.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 4450_010M
     - [31:16] 0x4450, [15:8] revision 0x01, [7:0] ``MEMORY_DEPTH``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [3:0] ``GLITCH_EN``, one bit a pair; [8] ``LOOP``, start the next
       round after each completed one
   * - 0x008
     - ``CMD``
     - WO, reads 0
     -
     - [0] ``START`` one round; [1] ``ABORT``; [2] ``COMMIT`` the shadow
       coefficients of all pairs
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [2:0] ``STATE``; [5:4] ``PAIR``; [10:8] ``CAUSE`` of the last abort;
       [31:16] ``ROUNDS`` completed, wrapping
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE`` a round completed; [1] ``ABORTED`` a round aborted
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0] enables of the two events
   * - 0x018
     - ``DELAY``
     - RW locked
     - 0
     - [7:0] echo-path delay D in residue samples
   * - 0x01C
     - ``STEP``
     - RW locked
     - 0000_0818
     - [5:0] μc, coefficient step shift; [11:8] μt, table step shift
   * - 0x020
     - ``TBL_LIMIT``
     - RW locked
     - 1000
     - [15:0] cycles that a table read may wait for the read port
   * - 0x024
     - ``ROUND_LIMIT``
     - RW locked
     - 0010_0000
     - [31:0] cycles from ``frz_req`` rising to the commit
   * - 0x028
     - ``ACK_LIMIT``
     - RW locked
     - 1000
     - [15:0] cycles that ``frz_req`` waits for ``frz_ack`` high
   * - 0x02C
     - ``GAP``
     - RW locked
     - 0
     - [15:0] cycles of ``frz_ack`` low before ``frz_req`` rises
   * - 0x030
     - ``TBL_ADDR``
     - RW
     - 0
     - [10:9] pair, [8:2] entry, [1:0] field; increments after each
       ``TBL_DATA`` access that succeeds
   * - 0x034
     - ``TBL_DATA``
     - RW
     -
     - [15:0] the addressed 16-bit field; reads return it zero-extended
   * - 0x038
     - ``CAP_ADDR``
     - RW
     - 0
     - [10:9] pair, [8] macro (0 codes, 1 residues), [7:0] word;
       increments after each ``CAP_DATA`` access that succeeds
   * - 0x03C
     - ``CAP_DATA``
     - RW
     -
     - [31:0] the addressed capture word
   * - 0x040 to 0x04C
     - ``WHITEN_COEF0`` to ``3``
     - reserved
     - 0
     - read 0; writes end without error and have no effect in this
       revision
   * - 0x100 + 0x20·p + 4·m
     - ``COEF2[p][m]``
     - RW locked
     - 0
     - [9:0] shadow c2,m of pair p, m < ``MEMORY_DEPTH``
   * - 0x110 + 0x20·p + 4·m
     - ``COEF3[p][m]``
     - RW locked
     - 0
     - [9:0] shadow c3,m of pair p, m < ``MEMORY_DEPTH``
   * - 0x180 + 0x20·p + 4·m
     - ``ACTIVE2[p][m]``
     - RO
     - 0
     - [9:0] active c2,m of pair p
   * - 0x190 + 0x20·p + 4·m
     - ``ACTIVE3[p][m]``
     - RO
     - 0
     - [9:0] active c3,m of pair p

Coefficient reads return the 10-bit value sign-extended to 32 bits.
Coefficient writes take bits [7:0] with ``apb_pstrb[0]`` and bits [9:8]
with ``apb_pstrb[1]``. ``CTRL``, ``TBL_ADDR``, ``CAP_ADDR`` and the
reserved registers can be written in every state. The engine writes the
shadow set of its pair in CORRELATE only. Offsets of m ≥ ``MEMORY_DEPTH`` and
every offset not listed are unmapped.

``CMD`` bits act only with ``apb_pstrb[0]`` high and may be written
together. A ``CMD`` write with ``apb_pstrb[0]`` low has no effect and ends
without error in every state. ``ABORT`` alone is accepted in every state
and ends without error. In IDLE and COMMIT it has no effect. ``START`` and
``COMMIT`` end with ``apb_pslverr`` and no effect unless the state is IDLE,
and a write that carries either of them outside IDLE is refused as a whole,
including an ``ABORT`` in it. In IDLE, ``START`` with ``ABORT`` starts a
round, and ``START`` with ``COMMIT`` commits and then starts. ``COMMIT``
copies the shadow set of every pair into the active set in one cycle.
``CTRL`` can be written in every state. ``LOOP`` cleared during a round
lets that round finish and stops there. An abort clears ``LOOP``.

``irq`` is high while any ``IRQ_STATUS`` bit is set together with its
enable. The status bits are pclk registers, set from events synchronized
out of the clk domain, and cleared by writing 1. An event sets its
``IRQ_STATUS`` bit at the fourth ``pclk`` edge after the ``clk`` edge that
raises it, and ``irq`` rises at the same edge when the event is enabled. A
clearing write acts at the ``pclk`` edge that samples its setup phase, and
an event that sets the bit at that edge leaves it set.

Sequencer states
----------------

.. list-table::
   :header-rows: 1

   * - ``STATE``
     - name
     - ``frz_req``
     - leaves when
   * - 0
     - IDLE
     - 0
     - ``START``, or ``LOOP`` at the end of a round
   * - 1
     - WAIT
     - 0
     - ``frz_ack`` has been low for ``GAP`` cycles in a row (0 means at
       once once it is low)
   * - 2
     - REQUEST
     - 1
     - the pins sample ``frz_ack`` high
   * - 3
     - CAPTURE
     - 1
     - 512 codes and 512 residues of every pair are stored
   * - 4
     - CORRELATE
     - 1
     - the shadow coefficients of pairs 0 to 3 are written
   * - 5
     - UPDATE
     - 1
     - the 508 table updates of pairs 0 to 3 are written
   * - 6
     - COMMIT
     - 1
     - one cycle: the shadow set becomes active, ``ROUNDS`` increments,
       ``DONE`` is raised

``PAIR`` gives the pair that CORRELATE or UPDATE is working on, and reads
0 in the other states. The sequencer takes ``frz_ack`` as the pins sampled
it at the edge that starts each cycle. WAIT counts from its entry:
``frz_req`` rises at the edge after the registered ``frz_ack`` has been
low for ``GAP`` + 1 cycles in a row, and a high restarts the count.
Counting the edge at which ``frz_req`` rises as edge 0, an acknowledge
that the pins sample at edge ``ACK_LIMIT`` or earlier is in time.
Otherwise cause 2 is taken and ``frz_req`` falls at edge ``ACK_LIMIT`` + 1.
The round counter is 0 in the first REQUEST cycle, and cause 5 is taken in
REQUEST to UPDATE when it reaches ``ROUND_LIMIT``. A COMMIT at that count
completes. When causes meet in one cycle the lowest number wins, and an
abort beats a completion or an acknowledge in the same cycle. ``ROUNDS``
increments, the active sets change and ``DONE`` is raised at the same edge,
the end of COMMIT. ``LOOP`` is sampled in COMMIT. CAPTURE ends only after
the capture units' done has been low since its entry, so a completion left
from an earlier round is never taken. ``CAUSE`` is cleared only by
``rst_n``. After COMMIT the state is WAIT when ``LOOP`` is set and IDLE
otherwise, and ``frz_req`` is low from the cycle after COMMIT.

Abort causes: 1 ``ABORT`` written, 2 ``frz_ack`` not high within
``ACK_LIMIT`` cycles of ``frz_req`` rising, 3 ``frz_ack`` low in CAPTURE,
CORRELATE or UPDATE, 4 a table read of the engine waited ``TBL_LIMIT``
cycles, 5 ``ROUND_LIMIT`` cycles since ``frz_req`` rose. An abort in WAIT,
REQUEST, CAPTURE, CORRELATE or UPDATE ends the round: ``frz_req`` falls
and the state is IDLE at the next edge, and one cycle later capture and
engine stop, the active coefficients are copied into the shadow set,
``CAUSE`` is set, ``ABORTED`` is raised and ``LOOP`` is cleared. APB
accesses that need IDLE are refused in that cycle, which the APB latency
hides. A ``CTRL`` write that sets ``LOOP`` in that same cycle wins over
the clear.
The round's COMMIT cannot be aborted, since it is a single cycle. A clk
reset ends a round without setting ``CAUSE`` or ``ABORTED``.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - table read port
     - lane read, engine read, APB read
     - The lane reads in every cycle in which its stage 8 holds a valid
       sample. The engine, or APB while the sequencer is idle, gets the
       entry from a lane read of the same address, or reads it itself in a
       cycle without a lane read.
   * - table entry
     - a read and a write of one address in one cycle
     - the read returns the old entry
   * - table write port
     - engine and APB
     - APB writes only in IDLE and the engine only in UPDATE, so they never
       meet
   * - capture macros
     - capture, engine, APB
     - capture writes in CAPTURE, the engine reads in CORRELATE and
       UPDATE, APB reads and writes only in IDLE
   * - locked registers
     - APB write and a running round
     - the write is refused with ``apb_pslverr``
   * - ``START`` or ``LOOP`` and an APB memory access
     - a round start and an access in progress
     - cannot meet, since the APB slave handles one transfer at a time and
       a round starts only from a ``CMD`` or ``CTRL`` write
   * - ``CMD.ABORT`` and the round's own end
     - in one cycle
     - the round completes; the abort in IDLE has no effect

A table update waits for each entry at most ``TBL_LIMIT`` cycles. At the
line's rate of 800 MS/s the lane leaves 13 read cycles free in every 45.
From the entry into CAPTURE a round then takes about 9,700 cycles when the
free cycles are spread evenly, and about 15,600 when they come in one
block. At one sample every cycle only lane reads of the wanted address
remain: random data completes the round in about 260,000 cycles, and a
lane that reads one address that the captured codes do not need makes the
round abort with cause 4. An APB table read at one sample every cycle
likewise ends with ``apb_pslverr`` unless the lane reads that entry within
``TBL_LIMIT`` cycles.

Freeze handshake
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``frz_ack`` high when a round is started
     - the sequencer stays in WAIT until it is low for ``GAP`` cycles
   * - ``frz_ack`` never rises
     - abort, cause 2, after ``ACK_LIMIT`` cycles
   * - ``frz_ack`` rises in WAIT, before ``frz_req``
     - WAIT starts counting again from its fall
   * - ``frz_ack`` late, within ``ACK_LIMIT``
     - CAPTURE is entered at the edge after the one at which the pins
       sample it high
   * - ``frz_ack`` falls during the round
     - abort, cause 3
   * - ``frz_ack`` stays high after ``frz_req`` falls
     - the next round waits in WAIT
   * - ``rst_n`` during a round, ``frz_ack`` still high afterwards
     - ``frz_req`` stays low until ``frz_ack`` has fallen and ``GAP``
       cycles have passed

Metal revision
--------------

The metal revision ``dpd_metal1`` is the base revision with one change to
``STATUS.CAUSE``, made in the metal layers with the spare cells. Its ports,
timing, register map and every other behaviour are the base's. Its ``ID``
row reads revision 0x11.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 4450_110M
     - [31:16] 0x4450, [15:8] revision 0x11, [7:0] ``MEMORY_DEPTH``

``CAUSE`` is cleared when a round completes. It reads 0 from the edge that
ends the round's COMMIT until the next abort sets it, so a nonzero
``CAUSE`` always belongs to the last round that ended. An abort still sets
``CAUSE`` as in the base revision, and ``rst_n`` still clears it.

A COMMIT and an abort never meet in one cycle, since COMMIT cannot be
aborted. An abort in the last UPDATE cycle wins over the completion, so
the round ends without a COMMIT and ``CAUSE`` keeps the new cause. With
``LOOP`` set, the round that follows a COMMIT starts with ``CAUSE`` at 0,
and an abort of that round sets it again. A ``STATUS`` read is a snapshot
of one cycle: a read that returns ``STATE`` COMMIT returns the ``CAUSE``
and ``ROUNDS`` from before the completion, and a read one cycle later
returns ``CAUSE`` 0 with ``ROUNDS`` incremented.

Final revision
--------------

The final revision ``dpd_final`` has the same ports, timing and behaviour
as the metal revision, with its rule for ``CAUSE``,
and adds the residue whitening filter (Maladin-DPD block plan, section
Whitening filter). Its register map differs from the base's in the rows
below, which replace the ``ID`` row and the reserved row at 0x040 to 0x04C.

The four taps of the residue whitening filter (Maladin-DPD block plan,
section Whitening filter) are registers at the offsets that the base
revision reserved. They are shared by the pairs.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 4450_120M
     - [31:16] 0x4450, [15:8] revision 0x12, [7:0] ``MEMORY_DEPTH``
   * - 0x040
     - ``WHITEN_COEF0``
     - RW locked
     - 0000_0100
     - [9:0] w0, the tap of r(n)
   * - 0x044
     - ``WHITEN_COEF1``
     - RW locked
     - 0
     - [9:0] w1, the tap of r(n−1)
   * - 0x048
     - ``WHITEN_COEF2``
     - RW locked
     - 0
     - [9:0] w2, the tap of r(n−2)
   * - 0x04C
     - ``WHITEN_COEF3``
     - RW locked
     - 0
     - [9:0] w3, the tap of r(n−3)

Whitening coefficients are 10-bit signed. Reads return the value
sign-extended to 32 bits. Writes take bits [7:0] with ``apb_pstrb[0]`` and
bits [9:8] with ``apb_pstrb[1]``, as for the polynomial coefficients. Like
every locked register they can be written only while ``STATUS.STATE`` is
IDLE, and a write in any other state ends with ``apb_pslverr`` and no
effect, whatever its strobes. Reads are answered in every state.

``rst_n`` sets the unit tap, w0 = 256 (0x100) with the other three 0, with
which the correlation takes every residue unchanged. ``presetn`` alone
leaves the taps as they are.

Since the taps are locked, they are constant for the whole of a round. A
round takes the taps written before its ``START``, or before the round
that ``LOOP`` starts.

``CTRL``, ``TBL_ADDR`` and ``CAP_ADDR`` can be written in every state. The
offsets 0x050 to 0x0FC stay unmapped.

In the reset table, ``rst_n`` sets every register to its reset value, so
``WHITEN_COEF0`` reads 0x100 after it and not 0. All-zero taps stop the
coefficient loop (Maladin-DPD block plan, section Whitening filter).

Parity derivative
-----------------

The parity derivative ``dpd_parity`` has the function of the low-power
revision, which is the final revision's, and adds odd parity to every word
of its memories. Parity is made on every write, from the data actually
written, and checked on every read. The check runs beside the data path:
read data are used as before, so latency, throughput, the DAC codes and
the timing of every port are those of the final revision, and software of
the final revision runs unchanged as long as no error is found. The
register map differs from the final revision's in the rows below, which
replace the ``ID`` row and map two offsets that the final revision leaves
unmapped.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 4450_130M
     - [31:16] 0x4450, [15:8] revision 0x13, [7:0] ``MEMORY_DEPTH``
   * - 0x058
     - ``PARITY_CTRL``
     - RW
     - 0
     - [0] ``IRQ_EN``, interrupt on a parity error; [4] ``INJECT_CODE``,
       [5] ``INJECT_RES`` and [6] ``INJECT_TABLE``, invert the parity
       written to code capture words, residue capture words and table
       entries
   * - 0x05C
     - ``PARITY_STATUS``
     - RW1C
     - 0
     - [3:0] ``CODE``, [7:4] ``RES`` and [11:8] ``TABLE``, one bit a pair:
       a code capture word, a residue capture word or a table entry of
       that pair was read with bad parity

Both registers can be written in every state, and their other bits read 0.
Writes take each byte whose strobe is high. A ``PARITY_STATUS`` bit is
cleared by writing 1 to it, and an error found in the cycle of the
clearing write leaves it set. The offsets 0x040 to 0x04C stay the
whitening taps, and 0x050, 0x054 and 0x060 to 0x0FC stay unmapped.

``irq`` is high while any ``IRQ_STATUS`` bit is set together with its
enable, or while ``IRQ_EN`` is set and any ``PARITY_STATUS`` bit is set.
The parity term is formed in the clk domain and reaches ``irq`` through a
synchronizer, at the third ``pclk`` edge after the ``clk`` edge that
follows a change of ``PARITY_STATUS`` or ``IRQ_EN``.

Abort cause 6 is a parity error. It has the lowest priority when causes
meet in one cycle.

Word layouts
~~~~~~~~~~~~

Each capture word is 34 bits wide. Bits [31:0] hold the word as before,
bit 32 the parity of bits [15:0] and bit 33 the parity of bits [31:16].
Parity is odd, so the XOR of the 16 data bits and their parity bit is 1
in a good word.

Each table has a parity memory of 32 words of 46 bits beside it. The
parity bit of correction k (0 to 3) of entry e is bit 4·e[1:0] + k of
parity word e[6:2], and bits [45:16] are unused. It is read with the
entry, in the same cycle, and written with it. A write of one 16-bit field
writes that field's parity bit alone, so the parity of the other fields of
the entry and of the other entries in the same parity word stays as it
was.

Checks
------

A check counts as the table below gives. A check that counts sets the
status bit of its class and pair. Read data are returned and used as
stored, whatever their parity, and an APB read of a word with bad parity
ends with ``apb_pslverr`` low.

.. list-table::
   :header-rows: 1

   * - read
     - counts
     - effect besides the status bit
   * - the lane's table read, in every valid sample
     - while the pair's ``GLITCH_EN`` bit is set, over all four fields
     - none
   * - the engine's capture reads, in CORRELATE and UPDATE
     - always
     - the round aborts with cause 6
   * - the engine's table read in UPDATE, its own or a lane read of the
       same address that it takes
     - while the pair's ``GLITCH_EN`` bit is set, over all four fields
     - the round aborts with cause 6, and the entry is not written back
   * - a ``CAP_DATA`` read
     - always
     - none; ``CAP_ADDR`` gives the pair and the class
   * - a ``TBL_DATA`` read, its own or a lane read that it takes
     - always, over the addressed field alone
     - none

``GLITCH_EN`` is taken as it stands when the check ends, two cycles after
the read. An entry that the engine takes from its own recent writes is
not read and is not checked. Table contents are unknown until software
writes them, and UPDATE runs every pair, so the tables of disabled pairs
go through UPDATE unchecked and their entries are written back with good
parity. A capture word that has not been written since power-up can read
with bad parity. A round reads only the words that its own CAPTURE wrote.

The engine writes back no table entry computed from a word with bad
parity, whether the bad word is the entry itself or a capture word that
the update uses. Entries written earlier in the round stay written. An
error found after the engine's last read of a round still stops the
round's COMMIT, since UPDATE ends only once the checks of its last reads
have ended. A parity abort ends the round as every abort does, so the
active coefficients are copied back into the shadow set, ``CAUSE`` reads
6, ``ABORTED`` is raised and ``LOOP`` is cleared. A ``CMD.COMMIT`` written
after it therefore leaves the active coefficients as they were.

Injection
~~~~~~~~~

Each write takes the injection bit of its class as it stands in the cycle
of the write. With the bit set, every parity bit that the write writes is
inverted, and the data are written as given. The bits act on capture
writes in CAPTURE, on the engine's table writes in UPDATE and on
``CAP_DATA`` and ``TBL_DATA`` writes. An injection bit changed during a
round acts from the next write of its class, so only the words written
after the change read with bad parity. A test of the checkers sets an
injection bit, writes words through ``CAP_DATA`` or ``TBL_DATA``, clears
the bit and reads the words back: each read must set its status bit and
no other, and ``irq`` must follow ``IRQ_EN``.

Resets
~~~~~~

``rst_n`` clears ``PARITY_CTRL``, ``PARITY_STATUS`` and every check in
progress, so an error found by a read in the cycles before ``rst_n`` is
lost, and ``irq`` falls. ``presetn`` alone leaves both registers and the
checks as they are. A check of a read that was made before ``presetn``
still sets its bit, and ``irq``, a ``pclk`` register, is low while the
pclk side is in reset and rises again after its lag while a status bit
and ``IRQ_EN`` are still set. The memories are not reset, and their
parity bits keep the words readable with the parity they were written
with.
