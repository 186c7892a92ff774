# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Top after detailed routing, release run rel2](runs/top_route.png)

**Release 1.0 is commit 0c461b9 (tag `v1.0`). The design is not signed off.** The release run
rel2 (runs/26) is one `make signoff THREADS=12` on a clean clone of that commit with an empty
`build/`. It built both levels from synthesis through routing, the ECO stage and the hand-off
views in 2 hours 58 minutes, and with sign-off and the project's own checks took 4 hours 21
minutes. Its databases are identical to those of run rel1 (runs/25), with the same final DEF
and netlist at both levels. The engine gives **SIGNOFF PASS**, with setup +9.5 ps after the ECO
stage rerouted 81 nets around 47,463 held ones. The top gives
SIGNOFF OPEN, with setup (-109.7 ps), hold (-56.3 ps at FF), slew (973 pins), clock-pin slew and
port skew listed in `signoff/pending`, and its ECO round was dropped unrouted at the stage's
50-minute budget. Flat timing across both levels fails. RTL freeze is declared with the RTL of
commit 0a8f036, the changes since are listed in the specification (section 9.2), and the
outline is fixed at 471.16 x 564.96 um.

**Since release 1.0** (commit 9cc4d18, not yet a release): the top's hook after global routing
trims the engines' and the south strip's clock branches on the global routes and repairs slew,
setup and hold on global-route parasitics before detailed routing. The development run r4
(runs/27), restarted from rel2's tree stage, reached the routed database with setup -60.5 ps
(rel2 -109.7), hold -19.8 ps (rel2 -56.3), TNS -0.74 ns (rel2 -5.06) and 513 slew pins (rel2
978), read on the ECO stage's extraction. Its finishing stage and sign-off did not run, so the
table below still gives release 1.0's sign-off figures. The release run of commit 9cc4d18 from
an empty build is the next step: run rel3 (runs/27, section 6) repeated the engine's SIGNOFF
PASS and r4's global-route figures exactly from an empty build, and was stopped in the top's
detailed routing at the end of its session.

## Targets and results

