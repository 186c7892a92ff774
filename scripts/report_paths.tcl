# ============================================================================
# report_paths.tcl : worst setup paths of a placed database by unit
# ============================================================================

# Run through the flow's "run" target with STAGE set, for example
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/engine/config.mk \
#     run RUN_SCRIPT=scripts/report_paths.tcl STAGE=3_place

set stage $::env(STAGE)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match "5_*" $stage] || [string match "6_*" $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_wns
report_tns

# ----------------------------------------------------------------------------
# Failing endpoints by unit
# ----------------------------------------------------------------------------

set counts [dict create]
set worst  [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit     [lindex [split $endpoint "./"] 0]
  set slack    [get_property $path slack]
  dict incr counts $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
puts "failing endpoints by unit"
foreach unit [lsort [dict keys $counts]] {
  puts [format "  %-28s %6d  worst %8.1f" $unit [dict get $counts $unit] [dict get $worst $unit]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach path [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set depth [llength [get_property $path points]]
  puts [format "%8.1f  %3d  %s -> %s" [get_property $path slack] $depth $start $end]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
