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

The design is not signed off. RTL freeze is declared (section 9.2) and the outline is fixed
(section 7.2). Each measured figure below names the run that gave it, and a figure that has not
been measured yet is marked so.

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
of one engine in the sustained workload, and its goal is 2,048 or fewer. Section 4.3 gives the
measured values.

1.2 Levels and sizes
--------------------

The engine parameter ``LANES`` sets the horizontal search range, not the pixel rate. Its legal
values are the even numbers from 16 to 48. The first synthesis at 32 lanes gave 53,424 cells and
7,184.3 um2 of standard cells (run engine/base), and 16 lanes gave 42,123 cells and 5,496.0 um2
(run synth16). Sixteen lanes come nearest the plan, so
``LANES`` = 16 is the engine's setting, and every figure below is for 16 lanes unless it says
otherwise.

The following table gives the planned and the measured size of each level. Cell counts are
standard cells without fill, taps or decap.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Planned cells
     - Measured cells
     - Ceiling
     - SRAMs
   * - ``mctf_engine`` (``LANES`` = 16)
     - 8
     - 24,000
     - 44,979 after synthesis (commit 247fa7e), 45,037 placed before the pipelining (run
       engine16)
     - 48,000
     - 7
   * - ``mctf_top`` own logic
     - 1
     - 15,000
     - about 15,555 mapped by Yosys, 21,144 in an earlier flow trial (top trial synthesis)
     - 30,000
     - 0
   * - Whole filter
     -
     - 207,000
     - about 375,000 (sum of the synthesis counts, not a run)
     -
     - 56

The whole filter was planned as 8 x 24,000 + 15,000 = 207,000 cells, of which 39,000 are unique.
The engine is 1.9 times its planned count and about 1.4 times its planned cell area (6,182 against
4,400 um2 placed in run rel1, section 7.1). The mapped cells are small (0.13 um2 on average), so the area is
the better guide to the floorplan. Both levels are under their ceilings, which are twice the plan.
The design has not been padded or cut to meet the planned count.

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

The following table gives the search range at ``LANES`` = 16. A level-0 vector is
4 x v2 + [-6, 6] in each component, because each refinement doubles the vector and adds at most
2.

.. list-table::
   :header-rows: 1

   * - Search
     - Horizontal
     - Vertical
   * - Coarse, level-2 samples
     - -8 to +7
     - -8 to +8
   * - Coarse, pixels
     - -64 to +56
     - -64 to +64
   * - Final, level-0 quads
     - -38 to +34
     - -38 to +38
   * - Final, pixels
     - -76 to +68
     - -76 to +76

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
Each stage after the coarse search waits for a DRAM fetch, so up to three blocks are in flight.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Fetch
     - Current raw block, two level-2 band rows a block row, one level-0 patch after the coarse
       search, and the reference raw block with its weights after smoothing
   * - Pyramid
     - Levels 0, 1 and 2 of the current block from its greens, written as templates to the patch
       SRAM of the block
   * - Coarse search
     - Full search at level 2, ``LANES`` horizontal candidates a pass, one vertical offset a pass,
       17 passes
   * - Refinement 1 and 2
     - 25 candidates at level 1, then 25 at level 0, each centred on the last winner
   * - Smoothing
     - The winner against the left, up and up-right neighbours, then the vector store
   * - Blend
     - One pixel a cycle, with the gain from the noise table and the stored weight
   * - Write-back
     - Filtered block with its new weights, then its level-0 and level-2 samples

The engine takes the stripe's frame edges from the row index, NB, NR and its stripe index, and
clamps every fetch to its plane. Rows and columns outside the frame are not fetched, and the
search never selects a candidate that uses them. Refinement 1 builds its level-1 window from two
level-0 patch rows at each read, so no level-1 copy of the patch is stored.

3.2 SRAMs
---------

All seven SRAMs are single-port ASAP7 platform macros, each behind a wrapper whose read data is
registered before any logic. A read requested in cycle t returns its data in cycle t + 2. The
following table gives the word maps of the RTL. Slot s of a two-slot SRAM belongs to the blocks of
parity s.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words
     - Contents
   * - ``u_band_even``, ``u_band_odd``
     - ``fakeram_256x128``
     - 0 to 18S - 1
     - Level-2 band. Word pair a (the same address in both macros) holds one 32-byte REF_L2 beat,
       samples 0 to 7 in the even macro and 8 to 15 in the odd one. Level-2 row y is in slot
       (y mod 18) at word pairs S x (y mod 18) to S x (y mod 18) + S - 1, and word pair k of a
       slot holds beat floor((2 x NB x e - LANES/2) / 16) + k of its row.
   * -
     -
     - 18S to 255
     - Landing ring for every read beat, band beats included
   * - ``u_patch_a``, ``u_patch_b``
     - ``fakeram_256x64``
     - 0 to 119
     - Level-0 patch, row i and word j at 6i + j (20 rows of 6 words of 4 samples)
   * -
     -
     - 128 to 148
     - Templates of the block. Level-0 row y at 128 + 2y (samples 0 to 3) and 129 + 2y (4 to
       7), level-1 row y at 144 + y, the level-2 template at 148.
   * - ``u_vectors``
     - ``fakeram_256x64``
     - 0 to 123
     - Final vector of block (c, r) at 64 x (r mod 2) + c, with [7:0] vx, [15:8] vy and [35:16]
       cost
   * -
     -
     - 144 to 159
     - Output level-0 row y of the block in the blend, at 144 + 2y (samples 0 to 3) and
       145 + 2y (4 to 7)
   * -
     -
     - 192 to 255
     - Noise entry k at 192 + k, one entry a word
   * - ``u_cur_block``
     - ``fakeram7_128x64``
     - 0 to 127
     - Current block, row y and word k at 64 x slot + 4y + k, four pixels a word
   * - ``u_ref_block``
     - ``fakeram7_128x64``
     - 0 to 127
     - Reference block with its weights, mapped as ``u_cur_block``. The blend overwrites each
       word in place with the output pixels, which the write-back then reads.

A band slot covers the level-2 columns that the stripe's coarse searches can read. The windows of
a block at level-2 column x cover columns x - LANES/2 to x + LANES/2, and the stripe's blocks
start at x = 0 to 2NB - 2, so the span is 2NB + LANES - 1 samples, at most 119 + LANES at
NB = 60. The slot starts at the beat that holds its first column, up to 15 samples earlier. A slot
therefore has S = ceil((134 + LANES) / 16) word pairs, and the ring keeps the rest. The following
table gives S and the ring by lane count.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - S (word pairs a slot)
     - Band (word pairs)
     - Landing ring (word pairs)
   * - 16
     - 10
     - 180
     - 76
   * - 32
     - 11
     - 198
     - 58
   * - 48
     - 12
     - 216
     - 40

At W = 7680 and 16 lanes a band row is 9 beats for every stripe, fetched as requests of 3 beats.

The engine never refuses a read beat. Every beat is written to the next ring word pair in the
cycle after it arrives, and the copy engine later moves it to its place (a band slot, a patch
SRAM, ``u_cur_block`` or ``u_ref_block``). The fetch credit is the count of ring word pairs not
yet promised to a request, and a request is issued only when all its beats fit. A copied word pair
returns its credit. The copy takes the ring in arrival order. A current-block row waits at the
head of the ring until the blend has read the same row of block n - 2 (section 3.3), and the
beats behind it wait with it. A request counts against the engine's limit of 16 from its issue
until its last beat is copied, and 16 requests of 3 beats need 48 word pairs, so the credit never
limits the count at 16 or 32 lanes. At 48 lanes the 40 ring word pairs can.

The band pair is shared in a fixed order of priority: a landing beat, then the write half of a
copy already under way, then the coarse search, then the read half of the next copy. The coarse
search therefore stalls in every landing cycle and from a copy's read to its last write, including
any wait for the copy's destination.

The two new band rows of block row r + 1 (level-2 rows 2r + 10 and 2r + 11) are fetched over the
two oldest slots when the coarse search enters block row r + 1, and the search of that row's first
block waits for them. This costs one read latency a block row, about 512 / (60 x 2,048) = 0.4% at
512 cycles. The first block row of a frame fetches all 18 of its rows, less those outside the
frame (10 remain at r = 0).

3.3 Block schedule
------------------

Blocks pass from stage to stage by the rules below, which keep at most three blocks in flight.
Block n uses slot (n mod 2) of ``u_cur_block`` and ``u_ref_block`` and patch SRAM (n mod 2). The
following table gives the condition on which each stage of block n starts.

.. list-table::
   :header-rows: 1

   * - Stage of block n
     - Starts when
     - SRAM words it fills
   * - Current-block fetch
     - The reference fetch of block n - 2 has been requested. Its beats land behind that block's
       reference beats, and the copy writes each row only after the blend has read the same row
       of block n - 2.
     - ``u_cur_block`` slot
   * - Pyramid
     - The current block has landed and block n - 2 has finished smoothing
     - Patch SRAM words 128 to 148
   * - Coarse search
     - The pyramid is done, the block row's band rows are present, and the lanes are at most one
       block ahead of the refinements
     -
   * - Patch fetch
     - The coarse search is done. The patch is requested ahead of reference and current-block
       rows.
     - Patch SRAM words 0 to 119
   * - Refinements and smoothing
     - The patch has landed. Otherwise the lanes run the coarse search of block n + 1 meanwhile.
     - ``u_vectors`` word of the block
   * - Reference fetch
     - Smoothing is done and block n - 2 has retired
     - ``u_ref_block`` slot
   * - Blend and write-back
     - The reference block has landed
     - ``u_ref_block`` slot (in place), ``u_vectors`` words 144 to 159

