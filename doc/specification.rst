==========================
Barchan-MCTF specification
==========================

1 Design
========

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It filters 12-bit
Bayer raw frames of 8K30 video held in DRAM. For every 16 x 16 block of the current frame it finds
a motion vector into the previous filtered frame, and then blends the shifted reference into each
pixel with a Kalman-style gain taken from a noise model and a stored 4-bit weight per pixel.
Vectors are whole Bayer quads, so the color phase of the reference is kept.

The filter is one top level, ``mctf_top``, holding eight copies of one hardened partition,
``mctf_engine``, in ASAP7 at 1.1 GHz. The top cuts each frame into eight vertical stripes, one per
engine, and holds the shared logic: a 256-bit AXI4 read master, a 128-bit AXI4 write master, the
block-row dispatcher, the noise-model table, an APB register file on its own clock and a test
access port. The ports and registers are specified in the interface specification, and the
chip-level obligations in the integration notes.

RTL freeze has not been declared, and the final outline is not yet fixed.

1.1 Rates
---------

An 8K30 frame is 7680 x 4320 pixels, so the filter sustains
7680 x 4320 x 30 = 995.3 Mpixel/s. A stripe is 7680 / 8 = 960 pixels wide, which is 60 blocks a
block row, and a frame has 4320 / 16 = 270 block rows. Each engine therefore retires
60 x 270 = 16,200 blocks a frame and 486,000 blocks a second.

Each engine retires a block every 2,048 cycles. This needs 486,000 x 2,048 = 995.3 M cycles/s,
which is 90.5% of 1.1 GHz, and the remaining 9.5% covers blanking and fetch stalls. Put another
way, eight engines that each take 256 pixels in 2,048 cycles give one pixel a clock. At 1.1 GHz a
block period is 1.862 us and a frame takes 30.2 ms of the 33.3 ms available.

The throughput figure is ``block_cycles``, the mean number of cycles between block retirements
of one engine in the sustained workload, and its goal is 2,048 or fewer.

1.2 Levels and sizes
--------------------

The following table gives the planned size of each level. Cell counts are placed standard cells
without fill, taps or decap, and are estimates until trial synthesis reports them.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Planned cells
     - SRAMs
   * - ``mctf_engine`` (``LANES`` = 32)
     - 8
     - 24,000
     - 7
   * - ``mctf_top`` own logic
     - 1
     - 15,000
     - 0
   * - Whole filter
     -
     - 207,000
     - 56

The whole filter is 8 x 24,000 + 15,000 = 207,000 cells, of which 24,000 + 15,000 = 39,000 are
unique, and 8 x 7 = 56 SRAMs. The engine parameter ``LANES`` sets the horizontal search range,
not the pixel rate. Its legal values are the even numbers from 16 to 48, and 32 is planned.

2 Filter algorithm
==================

The algorithm is bit-exact. The reference model and the RTL give the same output for every
input.

2.1 Geometry
------------

Level 0 holds one sample for each Bayer quad, and levels 1 and 2 halve it again. For a frame of
W x H pixels the levels are W/2 x H/2, W/4 x H/4 and W/8 x H/8 samples, and a 16 x 16 block is
8 x 8, 4 x 4 and 2 x 2 samples there. W is a multiple of 128 from 128 to 7680 and H a multiple of
16 from 16 to 4320.

Engine e owns pixel columns e x W/8 to (e + 1) x W/8 - 1. Its block in column c (0 to NB - 1) and
block row r (0 to NR - 1) has its pixel origin at (e x W/8 + 16c, 16r), where NB = W/128 and
NR = H/16. The Bayer pattern is GRBG, so a pixel with both coordinates even is Gr and one with
both odd is Gb.

2.2 Pyramid
-----------

The current block's templates and the output's green planes are built as follows, on 12-bit
values::

    g0(qx, qy) = (Gr + Gb + 1) >> 1        Gr = p(2qx, 2qy), Gb = p(2qx+1, 2qy+1)
    g1(x, y)   = (g0(2x, 2y) + g0(2x+1, 2y) + g0(2x, 2y+1) + g0(2x+1, 2y+1) + 2) >> 2
    g2(x, y)   = (g1(2x, 2y) + g1(2x+1, 2y) + g1(2x, 2y+1) + g1(2x+1, 2y+1) + 2) >> 2

For the reference, levels 0 and 2 are read from DRAM (planes REF_L0 and REF_L2), and level 1 is
computed from REF_L0 with the g1 formula.

2.3 Cost and minimum
--------------------

A candidate vector v is scored at its level as::

    cost(v) = SAD(v) + lambda * (|vx| + |vy|)
    SAD(v)  = sum over the T x T template of |template - reference at offset v|
    T       = 2, 4, 8 at levels 2, 1, 0

