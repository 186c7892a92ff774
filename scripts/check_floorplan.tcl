# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run from the project root with FLOW_HOME set, on a detail-placed database:
#   LEVEL=engine ODB=build/.../3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

set level  $::env(LEVEL)
set config [expr {$level eq "engine" ? "flow/engine/config.mk" : "flow/top/config.mk"}]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# The level's flow settings as the flow itself expands them
proc setting {config name} {
  set text [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config print-$name]
  if {![regexp -line "^$name: (.*)\$" $text -> value]} {
    error "the flow does not set $name"
  }
  return [string trim $value]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

proc overlap {a b} {
  expr {max(0, min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])) *
        max(0, min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]))}
}

# The layers of a supply shape, a via's top one
proc shape_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

proc shape_bottom_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getBottomLayer]
}

proc is_standard_cell {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match CORE* $type] && ![string match *WELLTAP* $type] && ![string match *SPACER* $type]
        && ![string match TAPCELL* [[$inst getMaster] getName]] && ![string match FILL* [[$inst getMaster] getName]]
        && ![string match DECAP* [[$inst getMaster] getName]]}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and flow settings
# ----------------------------------------------------------------------------

set die_setting [setting $config DIE_AREA]
verdict "outline" [expr {abs([lindex $die_setting 2] - $die_width) < 0.001 && abs([lindex $die_setting 3] - $die_height) < 0.001}] \
  "die [format %.2f $die_width] x [format %.2f $die_height] um, flow sets [lrange $die_setting 2 3]"

if {$level eq "top"} {
  set ratio [expr {double([$core dy]) / [$core dx]}]
  verdict "aspect" [expr {abs($ratio - 1.2) < 0.005}] "core height over width [format %.3f $ratio]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_top [expr {$level eq "engine" ? "M6" : "M7"}]
set supply_top [expr {$level eq "engine" ? "M6" : "M9"}]
set top_number [[$tech findLayer $signal_top] getRoutingLevel]
set supply_number [[$tech findLayer $supply_top] getRoutingLevel]

verdict "flow routing layers" [expr {[setting $config MAX_ROUTING_LAYER] eq $signal_top}] \
  "MAX_ROUTING_LAYER [setting $config MAX_ROUTING_LAYER], allowed $signal_top"

set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit  [expr {$supply ? $supply_number : $top_number}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [shape_layer $box]
      if {[$layer getRoutingLevel] > $limit} {
        lappend [expr {$supply ? "high_supply" : "high_signal"}] [$net getName]
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        lappend high_signal [$net getName]
        break
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > ([$port getSigType] in {POWER GROUND} ? $supply_number : $top_number)} {
        lappend high_signal [$port getName]
      }
    }
  }
}
verdict "signal layers" [expr {[llength $high_signal] == 0}] \
  "[llength [lsort -unique $high_signal]] signal nets or pins above $signal_top [lrange [lsort -unique $high_signal] 0 4]"
verdict "supply layers" [expr {[llength $high_supply] == 0}] \
  "supply shapes above $supply_top on [llength [lsort -unique $high_supply]] nets"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A signal pin of a placed macro lies on a routing track of its layer, the
# grid that place_macro snaps to
proc pin_on_track {block term} {
  set mpin  [lindex [[$term getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    return 0
  }
  set box [$term getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set lines  [$tracks getGridY]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set lines  [$tracks getGridX]
  }
  expr {[lsearch -exact -integer -sorted $lines $centre] >= 0}
}

# Every macro placed, on the manufacturing grid with its pins on tracks,
# inside the core and apart from the others
set grid [$tech getManufacturingGrid]
set bad_grid {}
set bad_status {}
set outside {}
set overlapping {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad_grid [$inst getName]
  }
  set off_track 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND} && ![pin_on_track $block $term]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend bad_grid "[$inst getName] ($off_track pins off track)"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend bad_status "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]] > 0} {
      lappend overlapping [$inst getName]
    }
  }
}
verdict "macro grid" [expr {[llength $bad_grid] == 0}] \
  "[llength $macros] macros, off the manufacturing grid or the pin tracks: [lsort -unique $bad_grid]"
verdict "macro status" [expr {[llength $macros] > 0 && [llength $bad_status] == 0}] \
  "[llength $macros] macros fixed or placed; failing: $bad_status"
verdict "macro core" [expr {[llength $outside] == 0}] \
  "[llength $macros] macros inside the core; outside: [lsort -unique $outside]"
