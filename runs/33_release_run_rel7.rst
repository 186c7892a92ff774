===========================================================
33 Top ECO stage that converges, and release run rel7
===========================================================

The top's ECO round had never finished. In every release run up to rel6 its repair on extracted
parasitics reached positive slack on estimates, and its routing with every other net held was
dropped at the stage's budget, so the top's final database was its routed one, with setup
-86.1 ps, hold -10.1 ps at SS and 395 slew pins in rel6 (runs/32). This record follows two trials
of the round's routing on rel6's routed top (e1, e2), the change that came of them, and release
run rel7, which is ``make signoff THREADS=12`` of commit 09c1038 in one checkout with a new,
empty ``build/`` folder, started at 19:37. The following table gives the time of each part of rel7.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - Engine: synthesis to routing
     - 46
   * - Engine: ECO stage, finishing, views
     - 15
   * - Top: synthesis and floorplan to routing, on the engine's views
     - 89, beside the engine's sign-off and a CI trial
   * - Top: ECO stage
     - 46
   * - Top: finishing stage and hand-off views of both levels
     - 19
   * - Top: sign-off
     - 43
   * - Project's checks
     - 39, ended at 00:33, beside the second sign-off (section 4)

1 Trials of the top's ECO routing
=================================

Both trials ran on rel6's routed top (``5_2_route.odb`` of commit da8b5b7) in a build folder of
their own, one round each.

Trial e1 kept the ECO session's database and ran detailed routing in it with every untouched
wire in place, on twelve threads. After its first iteration, with 9,304 violations, the router
stopped with DRT-1231 (a pin without access point) on ``u_writer.product_high[3]/SE``, a cell
beside a new one on a net that the repair had not touched, and the round was dropped at 19.2
minutes.

Trial e2 gave the changed nets global routes among the kept wires, then destroyed the wires of
every other signal net and routed the whole top again from the guides, on eight threads with a
hold margin of 6 ps. The round changed 485 cells, routed clean in 48.7 minutes and ended at 58.0
minutes. On the stage's own extraction it gave setup -16.6 ps (TNS -0.094 ns), hold +0.38 ps and
79 slew pins. The worst hold endpoints were ``u_apb_regs.frame_count[1]/SI`` at SS (+4.7 ps) and
``u_snapshot_port.word_data[13]/SI`` at FF (+0.4 ps), too close to zero for a sign-off that
extracts anew, so the release flow takes a margin of 8 ps.

The change (commit 34b1f71) keeps the engine's stage as it was and gives the top its own routing
script and settings. The common ECO script takes the routing script (``ECO_ROUTE_SCRIPT``), the
hold margin (``ECO_HOLD_MARGIN``) and a hook after the repairs (``ECO_POST_REPAIR_TCL``) as
settings whose defaults are the engine's values, and the engine's ECO stage gave rel6's database
bit for bit (hashes compared). The top routes as trial e2 did, with margins of 10 ps for setup and
8 ps for hold, one round and a budget of 90 minutes.

2 Flat timing in shift
======================

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. The flat
timing check held ``test_mode`` at 1 in ``shift``, so every register behind a clock gate was
untimed there, and rel6's flat ``shift`` run at SS passed while the sign-off failed
``hold/shift/SS``. The check now leaves ``test_mode`` free in ``shift`` (commit e194fe0). On
rel6's final netlists it then fails as the sign-off does, shift SS hold -10.1 ps on 14 endpoints
(``u_apb_regs.irq_q/SI`` worst) and shift FF hold -5.7 ps on 31 endpoints (one before).

3 Flow
======

The engine repeated rel6 line for line, and its ECO stage gave the same round::

  [INFO FLW-0997] ECO done at 10.5 min with round 1: setup 9.45, hold 2.35, was -35.56 and 1.53

The top's synthesis, placement, tree and routing also repeated rel6's, with the same figures on
global routes and on the routed database. Its ECO round then repaired 177 slew nets with 181
buffers, 89 setup endpoints with 88 buffers and 294 hold endpoints with 202 hold buffers, and
routed the top again::

  [INFO FLW-0990] routed database: setup -86.08, hold -10.07, setup tns -2109.09, 395 slew and 0 capacitance violations
  [INFO FLW-0990] round 1 after repair, new nets on estimates: setup 11.12, hold 2.77, setup tns 0.00, 41 slew and 0 capacitance violations
  [INFO FLW-0994] round 1: 590 cells new, resized or moved, 15 of them swapped in place with the same layout, 1101 nets to route again
  [INFO FLW-0914] round 1: global routes of the changed nets in 0.5 min
  [INFO FLW-0917] round 1: wires of 45276 more nets cleared for detailed routing
  [INFO FLW-0915] round 1: detailed routing in 38.5 min, 0 violations
  [INFO FLW-0990] round 1 routed result: setup -6.25, hold 2.17, setup tns -11.40, 104 slew and 0 capacitance violations
  [WARNING FLW-0998] violations remain after round 1
  [INFO FLW-0997] ECO done at 46.4 min with round 1: setup -6.25, hold 2.17, was -86.08 and -10.07

