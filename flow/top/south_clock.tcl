# ============================================================================
# south_clock.tcl : south strip clock branch from the clock port
# ============================================================================

# The strip's registers and clock gates left the clock net before the tree.
# Their branch starts at a buffer beside the clock pin. The ungated
# registers and the registers behind each clock gate form groups, and each
# group gets a run of buffers from that root and a tree of its own. Groups
# that arrive early are delayed to the latest, and a delay chain at the
# root then brings the strip to the mean arrival of the other registers, at
# the slow and at the fast corner.

set block        [ord::get_db_block]
set db           [ord::get_db]
set port_net     [[$block findBTerm clk] getNet]
set clock_buffer [$db findMaster $::env(SOUTH_CLOCK_BUFFER)]

set ::south_clock_floor 0.0
set strip_region [$block findRegion south_strip]
if {$strip_region ne "NULL"} {
  set ::south_clock_floor [expr {[[lindex [$strip_region getBoundaries] 0] yMax] / 1000.0}]
}

# Clock buffers stand in the strip's rows above its placement region, which
# the hold buffers of the AXI inputs fill
proc south_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set y [expr {max($y, $::south_clock_floor)}]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# A run of buffers no more than the spacing apart, the last at the far end
proc south_clock_run {name x0 y0 x1 y1 input_net} {
  set master  [[ord::get_db] findMaster $::env(SOUTH_CLOCK_BUFFER)]
  set length  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages  [expr {max(1, int(ceil($length / $::env(SOUTH_CLOCK_SPACING))))}]
  set net     $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set net [south_clock_buffer $name$suffix $master $x $y $net]
  }
  return $net
}

