==================================
01 Trial synthesis and lane count
==================================

The engine was synthesised at full size with the flow's settings of the first trial (empty
adder map, ``SYNTH_ARGS = -noabc``, ABC's speed script at 909 ps, LVT, RVT and SLVT, SS corner),
first with ``LANES`` = 32 and then with ``LANES`` = 16. The counts are Yosys's cell totals after
technology mapping, seven SRAM macros included, from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Chip area (um2)
     - Standard-cell area (um2)
   * - engine/base (first synthesis)
     - 32
     - 53,424
     - 12,688.0
     - 7,184.3
   * - synth16
     - 16
     - 42,123
     - 10,999.8
     - 5,496.0

The SRAM macros take 5,503.8 um2 (two 256x128 at 1,375.9, three 256x64 at 688.0, two 128x64
at 344.0). The planned engine is 24,000 cells and 4,400 um2 of cells. The lanes are the
largest single item: a lane of four absolute differences with its adder tree and accumulator
maps to about 560 to 620 cells, and the running-minimum tree over 32 lanes to about 4,800.

Sixteen lanes come nearest the plan, so ``LANES`` = 16 is the engine's setting from this run
on, and the cases were regenerated for it. The engine is still 1.75 times the planned cell
count and 1.25 times the planned cell area at 16 lanes. The count is high because the mapped
cells are small (0.13 um2 on average), so the area is the better guide for the floorplan. The
miss stands in the list of open items, and the design has not been padded or cut to meet it.