The following table gives each target with its measured figure. Every figure comes from the
release run rel2 (commit 0c461b9, recorded in `runs/signoff.csv`) unless the row names another
run. Run rel1 built the same databases, so the specification's figures named for rel1 hold for
release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,666 | rel2 engine sign-off (bench) |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,889, 128 reads outstanding at peak | rel2 top sign-off (bench) |
| Engine cells, LANES = 16 | plan 45,000 (locked ceiling 90,000) | 44,384 after synthesis, 46,757 placed, 41,457 logic cells | rel2 engine sign-off |
| Engine setup at SS, 5% OCV, extracted | 0 | +9.5 ps, after the ECO stage (-35.6 ps on the routed database) | rel2 engine sign-off |
| Engine hold, FF / TT / SS | 0 | +3.9 / +13.7 / +15.7 ps | rel2 engine sign-off |
| Engine insertion delay, SS / TT / FF | reported | mean 416 / 306 / 244 ps; the view's clock-tree paths 353 to 423 ps at SS, 262 to 320 ps at TT, 211 to 262 ps at FF | rel2 engine sign-off and views (specification, section 5.4) |
| Engine clock skew and port skew (SS) | port registers within 5% of the period | 51 ps, 25.6 ps | rel2 engine sign-off |
| Engine clock slew at TT | at most 60 ps | 30.3 ps | rel2 engine sign-off |
| Engine slew | 320 ps | no pin over | rel2 engine sign-off |
| Engine utilization | 53% placed | 53.6% placed; 66.4% of the placeable area after the tree, repair and routing | floorplan check (runs/05), rel2 engine sign-off |
| Engine static IR at workload power | 0.6% (engine share of 3% at 1.25x peak) | VDD 0.317% (2.22 mV), VSS 2.07 mV, 47.8 mW | rel2 engine sign-off |
| Engine DRC, LVS, routing | no class beyond a stock block's | 0 violations (27,818 markers of the stock classes), LVS clean, 0 router violations | rel2 engine sign-off |
| Engine RTL against final netlist | equal | passes (35 of 19,835 compare points on 20,000 random cycles) | rel2 engine sign-off |
| Engine memory BIST on the final netlist | March C- passes, a stuck cell fails | pass in 2,564 cycles, a stuck cell in each of the 7 SRAMs reported | bist-sim-engine on rel2 |
| Engine scan | two chains, one clock | 3,170 + 3,169 flops (chain 1 inverts), shift simulation passes on the final netlist | scan-sim-engine on rel2 |
| One engine grid in all eight placements, 1.25x peak | 3% of 0.63 V (18.9 mV) per rail | worst `u_engine5` VDD 9.01 mV (1.43%), `u_engine6` VSS 7.60 mV (1.21%); engine grid on M1 to M6 identical to its floorplan's | ir-placements on rel2 |
| Top own cells | plan 22,000 (locked ceiling 44,000) | 24,199 after synthesis, 22,699 logic cells | rel2 top sign-off |
| Top setup, SS / TT / FF, extracted, engines as views | 0 | -109.7 ps at SS, 151 endpoints, TNS -5.07 ns (open); +40.4 ps at TT; +129.6 ps at FF | rel2 top sign-off |
| Top hold, FF / TT / SS, extracted, both modes | 0 | -56.3 / -53.9 / -48.2 ps, 269 endpoints at FF, scan paths across the spine (open); output hold -9.6 ps at FF on 72 `axi_wdata` endpoints (open) | rel2 top sign-off |
| Top port skew (SS) | port registers within 45 ps of the mean | south strip up to 60.6 ps, 497 of 501 over (open) | rel2 top sign-off |
| Top slew | 320 ps | 973 pins at SS, worst 0.638 ns (open) | rel2 top sign-off |
| Top clock slew at TT | at most 60 ps | 119.8 ps on 28 register clock pins (open) | rel2 top sign-off |
| Top constrained endpoints | none unconstrained | 0 in both modes | rel2 top sign-off |
| Top static IR at workload power | 1.8% (top share of 3% at 1.25x peak) | VDD 1.36% (9.51 mV), VSS 0.76% (5.34 mV) at 394.0 mW | rel2 top sign-off |
| Top routing, DRC, LVS | 0 violations, no class beyond a stock block's | 0 router violations; DRC clean in 548 of 2,736 windows (584,758 markers of the stock classes); LVS clean (metal traced to pins) | rel2 top sign-off |
| Top memory BIST and TAP on the final netlist | BIST over 56 SRAMs through the TAP, a stuck cell fails; IDCODE, BYPASS, every instruction with TRST low and TCK stopped | all pass (BIST over 56 SRAMs through the TAP, a stuck cell reported; TAP instructions); BIST cannot be started or read through APB, which only shows it busy | bist-sim-top, tap-sim-top on rel2 |
| Top scan | two own chains and the engines' 16 | 18 chains, 57,224 flops, shift simulation passes | scan-sim-top on rel2 |
| Four-state simulation, TCK stopped and TRST low | no control output unknown after reset | 11 control outputs known (`axi_wlast` judged only while `axi_wvalid`) | four-state on rel2 |
| Flat timing, top and eight engines, extracted | 0 | func SS setup -156.7 ps (955 endpoints, counted inside the engines) and hold -48.2 ps (17), func FF hold -58.6 ps (303), shift SS hold -2.0 ps (1), shift FF hold -9.3 ps (4) (open) | flat-timing on rel2 |
| Outline | 1.2:1, fixed at RTL freeze | 471.16 x 564.96 um, core 469 x 562.8 um, channels 11 um | fixed (specification, section 7.2) |
| Coverage, lines and branches | 90% each | engine 99.85% / 99.30%, top 99.72% / 99.35% | rel2 sign-offs |
| Mutants | 26 of 30 and 14 of 20 | engine 29/30 and 20/20, top 27/30 and 18/20 | rel2 sign-offs |

The SLVT share (limit 35% of cells) was 11.9% on the engine of runs/07 and has not been counted
since.

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels, self-checking benches of both levels (all runs pass), coverage and
mutants at both levels, the engine's sign-off (SIGNOFF PASS on the release run rel2), the ECO stage in the
build chain at both levels with incremental routing that keeps every untouched net, the top's
static IR drop, DRC, LVS, routing and port buffers, gate-level bench runs and equivalence at both
levels, memory BIST, the TAP, scan shift and the four-state simulation on the final netlists of
run rel2, the engine grid in all eight placements at 1.25 times peak, the hand-off views
(`make views`), and `make ci` with its three parts side by side.

Open (each stands in `signoff/pending` with its figure):