The repair ran on the extracted wires of the routed database, with only the new nets on
estimates, and left 41 slew pins. Routing every signal net again from its guide then lost 17 ps
of setup against that figure and gave 104 slew pins, while the flow's own routing loses 73 ps
between global routes and extraction (runs/32). The top's final database is now that of its ECO
round, and the layout picture ``runs/top_route.png`` is drawn from it. The top's IR maps
``runs/ir_top_VDD.png`` and ``runs/ir_top_VSS.png`` are those that ``make ir-placements`` drew in
this run.

4 Sign-off
==========

Both sign-offs ran inside the release run::

  SIGNOFF PASS mctf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL mctf_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The engine gave rel6's figures: setup +9.5 ps, hold +3.9 ps at FF, 47.84 mW, IR VDD 0.317%. The
top's pending rows had been brought to this database's figures before the run (commit 09c1038),
with the hold rows gone, and every item that fails is one of them::

  fail setup/func/SS: -0.006254 ns (at least 0), u_dispatcher.noise_index[4]$_SDFFE_PN0P_/QN to u_dispatcher.cfg_word[0]$_DFFE_PP_/D; 2 of 15565 endpoints miss, by 0.01139 ns in all
  fail slew/func/SS: 104 pins over; worst crossing_repeater_403/A 0.5032 ns (at most 0.32), crossing_repeater_436/A 0.4894 ns (at most 0.32)
  fail slew/func/TT: 23 pins over; worst crossing_repeater_403/A 0.4924 ns (at most 0.32), crossing_repeater_436/A 0.4839 ns (at most 0.32)
  fail slew/func/TT: 83.925 ps (at most 60), u_noise_table.g_entry[48].value[0]$_DFF_P_/CLK; 21 of 6573 pins over
  fail setup_slack_ns: -0.006254, recorded as -0.086082 (within 0.0182)

The first two slew lines are the electrical check's, and the third is the clocks check's
clock-pin slew. The slew items fail alike in ``shift``, and at FF on 23 pins. Hold passes at every corner in both
modes, +2.2 ps at FF, +9.8 ps at TT and +6.7 ps at SS. Setup is +108.5 ps at TT and +164.2 ps at
FF. The record item failed because setup moved from rel6's recorded figure. A second sign-off of
the same database with ``--record`` and its own output folder ran from 23:57 to 00:42 beside
the project's checks and renewed ``runs/signoff.csv``::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN mctf_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other item passed. The top's IR drop is VDD 1.16% (8.15 mV) and VSS 0.81% (5.67 mV) at
393.96 mW, port skew 43.9 ps at SS against 45.5 ps (38.5 ps at TT, 34.6 ps at FF), DRC clean in
548 of 2,736 windows with 587,884 markers of the stock classes, LVS clean, and equivalence,
gate-level runs of every bench test (24 of 24), coverage (99.72% and 99.35%) and mutants (27 of
30, 19 of 20, the survivors of rel6) pass. The top has 44,759 placed cells (rel6 44,201) and
7,652 um2 of cell area (rel6 7,581).

5 Project's checks
==================

The project's checks ran after the sign-offs on the final netlists of both levels::

  SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles
  SCAN PASS: 18 chains, 57225 flops, 10342 shift cycles
  FOUR-STATE PASS: 11 control outputs known from reset release to 200 ns after it
  FLAT FAIL: func slow, summary in build/checks/flat-timing/func_slow.summary
  FLAT PASS: func fast, summary in build/checks/flat-timing/func_fast.summary
  FLAT PASS: shift slow, summary in build/checks/flat-timing/shift_slow.summary
  FLAT PASS: shift fast, summary in build/checks/flat-timing/shift_fast.summary
  WORST VDD: u_engine5 (upper row, beside the keep-out), 9.01 mV, 1.43% at 1.25 x peak
  WORST VSS: u_engine6 (upper row), 7.60 mV, 1.21% at 1.25 x peak
  IR-PLACEMENTS PASS
  BIST ENGINE PASS: 8 runs on build/flow/engine/results/asap7/mctf_engine/eco/6_final.v
  BIST TOP PASS: 2 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v
  TAP TOP PASS: 3 runs on build/flow/top/results/asap7/mctf_top/eco/6_final.v
  check-floorplan-top 3_place:
  19 passed, 0 failed
  check-floorplan-top 6_final:
  FAIL utilization: 65.7% (4861 of 7394 um2), target 58.0% within 3 points
  18 passed, 1 failed

