# ============================================================================
# region_members.tcl : new buffers join the placement region they serve
# ============================================================================

# Repair and clock buffers are created in no group, and the detailed placer
# keeps every cell outside a group out of its region. A buffer placed inside
# a region joins that region's group when it drives or is driven by one of
# the group's cells, so that it stays next to them. Buffers of nets that
# only pass over a region are left out and legalised beside it, because a
# small region filled by through-nets cannot be legalised (DPL-0016).
set block [ord::get_db_block]
set joined 0

proc serves_group {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set inside {}
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set location [$inst getLocation]
      if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]
          && [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} {
        lappend inside $inst
      }
    }
  }

  # Repeat so that a chain of buffers inside the region joins from its
  # member end
  set added 1
  while {$added} {
    set added 0
    set rest {}
    foreach inst $inside {
      if {[serves_group $inst $group]} {
        $group addInst $inst
        incr joined
        set added 1
      } else {
        lappend rest $inst
      }
    }
    set inside $rest
  }
}

utl::info FLW 941 "$joined buffers joined the placement region they serve"