Each SRAM's single port must carry its reads and writes within the block period. The following
table gives the accesses per block of the RTL at W = 7680 and 16 lanes. Every access of the band
pair uses both macros at once, so the count is for each of them. Landing counts are the upper
bound of section 4.2.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Accesses per block
     - Total
     - Share of 2,048
   * - ``u_band_even``, ``u_band_odd`` (each)
     - 108.3 landing writes, 108.3 copy reads, 0.3 copy writes of band rows, 54 coarse reads
     - 270.9
     - 13.2%
   * - ``u_patch_a`` or ``u_patch_b`` (of the block)
     - 21 template writes, 120 patch writes, 1 + 180 + 240 reads
     - 562
     - 27.4%
   * - ``u_vectors``
     - 256 noise reads, 16 level-0 writes, 2 neighbour reads and 1 vector write, 16 write-back
       reads
     - 291
     - 14.2%
   * - ``u_cur_block``
     - 64 copy writes, 64 pyramid reads, 64 blend reads
     - 192
     - 9.4%
   * - ``u_ref_block``
     - 64 copy writes, 64 blend reads, 64 blend writes, 64 write-back reads
     - 256
     - 12.5%

The coarse search reads 18 band rows of ceil((LANES + 1) / 16) + 1 word pairs each, 54 at 16
lanes and 72 at 32. The patch reads are the level-2 template (1), refinement 1 (5 candidate rows x
4 template rows x 9 words) and refinement 2 (5 x 8 x 6 words). The left neighbour of smoothing is
kept in a register, so only the upper two are read. The noise table is written once a frame (64
writes). The busiest port is loaded to 27%, which leaves room for the stalls of landing beats and
for the arbitration between stages. The patch SRAM of a block uses 141 of its 256 words,
``u_vectors`` 200.

3.4 Refinement loop
-------------------

Each refinement centres on the last winner, so the loop from the last window read of one level to
the first read of the next must be at most 12 cycles. The following table gives the stages of the
loop in the RTL, which takes 11 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Last patch read of the level granted, address into the macro
   * - 1
     - Macro read, wrapper output register
   * - 2
     - Patch-return register
   * - 3
     - Window staging, row and template registers
   * - 4
     - SAD lane stage 1 (masked absolute differences)
   * - 5
     - SAD lane stage 2 (their sum)
   * - 6
     - Accumulators over template rows
   * - 7
     - Refinement minimum tree, stage 1
   * - 8
     - Refinement minimum tree, stage 2
   * - 9
     - Running minimum, and the state moves to REFINE_PREPARE
   * - 10
     - REFINE_PREPARE (centre and edge limits of the next level)
   * - 11
     - First read of the next level granted

The running minimum compares the coarse and the refinement results with the best cost in
parallel and selects afterwards, and a patch-return register separates the window staging from
the SRAM read. A stage has 909 - 30 = 879 ps at SS 0.63 V 100 C, less the launching flop's
clock-to-output and the capturing flop's setup. The SRAM stage starts from the macro's 218 ps
clock-to-output, which the constraints raise by 10% because the macros have a typical view only.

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

The following table counts the AXI traffic of one engine for one block at W = 7680 and 16 lanes.
A read request is 1 to 3 beats, and the top splits a request that would cross a 4 KB boundary
into two bursts. The counts are upper bounds, because rows outside the frame are not fetched.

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
     - 6 / NB = 0.1
     - 18 / NB = 0.3
     - Two rows of 9 beats a block row, in requests of 3 beats
   * - 4 KB splits
     - at most 0.44 (mean)
     - 0
     - A b-beat request from a 32-byte boundary crosses with probability (b - 1) / 128
   * - Reads
     - 52.5
     - 72.3 to 108.3
     - 52.1 engine requests
   * - Writes
     - 26
     - 42
     - 16 OUT rows of 2 beats, 8 OUT_L0 rows of 1 beat, 2 OUT_L2 rows of 1 beat

The patch starts at the block's level-0 origin plus 4 x v2 less (8, 6). Refinement 2 can reach
vectors of 4 x v2 + [-6, 6] and its template is 8 samples wide, so it reads columns and rows -6 to
13 from the block's origin plus 4 x v2. The start column is moved to -8, a multiple of 4 samples,
which gives 24 columns and 20 rows. The first block row of a frame fetches the 10 band rows that
exist (30 requests of 3 beats), once a frame.

Write bursts never cross 4 KB. An OUT row is 32 bytes from a 32-byte boundary, and an OUT_L0 or
OUT_L2 row lies inside one 16-byte beat.

With eight engines at 2,048 cycles a block, reads take 8 x 52.5 / 2,048 = 0.205 bursts a cycle
and 28% to 42% of the R channel's beats (8 x 72.3 / 2,048 to 8 x 108.3 / 2,048). Writes take
8 x 26 / 2,048 = 0.102 bursts a cycle and 16.4% of the W channel's beats (8 x 42 / 2,048).

4.3 Read latency and throughput
-------------------------------

The read master keeps at most 16 bursts outstanding for each engine ID and 128 in all, and each
engine keeps at most 16 requests from their issue until their beats are copied. Read latency L is
counted in ``clk`` cycles from the AR handshake to the burst's last R beat. With 16 requests in
flight an engine completes at most 16 every L cycles, and a block needs 52.1 of them, so the block
period is at least 52.1 x L / 16 cycles. At the top, where splits bring a block to 52.5 bursts,
the bound for 2,048 cycles a block is::

    16 / L >= 52.5 / 2048        gives   L <= 624 cycles (567 ns)

The engine is limited by this bound. The following table gives the measured ``block_cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - Read latency
     - ``block_cycles``
     - Peak reads outstanding
   * - bench-engine (engine bench, workload, commit 247fa7e)
     - 512
     - 1,666
     - not reported
   * - bench-top (top bench, workload, eight engines, commit 247fa7e, before the read column
       registers)
     - 512
     - 1,869
     - 128
   * - Top bench, workload, eight engines, with the read column registers (``signoff run`` of
       lock, design, bench, coverage and mutants)
     - 512
     - 1,889
     - 128
   * - The same bench with the slave model's latency raised (not recorded runs)
     - 560, 600, 620, 640
     - 1,935, 1,973, 2,041, 2,083
     - 128
   * - engine bench at 600 cycles (not a recorded run)
     - 600
     - 1,998
     -

The engine bench at 512 cycles sits on the bound (52.1 x 512 / 16 = 1,667), and its figure at 600
cycles puts 2,048 cycles a block at about 615 cycles of latency at the engine's ports. In the top
each round trip also passes the top's pipeline stages (section 4.4) and the shared AR channel.
The read column registers add one cycle to every round trip. With them the top bench gives the
same frame, cycle for cycle, as the RTL without them at 513 cycles of latency (frame done at cycle
53,128 in both, against 52,655 at 512 without them, the run at 513 not recorded). The step of 20
cycles a block is therefore what this short workload frame gives for one more cycle of latency,
and not a cost of the registers themselves, which on the bound is 52.5 / 16 = 3.3 cycles a
block. With the column registers the sustained workload holds 2,048 cycles a block up to about
620 cycles of DRAM read latency. Its frame is 1024 x 48 pixels (8 blocks by 3 block rows a
stripe), searched against its reference with motion of up to 96 pixels horizontally and 32
vertically. That latency is a property of this one content. Every frame of that size and motion
range, uniform pans and motion by region alike, holds 2,048 cycles a block up to about 480 cycles
(436 ns), and from about 496 cycles on some of them take more. Both latencies come from
simulations of the top RTL, which are not recorded runs. Shorter frames and frames with more
fetches a block reach 2,048 cycles a block at a lower latency.

Write responses take no part in the block schedule, but a frame is done only when every write has
its response, and the write master keeps at most 64 bursts waiting for their responses. At 2,048
cycles a block the eight engines issue 0.102 write bursts a cycle, so 64 bursts cover a
write-response latency of 630 cycles (0.110 a cycle and 581 cycles at the top bench's rate of
1,889). At 512 cycles about 52 bursts are in flight.

4.4 Read path in the top
------------------------

The read master takes every R beat into its port register in the south strip and steers it by
``axi_rid`` into its spine register, which drives the read data with one valid and one last flag
for each engine. Four column registers, ``u_read_column0`` to ``u_read_column3`` (module
``mctf_read_column``), take this broadcast again in the spine, one on each engine column. Column
c feeds ``u_engine<c>`` in the lower row and ``u_engine<c+4>`` in the upper row. Without them the
spine register drove all eight engines across the die, and at the far engines that wire missed
setup at SS by 227.8 ps (run top-branch, timing checks with the constraints of commit 34a7b09).
The following table gives the registers that a beat passes, with the rising edge of ``clk`` on which
each takes a beat whose R handshake is on edge k.

.. list-table::
   :header-rows: 1

   * - Register
     - Instance
     - Place
     - Takes the beat on edge
   * - R port register
     - ``u_reader``
     - South strip
     - k
   * - Spine register
     - ``u_reader``
     - Spine, with the read master
     - k + 1
   * - Column register
     - ``u_read_column<c>``
     - Spine, on engine column c
     - k + 2
   * - Landing register
     - ``u_engine<e>``
     - Engine
     - k + 3

The following table gives the ports of ``mctf_read_column``.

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
     - Reset of the top's ``clk`` logic, used synchronously
   * - ``test_mode``
     - in
     - 1
     - Test enable of the clock gate
   * - ``broadcast_data``
     - in
     - 256
     - Read data of the spine register
   * - ``broadcast_valid``, ``broadcast_last``
     - in
     - 2
     - Valid and last of the column's engines, lower row in bit 0
   * - ``rd_data``
     - out
     - 256
     - Read data to both engines of the column
   * - ``rd_valid``, ``rd_last``
     - out
     - 2
     - Valid and last to the lower (bit 0) and upper (bit 1) engine

The valid and last flops take the synchronized reset of the top's ``clk`` logic (section 5.2). The
256 data flops have no reset. They are clocked through the clock-gate wrapper only when one of the
column's two valids is 1, as the engine's own landing register is clocked only for its beats,
because a column takes a quarter of the beats. The gate's enable comes from the same spine
register as the data. The four column registers hold 4 x 260 = 1,040 flops.

The column registers cannot hold back or drop a beat, and they keep the order of the beats. The
engine's fetch credit is its count of free landing words, taken when a request is issued and
returned when the copy has moved a word pair, and its limit of 16 requests counts each request
from its issue to the copy of its last beat (section 3.2). Neither depends on the read latency.
The read master counts a burst as outstanding from its AR handshake until its last beat leaves the
port register, before the column registers, so its limits of 16 bursts for each ID and 128 in all
are counted as before. Beats of one engine pass the same registers in the same order, so the
ordering rules of the interface specification (sections 3.1 and 6.2) hold as they are. The extra
cycle lengthens only the time that each request spends in the engine's count of 16, which
section 4.3 takes into account. A beat in a column register is still owed to its engine, whose
``sts_idle`` stays 0 until the beat has been copied, so frame done, frame start and BIST, which
wait for idle engines, never pass a beat in flight.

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

