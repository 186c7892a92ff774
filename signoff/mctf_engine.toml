# ============================================================================
# mctf_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/mctf_engine.limits.toml"
design  = "designs/mctf_engine.json"

[files]
synth = "build/flow/engine/results/asap7/mctf_engine/base/1_2_yosys.v"
odb   = "build/flow/engine/results/asap7/mctf_engine/eco/6_final.odb"
gds   = "build/flow/engine/results/asap7/mctf_engine/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mctf_engine_func.sdc", "constraints/mctf_func_mode.sdc"]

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
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["wr_column[10]"]
reason = "wr_column is the interface's 11-bit column field; a stripe is at most 960 samples wide, so the engine never sets its top bit"

[[allow]]
what   = "unread_input"
names  = ["rd_last"]
reason = "the engine counts the beats of each burst from the length it requested, so the broadcast's last flag is not needed inside it"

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
