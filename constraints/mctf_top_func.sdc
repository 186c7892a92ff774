# ============================================================================
# mctf_top_func.sdc : top-level constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set clk_period  909
set pclk_period 5000
set tck_period  20000

# Functional mode holds the clock gates' test enable low, the reset
# synchronisers in use and scan_out off. scan_en is not held here, so that
# the flow also repairs hold on the shift paths.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set axi_input_budget        360
set axi_output_budget       400
set apb_input_budget        2200
set apb_output_budget       2200

# The test ports hold still while the filter runs, and they take the AXI
# budgets
set test_input_budget       360
set test_output_budget      400
set pclk_test_output_budget 2200

source constraints/mctf_top.sdc

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and reach only the
# asynchronous pins of their two-stage reset synchronisers in this mode and,
# through the synchronisers' asynchronous clear, the output gates of the AXI
# VALID and READY (rst_n) and of apb_pready and irq (presetn), which they
# force to 0 at once. Each is bounded to one period of its own clock, and its removal check is dropped
# because the synchroniser absorbs a release in any phase. Their input delay
# is taken from the clock edge, not from the mean arrival, because the bound
# ignores clock latency and would otherwise lose the whole tree's latency.
set_input_delay -clock clk  -max 0 [get_ports rst_n]
set_input_delay -clock clk  -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 0 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n]   $clk_period
set_false_path -hold                -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold                -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# scan_en is 0 in this mode, so a path from a scan input ends only at a scan
# flop's deselected SI pin, and shift mode times these paths at the tester's
# clock. Their setup check is dropped. The top testbench changes scan_in on
# every clk cycle, asserts that scan_en is 0 whenever it does, and checks
# every output against the model on the final netlist. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Engine scan outputs
# ----------------------------------------------------------------------------

# test_mode low holds every engine's scan outputs at 0, but the engine's
# timing view keeps its arcs from clk to scan_out for shift mode, where
# these paths are timed at the tester's clock. Their setup check is dropped
# here. The top testbench asserts that scan_out is 0 whenever test_mode is
# low. Hold stays.
set_false_path -setup -through [get_pins {u_engine*/scan_out[*]}]
