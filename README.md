# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Top after detailed routing, run top-branch](runs/top_route.png)

The design is **not signed off**. Both levels are routed to GDS and have been run through the
full `signoff` command. The engine gives SIGNOFF OPEN with five items open (runs/07, commit
801f2a9). The top, routed with no violation on a clock tree that balances the engines'
insertion delay (runs/10, flow of commit 730c2d3), gives SIGNOFF OPEN with setup, hold, slew,
clock slew, port skew, two port buffers and IR drop open, and flat timing across both levels
fails at both corners. The timing checks were run again on that routed top with the
constraints and engine views of commit 34a7b09 (runs/11): the scan-input and shift-mode reset
misses and the unconstrained scan outputs are gone, and the worst setup path is now the read
broadcast to the far engines. An ECO stage for the remaining layout items exists
(`make top-eco`), but its routing has not completed, so nothing from it is signed off. RTL
freeze is declared with the RTL of commit 0a8f036, and the outline is fixed at 471.16 x
564.96 um (`doc/specification.rst`, sections 7.2 and 9.2).

## Targets and results

The following table gives each target with its measured figure and the run that gave it. The
engine's sign-off figures are from its third full run (runs/07, commit 801f2a9), the top's from
its second full run on run top-branch (runs/10, flow of commit 730c2d3), both recorded in
`runs/signoff.csv`. Rows marked "top timing checks" come from the timing checks run again on
the same routed top with the constraints and engine views of commit 34a7b09 (runs/11). Runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,666 | engine sign-off (bench) |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,869, 128 reads outstanding at peak | CI trial of 12cf00b (bench, mctf_top) |
| Engine cells, LANES = 16 | plan 24,000 (locked ceiling 48,000) | 44,972 after synthesis, 51,714 placed after the tree and hold repair | engine sign-off |
| Engine setup at SS, 5% OCV, extracted | 0 | -6.7 ps on 4 SRAM write-data pins, TNS -15 ps (open) | engine sign-off |
| Engine hold, FF / TT / SS | 0 | +5.9 / +14.9 / +25.2 ps | engine sign-off |
| Engine clock latency, skew, port skew (SS) | port registers within 30 ps of the mean | 413 ps, 64 ps, 36 ps | engine sign-off |
| Engine clock slew at TT | at most 60 ps | 65.2 ps on 4 of 6,340 pins (open) | engine sign-off |
| Engine utilization | 53% | 53.6% placed, 59.4% after the tree and hold repair | engine, floorplan check |
| SLVT share of engine cells | at most 35% | 11.9% | floorplan check on the final engine |
| Engine static IR at workload power | 0.6% (engine share of 3% at 1.25x peak) | 0.32% (2.2 mV), 48.5 mW | engine sign-off |
| Engine DRC, LVS, routing | no class beyond a stock block's | 0 violations (28,626 markers of the stock class), LVS clean, 0 router violations | engine sign-off |
| Engine scan | two chains, one clock | 3,170 + 3,170 flops, shift simulation passes on the final netlist | scan-sim-engine |
| Top own cells | plan 15,000 (locked ceiling 30,000) | 21,837 after synthesis, 37,646 after the tree, 7,542 hold buffers and routing (taps and fill left out) | top sign-off |
| Top setup, SS / TT / FF, extracted, engines as views | 0 | -227.8 ps at SS on the read broadcast into `u_engine7`, 594 endpoints, TNS -34.9 ns; -3.1 ps at TT; met at FF (open) | top timing checks |
| Top hold, FF / SS, extracted, both modes | 0 | -74.5 / -54.5 ps from engine outputs into the read master's generators, 704 endpoints at FF (open) | top timing checks |
| Top clock latency and port skew (SS) | port registers within 45 ps of the mean | 990 ps mean, the south strip's port registers up to 135 ps late (open) | top timing checks |
| Top slew | 320 ps | 1.65 ns on wires across the lower engine row, 1,260 pins (open) | top sign-off |
| Top clock slew at TT | at most 60 ps | 264 ps on 18 register clock pins of four long tree nets (open) | top sign-off |
| Top constrained endpoints | none unconstrained | 0 in both modes (was 16 `scan_out` ports) | top timing checks |
| Top static IR at workload power | 1.8% (top share of 3% at 1.25x peak) | VDD 2.31%, VSS 9.06% at 399 mW (open) | top sign-off |
| Top routing, DRC, LVS | 0 violations, no class beyond a stock block's | 0 router violations after 13 iterations; DRC clean in the 548 of 2,736 windows that the check draws (476,182 markers of the stock classes); LVS clean (metal traced to pins) | run top-branch, top sign-off |
| Top scan | two own chains and the engines' 16 | 18 chains, 56,192 flops, shift simulation passes on the final netlist | scan-sim-top on run top-branch |
| Four-state simulation, TCK stopped and TRST low | no control output unknown after reset | 11 control outputs known (`axi_wlast` judged only while `axi_wvalid`), on the final netlist | four-state on run top-branch |
| Flat timing, top and eight engines, extracted | 0 | func SS setup -214.3 ps, func FF hold -176.8 ps, shift hold -119.6 ps at SS and -175.3 ps at FF (open) | flat-timing on run top-branch with the constraints of 34a7b09 |
| Outline | 1.2:1, fixed at RTL freeze | 471.16 x 564.96 um, core 469 x 562.8 um, channels 11 um | fixed (specification, section 7.2) |
| Coverage, lines and branches | 90% each | engine 99.8% / 99.3%, top 99.7% / 99.3% | CI trial of 12cf00b |
| Mutants | 26 of 30 and 14 of 20 | engine 29/30 and 19/20, top 28/30 and 18/20 | CI trial of 12cf00b |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels (frozen), self-checking benches of both levels (all runs pass),
coverage and mutants at both levels in CI, the engine routed to GDS with its abstract and
timing views, the engine's DRC, LVS, IR drop, power, gate-level bench runs and equivalence, the
top routed to GDS with no router violation, the top's LVS, equivalence, gate-level bench runs,
structure and crossings, the top's timing from the scan inputs and of the shift-mode resets,
the top's constrained endpoints, the scan shift and four-state simulations on both final
netlists, and the early sign-off runs and floorplan check in CI.