A candidate whose reference window (the block position plus v, T x T samples) leaves the frame at
that level (x < 0, y < 0, x + T > level width or y + T > level height) gets the cost
MAX = 2^20 - 1 (1,048,575). Costs are 20-bit unsigned. At ``LANES`` = 48 a level-0 vector
reaches ``|vx| + |vy|`` = (4 x 24 + 6) + (4 x 8 + 6) = 140, so the largest valid cost is
64 x 4095 + 15 x 140 = 264,180 and no valid cost reaches MAX. The minimum is the least cost, and
a tie goes to the smaller vy and then the smaller vx.

2.4 Search
----------

The search runs three times, each centred on the last winner::

    coarse (level 2)        v2 = argmin over vy in [-8, 8], vx in [-LANES/2, LANES/2 - 1]
    refinement 1 (level 1)  v1 = argmin over 2*v2 + d, d in [-2, 2] x [-2, 2]
    refinement 2 (level 0)  v0 = argmin over 2*v1 + d, d in [-2, 2] x [-2, 2]

Vectors are in the units of their level, so a level-0 vector is in whole quads. All 25
refinement-2 costs c2(v) are kept for the smoothing step.

2.5 Smoothing
-------------

The best vector starts as v0, with adjusted cost c2(v0). The neighbours are then taken in the
order left (c - 1, r), up (c, r - 1) and up-right (c + 1, r - 1). A neighbour counts only when it
lies in this stripe and frame (c - 1 >= 0 for the left one, r - 1 >= 0 for the upper two and
c + 1 <= NB - 1 for the up-right one) and was searched, which a block of a no-reference frame was
not. With its stored final vector vn and stored final cost cn, it is eligible when all three of
these hold::

    |vn - 2*v1| <= 2 in both components      (vn lies in the refinement-2 grid)
    c2(vn) < MAX
    cn <= c2(v0)

An eligible neighbour has the adjusted cost max(c2(vn) - bonus, 0), and it replaces the best
vector when its adjusted cost is strictly less than the best's. The final vector vf is the best
vector and the final cost is cf = c2(vf). The pair (vf, cf) is stored for each block of the
current and the previous block row.

2.6 Blend
---------

Each pixel (px, py) of the block is blended with the reference pixel at (px + 2*vfx, py + 2*vfy).
The shift is a whole number of quads, and section 2.3 keeps it inside the frame::

    c      = current[11:0]
    r      = ref[11:0]
    w      = ref[15:12]
    var    = noise[c >> 6]
    d      = c - r                                (signed)
    a      = |d|
    motion = (a * a) > (var * 4)                  (24-bit compare)
    we     = motion ? 0 : w
    G      = GAIN[we]
    GAIN   = 256, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17, 16
    out    = r + ((d * G + 128) >>> 8)            (arithmetic shift, floor)
    w_new  = min(we + 1, 15)
    output = {w_new, out}

GAIN[we] is round(256 / (we + 1)). A frame with the no-reference bit set fetches no band, patch or
reference and runs no search. Its output is out = c with w_new = 1, and each block stores the
vector (0, 0) with cost MAX, so it is never eligible for smoothing.

2.7 Output planes
-----------------

The OUT_L0 and OUT_L2 samples are g0 and g2 of the output pixels, computed on the 12-bit values
without the weight, in 16-bit containers with bits [15:12] at 0.

3 Engine
========

3.1 Stages
----------

The engine filters its stripe in raster order of blocks. Every block passes the stages below.
Each stage after the coarse search waits for a DRAM fetch, so several blocks are in flight.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Fetch
     - Current raw block, two level-2 band rows a block row, one level-0 patch after the coarse
       search, and the reference raw block with its weights after refinement
   * - Pyramid
     - Levels 0, 1 and 2 of the current block from its greens
   * - Coarse search
     - Full search at level 2, ``LANES`` horizontal candidates a pass, one vertical offset a pass
   * - Refinement 1 and 2
     - 25 candidates at level 1, then 25 at level 0, each centred on the last winner
   * - Smoothing
     - The winner against the left, up and up-right neighbours
   * - Blend
     - One pixel a cycle, with the gain from the noise table and the stored weight
   * - Write-back
     - Filtered block with its new weights, then its level-0 and level-2 samples

The engine takes the stripe's frame edges from the row index, NB, NR and its stripe index, and
clamps every fetch to its plane. Rows and columns outside the frame are not fetched, and the
search never selects a candidate that uses them.

3.2 SRAMs
---------

