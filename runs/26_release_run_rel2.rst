====================================================
26 Release run rel2, release 1.0 from an empty build
====================================================

Run rel2 is ``make signoff THREADS=12`` on a clean clone of commit 0c461b9 with an empty
``build/``, started at 00:34 and run through without a stop. It is the release run of release
1.0. The commit differs from the finishing commit of run rel1 in the documents, in the top
configuration's default path to the engine's layout (which make sets on the command line in
both runs) and in the flat timing script (section 3). The following table gives the time of each part.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - Engine: synthesis to routing
     - 39
   * - Engine: ECO stage, finishing, views
     - 12
   * - Top: synthesis (beside the engine) and floorplan to routing, on the engine's views
     - 54
   * - Top: ECO stage (its budget)
     - 51
   * - Top: finishing stage and hand-off views of both levels
     - 22
   * - Top: sign-off
     - 48
   * - Project's checks
     - 35

Every stage of both levels gave the same result as in run rel1. The final DEF and Verilog of
both levels and the top's routed database have the same checksums in both runs, so every
figure of runs/25 that comes from a database or a sign-off holds for rel2. The engine's ECO
stage and the top's repeated rel1's lines::

  [INFO FLW-0997] ECO done at 8.2 min with round 1: setup 9.45, hold 2.35, was -35.56 and 1.53
  [ERROR FLW-0977] round 1, attempt 2: routing session stopped at the end of the stage's budget of 50 minutes
  [INFO FLW-0997] ECO done at 50.0 min with round 0: setup -109.74, hold -56.34, was -109.74 and -56.34

1 Sign-off
==========

The sign-off of each level ended::

  SIGNOFF PASS mctf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN mctf_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
  fail setup/func/SS: -0.10974 ns (at least 0), core_reset_n$_DFF_P_/QN to u_reader.g_flags[2].flag_write[1]$_SDFFE_PN0P_/D; 151 of 15563 endpoints miss, by 5.067 ns in all
  fail hold/func/FF: -0.056343 ns (at least 0), u_writer.u_w_port.spare_data[73]$_DFF_P_/QN to u_read_column2.rd_last[1]$_SDFF_PN0_/SI; 269 of 15565 endpoints miss, by 1.832 ns in all
  fail port_skew/func/SS/clk: 0.06055 ns (at most 0.04545), u_reader.port_rdata[152]$_DFF_P_/CLK at 0.8705, mean 0.9311; 497 of 501 port registers over

The engine passes every check. The top's record item passes now that ``runs/signoff.csv``
holds rel1's figures, which rel2 repeats. Slack, clocks and electrical are open on the rows of
``signoff/pending``. The following table counts the 151 failing setup endpoints at SS by their
start and end, from the sign-off's endpoint table. It replaces the counts of runs/25, which
grouped the dispatcher's paths differently.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
   * - Start in the column 0 read stage (``u_read_column0``), end in ``u_engine0`` or ``u_engine4``
     - 75
   * - Start or end in the dispatcher
     - 49
   * - Start at the synchronous ``core_reset_n`` register
     - 15
   * - The AXI ready inputs into the port clock gates
     - 6
   * - The column 1 read stage into ``u_engine1``
     - 3
   * - The writer's slot registers and the reader's grant
     - 3

2 Project's checks
==================

The project's checks ran on the final netlists of both levels::

  SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles
  SCAN PASS: 18 chains, 57224 flops, 10340 shift cycles
  FOUR-STATE PASS: 11 control outputs known from reset release to 200 ns after it
  FLAT FAIL: func slow, summary in build/checks/flat-timing/func_slow.summary
  FLAT FAIL: func fast, summary in build/checks/flat-timing/func_fast.summary
  FLAT FAIL: shift slow, summary in build/checks/flat-timing/shift_slow.summary
  FLAT FAIL: shift fast, summary in build/checks/flat-timing/shift_fast.summary
  WORST VDD: u_engine5 (upper row, beside the keep-out), 9.01 mV, 1.43% at 1.25 x peak
  WORST VSS: u_engine6 (upper row), 7.60 mV, 1.21% at 1.25 x peak
  IR-PLACEMENTS PASS
  BIST ENGINE PASS: 8 runs on build/flow/engine/results/asap7/mctf_engine/eco/6_final.v
  BIST TOP PASS: 2 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v
  TAP TOP PASS: 3 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v

