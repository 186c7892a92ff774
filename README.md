# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Top after detailed routing, release run rel6](runs/top_route.png)

**The design is not signed off.** The latest release run, rel6 (runs/32), is `make signoff
THREADS=12` of commit da8b5b7 with a new, empty `build/`, whose engine stages were built first
in the same folder by `make engine-views THREADS=12` from the same engine inputs. It built both
levels through routing, the ECO stage and the hand-off views, signed off both levels and ran the
project's checks. The engine gives **SIGNOFF PASS** with setup +9.5 ps, as in rel5. The top
gives SIGNOFF FAIL in the release run, because the narrowed pending rows did not yet list its
new hold misses and its figures had moved from the record; a second sign-off of the same
database with those rows and `--record` gives SIGNOFF OPEN. Its misses are setup -86.1 ps at SS
(81 endpoints), hold -10.1 ps at SS, -5.2 ps at FF and -2.5 ps at TT in both modes, slew on 395
pins and clock-pin slew 86.7 ps at TT, each now listed in `signoff/pending` under the item that
it fails. The top's ECO round was again dropped unrouted at the stage's 50-minute budget. Flat
timing across both levels fails with setup -86.1 ps at SS and hold -10.1 ps at SS, -5.2 ps at FF
in `func` and -5.7 ps at FF in `shift`, and the top's placement regions reach 65.2% utilization
on the final database, so the run ended with make's error after 4 hours 47 minutes from the
engine's start. RTL freeze is declared with the RTL of commit 0a8f036, the changes since are
listed in the specification (section 9.2), and the outline is fixed at 471.16 x 564.96 um.
Release 1.0 (tag `v1.0`, commit 0c461b9, runs/26) is the previous release, and rel5 (commit
a8f449f, runs/29) the previous release run.

Rel6 carries three repairs of the top's RTL (specification, section 9.2), each with a test in the
top bench that failed on the RTL before it. A `rst_n` just after the snapshot's acknowledge no
longer both records FRAME_ABORT and runs the frame again (`ack_reset`), a BIST request held with
`jtag_tck` stopped no longer runs again after every `rst_n` (`bist_reset`), and MBIST_START takes
effect on the falling edge of `jtag_tck` in Update-DR (`update_dr`). The new RTL gave a new
synthesis and layout, so the top's figures moved from rel5's: setup from -60.5 to -86.1 ps, hold
at FF from -19.8 to -5.2 ps, slew from 513 to 395 pins and clock-pin slew from 120.6 to 86.7 ps.

Rel6 also judges more than rel5 did. The pending rows of the top's slack check name each item
that fails, so a new miss fails the sign-off. That showed hold misses at SS and in `shift`
that rel5's single row would have covered, and they are now listed with their cause: scan hops between
clock-gate branches and the `pclk` register branch, whose clock arrives 75.5 ps later at SS
(runs/32). `make signoff` runs the floorplan check on the top as placed and as finished
(`check-floorplan-top`). Every item passes on both databases except the utilization of the
top's placement regions on the final database, 65.2% against 58% within 3 points (58.5% as
placed).

Runs/31 compares the global routes with the extracted wires of rel5 and trial t1 net by net. The
setup and slew misses come from a tail of long parallel runs whose coupling the global-route
estimate does not see, worst the wires across the lower engine row, and from the synchronous
core reset, whose buffer in front of the south strip's registers sits in the strip, so that the
reset of the spine's reader flags crosses the row twice. Trials t1 to t3 (runs/30, runs/31)
tried a clock-net split, an M7 spacing rule, repair margins on global routes and keeping the
reset's gates out of the strip, and none was taken into the release flow.

## Targets and results

