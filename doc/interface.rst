======================================
Barchan-MCTF interface specification
======================================

1 Operation
===========

Software programs the frame size, the filter parameters, the seven plane base addresses and the
noise table over APB, and writes 1 to CTRL.START. The ``clk`` domain takes a snapshot of these
registers when it is idle, and START reads 1 until then. From the snapshot on, STATUS.BUSY is 1,
and registers written during the frame apply to the next frame.

The dispatcher sends every engine its snapshot words and then block rows 0 to NR - 1. The engines
fetch through the AXI read master and write their results through the AXI write master. When every
block of the frame has retired in every engine and every write of the frame has its B response,
IRQ_STATUS.FRAME_DONE is set, FRAME_COUNT increments, BUSY falls and ``irq`` rises if
IRQ_DONE_EN is set. Software then clears FRAME_DONE by writing 1 to it.

A frame with CTRL.NO_REF set needs only the CUR plane. It reads no reference plane, and writes the
current pixels with weight 1 and both green planes, which makes a valid reference for the next
frame. The first frame of a stream must use it.

2 Ports
=======

2.1 ``mctf_top``
----------------

The following table gives the ports of the top level. The clock column names the domain in which
the port is timed.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - Core reset, active low, also ARESETn of both AXI interfaces
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - south
     - ``clk``
     - Read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - south
     - ``clk``
     - Byte address, 32-byte aligned
   * - ``axi_arid``
     - out
     - 4
     - south
     - ``clk``
     - Engine number, 0 to 7
   * - ``axi_arlen``
     - out
     - 8
     - south
     - ``clk``
     - Beats less one, 0 to 2
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - south
     - ``clk``
     - Read data handshake
   * - ``axi_rdata``
     - in
     - 256
     - south
     - ``clk``
     - Read data
   * - ``axi_rid``
     - in
     - 4
     - south
     - ``clk``
     - Read ID
   * - ``axi_rresp``
     - in
     - 2
     - south
     - ``clk``
     - OKAY 0, EXOKAY 1, SLVERR 2, DECERR 3
   * - ``axi_rlast``
     - in
     - 1
     - south
     - ``clk``
     - Last beat of a burst
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - south
     - ``clk``
     - Write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - south
     - ``clk``
     - Byte address, 16-byte aligned
   * - ``axi_awid``
     - out
     - 4
     - south
     - ``clk``
     - Engine number, 0 to 7
   * - ``axi_awlen``
     - out
     - 8
     - south
     - ``clk``
     - Beats less one, 0 or 1
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - south
     - ``clk``
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - south
     - ``clk``
     - Write data
   * - ``axi_wstrb``
     - out
     - 16
     - south
     - ``clk``
     - Byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - south
     - ``clk``
     - Last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - south
     - ``clk``
     - Write response handshake
   * - ``axi_bid``
     - in
     - 4
     - south
     - ``clk``
     - Write response ID
   * - ``axi_bresp``
     - in
     - 2
     - south
     - ``clk``
     - Write response
   * - ``pclk``
     - in
     - 1
     - west
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - west
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - west
     - ``pclk``
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - ``pclk``
     - Transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - ``pclk``
     - Error, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - west
     - ``pclk``
     - Level interrupt
   * - ``jtag_tck``
     - in
     - 1
     - west
     -
     - Test clock
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - west
     - ``jtag_tck``
     - Test mode select, test data in
   * - ``jtag_tdo``
     - out
     - 1
     - west
     - ``jtag_tck``
     - Test data out
   * - ``jtag_trst_n``
     - in
     - 1
     - west
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     - west
     - static
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 18
     - west
     - ``clk``, ``pclk``
     - Chains: [2e+1:2e] engine e, [16] top ``clk``, [17] top ``pclk``
   * - ``scan_out``
     - out
     - 18
     - west
     - ``clk``, ``pclk``
     - Same order, 0 while ``test_mode`` is 0

ARSIZE and AWSIZE (full width) and ARBURST and AWBURST (INCR) are not ports, because AXI4 allows
them to be left out at these values. The design has no other AXI signals.

2.2 ``mctf_engine``
-------------------

