# ============================================================================
# post_cts.tcl : top port budgets and repair after the tree
# ============================================================================

# The SDC measures the mean clock arrival at the registers once the tree is
# built, so it is read before the engines' branch is balanced and again
# before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Engine branch, late branches, south strip and long clock nets
# ----------------------------------------------------------------------------

set hook_folder [file dirname [file normalize [info script]]]
source $hook_folder/engine_clock.tcl
source $hook_folder/gated_clock_balance.tcl
source $hook_folder/south_clock.tcl
# CLOCK_NET_SPAN > 0 splits register clock nets into compact groups
# (trial t1, runs/30); 0 keeps the far-load split of the release runs
if {$::env(CLOCK_NET_SPAN) > 0} {
  source $hook_folder/clock_net_groups.tcl
} else {
  source $hook_folder/clock_pin_slew.tcl
}

set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every failing endpoint is repaired here, since no repair runs after global
# routing at the top
repair_timing_helper -setup

# Hold repair can stop at the flow's buffer limit with an error (RSZ-0060),
# as it did on the stock tree. The run then goes on with what it inserted.
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 962 "hold repair stopped: $message"
}

source $::env(REGION_MEMBERS_TCL)
detailed_placement
check_placement -verbose
