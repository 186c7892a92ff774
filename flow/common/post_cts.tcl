# ============================================================================
# post_cts.tcl : port budgets from the built tree, then repair
# ============================================================================

# The SDC measures the mean clock arrival at the registers once the tree is
# built, so it is read again before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)

estimate_parasitics -placement
repair_timing_helper
source $::env(REGION_MEMBERS_TCL)
detailed_placement
check_placement -verbose