verdict "macro overlap" [expr {[llength $overlapping] == 0}] \
  "[llength $macros] macros apart; overlapping: [lsort -unique $overlapping]"

proc macro_by_name {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

if {$level eq "engine"} {
  # West column mirrored about Y, east column R0; bands at the far (north)
  # end, vectors and block SRAMs at the interface (south) end
  set plan {
    u_band_even MY west 3  u_patch_a MY west 2  u_vectors MY west 1
    u_band_odd  R0 east 4  u_patch_b R0 east 3  u_cur_block R0 east 2  u_ref_block R0 east 1
  }
  set wrong {}
  set rank {}
  foreach {wrapper orientation side order} $plan {
    set inst [macro_by_name $macros "${wrapper}*u_macro"]
    if {$inst eq ""} {
      lappend wrong "$wrapper missing"
      continue
    }
    set box [$inst getBBox]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "$wrapper [$inst getOrient] (wants $orientation)"
    }
    if {($side eq "west") != ($centre_x < $die_width / 2)} {
      lappend wrong "$wrapper on the wrong side"
    }
    dict lappend rank $side [list $order [$box yMin] $wrapper]
  }
  dict for {side column} $rank {
    set by_height [lmap item [lsort -integer -index 1 $column] {lindex $item 2}]
    set by_order  [lmap item [lsort -integer -index 0 $column] {lindex $item 2}]
    if {$by_height ne $by_order} {
      lappend wrong "$side column order $by_height"
    }
  }
  verdict "macro orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {, }] : "west column MY, east column R0, bands north"}]
} else {
  set wrong {}
  set engines {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mctf_engine" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
      dict set engines $number $inst
    }
  }
  if {[dict size $engines] != 8} {
    lappend wrong "[dict size $engines] engines"
  }
  dict for {number inst} $engines {
    set wanted [expr {$number < 4 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend wrong "engine $number [$inst getOrient] (wants $wanted)"
    }
  }
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
      if {![dict exists $engines $left] || ![dict exists $engines $right]} {
        continue
      }
      set gap [um [expr {[[[dict get $engines $right] getBBox] xMin] - [[[dict get $engines $left] getBBox] xMax]}]]
      if {$gap < 10.0 || $gap > 12.0} {
        lappend wrong "channel $left-$right [format %.2f $gap] um"
      }
    }
  }
  verdict "engine rows" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {, }] : "lower row MX, upper row R0, channels 10 to 12 um"}]
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# Every power pin of every instance on VDD and every ground pin on VSS
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net    [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "$supply_pins supply pins, [llength $unconnected] not on VDD or VSS [lrange $unconnected 0 4]"

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

if {$level eq "top"} {
  set half 25.0
  set keepout [odb::Rect]
  $keepout init [expr {round(($die_width / 3 - $half) * $units)}] [expr {round(($die_height / 2 - $half) * $units)}] \
                [expr {round(($die_width / 3 + $half) * $units)}] [expr {round(($die_height / 2 + $half) * $units)}]
  set area [expr {double([$keepout dx]) * [$keepout dy]}]

  # No row may cross it
  set rows 0
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $keepout] > 0} {
      incr rows
    }
  }
  verdict "keep-out rows" [expr {$rows == 0}] \
    "50 x 50 um at ([format %.2f [expr {$die_width / 3}]], [format %.2f [expr {$die_height / 2}]]), $rows rows inside"

  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [overlap $box $keepout] >= $area} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers $layer
    }
  }
  verdict "keep-out routing blockage" [expr {[llength $open_layers] == 0}] "M1 to M7 obstructed; open: $open_layers"

  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [$inst getBBox] $keepout] > 0} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [shape_bottom_layer $box]
        if {[$layer getRoutingLevel] < 8 && [overlap $box $keepout] > 0} {
          lappend intruders "[$net getName] [$layer getName]"
          break
        }
      }
    }
  }
  # Routed signal wires, segment by segment
  set placed_or_supply [llength $intruders]
  set routed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer    ""
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer    [$decoder getLayer]
        set previous ""
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [$decoder getLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous eq ""} {
          set previous $point
        }
        lassign $previous x1 y1
        lassign $point x2 y2
        if {$layer ne "" && [$layer getRoutingLevel] < 8
            && max($x1, $x2) >= [$keepout xMin] && min($x1, $x2) <= [$keepout xMax]
            && max($y1, $y2) >= [$keepout yMin] && min($y1, $y2) <= [$keepout yMax]} {
          lappend intruders "[$net getName] [$layer getName]"
          break
        }
        set previous $point
      }
    }
    $decoder -delete
  }
  verdict "keep-out contents" [expr {[llength $intruders] == 0}] \
    "$placed_or_supply cells or supply nets and [expr {[llength $intruders] - $placed_or_supply}] of $routed routed signal nets below M8 inside [lrange $intruders 0 4]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {$level eq "engine"} {
  # Standard cells over the core less the macros and their halos
  set halo_x [expr {round([setting $config MACRO_ROWS_HALO_X] * $units)}]
  set halo_y [expr {round([setting $config MACRO_ROWS_HALO_Y] * $units)}]
  set placeable [expr {double([$core dx]) * [$core dy]}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    set placeable [expr {$placeable - [overlap $keep $core]}]
  }
  set placeable [expr {$placeable / $units / $units}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
      set area [expr {$area + [cell_area $inst]}]
    }
  }
  set utilization [expr {100.0 * $area / $placeable}]
  set target 53.0
} else {
  # Top logic over its placement regions
  set placeable 0.0
  set area 0.0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set placeable [expr {$placeable + [um [$box getDX]] * [um [$box getDY]]}]
    }
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set area [expr {$area + [cell_area $inst]}]
      }
    }
  }
  set utilization [expr {$placeable > 0 ? 100.0 * $area / $placeable : 0.0}]
  set target 58.0
}
verdict "utilization" [expr {abs($utilization - $target) <= 3.0}] \
  "[format %.1f $utilization]% ([format %.0f $area] of [format %.0f $placeable] um2), target $target% within 3 points"

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict "slvt share" [expr {$cells > 0 && $share <= 35.0}] "[format %.1f $share]% of $cells cells, at most 35%"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {port die} {
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set edge [pin_edge $port $die]
  if {$level eq "engine"} {
    set wanted south
  } elseif {[string match axi_* $name] || $name in {clk rst_n}} {
    set wanted south
  } else {
    set wanted west
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name $edge"
  }
}
if {$level eq "top"} {
  foreach name {clk rst_n} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_width / 2) > 5.0} {
      lappend misplaced "$name off centre"
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] pins; misplaced [llength $misplaced] [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_input [$driver findITerm CLK]
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan pins a net reaches, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list pin $term]
      } elseif {[string match scan_out_gate_* [$inst getName]] && [[$term getMTerm] getName] eq "A"} {
        lappend found [list pin $term]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$term getMTerm] getName]]} {
        lappend found [list pin $term]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port $port]
      }
    }
  }
  return $found
}