All seven SRAMs are single-port ASAP7 platform macros, each behind a wrapper whose read data is
registered before any logic. A read requested in cycle t returns its data in cycle t + 2. The
following table gives their contents and word maps as planned. The engine's final map replaces
it when the engine is complete.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word map
   * - ``u_band_even``, ``u_band_odd``
     - ``fakeram_256x128``
     - A word pair is one 32-byte REF_L2 beat (16 samples), samples 0 to 7 in the even macro and
       8 to 15 in the odd one. 18 row slots hold level-2 rows 2r - 8 to 2r + 9 of block row r,
       in slot (row mod 18). The remaining word pairs form the landing ring for every other beat.
   * - ``u_patch_a``, ``u_patch_b``
     - ``fakeram_256x64``
     - 20 rows of 6 words (24 level-0 samples), word (6 x row + k), 120 words. One is filled
       while the other is searched.
   * - ``u_vectors``
     - ``fakeram_256x64``
     - Two block rows of NB words (vx 8 bits signed, vy 8 bits signed, cost 20 bits) below
       address 128, and the noise table at 128 to 143 (four 16-bit entries a word)
   * - ``u_cur_block``
     - ``fakeram7_128x64``
     - Two slots of 64 words, word (64 x slot + 4 x row + k), four pixels a word
   * - ``u_ref_block``
     - ``fakeram7_128x64``
     - Two slots of 64 words, as ``u_cur_block``, pixels with their weights

A band slot covers the level-2 columns that the stripe's searches can read, aligned to DRAM
beats. The search windows of a block at level-2 column x cover columns x - LANES/2 to
x + LANES/2, and the stripe's blocks start at x = 0 to W/64 - 2, so the span is W/64 + LANES - 1
samples. At W = 7680 and ``LANES`` = 32 this is 151 samples, from column -16 to 134 of the
stripe. The stripe starts on a beat boundary for even e and 8 samples into a beat for odd e, and
in both cases the span covers 10 beats. The band then takes 18 x 10 = 180 word pairs and leaves
256 - 180 = 76 for the landing ring. At ``LANES`` = 48 a slot needs 11 word pairs and the ring
keeps 58.

The engine never refuses a read beat. Its fetch credit is the count of free landing words, and it
issues no request whose beats would not fit. Sixteen requests of at most 3 beats need 48 word
pairs, which the ring holds at every legal ``LANES``. At ``LANES`` = 32 it also holds a waiting
current block (48 + 16 = 64 of 76), so the credit does not limit the outstanding count. At
``LANES`` = 48 a waiting block leaves 42 word pairs, which still covers 16 requests of the usual
one or two beats. Every beat is written to the band macros in the cycle it arrives, and the
coarse search stalls for that cycle. Beats other than band rows are copied to their 64-bit macro
in idle band cycles.

The two new band rows of block row r + 1 replace the two oldest rows of block row r. Word pair j
is last read by block 8j + 15 of row r and first needed by the block row's first blocks, so the
new rows can be fetched word pair by word pair behind the coarse search. Fetched at the start of
the block row instead, they cost one read latency a block row, about 0.5% at 512 cycles.

3.3 Block schedule
------------------

Three blocks are in flight. In each block period of 2,048 cycles the engine works on blocks n,
n + 1 and n + 2 as the following table shows. In the next period block n + 2 takes the place of
n + 1, and n + 1 that of n.

.. list-table::
   :header-rows: 1

   * - Block
     - Work in the period
     - SRAM slots held
   * - n + 2
     - Current-block fetch. Its beats wait in the landing ring until the blend of block n frees
       a ``u_cur_block`` slot.
     - landing ring, then ``u_cur_block``
   * - n + 1
     - Pyramid, coarse search, patch fetch, refinements 1 and 2, smoothing, vector store
     - ``u_cur_block``, one patch SRAM, ``u_vectors``
   * - n
     - Reference fetch, blend, write-back
     - ``u_cur_block``, ``u_ref_block``, ``u_vectors`` (noise table)

The schedule fits the SRAM contents. ``u_cur_block`` holds blocks n and n + 1, while block
n + 2 waits in the ring (16 of its 76 word pairs). ``u_ref_block`` holds block n and can take
block n + 1 early. The patch SRAMs alternate by block. ``u_vectors`` holds the current and the
previous block row, which are all that smoothing reads, and it needs at most 2 x 60 + 16 = 136
words.

Each SRAM's single port must carry its reads and writes within the period. The following table
gives the budget per block at W = 7680 and ``LANES`` = 32. The counts are upper bounds from the
stage descriptions above, and the engine's measured counts replace them.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Writes
     - Reads
     - Total
     - Share of 2,048
   * - ``u_band_even``, ``u_band_odd`` (each)
     - 109
     - 210
     - 319
     - 15.6%
   * - ``u_patch_a`` or ``u_patch_b`` (the one in use)
     - 150
     - 340
     - 490
     - 23.9%
   * - ``u_vectors``
     - 1
     - 259
     - 260
     - 12.7%
   * - ``u_cur_block``
     - 64
     - 128
     - 192
     - 9.4%
   * - ``u_ref_block``
     - 64
     - 64
     - 128
     - 6.3%

