# ============================================================================
# eco_route.tcl : placement and routing of the top's repairs
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [clock seconds]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# The repairs add buffers beside the port registers of the south strip,
# whose region was sized for the placed design. A region whose members fill
# more than 80% of it gets a box on either side, so that they fill 70%.
source $::env(REGION_MEMBERS_TCL)
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set members 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master  [$inst getMaster]
    set members [expr {$members + [$master getWidth] * double([$master getHeight])}]
  }
  set box    [lindex [$region getBoundaries] 0]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set used   [expr {$members / ($width * double($height))}]
  if {$used > 0.80} {
    set grow [expr {round(($members / 0.70 / $height - $width) / 2)}]
    odb::dbBox_create $region [expr {max([$core xMin], [$box xMin] - $grow)}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBox_create $region [$box xMax] [$box yMin] [expr {min([$core xMax], [$box xMax] + $grow)}] [$box yMax]
    utl::info FLW 980 [format "region %s widened by %.1f um on either side, %.0f%% full" [$region getName] \
      [ord::dbu_to_microns $grow] [expr {100 * $used}]]
  }
}

# The new buffers crowd the AXI input ports, so cells may move up to 150 um
# along the strip's rows
detailed_placement -max_displacement {150 20}
check_placement -verbose
utl::info FLW 981 "placement done at [elapsed]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The design is routed afresh. Global routing over the kept wires counts
# them as blockages while it routes their nets again, and in a trial it had
# not removed the overflow after 40 minutes.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 30 -verbose
utl::info FLW 982 "global route done at [elapsed]"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
utl::info FLW 978 "detailed route done at [elapsed]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