Flat timing gave func SS setup -61.4 ps (183 endpoints, TNS -5.20 ns, worst
``u_dispatcher.cfg_address[3]`` to ``u_engine7/u_config.bonus[3]``) and hold +6.7 ps, func FF
hold +2.2 ps, shift SS setup +246.5 ps and hold +6.7 ps, and shift FF hold +2.2 ps, with
``test_mode`` free in ``shift``. Its hold figures equal the sign-off's at the top. Its setup is
55 ps worse than the sign-off's, on paths into the engines, which the sign-off times on the
engine's views (runs/26, section 3).

The floorplan check passed every item on the placed top, utilization 58.5% among them. On the
final database every item passed but utilization, 65.7% (rel6 65.2%), and the SLVT share was
6.2% of 44,759 cells. The check run by hand on the engine's final database, whose sign-off figures equal rel6's,
passed every item but utilization, 56.1% (6,528 of 11,642 um2) against 53% within 3 points, with
an SLVT share of 12.3% of 46,757 cells. ``make signoff`` runs the check on the engine only as
placed, and this item had not been checked on an engine's final database before.

Make stopped at 00:33 with the errors of the top's sign-off (its record item), ``flat-timing``
and ``check-floorplan-top``::

  make[1]: *** [Makefile:353: flat-timing] Error 1
  make[1]: *** [Makefile:190: check-floorplan-top] Error 1
  make: *** [Makefile:230: signoff] Error 1

6 Before and after
==================

The following table gives each item of the top's timing against rel5, the last run on the RTL
before the repairs of rel6, and against rel6.

.. list-table::
   :header-rows: 1

   * - Item
     - rel5
     - rel6
     - rel7
   * - Setup, func, SS
     - -60.5 ps, 23 endpoints, TNS -0.74 ns
     - -86.1 ps, 81 endpoints, TNS -2.11 ns
     - -6.3 ps, 2 endpoints, TNS -0.011 ns
   * - Hold, func, SS / TT / FF
     - met / -6.3 / -19.8 ps
     - -10.1 / -2.5 / -5.2 ps
     - +6.7 / +9.8 / +2.2 ps
   * - Hold, shift, SS / TT / FF
     - met
     - -10.1 / -2.5 / -5.2 ps
     - +6.7 / +9.8 / +2.2 ps
   * - Slew pins at SS, worst
     - 513
     - 395, 0.479 ns
     - 104, 0.503 ns
   * - Clock-pin slew at TT
     - 120.6 ps
     - 86.7 ps
     - 83.9 ps
   * - Port skew at SS (limit 45.5 ps)
     - 30.8 ps
     - 42.6 ps
     - 43.9 ps
   * - Flat, func SS setup
     - -67.6 ps
     - -86.1 ps
     - -61.4 ps, 183 endpoints
   * - Flat, func SS hold
     - +4.2 ps
     - -10.1 ps
     - +6.7 ps
   * - Flat, func FF hold
     - -19.8 ps
     - -5.2 ps
     - +2.2 ps
   * - Flat, shift SS hold (``test_mode`` held / free)
     - passes / not run
     - passes / -10.1 ps
     - not run / +6.7 ps
   * - Flat, shift FF hold (``test_mode`` held / free)
     - -1.8 ps / not run
     - -5.7 ps / -5.7 ps (31 endpoints)
     - not run / +2.2 ps
   * - Utilization of the top's regions, final
     - not checked
     - 65.2%
     - 65.7%

Every timing item of rel5 and rel6 is as good or better in rel7. The worst slew pin is worse than
in rel6, on a quarter of the pins, and the port skew and the final utilization are higher,
the skew within its limit and the utilization open in both runs.

7 What was not run
==================

A second ECO round was not run, so the two setup endpoints, the 104 slew pins and the 21 clock
pins over their slew limit were not repaired further. The clock-net split of trial t1
(``CLOCK_NET_SPAN``), which cut the clock-pin slew, was not tried with the new ECO stage. The
utilization of the top's regions on the final database was not reduced. The before-and-after
figures of rel5 and rel6 are those of their run records, and rel5's final database was not
timed again with the flat check as it stands now.
