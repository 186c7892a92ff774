# ============================================================================
# region_members.tcl : new buffers join the placement region they stand in
# ============================================================================

# Repair and clock buffers are created in no group, and the detailed placer
# keeps every cell outside a group out of its region. A buffer placed inside
# a region is added to that region's group before legalisation, so that it
# stays next to the cells it drives.
set block [ord::get_db_block]
set joined 0

foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set location [$inst getLocation]
      if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]
          && [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}

utl::info FLW 941 "$joined buffers joined the placement region they stand in"
