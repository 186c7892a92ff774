# ============================================================================
# mctf_engine_shift.sdc : engine constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set clock_period 10000

# Shift mode: every scan flop takes scan_in, and the clock gates are open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Tester ports take 3 ns of the 10 ns shift period, as at the top
set input_budget  3000
set output_budget 3000

source constraints/mctf_engine.sdc
