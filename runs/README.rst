====
Runs
====

1 Table of runs
===============

The following table lists every flow run that decided something. Slack is at the slow corner
(SS 0.63 V 100 C, 5% derate, 30 ps setup uncertainty) unless the stage column says otherwise,
and area is standard-cell area without fill, taps or decap. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - engine/base
     - mctf_engine, LANES 32, 119.07 um wide
     - detailed placement
     - -176.1
     - -124.8
     - -9.1 (ideal clocks)
     - \-
     - \-
     - 57,928
     - 8,207
     - 01_trial_synthesis.rst
   * - engine16
     - mctf_engine, LANES 16, 108 um wide
     - detailed placement
     - -140.6
     - -69.4
     - 7 endpoints (ideal clocks)
     - \-
     - \-
     - 45,037
     - 6,226
     - 02_engine16_place.rst
   * - engine
     - mctf_engine, LANES 16, 108 um wide, commit 247fa7e
     - detailed placement
     - +23.6
     - 0
     - 42 endpoints (ideal clocks)
     - \-
     - \-
     - 44,094
     - 6,236
     - 03_engine_place.rst
   * - top trial16
     - mctf_top on trial engine views, 471.16 x 564.96 um
     - detailed placement
     - about -576
     - about -9.7
     - \-
     - \-
     - \-
     - \-
     - \-
     - 04_top_trial_place.rst
   * - engine-cts
     - mctf_engine, RTL of 0a8f036, SRAM clock pins on the register tree
     - global route
     - +5.3 over a 5 ps margin (estimate)
     - 0
     - 4,467 hold buffers, to a 15 ps margin
     - 0
     - \-
     - \-
     - \-
     - 06_engine_clock_tree.rst
   * - engine-route
     - mctf_engine, sign-off of commit 801f2a9
     - GDS, full sign-off (OPEN)
     - -6.7
     - -0.015
     - +5.9 (FF)
     - 0
     - 0
     - 51,714
     - 6,916
     - 07_engine_route_signoff.rst
   * - top-trial 1 to 5
     - mctf_top on early engine views
     - global route
     - -402
     - -8.8
     - -118 (FF)
     - 425,582 to 0
     - \-
     - 39,031
     - \-
     - 08_top_trial_route.rst
   * - top
     - mctf_top of commit 53acc62 on the routed engine's views
     - detailed route, iteration 14, not finished
     - -184.8 (after the tree, estimate)
     - -1.6
     - -51.1, TNS -18.7 ns (9,352 hold buffers)
     - 0
     - 152 (iteration 13)
     - 39,559
     - 6,291
     - 09_top_clock_tree_route.rst
   * - top-branch
     - mctf_top of commit 730c2d3, placement of run top
     - GDS
     - -193.5 (global route, estimate)
     - -5.9
     - +10.0 after repair (7,542 hold buffers)
     - 0
     - 0 (router, iteration 13)
     - 37,646
     - 6,131
     - 10_top_engine_branch.rst
   * - top-branch, timing checks
     - the routed top of run top-branch with the constraints and engine views of commit 34a7b09
     - sign-off timing checks
     - -227.8 (extracted)
     - -34.9
     - -74.5 at FF
     - \-
     - \-
     - 37,646
     - 6,131
     - 11_top_eco.rst
   * - top eco
     - ECO stage of commit 70ca72c on the routed top of run top-branch
     - repairs and legalization; global routing stopped
     - -90.0 (ECO session, old wires)
     - -0.6
     - +10.0 (ECO session)
     - not cleared after 26 of 30 extra iterations (routing afresh)
     - \-
     - 4,581 buffers added
     - \-
     - 11_top_eco.rst
   * - engine eco
     - ECO trial on the routed engine of runs/07
     - detailed routing stopped at 30% of iteration 0
     - -6.7 before, +9.1 (pre-route estimate)
     - \-
     - \-
     - \-
     - 704,058 at 30% of iteration 0
     - 19 cells changed
     - \-
     - 12_engine_eco_attempt.rst
   * - top IR trials
     - grid variants rebuilt on copies of the routed top of run top-branch
     - static IR drop
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13_top_ir_diagnosis.rst
   * - v3
     - mctf_top from synthesis with the grid of runs/13 and the ECO's edits in the tree hook
     - global route, stopped with overflow left
     - -417.6 (after the tree, estimate)
     - -14.2
     - +10.0 after repair (7,729 hold buffers)
     - not cleared after 20 extra iterations
     - \-
     - \-
     - \-
     - 14_top_tree_stage_trial.rst
   * - h5
     - mctf_top trial from the global placement of run top: strip wires cut at the spine edge, south strip clock branch, long clock nets split
     - global route
     - -416.4 (scan_out[15], estimate); strip wires -106.6
     - -9.3
     - -2.4 (5,657 hold buffers)
     - 0 after 10 extra iterations
     - \-
     - \-
     - \-
     - 17_top_south_strip_trial.rst
   * - engine s5, s6
     - mctf_engine flow trials on the placement of run engine-route: scan reorder, SRAM leaves, capped leaves, test_mode freed
     - global route (s5), clock tree (s6)
     - +0.2 after the tree (s6, estimate)
     - 0
     - +16.0 after repair, 2,181 hold buffers (s6)
     - 0 (s5)
     - \-
     - \-
     - \-
     - 18_engine_flow_trial.rst
   * - engine-s5
     - mctf_engine, RTL of e545f51, flow of 574b1b9
     - sign-off (full, recorded)
     - -62.1 (extracted)
     - -2.78
     - +9.9 at FF
     - 0
     - 0 (27,924 stock markers)
     - 47,066
     - 6,550
     - 19_engine_route_signoff.rst
   * - engine eco
     - ECO stage (flow/common/eco.tcl) on the routed engine of run engine-s5
     - detailed routing stopped at 30% of iteration 0
     - -62.1 before, +10.9 (ECO estimate)
     - \-
     - +16.0 (ECO estimate)
     - \-
     - 624,357 at 30% of iteration 0
     - 150 cells changed
     - \-
     - 20_engine_eco_reroute.rst
   * - t6
     - mctf_top from synthesis, RTL of d82dac0, flow of 87fdb3a, engine views of run engine-route
     - global route; detailed routing in progress
     - -275.4 after the tree (scan_out[15], estimate)
     - -0.77
     - +10.0 after repair (6,662 hold buffers)
     - 0 after 11 extra iterations
     - \-
     - \-
     - \-
     - 21_top_column_stage_run.rst
   * - t7
     - mctf_top of commit 869323a on the engine views of run engine-s5
     - global route
     - -230 (scan_out[15], placement parasitics)
     - -3.1
     - +10.0 after repair (6,594 hold buffers)
     - 0 after 7 extra iterations
     - \-
     - \-
     - \-
     - 22_top_runs_t7_t9.rst
   * - t8
     - t7 with the scan-output exception, full setup repair after the tree and a column clock hook
     - global route
     - -232.3 (placement parasitics)
     - -41.65
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22_top_runs_t7_t9.rst
   * - t9
     - t8 without the column clock hook (flow of commit 6f50d0e)
     - global route, not finished (machine replaced)
     - +0.3 after the tree (estimate)
     - 0
     - +10.0 after repair (4,824 hold buffers)
     - \-
     - \-
     - \-
     - \-
     - 22_top_runs_t7_t9.rst
   * - engine-r1
     - mctf_engine, RTL of e545f51, flow of 869323a, twelve threads
     - sign-off (full, recorded)
     - -35.6 (extracted)
     - -1.18
     - +3.3 at FF
     - 0
     - 0 (27,791 stock markers)
     - 46,742
     - 6,526
     - 23_engine_r1.rst
   * - engine-r1 eco
     - ECO stage on the routed engine of run engine-r1, changed nets routed, 47,494 nets held
     - detailed route of 41 nets, held-net check passed
     - -28.8 (ECO extraction)
     - -0.73
     - +1.8 (ECO extraction)
     - \-
     - 0 (router)
     - 10 cells changed
     - \-
     - 23_engine_r1.rst
   * - r1
     - mctf_top from synthesis on the views of run engine-r1, 20% slew margin in placement repair
     - global route, stopped with overflow
     - +0.6 after the tree (estimate)
     - \-
     - +10.0 after repair (5,898 hold buffers)
     - 715 after 30 extra iterations
     - \-
     - \-
     - \-
     - 24_top_r1_r2.rst
   * - r2
     - mctf_top from synthesis on the views of run engine-r1, flow of commit b6a6f49, twelve threads
     - sign-off (full, recorded)
     - -172.0 (extracted)
     - -10.72
     - -53.0 at FF (4,831 hold buffers)
     - 0 after 7 extra iterations
     - 0 (586,012 stock markers)
     - 24,199 after synthesis
     - 7,435
     - 24_top_r1_r2.rst
   * - r2 eco
     - ECO stage on the routed top of run r2, 6,331 nets routed among 40,177 held ones
     - detailed route of round 1, not finished
     - -19.2 (round 1 repair, estimate)
     - -0.07
     - -2.3 (estimate)
     - \-
     - 5,926 (router, iteration 8)
     - 1,877 cells changed
     - \-
     - 24_top_r1_r2.rst
   * - rel1 engine
     - mctf_engine from an empty build, commit 201eadb, twelve threads, ECO round 1 (81 nets rerouted, 47,463 held)
     - sign-off (full, recorded), SIGNOFF PASS
     - +9.5 (extracted)
     - 0
     - +3.9 at FF (2,321 hold buffers)
     - 0 after 3 extra iterations
     - 0 (27,818 stock markers)
     - 44,384 after synthesis
     - 6,528
     - 25_release_run.rst
   * - rel1 top
     - mctf_top on the views of rel1 engine, ECO round dropped at its 50-minute budget, finished at commit 9d5f3a3
     - sign-off (full; slack recorded), SIGNOFF FAIL on the record item, slack, clocks and slew open
     - -109.7 (extracted)
     - -5.07
     - -56.3 at FF (4,934 hold buffers)
     - 0 after 7 extra iterations
     - 0 (584,758 stock markers)
     - 24,199 after synthesis
     - 7,437
     - 25_release_run.rst
   * - rel1 top eco
     - ECO stage on the routed top of rel1, 5,140 and then 6,104 nets routed among the held ones
     - detailed route of round 1, stopped at the stage's budget, round dropped
     - -25.4 (round 1 repair, estimate)
     - -0.05
     - -3.3 (estimate)
     - \-
     - 4,434 (router, attempt 1), 15,380 (attempt 2)
     - 1,488 cells changed
     - \-
     - 25_release_run.rst
   * - rel2 engine
     - mctf_engine, release run of commit 0c461b9 from an empty build, twelve threads; databases identical to rel1's
     - sign-off (full), SIGNOFF PASS
     - +9.5 (extracted)
     - 0
     - +3.9 at FF (2,321 hold buffers)
     - 0 after 3 extra iterations
     - 0 (27,818 stock markers)
     - 44,384 after synthesis
     - 6,528
     - 26_release_run_rel2.rst
   * - rel2 top
     - mctf_top, release run of commit 0c461b9 on the views of rel2 engine; databases identical to rel1's, ECO round dropped at its budget
     - sign-off (full), SIGNOFF OPEN, slack, clocks and slew listed
     - -109.7 (extracted)
     - -5.07
     - -56.3 at FF (4,934 hold buffers)
     - 0 after 7 extra iterations
     - 0 (584,758 stock markers)
     - 24,199 after synthesis
     - 7,437
     - 26_release_run_rel2.rst
   * - rel1 top eco, kept routes
     - trial: ECO routing on rel1's routed top, second attempt keeping the first attempt's clean routes (4,466 nets) and routing 1,638
     - detailed route of round 1, attempt 2, stopped after iteration 2
     - -25.4 (round 1 repair, estimate)
     - -0.05
     - -3.3 (estimate)
     - \-
     - 4,434 (router, attempt 1), 15,774 (attempt 2)
     - 1,488 cells changed
     - \-
     - 26_release_run_rel2.rst
   * - r4
     - mctf_top, flow of commit 9cc4d18 from rel2's tree stage, twelve threads: clock branches trimmed and repair on the global routes
     - ECO stage (round dropped at its budget); finishing and sign-off not run; rel3 repeated its global routes from an empty build
     - -60.5 (extracted, ECO stage's first line)
     - -0.74
     - -19.8 (extracted, ECO stage's first line)
     - 0
     - 0 (router)
     - 24,199 after synthesis
     - \-
     - 27_top_r4_route_trim.rst
   * - rel4 engine
     - mctf_engine, release run of commit c988454 from an empty build, twelve threads; the same sign-off figures as rel2
     - sign-off (full), SIGNOFF PASS
     - +9.5 (extracted)
     - 0
     - +3.9 at FF (2,321 hold buffers)
     - 0 after 3 extra iterations
     - 0 (27,818 stock markers)
     - 44,384 after synthesis
     - 6,528
     - 28_release_run_rel4.rst
   * - rel4 top
     - mctf_top, release run of commit c988454 on the views of rel4 engine: clock branches trimmed and repair on global routes, ECO round dropped at its budget
     - sign-off of the release run stopped (out of memory); full sign-off of its databases, SIGNOFF OPEN, slack, clocks and electrical listed
     - -60.5 (extracted)
     - -0.74
     - -19.8 at FF (4,934 hold buffers at the tree, 18 on global routes)
     - 0 after 7 extra iterations
     - 0 (586,101 stock markers)
     - 24,199 after synthesis
     - 7,588
     - 28_release_run_rel4.rst
   * - rel5 engine
     - mctf_engine, release run of commit a8f449f from an empty build, twelve threads; the same sign-off figures as rel4
     - sign-off (full), SIGNOFF PASS
     - +9.5 (extracted)
     - 0
     - +3.9 at FF (2,321 hold buffers)
     - 0 after 3 extra iterations
     - 0 (27,818 stock markers)
     - 44,384 after synthesis
     - 6,528
     - 29_release_run_rel5.rst
   * - rel5 top
     - mctf_top, release run of commit a8f449f on the views of rel5 engine, the flow of rel4; every sign-off inside the one ``make signoff``
     - sign-off (full) inside the release run, SIGNOFF OPEN, slack, clocks and electrical listed
     - -60.5 (extracted)
     - -0.74
     - -19.8 at FF (4,934 hold buffers at the tree, 18 on global routes)
     - 0 after 7 extra iterations
     - 0 (586,101 stock markers)
     - 24,199 after synthesis
     - 7,588
     - 29_release_run_rel5.rst
   * - t1
     - mctf_top, trial from rel4's placement with CLOCK_NET_SPAN 40 (register clock nets split into groups of at most 40 um), four threads
     - detailed routing, measured by extraction outside the sign-off; ECO, finishing and sign-off not run
     - -108.1 routed (+0.5 on global routes after repair)
     - -2.76 routed (0 on global routes)
     - -16.0 routed, -1.8 on global routes (4,824 hold buffers at the tree, 786 on global routes)
     - 0
     - 0 (router)
     - \-
     - \-
     - 30_top_t1_clock_groups.rst
   * - t2
     - mctf_top, trial from t1's tree database with an M7 spacing rule on the 491 wires across the lower engine row, six threads
     - global routing, stopped after 84 minutes (GRT-0273 rule demotions, 75 of 491), and once more after 20 extra iterations with the row's M7 adjustment released
     - \-
     - \-
     - \-
     - not converged (a rule net counted 200 tracks)
     - \-
     - \-
     - \-
     - 31_top_grt_against_routed.rst
   * - t2b
     - mctf_top, trial from t1's tree database with repair margins on global routes (slew 25%, setup 20 ps, hold 15 ps), seven threads for detailed routing
     - detailed routing, measured by extraction outside the sign-off; ECO, finishing and sign-off not run
     - -115.6 routed (-53.4 on global routes after repair)
     - -1.92 routed
     - -8.2 routed, +1.4 on global routes (4,824 hold buffers at the tree, 2,050 on global routes)
     - 0
     - 0 (router)
     - \-
     - \-
     - 31_top_grt_against_routed.rst
   * - t2c
     - mctf_top, t2b's global routes with the M7 spacing rule on the wires across the lower row for detailed routing only, seven threads
     - detailed routing, stopped after 36 minutes in its second pass (22,501 to 27,798 violations against t2b's 7,135)
     - \-
     - \-
     - \-
     - 0
     - not converged
     - \-
     - \-
     - 31_top_grt_against_routed.rst
   * - t3
     - mctf_top, trial from rel5's synthesis with the core reset's gates in front of the south strip kept in the spine (12 cells) and CLOCK_NET_SPAN 40, twelve threads
     - global routing, stopped after the hook's first report (setup -331.4 ps before repair)
     - -331.4 on global routes before repair
     - -10.93 on global routes before repair
     - -79.7 on global routes before repair (7,414 hold buffers at the tree)
     - 0 after 30 extra iterations
     - \-
     - \-
     - \-
     - 31_top_grt_against_routed.rst
   * - rel6 engine
     - mctf_engine, release run of commit da8b5b7, its stages built ahead in the same build folder by make engine-views, twelve threads; the same figures as rel5
     - sign-off (full), SIGNOFF PASS
     - +9.5 (extracted)
     - 0
     - +3.9 at FF (2,321 hold buffers)
     - 0
     - 0 (27,818 stock markers)
     - 44,384 after synthesis
     - 6,528
     - 32_release_run_rel6.rst
   * - rel6 top
     - mctf_top, release run of commit da8b5b7 with the RTL repairs at the crossings and the TAP, on the views of rel6 engine, twelve threads
     - sign-off (full) inside the release run, SIGNOFF FAIL on slack items not yet listed and on the record; the same database signed off again with them listed and --record
     - -86.1 (extracted), -13.0 on global routes after repair
     - -2.11
     - -10.1 at SS, -5.2 at FF (5,798 hold buffers at the tree)
     - 0
     - 0 (587,376 stock markers)
     - 24,028 after synthesis
     - 7,581
     - 32_release_run_rel6.rst
   * - e1
     - mctf_top, trial ECO round on rel6's routed top with detailed routing of the loaded database, every untouched wire kept, twelve threads
     - ECO routing, stopped after its first iteration with DRT-1231 (a pin without access point beside a new cell); round dropped at 19.2 minutes
     - \-
     - \-
     - \-
     - \-
     - 9,304 (router, iteration 0)
     - \-
     - \-
     - 33_release_run_rel7.rst
   * - e2
     - mctf_top, trial ECO round on rel6's routed top, changed nets globally routed among the kept wires, then every signal net routed again from its guide, hold margin 6 ps, eight threads
     - ECO round routed (485 cells changed), measured on the stage's extraction; sign-off not run
     - -16.6 (extracted)
     - -0.094
     - +0.4 at FF, +4.7 at SS
     - \-
     - 0 (router)
     - \-
     - \-
     - 33_release_run_rel7.rst
   * - rel7 engine
     - mctf_engine, release run of commit 09c1038, twelve threads; the same figures as rel6
     - sign-off (full), SIGNOFF PASS
     - +9.5 (extracted)
     - 0
     - +3.9 at FF (2,321 hold buffers)
     - 0
     - 0 (27,818 stock markers)
     - 44,384 after synthesis
     - 6,528
     - 33_release_run_rel7.rst
   * - rel7 top
     - mctf_top, release run of commit 09c1038, rel6's RTL with the ECO round that routes every signal net again, on the views of rel7 engine, twelve threads
     - sign-off (full) inside the release run, SIGNOFF FAIL on the record alone; the same database signed off again with --record, SIGNOFF OPEN
     - -6.3 (extracted), -13.0 on global routes after repair
     - -0.011
     - +2.2 at FF, +6.7 at SS (5,798 hold buffers at the tree, 202 in the ECO round)
     - 0
     - 0 (587,884 stock markers)
     - 24,028 after synthesis
     - 7,652
     - 33_release_run_rel7.rst
