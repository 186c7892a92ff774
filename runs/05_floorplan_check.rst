===============================
05 Floorplan check on bad input
===============================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the
floorplan and scan targets, and exits 1 on any failure. It was run on the database of run
engine (``3_place.odb``) and passed all 15 items. A copy of that database was then damaged by a
short OpenROAD script that turned ``u_band_even`` from MY to R0 and wrote it out again, and the
check was run on the copy:

.. code-block:: text

   FAIL macro orientation: u_band_even R0 (wants MY)
   14 passed, 1 failed

The exit status was 1. The macro legality and supply checks were each seen to fail on damaged
copies of run engine16's database in the same way: ``u_band_odd`` moved by 10 nm (267 pins off
their tracks), ``u_patch_b`` moved onto ``u_cur_block`` (both named as overlapping) and one VDD
pin disconnected. On run engine16's own database the supply check found 11,138 pins of cells
that placement had added without supply connections, which led to the ``global_connect`` hook
after global and detailed placement (run 02).