Open (each stands in `signoff/pending` with its figure):

- Engine: slew on the `test_mode` net to the clock gates (0.69 ns against 0.32 ns) and the
  unbuffered `scan_out` ports, both left by the flow's case analysis on `test_mode`. An ECO that
  buffers them rerouted every net of the engine and was stopped (runs/07).
- Engine: -6.7 ps setup on four write-data pins of `u_band_even`, and 65.2 ps clock slew on
  four register clock pins.
- Engine: the `rtl` check finds differences between the RTL and the final netlist in its
  random comparison, with 204 RTL registers left without a partner, while equivalence between
  the synthesised and final netlists and all 20 gate-level bench runs pass. The cause has not
  been found.
- Top timing. The engines reach their clock pins at about 480 ps through up to 570 um of wire,
  so the top's registers sit near 900 ps to meet the engines' 400 ps of insertion delay, and the
  5% derates on that tree cost about 70 ps on every port path (specification, section 5.4).
  With the constraints of commit 34a7b09, setup misses by 227.8 ps at SS where the read
  broadcast reaches the far engines, hold by 74.5 ps at FF where the engines' outputs reach
  nearby spine registers, and the south strip's port registers stand up to 135 ps after the
  mean clock arrival (runs/11). Flat timing fails in both modes at both corners.
- Top slew and clock slew: 1,260 pins over at SS on wires from the spine to the south strip,
  which were held unbuffered through placement repair, and 264 ps of clock slew at TT on 18
  register pins of four long tree nets. `scan_out[16]` and `scan_out[17]` have no port buffer.
- The ECO stage (`flow/top/eco.tcl`, `flow/top/eco_route.tcl`) delays each engine's clock,
  moves the late branches up the tree, buffers the slow clock pins and the two ports, and
  repairs slew, setup and hold on extracted parasitics. Its own session estimated setup at
  -90.0 ps and hold at +10.0 ps before routing, but routing the result has not completed
  (runs/11), and nothing from it is signed off. The same edits made in the clock-tree stage of
  a run from synthesis did not clear global-route overflow either (runs/14).
- Top IR drop: VDD 2.31% and VSS 9.06% against 1.8%. The VSS miss is the first spine row's VSS
  rail, which gets no via to M5 along the lower engine row because it lies 0.04 um outside the
  engines' grid halo. On copies of the routed top, a 1.9 um halo with denser M8 and M9 straps
  and feed points on every strap under each bump gave VDD 1.50% and VSS 1.05% (runs/13). The
  change needs a run from the floorplan and has not been made in the flow.
- Engine ECO: a second trial of the engine's four open items stopped twice in detailed routing,
  because the routed engine read back into a fresh session stops the router on an untouched net
  (DRT-1231) and it then reroutes the whole engine (runs/12).
- The four-state check judges `axi_wlast` only while `axi_wvalid` is not 0, because it travels
  with the write data, which has no reset, and AXI reads it only with WVALID.
- Cell counts: the engine is 1.9 times its planned 24,000 cells at the smallest lane count
  (runs/01_trial_synthesis.rst), which also made the engine 108 um wide instead of 85 um and
  the die larger than planned.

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
| `make top-eco`, `make top-eco-finish` | the ECO stage on the routed top, then its GDS (not yet routed in a run) |
| `make signoff` | every level to GDS, a full `signoff run` of each, then the project's own checks below |
| `make scan-sim-engine`, `make scan-sim-top` | shift simulation through every scan chain of the final netlists |
| `make four-state` | Icarus simulation of the top's final netlist with `jtag_tck` stopped and `jtag_trst_n` low: no control output unknown after reset |
| `make flat-timing` | the top and the eight engines timed flat in `sta`, both modes, slow and fast corners |
| `make cases` | regenerate `tests/cases` from the reference model |

Build results go to `build/`, which may be a link to a cache folder. `make ci` took 32
minutes from a clean clone of 70ca72c on 15 cores, beside the top's global routing, most of it
in the top's mutants and the engine's synthesis and placement.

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
