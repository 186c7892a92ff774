=====================================
28 Release run rel4 of commit c988454
=====================================

Run rel4 is ``make signoff THREADS=12`` on a clean clone of commit c988454 with an empty
``build/``, started at 19:19 and run through without a stop. The commit's flow is that of commit
9cc4d18, which trims the top's clock branches on the global routes and repairs slew, setup and
hold on global-route parasitics before detailed routing (runs/27). The following table gives
the time of each part.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - Engine: synthesis to routing
     - 37
   * - Engine: ECO stage, finishing, views
     - 11
   * - Top: synthesis and floorplan to routing, on the engine's views
     - 70
   * - Top: ECO stage (its budget)
     - 50
   * - Top: finishing stage and hand-off views of both levels
     - 18
   * - Top: sign-off, stopped by the kernel's out-of-memory killer (section 2)
     - 9
   * - Project's checks
     - 36

The engine's sign-off ran beside the top's flow and took 7 minutes. The engine repeated the
ECO line of rel2 and of run rel3, and the top repeated the hook lines of runs r4 and rel3 to the
last figure (runs/27)::

  [INFO FLW-0997] ECO done at 7.3 min with round 1: setup 9.45, hold 2.35, was -35.56 and 1.53
  [INFO FLW-0906] u_engine1: -81.5 ps at the slow corner, 4 trim cells, -2.0 ps after them
  [INFO FLW-0907] south strip of 724 registers at +5.2 ps and -7.3 ps of the mean at the slow and fast corners
  [INFO FLW-0903] global routes before repair: setup -132.38, hold -28.58, setup tns -6129.76, 512 slew and 0 capacitance violations
  [INFO FLW-0903] global routes after repair: setup -3.46, hold -6.30, setup tns -8.77, 7 slew and 0 capacitance violations
  [INFO FLW-0990] routed database: setup -60.51, hold -19.81, setup tns -743.80, 513 slew and 0 capacitance violations

Global routing ended without overflow, and detailed routing went from 22,924 violations at its
first iteration to 0.

1 ECO stage
===========

The top's ECO stage repaired the routed database on its extraction as in run r4, and its routing
among the held wires again did not converge within the stage's budget. The round was dropped,
so the top's final database is its routed one::

  [INFO FLW-0990] round 1 after repair, new nets on estimates: setup 10.45, hold 1.59, setup tns 0.00, 56 slew and 0 capacitance violations
  [INFO FLW-0994] round 1: 452 cells new, resized or moved, 3 of them swapped in place with the same layout, 859 nets to route again
  [ERROR FLW-0957] detailed routing left 1435 violations, 464 of them on held nets, see .../round_1/routed_drc.rpt
  [ERROR FLW-0957] detailed routing left 3908 violations, 776 of them on held nets, see .../round_1/routed_drc.rpt
  [ERROR FLW-0977] round 1, attempt 3: routing session stopped at the end of the stage's budget of 50 minutes
  [INFO FLW-0997] ECO done at 50.0 min with round 0: setup -60.51, hold -19.81, was -60.51 and -19.81

The following table gives the router's violations after each iteration of each attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Nets held
     - Violations by iteration
     - Minutes
   * - 1
     - 1,917 (1,058 over cleared cells)
     - 44,443
     - 16,954, 5,851, 4,695, 2,172, 1,435
     - 13.2
   * - 2
     - 2,381
     - 43,979
     - 24,117, 9,897, 8,178, 4,576, 3,908
     - 23.1
   * - 3
     - 3,157
     - 43,203
     - 30,879, then stopped at the budget
     - \-

Each attempt frees the held nets that the last one left in violations, so the count of nets to
route grows and each attempt starts worse than the last. The ECO stage's routing at the top
stays open, as in runs rel1, rel2 and r4.

2 The top's sign-off in the release run
=======================================

A second sign-off of the same top database, with ``--record`` and its own output folder, was
started beside the release run's own at the end of the finishing stage, to renew the top's
figures in ``runs/signoff.csv``. Both sessions held most of their memory at the same time, and
the kernel stopped the release run's sign-off after 9 minutes, once its slack, electrical and
placement checks had ended. The run's log and the kernel's log show it::

  PASS  placement    4 of 4 items passed, 495 s
  Killed
  Out of memory: Killed process 18726 (python3) total-vm:21871448kB, anon-rss:16273372kB

Make went on with the project's checks, as the ``signoff`` target does when a level fails, so
the release run ended with rc 2. Its sign-off of the top gave no verdict, and the IR check of the
eight engine placements, which reads the top's sign-off outputs, failed on the missing report::

  FAIL mctf_top: sign-off outputs unreadable: [Errno 2] No such file or directory: 'build/signoff/mctf_top/report.json'

The flat timing check had already read the top's extracted parasitics, which the stopped
sign-off had written and judged complete (``parasitics`` passed) before it was stopped.

