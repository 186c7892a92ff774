# ============================================================================
# mctf_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/mctf_engine.limits.toml"
design  = "designs/mctf_engine.json"

[files]
synth = "build/flow/engine/results/asap7/mctf_engine/base/1_2_yosys.v"
odb   = "build/flow/engine/results/asap7/mctf_engine/base/6_final.odb"
gds   = "build/flow/engine/results/asap7/mctf_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mctf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mctf_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the two chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every engine port is launched or captured by a register in the top's spine,
# so the engine takes the top's AXI budgets (specification section 9)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