The following table gives each target with its measured figure. Every figure comes from the
release run rel6 (commit da8b5b7) unless the row names another run. Rel6's engine repeated the
engine of rel5 and release 1.0 line for line, so the specification's engine figures named for
rel1 and rel4 hold for it. The top's figures are rel6's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,666 | rel6 engine sign-off (bench) |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,889, 128 reads outstanding at peak | rel6 top sign-off (bench) |
| Engine cells, LANES = 16 | plan 45,000 (locked ceiling 90,000) | 44,384 after synthesis, 46,757 placed, 41,457 logic cells | rel6 engine sign-off |
| Engine setup at SS, 5% OCV, extracted | 0 | +9.5 ps, after the ECO stage (-35.6 ps on the routed database) | rel6 engine sign-off |
| Engine hold, FF / TT / SS | 0 | +3.9 / +13.7 / +15.7 ps | rel6 engine sign-off |
| Engine insertion delay, SS / TT / FF | reported | mean 416 / 306 / 244 ps; the view's clock-tree paths 353 to 423 ps at SS, 262 to 320 ps at TT, 211 to 262 ps at FF | rel6 engine sign-off and views (specification, section 5.4) |
| Engine clock skew and port skew (SS) | port registers within 5% of the period | 51 ps, 25.6 ps | rel6 engine sign-off |
| Engine clock slew at TT | at most 60 ps | 30.3 ps | rel6 engine sign-off |
| Engine slew | 320 ps | no pin over | rel6 engine sign-off |
| Engine utilization | 53% placed | 53.6% placed; 66.4% of the placeable area after the tree, repair and routing | floorplan check (runs/05), rel6 engine sign-off |
| Engine static IR at workload power | 0.6% (engine share of 3% at 1.25x peak) | VDD 0.317% (2.22 mV), VSS 2.07 mV, 47.8 mW | rel6 engine sign-off |
| Engine DRC, LVS, routing | no class beyond a stock block's | 0 violations (27,818 markers of the stock classes), LVS clean, 0 router violations | rel6 engine sign-off |
| Engine RTL against final netlist | equal | passes (6,354 of 6,389 register next states proved equal, no difference in 64 random runs of 20,000 cycles) | rel6 engine sign-off |
| Engine memory BIST on the final netlist | March C- passes, a stuck cell fails | pass in 2,564 cycles, a stuck cell in each of the 7 SRAMs reported | bist-sim-engine on rel6 |
| Engine scan | two chains, one clock | 3,170 + 3,169 flops (chain 1 inverts), shift simulation passes on the final netlist | scan-sim-engine on rel6 |
| One engine grid in all eight placements, 1.25x peak | 3% of 0.63 V (18.9 mV) per rail | worst `u_engine5` VDD 9.01 mV (1.43%), `u_engine6` VSS 7.60 mV (1.21%); engine grid on M1 to M6 identical to its floorplan's | ir-placements on rel6 |
| Top own cells | plan 22,000 (locked ceiling 44,000) | 24,028 after synthesis, 22,545 logic cells, 44,201 placed | rel6 top sign-off |
| Top setup, SS / TT / FF, extracted, engines as views | 0 | -86.1 ps at SS, 81 endpoints, TNS -2.11 ns, from the core reset, inside the dispatcher and inside the reader (open); +105.4 ps at TT; +167.6 ps at FF | rel6 top sign-off |
| Top hold, FF / TT / SS, extracted, both modes | 0 | -5.2 / -2.5 / -10.1 ps in both modes, 30 endpoints at FF and 14 at SS, scan hops whose capture clock is later than the launch clock (open); output hold met | rel6 top sign-off |
| Top port skew (SS) | port registers within 45 ps of the mean | 42.6 ps at SS, 36.0 ps at TT, 32.4 ps at FF, no port register over | rel6 top sign-off |
| Top slew | 320 ps | 395 pins at SS (66 at TT, 57 at FF), worst 0.479 ns (open) | rel6 top sign-off |
| Top clock slew at TT | at most 60 ps | 86.7 ps on 23 register clock pins (open) | rel6 top sign-off |
| Top constrained endpoints | none unconstrained | 0 in both modes | rel6 top sign-off |
| Top static IR at workload power | 1.8% (top share of 3% at 1.25x peak) | VDD 1.16% (8.14 mV), VSS 0.81% (5.67 mV) at 393.9 mW | rel6 top sign-off |
| Top routing, DRC, LVS | 0 violations, no class beyond a stock block's | 0 router violations; DRC clean in 548 of 2,736 windows (587,376 markers of the stock classes); LVS clean (metal traced to pins) | rel6 top sign-off |
| Top memory BIST and TAP on the final netlist | BIST over 56 SRAMs through the TAP, a stuck cell fails; IDCODE, BYPASS, every instruction with TRST low and TCK stopped | all pass (BIST over 56 SRAMs through the TAP, a stuck cell reported; TAP instructions); BIST cannot be started or read through APB, which only shows it busy | bist-sim-top, tap-sim-top on rel6 |
| Top scan | two own chains and the engines' 16 | 18 chains, 57,225 flops, shift simulation passes | scan-sim-top on rel6 |
| Four-state simulation, TCK stopped and TRST low | no control output unknown after reset | 11 control outputs known (`axi_wlast` judged only while `axi_wvalid`) | four-state on rel6 |
| Flat timing, top and eight engines, extracted | 0 | func SS setup -86.1 ps (229 endpoints, counted inside the engines), func SS hold -10.1 ps (14), func FF hold -5.2 ps (30), shift FF hold -5.7 ps (1) (open); shift SS passes | flat-timing on rel6 |
| Outline | 1.2:1, fixed at RTL freeze | 471.16 x 564.96 um, core 469 x 562.8 um, channels 11 um | fixed (specification, section 7.2) |
| Coverage, lines and branches | 90% each | engine 99.85% / 99.30%, top 99.72% / 99.35% | rel6 sign-offs |
| Mutants | 26 of 30 and 14 of 20 | engine 29/30 and 20/20, top 27/30 and 19/20 | rel6 sign-offs |