The sign-off with ``--record`` ran to its end on the same database in 47 minutes (section 3).
The top's sign-off was then run once more alone, with the renewed ``runs/signoff.csv`` and the
open items of ``signoff/pending`` brought to the new figures, into the release build's sign-off
folder, and the IR check of the eight placements after it (section 5). The flow databases of
both levels are the release run's own in every check below. Starting a second sign-off of the
top beside another was the cause. Two top sign-offs do not fit in 47 GB together with the flow's
checks.

3 Top sign-off
==============

The sign-off with ``--record`` ended::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mctf_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  fail pending/port_skew/*: nothing fails under the pending row mctf_top:clocks:port_skew/*: remove the row
  fail setup/func/SS: -0.060509 ns (at least 0), u_dispatcher.noise_index[0]$_SDFFE_PN0P_/QN to u_dispatcher.row_index[17]$_SDFFE_PP0P_/D; 23 of 15563 endpoints miss, by 0.7438 ns in all
  fail hold/func/FF: -0.019807 ns (at least 0), u_reader.g_generator[6].u_generator.request_line[9]$_DFF_P_/QN to u_dispatcher.row_valid[7]$_SDFFE_PN0P_/SI; 45 of 15565 endpoints miss, by 0.138 ns in all
  fail slew/func/SS: 513 pins over; worst _30260_/B1 0.4797 ns (at most 0.32), _30218_/B1 0.4411 ns (at most 0.32)
  fail slew/func/TT: 120.62 ps (at most 60), u_dispatcher.g_base[4].base[1]$_DFF_P_/CLK; 26 of 6572 pins over

The report gives port skew at SS as ``0.030784 ns (at most 0.04545),
u_writer.port_berror$_DFF_P_/CLK at 0.9696, mean 0.9388; 0 of 501 port registers over``. Port
skew, open in every earlier top run, passes at every corner, so its row in ``signoff/pending``
failed as a row with nothing under it, and was removed. The following table compares the
sign-off with that of the release run rel2.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel2 (commit 0c461b9)
     - rel4 (commit c988454)
   * - Setup at SS / TT / FF
     - -109.7 ps (151 endpoints, TNS -5.07 ns) / +40.4 / +129.6 ps
     - -60.5 ps (23 endpoints, TNS -0.74 ns) / +143.4 / +200.6 ps
   * - Hold at FF / TT / SS
     - -56.3 (269 endpoints) / -53.9 / -48.2 ps
     - -19.8 (45 endpoints) / -6.3 (1 endpoint) / +4.2 ps
   * - Output hold at FF on ``axi_wdata``
     - -9.6 ps, 72 endpoints
     - met
   * - Slew, pins over 320 ps at SS / TT / FF
     - 973 / 197 / 138, worst 638 ps
     - 513 / 35 / 27, worst 480 ps
   * - Port skew of ``clk`` at SS / TT / FF (limit 45.5 ps)
     - 60.6 / 60.5 / 60.2 ps
     - 30.8 / 22.2 / 17.2 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 119.8 ps, 28 pins
     - 120.6 ps, 26 pins
   * - Mean ``clk`` arrival at the port registers, SS / TT / FF
     - 931 / 721 / 602 ps
     - 939 / 727 / 607 ps
   * - Clock skew at SS
     - not recorded here
     - 201.6 ps
   * - Static IR at the workload, VDD / VSS (limit 1.8%)
     - 1.36% / 0.76%
     - 1.33% (9.31 mV) / 0.78% (5.43 mV)
   * - Block power at the workload, TT
     - 393.9 mW
     - 394.2 mW
   * - Standard-cell area / placed cells
     - 7,435.4 um2 / not recorded here
     - 7,588.3 um2 / 44,313
   * - Wire length
     - 1,498,060 um
     - 1,500,085 um
   * - DRC, LVS, routing
     - clean (584,758 stock markers in 548 of 2,736 windows)
     - clean (586,101 stock markers in 548 of 2,736 windows)
   * - Coverage, mutants
     - lines 99.72%, branches 99.35%, 27 of 30 and 18 of 20
     - the same

The following table groups the 23 failing setup endpoints at SS by start and end, from the
sign-off's endpoint table.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - ``u_dispatcher.noise_index`` to the dispatcher's ``row_index`` registers
     - 10
     - -60.5
   * - ``u_dispatcher.noise_index`` to the dispatcher's ``cfg_word`` registers
     - 8
     - -51.8
   * - The synchronous ``core_reset_n`` register into ``u_read_column3``
     - 3
     - -47.7
   * - ``u_engine5/row_ready`` to ``u_dispatcher.row_index[53]``
     - 1
     - -14.7
   * - ``u_reader.burst_grant[6]`` to ``u_reader.grant_base[7]``
     - 1
     - -0.3

On the worst path the launch clock reaches ``u_dispatcher.noise_index[0]`` at 1,027.6 ps through
``clkbuf_3_3_0_clk_regs`` and two split buffers of the clock-pin slew script, and the capture
clock reaches ``u_dispatcher.row_index[17]`` at 864.3 ps (1,773.3 ps less the period) through
``clkbuf_3_1_0_clk_regs``. Of that 163 ps, the common path's pessimism removal gives back 93 ps.
The data path takes 851 ps, through ten cells and six repeaters across the dispatcher::

     13   11.1821    0.0224    0.0471    1.0247 ^ clkbuf_leaf_17_clk_regs/Y (BUFx12_ASAP7_75t_L)
                     0.0237    0.0029    1.0276 ^ u_dispatcher.noise_index[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     11    8.1558    0.0187    0.0304    1.7709 ^ clkbuf_leaf_68_clk_regs/Y (BUFx12_ASAP7_75t_L)
                     0.0201    0.0025    1.7733 ^ u_dispatcher.row_index[17]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                        -0.0605   slack (VIOLATED)

The worst hold paths are scan shifts from the read generators into the dispatcher, and the worst
slew pins are repair buffers between the spine and the south strip (``_30260_/B1``,
``crossing_repeater_259/A``) and the engines' ``mbist_start`` inputs.

4 Project's checks
==================

The project's checks ran in the release run on the final netlists of both levels::

  SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles
  SCAN PASS: 18 chains, 57224 flops, 10340 shift cycles
  FOUR-STATE PASS: 11 control outputs known from reset release to 200 ns after it
  FLAT FAIL: func slow, summary in build/checks/flat-timing/func_slow.summary
  FLAT FAIL: func fast, summary in build/checks/flat-timing/func_fast.summary
  FLAT PASS: shift slow, summary in build/checks/flat-timing/shift_slow.summary
  FLAT FAIL: shift fast, summary in build/checks/flat-timing/shift_fast.summary
  BIST ENGINE PASS: 8 runs on build/flow/engine/results/asap7/mctf_engine/eco/6_final.v
  BIST TOP PASS: 2 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v
  TAP TOP PASS: 3 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v

The release run ended at 23:09 with rc 2, after 3 hours 50 minutes. Every check gave the result
of release 1.0 but flat timing, whose figures moved with the top's (table below), and the IR
check of the eight placements, which failed on the missing sign-off report (section 2).

The following table gives the flat figures. Each session reported 1,134 drivers without
parasitics, all of them drivers without loads, and no partially annotated driver.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - rel2 (commit 0c461b9)
     - rel4 (commit c988454)
   * - func SS, setup
     - -156.7 ps, 955 endpoints, TNS -51.64 ns
     - -67.6 ps, 255 endpoints, TNS -7.08 ns
   * - func SS, hold
     - -48.2 ps, 17 endpoints
     - +4.2 ps
   * - func FF, hold
     - -58.6 ps, 303 endpoints
     - -19.8 ps, 46 endpoints
   * - shift SS, setup and hold
     - hold -2.0 ps, 1 endpoint
     - setup +357.6 ps, hold +26.8 ps
   * - shift FF, hold
     - -9.3 ps, 4 endpoints
     - -1.8 ps, 1 endpoint

The worst flat setup paths still run from ``u_dispatcher.cfg_valid`` and ``mbist_start`` into
``u_engine0``'s configuration and BIST registers (-67.6 and -65.4 ps), where the engine's view
gives one setup value for each input pin whatever the slew that arrives there (runs/26,
section 3). The shift FF miss is ``u_reader.g_generator[6].u_generator.fetch_ready`` to
``u_dispatcher.row_index[65]``'s scan input.

5 Sign-off with the renewed record and open items
=================================================

With ``runs/signoff.csv`` renewed from section 3's run and ``signoff/pending`` brought to its
figures (the port skew row removed, the others rewritten), the top's sign-off ran alone on the
same databases into the release build's sign-off folder, in 40 minutes, and ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN mctf_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of section 3. The IR check of the eight engine placements then ran on it
and on the release run's engine sign-off::

  WORST VDD: u_engine5 (upper row, beside the keep-out), 9.01 mV, 1.43% at 1.25 x peak
  WORST VSS: u_engine6 (upper row), 7.60 mV, 1.21% at 1.25 x peak
  IR-PLACEMENTS PASS

The worst placements are those of release 1.0. The layout picture ``runs/top_route.png`` and the
IR maps in ``runs/`` are rel4's.

6 What was not run
==================

No sign-off of the top gave its verdict inside the ``make signoff`` run itself (section 2), and
no top run after rel4 tried a further fix. Why the hold repair on global routes stops short of
its margin (RSZ-0064, 18 buffers for 717 endpoints) was not diagnosed. The ECO stage's routing at
the top was not changed.
