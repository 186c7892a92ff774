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
