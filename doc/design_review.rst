==========================
Barchan-MCTF design review
==========================

1 First review
==============

The plan was reviewed against the requirements before design work began. Each finding below is a
case that failed in the plan as it then stood. The specification carries every fix, and the last
column names the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With every block row fetched as its own burst, a block needed about 64 bursts, and 32 reads
       in flight held a block to about 8,192 cycles at 512 cycles of latency.
     - high
     - The weight rides in the reference pixels, which cuts a block to 52.6 bursts. The master
       keeps 16 bursts outstanding on each ID and 128 in all, which holds 2,048 cycles up to
       about 480 cycles of latency on every frame of the workload's size and motion range, and
       up to about 620 on the workload's own frame.
     - top/workload at 512 cycles of read latency (``block_cycles``, peak outstanding count)
   * - DR-2
     - The refinements had no level-1 or level-0 reference in DRAM, because write-back stored
       levels 1 and 2 only.
     - high
     - Write-back stores levels 0 and 2. One 20-row level-0 patch is fetched after the coarse
       search, and level 1 is derived from it.
     - top/pan (every read lies in a plane that the previous frame wrote)
   * - DR-3
     - Sixteen one-beat bursts returning back to back overran the 64-bit SRAMs, and pacing them
       with RREADY would have blocked the shared R channel.
     - high
     - Every beat lands in spare word pairs of the band SRAMs, which take 256 bits a cycle, and
       is copied later. The fetch credit is the count of free landing words.
     - engine/landing
   * - DR-4
     - The current-block SRAM held one block, so blocks could not overlap, and three dependent
       round trips made a block about 1,850 cycles before any arbitration.
     - high
     - The weight rides in the reference container, and ``u_cur_block`` and ``u_ref_block``
       each hold two blocks.
     - engine/workload (every output against the model at 512 cycles of latency)
   * - DR-5
     - Blocks at the frame edge fetched outside the planes, and a vector could point out of the
       frame and blend another buffer.
     - high
     - Candidates that cross a frame edge get the maximum cost, and every fetch is clamped to
       its plane.
     - top/edges (memory outside the planes at 0xFFF, any read outside fails)
   * - DR-6
     - An ``rst_n`` between the two beats of a write burst left the interconnect one beat out of
       step, and owed read data reached engines whose credits had been reset.
     - high
     - ``rst_n`` is ARESETn of both AXI interfaces, and the integration resets the interconnect
       with it.
     - top/rst_clk
   * - DR-7
     - The noise table crossed to ``clk`` outside any handshake, so a reload at frame start could
       give an intensity band a wrong variance for a whole frame.
     - high
     - The table is part of the frame-start snapshot, and writes during the snapshot are held
       for at most 40 ``pclk`` cycles.
     - top/snapshot and the crossing check
   * - DR-8
     - A frame-done pulse could be missed by ``pclk``, and with a toggle a lone ``presetn`` or
       ``rst_n`` gave a false done.
     - high
     - Done crosses as a toggle, the edge register follows it during and after either reset,
       and the ``clk`` reset level turns an ``rst_n`` into an abort.
     - top/dr8
   * - DR-9
     - With TCK stopped the TAP reset never acted, so BIST could start at power-up, and a BIST
       start in mid-frame cleared the vector SRAMs.
     - high
     - The TAP flops reset asynchronously and are outside scan. BIST waits for an idle
       dispatcher and drained AXI, and frame start waits for BIST.
     - top/rst_jtag on the netlist with TCK stopped, the four-state check, top/bist
   * - DR-10
     - The seven SRAMs stack to 337.2 um and did not fit two 144 um columns, and their pins
       forbid rotation.
     - high
     - Two mirrored columns of 168 and 169.2 um in an engine of about 85 x 176 um, and a die of
       about 380 x 456 um.
     - Run engine16 with the floorplan check (overlap, orientation, 53.5% utilization)
   * - DR-11
     - A 70 um spine left 7.5 and 12.5 um beside the keep-out, and the signals through them
       needed more than the 729 tracks there.
     - medium
     - Both channels are at least 12 um (15 and 21 um in the first outline), the western write
       streams are merged, and configuration travels word by word.
     - Global route of ``mctf_top`` on engine abstracts (overflow on M4 and M6 beside the
       keep-out)

