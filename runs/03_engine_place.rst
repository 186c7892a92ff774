===========================================
03 Engine placement after RTL pipelining
===========================================

Run engine took the engine RTL of commit 247fa7e through synthesis, floorplan, scan
insertion and detailed placement with ``make engine-place`` (108 x 176.04 um, four threads),
under the same settings as run engine16. Between the two runs the long paths that run
engine16 showed were pipelined in the RTL: the copy engine latches the descriptor head with each
beat, the template and output pyramids are split into registered steps, a patch-return register
separates the window staging from the SRAM read, and the running minimum compares the coarse and
refinement costs in parallel. The refinement loop stayed at 11 cycles.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   failing endpoints by unit
       23.6   16  rst_n -> u_band_port.ring_write_pointer[4]$_SDFFE_PN0P_/D
       27.5    8  rst_n -> row_ready
       43.2   12  scan_en -> u_pyramid.level1_upper[0][12]$_DFFE_PP_/SE
   hold violation count 42

The following table compares the two runs at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine16
     - engine
   * - Worst setup slack (ps)
     - -140.6
     - +23.6
   * - Setup TNS (ns)
     - -69.4
     - 0
   * - Failing setup endpoints
     - 1,437
     - 0
   * - Synthesised cells
     - 42,123
     - 44,979
   * - Placed cells (taps included)
     - 45,037
     - 44,094
   * - Utilization of the free area
     - 53.5%
     - 53.6%
   * - SLVT share
     - 6.6%
     - 13.4%
   * - Scan chains (flops)
     - 3,049 and 3,048
     - 3,170 and 3,170

The worst paths now start at the ``rst_n`` and ``scan_en`` ports, whose fanout trees take
most of the cycle after the 360 ps input budget. Register-to-register paths have at least
+62 ps. The 42 hold misses are with ideal clocks before the tree and the flow's hold repair,
and were not analysed further. The floorplan check passed all 15 items
(``scripts/check_floorplan.tcl``). Routing has not been judged from this run.

.. image:: engine_place.png
   :width: 300
