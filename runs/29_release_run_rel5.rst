=====================================
29 Release run rel5 of commit a8f449f
=====================================

Run rel5 is ``make signoff THREADS=12`` on a clean clone of commit a8f449f with an empty
``build/``, started at 00:58 and run through without a stop. Commit a8f449f has the RTL,
constraints and flow scripts of commit c988454, the commit of release run rel4 (runs/28), so
rel5 repeats rel4 with every sign-off inside the one ``make signoff``, which rel4 did not
achieve for the top. No second sign-off ran beside it. The following table gives the time of
each part, from the stamps of the build.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - Engine: synthesis to routing
     - 37
   * - Engine: ECO stage, finishing, views
     - 12
   * - Top: synthesis and floorplan to routing, on the engine's views
     - 66
   * - Top: ECO stage (its budget)
     - 50
   * - Top: finishing stage and hand-off views of both levels
     - 20
   * - Top: sign-off
     - 46
   * - Project's checks
     - 27

The engine's sign-off ran beside the top's flow. Beside the release run ran, with fewer threads:
the top bench and the top's mutant check on the RTL for the changed snapshot test (section 4),
one CI trial of ``make ci``, and the top trial t1 (runs/30), whose detailed routing was held
stopped (``SIGSTOP``) while the top's sign-off ran and whose processes were marked first for the
kernel's out-of-memory killer.

1 Flow
======

Both levels repeated rel4 line for line. The engine's ECO stage and the top's hooks gave::

  [INFO FLW-0997] ECO done at 7.3 min with round 1: setup 9.45, hold 2.35, was -35.56 and 1.53
  [INFO FLW-0903] global routes before repair: setup -132.38, hold -28.58, setup tns -6129.76, 512 slew and 0 capacitance violations
  [INFO FLW-0903] global routes after repair: setup -3.46, hold -6.30, setup tns -8.77, 7 slew and 0 capacitance violations
  [INFO FLW-0990] routed database: setup -60.51, hold -19.81, setup tns -743.80, 513 slew and 0 capacitance violations

The top's ECO stage repaired the routed database on estimates to setup +10.45 ps and hold
+1.59 ps (452 cells, 859 nets to route again), and its routing among the held wires left 1,435
and then 3,908 violations, as in rel4. The third attempt was stopped at the stage's 50-minute
budget and the round was dropped, so the top's final database is its routed one::

  [ERROR FLW-0977] round 1, attempt 3: routing session stopped at the end of the stage's budget of 50 minutes
  [INFO FLW-0997] ECO done at 50.0 min with round 0: setup -60.51, hold -19.81, was -60.51 and -19.81

2 Sign-off
==========

Both sign-offs ran inside the release run::

  SIGNOFF PASS mctf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN mctf_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The engine's figures are those of rel4 and release 1.0: setup +9.5 ps, hold +3.9 ps, 47.84 mW.
The top's figures are those of rel4 to the last digit (runs/28, section 3), and its record
item compared them with ``runs/signoff.csv`` (``record 17 of 17 items passed``)::

  fail setup/func/SS: -0.060509 ns (at least 0), u_dispatcher.noise_index[0]$_SDFFE_PN0P_/QN to u_dispatcher.row_index[17]$_SDFFE_PP0P_/D; 23 of 15563 endpoints miss, by 0.7438 ns in all
  fail hold/func/FF: -0.019807 ns (at least 0), u_reader.g_generator[6].u_generator.request_line[9]$_DFF_P_/QN to u_dispatcher.row_valid[7]$_SDFFE_PN0P_/SI; 45 of 15565 endpoints miss, by 0.138 ns in all
  fail hold/func/TT: -0.006252 ns (at least 0), u_reader.g_generator[6].u_generator.request_line[9]$_DFF_P_/QN to u_dispatcher.row_valid[7]$_SDFFE_PN0P_/SI; 1 of 15565 endpoints miss, by 0.006252 ns in all
  fail slew/func/SS: 513 pins over; worst _30260_/B1 0.4797 ns (at most 0.32), _30218_/B1 0.4411 ns (at most 0.32)
  fail slew/func/TT: 120.62 ps (at most 60), u_dispatcher.g_base[4].base[1]$_DFF_P_/CLK; 26 of 6572 pins over
  figures: bench_block_cycles=1889 bench_read_outstanding_peak=128 synth_cells=24199 die_area_um2=2.6619e+05 core_area_um2=2.6389e+05 cell_area_um2=7588.3 wire_length_um=1.5001e+06 power_mw=394.17 period_ns=0.909 setup_slack_ns=-0.060509 hold_slack_ns=-0.019807 timed_endpoints=31799 exceptions=17 excepted_endpoints=383 max_delays_ns=5.909