The following table gives the ports of the engine. Every port is in ``clk``, and every port is on
the engine's interface edge. The parameter ``LANES`` is an even number from 16 to 48, and 16 is
the setting of the delivered engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered once before use (section 6.5)
   * - ``rd_data``
     - in
     - 256
     - Read data of the engine's column, shared by its two engines
   * - ``rd_valid``
     - in
     - 1
     - This engine's beat is on ``rd_data``
   * - ``rd_last``
     - in
     - 1
     - Last beat of this engine's current fetch request
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 1
     - Fetch request handshake
   * - ``fetch_plane``
     - out
     - 2
     - 0 CUR, 1 REF, 2 REF_L0, 3 REF_L2
   * - ``fetch_line``
     - out
     - 13
     - Line in the plane
   * - ``fetch_column``
     - out
     - 10
     - 32-byte column in the plane
   * - ``fetch_beats``
     - out
     - 2
     - 1 to 3 beats, never past the end of the line
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1
     - Write beat handshake
   * - ``wr_plane``
     - out
     - 2
     - 0 OUT, 1 OUT_L0, 2 OUT_L2
   * - ``wr_line``
     - out
     - 13
     - Line in the plane
   * - ``wr_column``
     - out
     - 11
     - 16-byte column of this beat
   * - ``wr_data``
     - out
     - 128
     - Beat data, byte k in [8k+7:8k]
   * - ``wr_strobe``
     - out
     - 16
     - Byte enables
   * - ``wr_last``
     - out
     - 1
     - Last beat of a burst
   * - ``cfg_valid``
     - in
     - 1
     - Snapshot word write
   * - ``cfg_address``
     - in
     - 7
     - Snapshot word address
   * - ``cfg_data``
     - in
     - 16
     - Snapshot word
   * - ``row_valid``, ``row_ready``
     - in, out
     - 1
     - Block-row dispatch handshake
   * - ``row_index``
     - in
     - 9
     - Block row, 0 to NR - 1
   * - ``sts_block_done``
     - out
     - 1
     - One-cycle pulse when a block retires
   * - ``sts_idle``
     - out
     - 1
     - No block in flight, no fetch outstanding, no write beat pending
   * - ``mbist_start``
     - in
     - 1
     - One-cycle pulse that starts March C-
   * - ``mbist_done``
     - out
     - 1
     - Level, set when the run ends
   * - ``mbist_fail``
     - out
     - 1
     - Level, valid with ``mbist_done``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, read only by the inserted scan
   * - ``test_mode``
     - in
     - 1
     - Clock-gate test enable and ``scan_out`` gating
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs

Samples are little endian. Sample k of a beat is ``rd_data[16k+15:16k]``, so a 32-byte read beat
holds 16 samples and a 16-byte write beat 8.

3 AXI masters
=============

3.1 Reads
---------

Each engine fetch request becomes one AXI burst on ID = engine number, with
``axi_araddr`` = BASE x 4096 + line x (bytes a line) + column x 32 and ``axi_arlen`` = beats - 1.
A request that would cross a 4 KB boundary is split there into two bursts, which the engine still
sees as one request ending in ``rd_last``. Bursts of one ID are issued in request order, and the
AR channel is shared between engines round-robin, so the order between engines is free.

The master keeps at most 16 read bursts outstanding on each ID and 128 in all. A burst counts from
its AR handshake to its last R beat. ``axi_rready`` is 1 whenever the ``clk`` domain is out of
reset, because each engine reserves room for every beat that it requests. R beats of different
IDs may interleave, and each is steered to its engine by ``axi_rid``. Beats of one ID must return
in order.

3.2 Writes
----------