``pclk`` must run at no less than one eighth of the ``clk`` frequency (137.5 MHz at 1.1 GHz),
because the ``clk`` reset level is stretched only 32 ``clk`` cycles (section 5.3). The shortest
``clk`` reset keeps that level high for 33 ``clk`` cycles, and ``pclk`` must still sample it high
up to four of its own periods after the toggles that the reset flips have changed, one to the
first sampling edge, one for metastability and two to the compare stage.

The only modes are ``func`` and ``shift``. In ``shift`` the tester holds ``scan_en`` and
``test_mode`` at 1 and drives ``clk`` and ``pclk`` at 100 MHz.

5.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk``, ``presetn`` for ``pclk`` and
``jtag_trst_n`` for ``jtag_tck``. Each is asserted asynchronously and released through a
two-stage synchronizer in its domain, whose output rises on the second rising edge of its clock
after the pin rises. Flops use the synchronized reset synchronously, because the ASAP7 scan flops
have no asynchronous reset. The synchronizers and the TAP flops are the only flops with an
asynchronous reset, and neither is on a scan chain. The TAP takes its synchronized reset
asynchronously because IEEE 1149.1 requires TRST to act without TCK. In ``test_mode`` each
synchronizer passes its pin straight through, so scan controls the reset.

The synchronized ``clk`` reset passes one register before the top's ``clk`` logic and a second one
before the engines. The RTL gives each engine a second-stage flop of its own, but the eight flops
are equal by construction, and so is the write master's ``axi_bready`` register, which rises at
the same edge. Synthesis merges all nine into one flop, so in the netlist one register drives
``axi_bready`` and the ``rst_n`` pins of all eight engines across the die (release run rel5, top
netlist after synthesis). No failing endpoint of rel5's top sign-off lies on its paths (runs/29). Each engine registers its
``rst_n`` once more at its boundary and uses only that register inside, so that no engine output is
combinational from an engine input. The following table gives, counted in rising edges of the
domain's clock from the pin's edge, when each part of the logic takes its reset values and its
first active edge after the release.

.. list-table::
   :header-rows: 1

   * - Logic
     - Reset values from
     - First active edge
   * - APB register file and noise table
     - edge 1 (``apb_pready`` and ``irq`` are forced to 0 at once)
     - edge 3
   * - TAP
     - at once (asynchronous)
     - edge 3
   * - Top ``clk`` logic (AXI masters, read column registers, dispatcher, ``clk`` side of the
       crossings)
     - edge 2
     - edge 4
   * - Engines
     - edge 4
     - edge 6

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
     - Returns every APB register, including IRQ_STATUS, FRAME_COUNT and the noise table, to its
       reset value. A frame in progress continues. A frame-done or error event during the reset
       or in the cycle after it is not recorded. A snapshot being read is discarded, and no
       frame starts from it.
   * - ``jtag_trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE in the instruction register. A BIST run in
       progress completes, and the reset never starts one.

No port accepts a transfer while the logic behind it is in reset. ``apb_pready`` is 0 from the
moment ``presetn`` falls, and the TAP ignores ``jtag_tms`` and ``jtag_tdi`` during
``jtag_trst_n``. The AXI VALID and READY outputs are gated by the synchronized ``clk`` reset, so
they are 0 from the moment ``rst_n`` falls until the ``clk`` domain leaves reset. An
engine's ``row_ready`` is 0 while its registered reset is asserted, so the engines accept no row
during their reset.

5.3 Crossings
-------------

Signals cross between domains in the groups below, and no other path joins two domains. The
following table lists every crossing of the RTL.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Synchronizer or capture
     - Scheme
   * - Frame-start request level
     - ``pclk``, ``clk``
     - ``u_clk_crossing.u_level_sync``
     - Level, request and acknowledge
   * - Synchronized ``pclk`` reset
     - ``pclk``, ``clk``
     - ``u_clk_crossing.u_level_sync``
     - Reset level, watched through the snapshot read and the wait after it
   * - BIST request level
     - ``jtag_tck``, ``clk``
     - ``u_clk_crossing.u_level_sync``
     - Level held by the TAP until the echo returns
   * - NOISE[0..63]
     - ``pclk``, ``clk``
     - captured in ``u_dispatcher.cfg_word``
     - Data qualified by the frame-start handshake
   * - FRAME_SIZE, PARAMS, NO_REF, BASE_*
     - ``pclk``, ``clk``
     - captured in ``u_snapshot_port.word_data``
     - Data qualified by the frame-start handshake
   * - Acknowledge, frame-done, read-error and write-error toggles
     - ``clk``, ``pclk``
     - ``u_pclk_crossing.u_toggle_sync``, two delay flops and an edge register
     - Events, ignored while the ``clk`` reset level is high, during ``presetn`` and one cycle
       after
   * - ``clk`` reset level
     - ``clk``, ``pclk``
     - ``u_pclk_crossing.u_level_sync``
     - Reset level, stretched to 32 ``clk`` cycles after the release
   * - Frame busy, BIST busy
     - ``clk``, ``pclk``
     - ``u_pclk_crossing.u_level_sync``
     - Levels
   * - BIST echo, done and fail
     - ``clk``, ``jtag_tck``
     - ``u_tap.u_bist_sync``
     - Levels, done one flop behind fail

The synchronizers have no reset and keep running through the reset of their own domain, so the
receiving side sees the source's true value as soon as its reset ends. Every register-to-register
path between two clocks is bounded to one ``clk`` period (909 ps) without clock latency, so the
bits of one synchronizer stay within a cycle of each other, and its hold check is dropped.

Frame start uses a request and acknowledge handshake, so the configuration is data qualified by
it. A pending START raises a request level towards ``clk`` once the synchronized status shows no
frame, no ``clk`` reset and no BIST run, and no configuration write is in progress. While the
request is high (STATUS.SNAPSHOT), ``pclk`` holds every write to CTRL, the configuration and the
noise table with ``apb_pready`` low. The ``clk`` domain takes the request on its rising edge when
the dispatcher and the engines are idle, and a frame request takes precedence over a BIST
request in the same cycle. It reads the 64 noise entries and 13 register words one a cycle, each
captured with an enable that follows the handshake, and then waits eight cycles, which cover the
synchronizer delay of the ``pclk`` reset after the last capture. If the ``pclk`` reset was seen at
any time from the first word to the end of that wait, the snapshot is discarded and no frame
starts. Otherwise ``clk`` acknowledges with a toggle, ``pclk`` clears START, lowers the request
and sets BUSY, and the dispatcher sends the words to the engines and then the block rows. If the
``clk`` reset level or a BIST run is seen before the acknowledge, ``pclk`` withdraws the request,
releases the held writes and raises the request again later.

The hold lasts from the request to the acknowledge. The request takes three ``clk`` cycles to be
seen, the reads about 80 cycles and the wait eight, about 91 ``clk`` cycles (83 ns, 17 ``pclk``
cycles). The acknowledge then takes five or six ``pclk`` cycles through its synchronizer and the
two delay flops, so the hold is about 23 ``pclk`` cycles, within the limit of 40.

Frame done crosses as a toggle. The dispatcher flips it only when every block of the frame has
retired in every engine and every write of the frame has its B response. ``pclk`` synchronizes the
toggle, delays it two more cycles and compares it with an edge register that follows it in every
cycle. The ``clk`` reset state crosses as a synchronized level, stretched in ``clk`` to 32 cycles
(29 ns, about six ``pclk`` cycles) after the reset ends. The two synchronizers can differ by one
``pclk`` cycle, and the extra delay of two cycles makes the level arrive first, even for an
``rst_n`` pulse of a few nanoseconds. While the level is high, and during ``presetn`` and one
cycle after, a change of the delayed toggle is not reported. FRAME_ABORT is recorded in the first
``pclk`` cycle in which the reset level is high while BUSY is set, and BUSY then falls. Read and
write error responses cross in the same way as events of their own, and an ``rst_n`` never
records one. An error toggle changes at most once in 32 ``clk`` cycles, so errors in between are
merged into its next change.

Memory BIST is requested from the TAP as a level. Update-DR of MBIST_START with 1 raises it on
the falling edge of ``jtag_tck``, and the TAP holds it until the ``clk`` side's echo returns
through ``u_tap.u_bist_sync``. The ``clk`` side acts on the level's rising edge, so a
``jtag_trst_n``, which lowers the level, never starts a run. The ``clk`` side's edge register
resets to 1, as if the level had been seen, so a request level that is high when the ``clk``
domain leaves reset is echoed to the TAP, which lowers it once ``jtag_tck`` runs, and starts no
run until a new Update-DR of MBIST_START. Likewise a level that the TAP still holds after a run,
because ``jtag_tck`` stopped in Run-Test/Idle, starts no further run after a ``rst_n``. A request
made while the previous handshake is open waits for the echo to fall, and then gives a run of its
own. Done and fail return to ``jtag_tck`` as levels.

5.4 Clock distribution
----------------------

Each engine's tree is built from ``BUFx12_ASAP7_75t_L`` on M4 to M6, with leaves of at most 14
sinks over 30 um, which holds every clock pin under 60 ps of slew at TT. Each SRAM clock pin gets
a leaf buffer of its own beside the pin once the tree is built, fed from the net that feeds the
nearest register leaf, so that the SRAMs stand at the registers' depth and not on a separate macro
tree. The scan chains are then reordered by clock branch (section 6.1). The following table gives
the engine's insertion delay in run engine-r1, the arrival at its 6,339 registers and 7 SRAM
clock pins on the sign-off database and parasitics, with propagated clocks and without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest
   * - SS
     - 398 ps
     - 422 ps
     - 457 ps
   * - TT
     - 289 ps
     - 310 ps
     - 340 ps
   * - FF
     - 229 ps
     - 247 ps
     - 274 ps

