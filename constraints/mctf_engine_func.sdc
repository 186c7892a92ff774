# ============================================================================
# mctf_engine_func.sdc : engine constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set clock_period 909

# Functional mode holds the clock gates' test enable low and gates scan_out
# off. scan_en is left free, so the flow also repairs hold on the shift paths.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top launches and captures every engine port in a register of its spine,
# so the engine takes the top's AXI budgets: the top keeps 360 ps from its
# register to an engine input and 400 ps from an engine output to its register.
# The engine is left 519 ps from an input and 479 ps to an output after the
# 30 ps uncertainty.
set input_budget  360
set output_budget 400

source constraints/mctf_engine.sdc
