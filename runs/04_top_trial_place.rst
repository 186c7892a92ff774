=================================
04 Top placement on trial views
=================================

Run top trial16 placed ``mctf_top`` on engine views written from run engine16's database
before the clock tree (``3_2_place_iop``), so every figure here is an estimate. The top RTL was
that of 06:43, before commit d444462. It ran with ``flow/top/config.mk`` in its own variant.

The first attempt stopped in detailed placement:

.. code-block:: text

   [ERROR DPL-0008] 131 cells overhang their placement region

The regions were 57.6% to 60.7% full, so size was not the cause. Their edges fell between
placement sites, and cells at the edges overhung them by 14 to 68 nm. The floorplan script now
snaps each region edge inward to the site and row grid, and sizes the regions with a growth
allowance of 5% (``TOP_REGION_GROWTH``) for repair buffers and scan.

A second fault came from timing-driven global placement, which stopped on the ``scan_en``
buffer with 5,451 loads:

.. code-block:: text

   RSZ-2008 buffering pin input414/Y: wire step options empty

The top's global placement is now driven by wire length alone, and its timing is left to the
repair after the clock tree.

The 108 um engines do not fit the plan's 380 um die, so the trial outline is 471.16 x 564.96 um
(four engines and three 11 um channels in a row, with their halos at the core edges). The spine
is then about 199 um tall. This outline is not frozen.

The following table gives the utilization of the top's regions after detailed placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Utilization
   * - Spine, west of the keep-out
     - 57.7%
   * - Spine, east of the keep-out
     - 58.2%
   * - South strip
     - 57.1%
   * - All regions
     - 58.1%

The floorplan check passed all 19 items on this database. Setup slack was about -576 ps
(TNS -9.7 ns) before any repair, on crossings from clk registers east of the keep-out to the
pclk and TCK synchronisers in the west, about 230 um away, against their 909 ps bound. This
was not analysed further, since the views were not the engine's own.
