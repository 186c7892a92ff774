# ============================================================================
# power_sources.tcl : bump feed points on the built M9 straps
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set die_width   [expr {[[$block getDieArea] xMax] / double($units)}]
set die_height  [expr {[[$block getDieArea] yMax] / double($units)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set core_top    [expr {[[$block getCoreArea] yMax] / double($units)}]
set monitor_x   [expr {$die_width / 3.0}]
set monitor_y   [expr {$die_height / 2.0}]
set bump_pitch  50.0
set pad_half    8.0

# M9 straps of a net as {centre bottom top}, read from the built grid
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
    }
  }
  return $straps
}

# Every site whose centre lies on the die is a bump, whether or not its pad
# overhangs the edge, except the monitor's over the keep-out. VDD and VSS
# alternate. Feed points go on each M9 strap of the bump's net whose centre
# line lies under its 16 um pad, at the bump's row and 6 um either side.
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
  set straps [m9_straps $net]
  set points {}
  for {set i -10} {$i <= 10} {incr i} {
    for {set j -10} {$j <= 10} {incr j} {
      set x [expr {$monitor_x + $i * $bump_pitch}]
      set y [expr {$monitor_y + $j * $bump_pitch}]
      if {($i == 0 && $j == 0) || $x < 0 || $y < 0 || $x > $die_width || $y > $die_height} {
        continue
      }
      if {(($i + $j) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $pad_half} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y > max($core_bottom, $bottom) && $point_y < min($core_top, $top)} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 930 "no feed point lies on an M9 strap of $net"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 931 "$net: [llength $points] feed points on [llength $straps] M9 straps"
}
close $sources
