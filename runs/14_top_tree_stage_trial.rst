=======================================================
14 Top from synthesis with the ECO edits at the tree
=======================================================

Run v3 took ``mctf_top`` from synthesis through placement, the clock tree and global routing
with three changes to the flow of commit 847d9e4, to judge at global routing whether the ECO's
edits of runs/11 route when they are made at the clock tree instead of on the routed database.
None of the three changes is in the repository. The run used the engine views of commit
70ca72c.

Changes
=======

- The top grid of runs/13: the engine grid's halo 1.9 um above and below, eight M8 and M9 pairs
  per bump pitch, and feed points on every strap of the net under each bump's pad (639 points
  in place of 327).
- In the tree hook, after the engine branch and the late-branch balance: the engine clock delay,
  the buffers on slow register clock pins and the ``scan_out[16]`` and ``scan_out[17]`` port
  buffers of the ECO, then ``repair_design`` with the crossing wires released from their hold.
- Late branches may move up to 250 um, in place of 120 um.

Figures
=======

Synthesis, floorplan and placement took 19 minutes on 12 threads, and the grid generator gave no
warning. Placement ended at 60% utilization, as in run top. The tree stage gave:

.. code-block:: text

   [INFO FLW-0958] 23 of 160 clock gates moved up the tree, register mean 918.6 ps
   [INFO FLW-0970] u_engine4: 7 clock delay buffers, input setup -13.2 ps, input hold 88.1 ps, output setup 63.9 ps
   [INFO FLW-0970] u_engine7: 4 clock delay buffers, input setup 68.0 ps, input hold 94.7 ps, output setup 87.7 ps
   [INFO FLW-0979] 3 clock nets with register pins over 55 ps of slew buffered
   [INFO RSZ-0038] Inserted 695 buffers in 510 nets.
       0* | ... | -505.255 |   -14851.9 | ... |    160 | scan_out[15]
   [INFO RSZ-0032] Inserted 7729 hold buffers.

The engines took 0 to 7 delay buffers, fewer than on the routed database (4 to 9), because the
placement parasitics read the read broadcast as faster than the routed wires do. The worst
setup path after the tree is now ``u_engine7`` to ``scan_out[15]``, -505 ps before repair and
-417.6 ps after it, on the ``clk`` to ``scan_out`` arc that the engine views now carry. On the
routed database of run top-branch the same port met by 154 ps in sign-off, so the placement
estimate of that 400 um path is far off; it has not been traced. Hold repair needed 7,729
buffers against 7,542 in run top-branch, so the delays and balance did not reduce it.

Global routing did not clear its overflow as run top-branch did (9 extra iterations in under 8
minutes). It had started its 20th extra iteration after 48 minutes, each slower than the last,
which is the behavior of runs/11's reroute. The 695 repair buffers on the crossing wires are the likely
cause, because they stand in the channel below the clk region that ``pre_resize.tcl`` keeps
them out of for this reason, but the congestion map was not read. The run was stopped when this
record was written, and the changes were left out of the flow.

Not checked
===========

No detailed route, timing after routing, IR drop or DRC of this run exists. Whether the grid
change alone routes was not tried apart from the tree edits.
