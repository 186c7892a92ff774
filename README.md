# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Top after the ECO round, release run rel7](runs/top_route.png)

**The design is not signed off.** The latest release run, rel7 (runs/33), is `make signoff
THREADS=12` of commit 09c1038 with a new, empty `build/`. It built both levels through routing,
the ECO stage and the hand-off views, signed off both levels and ran the project's checks. The
engine gives **SIGNOFF PASS** with setup +9.5 ps, as in every release run since rel1. The top
gives SIGNOFF FAIL in the release run on its record item alone, because its
figures had moved from rel6's record, and a second sign-off of the same database with `--record`
gives SIGNOFF OPEN. Its hold is met at every corner in both modes, and its misses are setup
-6.3 ps at SS on 2 endpoints, slew on 104 pins and clock-pin slew 83.9 ps at TT, each listed in
`signoff/pending` under the item that it fails. Flat timing across both levels fails with setup
-61.4 ps at SS, while its hold passes at SS and FF in both modes, and the top's placement
regions reach 65.7% utilization on the final database, so the run ended with make's error after
4 hours 57 minutes. RTL freeze is declared with the RTL of commit 0a8f036, the changes since are
listed in the specification (section 9.2), and the outline is fixed at 471.16 x 564.96 um. Release 1.0 (tag `v1.0`, commit 0c461b9, runs/26) is
the previous release, and rel6 (commit da8b5b7, runs/32) the previous release run.

Rel7 builds the RTL of rel6, with its three repairs at the crossings and the TAP, and is the
first release run whose top ECO round finishes. Up to rel6 that round routed its changed nets
with every other net held, never finished within its budget, and left the top's routed database
as its final one. The top's round now gives the changed nets global routes among the kept wires
and then routes every signal net again from its guide (`flow/top/eco_route.tcl`). In rel7 it
repaired 177 slew nets, 89 setup endpoints and 294 hold endpoints, changed 590 cells and routed
clean in 38.5 minutes. It took the top from setup -86.1 ps on 81 endpoints to -6.3 ps on 2, from
hold -10.1 ps at SS to met everywhere, and from 395 slew pins to 104. The engine's ECO round is
unchanged and gives the same database as before.

The following table compares the top's timing in rel7 with rel5, the last release run on the RTL
before the repairs, and with rel6. Every item of the table is as good as or better than in both
runs.

| Item | rel5 | rel6 | rel7 |
|---|---|---|---|
| Setup, func, SS | -60.5 ps, 23 endpoints, TNS -0.74 ns | -86.1 ps, 81 endpoints, TNS -2.11 ns | -6.3 ps, 2 endpoints, TNS -0.011 ns |
| Hold, func, SS / TT / FF | met / -6.3 / -19.8 ps | -10.1 / -2.5 / -5.2 ps | +6.7 / +9.8 / +2.2 ps |
| Hold, shift, SS / TT / FF | met | -10.1 / -2.5 / -5.2 ps | +6.7 / +9.8 / +2.2 ps |
| Slew pins at SS | 513 | 395 | 104 |
| Clock-pin slew at TT | 120.6 ps | 86.7 ps | 83.9 ps |
| Flat, func SS setup / hold | -67.6 / +4.2 ps | -86.1 / -10.1 ps | -61.4 / +6.7 ps |
| Flat, func FF hold | -19.8 ps | -5.2 ps | +2.2 ps |
| Flat, shift SS hold | passes | passes (-10.1 ps with `test_mode` free) | +6.7 ps (setup +246.5 ps) |
| Flat, shift FF hold | -1.8 ps | -5.7 ps (31 endpoints with `test_mode` free) | +2.2 ps |

The flat timing check now leaves `test_mode` free in `shift`, because OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1 and so left every gated register
untimed there. The rel5 and rel6 figures of the flat `shift` rows were taken with `test_mode`
held, and the second figure of rel6 is the same netlists timed with it free (runs/33, section
2). Three figures are worse than in rel6. The worst slew pin is 0.503 ns against rel6's 0.479 ns,
on 104 pins against 395, the top's port skew is 43.9 ps at SS against 42.6 ps, within its limit
of 45.5 ps, and the utilization of the top's regions on the final database is 65.7% against
65.2%.

Runs/31 traced the remaining causes. The setup and slew misses come from long parallel runs
whose coupling the global-route estimate does not see, worst the wires across the lower engine
row, from the synchronous core reset, whose buffer in front of the south strip's registers sits
in the strip, and from split branches of the register tree, through which the dispatcher's
`noise_index` registers are clocked 145 ps after `cfg_word` at SS. Trials t1 to t3 (runs/30,
runs/31) tried a clock-net split, an M7 spacing rule, repair margins on global routes and keeping
the reset's gates out of the strip, and none was taken into the release flow.

## Targets and results

