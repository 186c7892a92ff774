=====================================
32 Release run rel6 of commit da8b5b7
=====================================

Run rel6 builds and signs off the top with three repairs of its RTL at the crossings and the
TAP, and with the sign-off scope narrowed and widened as section 3 gives. It is
``make signoff THREADS=12`` in one checkout at commit da8b5b7 with a new, empty ``build/``
folder. The engine's stages up to its views were built first in the same folder by
``make engine-views THREADS=12``, started at 04:14 at commit ac9d471, whose engine inputs are
those of da8b5b7 (the stage digests matched, and ``make signoff`` kept every engine stage).
``make signoff`` started at 05:12. The following table gives the time of each part.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - Engine: synthesis to routing
     - 45
   * - Engine: ECO stage, finishing, views
     - 13
   * - Top: synthesis and floorplan to routing, on the engine's views
     - 87, beside a CI trial
   * - Top: ECO stage
     - 50 (its budget)
   * - Top: finishing stage and hand-off views of both levels
     - 17
   * - Top: sign-off
     - 42
   * - Project's checks
     - 33, ended at 09:01

1 RTL repairs
=============

Three defects of the top's RTL were seen at the ports of ``mctf_top`` with legal input. None
corrupts frame data.

A ``rst_n`` just after the snapshot's acknowledge could record FRAME_ABORT and still leave START
pending, so that the same START then ran the frame to FRAME_DONE. ``mctf_clk_crossing`` changes
the acknowledge toggle and the frame-busy level at the same ``clk`` edge. On the ``pclk`` side the
level passes two synchronizer flops and the toggle five, and the toggle is absorbed while the
synchronized ``clk`` reset level is high. ``mctf_apb_regs`` set BUSY from the level but cleared
START only on the acknowledge event, so a reset level that arrived between the two recorded the
abort and absorbed the acknowledge. The APB side now takes a frame as taken from the acknowledge,
which also clears START, or from the level only while START is not pending (commit b4f003e), and
FRAME_ABORT uses the same view as STATUS.BUSY (commit e3960b2). The frame-done toggle crosses
the same way. There the level falls at least one ``pclk`` cycle before the toggle's event, BUSY
is held by its register until the event, and a ``rst_n`` in between absorbs the event and records
FRAME_ABORT alone, so exactly one of the two is set. The error toggles have no level beside them.

One BIST request gave a further run after every ``rst_n`` while ``jtag_tck`` was stopped in
Run-Test/Idle. The TAP lowers its request level only when it sees the echo, so with TCK stopped
the level stays high after the run, and the edge register ``bist_request_seen`` was reset to 0.
It now resets to 1. A request level that is high when the ``clk`` domain leaves reset is echoed
and starts no run (specification, section 5.3). The dispatcher's frame-request edge register
already reset to 1, and no other edge register in the crossings is reset.

MBIST_START took effect at the rising edge of ``jtag_tck`` that leaves Update-DR, half a cycle
after IEEE 1149.1 updates a data register. ``bist_request`` and ``bist_pending`` in ``mctf_tap``
are now set on the falling edge in Update-DR.

The top bench has a test for each, written from the interface specification (sections 5 and 7.2).
Each failed on the RTL of commit ac9d471 and passes on the repaired RTL::

  ack_reset, on ac9d471:
  BENCH ERROR cycle 61643 time 56033.281 ns: FRAME_ABORT: ack_reset case 0 (rst_n 75.00 ns after SNAPSHOT, 1 cycles): IRQ_STATUS 00000002 with START still 1, so a frame not yet taken was aborted
  bist_reset, on ac9d471:
  BENCH ERROR cycle 47385 time 43073.281 ns: BIST after rst_n: rst_n pulse 1 with TCK stopped started 1 BIST runs
  update_dr, on ac9d471:
  BENCH ERROR cycle 20014 time 18193.170 ns: BIST request: TRST 16 ns after the edge into Update-DR gave 0 runs and MBIST_STATUS {fail, done} 00

On ac9d471, 7 of the 8 ``ack_reset`` cases aborted a frame that then ran again. On the repaired
RTL 7 cases leave START pending and the frame runs once, and one case is taken and aborted and
never runs again. The test does not force both outcomes, so a timing change of the RTL could move
every case to one side without a failure. The sign-off allows twelve bench runs, so the three
tests join the ``dr8``, ``bist`` and ``rst_jtag`` runs (``+test=dr8,ack_reset`` and so on). The
top bench passed (17 of 17) on the repaired RTL with the new tests. The CI trial of commit da8b5b7
passed in 14.9 minutes beside this run, with the top's mutant check at 27 of 30 and 19 of 20, the
same survivors as before.

