=====================================
02 Engine placement at sixteen lanes
=====================================

Run engine16 took the engine with ``LANES`` = 16 through synthesis, the designed floorplan,
scan insertion and detailed placement at 108 x 176.04 um, with timing-driven global placement
and the flow's repair after it. Slack is at the slow corner with placement parasitics, 5%
derate, 10% on the SRAMs and 30 ps of setup uncertainty.

.. code-block:: text

   wns max -140.56
   tns max -69363.01
   hold violation count 7

   failing endpoints by unit
     u_blend                          65  worst   -140.6
     u_search                        997  worst   -138.6
     u_ref_block                      64  worst   -120.5
     u_patch_a                        67  worst   -117.4
     u_cur_block                      67  worst   -114.7
     u_pyramid                        41  worst   -101.2
     u_copy                           46  worst    -94.0

   -140.6   60  _75434_/QN -> u_blend.level2[3][10]$_DFFE_PP_/D
   -138.6   50  u_patch_b_arbiter.client_read_return[1]$_SDFF_PN0_/QN
                -> u_search.u_window.g_staged[2].pair[0][11]$_DFFE_PP_/D

The failures are logic depth in the RTL, not placement. The window staging takes the patch
SRAM's returned word through the alignment mux into its registers in one cycle, the output
pyramid of the blend sums four level-1 samples in the same cycle as the level-0 average, and
every SRAM's address and write data pass the port arbiters on the way to the macro pins
(setup 55 ps with the derate). These paths are being pipelined in the RTL.

The floorplan check (``scripts/check_floorplan.tcl``) passed on utilization (53.5%, 6,226 of
11,642 um2 of free area) and on macro orientation, pin sides, layers, Vt share (SLVT 6.6% of
45,037 cells) and the two scan chains of 3,049 and 3,048 flops. It failed on supply pins:
11,138 pins of cells that placement added had no connection, and global_connect now runs after
global and detailed placement. The picture is ``engine16_place.png``.

.. image:: engine16_place.png
   :width: 300