The engine's Liberty view gives the earliest and latest arrival as clock-tree paths of 352 and
423 ps at SS, 262 and 320 ps at TT, and 211 and 262 ps at FF. About 220 ps of the insertion are nine delay buffers that the tree builder puts at
the root of the register tree to balance it against the clock gates' branches, which it treats
as sinks of a separate tree. A lower insertion would lower the top's whole tree and its derate
loss, and needs the gated branches balanced inside one tree rather than the register tree
delayed to them. That has not been tried.

At the top, the ``clk`` pin at the centre of the south edge feeds a trunk of four
``BUFx12_ASAP7_75t_L``, which runs up the channel between ``u_engine1`` and ``u_engine2`` to the
centre of the eight engine clock pins, at (219.9, 288.4) um in the spine. From there one branch
serves the engines, with a run of buffers to each engine column and a leaf buffer 4 um from each
pin, and the top's own register tree hangs from the same point, so that the trunk is common to both
sides of every path between an engine and the top. The register tree is the tree builder's. Its feed
of three buffers runs from the trunk's end back down the same channel to y = 111.2 um (run rel1),
where its delay buffers stand, and two long-wire buffers take it back into the spine to the
builder's root. The register tree is delayed until its mean arrival equals the engines' pin arrival
plus their insertion delay, which is taken as the midpoint of the view's two clock-tree paths (388.0
ps at SS for the view of run rel1). Each engine pin is then delayed to the same target within one
buffer's delay (about 20 ps). Branches of the register tree whose registers come more than 15 ps
after the mean, behind clock gates or on late leaves, are moved to an earlier net of the tree.

The south strip's 724 registers and its six clock gates leave the tree and get a branch of their
own from a buffer beside the ``clk`` pin, because from the spine they were reached through about
140 ps of wire across the lower engine row. The ungated registers and the registers behind each
gate form seven groups. Each group has a run of buffers from that root and a tree along the strip,
split four ways at each node with at most 16 registers on a leaf. Early groups are delayed to the
latest, and a delay chain at the root brings the strip to the mean arrival of the other registers
at the slow and at the fast corner. The chain mixes ``BUFx4_ASAP7_75t_R`` and
``BUFx12_ASAP7_75t_SL``, whose ratios of slow to fast delay bracket the tree's. Last, each clock
net on which a pin exceeds 50 ps of slew at SS on placement parasitics is split at its far loads.
The following table counts the tree of run rel1 on its final database.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Trunk, ``clk`` pin to the centre of the engine pins
     - 4 buffers
   * - Engine branch
     - 9 column buffers, 15 leaf buffers, 21 delay buffers (1 to 5 an engine)
   * - Register tree
     - 3 feed buffers, 6 delay buffers, 813 buffers and 24 delay buffers of the tree builder,
       48 clock gates
   * - South strip branch
     - root buffer with 1 ``BUFx4_ASAP7_75t_R`` and 29 ``BUFx12_ASAP7_75t_SL`` of delay,
       23 feed and group delay buffers, 147 tree buffers
   * - Split clock nets
     - 17 buffers
   * - Long-wire buffers that repair put on tree nets
     - 5 buffers

The tree stage estimates the tree on placement parasitics, with the clock wires at the M5
resistance. The following table gives its own figures in run rel1.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Value
   * - Engine insertion taken, midpoint of the view's clock-tree paths at SS
     - 388.0 ps
   * - Mean at the top's registers once the register tree is delayed (6 buffers), SS
     - 870.8 ps
   * - Target at the engine pins, SS
     - 482.8 ps
   * - Engine clock pins, SS
     - 473.6 to 496.2 ps
   * - Clock gates and leaf buffers moved up the tree
     - 18 of 144
   * - South strip against the other registers, SS
     - 874.1 ps against 874.2 ps, registers from -4.5 to +18.2 ps of it
   * - South strip against the other registers, FF
     - 547.7 ps against 547.3 ps, registers from -7.6 to +17.1 ps of it

The following table gives the arrivals on the routed database of run rel1, with propagated clocks on
its own parasitics, without derates, and with the Liberty of one corner at a time. The engines'
registers are their pin arrivals plus the two clock-tree paths of the engine view of run rel1 at
that corner.

.. list-table::
   :header-rows: 1

   * - Point (ps)
     - SS
     - TT
     - FF
   * - End of the trunk
     - 227
     - 175
     - 145
   * - Engine clock pins
     - 483 to 541
     - 371 to 427
     - 308 to 362
   * - Engine registers
     - 837 to 964
     - 634 to 747
     - 519 to 623
   * - Top's registers (5,154), mean
     - 941
     - 728
     - 608
   * - Top's registers, earliest to latest
     - 862 to 1,065
     - 660 to 820
     - 541 to 685
   * - South strip registers (724), mean
     - 883
     - 672
     - 554
   * - Read column stages (1,040), mean
     - 954
     - 747
     - 628

The routed tree misses its balance. At every corner the engines' registers, taken at the midpoint
of the view's clock-tree paths, lie 24 to 26 ps before the mean of the top's registers (915
against 941 ps at SS), and the south strip's mean lies 63 to 68 ps before that of the other
registers (883 against 951 ps at SS). The tree stage had the strip and the other registers within
0.4 ps of each other. On the routed database the builder's register tree is about 76 ps later than
the tree stage's estimate, the engine pins are on average about 43 ps later than theirs, and the
south strip is about 9 ps later. ``u_engine1`` is 38 to 57 ps earlier than the other engines
(483 ps against 522 to 541 ps at SS).

The flow therefore trims the branches again on the global routes, before detailed routing. It
delays each engine's clock pin with ``BUFx12`` cells up to the mean register arrival at SS less
the engine view's midpoint insertion delay, and the south strip's root with ``BUFx12_SL`` cells
up to the mean of all registers at SS and FF, in two passes, each followed by detailed placement
and incremental global routing. In the release run rel4 this took ``u_engine1`` from 81.5 ps
early to 2.0 ps early and the south strip from 64.3 ps early to 5.2 ps late at SS (7.3 ps early
at FF), with 20 cells in all (runs/27 and runs/28). Sign-off, on its own extraction, puts the mean at the top's
``clk`` registers at 931 ps at SS, 721 ps at TT and 602 ps at FF, and the port budgets count from
that mean. The following table gives the clock figures of the sign-offs of run rel1 and of the
release run rel4, whose flow trims the engines' and the south strip's branches on the global
routes (runs/27 and runs/28).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rel1
     - Run rel4
     - Limit
   * - Port skew of ``clk`` at SS, worst port register against the mean
     - 60.6 ps (``u_reader.port_rdata[152]``, 497 of 501 port registers over)
     - 30.8 ps (``u_writer.port_berror``, none over)
     - 45.5 ps
   * - Port skew of ``clk`` at TT and FF
     - 60.5 and 60.2 ps (``u_writer.u_w_port.out_data[59]``, 485 and 441 over)
     - 22.2 and 17.2 ps (``u_writer.port_bvalid``, none over)
     - 45.5 ps
   * - Port skew of ``pclk`` and ``jtag_tck`` at SS
     - 39.1 and 20.2 ps
     - 40.9 and 20.0 ps
     - 250 ps and 1 ns
   * - Mean ``clk`` arrival at the port registers, SS, TT and FF
     - 931, 721 and 602 ps
     - 939, 727 and 607 ps
     - \-
   * - Clock pin slew at TT
     - 119.8 ps (``u_dispatcher.g_base[4].base[1]``, 28 of 6,572 pins over)
     - 120.6 ps (the same pin, 26 of 6,572 pins over)
     - 60 ps

The latency is set by distance. An engine pin lies up to 562 um of wire from the ``clk`` pin, so its
branch takes about 540 ps at SS in run rel1, and with the engines' 388 ps the top's registers must
sit near 930 ps. At 5% derate early and late, a path whose two ends share only the trunk loses about
70 ps to the derates, which is the largest cost of the tree at the AXI ports.

6 Test
======

6.1 Scan
--------

Every flop is on a scan chain except the TAP and the reset synchronizers. After the floorplan the
flow replaces every flop with its ASAP7 scan flop, and after global placement it stitches the
chains by location, with one clock domain a chain, so no lockup latch is needed. Clock gates are
ICG cells behind a wrapper whose test enable is ``test_mode``. ``scan_out`` is gated by
``test_mode``, so it is constant 0 in ``func``.