Each engine write burst becomes one AXI burst on ID = engine number, with
``axi_awaddr`` = BASE x 4096 + line x (bytes a line) + column x 16 and ``axi_awlen`` = beats - 1.
``axi_wstrb`` is all ones except on OUT_L2 beats, which carry 4 bytes (0x000F shifted to the
samples' byte position). W beats follow the order of AW and are not interleaved. No write burst
crosses 4 KB (an OUT row is 32 bytes from a 32-byte boundary, and an OUT_L0 or OUT_L2 row lies in
one 16-byte beat). ``axi_bready`` is 1 whenever the ``clk`` domain is out of reset.

The master keeps at most 64 write bursts outstanding in all, counted from the AW transfer to the B
response. A further AW waits until a response arrives.

The reads and writes of one frame are not ordered against each other, so the output planes must
not overlap the input planes.

3.3 Responses and reset
-----------------------

A read beat with ``axi_rresp`` SLVERR or DECERR is still used as data, READ_ERROR is set, and the
frame completes. A write response with ``axi_bresp`` SLVERR or DECERR sets WRITE_ERROR and counts
as the write's response. EXOKAY is never expected, because the master makes no exclusive access,
and it is taken as OKAY. Errors that follow one another within 32 ``clk`` cycles are recorded as
one, at most 31 ``clk`` cycles late, so an error in the last responses of a frame can be recorded
up to six ``pclk`` cycles after that frame's FRAME_DONE.

``rst_n`` is ARESETn of both AXI interfaces. The interconnect port must be reset with it, so no
transaction survives a reset on either side. A response that arrives for a transaction made before
the reset is outside this specification. The interconnect must accept 128 outstanding reads and 64
outstanding writes from this master.

4 APB registers
===============

4.1 Transfers
-------------

The APB slave is APB3 with 32-bit registers at a 12-bit byte address. A transfer completes in its
first access cycle (``apb_pready`` = 1, no wait state) except in the cases of section 7.
``apb_prdata`` is valid in the completing cycle of a read. An address that the map does not list
reads 0, ignores writes and answers ``apb_pslverr`` = 1. A write to a read-only register is
ignored without error. Reserved bits read 0.

4.2 Register map
----------------

The following table gives the register map with reset values (after ``presetn``).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D435446
     - [31:0] identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] START, [1] NO_REF, [8] IRQ_DONE_EN, [9] IRQ_ABORT_EN, [10] IRQ_ERROR_EN
   * - 0x008
     - STATUS
     - RO
     - see text
     - [0] BUSY, [1] SNAPSHOT, [2] CLK_RESET, [3] BIST_BUSY
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - [0] FRAME_DONE, [1] FRAME_ABORT, [2] READ_ERROR, [3] WRITE_ERROR
   * - 0x010
     - FRAME_SIZE
     - RW
     - 0x00000000
     - [5:0] W/128 (1 to 60), [24:16] H/16 (1 to 270)
   * - 0x014
     - PARAMS
     - RW
     - 0x00000000
     - [3:0] LAMBDA, [31:16] SMOOTH_BONUS
   * - 0x018
     - FRAME_COUNT
     - RO
     - 0x00000000
     - [31:0] frames completed since ``presetn``
   * - 0x020
     - BASE_CUR
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x024
     - BASE_REF
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x028
     - BASE_REF_L0
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x02C
     - BASE_REF_L2
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x030
     - BASE_OUT
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x034
     - BASE_OUT_L0
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x038
     - BASE_OUT_L2
     - RW
     - 0x00000000
     - [27:0] address[39:12]
   * - 0x100 + 4k
     - NOISE[k], k = 0 to 63
     - RW
     - 0x00000000
     - [15:0] noise variance for intensities 64k to 64k + 63

Software must write FRAME_SIZE within its ranges before the first START. A frame started with a
field at 0 or above its maximum is not supported.

4.3 Fields
----------

The following table gives the behaviour of each field.

.. list-table::
   :header-rows: 1

   * - Field
     - Behaviour
   * - CTRL.START
     - Writing 1 requests a frame. It reads 1 until the frame is taken, that is, until its
       snapshot has been read. Writing 0 has no effect, and a request cannot be withdrawn.
   * - CTRL.NO_REF
     - Sent with the snapshot. The frame skips the search and every reference read, as the
       specification gives in section 2.6.
   * - CTRL.IRQ_*_EN
     - Enable FRAME_DONE, FRAME_ABORT, and READ_ERROR or WRITE_ERROR onto ``irq``
   * - STATUS.BUSY
     - 1 from the acknowledge of the snapshot, which also clears START, until FRAME_DONE or
       FRAME_ABORT is recorded. While START reads 0 it also reads 1 when the ``clk`` domain's
       frame-busy level, seen through a synchronizer, is 1, so it stays 1 through ``presetn``.
   * - STATUS.SNAPSHOT
     - 1 while the frame-start request is raised, which covers the snapshot read. Configuration
       writes are held meanwhile.
   * - STATUS.CLK_RESET
     - 1 while the ``clk`` domain is in reset and for at least 32 ``clk`` cycles after, seen
       through a synchronizer
   * - STATUS.BIST_BUSY
     - 1 from the start of a BIST run to its end, seen through a synchronizer
   * - IRQ_STATUS
     - Each bit is set by its event and cleared by writing 1. If an event and a clearing write
       fall in the same ``pclk`` cycle, the bit stays set.
   * - FRAME_COUNT
     - Increments when FRAME_DONE is recorded, and wraps at 2^32
   * - LAMBDA, SMOOTH_BONUS, FRAME_SIZE, BASE_*, NOISE
     - Sent with the snapshot, so a write applies from the next frame start

