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

# The synchronisers' own reset pins lose their removal check, as in
# functional mode, because their outputs are bypassed in this mode and a
# release in any phase is absorbed. The bypassed presetn also reaches the
# first stage of the synchroniser that carries the pclk reset state into clk,
# so it is a crossing there. Its setup check stays as the bound.
set_false_path -hold -from [get_ports rst_n]   -to [get_pins {u_clk_reset_sync.stage_*/RESETN}]
set_false_path -hold -from [get_ports presetn] -to [get_pins {u_pclk_reset_sync.stage_*/RESETN}]
set_false_path -hold -from [get_ports presetn] -to [get_clocks clk]
