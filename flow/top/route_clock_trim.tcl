# ============================================================================
# route_clock_trim.tcl : engine and strip branches trimmed on global routes
# ============================================================================

# The branches were balanced on placement parasitics. On global routes the
# engines' clock pins spread by about 65 ps and the south strip comes out
# early against the other registers, so each early branch gets delay at
# its head. Delay is only added, never taken out. The cells are routed
# before they are measured, so each pass inserts, legalizes and routes.
set block [ord::get_db_block]

proc trim_estimate {} {
  set ::clock_tree_built 1
  read_sdc $::env(MCTF_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc midpoint_arrival {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}

# ----------------------------------------------------------------------------
# Engine view and strip registers
# ----------------------------------------------------------------------------

set engine_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *mctf_engine_slow.lib]
set view_file [open $engine_view]
set view_text [read $view_file]
close $view_file
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $view_text -> value]} {
    utl::error FLW 905 "no ${kind}_clock_tree_path in $engine_view"
  }
  lappend insertion $value
}
set engine_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    lappend engines [$inst getName]
  }
}

# Registers behind the strip's root, through its buffers and clock gates
set strip {}
set pending [list [[[$block findInst south_clock_root] getFirstOutput] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict set strip [$inst getName]/[[$iterm getMTerm] getName] 1
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}

# Strip mean less the mean of all registers, at each corner
proc strip_offsets {strip} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set offsets {}
  foreach corner {slow fast} {
    set strip_sum 0.0
    set strip_count 0
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      set sum [expr {$sum + $time}]
      incr count
      if {[dict exists $strip [sta::get_full_name $pin]]} {
        set strip_sum [expr {$strip_sum + $time}]
        incr strip_count
      }
    }
    if {$strip_count == 0} {
      utl::error FLW 908 "no register of the south strip is timed"
    }
    lappend offsets [expr {($strip_sum / $strip_count - $sum / $count) * 1e12}]
  }
  return $offsets
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Offsets at the slow and fast corners, below zero when early: each engine
# pin against the register mean less the engine's insertion delay, balanced
# at the slow corner alone as in the tree stage, and the strip's mean
# against the mean of all registers
proc trim_offsets {engines strip insertion} {
  set target [expr {[mean_clock_arrival clk slow] - $insertion}]
  set offsets {}
  foreach engine $engines {
    set offset [expr {[midpoint_arrival [get_pins $engine/clk] slow] - $target}]
    dict set offsets $engine [list $offset $offset]
  }
  dict set offsets south_clock_root [strip_offsets $strip]
  return $offsets
}

proc trim_insert {head count cell} {
  if {$head eq "south_clock_root"} {
    set pin [get_pins south_clock_root/A]
  } else {
    set pin [get_pins $head/clk]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${head}_clock_trim_[incr ::clock_trims]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
set ::clock_trims 0

# Count of cells that brings both offsets nearest to zero
proc trim_count {offsets steps} {
  set best 0
  set best_error 1e9
  for {set count 0} {$count <= 20} {incr count} {
    set error 0.0
    foreach offset $offsets step $steps {
      set error [expr {max($error, abs($offset + $count * $step))}]
    }
    if {$error < $best_error - 0.5} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc trim_pass {heads counts} {
  global_route -start_incremental
  foreach head $heads {
    set cell [expr {$head eq "south_clock_root" ? [lindex $::env(SOUTH_CLOCK_DELAY_CELLS) end] : $::env(ENGINE_CLOCK_BUFFER)}]
    trim_insert $head [dict get $counts $head] $cell
  }
  source $::env(REGION_MEMBERS_TCL)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_trim.rpt
  trim_estimate
}

# The first pass goes half way at the step given, so that no branch
# overshoots, and measures each branch's own step at both corners. The
# second pass counts at those steps.
trim_estimate
set first [trim_offsets $engines $strip $engine_insertion]
set heads [dict keys $first]
set first_counts {}
foreach head $heads {
  set guess [expr {$head eq "south_clock_root" ? $::env(TRIM_STRIP_STEP) : $::env(ENGINE_CLOCK_STEP)}]
  set early [expr {-[lindex [dict get $first $head] 0]}]
  dict set first_counts $head [expr {$early > $guess / 2 ? max(1, int($early / $guess / 2)) : 0}]
}
trim_pass $heads $first_counts

set middle [trim_offsets $engines $strip $engine_insertion]
set second_counts {}
foreach head $heads {
  set count [dict get $first_counts $head]
  set guess [expr {$head eq "south_clock_root" ? $::env(TRIM_STRIP_STEP) : $::env(ENGINE_CLOCK_STEP)}]
  set steps [list $guess $guess]
  if {$count > 0} {
    set steps [lmap before [dict get $first $head] after [dict get $middle $head] {expr {($after - $before) / $count}}]
  }
  dict set second_counts $head [trim_count [dict get $middle $head] $steps]
}
trim_pass $heads $second_counts

set last [trim_offsets $engines $strip $engine_insertion]
foreach head $heads {
  utl::info FLW 906 [format "%s: %+.1f ps at the slow corner, %d trim cells, %+.1f ps after them" \
    $head [lindex [dict get $first $head] 0] [expr {[dict get $first_counts $head] + [dict get $second_counts $head]}] \
    [lindex [dict get $last $head] 0]]
}
lassign [dict get $last south_clock_root] slow fast
utl::info FLW 907 [format "south strip of %d registers at %+.1f ps and %+.1f ps of the mean at the slow and fast corners" \
  [dict size $strip] $slow $fast]