The following table gives each target with its measured figure. Every figure comes from the
release run rel7 (commit 09c1038) unless the row names another run. Rel7's engine repeated the
engine of every release run since release 1.0 line for line, so the specification's engine
figures named for rel1 and rel4 hold for it. The top's figures are rel7's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,666 | rel7 engine sign-off (bench) |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,889, 128 reads outstanding at peak | rel7 top sign-off (bench) |
| Engine cells, LANES = 16 | plan 45,000 (locked ceiling 90,000) | 44,384 after synthesis, 46,757 placed, 41,457 logic cells | rel7 engine sign-off |
| Engine setup at SS, 5% OCV, extracted | 0 | +9.5 ps, after the ECO stage (-35.6 ps on the routed database) | rel7 engine sign-off |
| Engine hold, FF / TT / SS | 0 | +3.9 / +13.7 / +15.7 ps | rel7 engine sign-off |
| Engine insertion delay, SS / TT / FF | reported | mean 416 / 306 / 244 ps; the view's clock-tree paths 353 to 423 ps at SS, 262 to 320 ps at TT, 211 to 262 ps at FF | rel7 engine sign-off and views (specification, section 5.4) |
| Engine clock skew and port skew (SS) | port registers within 5% of the period | 51 ps, 25.6 ps | rel7 engine sign-off |
| Engine clock slew at TT | at most 60 ps | 30.3 ps | rel7 engine sign-off |
| Engine slew | 320 ps | no pin over | rel7 engine sign-off |
| Engine utilization | 53% placed | 53.6% placed; on the final database 56.1% by the floorplan check (over 53% within 3 points, open) and 66.4% of the placeable area by sign-off's count | floorplan check (runs/05), floorplan check by hand on rel7's final engine, rel7 engine sign-off |
| Engine static IR at workload power | 0.6% (engine share of 3% at 1.25x peak) | VDD 0.317% (2.22 mV), VSS 2.07 mV, 47.8 mW | rel7 engine sign-off |
| Engine DRC, LVS, routing | no class beyond a stock block's | 0 violations (27,818 markers of the stock classes), LVS clean, 0 router violations | rel7 engine sign-off |
| Engine RTL against final netlist | equal | passes (6,354 of 6,389 register next states proved equal, no difference in 64 random runs of 20,000 cycles) | rel7 engine sign-off |
| Engine memory BIST on the final netlist | March C- passes, a stuck cell fails | pass in 2,564 cycles, a stuck cell in each of the 7 SRAMs reported | bist-sim-engine on rel7 |
| Engine scan | two chains, one clock | 3,170 + 3,169 flops (chain 1 inverts), shift simulation passes on the final netlist | scan-sim-engine on rel7 |
| One engine grid in all eight placements, 1.25x peak | 3% of 0.63 V (18.9 mV) per rail | worst `u_engine5` VDD 9.01 mV (1.43%), `u_engine6` VSS 7.60 mV (1.21%); engine grid on M1 to M6 identical to its floorplan's | ir-placements on rel7 |
| Top own cells | plan 22,000 (locked ceiling 44,000) | 24,028 after synthesis, 22,545 logic cells, 44,759 placed | rel7 top sign-off |
| Top setup, SS / TT / FF, extracted, engines as views | 0 | -6.3 ps at SS, 2 endpoints, TNS -0.011 ns, inside the dispatcher and on the core reset into the reader (open); +108.5 ps at TT; +164.2 ps at FF | rel7 top sign-off |
| Top hold, FF / TT / SS, extracted, both modes | 0 | +2.2 / +9.8 / +6.7 ps in both modes; output hold met | rel7 top sign-off |
| Top port skew (SS) | port registers within 45 ps of the mean | 43.9 ps at SS, 38.5 ps at TT, 34.6 ps at FF, no port register over | rel7 top sign-off |
| Top slew | 320 ps | 104 pins at SS (23 at TT, 23 at FF), worst 0.503 ns (open) | rel7 top sign-off |
| Top clock slew at TT | at most 60 ps | 83.9 ps on 21 register clock pins (open) | rel7 top sign-off |
| Top constrained endpoints | none unconstrained | 0 in both modes | rel7 top sign-off |
| Top static IR at workload power | 1.8% (top share of 3% at 1.25x peak) | VDD 1.16% (8.15 mV), VSS 0.81% (5.67 mV) at 394.0 mW | rel7 top sign-off |
| Top routing, DRC, LVS | 0 violations, no class beyond a stock block's | 0 router violations; DRC clean in 548 of 2,736 windows (587,884 markers of the stock classes); LVS clean (metal traced to pins) | rel7 top sign-off |
| Top memory BIST and TAP on the final netlist | BIST over 56 SRAMs through the TAP, a stuck cell fails; IDCODE, BYPASS, every instruction with TRST low and TCK stopped | all pass (BIST over 56 SRAMs through the TAP, a stuck cell reported; TAP instructions); BIST cannot be started or read through APB, which only shows it busy | bist-sim-top, tap-sim-top on rel7 |
| Top scan | two own chains and the engines' 16 | 18 chains, 57,225 flops, shift simulation passes | scan-sim-top on rel7 |
| Four-state simulation, TCK stopped and TRST low | no control output unknown after reset | 11 control outputs known (`axi_wlast` judged only while `axi_wvalid`) | four-state on rel7 |
| Flat timing, top and eight engines, extracted | 0 | func SS setup -61.4 ps (183 endpoints, counted inside the engines, TNS -5.20 ns) (open); func SS hold +6.7 ps; func FF hold +2.2 ps; shift SS setup +246.5 ps and hold +6.7 ps; shift FF hold +2.2 ps | flat-timing on rel7 |
| Outline | 1.2:1, fixed at RTL freeze | 471.16 x 564.96 um, core 469 x 562.8 um, channels 11 um | fixed (specification, section 7.2) |
| Coverage, lines and branches | 90% each | engine 99.85% / 99.30%, top 99.72% / 99.35% | rel7 sign-offs |
| Mutants | 26 of 30 and 14 of 20 | engine 29/30 and 20/20, top 27/30 and 19/20 | rel7 sign-offs |
| SLVT share | at most 35% of cells | engine 12.3% of 46,757, top 6.2% of 44,759 (own cells) | floorplan check on rel7's final databases |
| Top floorplan: outline, rows, keep-out, layers, pins, chains | the specification's floorplan and scan targets | all pass on the placed and the final database; no cell, supply shape or signal wire below M8 over the keep-out | check-floorplan-top on rel7 |
| Top utilization of its placement regions | 58% | 58.5% placed (passes); 65.7% on the final database (open) | check-floorplan-top on rel7 |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels, self-checking benches of both levels (all runs pass, among them
`ack_reset`, `bist_reset` and `update_dr` for the three RTL repairs of rel6), coverage and
mutants at both levels, the engine's sign-off (SIGNOFF PASS in release run rel7, as in every
release run since rel1), the ECO stage in the build chain at both levels (the engine's routes
only its changed nets and keeps every other wire, the top's routes every signal net again), the
top's hold at every corner in both modes, its port skew, static IR drop, DRC, LVS, routing and
port buffers, gate-level bench runs and equivalence at both levels, memory BIST, the TAP, scan
shift and the four-state simulation on the final netlists of run rel7, the top's floorplan,
keep-out, layers, pins and chains on its placed and final databases, the hand-off views (`make
views`), one `make signoff` that runs every sign-off and check (rel7), and `make ci` with its
three parts side by side.

Open (each stands in `signoff/pending` with its figure):

- Top setup -6.3 ps at SS on 2 of 15,565 endpoints, TNS -0.011 ns (release run rel7, runs/33).
  The worst is `u_dispatcher.noise_index[4]` to `u_dispatcher.cfg_word[0]`, whose launch clock
  arrives 145 ps after the capture clock through split branches of the register tree. The other
  is the synchronous core reset into `u_reader.g_generator[4].u_generator.fetch_ready` (-5.1 ps),
  whose buffer in front of the south strip's registers sits in the strip, so that the reset
  crosses the lower engine row twice (runs/31). The ECO stage runs one round, and a second round,
  which might repair both, was not run.
- Top slew on 104 pins at SS (23 at TT, 23 at FF), worst 0.503 ns at `crossing_repeater_403/A`
  against 0.32 ns. These are long wires across the lower engine row and repair wires between the
  spine, the south strip and the engines, whose routed capacitance exceeds the estimates where
  they run beside other long wires (runs/31).
- Clock-pin slew 83.9 ps at TT on 21 register clock pins, against 60 ps. Its cause is the
  far-load split of the tree stage, which drives scattered registers from one buffer over long
  nets that placement estimates read as fast. Trial t1 (runs/30) split such nets into groups of
  at most 40 um (`CLOCK_NET_SPAN`) and took the worst routed register clock pin at the slow
  corner from 126.7 to 57.6 ps on an extraction outside the sign-off, but its routed setup came
  out at -108.1 ps. The option stays at 0 in the release flow. Trial t1 ran before the ECO stage
  converged, and the option was not tried with it.
- The utilization of the top's placement regions is 65.7% on the final database against 58%
  within 3 points, and 58.5% as placed, which passes (check-floorplan-top, rel7). The tree stage,
  the repairs on global routes and the ECO round add the difference.
- The floorplan check, run by hand on rel7's final engine database, fails its utilization item
  at 56.1% (6,528 of 11,642 um2) against 53% within 3 points, and passes every other item
  (SLVT 12.3% of 46,757 cells). The engine is the same in every release run since rel1, and
  `make signoff` runs the floorplan check on the engine only as placed (53.6%, in `make ci`).
- Flat timing fails (release run rel7): func SS setup -61.4 ps on 183 endpoints (TNS -5.20 ns),
  worst `u_dispatcher.cfg_address[3]` into `u_engine7/u_config.bonus[3]`. Hold passes at SS and FF in both modes, and setup in
  `shift`. Flat setup into the
  engines is worse than the sign-off on the engine's views, because the view gives each input
  pin one setup value whatever the slew that arrives there (runs/26, section 3). Flat timing is
  the figure to close against.
- The top's own registers spread over 168 ps of clock arrival at SS (clock skew in rel7's
  sign-off).
