# ============================================================================
# mctf_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/mctf_top.limits.toml", "signoff/mctf_top.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/mctf_top/base/1_2_yosys.v"
odb   = "build/flow/top/results/asap7/mctf_top/eco/6_final.odb"
gds   = "build/flow/top/results/asap7/mctf_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mctf_top_func.sdc", "constraints/mctf_func_mode.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mctf_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The test ports in functional mode, where they hold still, keep the AXI budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "mctf_engine"
lef  = "build/flow/engine/abstract/mctf_engine.lef"
gds  = "build/flow/engine/results/asap7/mctf_engine/eco/6_final.gds"
lib  = { slow = "build/flow/engine/abstract/mctf_engine_slow.lib", typical = "build/flow/engine/abstract/mctf_engine_typical.lib", fast = "build/flow/engine/abstract/mctf_engine_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "read addresses are 32-byte and write addresses 16-byte aligned, one beat of each bus"

[[allow]]
what   = "constant_output"
names  = ["axi_arid[3]", "axi_awid[3]"]
reason = "the ID is the engine number, 0 to 7"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]",
          "axi_awlen[7]"]
reason = "read bursts are one to three beats and write bursts one or two"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every APB register is a 32-bit word at a word address"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "the write master counts responses per frame and does not match them to an ID"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "only SLVERR and DECERR are acted on, and bit 1 alone tells them from OKAY and EXOKAY"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset_sync.stage_one", "u_clk_reset_sync.stage_two"]
modes  = ["func"]
reason = "asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_pclk_reset_sync.stage_one", "u_pclk_reset_sync.stage_two"]
modes  = ["func"]
reason = "asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
to     = ["u_tap_reset_sync.stage_one", "u_tap_reset_sync.stage_two"]
modes  = ["func"]
reason = "asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_pclk_reset_sync.stage_two"]
modes  = ["func"]
reason = "the synchronized pclk reset reaches clk only as a level through u_clk_crossing.u_level_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.frame_request", "u_clk_crossing.ack_toggle", "u_clk_crossing.bist_ack_level",
          "u_clk_crossing.bist_busy_level", "u_clk_crossing.bist_done_level", "u_clk_crossing.bist_fail_level",
          "u_clk_crossing.clk_reset_level", "u_clk_crossing.done_toggle", "u_clk_crossing.frame_busy_level",
          "u_clk_crossing.read_error_toggle", "u_clk_crossing.write_error_toggle", "u_tap.bist_request"]
reason = "levels and toggles, each into a two-flop synchronizer (specification, section 5.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.frame_blocks", "u_apb_regs.frame_rows", "u_apb_regs.g_base[*].base", "u_apb_regs.lambda",
          "u_apb_regs.no_reference", "u_apb_regs.smooth_bonus", "u_noise_table.g_entry[*].value"]
to     = ["u_snapshot_port.word_data", "u_dispatcher.cfg_word"]
reason = "configuration and noise table, held by pclk while the frame-start request is high and read by clk only then"

[[crossing]]
scheme = "static"
from   = ["u_engine*.wr_column[10]"]
to     = ["u_writer.u_merge_east.out_column", "u_writer.u_merge_west.out_column"]
reason = "an engine never sets wr_column[10], a stripe being at most 960 samples wide, so its view gives that pin no clock"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_engine*.scan_in"]
modes  = ["func"]
reason = "scan_en is 0 in func, so every engine's chain heads take their functional inputs and never capture scan_in; the top bench changes scan_in on every clk cycle and asserts that scan_en is 0 whenever it does"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's two chains are stitched by the flow, and the engines' chains come with their hardened layouts"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