There are 18 chains. Each engine has two, stitched inside the hardened partition, chain 0 in its
west half and chain 1 in its east half. Once the engine's clock tree is built, each engine chain
keeps its flops and is reordered by clock-gate branch, then by leaf, then by location, from the
latest clock arrival to the earliest, so that an SI pin is seldom driven from a flop whose clock
arrives earlier. This took the engine's hold buffers after the tree from 4,109 to 2,181 in a trial
(runs/18). Because the eight engines share one netlist, both engine
chains have the same length in every copy. The top has two chains of its own, chain 16 with its
``clk`` flops (AXI masters, read column registers, dispatcher, ``clk`` side of the crossings) and
chain 17 with its ``pclk`` flops (APB registers, the 1,024 flops of the noise table, ``pclk`` side
of the crossings). The following table gives the chains with the lengths that the scan shift
simulation traced (scan-sim-engine on the routed engine's netlist, scan-sim-top on the top's
global-routed netlist with the routed engine's).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Length (flops)
   * - Engine e, chain 0
     - ``scan_in[2e]``, ``scan_out[2e]``
     - ``clk``
     - 3,170
   * - Engine e, chain 1
     - ``scan_in[2e+1]``, ``scan_out[2e+1]``
     - ``clk``
     - 3,169
   * - Top, chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 5,152 (from the flow's stitch report of run t6)
   * - Top, chain 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``pclk``
     - 1,360

An engine holds 6,339 scan flops and the die 57,224. The scan flops have an inverting output
only, so a chain of odd length inverts end to end: each engine's chain 1 inverts, and the other
chains do not. A full load takes as many shift cycles as the longest chain has flops, 5,152
cycles or 51.5 us at 10 ns. The simulation shifts a marker through every chain at once and checks
it at each output after exactly the chain's length. The engine's two chains were traced on the
netlist of run engine-s5 (``SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles``). The top's
chains with the read column registers have not been traced on a netlist yet, so chain 16's
length is the flow's own count.

6.2 Memory BIST
---------------

Each engine runs March C- on its seven SRAMs at once in ``clk``. The controller drives each SRAM
through its wrapper's BIST port and reads it through the wrapper's output register, which frames
use as well. It makes one access a cycle, over addresses 0 to 255::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Every bit of a written word equals the pattern bit, so a word holds all zeros or all ones. The
two 128-word macros take part for addresses 0 to 127 only. Each read is compared when its data
returns two cycles later, and the compare requires every bit of the word to equal the pattern.
Any mismatch in any of the seven SRAMs, or a read that returns no ``read_valid``, sets the
engine's fail, which holds until the next start. Done rises after the last compare. The
sequence is 10 x 256 = 2,560 accesses, and the netlist simulations give 2,564 ``clk`` cycles
from ``mbist_start`` to ``mbist_done`` (2.3 us at 1.1 GHz).

The following table gives what a run tests and what it leaves out.

.. list-table::
   :header-rows: 1

   * - Fault or function
     - BIST
   * - Stuck-at, transition and coupling faults between cells of different words, and the
       address decoder faults that March C- detects
     - Tested at every address and bit of all seven SRAMs of every engine
   * - Coupling between bits of one word
     - Not targeted, because every write sets all bits of a word alike
   * - Data retention
     - Not tested. The sequence has no pause.
   * - SRAM timing, clock and read during write
     - Not tested. BIST runs at the ``clk`` frequency but measures no margin, and it never
       reads the word it writes in the same cycle.
   * - Frame-side address, data and enable paths into the SRAMs
     - Not tested, because each wrapper selects its BIST inputs during a run
   * - Failing SRAM, address and bit
     - Not reported. An engine has one fail bit.
   * - Top level
     - Holds no SRAM. The noise table is made of flops.

BIST is started and read through the TAP (section 5.3). The top passes one start to all eight
engines, and reports done when all eight are done and fail when any has failed. The dispatcher
registers each engine's fail bit, but neither MBIST_STATUS nor any APB register reports which
engine failed. APB shows only STATUS.BIST_BUSY and can neither start a run nor read its result.
A request is acted on only while the dispatcher is idle, the engines are idle and no AXI
transaction is outstanding, and frame start waits while BIST runs. BIST leaves the SRAMs at
zero, which is harmless, because every frame reloads the noise table and the vector SRAM holds
no state across frames. The top bench runs BIST through the TAP on the RTL (bench-top, item
bist).

The final netlists are simulated in Verilator with the kit's cell functions and SRAM models, one
of which carries a stuck cell in the fail runs. The following table gives the runs, whose
figures are in the run record Memory BIST and TAP on the final netlists.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Runs
     - Result
   * - ``bist-sim-engine``
     - ``mctf_engine``
     - Two runs through ``mbist_start``, then one run with a stuck cell in each SRAM in turn
     - Fail 0 in both runs and 1 in all seven fault runs, done after 2,564 cycles
   * - ``bist-sim-top``
     - ``mctf_top`` with the engine's
     - One run through the TAP, then one with a stuck cell in ``u_vectors`` of ``u_engine5``
     - MBIST_STATUS {fail, done} 01, then 11 with only engine 5's ``mbist_fail`` at 1
   * - ``tap-sim-top``
     - ``mctf_top`` with the engine's
     - Power-up with ``jtag_trst_n`` low and ``jtag_tck`` stopped, then every instruction code
       and a run through MBIST_START, from all-zero, all-one and random initial values
     - IDCODE 0x1A5C7001, every code of the correct length, BIST started only by MBIST_START 1

Each SRAM model also counts its accesses. In every run each word of every SRAM, 7 in the engine
and 56 in the top, was written five times and read five times for each BIST run.

6.3 Surviving mutants
---------------------

Sign-off plants mutants in the RTL and runs the benches on each. The following table gives each
mutant that survived in the release runs rel4 to rel6 and what became of it. Each of the five
left without a test was checked by a scratch copy of the RTL with an assertion on the invariant
named, over the ten engine bench runs and the top's ``bist`` and ``rst_clk`` runs. That copy is
not part of the repository.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``mctf_blend``: ``out_word == 6'd63`` held at 1 in ``done``
     - No test. An output word is written 6 cycles after its pixel is issued, and the drain state
       starts at least 8 cycles after word 62's last pixel, so word 63 is the only word written
       in the drain.
   * - ``mctf_engine``: ``!local_rst_n`` inverted in the search clock gate's enable
     - No test. The search datapath clock then runs in every cycle out of reset, which costs only
       power. The datapath's valid flags are clear whenever a reset arrives with the search idle.
   * - ``mctf_dispatcher``: BIST hold-off of 5 cycles in place of 7
     - No test. The hold-off must outlast the 3-cycle loop in which a new start clears the
       engines' done flags, and 5 cycles do, so every BIST run starts and ends on the same cycle.
   * - ``mctf_engine_config``: ``band_origin[0]`` held at 1 in ``band_span``
     - No test. The sum is even when ``band_origin[0]`` is 0, so adding 1 never carries into
       bits 7 to 4, the only bits used.
   * - ``mctf_dispatcher``: ``start_snapshot`` inverted in the idle state's ``step``
     - Caught by the top bench's ``snapshot`` test, as changed after the release runs (mutant
       check of that commit, runs/29). In the synthesized logic the mutation leaves ``step``
       unchanged in the idle state, so every snapshot after the first one since the ``clk`` reset
       begins at noise step 8 and the engines keep entries 0 to 7 of that first snapshot. The
       test's first frame now takes the odd noise entries new and the even ones old (written
       before and after START), so its second frame, which must take every entry new, filters
       with the old entries 4 and 6 under the mutant and fails. The ``rst_apb`` test's restart
       frame did not reach it, because its pixels read only entry 0, which gives the same result
       under the first frame's table and the reset table.
   * - ``mctf_block_sequencer``: ``coarse_ahead_of_search < 3'd2`` held at 1
     - No test. The pyramid never runs more than two blocks ahead of the search, so the term is
       never the only one false in a frame with a reference, and ``coarse_go`` is off in a frame
       without one.

The ``rst_apb`` restart check relies on the bench's fixed clock phases. The new START reaches
``clk`` about 5 cycles before the discarded snapshot ends, so a change to the clock offsets or to
the APB timing of the bench can lose it. Its frame reads only the first noise entry, so a snapshot
that loses later entries passes it. The ``snapshot`` test judges each entry that the pixels of its
case decide, entries 3 to 39 and 42, where those pixels come out differently under the old and the
new value, and not the others.

7 Floorplan
===========

The floorplan scripts place every macro, engine and pin by query, so the geometry below is the
same in every run of this outline. Geometry is measured on the final databases of run rel1, and
the cell counts and utilizations name their run. The release run rel2 of release 1.0 built the
same databases as run rel1, with the same final DEF and netlist at both levels, so every figure
named for run rel1 holds for release 1.0. In run rel1 the engine's final database is that
of its ECO round, which changed 15 cells and rerouted 81 nets, and the top's final database was
its routed one, because its ECO round was dropped unrouted at the stage's time budget. Later
release runs built the same engine, with the same sign-off figures, and changed the top. Rel4
trims its clock branches and repairs on the global routes, rel6 carries three repairs of its RTL,
and from rel7 on the top's final database is that of its ECO round, which routes every signal net
again. The top's figures below that name run rel1 are therefore those of release 1.0, and
section 9 gives rel7's.

7.1 Engine
----------

The seven SRAMs stand in two columns along the west and east edges of the engine, mirrored so
that their pins (on M4, on one long edge) face the datapath between them. Each column is stacked
from the north end of the core towards the interface edge. The gap between macros is 0.528 um,
two rows of 0.27 um less the snap of each macro to the 0.048 um track grid of its M4 pins. The
following table gives the macros as placed, with y measured from the engine's south edge, the
interface edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Column, orientation
     - Lower left (um)
   * - ``u_band_even``
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - west, mirrored about Y
     - (1.080, 90.960)
   * - ``u_patch_a``
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - west, mirrored about Y
     - (1.080, 48.432)
   * - ``u_vectors``
     - ``fakeram_256x64``
     - west, mirrored about Y
     - (1.080, 5.904)
   * - ``u_band_odd``
     - ``fakeram_256x128``
     - east, R0
     - (90.200, 90.960)
   * - ``u_patch_b``
     - ``fakeram_256x64``
     - east, R0
     - (90.200, 48.432)
   * - ``u_cur_block``
     - ``fakeram7_128x64``, 16.72 x 21.6 um
     - east, R0
     - (90.200, 26.304)
   * - ``u_ref_block``
     - ``fakeram7_128x64``
     - east, R0
     - (90.200, 4.176)

The west column is 169.06 um tall and the east column 170.78 um. All macros carry a 2 um halo.
The band SRAMs sit at the far end from the interface edge, either side of the alignment shifter
and the lanes, and the vector and block SRAMs next to it.

The engine is 108.00 x 176.04 um (19,012 um2), with its core inset 1.08 um on every side. The
height follows from the east column. The core is 173.88 um tall (644 rows of 0.27 um), which
leaves 3.10 um below the east column for its halo. The width is chosen so that the placed cells
fill 53% of the free area, which is the core less the macros with their halos. At 108 um the free
area is 11,642 um2. After detailed placement its 43,541 cells of 6,181.5 um2 fill 53.1% of it, and
the 46,757 cells of 6,528.5 um2 of the final database, with the clock tree and 2,321 hold buffers,
fill 56.1% (run rel1). The final database also holds 27,871 decap, 28,742 fill and 1,946 tap
cells.

The plan's engine of about 85 x 176 um cannot hold these cells. The plan estimated 4,400 um2 of
cells (24,000 at 0.18 um2) and a placeable area of (85 - 37.44) x 176 = 8,370 um2, which leaves
out the halos at the macros' ends and the core margin. The following table compares the plan with
the engine as built in run rel1.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As built
   * - Outline
     - 85 x 176 um
     - 108.00 x 176.04 um
   * - Standard cells
     - 24,000, 4,400 um2
     - 44,384 and 5,758.1 um2 after synthesis, 43,541 and 6,181.5 um2 placed, 46,757 and
       6,528.5 um2 final
   * - Free area
     - 8,370 um2
     - 11,642 um2
   * - Utilization
     - 52.6%
     - 53.1% placed, 56.1% final