STATUS.CLK_RESET, BIST_BUSY and the frame part of BUSY show the ``clk`` domain's state, so
``presetn`` does not clear them. SNAPSHOT is 0 after ``presetn``.

4.4 Interrupt
-------------

``irq`` is a level in ``pclk``. It is 1 while any of IRQ_STATUS.FRAME_DONE with IRQ_DONE_EN,
FRAME_ABORT with IRQ_ABORT_EN, or READ_ERROR or WRITE_ERROR with IRQ_ERROR_EN is 1. It follows a
change of IRQ_STATUS or CTRL by the end of the next ``pclk`` cycle, and it is 0 during
``presetn``.

5 Test access port
==================

The TAP follows the IEEE 1149.1 state machine and instruction protocol with a 4-bit instruction
register, and its Capture-IR value is 0001. It has no boundary-scan register, because the chip's
boundary scan lies outside the block. Test-Logic-Reset loads IDCODE and drops a BIST request that
has not yet been echoed by the ``clk`` side. The following table gives the instructions, and every code that it
does not list selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1A5C7001
   * - 1000
     - MBIST_START
     - 1 bit. Capture-DR loads 0. Update-DR with 1 requests a BIST run.
   * - 1001
     - MBIST_STATUS
     - 2 bits. Capture-DR loads done in bit 0 and fail in bit 1.
   * - 1111
     - BYPASS
     - 1 bit

Data registers shift least significant bit first. ``jtag_tdo`` changes on the falling edge of
``jtag_tck`` and is valid in Shift-IR and Shift-DR. It is never unknown after ``jtag_trst_n``.

BIST done is 1 when all eight engines have finished the run, and fail is 1 when any engine found a
mismatch. Both are 0 before the first run, and a new run clears them. Update-DR of MBIST_START
with 1 raises a request level on the falling edge of ``jtag_tck``, and the TAP holds it until the
``clk`` side echoes it. Each rising edge of that level is one request, and a level that is
already high when the ``clk`` domain leaves reset starts no run. A request made while the
previous one is still in this handshake is kept and raised after it. A run request waits until
the dispatcher is idle and no AXI transaction is outstanding. A run takes about 2,560 ``clk``
cycles, and frame start waits while it runs.

6 Engine protocols
==================

6.1 Handshakes
--------------

A transfer on ``fetch_*``, ``wr_*`` and ``row_*`` takes place on a rising ``clk`` edge at which
valid and ready are both 1. The sender holds valid and every field stable until the transfer, and
ready may stay low for any number of cycles.

6.2 Fetch and read data
-----------------------

The engine counts its free landing words and issues no request whose beats would not fit, so it
never refuses a beat. ``rd_valid`` may be 1 in any cycle, back to back. The beats of this engine
return in request order, and ``rd_last`` marks the last beat of a request, also when the top split
it at 4 KB. ``rd_data`` carries the beats of both engines of the column (engines e and e + 4 for
e = 0 to 3), and between beats it holds the last of them. An engine reads it only with its own
``rd_valid``, and ``rd_last`` is 1 only with ``rd_valid``.

A beat reaches the engine's ports two ``clk`` cycles after the top takes it from the R channel. For
an R handshake on rising edge k, ``rd_data``, ``rd_valid`` and ``rd_last`` change on edge k + 2, and
the engine takes the beat on edge k + 3. On its way the beat passes three registers of the top, the
R port register, the read master's spine register and the register of the engine's column
(specification, section 4.4). The engine depends on no particular value of this latency.

6.3 Write beats
---------------