- Top setup -109.7 ps, hold -56.3 ps at FF, output hold -9.6 ps, slew on 973 pins, clock-pin
  slew 119.8 ps and port skew 60.6 ps (runs rel1 and rel2). Run r4 (commit 9cc4d18, runs/27)
  brought the routed database to setup -60.5 ps, hold -19.8 ps and 513 slew pins before sign-off;
  its worst setup paths are the dispatcher's, whose launch clock arrives through unbalanced split
  branches of the long clock nets. The failing setup endpoints are the column 0
  read stage into `u_engine0` and `u_engine4`, dispatcher paths and the fan-out of the
  synchronous `core_reset_n` (runs/25 and runs/26). Three top runs have now missed these targets
  (r1, r2 and rel1, runs/24 and runs/25), each with a different fix, and the misses stay listed
  with their best figures. The release run rel2 repeated rel1.
- The top's ECO stage does not converge: its routing among the held wires left 4,434 router
  violations after five iterations and a second attempt, which started again from the patched
  database, was stopped at the stage's budget (runs/25). A trial whose second attempt kept the
  first attempt's clean routes and routed only the 1,638 nets in violations stood at 15,774
  violations after three iterations, no better (runs/26). The top's final database is therefore
  its routed one.
- Flat timing fails in both modes (release run rel2). Up to run rel1 the flat script lost the
  engine part of every net that crosses an engine's boundary, which made hold look up to 83 ps
  worse than it is. Commit 0c461b9 fixed that (runs/26). Flat hold now agrees with the top's
  sign-off within about 10 ps. Flat setup into the engines is worse than the sign-off on the
  engine's views: -156.7 ps against -41.6 ps on `u_dispatcher.cfg_valid` into `u_engine0`,
  because the view gives each input pin one setup value whatever the slew that arrives there
  (456 ps at the engine's first cell on that path). Flat timing is the figure to close against.
- The top's own registers spread over 199 ps of clock arrival at SS, and the column 0 and 1 read
  stages stand 40 to 95 ps after the engines that they feed (runs/26).
- The IR checks hold each engine's M6 straps at the supply. The drop along an engine's M6 straps
  over its SRAM columns, from where the top's M7 straps cross, is counted by neither level; an
  estimate puts the worst placement near 18.2 mV against 18.9 mV (specification, section 8).
- The TAP cannot start or read BIST through APB, and no register names the failing engine or
  SRAM; the tests show the failing engine only by reading the engines' own ports (runs/15).
- The engine's insertion delay holds about 220 ps of delay buffers that balance the register
  tree against the clock gates' branches (specification, section 5.4).
- The four-state check judges `axi_wlast` only while `axi_wvalid` is not 0.
- Cell counts: the engine is 1.9 times the requirements' estimate of 24,000 cells at the
  smallest lane count, and the plan was corrected to 45,000 (runs/01). The top's own logic is
  22,699 cells against the plan's 22,000.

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
| `make engine-eco`, `make top-eco` | the ECO stage on the routed level: repair on extracted parasitics, routing of the changed nets only with every other net held, in rounds (part of the build chain) |
| `make views` | hand-off views of both levels into `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode |
| `make signoff` | every level to GDS, a full `signoff run` of each, then the project's own checks below |
| `make scan-sim-engine`, `make scan-sim-top` | shift simulation through every scan chain of the final netlists |
| `make four-state` | Icarus simulation of the top's final netlist with `jtag_tck` stopped and `jtag_trst_n` low: no control output unknown after reset |
| `make flat-timing` | the top and the eight engines timed flat in `sta`, both modes, slow and fast corners |
| `make bist-sim-engine`, `make bist-sim-top`, `make tap-sim-top` | memory BIST and the TAP on the final netlists, with a stuck SRAM cell in a simulation model |
| `make ir-placements` | static IR of the eight engine placements at 1.25 times peak, the grid held to its floorplan, and the IR maps |
| `make cases` | regenerate `tests/cases` from the reference model |

Build results go to `build/`, which may be a link to a cache folder. `make ci` runs its engine,
top and layout parts side by side. From a clean clone on 15 cores it took 8.0 minutes for
commit 2a14ed9 on an otherwise idle machine, and 9.5 and 12.4 minutes for commits 7821d62 and
3602739 while other runs shared the machine, and 16.2 minutes for commit 9cc4d18 beside a
twelve-thread flow run.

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
