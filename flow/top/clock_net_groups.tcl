# ============================================================================
# clock_net_groups.tcl : long register clock nets split into compact groups
# ============================================================================

# The alternative to clock_pin_slew.tcl, chosen by CLOCK_NET_SPAN > 0.
# Moving branches up the tree hangs buffers and gates on nets that were
# sized for fewer loads, and the gated nets of scattered configuration
# registers span much of the spine. A register clock net is split where a
# clock pin exceeds the limit on placement estimates, or where its register
# pins span more than CLOCK_NET_SPAN (half-perimeter), since the estimates
# of such nets fall short of their global routes. The register pins are
# bisected along the longer side of their box until each group spans at
# most CLOCK_NET_SPAN, and every group gets a buffer at its centre, so all
# registers of the net keep the same number of stages. A lone register on
# a net of clock buffers gets a buffer of its own beside it.

set block        [ord::get_db_block]
set clock_buffer $::env(CLOCK_PIN_SLEW_BUFFER)
set limit        $::env(CLOCK_PIN_SLEW)
set dbu          [$block getDbUnitsPerMicron]
set span_limit   [expr {int($::env(CLOCK_NET_SPAN) * $dbu)}]

# entries are {load x y}
proc group_span {entries} {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc bisect {entries span_limit} {
  lassign [group_span $entries] dx dy
  if {[llength $entries] < 2 || $dx + $dy <= $span_limit} {
    return [list $entries]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $span_limit] \
    [bisect [lrange $sorted $half end] $span_limit]
}

proc register_loads {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend entries [list $iterm $x $y]
    }
  }
  return $entries
}

set split  0
set groups 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set entries [register_loads $net]
    lassign [group_span $entries] dx dy
    if {($slew ne "" && $slew > $limit) || ([llength $entries] > 2 && $dx + $dy > $span_limit)} {
      dict set nets [$net getName] [list $net $entries]
    }
  }
  if {![dict size $nets]} {
    break
  }

  dict for {name item} $nets {
    lassign $item net entries
    if {![llength $entries]} {
      continue
    }
    set parts [bisect $entries $span_limit]
    if {[llength $parts] < 2 && [llength $entries] > 1} {
      # Compact but over the limit: too many loads for one driver
      set sorted [lsort -integer -index 1 $entries]
      set half   [expr {[llength $sorted] / 2}]
      set parts  [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    incr split
    foreach part $parts {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $part {
        lassign $entry load x y
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer_name clock_split_[incr groups]
      insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
        -location [list [expr {$sum_x / [llength $part] / $dbu}] [expr {$sum_y / [llength $part] / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
  }
}

utl::info FLW 993 "$split clock nets split into $groups groups of at most $::env(CLOCK_NET_SPAN) um for $limit ps of clock pin slew"