2 Flow
======

The engine repeated rel5 line for line, and its ECO stage gave the same round::

  [INFO FLW-0997] ECO done at 8.9 min with round 1: setup 9.45, hold 2.35, was -35.56 and 1.53

The top's new RTL gave a new synthesis (24,028 cells against rel5's 24,199) and so a new
placement and tree. The tree stage inserted 5,798 hold buffers (rel5 4,934), and the hook after
global routing 280 more. The hook and the ECO stage gave::

  [INFO FLW-0903] global routes before repair: setup -142.89, hold -17.96, setup tns -3012.70, 534 slew and 0 capacitance violations
  [INFO FLW-0903] global routes after repair: setup -13.03, hold -8.16, setup tns -13.03, 6 slew and 0 capacitance violations
  [INFO FLW-0990] routed database: setup -86.08, hold -10.07, setup tns -2109.09, 395 slew and 0 capacitance violations
  [INFO FLW-0990] round 1 after repair, new nets on estimates: setup 11.12, hold 2.77, setup tns 0.00, 41 slew and 0 capacitance violations
  [ERROR FLW-0957] detailed routing left 2673 violations, 743 of them on held nets, ...
  [ERROR FLW-0977] round 1, attempt 2: routing session stopped at the end of the stage's budget of 50 minutes
  [INFO FLW-0997] ECO done at 50.0 min with round 0: setup -86.08, hold -10.07, was -86.08 and -10.07

The following table compares the top with rel5.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel5
     - rel6
   * - Setup on global routes after repair
     - -3.5 ps
     - -13.0 ps
   * - Setup, routed database (flow)
     - -60.5 ps, TNS -0.74 ns
     - -86.1 ps, TNS -2.11 ns
   * - Hold, routed database (flow)
     - -19.8 ps
     - -10.1 ps
   * - Slew pins, routed database (flow)
     - 513
     - 395

Routing lost 73 ps of setup between the global routes and extraction, against 57 ps in rel5. The
worst paths are those of runs/31: the synchronous core reset into the reader and the read
columns, which crosses the lower engine row twice, and the dispatcher's noise_index registers.
No new cause was traced in this run.

3 Sign-off scope
================

The pending row that covered every item of the top's slack check is now three rows, one for each
item that its reason describes (``setup/func/SS``, ``hold/func/FF`` and ``hold/func/TT``), so a
new miss in ``shift`` or on a recovery, removal, gating or pulse-width check ends in SIGNOFF FAIL.
The static crossing entry from the engines' ``wr_column`` names bit 10 alone.

``make signoff`` now runs the floorplan check on the top twice, on the placed database for its
regions' utilization and on the final database for the keep-out, layers, pins and chains
(``check-floorplan-top``). The keep-out item also decodes every routed signal wire. Run as the
top on the routed engine, whose centre then lies under the check's keep-out box, the check failed
as it must::

  FAIL keep-out contents: 19982 cells or supply nets and 10407 of 47526 routed signal nets below M8 inside _41692_ hold5015 hold5014 _41697_ _41702_

4 Sign-off
==========

Both sign-offs ran inside the release run::

  SIGNOFF PASS mctf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL mctf_top (not signed off): 26 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The engine gave rel5's figures: setup +9.5 ps, hold +3.9 ps at FF, 47.84 mW, IR VDD 0.317%.
The top's slack check failed on items that the narrowed rows did not list, and its record item
on the moved setup figure::

  fail setup/func/SS: -0.086082 ns (at least 0), core_reset_n$_DFF_P_/QN to u_read_column2.rd_valid[1]$_SDFF_PN0_/D; 81 of 15565 endpoints miss, by 2.109 ns in all
  fail hold/func/SS: -0.010068 ns (at least 0), u_apb_regs.lambda[3]$_DFF_P_/QN to u_apb_regs.irq_q$_SDFF_PN0_/SI; 14 of 15567 endpoints miss, by 0.04746 ns in all
  fail hold/func/TT: -0.002519 ns (at least 0), u_apb_regs.lambda[3]$_DFF_P_/QN to u_apb_regs.irq_q$_SDFF_PN0_/SI; 1 of 15567 endpoints miss, by 0.002519 ns in all
  fail hold/func/FF: -0.005212 ns (at least 0), u_reader.g_generator[4].u_generator.triple[4]$_DFFE_PP_/QN to u_reader.g_generator[7].u_generator.compute_valid$_SDFFE_PN0P_/SI; 30 of 15567 endpoints miss, by 0.0652 ns in all
  fail hold/shift/SS, hold/shift/TT, hold/shift/FF: the same three figures and paths
  fail slew/func/SS: 395 pins over; worst crossing_repeater_243/A 0.4787 ns (at most 0.32), _29381_/B1 0.4781 ns (at most 0.32)
  fail slew/func/TT: 86.659 ps (at most 60), u_noise_table.g_entry[48].value[0]$_DFF_P_/CLK; 23 of 6573 pins over
  fail setup_slack_ns: -0.086082, recorded as -0.060509 (within 0.0182)

