# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Top after detailed routing, run r2](runs/top_route.png)

The design is **not signed off**. Both levels were rebuilt from an empty `build/` on twelve
threads: the engine as run engine-r1 (RTL of commit e545f51, flow of commit 869323a, runs/23)
and the top on its views as run r2 (flow of commit b6a6f49, runs/24). Both routed with no
router violations and were signed off with `signoff run --record`. The engine passes every check
but setup (-35.6 ps on one 61-load net) and slew (six pins of the `test_mode` net). The ECO
stage, now in the build chain at both levels (`flow/common/eco.tcl`), took the routed engine to
+9.4 ps of setup and no slew violation on its own extraction, routing 81 changed nets around
47,463 held ones. That result has not been signed off. The top fails setup by 172.0 ps and hold
by 53.0 ps at FF, with 966 pins over the slew limit, and its ECO round had not finished. RTL
freeze is declared with the RTL of commit 0a8f036, the changes since are listed in the
specification (section 9.2), and the outline is fixed at 471.16 x 564.96 um.

## Targets and results

The following table gives each target with its measured figure and the run that gave it.
Engine rows come from the sign-off of run engine-r1 and top rows from the sign-off of run r2,
both recorded in `runs/signoff.csv`, unless the row names another run. No release run has been
made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,666 | engine-r1 sign-off (bench) |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,889, 128 reads outstanding at peak | r2 sign-off (bench) |
| Engine cells, LANES = 16 | plan 45,000 (locked ceiling 90,000) | 44,384 after synthesis, 46,742 placed, 41,457 logic cells | engine-r1 sign-off |
| Engine setup at SS, 5% OCV, extracted | 0 | -35.6 ps, 66 endpoints, TNS -1.18 ns, all behind one 61-load net (open); +9.4 ps after the ECO stage on its own extraction, not yet signed off | engine-r1 sign-off, ECO trial (runs/23) |
| Engine hold, FF / TT / SS | 0 | +3.3 / +12.4 / +15.3 ps | engine-r1 sign-off |
| Engine insertion delay, SS / TT / FF | reported | 398 to 457 ps / 289 to 340 ps / 229 to 274 ps (mean 422 / 310 / 247 ps) | engine-r1 sign-off database (specification, section 5.4) |
| Engine clock skew and port skew (SS) | port registers within 5% of the period | 52 ps, 26 ps | engine-r1 sign-off |
| Engine clock slew at TT | at most 60 ps | 30.2 ps | engine-r1 sign-off |
| Engine slew | 320 ps | 6 pins at 0.381 ns on the test_mode net to 21 clock gates (open); 0 after the ECO stage | engine-r1 sign-off, ECO trial |
| Engine utilization | 53% placed | 53.6% placed; 66.4% of the placeable area after the tree, repair and routing | floorplan check (runs/05), engine-r1 sign-off |
| Engine static IR at workload power | 0.6% (engine share of 3% at 1.25x peak) | VDD 0.317% (2.2 mV), VSS 0.295%, 47.8 mW | engine-r1 sign-off |
| Engine DRC, LVS, routing | no class beyond a stock block's | 0 violations (27,791 markers of the stock classes in 40 of 198 windows), LVS clean, 0 router violations | engine-r1 sign-off |
| Engine RTL against final netlist | equal | passes (35 of 19,835 compare points on 20,000 random cycles) | engine-r1 sign-off |
| Engine memory BIST on the final netlist | March C- passes, a stuck cell fails | pass in 2,564 cycles, a stuck cell in each of the 7 SRAMs reported | bist-sim-engine on run engine-r1 |
| Engine scan | two chains, one clock | 3,170 + 3,169 flops (chain 1 inverts), shift simulation passes on the final netlist | scan-sim-engine on run engine-r1 |
| One engine grid in all eight placements, 1.25x peak | 3% of 0.70 V (21.0 mV) per rail | worst `u_engine5` VDD 9.01 mV (1.29%), `u_engine6` VSS 7.60 mV (1.09%); engine grid unchanged from its floorplan | ir-placements on runs r2 and engine-r1 (runs/24) |
| Top own cells | plan 22,000 (locked ceiling 44,000) | 24,199 after synthesis, 22,699 logic cells | r2 sign-off |
| Top setup, SS / TT / FF, extracted, engines as views | 0 | -172.0 ps at SS, 276 endpoints, TNS -10.72 ns (open); +0.6 ps at TT; +90.4 ps at FF | r2 sign-off |
| Top hold, FF / SS, extracted, both modes | 0 | -53.0 / -37.6 ps, 382 endpoints at FF, scan paths across the spine (open); output hold -3.4 ps at FF on 14 `axi_wdata` bits (open) | r2 sign-off |
| Top port skew (SS) | port registers within 45 ps of the mean | south strip up to 53.7 ps, 110 of 501 over (open) | r2 sign-off |
| Top slew | 320 ps | 966 pins at SS, worst 0.676 ns (open) | r2 sign-off |
| Top clock slew at TT | at most 60 ps | 112.1 ps on 32 register clock pins (open) | r2 sign-off |
| Top constrained endpoints | none unconstrained | 0 in both modes | r2 sign-off |
| Top static IR at workload power | 1.8% (top share of 3% at 1.25x peak) | VDD 0.99% (6.93 mV), VSS 0.75% (5.28 mV) at 393.9 mW, with the feed points read from the built straps | r2, IR check rerun alone after the feed-point fix |
| Top routing, DRC, LVS | 0 violations, no class beyond a stock block's | 0 router violations; DRC clean in 548 of 2,736 windows (586,012 markers of the stock classes); LVS clean (metal traced to pins) | r2 sign-off |
| Top memory BIST and TAP on the final netlist | BIST over 56 SRAMs through the TAP, a stuck cell fails; IDCODE, BYPASS, every instruction with TRST low and TCK stopped | all pass; BIST cannot be started or read through APB, which only shows it busy | bist-sim-top, tap-sim-top on run r2 |
| Top scan | two own chains and the engines' 16 | 18 chains, 57,224 flops, shift simulation passes | scan-sim-top on run r2 |
| Four-state simulation, TCK stopped and TRST low | no control output unknown after reset | 11 control outputs known (`axi_wlast` judged only while `axi_wvalid`) | four-state on run r2 |
| Flat timing, top and eight engines, extracted | 0 | func SS setup -171.8 ps (1,025 endpoints) and hold -56.1 ps, func FF hold -72.5 ps, shift SS hold -2.2 ps, shift FF hold -44.8 ps (open) | flat-timing on runs r2 and engine-r1 |
| Outline | 1.2:1, fixed at RTL freeze | 471.16 x 564.96 um, core 469 x 562.8 um, channels 11 um | fixed (specification, section 7.2) |
| Coverage, lines and branches | 90% each | engine 99.85% / 99.30%, top 99.72% / 99.35% | runs of the RTL of e545f51 and 03ab735 |
| Mutants | 26 of 30 and 14 of 20 | engine 29/30 and 20/20, top 27/30 and 18/20 | runs of the RTL of e545f51 and 03ab735 |

