====================================
10 Top clock tree with engine branch
====================================

Run top-branch took ``mctf_top`` from the placed database of run top (runs/09) through a new
clock tree, repair and routing to GDS on 14 threads, on the views of the routed engine
(runs/07). Placement was not run again.

Cause
=====

Trees built in scratch sessions from the placed database gave the following figures at SS with
placement parasitics. The stock builder puts the engines on a macro tree and delays the register
tree to match their insertion delay. With the engines taken off the net, the register tree alone
has a mean arrival of 534 ps, but no engine pin can be reached that early: a trunk and branch of
``BUFx12`` every 80 um brings the farthest engine pin to about 470 ps, because an engine lies up
to 570 um of wire from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers, mean (min to max)
     - Engine pins
     - Hold WNS, TNS before repair
   * - Stock, engines on the tree
     - 961 (917 to 1,060) ps
     - 402 to 459 ps
     - -173.5 ps, -134.7 ns (runs/09)
   * - Stock, engines taken off
     - 534 (485 to 629) ps
     - not connected
     - not timed
   * - Engine branch from the trunk, register tree hung from the trunk's end
     - 932 (883 to 1,026) ps
     - 473 to 489 ps
     - -185.5 ps, -64.7 ns
   * - The same, late branches moved up the tree
     - 930 (875 to 975) ps
     - 473 to 489 ps
     - -137.7 ps, -58.9 ns

In the third tree the hold misses at the engines' pins are gone. Of the 1,890 endpoints left,
268 are the AXI read-data registers (``u_reader.port_rdata``), with -38.6 ns of the total,
because they stand on the latest leaves, 100 to 150 ps after the mean arrival that their input
budget counts from. The rest are scan and register paths inside the top.

Fix
===

``flow/top/pre_cts.tcl`` takes the eight engine clock pins off the net before the tree.
``flow/top/engine_clock.tcl`` builds their branch after it: a trunk from the ``clk`` pin to the
centre of the engine pins, a buffer for each engine column and one beside each pin. It moves the
register tree onto the trunk's end, delays it until its mean arrival equals the latest engine pin
plus the engines' insertion delay (400 ps, the midpoint of the view's clock-tree paths), and
then delays each engine pin to that target. ``flow/top/gated_clock_balance.tcl`` moves each clock
gate or leaf buffer whose registers come more than 15 ps after the mean to an earlier net of the
tree within 120 um. Section 5.4 of the specification describes the result.

.. code-block:: text

   [INFO FLW-0953] 8 engine clock pins taken off the clock net before the tree
   [INFO FLW-0955] register mean 507.5 ps, engine insertion 400.2 ps, latest engine pin 472.4 ps
   [INFO FLW-0956] register tree moved onto the trunk and delayed by 4 buffers, mean 884.6 ps
   [INFO FLW-0957] u_engine1 clock pin at 496.7 ps after 5 delay buffers, target 484.4 ps
   [INFO FLW-0958] 18 of 157 clock gates moved up the tree, register mean 938.1 ps
   [INFO RSZ-0046] Found 3016 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -150.896 | -51104.742 | u_reader.port_rdata[45]$_DFF_P_/D
   final |       0 |    7542 |            0 |    +0.3% |  10.005 |   0.000 | u_noise_table.g_entry[5].value[14]$_DFF_P_/SI

Hold repair now ends with every endpoint met at its 10 ps margin, where the stock tree stopped
at the buffer limit 51 ps short. The densest 20 um square of the spine (x = 220 to 240 um,
y = 220 to 240 um) holds 666 hold buffers against 1,694 in run top, and detailed routing
converged:

.. code-block:: text

   [INFO GRT-0096] Final congestion report: ... Total 15821922 2010662 12.71% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 23234.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 516.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 50.      (iteration 8)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 13)

Two faults were found on the way. The ``func`` input delays of ``rst_n`` and ``presetn`` counted
from the register nearest the mean arrival, while their one-period bound ignores clock latency,
so the bound lost the whole tree's latency (-60.7 ps at ``_21231_/A1`` after repair). They now
count from the clock edge. The branch named each net after its driving buffer, and SPEF readers
take a net's inner node ``NET:N`` for pin N of the instance of that name, so the final report
lost those nets' parasitics (STA-1652). ``flow/top/net_names.tcl`` renamed the 31 nets on the
routed database, and the branch now names its nets apart.

Figures
=======

The following table compares the two runs, with placement parasitics after the tree and
detailed-route results.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top (runs/09)
     - Run top-branch
   * - Mean ``clk`` arrival at the top's registers, SS
     - 961 ps
     - 885 ps
   * - Hold after repair
     - -51.1 ps, TNS -18.7 ns
     - +10.0 ps (the repair margin)
   * - Hold buffers
     - 9,352 (buffer limit)
     - 7,542
   * - Setup after repair, SS
     - -184.8 ps, TNS -1.6 ns
     - -60.7 ps, TNS -14.5 ns (before the ``rst_n`` fix)
   * - Setup at global routing, SS, placement parasitics
     - not timed
     - -193.5 ps, TNS -5.9 ns
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations
     - 141 after iteration 14, stopped
     - 0 after iteration 13 (1 h 17 min)

