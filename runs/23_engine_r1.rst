===============================================
23 Engine rebuilt and signed off, run engine-r1
===============================================

Run engine-r1 built ``mctf_engine`` from synthesis to GDS with ``make engine-views`` on twelve
threads, from a clean ``build/``, with the RTL of commit e545f51 and the engine flow of commit
869323a, which holds the 20% slew margin of run engine-s7. Run engine-s7 itself was lost with
its machine before it finished. The full sign-off followed (``signoff run
signoff/mctf_engine.toml --record``) and its figures stand in ``runs/signoff.csv``.

1 Flow
======

The tool's own lines::

  [INFO FLW-0974] scan chain 0 reordered: 3170 flops on 18 branches, 253 leaf changes, 17 branch changes
  [INFO FLW-0974] scan chain 1 reordered: 3169 flops on 31 branches, 254 leaf changes, 30 branch changes
  [INFO RSZ-0032] Inserted 2321 hold buffers.
  [INFO GRT-0018] Total wirelength: 377418 um      (overflow 0 after 3 extra iterations)
  [INFO DRT-0199]   Number of violations = 0.      (iteration 6, 41 min on twelve threads)

Synthesis to GDS took 49 minutes.

2 Sign-off
==========

The verdict was SIGNOFF OPEN. The following table compares the run with run engine-s5.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-s5
     - engine-r1
   * - Setup at SS
     - -62.1 ps, 89 endpoints, TNS -2.78 ns
     - -35.6 ps, 66 endpoints, TNS -1.18 ns (open)
   * - Hold at FF / TT / SS
     - +9.9 / +20.9 / +31.2 ps
     - +3.3 / +12.4 / +15.3 ps
   * - Slew
     - 14 pins at 0.328 ns
     - 6 pins at 0.381 ns (open)
   * - Clock-pin slew at TT
     - 35.7 ps
     - 30.2 ps
   * - Insertion, mean at SS / TT / FF
     - 406 / 299 / 239 ps
     - 416 / 305 / 244 ps
   * - Clock skew, port skew at SS
     - 66 ps, 33 ps
     - 52 ps, 26 ps
   * - Cells after synthesis / placed
     - 44,384 / 47,066
     - 44,384 / 46,742
   * - Cell area, utilization as sign-off counts it
     - 6,550 um2, 66.5%
     - 6,526 um2, 66.4%
   * - Static IR at workload power, VDD / VSS
     - 0.32%, 47.9 mW
     - 0.317% / 0.295%, 47.8 mW
   * - DRC, LVS, router violations
     - clean
     - clean (27,791 markers of the stock classes in 40 of 198 windows)

Setup still fails on the net of the search window's tag bit::

  fail setup/func/SS: -0.035556 ns (at least 0), u_search.patch_tag_word[0][5]$_DFF_P_/QN to
       u_search.u_window.g_staged[5].pair[0][11]$_DFFE_PP_/D; 66 of 13356 endpoints miss

The slew margin did not reach it. After placement the net is still one ``BUFx10`` (``place4329``)
driving 61 loads over about 100 um of routed wire, which adds about 100 ps of wire delay to the
first NAND of each compare. The slew failures are on a different net. One ``BUFx5`` beside the
``test_mode`` port drives 21 clock-gate ``SE`` pins and a buffer, from y = 1.5 um to y = 130 um,
and its far pins see 0.381 ns::

  fail slew/func/SS: 6 pins over; worst place4648/A 0.3813 ns (at most 0.32),
       u_search.u_window.g_row_block[0].u_block_gate.u_icg/SE 0.3808 ns (at most 0.32)

Hold at FF is met with 3.3 ps, on the input ``rd_data[10]`` to ``beat_data[10]``. The repair's
16 ps margin holds for register paths, but the input path depends on the top's branch.

3 ECO on the routed engine
==========================

The ECO stage (``flow/common/eco.tcl``) now extracts in a session of its own, repairs, and routes
only the changed nets in a scratch session in which every other net is held as special wiring.
A check then compares every held net's wires and every unchanged cell with the input. Its first
pass on this engine, on three threads, gave::

  [INFO FLW-0973] 41 nets rerouted (13 changed by the repair, 28 over cleared cells, 0 that stopped the router), 47494 nets held
  [INFO FLW-0946] 48691 unchanged cells and 47494 held nets compared, ... 0 faults
  [INFO FLW-0990] routed result: setup -28.79, hold 1.81, setup tns -734.30, 0 slew and 0 capacitance violations

The router's violations went from 356 to 0 in five iterations, and the stage took 15.5 minutes.
The slew failures were cleared, because the repair lifts the case analysis of ``test_mode``. Setup
only moved from -35.6 to -28.8 ps. The repair upsized the first NAND, which replaced the 61-load
net's extracted parasitics with a placement estimate. Every failing path then looked met, while
the routed wire stayed as long.

4 Own checks on the final netlist
=================================

The scan shift simulation (``make scan-sim-engine``) and the memory BIST bench (``make
bist-sim-engine``) ran on the final netlist of run engine-r1::

  chain 0: 3170 flops, non-inverting
  chain 1: 3169 flops, inverting
  SCAN PASS: 2 chains, 6339 flops, 6376 shift cycles
  stuck_ref_block: MBIST PASS: 1 runs of 2564 to 2564 cycles, fail 1 as expected
  BIST ENGINE PASS: 8 runs on build/flow/engine/results/asap7/mctf_engine/base/6_final.v

Not checked
===========

The ECO's result was not signed off, and it is not yet in the build chain. DRC ran on 40 of 198
windows. The SRAMs are black boxes with a typical view, so their timing, power and IR figures are
estimates.