A write burst is one or two beats to consecutive columns of one line, and ``wr_last`` marks its
last beat. The beats of a burst may be separated by idle cycles. A block is written in this order:
16 OUT rows (one burst of 2 beats a row, top to bottom), 8 OUT_L0 rows (1 beat each, strobe
0xFFFF), then 2 OUT_L2 rows (1 beat each, 2 samples, strobe 0x000F shifted to their bytes). That
is 26 bursts and 42 beats. ``sts_block_done`` is 1 for the one ``clk`` cycle after the rising
edge that accepts the block's last beat.

6.4 Snapshot words
------------------

The dispatcher writes the following words to every engine once a frame, before the frame's first
row and only while the engine's ``sts_idle`` is 1. Every engine gets the same words except word
64. A word applies to the rows dispatched after it.

.. list-table::
   :header-rows: 1

   * - ``cfg_address``
     - Field
   * - 0 to 63
     - [15:0] noise variance for intensities 64k to 64k + 63 (entry k)
   * - 64
     - [2:0] stripe index e (engine number)
   * - 65
     - [5:0] NB = W/128, 1 to 60
   * - 66
     - [8:0] NR = H/16, 1 to 270
   * - 67
     - [3:0] lambda
   * - 68
     - [15:0] smoothing bonus
   * - 69
     - [0] no_ref

6.5 Rows, status and BIST
-------------------------

The dispatcher sends rows 0 to NR - 1 in order to every engine, and an engine processes them in
the order received. ``row_ready`` is 0 while the engine cannot queue another row. ``sts_idle`` is
1 when no block is in flight, no fetched beat is owed and no write beat is waiting. An accepted
row clears ``sts_idle`` from the first rising edge after its handshake. It does not cover write
responses, which the top counts itself.

``mbist_start`` is given only while ``sts_idle`` is 1, and until ``mbist_done`` rises the
dispatcher sends no word and no row. A BIST run clears the noise entries (words 0 to 63), so
``mbist_start`` is given only before a frame's snapshot words. ``mbist_done`` and ``mbist_fail``
are cleared by the next start or by ``rst_n``.

The engine registers ``rst_n`` at its boundary and is reset by that register alone, so its reset
starts and ends one ``clk`` cycle after the pin's. ``row_ready`` is 0 from the first rising edge of
``clk`` after ``rst_n`` falls to the first after it rises. ``fetch_valid``, ``wr_valid``,
``sts_block_done``, ``mbist_done`` and ``mbist_fail`` are 0 from the second rising edge after it
falls. The engine ignores ``rd_valid``, ``cfg_valid``, ``row_valid`` and ``mbist_start`` on every
rising edge from the second after ``rst_n`` falls to the first after it rises, and it acts on them
from the second rising edge after ``rst_n`` rises. On the first rising edge after ``rst_n`` falls
the engine still acts on its inputs.

7 Concurrent requests and resets
================================

7.1 Rules
---------

A reset affects only its own domain, and no port accepts a transfer while the logic behind it is
in reset. ``apb_pready`` is 0 from the moment ``presetn`` falls, and the TAP ignores ``jtag_tms``
and ``jtag_tdi`` during ``jtag_trst_n``. The AXI VALID and READY outputs are gated by the
synchronized ``clk`` reset, so they are 0 from the moment ``rst_n`` falls until the ``clk`` domain
leaves reset. The ``pclk`` logic and the TAP act on their inputs from the third rising edge of
their clock after the reset pin rises, the top's ``clk`` logic from the fourth and the engines
from the sixth.

7.2 Outcomes
------------

