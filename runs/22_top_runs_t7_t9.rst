============================================
22 Top runs t7 to t9, judged at global route
============================================

Runs t7, t8 and t9 built ``mctf_top`` on the engine views of run engine-s5 with the flow of run
t6 plus the port buffer change (runs/21), each then with one more change. All three were judged
after the tree and at global routing. None reached detailed routing. The build machine was
replaced while t9 was in global routing, and the logs of all three went with it, so the figures
below are those noted while the runs went on, not excerpts of their logs.

1 Run t7, placement regions
===========================

Detailed placement of t7 stopped on DPL-0016 (no legal site) for a placement-repair buffer on a
net of the broadcast trunk. The region of column stage 2 was 102% full, because 364 repeaters of
nets that only cross it had been made members of the region. ``flow/common/region_members.tcl``
now makes a buffer a member only when it drives or is driven by a member of the region, applied
until nothing changes (commit 869323a). Placement then passed.

After the tree, hold was met at the flow's 10 ps margin with 6,594 hold buffers. Global routing
ended with overflow 0 after 7 extra iterations in 17 minutes. The table gives the worst setup
paths of a timing session on the global-routed database with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack at SS (ps)
     - Cause
   * - ``scan_out[15]``
     - -230
     - engine scan output, timed at the core clock although ``test_mode`` low holds it at 0
   * - ``u_engine0/rd_valid``
     - -109
     - column 0 stage registers clocked about 160 ps late through one long leaf
   * - ``u_engine4/rd_data``
     - -94
     - the same leaf
   * - ``u_writer`` output gate enable
     - -94
     - ``axi_wready`` input with two hold buffers into a clock gate whose clock is 234 ps early
   * - dispatcher ``row_index``
     - -50
     - repaired only in part after the tree
   * - ``cfg_address``
     - -48
     - the same

TNS was -3.1 ns, with 495 slew violations. Such a session must set the clock wire's RC
(``set_wire_rc -clock -layer M5``) after loading the database. Without it the clock wires take the
platform's default resistance, the clock arrivals are overstated and hold reads -75 ps where it
is met.

Two fixes followed. The engines' scan outputs no longer carry a setup check at the top, with the
reason in the constraints (commit bd89a4d). Setup repair after the tree now covers every failing
endpoint, not the worst tenth, because no repair runs after global routing at the top (commit
6f50d0e).

2 Run t8, column clock stages
=============================

Run t8 took both fixes and a trial hook that drove each column stage's registers from a clock
buffer of its own at the level of the tree that gave the earliest arrival. It made the stages
later (column 0 from 890.7 to 996.9 ps), because one ``BUFx12`` drove 260 registers. After the
tree the worst setup was -43.5 ps at one endpoint, but at global routing it was -232.3 ps with
TNS -41.65 ns and 556 slew violations. The hook was dropped and is not in the repository.

3 Run t9, both fixes
====================

Run t9 was t8 without the clock hook. After the tree, setup repair ended at +0.3 ps with no
failing endpoint on placement parasitics, and hold was met at the 10 ps margin with 4,824 hold
buffers (6,594 in t7). Global routing had not finished when the machine was replaced.

.. list-table::
   :header-rows: 1

   * - Figure
     - t7
     - t8
     - t9
   * - Setup after the tree (ps)
     - -155.8
     - -43.5
     - +0.3
   * - Hold buffers
     - 6,594
     - \-
     - 4,824
   * - Setup at global route (ps)
     - -230
     - -232.3
     - \-
   * - TNS at global route (ns)
     - -3.1
     - -41.65
     - \-
   * - Slew violations at global route
     - 495
     - 556
     - \-

Not checked
===========

The late column-0 leaf and the early clock gate of the write port were diagnosed in t7 and not
yet changed. Run t9 was not judged at global routing. The next top run is that of the release
chain, from synthesis with the flow of commit 44ec480.