The counts are made up as follows:

- Band macros. Every beat lands, at most 16 + 32 + 60 + 20/60 = 108.3 a block, and every beat
  other than a band row is read once to be copied (at most 108). The coarse search reads at most
  17 offsets x 2 template rows x 3 words = 102, because a window row of 33 level-2 samples spans
  five 8-sample words, three of them in one macro.
- Patch macro. The copy writes 120 words. Level 1 is built by reading them once (120 reads) and
  kept in at most 30 spare words. Refinement 1 reads at most 5 x 4 x 3 = 60 words and
  refinement 2 at most 5 offsets x 8 rows x 4 words = 160.
- ``u_vectors``. The blend reads one noise entry a pixel (256), and smoothing reads three
  neighbours and writes one vector. The 16 noise words are written once a frame.
- ``u_cur_block`` and ``u_ref_block``. Each block is written once (64 words). The current block
  is read for the pyramid and for the blend, and the reference block for the blend.

The busiest port is loaded to 24%, so the single ports leave room for the stalls of landing beats
and for arbitration between stages.

3.4 Refinement loop
-------------------

Each refinement centres on the last winner, so the loop from a window read through the cost and
the running minimum to the next window address in the SRAM address register is at most 12
cycles. The following table gives the stage budget of that loop. The engine's final stage list
replaces it.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Stage
   * - 1 to 2
     - Patch SRAM read, from the address register to the wrapper's output register
   * - 3
     - Alignment shifter
   * - 4 to 5
     - SAD lanes (masked absolute differences, then their sum)
   * - 6 to 7
     - Adder tree across lanes and accumulation over template rows
   * - 8
     - Vector-length penalty and edge cost
   * - 9 to 11
     - Minimum tree over 25 candidates
   * - 12
     - Next window address into the SRAM address register

The minimum tree registers after every two comparison levels. Over 25 candidates it has
ceil(log2 25) = 5 levels and so (5 + 1) / 2 = 3 stages. A stage has 909 - 30 = 879 ps at SS
0.63 V 100 C, less the launching flop's clock-to-output and the capturing flop's setup. The SRAM
stage starts from the macro's 218 ps clock-to-output, 229 ps with the 5% derate.

4 DRAM traffic
==============

4.1 Planes
----------

The frame lives in seven raster planes of 16-bit samples, each with a base address aligned to
4 KB. The following table gives their geometry.

.. list-table::
   :header-rows: 1

   * - Plane
     - Samples a line
     - Lines
     - Bytes a line
     - Content
   * - CUR
     - W
     - H
     - 2W
     - Current raw, 12 bits in [11:0], [15:12] ignored
   * - REF
     - W
     - H
     - 2W
     - Previous filtered frame, pixel in [11:0], weight in [15:12]
   * - REF_L0
     - W/2
     - H/2
     - W
     - Previous level-0 green plane, [15:12] = 0
   * - REF_L2
     - W/8
     - H/8
     - W/4
     - Previous level-2 green plane
   * - OUT
     - W
     - H
     - 2W
     - Filtered frame with new weights
   * - OUT_L0
     - W/2
     - H/2
     - W
     - Its level-0 plane
   * - OUT_L2
     - W/8
     - H/8
     - W/4
     - Its level-2 plane

A sample's address is base + line x (bytes a line) + column x (beat bytes), with 32-byte read
beats and 16-byte write beats. The reference is the previous filtered frame, and the filter
writes its own level-0 and level-2 planes, so the engine never rebuilds them from raw.

4.2 Bursts and beats per block
------------------------------

The following table counts the AXI traffic of one engine for one block. A read request is 1 to 3
beats, and a request that would cross a 4 KB boundary is split into two bursts.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Bursts
     - Beats
     - Why
   * - CUR
     - 16
     - 16
     - 16 rows of 32 bytes, each aligned to a beat
   * - REF
     - 16
     - 16 to 32
     - 16 rows at px + 2 x vfx, 4-byte aligned, so a row spans one or two beats
   * - REF_L0 patch
     - 20
     - 40 to 60
     - 20 rows of 24 samples (48 bytes) from an 8-byte boundary, two or three beats a row
   * - REF_L2 band
     - 8 / NB
     - 20 / NB
     - Two rows of 10 beats a block row, in requests of at most 3 beats
   * - 4 KB splits
     - at most 0.44 (mean)
     - 0
     - A b-beat request from a 32-byte boundary crosses with probability (b - 1) / 128
   * - Reads
     - 52.6
     - 72.3 to 108.3
     -
   * - Writes
     - 26
     - 42
     - 16 OUT rows of 2 beats, 8 OUT_L0 rows of 1 beat, 2 OUT_L2 rows of 1 beat