The following table gives the outcome wherever requests or resets can meet on one address or
resource. Where it says that the order is free, the bench accepts either outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write during the frame-start snapshot
     - A write to CTRL, FRAME_SIZE, PARAMS, BASE_* or NOISE[k] while SNAPSHOT is 1 is held with
       ``apb_pready`` low until SNAPSHOT falls, at most 40 ``pclk`` cycles, and then completes.
       It applies from the next frame start. A write completed before SNAPSHOT rose is in this
       snapshot. Reads and writes to IRQ_STATUS are not held.
   * - ``presetn`` pulse during the snapshot, before the ``clk`` side's acknowledge
     - The snapshot is discarded and no frame starts. The registers return to their reset values
       (START 0), no AXI transaction is made and no event is recorded. A later START runs
       normally. SNAPSHOT still reads 1 for up to six ``pclk`` cycles after the acknowledge, and
       a ``presetn`` then lets the frame run as in the next row.
   * - ``presetn`` after the snapshot was accepted
     - The frame runs and BUSY stays 1. FRAME_DONE is recorded when the frame ends, unless that
       falls during ``presetn`` or in the cycle after. A ``rst_n`` later in that frame records
       FRAME_ABORT.
   * - ``rst_n`` during the snapshot, or before its acknowledge has set BUSY
     - The snapshot is abandoned. SNAPSHOT falls when the ``clk`` reset is seen, held writes
       complete and START stays 1, and no FRAME_ABORT is recorded. Reads that the engines made
       after the acknowledge are abandoned with the interconnect's reset. The frame is taken
       with a new snapshot after STATUS.CLK_RESET falls.
   * - BIST requested in mid-frame
     - The run waits until the frame has retired every block and received every write response,
       and then runs. A START written meanwhile waits for the run to end.
   * - BIST request and START while the ``clk`` domain is idle
     - A frame request and a BIST request that reach ``clk`` in the same cycle are served frame
       first, and otherwise the first to arrive is served first. A run taken first delays the
       frame, with START reading 1, and the request is withdrawn so that held writes complete
       within a few ``pclk`` cycles. A snapshot taken first makes the run wait for that frame.
   * - BIST requested during a run
     - The request gives a second run after the first, and MBIST_STATUS is valid after the
       second run. A START written meanwhile waits for both.
   * - ``jtag_trst_n`` with a BIST request pending
     - A request level that has reached ``clk`` (three ``clk`` cycles after the falling edge of
       ``jtag_tck`` in Update-DR) is carried out. The reset lowers the level, which never starts a
       run, and a request still waiting in the TAP is dropped.
   * - START written while a frame is in progress
     - START stays 1, and the frame is taken after the current frame's FRAME_DONE, with the
       registers as they are at its snapshot.
   * - START written while ``clk`` is in reset
     - START stays 1 and is taken after the ``clk`` domain leaves reset and STATUS.CLK_RESET
       falls.
   * - APB access while ``clk`` is in reset
     - Completes without wait states. STATUS.CLK_RESET reads 1.
   * - APB transfer in the first ``pclk`` cycle after ``presetn`` rises
     - Waits with ``apb_pready`` low until the internal reset ends, and then completes against
       the reset values.
   * - APB write of START in the first ``pclk`` cycle after ``rst_n`` rises
     - Completes at once, and the frame is taken when STATUS.CLK_RESET falls.
   * - AXI in the first ``clk`` cycle after ``rst_n`` rises
     - The masters drive no VALID until a snapshot has been taken, and a READY from the
       interconnect before then has no effect.
   * - TAP in the first ``jtag_tck`` cycles after ``jtag_trst_n`` rises
     - ``jtag_tms`` is ignored on the first two rising edges, and the TAP stays in
       Test-Logic-Reset. It follows ``jtag_tms`` from the third.
   * - AXI error response
     - Section 3.3. The frame completes, and READ_ERROR or WRITE_ERROR is set, at most six
       ``pclk`` cycles after its FRAME_DONE.
   * - Frame-done or error event during ``presetn``
     - Not recorded when it falls during ``presetn`` or in the cycle after. FRAME_COUNT does not
       count that frame.
   * - ``rst_n`` in mid-frame
     - FRAME_ABORT is set if BUSY is 1, and FRAME_DONE is not. BUSY falls, FRAME_COUNT does not
       change and no error is recorded. Outstanding transactions are abandoned with the
       interconnect's, and the output planes hold a partial frame.
   * - Frame done and ``rst_n`` within five ``pclk`` cycles
     - Exactly one of FRAME_DONE and FRAME_ABORT is set. Which one is free.
   * - Last blocks retired before their write responses
     - FRAME_DONE, the FRAME_COUNT increment, the fall of BUSY and ``irq`` all wait for the last
       B response of the frame. FRAME_DONE is set at most eight ``pclk`` cycles after the frame's
       last B response, at the periods of the specification (section 5.1).
   * - Event and clearing write on one IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - Two engines offer a fetch request or a write burst in one cycle
     - Served round-robin. The order between engines is free, and within an engine it is kept.
