==================================
24 Top runs r1 and r2 on engine-r1
==================================

Runs r1 and r2 built ``mctf_top`` from synthesis on the views of run engine-r1 (runs/23), on
twelve threads, from a clean ``build/``. Run r1 had the flow of commit f09ce15, which added a
20% slew margin to placement repair and four-way nodes to the south strip's clock tree. Run r2
took the margin out again (commit b6a6f49).

1 Run r1, slew margin in placement repair
=========================================

With the margin, placement repair found 3,888 slew violations and inserted 11,925 buffers in
3,852 nets (9,505 in r2). Global routing then stopped after its 30 extra iterations::

  M4   ...   1 /  0 /  18
  M5   ...   0 /  8 / 485
  M6   ...   2 /  1 / 148
  M7   ...   0 /  3 /  64
  Total      3 / 12 / 715
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the channels of the lower engine row (x = 108 to 125 um and 227 to 243 um,
y = 0 to 150 um). Repair had put long-wire buffers (``BUFx16f``) into those channels on the
wires between the south strip and the spine, for example ``wire1451`` at (233, 148) um driving
a NAND at (233, 4) um. The channels keep a tenth of their M3 and M5 tracks so that these wires
cross on M7 over the engines, and the wires from a buffer in the channel ran down the channel on
M5 instead. The margin was taken out of the top's flow (commit b6a6f49). The slew that it was to
prevent is left to the ECO stage.

2 Run r2
========

The tree stage gave::

  [INFO FLW-0957] u_engine0 clock pin at 481.7 ps after 1 delay buffers, target 482.4 ps
  [INFO FLW-0958] 24 of 144 clock gates moved up the tree, register mean 922.7 ps
  [INFO FLW-0991] south strip group u_writer.u_w_port.u_out_gate.u_icg: 145 registers at 276.2 ps, 0 delay buffers
  [INFO FLW-0992] south strip at the slow corner: mean 874.0 ps against 873.8 ps for the other registers, registers from -4.2 to +18.4 ps of it
  [INFO FLW-0992] south strip at the fast corner: mean 547.5 ps against 547.7 ps for the other registers, registers from -8.0 to +16.6 ps of it
  [INFO RSZ-0032] Inserted 4831 hold buffers.

Setup repair after the tree ended at +2.9 ps on placement parasitics. Global routing ended with
overflow 0 after 7 extra iterations in 7.5 minutes (1,592,349 um of wire). A timing session on
the global-routed database, with the clock wires at their M5 resistance, gave a worst setup
slack of -122.7 ps, TNS -5.55 ns, and 194 failing endpoints. The following table groups them.

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_read_column0`` to ``u_engine0`` and ``u_engine4``
     - 128
     - -85.2
     - the column 0 stage is clocked 170 ps after the mean through a long leaf and its gate's subtree, and its legs pass the keep-out
   * - ``u_dispatcher`` to itself and the engines
     - 31
     - -94.6
     - ``last_row`` to ``row_index`` and the ``cfg_address`` wires to the lower engines
   * - engine ``row_ready`` to ``u_dispatcher``
     - 9
     - -122.7
     - a long-wire buffer drives 464 ps of slew into the dispatcher
   * - ``axi_wready``, ``axi_arready``, ``axi_awready`` to the port clock gates
     - 6
     - -76.3
     - the gate's enable is checked at its clock, which is early against its registers (-94 ps in run t7)
   * - others
     - 20
     - -32.9
     - ``u_reader`` generators, reset fan-out, write-ready returns

The same session found about 470 pins over the slew limit, most on the crossing wires and the
dispatcher's base registers. The column 0 stage's registers are clocked from 908 to 1,047 ps
(the mean is 870 ps), and the other three columns show the same spread, but only column 0's legs
are long enough to fail.

Detailed routing was started with these misses, because the ECO stage is the step that repairs
on routed wires, and its development needs a routed top.

3 Routing and sign-off of run r2
================================

Detailed routing ended clean in 33.5 minutes on twelve threads::

  [INFO DRT-0199]   Number of violations = 23999.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.         (iteration 7)

The full sign-off (``signoff run signoff/mctf_top.toml --record``) gave SIGNOFF FAIL. The following
table compares it with the last full sign-off of the top (run top-branch, runs/10 and runs/11).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-branch
     - r2
   * - Setup at SS / TT / FF
     - -227.8 ps, 594 endpoints, TNS -34.9 ns / -3.1 ps / met
     - -172.0 ps, 276 endpoints, TNS -10.72 ns / +0.6 ps / +90.4 ps
   * - Hold at FF / SS
     - -74.5 / -54.5 ps, 704 endpoints at FF
     - -53.0 / -37.6 ps, 382 endpoints at FF
   * - Output hold at FF
     - not recorded
     - -3.4 ps, 14 ``axi_wdata`` bits
   * - Slew at SS
     - 1,260 pins, worst 1.65 ns
     - 966 pins, worst 0.676 ns
   * - Clock-pin slew at TT
     - 264 ps on 18 pins
     - 112.1 ps on 32 pins
   * - Port skew of the south strip at SS
     - 135 ps, 154 of 501 over
     - 53.7 ps, 110 of 501 over
   * - Port buffers
     - ``scan_out[16]`` and ``scan_out[17]`` without
     - all ports buffered
   * - Cells after synthesis, logic cells
     - 21,837
     - 24,199, 22,699
   * - Workload power at TT
     - 399 mW
     - 393.9 mW
   * - DRC, LVS, router violations
     - clean
     - clean (586,012 markers of the stock classes in 548 of 2,736 windows)