The patch starts at the block's level-0 origin plus 4 x v2 less (8, 6). Refinement 2 can reach
vectors of 4 x v2 + [-6, 6] and its template is 8 samples wide, so it reads columns and rows -6 to
13 from the block's origin plus 4 x v2. The start column is moved to -8, a multiple of 4 samples,
which gives 24 columns and 20 rows.
The first block row of a frame fetches all 18 band rows that exist (at most 180 beats in 72
bursts), once a frame.

Write bursts never cross 4 KB. An OUT row is 32 bytes from a 32-byte boundary, and an OUT_L0 or
OUT_L2 row lies inside one 16-byte beat.

With eight engines at 2,048 cycles a block, reads take 0.205 bursts a cycle and 28% to 42% of
the R channel's beats (8 x 72.3 / 2,048 to 8 x 108.3 / 2,048). Writes take 0.10 bursts a cycle
and 16.4% of the W channel's beats (8 x 42 / 2,048).

4.3 Read latency
----------------

The read master keeps at most 16 bursts outstanding for each engine ID and 128 in all. Read
latency L is counted in ``clk`` cycles from the AR handshake to the burst's last R beat. Two limits
set the latency at which 2,048 cycles a block holds.

The outstanding limit is the first. With 16 bursts in flight one engine completes at most 16
bursts every L cycles, and a block needs 52.6, so::

    16 / L >= 52.6 / 2048        gives   L <= 623 cycles (566 ns)

The 128 in all give the same figure for eight engines.

The patch chain is the second. The patch of block n + 1 can be requested only after its coarse
search, and refinement needs all of it. The engine requests the patch ahead of any other fetch,
and its 20 bursts then take slots at the rate at which they free, 16 every L cycles. The last
patch burst is issued 20/16 L after the coarse search and returns L later. With at most 250
cycles for the pyramid and the coarse search and at most 400 for level 1, both refinements and
smoothing::

    250 + (20/16 + 1) x L + 400 <= 2048        gives   L <= 621 cycles

2,048 cycles a block therefore holds up to a read latency of about 620 cycles (560 ns). At the
512 cycles of the sustained workload run, one engine keeps 52.6 x 512 / 2,048 = 13.2 bursts in
flight on average and the eight keep 105, and the patch chain takes 1,802 of the 2,048 cycles.
These are estimates from the budgets above. The workload run measures ``block_cycles`` and the
peak outstanding count.

Write responses take no part in the block schedule, but a frame is done only when every write has
its response. At 512 cycles of write-response latency, 0.10 x 512 = 52 write bursts are in
flight.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The design has three clocks, each asynchronous to the others. The following table gives their
periods by mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - Engines, AXI masters, dispatcher, noise-table read side
   * - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - APB register file, noise table, interrupt
   * - ``jtag_tck``
     - 20 ns (50 MHz)
     - 20 ns
     - Test access port

The only modes are ``func`` and ``shift``. In ``shift`` the tester holds ``scan_en`` and
``test_mode`` at 1 and drives ``clk`` and ``pclk`` at 100 MHz.

5.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk``, ``presetn`` for ``pclk`` and
``jtag_trst_n`` for ``jtag_tck``. Each is asserted asynchronously and released through a
two-stage synchronizer in its domain, so the logic leaves reset on the second rising edge of its
clock after the pin rises. Flops use the synchronized reset synchronously, because the ASAP7 scan
flops have no asynchronous reset. The synchronizers and the TAP flops are the only flops with an
asynchronous reset, and neither is on a scan chain. The TAP takes ``jtag_trst_n`` asynchronously
because IEEE 1149.1 requires TRST to act without TCK. In ``test_mode`` each synchronizer passes
its pin straight through, so scan controls the reset. The top registers ``rst_n`` before it
reaches the engines, which take it as a synchronous reset.

The following table gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the dispatcher, the engines, the AXI masters and the BIST controller. Outstanding
       AXI transactions are abandoned, and the interconnect is reset with them because ``rst_n``
       is ARESETn of both AXI interfaces. A frame in progress is reported as FRAME_ABORT, never
       as FRAME_DONE. A BIST run in progress stops and its result is cleared. The APB registers
       keep their values, and a START written during the reset stays pending and is taken after
       it.
   * - ``presetn``
     - Returns every APB register, including IRQ_STATUS and FRAME_COUNT, to its reset value. A
       frame in progress continues. A frame-done or error event during the reset or in the cycle
       after it is not recorded. A snapshot being read is discarded, and no frame starts from
       it.
   * - ``jtag_trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE in the instruction register. A BIST run in
       progress completes, and the reset never starts one.