The SLVT share (limit 35% of cells) was 11.9% on the engine of runs/07 and has not been counted
on run engine-s5.

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels, self-checking benches of both levels (all runs pass), coverage and
mutants at both levels, the engine's hold, clock slew, port skew, RTL comparison, DRC, LVS, IR
drop and power, the top's port buffers, gate-level bench runs and equivalence at both levels,
memory BIST, the TAP, scan shift and the four-state simulation on the final netlists of runs
engine-r1 and r2, the top's static IR drop and the engine grid in all eight placements at 1.25 times peak (runs
r2 and engine-r1), and `make ci` with its three parts side by side.

Open (each stands in `signoff/pending` with its figure):

- Engine setup and slew (run engine-r1): -35.6 ps behind the 61-load net of
  `u_search.patch_tag_word[0][5]`, and 0.381 ns on the `test_mode` net to 21 clock gates. The
  ECO stage clears both on its own extraction (+9.4 ps) and is now in the build chain, but its
  result has not been signed off.
- Top setup -172.0 ps, hold -53.0 ps at FF, output hold -3.4 ps, slew on 966 pins, clock-pin
  slew 112.1 ps and port skew 53.7 ps (run r2). The causes found are the column 0 read stage,
  clocked 170 ps late through a long leaf and its gate's subtree, long dispatcher and
  `row_ready` wires, clock-gate enables from the AXI ready inputs, and scan paths across the
  spine (runs/24). The top's ECO round routes 6,331 nets among the held wires and converges
  slowly (5,926 router violations after nine iterations).
- Flat timing fails in both modes at both corners on runs r2 and engine-r1, by -2.2 ps of hold
  in shift mode at SS and by up to -171.8 ps of setup in func mode.
- The TAP cannot start or read BIST through APB, and no register names the failing engine or
  SRAM; the tests show the failing engine only by reading the engines' own ports (runs/15).
- The engine's insertion delay holds about 220 ps of delay buffers that balance the register
  tree against the clock gates' branches (specification, section 5.4).
- The four-state check judges `axi_wlast` only while `axi_wvalid` is not 0.
- Cell counts: the engine is 1.9 times the requirements' estimate of 24,000 cells at the
  smallest lane count, and the plan was corrected to 45,000 (runs/01). The top's own logic is
  22,699 cells against the plan's 22,000.
- No release run (`make signoff` from an empty `build/`, with the ECO stages in the chain) has
  been made, so there is no release 1.0.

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
top and layout parts side by side and took 9.6 minutes from a clean clone of commit 44ec480 on
15 cores, beside an engine flow run on twelve threads.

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
