# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Engine after detailed placement, run engine16](runs/engine16_place.png)

The design is **not signed off**. It is at the trial-netlist stage: the RTL, benches,
constraints and flow through placement are in place at full size, and the engine's placed
timing does not yet meet the clock.

## Targets and results

The following table gives each target with its measured figure, the run that gave it, and the
commit of that run. Runs are described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,667 | bench-engine, 6678d3d |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,870 | bench-top, 6678d3d |
| Engine cells, LANES = 16 | plan 24,000 (locked ceiling 48,000) | 42,123 after synthesis, 45,037 placed | synth16, engine16 |
| Engine setup slack at SS after placement | at least -45 ps (trial), 0 at sign-off | -140.6 ps, TNS -69.4 ns | engine16, 75dbdcb |
| Engine utilization after placement | 53% | 53.5% | engine16 |
| SLVT share of engine cells | at most 35% | 6.6% | engine16 |
| Top own cells | plan 15,000 (locked ceiling 30,000) | about 21,100 (trial, on an estimated engine abstract) | top trial |
| Corners, clocks, uncertainty, I/O budgets | as in `doc/specification.rst` section 9 | constrained, not yet timed after routing | none |
| Static IR at 1.25x peak | at most 3% per rail | not measured | none |
| DRC, LVS, antennas | clean | not run | none |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels, self-checking benches of both levels (all runs pass), mutants
at the engine, the flow of both levels through placement on a designed floorplan, and the
floorplan and scan check.

Open, each with its figure in `signoff/pending`: engine placed timing (-140.6 ps), engine and
top cell counts above plan, the top's placement on real engine views, clock trees, routing,
GDS, sign-off at both levels, the IR analysis, RTL freeze and the final outline.

## Use

Tools needed on the machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: model check, lock, design, bench and mutants at both levels, engine through global placement, the floorplan check and the early sign-off run |
| `make bench` | the benches of both levels on the RTL |
| `make engine-place` | engine flow through detailed placement (stages rerun only when their inputs' content changes) |
| `make signoff` | every level to GDS and a full `signoff run` of each |
| `make cases` | regenerate `tests/cases` from the reference model |

Build results go to `build/`, which may be a link to a cache folder.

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
| `scripts/` | the project's own checks and helpers |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and run records |