No port accepts a transfer while the logic behind it is in reset. During ``rst_n`` the AXI
masters drive every VALID and READY low and the engines accept no row. During ``presetn``
``apb_pready`` is low, so no APB transfer completes. During ``jtag_trst_n`` the TAP ignores
``jtag_tms`` and ``jtag_tdi``.

5.3 Crossings
-------------

Signals cross between domains in four groups, and no other path joins two domains.

Frame start uses a request and acknowledge handshake, so the configuration is data qualified by
it. A pending START raises a request level towards ``clk`` once the synchronized status shows no
frame, no ``clk`` reset and no BIST run. While the request is high (STATUS.SNAPSHOT), ``pclk``
holds every write to the configuration and the noise table with ``apb_pready`` low. The ``clk``
domain takes the request on its rising edge when idle, and a frame request takes precedence over
a BIST request that arrives in the same cycle. It reads the 64 noise entries and the registers
word by word, each captured with an enable that follows the handshake, and then waits eight
cycles, which cover the synchronizer delay of the ``pclk`` reset after the last capture. If the
``pclk`` reset was seen at any time from the first word to the end of that wait, the snapshot is
discarded and no frame starts. Otherwise ``clk`` acknowledges with a toggle, ``pclk`` clears
START, lowers the request and sets BUSY, and the dispatcher sends the words to the engines and
then the block rows. If the ``clk`` reset level or a BIST run is seen before the acknowledge,
``pclk`` withdraws the request, releases the held writes and raises the request again later.

The hold lasts from the request to the acknowledge. That is about three ``clk`` cycles of
synchronizer, 64 + 13 words and 8 cycles of wait, about 90 ``clk`` cycles (82 ns, 17 ``pclk``
cycles), plus three or four ``pclk`` cycles for the acknowledge, within the limit of 40 ``pclk``
cycles.

Frame done crosses as a toggle. The dispatcher flips it only when every block of the frame has
retired in every engine and every write of the frame has its B response. ``pclk`` synchronizes the
toggle, delays it two more cycles and compares it with an edge register. The ``clk`` reset state
crosses as a synchronized level, stretched in ``clk`` to at least 32 cycles (29 ns, about six
``pclk`` cycles) after ``rst_n`` releases. The two synchronizers can differ by one ``pclk`` cycle,
and the extra delay of two cycles makes the level arrive first, even for an ``rst_n`` pulse of a
few nanoseconds. While the level is high, and during ``presetn`` and one cycle after, the edge
register loads the delayed toggle, so no change is reported. A rising reset level seen while BUSY
is 1 records FRAME_ABORT. Read and write error responses cross in the same way as events of their
own, and a ``rst_n`` never records one. An error toggle changes at most once in 32 ``clk``
cycles, so errors in between are merged into its next change.

Status returns to ``pclk`` through two-stage synchronizers (STATUS.CLK_RESET and BIST_BUSY).

Memory BIST is requested from the TAP through a request and acknowledge handshake into ``clk``,
so that a ``jtag_trst_n`` cannot look like a request. Its done and fail levels return to
``jtag_tck`` through synchronizers.

6 Test
======

6.1 Scan
--------

Every flop is on a scan chain except the TAP and the reset synchronizers. The flow replaces flops
with ASAP7 scan flops and stitches the chains by location, with one clock domain a chain, so no
lockup latch is needed. Clock gates are ICG cells behind a wrapper whose test enable is
``test_mode``. ``scan_out`` is gated by ``test_mode``, so it is constant 0 in ``func``.

There are 18 chains. Each engine has two, stitched inside the hardened partition, and the top has
two of its own, one for its ``clk`` flops and one for its ``pclk`` flops. Because the eight
engines share one netlist, both engine chains have the same length in every copy. An engine's
flops are split between its two chains by location, so each holds about half of them, and the
top's two chains hold its ``clk`` and its ``pclk`` flops. A full load takes as many shift cycles
as the longest chain has flops, at 10 ns a cycle.

The following table gives the chains. The lengths come from the flow's scan report of the
synthesized netlists and are entered when that run has been made.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Length (flops)
   * - Engine e, chain 0
     - ``scan_in[2e]``, ``scan_out[2e]``
     - ``clk``
     - not yet measured
   * - Engine e, chain 1
     - ``scan_in[2e+1]``, ``scan_out[2e+1]``
     - ``clk``
     - not yet measured
   * - Top, chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - not yet measured
   * - Top, chain 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``pclk``
     - not yet measured

A scan shift simulation through every chain on the final netlist shows that the chains work.

6.2 Memory BIST
---------------