At global routing the worst setup paths are the AXI write-data port's clock-gate enables
(-193 ps) and the AXI read-data registers (-128 ps), whose hold buffers now lie on their setup
paths. Both are port paths, and both lose about 70 ps to the 5% derates on the part of the tree
that the reference register and the port register do not share.

Sign-off
========

The first full ``signoff run`` of the top (``signoff/mctf_top.toml``) read the routed database
and GDS of this run and gave SIGNOFF FAIL. Its own lines for the checks that failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 24 constant outputs not listed under [[allow]] ...
           fail unread_input: 8 unread inputs not listed under [[allow]] ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1299 crossings with no [[crossing]] entry ...
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 1260 pins over; worst _24462_/B 1.65 ns (at most 0.32) ...
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17]
   FAIL  slack        29 of 42 items passed
           fail setup/func/SS: -0.3187 ns (at least 0), scan_in[7] to u_engine3/scan_in[1]; 608 of 13509 endpoints miss, by 37.31 ns in all
           fail output_setup/func/SS: -0.073686 ns (at least 0), engine_reset_n[0]$_DFF_P_/QN to axi_rready; 2 of 266 endpoints miss
           fail hold/func/FF: -0.07446 ns (at least 0), u_engine7/fetch_line[6] to u_reader.g_generator[7].u_generator.request_line[6]$_DFF_P_/D; 704 of 13493 endpoints miss
           fail removal/shift/SS: -0.17185 ns (at least 0), rst_n to u_clk_reset_sync.stage_one$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
           fail hold/shift/SS: -0.20614 ns (at least 0), presetn to u_clk_crossing.u_level_sync.stage_one[1]$_DFF_P_/D; 190 of 13494 endpoints miss
   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 16 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   FAIL  clocks       17 of 22 items passed
           fail port_skew/func/SS/clk: 0.13535 ns (at most 0.04545), u_reader.port_rdata[28]$_DFF_P_/CLK at 1.126, mean 0.9903; 154 of 501 port registers over
           fail slew/func/TT: 264.01 ps (at most 60), u_dispatcher.row_index[1]$_SDFFE_PP0P_/CLK; 18 of 5544 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.3053 % (at most 1.8), 16.1 mV at wire6988 (232.74, 91.53)
           fail drop/VSS: 9.0586 % (at most 1.8), 63.4 mV at load_slew2826 (175.122, 191.16)

Structure and crossings failed for want of entries in the configuration, which the top had
never been run through before. The 24 constant outputs and 8 unread inputs follow from the
interface (aligned addresses, burst lengths, engine IDs, word-aligned APB), and the crossings
are the synchronizers, resets and handshake-qualified data of section 5.3 of the specification.
With ``[[allow]]`` and ``[[crossing]]`` entries added, a second full run on the same database
passed both (7 of 7 and 10 of 10) and gave SIGNOFF OPEN, with 23 checks passed. Its figures are the ones in
``runs/signoff.csv``, and its other misses equal the first run's. They stand in
``signoff/pending`` with their figures:

- The slew misses are the wires from the spine to the south strip that ``pre_resize.tcl`` holds
  through placement repair. Nothing repairs slew after the tree, because ``repair_design`` does
  not run in the clock-tree hook and repair after global routing is skipped.
- The setup miss from ``scan_in`` exists because the flow's constraints drop setup from the scan
  inputs, while sign-off times them in ``func`` with the AXI budgets.
- The shift-mode removal and hold misses from ``rst_n`` and ``presetn`` into their synchronizers
  have not been traced.
- The 16 unconstrained ``scan_out`` ports are fed by engine pins that have no arc in the
  engine's view.
- The VSS drop of 9.06% sits at the upper edge of the lower engine row, beside the keep-out's
  column. The grid there has not been studied.

Routing, LVS, equivalence, the gate-level bench runs, the grid and power checks pass. DRC
passes in the 548 of the die's 2,736 windows that the check draws, with 476,182 markers in 19
rule classes that stock blocks break too. The other 2,188 windows were not run. The top draws
399 mW on the sustained workload, with each engine counted at the 48.5 mW of its own run.

Flat timing (``make flat-timing``, ``scripts/flat_timing.tcl``) read the final netlists of the
top and the engine with the sign-off parasitics of each, and fails in every session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS, endpoints
     - Hold WNS, TNS, endpoints
     - Worst hold path
   * - ``func``, slow
     - -220.5 ps, -91.3 ns, 1,802
     - -148.6 ps, -38.0 ns, 606
     - ``scan_in[7]`` into ``u_engine3`` (setup)
   * - ``func``, fast
     - not timed
     - -176.8 ps, -74.2 ns, 996
     - ``axi_rdata[0]`` to ``u_reader.port_rdata[0]``
   * - ``shift``, slow
     - +387.2 ps
     - -294.0 ps, -6.8 ns, 130
     - ``rst_n`` into ``u_clk_reset_sync``
   * - ``shift``, fast
     - not timed
     - -248.9 ps, -31.0 ns, 379
     - ``rst_n`` into ``u_clk_reset_sync``

Each session left 3,591 nets partially annotated and 4,241 drivers unannotated. The unannotated
drivers include unread ports and the tree's dummy loads. The partially annotated nets were not
examined, so these figures may be off on those nets.

The scan shift simulation passes through all 18 chains (56,192 flops) of the final netlist, and
the four-state simulation passes with 11 control outputs known after reset.