proc south_clock_location {object} {
  lassign [$object getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Tree of one group, split along x into SOUTH_CLOCK_BRANCHES parts at each
# node until each part holds no more than a leaf's registers, so that every
# leaf sits at the same depth. Each node is a buffer at the centre of its
# registers that drives its parts.
proc south_clock_depth {points} {
  set depth 0
  set reach $::env(SOUTH_CLOCK_LEAF_SINKS)
  while {[llength $points] > $reach} {
    incr depth
    set reach [expr {$reach * $::env(SOUTH_CLOCK_BRANCHES)}]
  }
  return $depth
}

proc south_clock_parts {points} {
  set points   [lsort -real -index 1 $points]
  set count    [llength $points]
  set branches $::env(SOUTH_CLOCK_BRANCHES)
  set parts    {}
  for {set part 0} {$part < $branches} {incr part} {
    set first [expr {$count * $part / $branches}]
    set last  [expr {$count * ($part + 1) / $branches - 1}]
    lappend parts [lrange $points $first $last]
  }
  return $parts
}

proc south_clock_centre {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Points are {iterm x y}. The node's buffer takes its input from input_net.
proc south_clock_node {name points depth input_net} {
  set master [[ord::get_db] findMaster $::env(SOUTH_CLOCK_BUFFER)]
  lassign [south_clock_centre $points] x y
  set net [south_clock_buffer $name $master $x $y $input_net]
  if {$depth == 0} {
    foreach point $points {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    set side 0
    foreach part [south_clock_parts $points] {
      if {[llength $part]} {
        south_clock_node ${name}_$side $part [expr {$depth - 1}] $net
      }
      incr side
    }
  }
  return $net
}

proc south_clock_points {iterms} {
  lmap iterm $iterms {list $iterm {*}[south_clock_location $iterm]}
}

# ----------------------------------------------------------------------------
# Root and groups
# ----------------------------------------------------------------------------

set port_box [[$block findBTerm clk] getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set root_y   [expr {[[$block getCoreArea] yMin] / 1000.0}]
set root_net [south_clock_buffer south_clock_root $clock_buffer $root_x $root_y $port_net]

set ungated {}
set gates   {}
foreach entry $::detached_strip_pins {
  lassign $entry inst_name term
  set inst [$block findInst $inst_name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend ungated [$inst findITerm $term]
  }
}

# Each group has its registers and the buffer at the end of its run from
# the root, in front of which delay is added
set groups {}
set points [south_clock_points $ungated]
lassign [south_clock_centre $points] x y
set net [south_clock_run south_clock_registers_feed $root_x $root_y $x $y $root_net]
south_clock_node south_clock_registers $points [south_clock_depth $points] $net
dict set groups registers [dict create head south_clock_registers_feed iterms $ungated]

set index 0
foreach gate $gates {
  set name south_clock_gate_$index
  lassign [south_clock_location [$gate findITerm CLK]] x y
  set feed [south_clock_run ${name}_feed $root_x $root_y $x $y $root_net]
  [$gate findITerm CLK] connect $feed
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  set points [south_clock_points $registers]
  south_clock_node $name $points [south_clock_depth $points] [[$gate findITerm GCLK] getNet]
  dict set groups [$gate getName] [dict create head ${name}_feed iterms $registers]
  incr index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

dict for {group entry} $groups {
  dict set groups $group registers \
    [lmap iterm [dict get $entry iterms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Mean latency at each corner, in ps, of the clk registers outside the
# strip, which the strip is brought to, of each group, and the strip's
# earliest and latest register
proc south_arrivals {groups} {
  lassign [::clock_arrival::measure clk] name pins means
  set latency {}
  dict for {pin corners} $pins {
    dict set latency [sta::get_full_name $pin] $corners
  }
  set result {}
  set strip {}
  dict for {group entry} $groups {
    foreach corner {slow fast} {
      set sum 0.0
      set count 0
      set early 1.0
      set late 0.0
      foreach register [dict get $entry registers] {
        set pin [sta::get_full_name [get_pins $register]]
        dict set strip $pin 1
        if {[dict exists $latency $pin $corner]} {
          set value [dict get $latency $pin $corner]
          set sum [expr {$sum + $value}]
          incr count
          set early [expr {min($early, $value)}]
          set late [expr {max($late, $value)}]
        }
      }
      dict set result $group $corner [expr {$count ? $sum / $count * 1e12 : 0.0}]
      dict set result $group ${corner}_range [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
    }
  }
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    dict for {pin corners} $latency {
      if {![dict exists $strip $pin] && [dict exists $corners $corner]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    dict set result others $corner [expr {$sum / $count * 1e12}]
  }
  return $result
}

proc south_clock_mean {arrivals groups corner} {
  set sum 0.0
  set count 0
  dict for {group entry} $groups {
    set members [llength [dict get $entry registers]]
    set sum [expr {$sum + [dict get $arrivals $group $corner] * $members}]
    incr count $members
  }
  expr {$sum / $count}
}

proc south_clock_delay {head cell count} {
  set inst [[ord::get_db_block] findInst $head]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${head}_delay_[incr ::south_clock_delays]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
  }
}
set ::south_clock_delays 0

# ----------------------------------------------------------------------------
# Groups balanced
# ----------------------------------------------------------------------------

# The first pass counts a buffer at the step given, which is more than a
# buffer adds, so no group overshoots. The second pass counts at each
# group's own measured step.
set arrivals [south_arrivals $groups]
set latest 0.0
dict for {group entry} $groups {
  set latest [expr {max($latest, [dict get $arrivals $group slow])}]
}
set added {}
dict for {group entry} $groups {
  set count [expr {int(($latest - [dict get $arrivals $group slow]) / $::env(SOUTH_CLOCK_STEP))}]
  south_clock_delay [dict get $entry head] $::env(SOUTH_CLOCK_BUFFER) $count
  dict set added $group $count
}
estimate_parasitics -placement

set first_pass [south_arrivals $groups]
dict for {group entry} $groups {
  set count [dict get $added $group]
  set step $::env(SOUTH_CLOCK_STEP)
  if {$count > 0} {
    set step [expr {([dict get $first_pass $group slow] - [dict get $arrivals $group slow]) / $count}]
  }
  set more [expr {max(0, int(round(($latest - [dict get $first_pass $group slow]) / $step)))}]
  south_clock_delay [dict get $entry head] $::env(SOUTH_CLOCK_BUFFER) $more
  utl::info FLW 991 [format "south strip group %s: %d registers at %.1f ps, %d delay buffers" \
    $group [llength [dict get $entry registers]] [dict get $arrivals $group slow] [expr {$count + $more}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Strip delayed to the mean
# ----------------------------------------------------------------------------

# Two delay cells whose slow to fast ratios bracket the tree's are measured
# one at a time at the root, and the chain is then made of the mix that
# meets the mean at both corners.
lassign $::env(SOUTH_CLOCK_DELAY_CELLS) first_cell second_cell
set arrivals [south_arrivals $groups]
set before   [list [south_clock_mean $arrivals $groups slow] [south_clock_mean $arrivals $groups fast]]
set steps {}
foreach cell [list $first_cell $second_cell] {
  south_clock_delay south_clock_root $cell 1
  estimate_parasitics -placement
  set arrivals [south_arrivals $groups]
  set after [list [south_clock_mean $arrivals $groups slow] [south_clock_mean $arrivals $groups fast]]
  lappend steps [list [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
  set before $after
}
lassign $steps first second
set short_slow [expr {[dict get $arrivals others slow] - [lindex $before 0]}]
set short_fast [expr {[dict get $arrivals others fast] - [lindex $before 1]}]

set best ""
set best_error 1e9
for {set a 0} {$a <= 60} {incr a} {
  for {set b 0} {$b <= 60} {incr b} {
    set error [expr {max(abs($a * [lindex $first 0] + $b * [lindex $second 0] - $short_slow),
                         abs($a * [lindex $first 1] + $b * [lindex $second 1] - $short_fast))}]
    if {$error < $best_error} {
      set best [list $a $b]
      set best_error $error
    }
  }
}
lassign $best first_count second_count
south_clock_delay south_clock_root $first_cell $first_count
south_clock_delay south_clock_root $second_cell $second_count
estimate_parasitics -placement

set arrivals [south_arrivals $groups]
foreach corner {slow fast} {
  set early 1e9
  set late  -1e9
  dict for {group entry} $groups {
    lassign [dict get $arrivals $group ${corner}_range] low high
    set early [expr {min($early, $low)}]
    set late  [expr {max($late, $high)}]
  }
  set mean [dict get $arrivals others $corner]
  utl::info FLW 992 [format "south strip at the %s corner: mean %.1f ps against %.1f ps for the other registers, registers from %+.1f to %+.1f ps of it" \
    $corner [south_clock_mean $arrivals $groups $corner] $mean [expr {$early - $mean}] [expr {$late - $mean}]]
}
utl::info FLW 994 [format "south strip delayed by %d %s and %d %s at the root" \
  [expr {$first_count + 1}] $first_cell [expr {$second_count + 1}] $second_cell]