set chains {}
set bad_chains {}
set on_chain {}
set expected [expr {$level eq "engine" ? 2 : 18}]
for {set chain 0} {$chain < $expected} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend bad_chains "$chain has no scan_in"
    continue
  }
  set clocks {}
  set length 0
  set net [$port getNet]
  set ended ""
  for {set step 0} {$step < 1000000} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend bad_chains "$chain branches or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set ended [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      # An engine's chain: from its scan_in pin to the matching scan_out pin
      set pin_name [string map {scan_in scan_out} [[$load getMTerm] getName]]
      lappend clocks [clock_port [$inst findITerm clk]]
      set net [[$inst findITerm $pin_name] getNet]
      incr length
      continue
    }
    if {[string match scan_out_gate_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      continue
    }
    dict set on_chain [$inst getName] $chain
    lappend clocks [clock_port [$inst findITerm CLK]]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend bad_chains "$chain stops at [$inst getName]"
      break
    }
  }
  set domains [lsort -unique $clocks]
  if {$ended ne "scan_out\[$chain\]"} {
    lappend bad_chains "$chain ends at '$ended'"
  } elseif {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    lappend bad_chains "$chain clocks: $domains"
  } else {
    lappend chains "$chain:[lindex $domains 0]:$length"
  }
}

set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
verdict "scan chains" [expr {[llength $chains] == $expected && [llength $bad_chains] == 0}] \
  "[llength $chains] of $expected chains traced, one clock each ([join $chains { }]) [join $bad_chains {, }]"
verdict "scan coverage" [expr {$loose == 0 && [dict size $on_chain] > 0}] \
  "[dict size $on_chain] scan flops on chains, $loose off every chain"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
