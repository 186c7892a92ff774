# ============================================================================
# gated_clock_balance.tcl : gated clock branches moved up the tree
# ============================================================================

# The tree builder balances a clock gate as one sink, so the registers
# behind it come 30 to 120 ps after the mean, the latest of them on the
# port paths. Each late gate is moved to a net higher in the tree whose
# arrival is earlier by that much, the nearest such net to the gate.

set block [ord::get_db_block]

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival at the registers behind a gate or a leaf buffer
proc gated_mean {gate} {
  set pending [list [[$gate getFirstOutput] getNet]]
  set sum 0.0
  set count 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      set arrival [late_arrival [pin_of $iterm]]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# Nets of the ungated tree with their driver's place and arrival, and the
# gates that hang from it
set tree_nets {}
set gates {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend tree_nets [list [$output getNet] $x $y [late_arrival [pin_of $output]]]
      lappend pending [$output getNet]
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend gates $inst
          break
        }
      }
    }
  }
}

set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set register_mean [expr {$sum / $count}]

# A branch added to a net is charged the Elmore delay of its own wire
set wire_delay_per_um2 0.002
set moved 0
foreach gate $gates {
  set late [expr {[gated_mean $gate] - $register_mean}]
  if {$late < $::env(GATED_CLOCK_TOLERANCE)} {
    continue
  }
  set clock_iterm [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
  set wanted [expr {[late_arrival [pin_of $clock_iterm]] - $late}]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_error 1e9
  foreach entry $tree_nets {
    lassign $entry net x y arrival
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    set error [expr {abs($arrival + $wire_delay_per_um2 * $distance * $distance - $wanted)}]
    if {$distance < $::env(GATED_CLOCK_REACH) && $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "" || $best eq [$clock_iterm getNet] || $best eq [[$gate getFirstOutput] getNet]} {
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  incr moved
}

utl::info FLW 958 [format "%d of %d clock gates moved up the tree, register mean %.1f ps" $moved [llength $gates] $register_mean]