Every miss stands under its row in ``signoff/pending``, so the verdict is OPEN and not FAIL.
The mutant checks listed the same six survivors as rel4 at the two levels, among them the dispatcher's snapshot
mutant (number 96), since the run's commit has the top bench of rel4 with the ``rst_apb``
restart test only (section 4).

3 Project's checks
==================

The project's checks ran after the sign-offs on the final netlists of both levels::

  SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles
  SCAN PASS: 18 chains, 57224 flops, 10340 shift cycles
  FOUR-STATE PASS: 11 control outputs known from reset release to 200 ns after it
  FLAT FAIL: func slow, summary in build/checks/flat-timing/func_slow.summary
  FLAT FAIL: func fast, summary in build/checks/flat-timing/func_fast.summary
  FLAT PASS: shift slow, summary in build/checks/flat-timing/shift_slow.summary
  FLAT FAIL: shift fast, summary in build/checks/flat-timing/shift_fast.summary
  WORST VDD: u_engine5 (upper row, beside the keep-out), 9.01 mV, 1.43% at 1.25 x peak
  WORST VSS: u_engine6 (upper row), 7.60 mV, 1.21% at 1.25 x peak
  IR-PLACEMENTS PASS
  BIST ENGINE PASS: 8 runs on build/flow/engine/results/asap7/mctf_engine/eco/6_final.v
  BIST TOP PASS: 2 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v
  TAP TOP PASS: 3 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v

Flat timing gave rel4's figures: func SS setup -67.6 ps (255 endpoints, TNS -7.08 ns), func SS
hold +4.2 ps, func FF hold -19.8 ps (46 endpoints), shift SS setup +357.6 ps and hold +26.8 ps,
shift FF hold -1.8 ps (1 endpoint). Its failure is the only one that make reported, so the
release run ended at 05:17, after 4 hours 18 minutes, with make's error on the ``signoff``
target::

  make: *** [Makefile:216: signoff] Error 1

The IR check of the eight placements ran on the release run's own sign-off of the top, which
rel4 could not do. The layout picture ``runs/top_route.png``, drawn again from rel5's final
database, and the IR maps that the check wrote are byte for byte those of rel4 in ``runs/``.

4 The dispatcher's snapshot mutant
==================================

The sign-off plants its mutant 96 in the synthesized logic. There it inverts the case match of
the idle state in the logic of ``u_dispatcher.step``: in the idle state ``step`` then keeps its
value, also when a snapshot starts, so every snapshot after the first since the ``clk`` reset
begins at noise step 8 and leaves entries 0 to 7 in the engines as the first snapshot wrote
them. A scratch build of the top bench on the sign-off's mutated netlist of rel4 showed it:
under the mutant the ``rst_apb`` test's frames end 11 and 28 cycles earlier with the correct
output, since that test's restart frame reads only noise entry 0 and the first frame's table
and the reset table give the same output there.

The ``snapshot`` test's first frame now writes the odd noise entries before START and the even
ones after it, so it takes old values among entries 0 to 7 too, and its second frame must take
all of them new. On the same scratch build the test fails under mutant 96 with write-data errors
in the second frame, and passes without it. The top bench on the RTL passed (17 of 17), and the
top's mutant check on the changed bench caught 46 of 50 mutants, 27 of 30 drawn from all logic
and 19 of 20 from control logic, with mutant 96 caught by the ``snapshot`` test; the CI trial of
commit 5be2bfb gave the same in 7.9 minutes, rc 0. Release run rel5 itself used the earlier bench
(section 2).

5 What was not run
==================

No top run tried a further fix inside the release flow. The ECO stage's routing at the top was
not changed, and why it does not converge among the held wires was not diagnosed further. The
trial t1 that followed the cause of the top's clock pin slew is recorded in runs/30 and is not
part of this run's flow.
