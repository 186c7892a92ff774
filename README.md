# Barchan-MCTF

Barchan-MCTF is the motion-compensated temporal filter of a phone camera ISP. It reads 12-bit
Bayer raw frames of 8K30 video from DRAM, finds a motion vector for every 16 x 16 block by a
coarse full search on a green pyramid and two refinements, smooths the vector against its
neighbours, and blends the shifted previous filtered frame into each pixel with a Kalman-style
gain from a noise model and a stored 4-bit weight. The top level `mctf_top` holds eight
hardened `mctf_engine` partitions, one per vertical stripe, a 256-bit AXI4 read master, a
128-bit AXI4 write master, the block-row dispatcher, the noise-model table, an APB register
file and a JTAG TAP. It is implemented in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Engine after detailed placement, run engine](runs/engine_place.png)

The design is **not signed off**. It is at the trial-netlist stage: the RTL, benches,
constraints and flow through placement are in place at full size, and the engine meets the
clock at the slow corner after placement. No level has been routed or run through a full
sign-off yet, and RTL freeze has not been declared.

## Targets and results

The following table gives each target with its measured figure, the run that gave it, and the
commit of that run. Runs are described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block period, sustained workload (engine bench) | at most 2,048 cycles | 1,666 | CI trial of c76c8a8 (bench, mctf_engine) |
| Block period, sustained workload (top bench, 512-cycle read latency) | at most 2,048 cycles | 1,869, 128 reads outstanding at peak | CI trial of c76c8a8 (bench, mctf_top) |
| Engine cells, LANES = 16 | plan 24,000 (locked ceiling 48,000) | 44,979 after synthesis, 44,094 placed | engine, 247fa7e |
| Engine setup slack at SS after placement | at least -45 ps at this stage, 0 at sign-off | +23.6 ps, TNS 0 | engine, 247fa7e |
| Engine hold after placement (ideal clocks) | 0 at sign-off | 42 endpoints, before the tree and hold repair | engine, 247fa7e |
| Engine utilization after placement | 53% | 53.6% | engine, 247fa7e |
| SLVT share of engine cells | at most 35% | 13.4% | engine, 247fa7e |
| Engine scan chains | two, one clock each | 3,170 and 3,170 flops on clk | engine, 247fa7e |
| Top own cells | plan 15,000 (locked ceiling 30,000) | about 15,600 mapped by Yosys; 21,144 in an earlier flow trial | top RTL trial (estimate) |
| Top utilization in its regions | 58% | 58.1% (estimate on trial engine views) | top trial16 |
| Outline | 1.2:1, fixed at RTL freeze | trial 471.16 x 564.96 um for 108 um engines; not frozen | top trial16 |
| Corners, clocks, uncertainty, I/O budgets | specification section 9 | constrained; early sign-off runs of both levels pass | CI trial of c76c8a8 |
| Static IR at 1.25x peak | at most 3% per rail | not measured | none |
| Timing after routing, DRC, LVS, antennas, power | clean | not run | none |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its cases, the
full-size RTL of both levels, self-checking benches of both levels (all runs pass), mutants at
both levels (engine 29 of 30 and 19 of 20 caught, top 28 of 30 and 18 of 20, runs surv-engine
and surv-top), the engine's placed timing at the slow corner, the flow of both levels through
placement on a designed floorplan, the floorplan and scan check, and the early sign-off runs
of both levels.

Open:

- Cell counts: the engine is 1.9 times its planned 24,000 cells at the smallest lane count
  (runs/01_trial_synthesis.rst), which also made the engine 108 um wide instead of 85 um and
  the die larger than planned.
- Clock trees, routing, GDS, hand-off views and full `signoff` runs at both levels, the IR
  analysis, flat timing, the scan shift simulation and the four-state simulation.
- The `scan_en` multicycle in the top's functional constraints has no proof or bench assertion
  yet.
- RTL freeze and the final outline.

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

Build results go to `build/`, which may be a link to a cache folder. `make ci` took 33 minutes
from a clean clone of c76c8a8 on 15 cores, most of it in the top's mutants and the engine's
synthesis and placement.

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