Each micrometre of width adds one core height, 173.88 um2, of free area. At 85 um the free area is
therefore 11,642 - 23 x 173.88 = 7,643 um2, which at 53% holds 4,051 um2 of cells, less than the
plan's own estimate. The placed cells of run rel1 would fill 6,181.5 / 7,643 = 81% of it. At
53% they need 6,181.5 / 0.53 = 11,663 um2, which is 85 + (11,663 - 7,643) / 173.88 = 108.1 um of
width, and 108 um gives 53.1%, within the floorplan check's tolerance of 3 points. The first
placement at 32 lanes was 119.07 um wide, and its 8,207 um2 of cells filled 60.5% of 13,567 um2
(run engine/base).

The engine's 508 signal pins are on its south edge (the interface edge) on M5, one on every second
track (0.096 um), in ten groups 0.48 um apart and ordered after the data flow. Scan chain 0 is at
the west end, then dispatch and snapshot beside the vector SRAM, status and BIST, fetch,
``rd_data[127:0]`` with ``rd_valid`` and ``rd_last``, ``clk`` and ``rst_n``, ``rd_data[255:128]``,
write control and strobes, and ``wr_data``. Scan chain 1, ``scan_en`` and ``test_mode`` are at the
east end. The pins span x = 27.52 to 80.51 um, centred on the edge, with ``clk`` at x = 49.21 um.
The supply pins are the M6 straps, 41 of each net. M5 and M6 pass over the macros, which block M1
to M4 only.

7.2 Die
-------

The die is built from south to north as a south strip, the lower row of four engines, the spine,
and the upper row of four engines. The lower row is mirrored about X so that its interface edge
faces north, and the upper row is R0 with its interface edge south. The outline was fixed at RTL
freeze from the measured engine area (section 7.1) and the utilization targets. The following
table gives the bands as placed in run rel1, with y measured from the south edge.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - South strip
     - 1.08 to 13.08
     - AXI port stage
   * - Lower engine row
     - 13.08 to 189.12
     - Four engines, interface edge north
   * - Spine
     - 189.12 to 387.72
     - Top logic, buses, keep-out
   * - Upper engine row
     - 387.72 to 563.76
     - Four engines, interface edge south

The core's width is four engines, three 11 um channels and a 2 um halo at each end,
4 x 108 + 3 x 11 + 2 x 2 = 469 um, and its height is 1.2 x 469 = 562.8 um (core height over core
width, as the flow states it). The die is 471.16 x 564.96 um (266,187 um2), with the core inset
1.08 um from its west and south edges. The whole rows and sites inside that core span
468.99 x 562.68 um, a ratio of 1.1998, and the upper engine row ends at the top row's edge. Each
engine's x is snapped to the 0.048 um track grid of its M5 pins, so the channels are 10.992 um,
within the limit of 12 um. The plan's first outline of about 380 x 456 um was drawn for 85 um
engines. The following table gives the engine placements.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Lower left (um)
   * - ``u_engine0``
     - lower
     - MX
     - (3.120, 13.080)
   * - ``u_engine1``
     - lower, beside the keep-out
     - MX
     - (122.112, 13.080)
   * - ``u_engine2``
     - lower
     - MX
     - (241.104, 13.080)
   * - ``u_engine3``
     - lower
     - MX
     - (360.096, 13.080)
   * - ``u_engine4``
     - upper
     - R0
     - (3.120, 387.720)
   * - ``u_engine5``
     - upper, beside the keep-out
     - R0
     - (122.112, 387.720)
   * - ``u_engine6``
     - upper
     - R0
     - (241.104, 387.720)
   * - ``u_engine7``
     - upper
     - R0
     - (360.096, 387.720)

The outline follows from four figures, in this order. The engine width of 108 um puts the engine's
placed cells at 53.1% of its free area (run rel1). Four engines, three channels of 11 um (at
most 12) and the two halos set the core width of 469 um. The ratio of 1.2 sets the core height.
The spine then takes what the two engine rows and the 12 um south strip leave, 198.60 um, and the
top's placement regions in it are sized for 58% utilization of the top's own cells. The die area
of 266,187 um2 joins the top's sign-off goals, and the engine's 19,012 um2 joins the engine's.

The keep-out is 50 x 50 um, centred a third of the way in from the west edge and halfway up, at
(157.05, 282.48). It spans x = 132.05 to 182.05 and y = 257.48 to 307.48, so it lies in the spine
over the second engine column (x = 122.11 to 230.11). It holds no cells and no routing below M8.
The 186 rows that cross it are cut in two, and M1 to M7 are obstructed over it.

The following table gives the standard cells of both levels, without fill, taps and decap. The top
counts only its own cells.

.. list-table::
   :header-rows: 1

   * - Level
     - After synthesis
     - Placed
     - Final
     - Registers, clock gates
   * - ``mctf_engine`` (run rel1)
     - 44,384, 5,758.1 um2
     - 43,541, 6,181.5 um2
     - 46,757, 6,528.5 um2
     - 6,339, 34
   * - ``mctf_top`` (run rel1)
     - 24,199, 3,583.3 um2
     - 35,190, 6,676.6 um2
     - 43,117, 7,437.4 um2
     - 6,572, 121

The top's final database also holds 305,389 decap, 28,756 fill and 16,529 tap cells (run rel1).

7.3 Spine and channels
----------------------

The spine is 562.68 - 12 - 2 x 176.04 = 198.60 um tall. The aspect ratio sets it, not the
keep-out, and the channels beside the keep-out are 257.48 - 189.12 = 68.36 um below it and
387.72 - 307.48 = 80.24 um above it, against the minimum of 12 um.

Every east-west signal of the two engines west of the keep-out passes through these channels on
M4 (0.048 um pitch) and M6 (0.064 um pitch), 36.5 tracks for each micrometre of channel. The
148.6 um of channel give about 5,420 tracks, against 875 at the 12 um minimum. The write streams of
the western engines are merged west of the keep-out, and the configuration and noise table travel
word by word. The following table gives the estimated crossing.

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

The estimate takes about 12% of the tracks at this outline, and it would take 72% at the 12 um
minimum. The following table gives the crossing as routed, counted as the nets whose horizontal
wires cross the keep-out's centre line (x = 157.05 um) in each channel (run rel1).

.. list-table::
   :header-rows: 1

   * - Layer
     - Below the keep-out
     - Above the keep-out
   * - M4
     - 421 of 1,424 tracks (29.6%)
     - 345 of 1,672 tracks (20.6%)
   * - M6
     - 195 of 1,068 tracks (18.3%)
     - 166 of 1,254 tracks (13.2%)
   * - M2
     - 705 of 1,772 tracks (39.8%)
     - 383 of 2,080 tracks (18.4%)

On M4 and M6 the routed crossing takes 1,127 of the 5,418 tracks (20.8%), 1.8 times the estimate,
and 1,088 more wires cross on M2. Global routing of run rel1 ended with no overflow after 7 extra
iterations, and detailed routing with no violations.

The top's standard cells are fenced into seven regions, each sized for 58% utilization with 5%
allowed for the growth from floorplan to placement (20% in the south strip). The APB register
file, the ``pclk`` side of the crossings, the TAP and the reset synchronizers sit in a 12 um
column at the spine's west end beside the west pins. The AXI masters, the dispatcher, the noise
table and the rest of the ``clk`` logic sit east of the keep-out about the die's centre. Each read
column register stands in a square region of its own halfway up the spine (y = 288.4 um) on its
engine column's centre line, so that both legs to the column's engines are about 100 um.
``u_read_column1`` stands just east of the keep-out, which lies over the second column, and its
upper leg is about 125 um. The floorplan script stops if a column region meets the centre region.
The AXI port registers take a band along the AXI pins at the bottom of the south strip, and the
strip's clock branch stands in the rows above it. AXI wires cross the lower engine row on M7,
which the engines leave free. The following table gives the regions with the utilization of their
cells after detailed placement and in the final database (run rel1).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Area (um2)
     - Placed
     - Final
   * - ``spine_west``
     - 1.08 to 13.07
     - 191.16 to 213.03
     - 262.2
     - 57.4%
     - 63.8%
   * - ``spine_centre``
     - 220.81 to 250.34
     - 191.16 to 385.56
     - 5,742.2
     - 59.3%
     - 64.6%
   * - ``spine_column0``
     - 50.54 to 63.61
     - 281.88 to 294.84
     - 169.4
     - 57.0%
     - 57.3%
   * - ``spine_column1``
     - 184.09 to 197.15
     - 281.88 to 294.84
     - 169.4
     - 58.2%
     - 58.3%
   * - ``spine_column2``
     - 288.52 to 301.59
     - 281.88 to 294.84
     - 169.4
     - 65.1%
     - 65.2%
   * - ``spine_column3``
     - 407.54 to 420.61
     - 281.88 to 294.84
     - 169.4
     - 57.3%
     - 57.5%
   * - ``south_strip``
     - 110.59 to 319.46
     - 1.08 to 4.59
     - 733.1
     - 53.1%
     - 66.0%
   * - All regions
     -
     -
     - 7,415.0
     - 58.7%
     - 64.3%

Outside the regions the top holds no registers. It holds buffers and inverters (9,610 placed and
11,839 final, with the clock tree and hold buffers), 109 other cells, and decap, fill and taps
(run rel1).

7.4 Pins and layers
-------------------

The AXI ports (528 pins) and ``clk`` and ``rst_n`` are on the south edge on M5. The AXI pins
stand 0.384 um apart (every eighth M5 track), so that the port registers above them spread their
wires over the lower engines' M7 tracks, with the read channels west of the clock and reset and
the write channels east. ``clk`` and ``rst_n`` stand 0.096 um apart at the edge's centre
(x = 235.55 and 235.64 um). The APB ports, ``pclk``, ``presetn``, ``irq``, the JTAG ports and the
scan ports (127 pins) are on the west edge on M4, one on every second track (0.096 um), from 1 um
above the spine's west region. The following table summarizes the signal pins by edge and layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``mctf_top``
     - south
     - M5
     - 530
     - x = 110.56 to 319.45
   * - ``mctf_top``
     - west
     - M4
     - 127
     - y = 192.11 to 209.96
   * - ``mctf_engine``
     - south
     - M5
     - 508
     - x = 27.52 to 80.51