Each engine runs March C- on its seven SRAMs at once in ``clk``. The sequence over addresses 0 to
255 is::

    up-or-down(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up-or-down(r0)

The two 128-word macros take part for addresses 0 to 127 only. Every bit of a written word equals
the pattern bit, and each read is compared when its data returns two cycles later. Any mismatch
sets fail, and done rises after the last compare. The sequence is 10 x 256 = 2,560 operations, so
a run takes about 2,560 ``clk`` cycles (2.3 us).

BIST is started and read through the TAP. The top passes one start to all eight engines, and
reports done when all eight are done and fail when any has failed. A request is acted on only
while the dispatcher is idle and no AXI transaction is outstanding, and frame start waits while
BIST runs. BIST leaves the SRAMs at zero, which is harmless, because every frame reloads the noise
table and the vector SRAM holds no state across frames. A BIST run through the TAP on the final
netlist shows that it works.

7 Floorplan
===========

7.1 Engine
----------

The seven SRAMs stand in two columns along the west and east edges of the engine, mirrored so
that their pins (on M4, on one long edge) face the datapath between them. The following table
gives the columns, with macro sizes from the platform's abstracts.

.. list-table::
   :header-rows: 1

   * - Column
     - Orientation
     - Macros, north to south
     - Height
   * - West
     - mirrored about Y
     - ``u_band_even`` (84), ``u_patch_a`` (42), ``u_vectors`` (42)
     - 168.0 um
   * - East
     - R0
     - ``u_band_odd`` (84), ``u_patch_b`` (42), ``u_cur_block`` (21.6), ``u_ref_block`` (21.6)
     - 169.2 um

All macros are 16.72 um wide. The band SRAMs sit at the far end from the interface edge, either
side of the alignment shifter and the lanes, and the vector and block SRAMs next to it.

The engine size follows from these columns. The east column with a 2 um halo at each end is
173.2 um, and a height of 176 um leaves 2.8 um of margin. Each column with its 2 um halo on the
datapath side takes 16.72 + 2 = 18.72 um. The engine's 24,000 cells are estimated at 4,400 um2
(0.18 um2 a cell), and at 53% they need 4,400 / 0.53 = 8,300 um2, which is 47.2 um of width at
176 um. The width is then 47.2 + 2 x 18.72 = 84.6 um, taken as 85 um. The engine is about
85 x 176 um (14,960 um2), and its placeable area of (85 - 37.44) x 176 = 8,370 um2 gives 52.6%.

Utilization is standard-cell area over the placeable area, which leaves out macros with their
halos, the keep-out and blockages. The engine floorplan run measures it.

The engine's ports face the spine on its interface edge. They are 508 pins on M5, and at one pin
every three tracks (0.144 um) they take 73 um of the 85 um edge. M5 and M6 pass over the macros,
which block M1 to M4 only.

7.2 Die
-------

The die is built from south to north as a south strip, the lower row of four engines, the spine,
and the upper row of four engines. The lower row is mirrored about X so that its interface edge
faces north, and the upper row is R0 with its interface edge south. The following table gives the
first outline, with y measured from the south edge.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - South strip
     - 0 to 12
     - AXI port buffers and the first and last register stage
   * - Lower engine row
     - 12 to 188
     - Four engines, interface edge north
   * - Spine
     - 188 to 274
     - Top logic, buses, keep-out
   * - Upper engine row
     - 274 to 450
     - Four engines, interface edge south
   * - North margin
     - 450 to 456
     -

The engines in a row stand 11 um apart, within the limit of 12 um, and the four columns start at
x = 3.5, 99.5, 195.5 and 291.5 um. The width is 4 x 85 + 3 x 11 = 373 um, taken as 380 um with
3.5 um at each side. The stack is 12 + 176 + 86 + 176 = 450 um, and a height-to-width ratio of 1.2
(core height over core width, as the flow states it) gives 1.2 x 380 = 456 um, so 6 um are left
at the north edge. The first outline is about 380 x 456 um (173,280 um2), and it is fixed at RTL
freeze.

The keep-out is 50 x 50 um, centred a third of the way in from the west edge and halfway up, at
(126.7, 228). It spans x = 101.7 to 151.7 and y = 203 to 253, so it lies in the spine above the
second engine column. It holds no cells and no routing below M8.

7.3 Spine and channels
----------------------

The spine must give the keep-out at least 12 um of channel above and below. The south strip puts
the spine's centre 6 um above the stack's half height, so the spine needs 50 + 2 x 12 + 2 x 6 =
86 um. With the 6 um north margin the channels are 203 - 188 = 15 um below the keep-out and
274 - 253 = 21 um above it.

Every east-west signal of the two engines west of the keep-out passes through these channels on
M4 (0.048 um pitch) and M6 (0.064 um pitch). The 36 um of channel give 750 + 562 = 1,312
tracks, against 500 + 375 = 875 at the 12 um minimum. The write streams of the western engines
are merged west of the keep-out, and the configuration and noise table travel word by word. The
following table gives the estimated crossing.

.. list-table::
   :header-rows: 1

   * - Signals
     - Tracks
   * - Read-data broadcast with ``rd_valid`` and ``rd_last``
     - 260
   * - Fetch requests of two engines
     - 58
   * - Merged write stream
     - 174
   * - Row dispatch, snapshot words, status and BIST
     - 55
   * - Scan chains of the six eastern engines and the top's ``clk`` chain
     - 26
   * - APB and TAP side to the ``clk`` logic
     - 57
   * - Total
     - 630

The crossing takes 630 / 1,312 = 48% of the tracks, under the 60% planned for it. At the 12 um
minimum it would take 72%. The global route of ``mctf_top`` on engine abstracts reports the
overflow beside the keep-out.

The APB register file, the TAP and the reset logic sit at the spine's west end beside the west
pins. The AXI masters, the dispatcher and the noise table sit east of the keep-out near the die's
centre. AXI wires cross the lower engine row on M7, which the engines leave free. The top's cells
are confined to placement regions in the spine and the south strip, sized for 58% utilization.
Its 15,000 cells at 0.18 um2 are 2,750 um2, so the regions total 2,750 / 0.58 = 4,740 um2. The
rest of the spine holds bus repeaters, pipeline flops and decap only.

7.4 Pins and layers
-------------------

The AXI ports (528 pins) and ``clk`` and ``rst_n`` are on the south edge, on M5, with the clock
and reset at its centre. The APB ports, ``pclk``, ``presetn``, ``irq``, the JTAG ports and the
scan ports (127 pins) are on the west edge, on M4. Engines route signals on M1 to M6 and the top
on M1 to M7, and M8 and M9 carry power only.

8 Power grid
============

The engine grid has M1 and M2 rails under the cell rows and M5 and M6 straps, and its supply pins
are on M6. M5 straps cross the SRAMs' M4 supply pins. The top joins the engines' M6 pins with M7
straps, and then M8 and M9. The keep-out carries no grid below M8.

Bumps sit on a 50 um grid over the whole outline, alternating VDD and VSS, with one site over the
keep-out's centre. On the 380 x 456 um outline that is 8 columns (x = 26.7 to 376.7) and 9 rows
(y = 28 to 428), 72 sites. The site over the keep-out feeds the process monitor, so 71 feed the
core.

The static IR limit is 3% of the supply on each rail at 1.25 times peak power. Static drop is
linear in current, so the limit at the workload's power, which sign-off measures, is
3% / 1.25 = 2.4%. The drops of the two levels add, and the following table shares the limit
between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Limit
     - At 0.70 V (TT)
   * - ``mctf_engine``
     - its M6 supply pins
     - 0.6%
     - 4.2 mV
   * - ``mctf_top``
     - the bumps
     - 1.8%
     - 12.6 mV
   * - Total
     -
     - 2.4%
     - 16.8 mV

For IR analysis each ``fakeram_256x128`` counts as 3 mW and every other SRAM as 2 mW, so an
engine's SRAMs draw 2 x 3 + 5 x 2 = 16 mW and the die's 128 mW. Peak activity is the sustained
workload run, with every engine at full search range. One engine grid must meet its limit in all
eight placements, including the two beside the keep-out, and it stays as sized through routing.
The IR analysis of each level at the workload's activity gives the measured drops.

9 Sign-off targets
==================

The following table gives the targets that every level is signed off against.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Timing corners
     - Setup and hold at SS 0.63 V 100 C, hold also at FF 0.77 V 0 C, 5% OCV early and late
   * - Power and IR corner
     - TT 0.70 V
   * - Clocks
     - As in section 5.1
   * - Setup uncertainty
     - 30 ps on ``clk``, 150 ps on ``pclk`` and ``jtag_tck``
   * - Hold uncertainty
     - 8 ps on every clock
   * - AXI ports (``func``)
     - 360 ps input, 400 ps output
   * - APB ports and ``irq`` (``func``)
     - 2.2 ns each way
   * - JTAG ports
     - 8 ns of 20 ns, both modes
   * - Every port in ``shift``
     - 3 ns of 10 ns
   * - Port drive and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - Modes
     - ``func`` and ``shift``, full scan and clock gating throughout
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT and RVT unrestricted
   * - Static IR
     - 3% per rail at 1.25 times peak, 0.6% engine and 1.8% top at workload power
   * - Utilization
     - 53% in the engines, 58% for the top's logic
   * - Channels between engines
     - 12 um at most
   * - Routing layers
     - Engine M1 to M6, top M1 to M7, M8 and M9 power only
   * - Throughput
     - ``block_cycles`` at most 2,048 at 512 cycles of read latency
   * - Outline
     - Rectangle, height to width 1.2, not yet declared
   * - RTL freeze
     - Not yet declared

Port budgets are taken against the mean clock arrival at the port registers.