The 12-cycle refinement loop, the split of the IR limit between the levels and the pin counts on
every edge were recomputed as well, and no fault was found.

The sizes and the latency in the fixes of DR-1, DR-10 and DR-11 are those of the plan. The engine
as built is 108.00 x 176.04 um and the trial die 471.16 x 564.96 um, because the engine's cells
are larger than planned, and the channels beside the keep-out are wider than 12 um
(specification, section 7). The measured latency limit is given in section 4.3 of the
specification.

2 Second review
===============

A second pass over the plan gave the cases below. Each held for the plan, and each is fixed in the
specification.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A ``presetn`` pulse while ``clk`` read the snapshot mixed old and reset values, and the
       frame started with wrong addresses.
     - high
     - The snapshot is discarded when the ``pclk`` reset is seen during the read or in the
       synchronizer delay after it.
     - top/rst_apb
   * - R2-2
     - Frame done followed the block count alone, so it could be raised while writes were still
       on their way to memory.
     - high
     - Frame done waits for the B response of every write of the frame, and error responses are
       reported.
     - top/axi_errors (B responses held back at the end of a frame)
   * - R2-3
     - A done toggle cleared by ``rst_n`` could reach ``pclk`` before the reset level, through
       synchronizer skew or a reset shorter than a ``pclk`` cycle, and read as a done.
     - high
     - The reset level is stretched to at least 32 ``clk`` cycles, and the toggle is delayed two
       ``pclk`` cycles before the compare.
     - top/dr8 (``rst_n`` pulses of 50 ``clk`` cycles and of 2 ns, each after a finished frame)
   * - R2-4
     - The first frame of a stream was blended with whatever the reference buffers held, and the
       error carried into later frames.
     - medium
     - The NO_REF bit makes a frame skip the search and the reference reads and write the
       current pixels with initial weights and both green planes.
     - top/noref

3 Review of the read-broadcast stage
====================================

The column stage of the read broadcast (specification, section 4.4) changed the architecture
after RTL freeze, so it was reviewed in the same way by a reviewer who had no part in it and was
given only the requirements, the specification and a description of the change. The review found
no functional fault in latency, steering, credit and outstanding counts, beat order, a ``clk``
reset in mid-traffic or shorter than a cycle, the first cycle after reset, the frame and BIST
interlocks, clock gating, scan, tracks past the keep-out, cell count or power. It found the cases
below.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Nothing placed the four stages at their columns. In the centre region the leg from
       ``u_read_column3`` to ``u_engine7`` is about 284 um, as long as the failing path, so the
       stage gains no distance.
     - high
     - Each stage is fenced in a square region halfway up the spine on its engine column, and
       ``u_read_column1`` just east of the keep-out. The floorplan script stops if a column region
       meets the centre region.
     - the top's floorplan stage (FLW-0934 for each column region), then setup at SS on both
       legs and on the column gate's enable and hold at FF in the top's sign-off timing
   * - R3-2
     - Section 4.3 still gave 1,869 cycles a block and about 565 cycles of latency headroom,
       while the bench now gives 1,889 at 512 cycles.
     - low
     - Section 4.3 and the integration notes give 1,889 cycles, about 620 cycles of latency for
       the workload's own frame and about 480 for every frame of its size and motion range.
     - top/workload at 512 cycles of read latency (``block_cycles``)
   * - R3-3
     - Section 6.1 still gave the old full scan load and flop count.
     - low
     - Section 6.1 gives chain 16 with the 1,040 column flops.
     - scan shift simulation of the top on a netlist that holds the stages

4 State of the covering runs
============================

The bench items named above are runs of the two self-checking benches on the RTL. At commit
247fa7e run bench-engine passed 13 of 13 items and run bench-top 17 of 17, and their throughput
figures are given in the specification, section 4.3. Run engine16 passed the floorplan check on
macro placement, orientation, utilization and layers, and failed it on supply connections of
cells added in placement, which are now connected after placement. The netlist simulation of
top/rst_jtag with TCK stopped, the four-state check, the crossings check and the global route of
``mctf_top`` on engine abstracts have not been run yet.