- The IR checks hold each engine's M6 straps at the supply. The drop along an engine's M6 straps
  over its SRAM columns, from where the top's M7 straps cross, is counted by neither level; an
  estimate puts the worst placement near 18.2 mV against 18.9 mV (specification, section 8).
- The TAP cannot start or read BIST through APB, and no register names the failing engine or
  SRAM; the tests show the failing engine only by reading the engines' own ports (runs/15).
- The engine's insertion delay holds about 220 ps of delay buffers that balance the register
  tree against the clock gates' branches (specification, section 5.4).
- The four-state check judges `axi_wlast` only while `axi_wvalid` is not 0.
- Five mutants survived rel7's mutant checks, within their thresholds, one at the engine and
  four at the top. They are the five of rel4 to rel6 that change nothing that a port or register
  shows (specification, section 6.3).
- The `ack_reset` test sweeps `rst_n` over the acknowledge but does not require both outcomes.
  On the repaired RTL seven of its eight cases leave START pending and one is taken and aborted,
  so a change of the RTL's timing could move every case to one side without a failure.
- Cell counts: the engine is 1.9 times the requirements' estimate of 24,000 cells at the
  smallest lane count, and the plan was corrected to 45,000 (runs/01). The top's own logic is
  22,545 cells against the plan's 22,000.