Two failures were in the configuration, not in the design. The ``crossings`` check found the top
``scan_in`` ports reaching the engines' chain heads unlisted and the static entry for the
engines' ``scan_out`` matching nothing, because the views of run engine-r1 time the scan inputs
and give the scan outputs no arc in func. The entry now names ``scan_in`` to ``u_engine*.scan_in``
as static, and a rerun of that check alone passed (commit 3862358). The drop analysis of VSS
stopped on a feed point::

  error drop/VSS: power.sources: ['M9', 2.103, 76.48] lies on no wire of VSS

The grid script computed its 15 feed points at x = 2.1 um for a strap that pdngen never builds,
since the pattern starts with VDD. The feed points are now read from the built straps after the
grid (``flow/top/power_sources.tcl``), which gives the same 468 VDD points and 480 of the 495 VSS
points (commit 4196e04). With the corrected points the IR check, rerun alone on the same
database, passed both rails::

  pass drop/VDD: 0.98986 % (at most 1.8), 6.93 mV at wire1301 (160.056, 307.53)
  pass drop/VSS: 0.754 % (at most 1.8), 5.28 mV at hold14284 (210.789, 6.48)

The grid of runs/13, built here for the first time in a full run, so closes the top's share of
the IR limit (2.31% and 9.06% in run top-branch).

4 Own checks on the final netlist
=================================

The project's checks ran on the final netlist of run r2 with the engine netlist of run engine-r1::

  SCAN PASS: 18 chains, 57224 flops, 10340 shift cycles
  FOUR-STATE PASS: 11 control outputs known from reset release to 200 ns after it
  BIST TOP PASS: 2 runs on build/flow/top/results/asap7/mctf_top/base/6_final.v
  TAP TOP PASS: 3 runs on build/flow/top/results/asap7/mctf_top/base/6_final.v
  FLAT FAIL: func slow (setup -171.8 ps, 1,025 endpoints; hold -56.1 ps)
  FLAT FAIL: func fast (hold -72.5 ps, 729 endpoints)
  FLAT FAIL: shift slow (hold -2.2 ps, 1 endpoint; setup met)
  FLAT FAIL: shift fast (hold -44.8 ps, 24 endpoints)

The flat setup count holds the engines' own 66 failing endpoints eight times over.

The check of the engine grid in all eight placements (``scripts/ir_placements.py``) ran on the
routed databases of runs r2 and engine-r1 with a power and IR run of the top alone::

  GRID V5  VSS: 1867 shapes, identical
  WORST VDD: u_engine5 (upper row, beside the keep-out), 9.01 mV, 1.29% at 1.25 x peak
  WORST VSS: u_engine6 (upper row), 7.60 mV, 1.09% at 1.25 x peak
  IR-PLACEMENTS PASS

The worst placements were 18.52 and 17.62 mV in runs/16, on the sparser top grid. The IR maps in
``runs/`` are now those of this check.

5 ECO stage on the routed top
=============================

The ECO stage ran on the routed database of run r2 on six threads, as a trial outside the build
chain. The first round repaired on the stage's own extraction::

  [INFO FLW-0990] routed database: setup -172.02, hold -53.01, setup tns -10724.44, 984 slew and 0 capacitance violations
  [INFO RSZ-0032] Inserted 1117 hold buffers.
  [INFO FLW-0990] round 1 after repair, new nets on estimates: setup -19.20, hold -2.34, setup tns -74.50, 121 slew and 0 capacitance violations
  [INFO FLW-0994] round 1: 1877 cells new, resized or moved, 94 of them swapped in place with the same layout, 3362 nets to route again
  [INFO FLW-0952] 40177 nets held with 935523 boxes, 6331 nets routed (2969 over cleared cells), in 0.7 min

The scratch session's detailed routing of the 6,331 nets among the held wires went from 38,418
violations after iteration 0 to 5,926 after iteration 8, about ten minutes an iteration, so the
round had not ended when this record was written. On the engine the same stage rerouted 81 nets,
so the top's repair changes about forty times as many cells, most of them hold buffers.

Not checked
===========

The ECO stage's result on the top was not reached, so neither level's ECO result has been signed
off. The top's DRC ran on 548 of 2,736 windows. The SRAMs are black boxes with a typical view, so
their timing, power and IR figures are estimates. The specification's floorplan and power-grid
sections have not been brought to these runs.