The north and east edges of both levels have no signal pins. The engine's supply pins are its M6
straps (121 pin shapes on each net), and the top's supply enters from the bumps on M9 (section 8).
Engines route signals up to M6 and the top up to M7, and M8 and M9 carry power only.

8 Power grid
============

The engine grid has M1 and M2 rails under the cell rows and M5 and M6 straps, and its supply pins
are the M6 straps. M5 straps over the SRAMs connect to their M4 supply pins. The top's own rows
take the same rails and straps, M7 straps cross the engines and join their M6 pins, and M8 and M9
carry the bumps' current down to M7 in VDD and VSS pairs, eight pairs to a bump pitch. The keep-out
carries no grid below M8. The following table gives the grid as routed in run rel1.
Pitches are those of one net, and the VDD and VSS straps of a pair stand side by side.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Direction
     - Width (um)
     - Pitch (um)
     - Gap in a pair (um)
     - Joined below by
   * - M1, M2
     - both
     - horizontal rails on the row edges
     - 0.018
     - 0.54
     - 0.27
     - V1 between the two
   * - M5
     - both, and over each SRAM
     - vertical
     - 0.12
     - 2.16
     - 0.072
     - V2 to V4 stacks of 3, 2 and 2 cuts from M2, and V4 arrays of 2 cuts from the SRAMs' M4 bars
   * - M6
     - both
     - horizontal
     - 0.288
     - 4.32
     - 0.096
     - V5 arrays of 2 cuts
   * - M7
     - top
     - vertical
     - 0.544
     - 10.8
     - 0.192
     - V6 arrays of 21 cuts
   * - M8
     - top
     - horizontal
     - 1.6
     - 6.25
     - 1.0
     - V7 arrays of 140 cuts
   * - M9
     - top
     - vertical
     - 1.6
     - 6.25
     - 1.0
     - V8 arrays of 196 cuts

Each engine has 41 M6 straps on each net, which run to its edges and form its 121 supply pin
shapes a net. The top joins them to its M7 straps with a halo of 2.0 um east and west and 1.9 um
north and south, because the engine edges lie off the row grid and with 2 um the first spine row's
VSS rail stood 0.04 um outside the halo and got no via to M5 along the lower engine row. The top
has 47 M7 straps, 90 VDD and 89 VSS M8 straps, and 75 VDD and 74 VSS M9 straps.

Bumps sit on a 50 um grid over the whole outline, alternating VDD and VSS, with one site over the
keep-out's centre. Every site whose centre lies on the die is a bump, which on this outline is
10 columns (x = 7.05 to 457.05) and 11 rows (y = 32.48 to 532.48), 110 sites. The site over the
keep-out feeds the process monitor, so 109 feed the core, 54 VDD and 55 VSS. The M8 and M9 pairs
are aligned so that one pair is centred on each bump row and column. Sign-off feeds each rail at
the bump's row and 6 um either side on every M9 strap of the bump's net that lies under its 16 um
pad. The grid stage reads these points from the built straps, 468 for VDD and 480 for VSS (run
rel1).

The static IR limit is 3% of the supply on each rail at 1.25 times peak power, taken of the lowest
supply that is signed off, SS 0.63 V, which is 18.9 mV. Static drop is linear in current, so at
the workload's power, which sign-off measures, the limit is 18.9 / 1.25 = 15.12 mV (2.4%). The
drops of the two levels add, and the following table shares the limit between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Share
     - At 1.25 times peak
     - At the workload
   * - ``mctf_engine``
     - its M6 supply pins
     - 0.6 of 2.4
     - 4.73 mV
     - 3.78 mV
   * - ``mctf_top``
     - the bumps
     - 1.8 of 2.4
     - 14.18 mV
     - 11.34 mV
   * - Total
     -
     -
     - 18.9 mV
     - 15.12 mV

Sign-off analyses the drop at TT, 0.70 V, and holds each level to its share as a percentage of
that supply (0.6% is 4.2 mV and 1.8% is 12.6 mV), which allows about 11% more than the shares
above. The grid is judged against the shares in millivolts.

For IR analysis each ``fakeram_256x128`` counts as 3 mW and every other SRAM as 2 mW, so an
engine's SRAMs draw 2 x 3 + 5 x 2 = 16 mW and the die's 128 mW. Sign-off adds these figures to
each SRAM's own Liberty power of about 3.09 mW. Peak activity is the sustained workload run, with
every engine at full search range. One engine grid must meet its limit in all eight placements,
including the two beside the keep-out, and it stays as sized through routing. The following table
gives the static drops that sign-off measured at the workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (TT)
     - VDD
     - VSS
     - Worst at 1.25 times peak
     - Share
   * - ``mctf_engine`` (run rel1)
     - 47.8 mW
     - 2.22 mV (0.32% of 0.70 V) at ``u_ref_block``
     - 2.06 mV (0.30%) at ``u_cur_block``
     - 2.77 mV
     - 4.73 mV
   * - ``mctf_top`` (run rel1)
     - 394.0 mW
     - 9.51 mV (1.36%) at (162.43, 307.53) um
     - 5.34 mV (0.76%) at (235.12, 5.40) um
     - 11.89 mV
     - 14.18 mV

The engine's 47.8 mW holds 37.7 mW of SRAMs, 21.7 mW of their Liberty power and the 16 mW above.
The top's 394.0 mW counts each engine at that figure. Its worst VDD point is a buffer just above
the keep-out and its worst VSS point a delay buffer at the root of the south strip's clock
branch. Sign-off of run rel1 measures both rails in its own IR check, with the feed points read
from the built straps.

The placement check (``make ir-placements``) adds the engine's own worst drop to the top's drop at
each engine's M6 pins, both at 1.25 times peak, and holds the routed engine's supply shapes on M1
to M6 to those that its floorplan stage wrote. In run rel1 the shapes are identical,
and every placement is within 18.9 mV. The worst are ``u_engine5``, beside the keep-out, at
9.01 mV (1.43% of 0.63 V) on VDD and ``u_engine6`` at 7.60 mV (1.21%) on VSS. The check does not
include the drop along the engine's M6 straps between the top's M7 straps (section 8.1).

8.1 Engine grid sizing
----------------------

The engine grid is sized for the engine's current at 1.25 times peak power, with each SRAM at
the requirement's figure. In run rel1 the engine's logic draws 10.2 mW on the sustained
workload at TT, which is the engine's 47.8 mW less the SRAMs as sign-off counts them. With each
SRAM at exactly 2 or 3 mW the engine draws 26.2 mW, which is 32.7 mW and 46.8 mA on each rail at
0.70 V at 1.25 times peak. The logic draws 18.2 mA of that over the 11,642 um2 of free area, at
1.56 uA/um2 on average. Each ``fakeram_256x128`` draws 5.36 mA and every other SRAM 3.57 mA. The
engine's share is a quarter of 18.9 mV, 4.73 mV.

Resistances are those that sign-off uses for ASAP7, the platform's resistance per um at each
layer's minimum width, because the technology LEF states none. M1, M2, M5 and M6 have 1.268,
0.832, 0.463 and 0.380 ohm per square. V1 to V3 have 17.2 ohm per cut, V4 and V5 have 11.8 ohm,
and V6 has 8.2 ohm. A strap of r ohm per um that is fed at both ends every L um and loaded with
i per um drops i x r x L^2 / 8 at its middle, and each via array carries the current of the strap
length that it feeds. Over an SRAM each M5 strap is solved as a chain of resistors, loaded evenly
at its V4 arrays and fed at its V5 arrays from M6 straps held at the supply. The following table
gives each level of the grid for one net at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - Level
     - Width and pitch
     - Fed
     - Current
     - Drop
   * - M1 and M2 rails, in parallel 27.9 ohm/um
     - 0.018 um every 0.54 um
     - every 2.16 um by a V2 to V4 stack of 3, 2 and 2 cuts (20.2 ohm)
     - 0.84 uA/um, 1.8 uA a stack
     - 0.014 mV along the rail, 0.037 mV in the stack
   * - M5 straps over the logic, 3.86 ohm/um
     - 0.12 um every 2.16 um
     - every 4.32 um by two V5 cuts (5.9 ohm)
     - 3.4 uA/um, 15 uA a crossing
     - 0.030 mV along the strap, 0.086 mV in the cuts
   * - ``u_ref_block`` (``fakeram7_128x64``, 16.72 x 21.6 um)
     - 8 M5 straps of the SRAM grid on each net
     - 208 V4 arrays from its M4 bars, 32 V5 arrays to M6 on VDD, two cuts each
     - 3.57 mA
     - 0.10 mV in V4, 0.67 mV along M5, 0.76 mV in V5, 1.53 mV in all
   * - M6 straps (the pins), 1.32 ohm/um
     - 0.288 um every 4.32 um
     - every 10.8 um by the top's M7 straps through 21 V6 cuts
     - 6.7 uA/um over the logic, 0.89 mA a strap over ``u_ref_block``
     - 0.13 mV over the logic, 3.5 to 3.9 mV over ``u_ref_block``

The logic's path from the M6 pins to a cell rail drops about 0.17 mV, under a twenty-fifth of the
engine's share. The rails are the cell library's followpins, so their width and pitch are not a
choice. The SRAMs set the strap pitches, because 61% of the engine's current at the requirement's
figures, and 79% as sign-off counts it, enters their footprints through the M5 straps of the SRAM
grid and the V5 arrays where those meet M6. ``u_ref_block`` is the worst SRAM, because it draws
2 mW in 16.72 x 21.6 um and its VDD straps meet only four M6 straps each. Its estimate is 1.53 mV
against the share of 4.73 mV. Twice the M6 pitch would raise it to 4.62 mV and twice the M5 pitch
to 3.05 mV. Sign-off counts the SRAM's Liberty power as well, about 2.5 times the requirement's
figure for this SRAM, and at that count the estimate is 3.89 mV, with 11.8 and 7.8 mV for twice
the M6 or the M5 pitch. Sign-off measures 2.22 mV there on the workload (run rel1), which is
2.77 mV at 1.25 times peak, so the estimate is about 40% high. The pitches of 2.16 um on M5 and
4.32 um on M6 are therefore the widest that meet the share at sign-off's count, and at the
requirement's count they leave 3.2 mV of it unused. The strap pairs take 0.312 um of every 2.16 um
on M5 and 0.672 um of every 4.32 um on M6, about 15% of each layer, and leave the rest to the
lanes' signals. The M5 width of 0.12 um holds two V5 cuts at each crossing with M6, and the M6
width keeps the drop along the pins between the top's M7 straps to 0.13 mV over the logic.

