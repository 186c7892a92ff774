# ============================================================================
# eco_check.tcl : held cells and nets unchanged, changed nets routed
# ============================================================================

set start [clock seconds]

proc load_block {path} {
  if {![file exists $path]} {
    utl::error FLW 940 "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The raw opcodes and operands of a wire, so that any change of a point, a
# layer, a via or a patch shows
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set code {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

set before [load_block $::env(ECO_CHECK_BEFORE)]
set after  [load_block $::env(ECO_CHECK_AFTER)]

proc read_names {path} {
  set names {}
  set stream [open $path]
  while {[gets $stream name] >= 0} {
    dict set names $name 1
  }
  close $stream
  return $names
}

set changed       [read_names $::env(ECO_CHECK_CHANGED)]
set changed_cells [read_names $::env(ECO_CHECK_CELLS)]

# ----------------------------------------------------------------------------
# Unchanged cells
# ----------------------------------------------------------------------------

# Fillers are removed and placed again, and every other cell that the
# repair did not change keeps its master, place and orientation
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set kept          0
set removed_cells 0
set faults        0
foreach inst [$before getInsts] {
  set name [$inst getName]
  if {[is_filler $inst] || [dict exists $changed_cells $name]} {
    continue
  }
  set other [$after findInst $name]
  if {$other eq "NULL"} {
    incr removed_cells
    continue
  }
  incr kept
  if {[[$other getMaster] getName] ne [[$inst getMaster] getName]
      || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]
      || [$other getPlacementStatus] ne [$inst getPlacementStatus]} {
    utl::warn FLW 939 "unchanged cell $name was moved or resized"
    incr faults
  }
}

foreach inst [$after getInsts] {
  set name [$inst getName]
  if {![is_filler $inst] && ![dict exists $changed_cells $name] && [$before findInst $name] eq "NULL"} {
    utl::warn FLW 938 "cell $name is new but not in the changed set"
    incr faults
  }
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held    0
set removed 0
foreach net [$before getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  set other [$after findNet $name]
  if {$other eq "NULL"} {
    incr removed
    continue
  }
  incr held
  if {[$other isSpecial] || [net_pins $other] ne [net_pins $net]} {
    utl::warn FLW 941 "held net $name changed its pins"
    incr faults
  } elseif {[wire_code $other] ne [wire_code $net]} {
    utl::warn FLW 942 "held net $name changed its wires"
    incr faults
  }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Each pin of a changed net must touch one of its wire's segments or vias
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set routed 0
foreach net [$after getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $changed $name]} {
    if {[$before findNet $name] eq "NULL"} {
      utl::warn FLW 943 "net $name is new but not in the changed set"
      incr faults
    }
    continue
  }
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::warn FLW 944 "changed net $name is not routed"
    incr faults
    continue
  }
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach pin $pins {
    set box     [$pin getBBox]
    set touched 0
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      utl::warn FLW 945 "changed net $name does not reach [$pin getName]"
      incr faults
    }
  }
  incr routed
}

utl::info FLW 946 [format "%d unchanged cells and %d held nets compared, %d cells and %d nets removed by the repair, %d changed nets routed, %d faults, %.1f min" \
  $kept $held $removed_cells $removed $routed $faults [expr {([clock seconds] - $start) / 60.0}]]
if {$faults > 0} {
  utl::error FLW 947 "$faults faults in held cells and nets or in changed nets"
}