Every check but flat timing gave rel1's result. The following table gives the flat figures of
both runs. Each session reported 1,134 drivers without parasitics, all of them drivers without
loads, and no partially annotated driver.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - rel1 (commit 9d5f3a3)
     - rel2 (commit 0c461b9)
   * - func SS, setup
     - -132.2 ps, 330 endpoints
     - -156.7 ps, 955 endpoints, TNS -51.64 ns
   * - func SS, hold
     - -99.8 ps, 65 endpoints
     - -48.2 ps, 17 endpoints
   * - func FF, hold
     - -91.2 ps, 544 endpoints
     - -58.6 ps, 303 endpoints
   * - shift SS, hold (setup met)
     - -2.0 ps, 1 endpoint
     - -2.0 ps, 1 endpoint (setup +356.1 ps)
   * - shift FF, hold
     - -34.4 ps, 25 endpoints
     - -9.3 ps, 4 endpoints

The layout pictures and IR maps in ``runs/`` are rel1's, which are those of rel2's identical
databases.

3 Flat timing against the views
===============================

Run rel1 left open whether the flat run or the top's sign-off on the engines' views was right
about the worst hold path (``u_engine1`` ``fetch_line[12]`` into the read generator, -99.8 ps
flat and -6.1 ps on the views at SS). The flat script was run again on rel1's databases with the
reads of the parasitics changed, one session at SS on two threads each.

The script read the top's SPEF and the eight engines' SPEFs, then the constraints, and then the
top's SPEF a second time, because OpenSTA times a ``set_load`` read after the parasitics wrongly
until they are read again. That second read replaced every net that crosses an engine's
boundary with the top's part of it alone. The annotation report showed it, and the check failed
on it, but the slack figures were those of nets without their engine part::

  Found 4010 partially unannotated drivers.
   _27727_/Y
    u_engine5/hold5557/A

Commit 0c461b9 reads the engines' SPEFs again after the second read of the top's. The
following table gives the flat figures of rel1's databases at SS before and after.

.. list-table::
   :header-rows: 1

   * - Figure (func, SS)
     - Before (rel1)
     - After (commit 0c461b9)
   * - Partially annotated drivers
     - 4,010
     - 0
   * - Setup
     - -132.2 ps, 330 endpoints, TNS -10.96 ns
     - -156.7 ps, 955 endpoints, TNS -51.64 ns
   * - Hold
     - -99.8 ps, 65 endpoints
     - -48.2 ps, 17 endpoints
   * - ``fetch_line[12]`` hold (views: -6.1 ps)
     - -99.8 ps
     - -16.6 ps

The worst flat hold is now the top's own ``u_writer.u_w_port.spare_data[73]`` to
``u_read_column2.rd_last[1]`` at -48.2 ps, the same figure as the top's sign-off at SS.

Setup goes the other way. Flat timing now sees the paths from the top into the engines worse
than the views do. The worst runs from ``u_dispatcher.cfg_valid`` into ``u_engine0``'s
configuration registers, -156.7 ps flat against -41.6 ps at the pin ``u_engine0/cfg_valid`` in
the top's sign-off. The read stage ``u_read_column0.rd_data[149]`` into ``u_engine4`` is
-150.9 ps flat against -103.3 ps. On the first path the top's last repeater drives 66.4 fF of
wire to the engine's pin, and the engine's first cell, a ``BUFx2`` hold buffer, sees a slew of
456 ps::

     2   66.4   22.7   32.3 1283.1 ^ wire8239/Y (BUFx16f_ASAP7_75t_SL)
               456.4  152.2 1435.3 ^ u_engine0/hold5368/A (BUFx2_ASAP7_75t_R)
     1    2.4   37.7  105.4 1540.7 ^ u_engine0/hold5368/Y (BUFx2_ASAP7_75t_R)