Over ``u_ref_block`` each VDD M6 strap takes 0.89 mA from its eight V5 arrays to the nearest of
the top's M7 straps, whose places over the SRAM differ slightly in the four engine columns. The
estimate of that drop is 3.5 to 3.9 mV at the requirement's figures and 8.8 to 9.9 mV as sign-off
counts the SRAMs, and on VSS it is at most 1.6 and 4.0 mV. The engine's IR analysis holds its M6
pins at the supply, so it leaves this drop out, and whether the top's analysis, which sees the
engine through its abstract, includes it has not been checked. Added to each placement's figure
above, which counts the SRAMs as sign-off does, the estimate at that count gives at most 18.2 mV
on VDD (``u_engine5``) and 11.3 mV on VSS (``u_engine6``), within 18.9 mV.

9 Sign-off targets
==================

The following table gives the targets that every level is signed off against, with the state of
each, from the sign-offs of the release run rel7 (runs/33). The engine is signed off (SIGNOFF
PASS), with the same figures as in every release run since rel1. The top is not, and its misses
are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - State
   * - Timing corners
     - Setup and hold at SS 0.63 V 100 C, hold also at FF 0.77 V 0 C, 5% OCV early and late
     - Engine, extracted: setup +9.5 ps at SS, hold +3.9 ps at FF. Top, extracted: setup
       -6.3 ps at SS on 2 endpoints, one inside the dispatcher and one on the core reset into the
       reader, hold met at every corner in both modes, +2.2 ps at FF (run rel7)
   * - Power and IR corner
     - TT 0.70 V
     - Engine 47.8 mW on the sustained workload; top 394.0 mW, the engines counted at 47.8 mW each (run rel7)
   * - Clocks
     - As in section 5.1
     - Constrained
   * - Setup uncertainty
     - 30 ps on ``clk``, 150 ps on ``pclk`` and ``jtag_tck``
     - Constrained
   * - Hold uncertainty
     - 8 ps on every clock
     - Constrained
   * - Port budgets
     - Section 9.1
     - Engine's port skew 25.6 ps at SS; top 43.9 ps at SS against 45.5 ps (run rel7)
   * - Modes
     - ``func`` and ``shift``, full scan and clock gating throughout
     - Both modes constrained. The shift simulation passes through all 18 chains (section 6.1)
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT and RVT unrestricted
     - Engine 12.3% of 46,757 cells, top 6.2% of 44,759 (floorplan check on the final databases
       of run rel7)
   * - Static IR
     - 3% per rail at 1.25 times peak, 0.6% engine and 1.8% top at workload power
     - Engine 0.32%; top 1.16% VDD, 0.81% VSS (run rel7). Worst placement at 1.25 times peak
       9.01 mV against 18.9 mV (section 8)
   * - Utilization
     - 53% in the engines, 58% for the top's logic
     - Sections 7.1 and 7.2
   * - Channels between engines
     - 12 um at most
     - 11 um
   * - Routing layers
     - Engine M1 to M6, top M1 to M7, M8 and M9 power only
     - Engine routed on M2 to M6; top routed on M2 to M7 (run rel7)
   * - Cells
     - Engine at most 48,000, top's own logic at most 30,000
     - Section 1.2
   * - Throughput
     - ``block_cycles`` of the sustained workload at most 2,048 at 512 cycles of read latency
     - Section 4.3
   * - DRC, LVS, antennas
     - No class of error beyond a stock block's
     - Engine clean (ASAP7 has no antenna rules); top clean in the 548 of 2,736 windows that the check draws (run rel7)
   * - Outline
     - Rectangle, height to width 1.2
     - 471.16 x 564.96 um, fixed at RTL freeze (section 7.2)
   * - RTL freeze
     - Declared before the outline is fixed
     - Declared (section 9.2)

9.1 Port budgets
----------------

Port budgets are taken against the mean clock arrival at the port registers. Every port has
``BUFx4_ASAP7_75t_R`` as its driver and a load of 5 fF. The following table gives the budgets by
port group and mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - ``func``
     - ``shift``
   * - ``mctf_top``
     - ``axi_*``
     - 360 ps input, 400 ps output
     - 3 ns of 10 ns
   * - ``mctf_top``
     - ``apb_*``, ``irq``
     - 2.2 ns each way
     - 3 ns of 10 ns
   * - ``mctf_top``
     - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - 8 ns of 20 ns
     - 8 ns of 20 ns
   * - ``mctf_top``
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out[16:0]``
     - 360 ps input, 400 ps output
     - 3 ns of 10 ns
   * - ``mctf_top``
     - ``scan_out[17]``
     - 2.2 ns
     - 3 ns of 10 ns
   * - ``mctf_engine``
     - every port
     - 360 ps input, 400 ps output
     - 3 ns of 10 ns

The top launches and captures every engine port in a register of its spine, so the engine's
budgets are the top's side of those paths. The top keeps 360 ps from its register to an engine
input and 400 ps from an engine output to its register. That leaves the engine 909 - 360 - 30 =
519 ps from an input pin to its register and 909 - 400 - 30 = 479 ps from its clock to an output
pin, less setup and clock-to-output, after the 30 ps uncertainty. The test ports hold still while
the filter runs, so in ``func`` they take the AXI budgets.

The following table gives every timing exception and its reason.

.. list-table::
   :header-rows: 1

   * - Path
     - Exception
     - Reason
   * - Register to register between ``clk``, ``pclk`` and ``jtag_tck``
     - Maximum delay 909 ps without clock latency, no hold check
     - Every such path ends in a two-flop synchronizer or carries snapshot data held still by the
       handshake (section 5.3)
   * - ``rst_n`` and ``presetn`` in ``func``
     - Maximum delay of one period of their clock, no removal check
     - They reach only the asynchronous pins of their synchronizers, which absorb a release in
       any phase, and, through the synchronizers' asynchronous clear, the output gates of the AXI
       VALID and READY (``rst_n``) and of ``apb_pready`` and ``irq`` (``presetn``), which they
       force to 0 at once
   * - ``jtag_trst_n``
     - Maximum delay 5 ns (a quarter of the TCK period), no removal check
     - It resets the TAP asynchronously, usually with TCK stopped, and is released with TCK held
   * - ``scan_en`` to ``clk`` registers of the top, flow only
     - Multicycle of 10 cycles for setup and 9 for hold
     - It changes only at the tester's 100 MHz between shift and capture, and never while the
       filter runs. The top testbench asserts at least ten ``clk`` cycles between changes.
   * - ``scan_en`` to ``pclk`` registers, flow only
     - Maximum delay of one ``pclk`` period, no hold check
     - It is an asynchronous input to those registers
   * - ``scan_in`` of the top in ``func``
     - No setup check
     - With ``scan_en`` at 0 every such path ends at a deselected SI pin, and ``shift`` times
       them at 10 ns. The top testbench changes ``scan_in`` on every cycle and asserts that
       ``scan_en`` is 0 whenever it does.
   * - ``rst_n`` and ``presetn`` to their synchronizers' reset pins in ``shift``
     - No removal check
     - The synchronizers are bypassed in ``shift``, and they absorb a release in any phase
   * - ``presetn`` to ``clk`` registers in ``shift``
     - No hold check, setup kept as the bound
     - The bypassed ``presetn`` reaches the first stage of the synchronizer that carries the
       ``pclk`` reset state into ``clk``, so it is a crossing there
   * - SRAM macros
     - Cell delay derated by 10% early and late, setup and hold checks raised by 10%
     - The macros have a typical view only

``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``. Sign-off holds ``scan_en`` at 0 in
``func`` and at 1 in ``shift``. The flow leaves ``scan_en`` free in its functional constraints, so
that it also repairs hold on the shift paths, and the two exceptions marked "flow only" are
read by the flow alone (the top's flow constraints), never by sign-off.

9.2 RTL freeze
--------------

RTL freeze is declared with the RTL of commit 0a8f036. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit message. The outline of
section 7.2 is fixed with it. The following table lists the changes made after freeze.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 5c268d4
     - The engine registers ``rst_n`` at its boundary
     - Top output setup -73.7 ps at SS from ``engine_reset_n`` through the engine's
       combinational ``row_ready`` (top timing checks, runs/11)
   * - e545f51
     - Engine register bits that synthesis merged or tied off are no longer stored, and
       ``previous_high`` is a packed array
     - The engine's ``rtl`` comparison (runs/07)
   * - 03ab735
     - The read broadcast is registered on each engine column (section 4.4)
     - Top setup -227.8 ps at SS from ``u_reader.rd_data[91]`` to ``u_engine7`` (runs/11),
       reviewed as recorded in the design review
   * - d82dac0
     - The TAP drops a BIST request in Test-Logic-Reset
     - A netlist run with ``jtag_trst_n`` never asserted started BIST after a TMS reset
       (runs/15)
   * - b4f003e
     - The APB side counts a frame as taken from the acknowledge, or from the ``clk`` frame-busy
       level once START is no longer pending, for BUSY, FRAME_ABORT and START alike
     - A ``rst_n`` after the frame-busy level rose and before the acknowledge recorded
       FRAME_ABORT and left START pending, so the frame was both aborted and taken again
       (interface specification, section 7.2)
   * - b4f003e
     - The ``clk`` side's BIST request edge register resets to 1, as if the level had been seen
     - A request level that the TAP held after a run, with ``jtag_tck`` stopped, started a
       further run after a ``rst_n``
   * - b4f003e
     - The TAP raises the BIST request on the falling edge of ``jtag_tck`` in Update-DR
     - IEEE 1149.1 updates a data register's parallel output on that edge, and the request rose
       on the rising edge that leaves Update-DR