## Use

Tools needed on the machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: model check, lock, design, bench, coverage and mutants at both levels, engine through global placement, the floorplan check and the early sign-off runs |
| `make bench` | the benches of both levels on the RTL |
| `make engine-views` | engine flow to GDS and its LEF and Liberty views, one corner a session (stages rerun only when their inputs' content changes) |
| `make top-finish` | top flow to GDS on the engine's views |
| `make engine-eco`, `make top-eco` | the ECO stage on the routed level: repair on extracted parasitics, then routing in rounds (part of the build chain); the engine routes only the changed nets with every other net held, the top gives the changed nets global routes among the kept wires and routes every signal net again from its guide |
| `make views` | hand-off views of both levels into `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode |
| `make signoff` | every level to GDS, a full `signoff run` of each, then the project's own checks below |
| `make scan-sim-engine`, `make scan-sim-top` | shift simulation through every scan chain of the final netlists |
| `make check-floorplan-top` | the floorplan and scan targets on the top as placed and as finished (utilization, outline, engine rows, keep-out with its routed wires, layers, pins, chains, SLVT share) |
| `make four-state` | Icarus simulation of the top's final netlist with `jtag_tck` stopped and `jtag_trst_n` low: no control output unknown after reset |
| `make flat-timing` | the top and the eight engines timed flat in `sta`, both modes, slow and fast corners |
| `make bist-sim-engine`, `make bist-sim-top`, `make tap-sim-top` | memory BIST and the TAP on the final netlists, with a stuck SRAM cell in a simulation model |
| `make ir-placements` | static IR of the eight engine placements at 1.25 times peak, the grid held to its floorplan, and the IR maps |
| `make cases` | regenerate `tests/cases` from the reference model |

Build results go to `build/`, which may be a link to a cache folder. `make ci` runs its engine,
top and layout parts side by side. From a clean clone on 15 cores it took 8.0 minutes for
commit 2a14ed9 on an otherwise idle machine, and 9.5 and 12.4 minutes for commits 7821d62 and
3602739 while other runs shared the machine, and 16.2 minutes for commit 9cc4d18 beside a
twelve-thread flow run. Commits b26c526 and 469c924 took 8.0 and 7.7 minutes, rc 0, on an
otherwise idle machine, commit 5be2bfb 7.9 minutes, rc 0, beside release run rel5, and commit
9840da8 7.9 minutes, rc 0, on an otherwise idle machine. Commit da8b5b7 took 14.9 minutes, rc 0,
beside release run rel6, and commit 09c1038 10.4 minutes, rc 0, beside release run rel7.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib` wrappers, `engine`, `top`, `models` (SRAM simulation model) |
| `tb/` | self-checking benches |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and flow utilities |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and run records |