| SLVT share | at most 35% of cells | engine 12.3% of 46,757, top 6.3% of 44,201 (own cells) | floorplan check on rel6's final databases |
| Top floorplan: outline, rows, keep-out, layers, pins, chains | the specification's floorplan and scan targets | all pass on the placed and the final database; no cell, supply shape or signal wire below M8 over the keep-out | check-floorplan-top on rel6 |
| Top utilization of its placement regions | 58% | 58.5% placed (passes); 65.2% on the final database (open) | check-floorplan-top on rel6 |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels, self-checking benches of both levels (all runs pass, among them
`ack_reset`, `bist_reset` and `update_dr` for the three RTL repairs of rel6), coverage and
mutants at both levels, the engine's sign-off (SIGNOFF PASS in release run rel6, as in rel5 and
release 1.0), the ECO stage in the build chain at both levels with incremental routing that
keeps every untouched net, the top's port skew, static IR drop, DRC, LVS, routing and port
buffers, gate-level bench runs and equivalence at both levels, memory BIST, the TAP, scan shift and the four-state simulation on the final netlists
of run rel6, the top's floorplan, keep-out, layers, pins and chains on its placed and final
databases, the hand-off views (`make views`), one `make signoff` that runs every sign-off and
check (rel6), and `make ci` with its three parts side by side.

Open (each stands in `signoff/pending` with its figure):

- Top setup -86.1 ps at SS (81 endpoints), hold at SS, FF and TT in both modes (-10.1, -5.2 and
  -2.5 ps), slew on 395 pins and clock-pin slew 86.7 ps (release run rel6, runs/32). The setup
  misses come from the synchronous core reset, whose buffer in front of the south strip's
  registers sits in the strip so that the reset of the reader, its flags and the read columns
  crosses the lower engine row twice (runs/31), from the dispatcher's noise_index registers,
  whose launch clock arrives after the capture clock through split branches of the register tree,
  and from paths inside the reader that were not traced further. The hold misses are scan hops
  whose capture clock is later than the launch clock: at FF between the read generators, the
  dispatcher and the writer's slots, and at SS between the `pclk` clock-gate branches and the
  `pclk` register branch, which arrives 75.5 ps later there through nine delay buffers. The slew
  misses are long wires across the lower engine row and repair wires between the spine, the south
  strip and the engines, whose routed capacitance exceeds the global-route estimates where they
  run beside other long wires (runs/31). Five top attempts, each with a different fix, have
  missed these targets: r1 and r2 (runs/24), rel1 (runs/25), the clock-branch trim with repair
  on global routes of r4, rel4 and rel5 (runs/27 to runs/29), and trials t1 to t3 (runs/30,
  runs/31). Rel5 reached setup -60.5 ps on the RTL before rel6's repairs; rel6's figures are
  those of the current design.
- Clock-pin slew: its cause is the far-load split of the tree stage, which drives scattered
  registers from one buffer over long nets that placement estimates read as fast. Trial t1
  (runs/30) split such nets into groups of at most 40 um (`CLOCK_NET_SPAN`) and took the worst
  routed register clock pin at the slow corner from 126.7 to 57.6 ps on an extraction outside
  the sign-off, but its routed setup came out at -108.1 ps. The option stays at 0 in the release
  flow until setup holds through routing with it.
- The top's ECO stage does not converge. In rel6 it repaired the routed database on estimates to
  setup +11.1 ps and hold +2.8 ps, its routing among the held wires left 2,673 router violations,
  743 of them on held nets, and its second attempt was stopped at the stage's 50-minute budget,
  as in rel1, rel2, rel4 and rel5. The top's final database is therefore its routed one.
- The utilization of the top's placement regions is 65.2% on the final database against 58%
  within 3 points, and 58.5% as placed, which passes (check-floorplan-top, rel6). The tree stage
  and the repairs after placement add the difference.
- Flat timing fails (release run rel6): func SS setup -86.1 ps on 229 endpoints and hold -10.1 ps, func FF hold -5.2 ps and shift FF hold -5.7 ps. Flat `shift` at SS passes where the sign-off fails hold on hops from registers behind clock gates, likely because OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the flat run leaves those registers untimed (not verified). Flat setup into the engines is worse
  than the sign-off on the engine's views, because the view gives each input pin one setup value
  whatever the slew that arrives there (runs/26, section 3). Flat timing is the figure to close
  against.
- The top's own registers spread over 168 ps of clock arrival at SS (clock skew in rel6's
  sign-off).
- The IR checks hold each engine's M6 straps at the supply. The drop along an engine's M6 straps
  over its SRAM columns, from where the top's M7 straps cross, is counted by neither level; an
  estimate puts the worst placement near 18.2 mV against 18.9 mV (specification, section 8).
- The TAP cannot start or read BIST through APB, and no register names the failing engine or
  SRAM; the tests show the failing engine only by reading the engines' own ports (runs/15).
- The engine's insertion delay holds about 220 ps of delay buffers that balance the register
  tree against the clock gates' branches (specification, section 5.4).
- The four-state check judges `axi_wlast` only while `axi_wvalid` is not 0.
- Five mutants survived rel6's mutant checks, within their thresholds, one at the engine and
  four at the top. They are the five of rel4 and rel5 that change nothing that a port or
  register shows (specification, section 6.3).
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
| `make engine-eco`, `make top-eco` | the ECO stage on the routed level: repair on extracted parasitics, routing of the changed nets only with every other net held, in rounds (part of the build chain) |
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
beside release run rel6.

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
