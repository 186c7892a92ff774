# ============================================================================
# mctf_top_shift.sdc : top-level constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set clk_period  10000
set pclk_period 10000
set tck_period  20000

# Shift mode: every scan flop takes scan_in, the clock gates are open and the
# reset synchronisers pass rst_n and presetn straight to the scan flops
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Tester ports take 3 ns of the 10 ns shift period
set axi_input_budget        3000
set axi_output_budget       3000
set apb_input_budget        3000
set apb_output_budget       3000
set test_input_budget       3000
set test_output_budget      3000
set pclk_test_output_budget 3000

source constraints/mctf_top.sdc

# ----------------------------------------------------------------------------
# Scan-controlled resets
# ----------------------------------------------------------------------------

set_input_delay {*}$clk_arrival  -max $test_input_budget [get_ports rst_n]
set_input_delay {*}$clk_arrival  -min 0                  [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max $test_input_budget [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0                  [get_ports presetn]