The hold misses at SS are scan hops inside the ``pclk`` domain. The launch register sits behind
a clock gate (``u_apb_regs.u_params_gate`` for ``lambda``), and the capture register on the
``pclk`` register branch, which the tree padded with nine delay buffers. At SS the capture clock
arrives at 349.7 ps and the launch clock at 274.2 ps, and the hop has no cell on it::

  0.2742 ^ u_apb_regs.lambda[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.3549 v u_apb_regs.irq_q$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
  0.3497 ^ u_apb_regs.irq_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0101   slack (VIOLATED)

Rel5's one row ``mctf_top:slack:*`` would have covered these. The pending list now names every
failing item with its figure and cause. A second sign-off of the same database, with those rows
and ``--record``, in a second checkout of the same commit with its own output folder, ran from
08:21 to 09:00 beside the project's checks and renewed ``runs/signoff.csv``::

  N/A   record       ...
  SIGNOFF OPEN mctf_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

A first attempt at that second sign-off, started beside the release run's own, was ended by the
kernel's out-of-memory killer at 07:54 (it had been marked first for it), and the release run
went on untouched.

Every other item passed. The top's IR drop is VDD 1.16% (8.14 mV) and VSS 0.81% at 393.9 mW,
port skew 42.6 ps at SS against 45.5 ps, DRC clean in 548 of 2,736 windows with 587,376 markers
of the stock classes, LVS clean, and equivalence, gate-level runs of every bench test (the three
new ones among them), coverage (99.72% and 99.35%) and mutants (27 of 30, 19 of 20) pass. The
final netlist holds the TAP's request flops on the falling edge (``u_tap.bist_request$_DFFE_NN0P_``
in the timing reports), and equivalence proves the netlist equal to the repaired RTL.

5 Project's checks
==================

The project's checks ran after the sign-offs on the final netlists of both levels::

  SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles
  SCAN PASS: 18 chains, 57225 flops, 10342 shift cycles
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
  check-floorplan-top 3_place:
  19 passed, 0 failed
  check-floorplan-top 6_final:
  FAIL utilization: 65.2% (4822 of 7394 um2), target 58.0% within 3 points
  18 passed, 1 failed

Flat timing gave func SS setup -86.1 ps (229 endpoints, TNS -6.40 ns) and hold -10.1 ps (14),
func FF hold -5.2 ps (30), shift SS setup +399.1 ps and hold +10.9 ps, and shift FF hold -5.7 ps
(1, ``u_reader.g_generator[1].u_generator.outstanding[3]`` to ``u_clk_crossing.ack_toggle``).
Flat ``shift`` at SS passes hold where the sign-off fails ``hold/shift/SS`` on hops from
registers behind clock gates. OpenSTA passes no edge through a clock gate whose test enable is
held at 1, which likely leaves those registers untimed in the flat run. This was not checked.

The floorplan check passed every item on the placed top, among them utilization 58.5% (4,329 of
7,394 um2), no cell, supply shape or signal wire below M8 over the keep-out, pins on the west and
south edges with ``clk`` and ``rst_n`` at the centre, 18 chains of one clock each, and an SLVT
share of 7.0%. On the final database every item passed but utilization, 65.2%, and the SLVT share
was 6.3% of 44,201 cells. The engine's final database, checked by hand with the same script, has
an SLVT share of 12.3% of 46,757 cells.

Make stopped at 09:01 with the errors of ``flat-timing`` and ``check-floorplan-top``::

  make: *** [Makefile:230: signoff] Error 1

The layout picture ``runs/top_route.png`` is drawn from rel6's final top database.

6 What was not run
==================

No fix of the top's misses was tried in this run. The ECO stage's routing at the top was not
changed, and the hold misses at SS, which the scan hops between the ``pclk`` branches cause, were
not repaired. The ``ack_reset`` test does not require both of its outcomes, and the three new
tests were not run under the sign-off's mutants beyond its drawn set.
