# ============================================================================
# eco_route.tcl : top ECO routing in the loaded database
# ============================================================================

# Sourced by the ECO round once the changed nets have lost their wires. The
# top's changed nets lie among held wires so densely that a routing session
# with every other net fixed could not finish them (2,673 violations left in
# release run rel6). Detailed routing of the loaded database with the other
# wires kept stopped on a pin without access point (DRT-1231) of a cell
# beside a new one, on a net that the repair had not touched. The changed
# nets therefore get global routes among the kept wires, and then every
# signal net is routed again from its guide, as in the flow's own routing.
set route_dir $::env(OBJECTS_DIR)/eco_route/round_$round
file delete -force $route_dir
file mkdir $route_dir

proc step_time {since} {
  return [format "%.1f min" [expr {([clock seconds] - $since) / 60.0}]]
}

proc drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 909 "no violation report from detailed routing"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^\s*violation type:} $text]
}

# ----------------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------------

# The same layers and adjustments as the flow's global route. Nets that kept
# their wires are blockages to it.
set step [clock seconds]
source [file join [file dirname [file normalize [info script]]] pre_global_route.tcl]
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
utl::info FLW 914 "round $round: global routes of the changed nets in [step_time $step]"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set step [clock seconds]
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 917 "round $round: wires of $cleared more nets cleared for detailed routing"
set drc_report $route_dir/routed_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drc_count $drc_report]
utl::info FLW 915 "round $round: detailed routing in [step_time $step], $violations violations"
if {$violations > 0} {
  utl::error FLW 916 "round $round: detailed routing left $violations violations, see $drc_report"
}

# Rerouted long nets can break an antenna rule again
set antenna_rounds 0
while {[check_antennas -report_file $route_dir/antennas.log] > 0} {
  if {[incr antenna_rounds] > 2} {
    utl::error FLW 918 "antenna violations after ECO routing, see $route_dir/antennas.log"
  }
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [drc_count $drc_report]
  if {$violations > 0} {
    utl::error FLW 919 "round $round: routing after antenna repair left $violations violations, see $drc_report"
  }
}

# ----------------------------------------------------------------------------
# Fill, checks and extraction
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 910 "design has unrouted nets"
}

set round_result $::env(RESULTS_DIR)/5_4_eco_round$round.odb
set result_spef  $::env(RESULTS_DIR)/5_4_eco_round$round.spef
write_db $round_result
read_extracted $round_result $result_spef