The view gives the pin one setup value (5.1 ps for a rising input at SS), whatever the slew
that arrives there, so the slow first stage inside the engine is not seen. Flat counts failing
endpoints inside the engines, so its endpoint counts are larger than the sign-off's for the same
pins. The view-based sign-off therefore understates the top's setup misses into the engines,
and flat timing is the figure to close against.

4 Clock arrivals across the die
===============================

The same sessions gave each register's clock arrival (the mean of early and late, as the
sign-off's port reference takes it) on rel1's databases. The following table groups them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean at SS (ps)
     - Range at SS (ps)
     - Mean at FF (ps)
   * - Top, all
     - 5,154
     - 931.1
     - 854.8 to 1,054.1
     - 601.8
   * - ``u_dispatcher``
     - 447
     - 948.0
     - 854.8 to 1,036.8
     - \-
   * - ``u_writer``
     - 1,759
     - 924.8
     - 865.7 to 1,054.1
     - \-
   * - ``u_read_column0`` / ``1`` / ``2`` / ``3``
     - 260 each
     - 951.9 / 963.6 / 930.6 / 928.3
     - 858.6 to 977.6 in all
     - \-
   * - ``u_engine1``
     - 6,346
     - 868.2
     - 844.1 to 902.6
     - 539.8
   * - ``u_engine0``, ``u_engine4``
     - 6,346 each
     - 911.4, 909.0
     - 885.0 to 945.8
     - 579.8, 578.1
   * - Other engines
     - 6,346 each
     - 906.1 to 924.2
     - 882.1 to 958.7
     - 571.1 to 592.0

The engines stand within 63 ps of the top's mean, as the tree stage set them on placement
parasitics. The top's own registers spread over 199 ps at SS, and the column 0 and column 1
read stages stand 40 to 95 ps after the engines that they feed, which costs their setup into
``u_engine0``, ``u_engine4``, ``u_engine1`` and ``u_engine5``. ``u_engine1`` is the earliest
engine, so its paths into the read generator are the top's closest hold paths from an engine.

5 Trial: the top's second ECO routing attempt keeping the first one's clean routes
==================================================================================

Run rel1 left one idea for the top's ECO routing untried: a second attempt that keeps the nets
that the first attempt routed clean and frees only those in violations. A trial outside the
chain tried it on rel1's routed top, with the same repair (its figures repeated rel1's exactly),
three threads, one round and a budget of 240 minutes. After an attempt that left violations, the
routing session wrote its result, and every routed net that no violation named was copied into
the database and held in the next attempt::

  [WARNING FLW-0996] round 1, attempt 1: 0 pins without access point, 4466 nets routed clean keep their wires, 964 held nets that stopped detailed routing are routed again, 1638 nets left to route
  [INFO FLW-0952] 44471 nets held with 1122624 boxes, 1638 nets routed (0 over cleared cells), in 0.5 min

The following table compares the violations after each iteration of the detailed router.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Nets held
     - Iterations 0, 1, 2, 3, 4
   * - 1 (rel1 and this trial)
     - 5,140
     - 40,969
     - 30,071, 12,091, 10,167, 5,644, 4,434
   * - 2 from the patched database (rel1)
     - 6,104
     - about 40,000
     - 37,921, 17,093, 15,380, 9,877, 8,721
   * - 2 keeping attempt 1's clean routes (trial)
     - 1,638
     - 44,471
     - 30,242, 16,791, 15,774, not run

Keeping the clean routes gave no gain. The 1,638 nets left are those in the crowded squares of
the spine, and with even more wires held around them the router cannot find room. The trial was
stopped after iteration 2, and the change was not committed. Routing that converges at the top
needs fewer changed nets or a router that can move the held wires near them, and the stage
still holds every untouched net by design.

6 Not checked
=============

The comparison of flat timing against the views rests on two setup paths and one hold path,
read in full, and on the endpoint tables of both analyses. The engine's view was not written
again with slew-dependent input constraints, so how much of the top's setup into the engines a
better view would show is not known. The clock arrivals of section 4 were taken at SS and FF on
rel1's databases, which are rel2's. The top's ECO routing still has not converged in any trial.
The engine's SLVT share was not counted.
